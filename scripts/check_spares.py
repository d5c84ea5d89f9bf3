#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_cells import banned_reason

# SPARE MIX
# Per cluster, as the specification's section "Spare cells" derives it.
MIX = {"nand2": 2, "nor2": 2, "and2": 2, "or2": 2, "ao21": 1, "oa21": 1, "xor2": 1, "inv": 4, "buf": 6, "flop": 2}
CLUSTERS = ["ingress", "egress", "config", "drift", "notch"] + [f"{unit}{lane}" for unit in ("lane", "table") for lane in range(8)]
TIE_LOADS = 8
NAME = re.compile(r"^spare_(\w+?)_(" + "|".join(list(MIX) + ["tie"]) + r")_(\d+)$")
OUTPUTS = {"Y", "QN", "L"}


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    masters = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    pins = {}
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        name = head.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[(inst, pin)] = name
    return masters, pins


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's spare cells to the specification's mix and to their "
                                                 "placement report: masters, ties and open outputs.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the spares as the placement made them (reports/spares.txt)")
    parser.add_argument("--taken", help="the spares that a functional ECO took, one name a line after a header")
    args = parser.parse_args()

    masters, pins = read_def(args.def_file)
    by_inst = {}
    by_net = {}
    for (inst, pin), net in pins.items():
        if inst.startswith("spare_"):
            by_inst.setdefault(inst, {})[pin] = net
        if net.startswith("spare_"):
            by_net.setdefault(net, []).append((inst, pin))
    placed = {}
    with open(args.report) as handle:
        header = handle.readline().split()
        if header[:2] != ["name", "master"]:
            fail(f"{args.report} has no header line 'name master ...'")
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                placed[words[0]] = words[1]
    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            handle.readline()
            for line in handle:
                words = line.split("\t")
                if len(words) >= 2:
                    taken.add(words[1])
        if not taken:
            fail(f"{args.taken} names no spare")

    problems = []
    spares = {name: master for name, master in masters.items() if name.startswith("spare_")}
    kinds = Counter()
    for name in sorted(set(spares) | set(placed)):
        match = NAME.match(name)
        if not match or match.group(1) not in CLUSTERS:
            problems.append(f"{name} is no spare of the plan")
            continue
        cluster, kind = match.group(1), match.group(2)
        if name not in spares:
            problems.append(f"{name} was placed but is gone")
            continue
        if name not in placed:
            problems.append(f"{name} is not in the placement's report")
            continue
        master = spares[name]
        if master != placed[name]:
            problems.append(f"{name} is {master}, placed as {placed[name]}")
        if banned_reason(master):
            problems.append(f"{name} is a banned {master}")
        if kind != "tie":
            kinds[(cluster, kind)] += 1
        connections = by_inst.get(name, {})
        if kind == "tie":
            net = connections.get("L")
            loads = [key for key in by_net.get(net, []) if key[0] != name]
            if net != f"{name}_net":
                problems.append(f"{name} drives {net}, not its own tie net {name}_net")
            elif len(loads) > TIE_LOADS:
                problems.append(f"{name} has {len(loads)} loads, more than {TIE_LOADS}")
            elif any(not NAME.match(inst) for inst, _ in loads):
                problems.append(f"{name} ties a pin of a cell that is not a spare")
            continue
        if name in taken:
            if not any(pin in OUTPUTS for pin in connections):
                problems.append(f"{name} was taken but its output is open")
            continue
        for pin, net in connections.items():
            if kind == "flop" and pin in ("CLK", "SE", "SI", "QN"):
                continue
            if pin in OUTPUTS:
                problems.append(f"{name}/{pin} of a free spare is on {net}")
            elif not re.match(rf"^spare_{cluster}_tie_\d+_net$", net):
                problems.append(f"{name}/{pin} of a free spare is on {net}, not a tie net of its cluster")
        expected = {"flop": {"CLK", "D", "SE", "SI", "QN"}}.get(kind)
        if expected and set(connections) != expected:
            problems.append(f"{name} has pins {sorted(connections)} connected, not {sorted(expected)}")
    for cluster in CLUSTERS:
        for kind, count in MIX.items():
            if kinds[(cluster, kind)] != count:
                problems.append(f"cluster {cluster} has {kinds[(cluster, kind)]} {kind}, not {count}")
    stray = taken - set(spares)
    if stray:
        problems.append(f"the ECO took spares that the layout lacks: {sorted(stray)}")

    gates = sum(1 for name in spares if not NAME.match(name) or NAME.match(name).group(2) != "tie")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} problems in {args.def_file}")
    print(f"SPARES PASS: {gates} spares and {len(spares) - gates} tie cells in {len(CLUSTERS)} clusters as placed, "
          f"{len(taken)} taken by an ECO, every other input tied and output open, no banned master")


if __name__ == "__main__":
    main()
