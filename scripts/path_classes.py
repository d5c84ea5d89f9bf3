#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

# PATH CLASSES
# The first class whose test matches the endpoint or the startpoint takes the path. Port names
# carry no hierarchy and no pin.
MEMORY = r"^g_lane\[\d+\]\.u_lane\.g_(bank|table)\[\d+\]\.u_(bank|table)\.u_ram/"
BAND = r"^(u_ingress\.|u_egress\.|u_dist\.|u_align\.|u_gather\.)"
LANE = r"^g_lane\[(\d+)\]\.u_lane\."
PORT = r"^[a-z_]+(\[\d+\])?$"
CLASSES = [
    ("scan shift", lambda end, start: end.endswith("/SI") or end.endswith("/SE")),
    ("ports", lambda end, start: re.match(PORT, end) is not None or re.match(PORT, start) is not None),
    ("coefficient read", lambda end, start: re.match(MEMORY, start) is not None),
    ("configuration broadcast to the banks", lambda end, start: re.match(MEMORY, end) is not None),
    ("128-bit buses across the band", lambda end, start: re.match(BAND, end) is not None or re.match(BAND, start) is not None),
    ("lane arithmetic", lambda end, start: re.match(LANE, end) is not None and re.match(LANE, start) is not None),
    ("control and telemetry", lambda end, start: True),
]


class ReadError(Exception):
    pass


def read_endpoints(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["side", "slack", "endpoint", "startpoint", "launch", "capture"]:
            raise ReadError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or row[0] not in ("setup", "hold"):
                raise ReadError(f"{path}:{number}: cannot read {row}")
            if row[0] == "hold":
                continue
            try:
                rows.append((float(row[1]), row[2], row[3]))
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read slack {row[1]}")
    return rows


def read_margin(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "margin_ps":
                return float(words[1])
    raise ReadError(f"{path} has no margin_ps")


def main():
    parser = argparse.ArgumentParser(description="Worst setup path of each class at one stage.")
    parser.add_argument("--dir", required=True, help="folder with endpoints.tsv and summary.txt")
    parser.add_argument("--title", required=True)
    parser.add_argument("--csv", help="also write the table here")
    args = parser.parse_args()

    try:
        rows = read_endpoints(os.path.join(args.dir, "endpoints.tsv"))
        margin = read_margin(os.path.join(args.dir, "summary.txt"))
    except ReadError as error:
        print(f"CLASSES FAIL: {error}")
        return 1

    classes = {name: [] for name, _ in CLASSES}
    for slack, end, start in rows:
        name = next(name for name, test in CLASSES if test(end, start))
        classes[name].append((slack, end, start))

    header = ["class", "worst", "failing", "under margin", "worst endpoint", "its startpoint"]
    table = []
    for name, _ in CLASSES:
        paths = sorted(classes[name])
        if paths:
            slack, end, start = paths[0]
            table.append([name, f"{slack:.1f}", str(sum(path[0] < 0 for path in paths)), str(len(paths)), end, start])
        else:
            table.append([name, f">= {margin:.0f}", "0", "0", "-", "-"])
    print(args.title)
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            csv.writer(handle).writerows([header] + table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
