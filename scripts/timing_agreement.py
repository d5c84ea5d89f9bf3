#!/usr/bin/env python3
# Sets the flow's worst slacks by mode and corner beside those of a sign-off report.

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"AGREEMENT FAIL: {message}")
    sys.exit(1)


def flow_slacks(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}", "summary.txt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = words[1]
    try:
        return float(values["setup_wns"]), float(values["hold_wns"])
    except (KeyError, ValueError):
        fail(f"{path} has no readable setup_wns and hold_wns")


def signoff_slack(items, name):
    if name not in items:
        fail(f"the sign-off report has no item {name}")
    found = re.match(r"(-?[0-9.eE+-]+) ns", items[name]["text"])
    if not found:
        fail(f"cannot read the sign-off item {name}: {items[name]['text']}")
    return float(found.group(1)) * 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--flow", required=True, help="the flow's timing folder")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f"{args.report} is missing")
    with open(args.report) as handle:
        report = json.load(handle)
    try:
        items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    except (KeyError, TypeError):
        fail(f"{args.report} has no slack check")

    print(f"{'mode':<6} {'corner':<6} {'setup flow':>10} {'sign-off':>9} {'hold flow':>10} {'sign-off':>9} {'largest gap':>11}")
    worst = 0.0
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = flow_slacks(args.flow, mode, corner)
            signoff_setup = min(signoff_slack(items, f"setup/{mode}/{corner}"),
                                signoff_slack(items, f"output_setup/{mode}/{corner}"))
            signoff_hold = min(signoff_slack(items, f"hold/{mode}/{corner}"),
                               signoff_slack(items, f"output_hold/{mode}/{corner}"))
            gap = max(abs(setup - signoff_setup), abs(hold - signoff_hold))
            worst = max(worst, gap)
            print(f"{mode:<6} {corner:<6} {setup:>+10.2f} {signoff_setup:>+9.2f} {hold:>+10.2f} {signoff_hold:>+9.2f} {gap:>11.2f}")
    if worst > args.limit_ps:
        fail(f"the flow and the sign-off differ by {worst:.2f} ps, more than {args.limit_ps} ps")
    print(f"AGREEMENT PASS: largest gap {worst:.2f} ps, limit {args.limit_ps} ps")


if __name__ == "__main__":
    main()
