#!/usr/bin/env python3
# The bound is an estimate: every coupling capacitance of the SPEF is counted twice at the slow
# corner (an aggressor switching against the victim, for setup) and left out at the fast corner
# (one switching with it, for hold). Clock nets take the same factor as data nets, so launch and
# capture clocks move alike above their common point. It fails if a session's summary, the SPEF or
# the list of ruled nets cannot be read, and where the bound goes negative, unless --report-only.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_classes import CLASSES  # noqa: E402

MODES = ("func", "shift")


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


def ruled_nets(path):
    """The nets that the route stage gave a routing rule, by group."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 2:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            groups[words[1].replace("\\", "")] = words[0]
    if not groups:
        fail(f"{path} names no net")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", required=True, help="make crosstalk's folder")
    parser.add_argument("--layout", required=True, help="the layout's build folder")
    parser.add_argument("--rules", required=True, help="the route stage's list of nets with a routing rule")
    parser.add_argument("--nets", type=int, default=10, help="how many nets to list")
    parser.add_argument("--min-wire-ff", type=float, default=2.0, help="least wire capacitance of a listed net")
    parser.add_argument("--report-only", action="store_true", help="lists a negative bound without failing")
    args = parser.parse_args()

    print("Crosstalk bound (an estimate): setup at SS with each coupling capacitance counted twice, "
          "hold at FF with none; slacks in ps")
    print(f"{'mode':<6} {'setup SS':>9} {'bound':>9} {'hold FF':>9} {'bound':>9}")
    misses = []
    for mode in MODES:
        nominal_ss = summary(os.path.join(args.layout, "timing", f"{mode}_SS"))
        nominal_ff = summary(os.path.join(args.layout, "timing", f"{mode}_FF"))
        bound_ss = summary(os.path.join(args.bound, f"{mode}_SS"))
        bound_ff = summary(os.path.join(args.bound, f"{mode}_FF"))
        if bound_ss["coupling_factor"] != 2 or bound_ff["coupling_factor"] != 0:
            fail(f"{mode}: the sessions were not run with the factors 2 and 0")
        if nominal_ss["coupling_factor"] != 1 or nominal_ff["coupling_factor"] != 1:
            fail(f"{mode}: the layout's own timing was not run with the factor 1")
        print(f"{mode:<6} {nominal_ss['setup_wns']:>+9.2f} {bound_ss['setup_wns']:>+9.2f} "
              f"{nominal_ff['hold_wns']:>+9.2f} {bound_ff['hold_wns']:>+9.2f}")
        if bound_ss["setup_wns"] < 0:
            misses.append(f"{mode} setup {bound_ss['setup_wns']:+.2f} ps")
        if bound_ff["hold_wns"] < 0:
            misses.append(f"{mode} hold {bound_ff['hold_wns']:+.2f} ps")

    # NEGATIVE ENDPOINTS BY CLASS
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        found = endpoints(os.path.join(args.bound, f"func_{corner}"), side, 10000000)
        negative = [(slack, end, start) for slack, end, start in found if slack < 0]
        counts = {}
        for slack, end, start in negative:
            name = "hold" if side == "hold" else next(name for name, test in CLASSES if test(end, start))
            worst = counts.get(name, (0, slack))
            counts[name] = (worst[0] + 1, min(worst[1], slack))
        print(f"\nfunc {side} at {corner} under the bound: {len(negative)} negative endpoints")
        for name, (count, worst) in sorted(counts.items(), key=lambda item: -item[1][0]):
            print(f"  {count:6d}  worst {worst:+8.2f}  {name}")
        for slack, end, start in negative[:5]:
            print(f"  {side:<5} {slack:+8.2f}  {end}  from {start}")

    # COUPLING BY NET GROUP
    nets = coupling(os.path.join(args.layout, "final.spef"))
    groups = ruled_nets(args.rules)
    totals = {}
    for name, (ground, couple) in nets.items():
        group = groups.get(name.replace("\\", ""), "other signal and clock nets")
        entry = totals.setdefault(group, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += ground
        entry[2] += couple
    found = {group for name, group in groups.items()}
    missing = found - set(totals)
    if missing:
        fail(f"no net of the group(s) {', '.join(sorted(missing))} is in the SPEF")
    print("\nwire capacitance by net group")
    for group, (count, ground, couple) in sorted(totals.items()):
        print(f"  {group:<28} {count:6d} nets  {ground + couple:9.0f} fF  {100.0 * couple / (ground + couple):5.1f}% coupling"
              f"  {(ground + couple) / count:6.2f} fF a net")
    wired = {name: value for name, value in nets.items() if value[0] + value[1] >= args.min_wire_ff}
    print(f"the {args.nets} nets of at least {args.min_wire_ff} fF of wire with the largest coupling share")
    ranked = sorted(wired.items(), key=lambda item: -item[1][1] / (item[1][0] + item[1][1]))
    for name, (ground, couple) in ranked[:args.nets]:
        print(f"  {100.0 * couple / (ground + couple):5.1f}%  {ground + couple:7.2f} fF  {name}")
    clock_names = clock_nets(os.path.join(args.layout, "final.def"))
    clocks = {name: value for name, value in nets.items() if name in clock_names}
    if not clocks:
        fail("no clock net of the DEF is in the SPEF")
    shares = sorted((100.0 * value[1] / (value[0] + value[1]), name) for name, value in clocks.items()
                    if value[0] + value[1] > 0)
    print(f"{len(clocks)} clock nets: coupling share median {shares[len(shares) // 2][0]:.1f}%, "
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
