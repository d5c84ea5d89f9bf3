#!/usr/bin/env python3
# Compares the flow's slack with the sign-off's endpoint by endpoint, at each mode and corner.
#
# The flow's sessions list every endpoint under their margin (endpoints.tsv); the sign-off lists
# every endpoint in the facts file of its timing session (timing/MODE/CORNER/sta.tsv). Endpoints
# are joined by side (setup, hold) and pin; the table gives how many were joined and the largest
# gap either way, with its endpoint. A gap is the flow's slack less the sign-off's: negative where
# the flow reads the endpoint worse. Paths that start or end at a port are counted apart, since
# their budgets count from a reference pin, whose arrival the two timers take from opposite sides
# (runs/extraction.rst). With --limit-ps the script fails where a gap between registers and
# memories exceeds it.

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PORT_PATHS = set()


def kind_of(side, pin):
    return "ports" if "/" not in pin or (side, pin) in PORT_PATHS else "inside"


def fail(message):
    print(f"ENDPOINT GAPS FAIL: {message}")
    sys.exit(1)


def flow_endpoints(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}", "endpoints.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    found = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["side", "slack", "endpoint"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) < 3 or words[0] not in ("setup", "hold"):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                slack = float(words[1])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number")
            key = (words[0], words[2])
            found[key] = min(slack, found.get(key, slack))
            if len(words) > 3 and "/" not in words[3]:
                PORT_PATHS.add(key)
    margin = None
    summary = os.path.join(folder, f"{mode}_{corner}", "summary.txt")
    if os.path.isfile(summary):
        with open(summary) as handle:
            for line in handle:
                if line.startswith("margin_ps "):
                    margin = float(line.split()[1])
    if margin is None:
        fail(f"{summary} gives no margin_ps")
    return found, margin


def signoff_endpoints(folder, mode, corner):
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) < 6 or words[1] not in ("max", "min"):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            side = "setup" if words[1] == "max" else "hold"
            try:
                slack = float(words[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack is not a number")
            key = (side, words[5])
            found[key] = min(slack, found.get(key, slack))
            if len(words) > 6 and "/" not in words[6]:
                PORT_PATHS.add(key)
    if not found:
        fail(f"{path} holds no slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's timing folder")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder")
    parser.add_argument("--limit-ps", type=float, help="fail where a gap exceeds this")
    parser.add_argument("--worst", help="write the endpoints with the largest gaps here (TSV)")
    args = parser.parse_args()

    print(f"{'mode':<6} {'corner':<6} {'side':<5} {'paths':<6} {'joined':>7} {'flow below':>10} {'flow above':>10}  endpoint of the larger gap")
    largest = {"inside": 0.0, "ports": 0.0}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            PORT_PATHS.clear()
            flow, margin = flow_endpoints(args.flow, mode, corner)
            signoff = signoff_endpoints(args.signoff, mode, corner)
            for side in ("setup", "hold"):
                gaps = {"inside": [], "ports": []}
                for (kind, pin), slack in flow.items():
                    if kind != side:
                        continue
                    if (side, pin) not in signoff:
                        fail(f"{mode} {corner}: the sign-off has no {side} endpoint {pin}")
                    gaps[kind_of(side, pin)].append((slack - signoff[(side, pin)], pin, slack, signoff[(side, pin)]))
                # An endpoint that the sign-off reads under the flow's margin must be in the flow's list.
                for (kind, pin), slack in signoff.items():
                    if kind == side and slack < margin - 50.0 and (side, pin) not in flow:
                        fail(f"{mode} {corner}: {side} endpoint {pin} is at {slack:.2f} ps in sign-off "
                             f"but not in the flow's list under {margin:.0f} ps")
                for paths in ("inside", "ports"):
                    found = gaps[paths]
                    if not found:
                        print(f"{mode:<6} {corner:<6} {side:<5} {paths:<6} {0:>7} {'-':>10} {'-':>10}")
                        continue
                    below = min(found)
                    above = max(found)
                    larger = below if -below[0] >= above[0] else above
                    largest[paths] = max(largest[paths], -below[0], above[0])
                    print(f"{mode:<6} {corner:<6} {side:<5} {paths:<6} {len(found):>7} {min(0.0, below[0]):>+10.2f} "
                          f"{max(0.0, above[0]):>+10.2f}  {larger[1]} ({larger[2]:+.2f} flow, {larger[3]:+.2f} sign-off)")
                    for gap in sorted(found, key=lambda item: -abs(item[0]))[:20]:
                        rows.append((mode, corner, side, paths, gap[0], gap[1], gap[2], gap[3]))
    if args.worst:
        with open(args.worst, "w") as handle:
            handle.write("mode\tcorner\tside\tpaths\tgap\tendpoint\tflow\tsignoff\n")
            for row in sorted(rows, key=lambda item: -abs(item[4])):
                handle.write("\t".join([row[0], row[1], row[2], row[3], f"{row[4]:+.2f}", row[5], f"{row[6]:+.2f}",
                                         f"{row[7]:+.2f}"]) + "\n")
    if args.limit_ps is not None and largest["inside"] > args.limit_ps:
        fail(f"an endpoint between registers and memories differs by {largest['inside']:.2f} ps, "
             f"more than {args.limit_ps} ps")
    print(f"ENDPOINT GAPS DONE: largest gap {largest['inside']:.2f} ps between registers and memories, "
          f"{largest['ports']:.2f} ps on paths from or to ports")


if __name__ == "__main__":
    main()
