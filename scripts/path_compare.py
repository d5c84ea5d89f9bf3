#!/usr/bin/env python3
# Sets two full path reports of one endpoint (report_checks -format full_clock_expanded -fields
# {slew cap fanout input_pins}) side by side, point by point: the flow's session and the
# sign-off's reading (scripts/path_report.tcl). It prints the start and end of each, the lines
# of the required time (clock edge, uncertainty, reconvergence credit, library check, external
# delay), and every point of the launch and capture paths whose delay, slew or capacitance
# differs by more than the thresholds. A report that cannot be read fails.

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SCALAR = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|"
                    r"library hold time|output external delay|input external delay|clock source latency|"
                    r"clock \S+ \((?:rise|fall) edge\))\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")


def fail(message):
    print(f"PATH COMPARE FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    report = {"start": None, "end": None, "type": None, "launch": [], "capture": [], "scalars": [], "totals": {}}
    section = None
    for line in lines:
        if line.startswith("Startpoint:"):
            report["start"] = line.split(":", 1)[1].strip()
            section = "head"
        elif line.startswith("Endpoint:"):
            report["end"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            report["type"] = line.split(":", 1)[1].strip()
        elif line.startswith("Fanout"):
            section = "launch"
        match = SCALAR.match(line)
        if match and section in ("launch", "capture"):
            if match.group(3).startswith("clock ") and "edge" in match.group(3) and report["launch"]:
                section = "capture"
            report["scalars"].append((section, match.group(3), float(match.group(1)), float(match.group(2))))
            continue
        match = TOTAL.match(line)
        if match:
            report["totals"].setdefault(match.group(2), float(match.group(1)))
            continue
        match = POINT.match(line)
        if match and section in ("launch", "capture"):
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            report[section].append({"pin": pin, "edge": edge, "cell": cell, "cap": None if cap is None else float(cap),
                                    "slew": float(slew), "delay": float(delay), "time": float(time),
                                    "fanout": None if fanout is None else int(fanout)})
    if report["start"] is None or not report["launch"] or not report["capture"]:
        fail(f"{path} holds no full path report")
    for key in ("data arrival time", "data required time"):
        if key not in report["totals"]:
            fail(f"{path} gives no {key}")
    if not any(key.startswith("slack") for key in report["totals"]):
        fail(f"{path} gives no slack")
    return report


def slack(report):
    return next(value for key, value in report["totals"].items() if key.startswith("slack"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the flow's report")
    parser.add_argument("signoff", help="the sign-off reading's report")
    parser.add_argument("--delay-ps", type=float, default=0.5)
    parser.add_argument("--slew-ps", type=float, default=1.0)
    parser.add_argument("--cap-ff", type=float, default=0.1)
    args = parser.parse_args()
    flow = read(args.flow)
    signoff = read(args.signoff)

    print(f"endpoint   {flow['end']}")
    print(f"path type  {flow['type']} (sign-off reading: {signoff['type']})")
    print(f"start      flow: {flow['start']}")
    print(f"           sign-off: {signoff['start']}")
    print(f"slack      flow {slack(flow):+.2f} ps, sign-off {slack(signoff):+.2f} ps, "
          f"gap {slack(flow) - slack(signoff):+.2f} ps")
    for key in ("data arrival time", "data required time"):
        print(f"{key:<19} flow {flow['totals'][key]:.2f}, sign-off {signoff['totals'][key]:.2f}, "
              f"gap {flow['totals'][key] - signoff['totals'][key]:+.2f}")
    print("required-time lines (section, line, flow, sign-off):")
    flow_scalars = {(section, name): value for section, name, value, _ in flow["scalars"]}
    signoff_scalars = {(section, name): value for section, name, value, _ in signoff["scalars"]}
    for key in dict.fromkeys(list(flow_scalars) + list(signoff_scalars)):
        left = flow_scalars.get(key)
        right = signoff_scalars.get(key)
        mark = "" if left is not None and right is not None and abs(left - right) < args.delay_ps else "  <- differs"
        print(f"  {key[0]:<8} {key[1]:<32} {'-' if left is None else f'{left:10.2f}':>10} "
              f"{'-' if right is None else f'{right:10.2f}':>10}{mark}")
    for section in ("launch", "capture"):
        points = {(point["pin"], point["edge"]): point for point in signoff[section]}
        common = [point for point in flow[section] if (point["pin"], point["edge"]) in points]
        only_flow = len(flow[section]) - len(common)
        only_signoff = len(signoff[section]) - len(common)
        print(f"{section} path: {len(common)} points in both, {only_flow} only in the flow's, "
              f"{only_signoff} only in the sign-off reading's")
        shown = 0
        for point in common:
            other = points[(point["pin"], point["edge"])]
            differs = []
            if abs(point["delay"] - other["delay"]) > args.delay_ps:
                differs.append(f"delay {point['delay']:.2f} / {other['delay']:.2f}")
            if abs(point["slew"] - other["slew"]) > args.slew_ps:
                differs.append(f"slew {point['slew']:.2f} / {other['slew']:.2f}")
            if point["cap"] is not None and other["cap"] is not None and abs(point["cap"] - other["cap"]) > args.cap_ff:
                differs.append(f"cap {point['cap']:.3f} / {other['cap']:.3f}")
            if differs:
                shown += 1
                print(f"  {point['edge']} {point['pin']} ({point['cell']}): " + ", ".join(differs)
                      + f"; arrival {point['time']:.2f} / {other['time']:.2f}")
        if shown == 0:
            print("  no point differs beyond the thresholds")
    print("PATH COMPARE DONE")


if __name__ == "__main__":
    main()
