#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter

from gate_netlist import NetlistError, read_def_components, read_verilog

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# BANNED MASTERS
# The late kit update bars every SLVT flop, latch and clock gate, and the xp33 size of every
# inverting and-or family (AOI, OAI, A2O1A1I, O2A1O1I) in all three flavours.
SLVT_SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_SL$")
WEAK_AND_OR = re.compile(r"^[AO][AO\d]*I\d*xp33_ASAP7_75t_(R|L|SL)$")


def kit_masters(flow_home):
    masters = set()
    for flavour in FLAVOURS:
        path = os.path.join(flow_home, KIT_LEF.format(flavour))
        with open(path) as handle:
            found = {line.split()[1] for line in handle if line.startswith("MACRO ")}
        if not found:
            raise NetlistError(f"{path} lists no cells")
        masters |= found
    return masters


def banned_reason(master):
    if SLVT_SEQUENTIAL.match(master):
        return "SLVT sequential cell"
    if WEAK_AND_OR.match(master):
        return "xp33 AOI/OAI cell"
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cell mix of a netlist or DEF by Vt flavour and find banned masters.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--design", default="design.json", help="names the macros, which are not counted")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="SLVT share that fails, in percent")
    parser.add_argument("--warn-slvt", type=float, default=24.0, help="SLVT share planned at freeze, in percent")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise NetlistError("FLOW_HOME is not set, so the kit's cell list cannot be read")
        kit = kit_masters(flow_home)
        banned_in_kit = Counter(banned_reason(master) for master in kit if banned_reason(master))
        if len(banned_in_kit) != 2:
            raise NetlistError(f"the ban rules match only {dict(banned_in_kit)} in the kit")
        with open(args.design) as handle:
            macros = set(json.load(handle)["macros"] or [])
        if args.netlist:
            source_name = args.netlist
            masters = Counter(master for master, _ in read_verilog(args.netlist).instances.values())
        else:
            source_name = args.def_file
            masters = Counter(read_def_components(args.def_file).values())
    except (OSError, KeyError, ValueError, NetlistError) as error:
        print(f"CELLS FAIL: {error}")
        return 1

    flavours = Counter()
    physical = 0
    macro_count = 0
    unknown = Counter()
    banned = Counter()
    for master, count in masters.items():
        if master in macros:
            macro_count += count
            continue
        match = MASTER.match(master)
        if master not in kit or not match:
            unknown[master] += count
            continue
        if PHYSICAL.match(master):
            physical += count
            continue
        flavours[match.group(2)] += count
        if banned_reason(master):
            banned[master] += count

    cells = sum(flavours.values())
    if unknown or cells == 0:
        listed = ", ".join(f"{master} x{count}" for master, count in sorted(unknown.items())) or "no standard cells"
        print(f"CELLS FAIL: {source_name}: {listed}")
        return 1

    share = 100.0 * flavours["SL"] / cells
    mix = ", ".join(f"{FLAVOURS[flavour]} {flavours[flavour]}" for flavour in FLAVOURS)
    for master, count in sorted(banned.items()):
        print(f"banned: {master} x{count} ({banned_reason(master)})")

    problems = []
    if share > args.max_slvt:
        problems.append(f"SLVT above {args.max_slvt:g}%")
    if banned:
        problems.append(f"{sum(banned.values())} banned cells of {len(banned)} masters")
    summary = (f"SLVT {share:.1f}% of {cells} cells (limit {args.max_slvt:g}%), {sum(banned.values())} banned cells; "
               f"{mix}; {macro_count} macros and {physical} tap, fill and decap cells not counted")
    if problems:
        print(f"CELLS FAIL: {summary}; {', '.join(problems)}")
        return 1
    if share > args.warn_slvt:
        print(f"CELLS PASS with warning: {summary}; SLVT above the {args.warn_slvt:g}% planned at freeze")
    else:
        print(f"CELLS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
