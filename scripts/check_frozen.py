#!/usr/bin/env python3
# Compares a changed layout with the frozen one: outline, pins, cells and the pins of every net.

import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_")


def fail(message):
    print(f"FROZEN FAIL: {message}")
    sys.exit(1)


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")

    cells = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry)
        if not place:
            fail(f"{path}: cannot read the placement of {name}")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))

    pins = {}
    for entry in section(text, "PINS", path).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins[words[1]] = " ".join(words[2:])

    nets = {}
    for entry in section(text, "NETS", path).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+ ROUTED")[0]
        nets[words[1]] = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    if not cells or not pins or not nets:
        fail(f"{path} holds no cells, pins or nets")
    return die.group(1), cells, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the frozen layout's DEF")
    parser.add_argument("--final", required=True, help="the changed layout's DEF")
    args = parser.parse_args()

    start_die, start_cells, start_pins, start_nets = read_def(args.start)
    final_die, final_cells, final_pins, final_nets = read_def(args.final)

    logic = {name for name, cell in start_cells.items() if not PHYSICAL.match(cell[0])}
    final_logic = {name for name, cell in final_cells.items() if not PHYSICAL.match(cell[0])}
    added = sorted(final_logic - logic)
    removed = sorted(logic - final_logic)
    resized = sorted(name for name in logic & final_logic if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in logic & final_logic if start_cells[name][1:] != final_cells[name][1:])
    pins_changed = sorted(name for name in set(start_pins) | set(final_pins)
                          if start_pins.get(name) != final_pins.get(name))
    nets_changed = sorted(name for name in set(start_nets) | set(final_nets)
                          if start_nets.get(name) != final_nets.get(name))

    print(f"cells: {len(logic)} in the frozen layout, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved")
    print(f"nets with other pins: {len(nets_changed)} of {len(start_nets)}; "
          f"pins changed: {len(pins_changed)} of {len(start_pins)}; outline {'kept' if start_die == final_die else 'changed'}")
    misses = []
    if start_die != final_die:
        misses.append(f"outline {start_die} became {final_die}")
    if pins_changed:
        misses.append(f"{len(pins_changed)} pins changed, such as {pins_changed[0]}")
    if removed:
        misses.append(f"{len(removed)} cells removed, such as {removed[0]}")
    if moved:
        misses.append(f"{len(moved)} cells moved, such as {moved[0]}")
    if misses:
        fail("; ".join(misses))
    print(f"FROZEN PASS: {args.final} keeps the outline, pins and cells of {args.start}")


if __name__ == "__main__":
    main()
