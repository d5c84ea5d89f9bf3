#!/usr/bin/env python3
import argparse
import os
import re
import sys

from gate_netlist import NetlistError, read_verilog

CHAINS = 32
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")


class ChainError(Exception):
    pass


def read_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ChainError(f"{path}:{number}: cannot read {line.strip()!r}")
            chains[int(fields[0])] = (int(fields[1]), fields[2].replace("\\", ""), fields[3].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        raise ChainError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = netlist.nets()
        self.aliases = {}
        for left, right in netlist.aliases:
            if right is not None:
                self.aliases.setdefault(right, []).append(left)

    def next_stops(self, net):
        # Walk the net through buffers, inverters and assigns to every scan input or scan output.
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.pins.get(net, []):
                master, connections = self.netlist.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = connections.get("Y")
                    if output is not None:
                        queue.append((output, inverted ^ bool(INVERTER.match(master))))
            for left in self.aliases.get(net, []):
                if self.netlist.ports.get(left) == "output":
                    stops.append(("port", left, inverted))
                else:
                    queue.append((left, inverted))
        return stops

    def chain(self, index):
        port = f"scan_in[{index}]"
        if self.netlist.ports.get(port) != "input":
            raise ChainError(f"the netlist has no input {port}")
        flops = []
        member = set()
        inverted = 0
        net = port
        while True:
            stops = [stop for stop in self.next_stops(net)
                     if stop[0] == "flop" or stop[1].startswith("scan_out[")]
            if len(stops) != 1:
                where = flops[-1] if flops else port
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                raise ChainError(f"chain {index}: after {where} the scan path reaches {found}")
            kind, name, path_inverted = stops[0]
            inverted ^= path_inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends at {name}")
                return flops, inverted
            if name in member:
                raise ChainError(f"chain {index} loops back to {name}")
            member.add(name)
            flops.append(name)
            inverted ^= 1
            net = self.netlist.instances[name][1].get("QN")
            if net is None:
                raise ChainError(f"chain {index}: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their lengths and inversions.")
    parser.add_argument("--netlist", default="build/dcu/final.v")
    parser.add_argument("--report", default="build/dcu/reports/place_chains.txt",
                        help="chain report of the layout, compared chain by chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = read_verilog(args.netlist)
        report = read_report(args.report)
        tracer = Tracer(netlist)
        chains = [tracer.chain(index) for index in range(CHAINS)]

        for index, (flops, _) in enumerate(chains):
            length, first, last = report[index]
            if (len(flops), flops[0], flops[-1]) != (length, first, last):
                raise ChainError(f"chain {index}: {len(flops)} flops from {flops[0]} to {flops[-1]} in the netlist, "
                                 f"{length} from {first} to {last} in {args.report}")

        stitched = sum(len(flops) for flops, _ in chains)
        scan_flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
        if stitched != scan_flops:
            raise ChainError(f"{scan_flops - stitched} of {scan_flops} scan flops are on no chain")
    except (OSError, NetlistError, ChainError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {args.netlist}.\n")
        handle.write("// chain length inverting\n")
        for index, (flops, inverted) in enumerate(chains):
            handle.write(f"{index} {len(flops)} {int(inverted)}\n")

    lengths = [len(flops) for flops, _ in chains]
    inverting = sum(1 for _, inverted in chains if inverted)
    print(f"SCAN CHAINS PASS: {CHAINS} chains, {stitched} flops, {min(lengths)} to {max(lengths)} long, "
          f"{inverting} inverting, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
