#!/usr/bin/env python3

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
NUMBERS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
           "slew_violators", "cap_violators", "fanout_violators", "mean_arrival_clk_core")


def fail(message):
    print(f"TIMING FAIL: {message}")
    sys.exit(1)


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                fail(f"{path}: cannot read '{line.rstrip()}'")
            values[words[0]] = words[1:]
    figures = {}
    for key in NUMBERS:
        if key not in values:
            fail(f"{path} has no {key}")
        try:
            figures[key] = float(values[key][0])
        except ValueError:
            fail(f"{path}: {key} is not a number: {values[key][0]}")
    for edge in ("late", "early"):
        words = values.get(f"sinks_{edge}_clk_core")
        if not words or len(words) != 9 or words[1] != "latency" or words[5] != "mean":
            fail(f"{path}: cannot read the {edge} clk_core sinks")
        try:
            figures[f"{edge}_sinks"] = int(words[0])
            figures[f"{edge}_low"], figures[f"{edge}_high"] = float(words[2]), float(words[4])
            figures[f"{edge}_mean"], figures[f"{edge}_spread"] = float(words[6]), float(words[8])
        except ValueError:
            fail(f"{path}: cannot read the {edge} clk_core sinks")
    for label in ("setup", "hold"):
        words = values.get(f"selected_{label}")
        if words:
            try:
                figures[f"selected_{label}"] = float(words[0])
            except ValueError:
                fail(f"{path}: selected_{label} is not a number: {words[0]}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with MODE_CORNER/summary.txt")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report-only", action="store_true", help="lists misses without failing")
    parser.add_argument("--min-setup-ps", type=float, default=0.0,
                        help="setup slack that func SS must keep, such as the frozen layout's margin for an ECO")
    args = parser.parse_args()

    rows = []
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            figures = read_summary(os.path.join(args.dir, f"{mode}_{corner}", "summary.txt"))
            rows.append((mode, corner, figures))
            if figures["setup_wns"] < 0 or figures["hold_wns"] < 0:
                misses.append(f"{mode} {corner} setup {figures['setup_wns']:+.2f} hold {figures['hold_wns']:+.2f} ps")
            elif mode == "func" and corner == "SS" and figures["setup_wns"] < args.min_setup_ps:
                misses.append(f"func SS setup {figures['setup_wns']:+.2f} ps, under the margin of {args.min_setup_ps:g} ps")
            violators = figures["slew_violators"] + figures["cap_violators"] + figures["fanout_violators"]
            if violators > 0:
                misses.append(f"{mode} {corner} {violators:.0f} slew, capacitance or fanout violators")

    lines = [args.title, "",
             f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'setup TNS':>10} {'hold TNS':>9} "
             f"{'clk_core late arrival':>24} {'mean':>7} {'spread':>7} {'port mean':>9}"]
    for mode, corner, figures in rows:
        lines.append(
            f"{mode:<6} {corner:<6} {figures['setup_wns']:>+8.2f} {figures['hold_wns']:>+8.2f} "
            f"{figures['setup_tns']:>10.2f} {figures['hold_tns']:>9.2f} "
            f"{figures['late_low']:>11.2f} to {figures['late_high']:>8.2f} {figures['late_mean']:>7.2f} "
            f"{figures['late_spread']:>7.2f} {figures['mean_arrival_clk_core']:>9.2f}")
    sinks = rows[0][2]["late_sinks"]
    lines += ["", f"Slacks and arrivals in ps. The arrivals are the late ones at the {sinks} clk_core register and",
              "memory clock pins; the port budgets count from the port mean (midway between early and late)."]
    selected = [row for row in rows if "selected_setup" in row[2]]
    if selected and len(selected) != len(rows):
        fail("the selected path is reported in some sessions only")
    if selected:
        lines += ["", "Selected path (TIME_FROM to TIME_TO):", f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8}"]
        for mode, corner, figures in selected:
            if "selected_hold" not in figures:
                fail(f"{mode} {corner}: the selected path has no hold slack")
            lines.append(f"{mode:<6} {corner:<6} {figures['selected_setup']:>+8.2f} {figures['selected_hold']:>+8.2f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if misses and args.report_only:
        print("TIMING MISSES: " + "; ".join(misses))
    elif misses:
        fail("; ".join(misses))
    else:
        print(f"TIMING PASS: {args.out}")


if __name__ == "__main__":
    main()
