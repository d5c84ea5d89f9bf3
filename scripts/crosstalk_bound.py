#!/usr/bin/env python3
# Reads the crosstalk bound of make crosstalk beside the layouts' own timing.
#
# The bound is an estimate: every coupling capacitance of the SPEF is counted twice at the slow
# corner (an aggressor switching against the victim, for setup) and left out at the fast corner
# (one switching with it, for hold). Clock nets take the same factor as data nets, so launch and
# capture clocks move alike above their common point. The script prints, per layout and mode, the
# worst setup at SS and hold at FF as the flow times them and under the bound, the endpoints
# under the bound's margin, and the nets whose wire capacitance is most coupling, from the SPEF.
# It fails if a session's summary or the SPEF cannot be read, and where the bound goes negative,
# unless --report-only.

import argparse
import os
import sys

MODES = ("func", "shift")
LAYOUTS = ("frozen", "eco", "reset")


def fail(message):
    print(f"CROSSTALK FAIL: {message}")
    sys.exit(1)


def summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = words[1]
    for key in ("setup_wns", "hold_wns", "coupling_factor"):
        if key not in values:
            fail(f"{path} gives no {key}")
    try:
        return {key: float(values[key]) for key in ("setup_wns", "hold_wns", "coupling_factor")}
    except ValueError:
        fail(f"{path}: a figure is not a number")


def endpoints(folder, side, count):
    path = os.path.join(folder, "endpoints.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    found = []
    with open(path) as handle:
        handle.readline()
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) < 4:
                fail(f"{path}: cannot read '{line.rstrip()}'")
            if words[0] == side:
                found.append((float(words[1]), words[2], words[3]))
    return sorted(found)[:count]


def coupling(spef_path):
    """Wire capacitance and its coupled part by net, in fF."""
    if not os.path.isfile(spef_path):
        fail(f"{spef_path} is missing")
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1000.0, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    fail(f"{spef_path}: unknown capacitance unit {words[2]}")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    nets[net][0] += float(words[2])
                elif len(words) == 4:
                    nets[net][1] += float(words[3])
                elif words:
                    fail(f"{spef_path}: cannot read '{line.rstrip()}'")
    if unit is None or not nets:
        fail(f"{spef_path} holds no capacitance unit or no net")
    return {name: (total[0] * unit, total[1] * unit) for name, total in nets.items()}


def clock_nets(def_path):
    """The nets that the DEF marks USE CLOCK, with the SPEF's escapes."""
    if not os.path.isfile(def_path):
        fail(f"{def_path} is missing")
    found = set()
    inside = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
            if "+ USE CLOCK" in line and name is not None:
                found.add(name)
    if not found:
        fail(f"{def_path} marks no clock net")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", required=True, help="make crosstalk's folder")
    parser.add_argument("--frozen", required=True, help="the frozen layout's build folder")
    parser.add_argument("--eco", required=True, help="the kit-update ECO layout's build folder")
    parser.add_argument("--reset", required=True, help="the reset-entry ECO layout's build folder")
    parser.add_argument("--nets", type=int, default=10, help="how many nets to list")
    parser.add_argument("--min-wire-ff", type=float, default=2.0, help="least wire capacitance of a listed net")
    parser.add_argument("--report-only", action="store_true", help="lists a negative bound without failing")
    args = parser.parse_args()
    layouts = {"frozen": args.frozen, "eco": args.eco, "reset": args.reset}

    print("Crosstalk bound (an estimate): setup at SS with each coupling capacitance counted twice, "
          "hold at FF with none; slacks in ps")
    print(f"{'layout':<7} {'mode':<6} {'setup SS':>9} {'bound':>9} {'hold FF':>9} {'bound':>9}")
    misses = []
    for layout in LAYOUTS:
        for mode in MODES:
            nominal_ss = summary(os.path.join(layouts[layout], "timing", f"{mode}_SS"))
            nominal_ff = summary(os.path.join(layouts[layout], "timing", f"{mode}_FF"))
            bound_ss = summary(os.path.join(args.bound, layout, f"{mode}_SS"))
            bound_ff = summary(os.path.join(args.bound, layout, f"{mode}_FF"))
            if bound_ss["coupling_factor"] != 2 or bound_ff["coupling_factor"] != 0:
                fail(f"{layout} {mode}: the sessions were not run with the factors 2 and 0")
            if nominal_ss["coupling_factor"] != 1 or nominal_ff["coupling_factor"] != 1:
                fail(f"{layout} {mode}: the layout's own timing was not run with the factor 1")
            print(f"{layout:<7} {mode:<6} {nominal_ss['setup_wns']:>+9.2f} {bound_ss['setup_wns']:>+9.2f} "
                  f"{nominal_ff['hold_wns']:>+9.2f} {bound_ff['hold_wns']:>+9.2f}")
            if bound_ss["setup_wns"] < 0:
                misses.append(f"{layout} {mode} setup {bound_ss['setup_wns']:+.2f} ps")
            if bound_ff["hold_wns"] < 0:
                misses.append(f"{layout} {mode} hold {bound_ff['hold_wns']:+.2f} ps")
    for layout in LAYOUTS:
        print(f"\n{layout}: worst endpoints of func mode under the bound")
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            for slack, endpoint, start in endpoints(os.path.join(args.bound, layout, f"func_{corner}"), side, 5):
                print(f"  {side:<5} {slack:+8.2f}  {endpoint}  from {start}")
        nets = coupling(os.path.join(layouts[layout], "final.spef"))
        wired = {name: value for name, value in nets.items() if value[0] + value[1] >= args.min_wire_ff}
        total = sum(value[0] + value[1] for value in nets.values())
        coupled = sum(value[1] for value in nets.values())
        print(f"{layout}: {len(nets)} nets, {total:.0f} fF of wire capacitance, {100.0 * coupled / total:.1f}% of it coupling")
        print(f"{layout}: the {args.nets} nets of at least {args.min_wire_ff} fF of wire with the largest coupling share")
        ranked = sorted(wired.items(), key=lambda item: -item[1][1] / (item[1][0] + item[1][1]))
        for name, (ground, couple) in ranked[:args.nets]:
            print(f"  {100.0 * couple / (ground + couple):5.1f}%  {ground + couple:7.2f} fF  {name}")
        print(f"{layout}: the {args.nets} nets with the most coupling capacitance")
        for name, (ground, couple) in sorted(nets.items(), key=lambda item: -item[1][1])[:args.nets]:
            print(f"  {couple:7.2f} fF  {100.0 * couple / (ground + couple):5.1f}%  {name}")
        clock_names = clock_nets(os.path.join(layouts[layout], "final.def"))
        clocks = {name: value for name, value in nets.items() if name in clock_names}
        if not clocks:
            fail(f"{layout}: no clock net of the DEF is in the SPEF")
        shares = sorted((100.0 * value[1] / (value[0] + value[1]), name) for name, value in clocks.items()
                        if value[0] + value[1] > 0)
        print(f"{layout}: {len(clocks)} clock nets: coupling share median {shares[len(shares) // 2][0]:.1f}%, "
              f"largest {shares[-1][0]:.1f}% ({shares[-1][1]})")
    if misses:
        message = "the bound goes negative: " + "; ".join(misses)
        if args.report_only:
            print(f"CROSSTALK BOUND MISS (listed): {message}")
            return
        fail(message)
    print("CROSSTALK BOUND PASS: no slack under the bound is negative")


if __name__ == "__main__":
    main()
