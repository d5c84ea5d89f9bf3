#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

RUNS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]

# PATH CLASSES
# The first class whose pattern matches the endpoint or startpoint takes the path.
MEMORY = r"^g_lane\[\d+\]\.u_lane\.g_(bank|table)\[\d+\]\.u_(bank|table)\.u_ram/"
BAND = r"^(s_axis_|m_axis_|u_ingress\.|u_egress\.|u_dist\.|u_align\.|u_gather\.)"
LANE = r"^g_lane\[(\d+)\]\.u_lane\."
CLASSES = [
    ("scan shift", lambda end, start: end.endswith("/SI")),
    ("coefficient read", lambda end, start: re.match(MEMORY, start) is not None),
    ("memory address and write", lambda end, start: re.match(MEMORY, end) is not None),
    ("bus across the band", lambda end, start: re.match(BAND, end) is not None or re.match(BAND, start) is not None),
    ("lane arithmetic", lambda end, start: re.match(LANE, end) is not None and re.match(LANE, start) is not None),
    ("control and telemetry", lambda end, start: True),
]


class ReadError(Exception):
    pass


def classify(side, end, start):
    if side == "hold":
        return "hold"
    return next(name for name, test in CLASSES if test(end, start))


def read_endpoints(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["side", "slack", "endpoint", "startpoint", "launch", "capture"]:
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or row[0] not in ("setup", "hold"):
                raise ReadError(f"{path}:{number}: cannot read {row}")
            try:
                slack = float(row[1])
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read slack {row[1]}")
            rows[(row[0], row[2])] = (slack, row[3])
    return rows


def read_summary(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 2:
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = words[1:]
    for key in ("setup_wns", "margin_ps", "slew_violators", "cap_violators",
                "sinks_late_clk_core", "sinks_early_clk_core"):
        if key not in figures:
            raise ReadError(f"{path} has no {key}")
    return figures


def compare(before_dir, after_dir, run):
    before = read_endpoints(os.path.join(before_dir, run, "endpoints.tsv"))
    after = read_endpoints(os.path.join(after_dir, run, "endpoints.tsv"))
    before_summary = read_summary(os.path.join(before_dir, run, "summary.txt"))
    after_summary = read_summary(os.path.join(after_dir, run, "summary.txt"))
    margin = float(before_summary["margin_ps"][0])
    if float(after_summary["margin_ps"][0]) != margin:
        raise ReadError(f"{run}: the two runs list endpoints under different margins")

    classes = {}
    for key in set(before) | set(after):
        side, end = key
        start = (after.get(key) or before.get(key))[1]
        name = classify(side, end, start)
        entry = classes.setdefault(name, {"before": [], "after": [], "failing": [0, 0], "losing": 0})
        old = before[key][0] if key in before else None
        new = after[key][0] if key in after else None
        if old is not None:
            entry["before"].append(old)
            entry["failing"][0] += old < 0
        if new is not None:
            entry["after"].append(new)
            entry["failing"][1] += new < 0
            if old is None or new < old:
                entry["losing"] += 1

    rows = []
    worst = [float(summary["setup_wns"][0]) for summary in (before_summary, after_summary)]
    rows.append([run, "setup, all endpoints", f"{worst[0]:.1f}", f"{worst[1]:.1f}", change(*worst), "-", "-"])
    empty = {"before": [], "after": [], "failing": [0, 0], "losing": 0}
    for name in [name for name, _ in CLASSES] + ["hold"]:
        entry = classes.get(name, empty)
        worst = [min(entry[side]) if entry[side] else None for side in ("before", "after")]
        rows.append([run, name, fmt(worst[0], margin), fmt(worst[1], margin), change(*worst),
                     f"{entry['failing'][0]} / {entry['failing'][1]}", str(entry["losing"])])

    # Clock tree and electrical figures come from the summaries.
    for edge in ("late", "early"):
        key = f"sinks_{edge}_clk_core"
        spread = [float(summary[key][-1]) for summary in (before_summary, after_summary)]
        top = [float(summary[key][4]) for summary in (before_summary, after_summary)]
        rows.append([run, f"clk_core {edge} sink spread", f"{spread[0]:.1f}", f"{spread[1]:.1f}",
                     change(*spread), "-", f"latency {top[0]:.1f} to {top[1]:.1f}"])
    for key, name in (("slew_violators", "slew violators"), ("cap_violators", "capacitance violators")):
        counts = [int(summary[key][0]) for summary in (before_summary, after_summary)]
        rows.append([run, name, str(counts[0]), str(counts[1]), f"{counts[1] - counts[0]:+d}", "-", "-"])
    return rows


def fmt(value, margin):
    return f">= {margin:.0f}" if value is None else f"{value:.1f}"


def change(old, new):
    if old is None or new is None:
        return "-"
    return f"{new - old:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare two timing runs of the same layout by path class.")
    parser.add_argument("--before", required=True, help="folder of the baseline runs, one folder per mode and corner")
    parser.add_argument("--after", required=True, help="folder of the runs with the updated parasitics")
    parser.add_argument("--runs", nargs="*", default=RUNS)
    parser.add_argument("--csv", help="also write the table here")
    args = parser.parse_args()

    header = ["run", "class", "worst before", "worst after", "change", "failing before / after", "losing margin"]
    rows = []
    try:
        for run in args.runs:
            rows.extend(compare(args.before, args.after, run))
    except ReadError as error:
        print(f"CLASSES FAIL: {error}")
        return 1

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            csv.writer(handle).writerows([header] + rows)
    failing = sum(int(row[5].split(" / ")[1]) for row in rows if " / " in row[5])
    print(f"{failing} endpoints fail after the update, slacks in ps, endpoints at or above the margin not listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
