#!/usr/bin/env python3
"""Write a grade's design file from design.json with its clk_core period."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", required=True, help="the grade's functional clk_core period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail where --out differs from what would be written")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    core = design["clocks"][0]
    if core["port"] != "clk_core":
        sys.exit(f"DESIGN FAIL: the first clock of {args.design} is {core['port']}, not clk_core")
    core["period_ns"] = float(args.period_ns)
    core["target_ns"] = float(args.period_ns)
    plusargs = design["bench"]["plusargs"]
    if not all(re.search(r"\+period_ns=\S+", entry) for entry in plusargs):
        sys.exit(f"DESIGN FAIL: a bench run of {args.design} sets no +period_ns")
    design["bench"]["plusargs"] = [re.sub(r"\+period_ns=\S+", f"+period_ns={args.period_ns}", entry) for entry in plusargs]
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"DESIGN FAIL: {error}")
        if committed != text:
            sys.exit(f"DESIGN FAIL: {args.out} differs from design.json at {args.period_ns} ns; run make designs")
        print(f"DESIGN PASS: {args.out} is design.json at {args.period_ns} ns")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
