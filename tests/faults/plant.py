#!/usr/bin/env python3
# Deliberate test bug: each fault below damages one built file of a layout in place, so that one
# of the project's own checks must fail on it. The sign-off plants them in a copy of the project.
import argparse
import re
import sys


def edit(path, change):
    with open(path) as text:
        before = text.read()
    after = change(before)
    if after == before:
        sys.exit(f"PLANT FAIL: nothing to change in {path}")
    with open(path, "w") as text:
        text.write(after)


def turn_memory(layout):
    # One north memory turned to face its pins away from the band.
    def change(text):
        return re.sub(r"(g_lane\\\[0\\\]\.u_lane\.g_bank\\\[2\\\]\.u_bank\.u_ram fakeram7_2048x39 \+ FIXED \( \d+ \d+ \)) S ;",
                      r"\1 N ;", text, count=1)
    edit(f"{layout}/place.def", change)
    edit(f"{layout}/final.def", change)


def move_pin(layout):
    # The first pixel input pin moved by one track along the west edge.
    def change(text):
        return re.sub(r"(- s_axis_tdata\[0\] \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)",
                      lambda found: f"{found.group(1)}{found.group(2)} {int(found.group(3)) + 48}",
                      text, count=1, flags=re.S)
    edit(f"{layout}/final.def", change)


def slow_clock_leaf(layout):
    # One leaf net of the clk_core tree loaded with 0.2 pF more at the driver's end.
    def change(text):
        names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
        for net in re.finditer(r"^\*D_NET (\*\d+) \S+$", text, re.M):
            name = names.get(net.group(1), "")
            if name.startswith("clknet_leaf") and "clk_core" in name:
                first = re.compile(r"^1 (\S+) (\S+)$", re.M).search(text, text.index("*CAP", net.end()))
                return text[:first.start(2)] + f"{float(first.group(2)) + 0.2:.6g}" + text[first.end(2):]
        sys.exit("PLANT FAIL: no clk_core leaf net in the parasitics")
    edit(f"{layout}/final.spef", change)


def banned_master(layout):
    # One scan flop given the SLVT master that the kit update bans.
    def change(text):
        return re.sub(r"(- \S+ )SDFHx1_ASAP7_75t_R ", r"\1SDFHx1_ASAP7_75t_SL ", text, count=1)
    edit(f"{layout}/final.def", change)


def spare_output(layout):
    # The output of a free spare gate joined to a tie net, as if a spare had been taken by hand.
    def change(text):
        return re.sub(r"(- spare_ingress_tie_0_net \( spare_ingress_tie_0 L \))", r"\1 ( spare_ingress_nand2_0 Y )", text, count=1)
    edit(f"{layout}/final.def", change)


def gates_open(layout):
    # Every clock gate held open, as if clock gating had been lost.
    def change(text):
        return re.sub(r"(ICGx\w+ \S+\s+\(\.ENA\()[^)]*\)", r"\g<1>1'b1)", text)
    edit(f"{layout}/final.v", change)


def scan_enable_cut(layout):
    # The scan enable of one flop of the first chain tied low, so that it captures in shift.
    def change(text):
        return re.sub(r"(SDFHx\w+ \S+\s+\((?:[^;]*?)\.SE\()[^)]*\)", r"\g<1>1'b0)", text, count=1)
    edit(f"{layout}/final.v", change)


def timing_miss(layout):
    # The fast corner's functional hold slack read as a miss of 1 ps.
    def change(text):
        return re.sub(r"^hold_wns \S+$", "hold_wns -1.00", text, count=1, flags=re.M)
    edit(f"{layout}/timing/func_FF/summary.txt", change)


def margin_short(layout):
    # The slow corner's functional setup slack read as 15 ps, under the frozen layout's margin.
    def change(text):
        return re.sub(r"^setup_wns \S+$", "setup_wns 15.00", text, count=1, flags=re.M)
    edit(f"{layout}/timing/func_SS/summary.txt", change)


def kit_figure(kit):
    # One M4 coupling figure of the updated extraction rules scaled by 1.05 instead of 1.10.
    def change(text):
        start = text.index("Metal 4 OVER")
        number = r"(-?\d[\d.eE+-]*)"
        line = re.compile(rf"^{number} {number} {number} {number}$", re.M).search(text, start)
        value = float(line.group(2)) / 1.10 * 1.05
        return text[:line.start(2)] + f"{value:.9g}" + text[line.end(2):]
    edit(f"{kit}/rcx_patterns.rules", change)


FAULTS = {
    "turn_memory": turn_memory,
    "move_pin": move_pin,
    "slow_clock_leaf": slow_clock_leaf,
    "banned_master": banned_master,
    "gates_open": gates_open,
    "scan_enable_cut": scan_enable_cut,
    "spare_output": spare_output,
    "kit_figure": kit_figure,
    "timing_miss": timing_miss,
    "margin_short": margin_short,
}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("folder", help="the layout's build folder, or the kit copy for kit_figure")
args = parser.parse_args()
FAULTS[args.fault](args.folder)
print(f"planted {args.fault} in {args.folder}")
