# It needs OpenROAD's Python for odb: openroad -python -exit scripts/check_floorplan.py --def DEF
import argparse
import os
import re
import sys

import odb

RAM = "fakeram7_2048x39"
TABLE = "fakeregfile_64x64"
UTILIZATION_MAX = 0.68          # 63 % at freeze, plus scan, taps and repair
ASPECT_RANGE = (1.0, 1.5)
CHAINS = 32
TOP_SIGNAL_LAYER = 7
NORTH_LANES = [0, 1, 2, 3]
SOUTH_LANES = [7, 6, 5, 4]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", RAM + ".lef", TABLE + ".lef"):
        odb.read_lef(db, os.path.join(platform, name))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise RuntimeError(f"cannot read {def_path}")
    return chip.getBlock()


def box(inst):
    b = inst.getBBox()
    return b.xMin(), b.yMin(), b.xMax(), b.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pins_face_east(orient):
    # The memories' pins lie on their west edge in R0.
    return orient in ("MY", "R180")


def core_area(block):
    # DEF keeps no core area, so it is taken as the hull of the rows and the memories, which
    # stand flush with the core's edges.
    shapes = [row.getBBox() for row in block.getRows()]
    shapes += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    return odb.Rect(min(b.xMin() for b in shapes), min(b.yMin() for b in shapes),
                    max(b.xMax() for b in shapes), max(b.yMax() for b in shapes))


def check_outline(block, checks, um):
    core = core_area(block)
    width, height = core.dx() / um, core.dy() / um
    aspect = width / height
    checks.report("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"core {width:.1f} x {height:.1f} um, {aspect:.2f} : 1")

    macro_area = cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um / um
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    utilization = (macro_area + cell_area) / (width * height)
    checks.report("utilization", utilization <= UTILIZATION_MAX,
                  f"{100 * utilization:.1f} % (memories {macro_area:.0f} um2, cells {cell_area:.0f} um2, "
                  f"core {width * height:.0f} um2), limit {100 * UTILIZATION_MAX:.0f} %")


def lane_bank(name):
    found = re.search(r"g_lane\[(\d+)\]\.u_lane\..*g_bank\[(\d+)\]", plain(name))
    return (int(found.group(1)), int(found.group(2))) if found else None


def check_memories(block, checks, um):
    core = core_area(block)
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == RAM]
    tables = [inst for inst in block.getInsts() if inst.getMaster().getName() == TABLE]
    checks.report("memory count", len(rams) == 40 and len(tables) == 8,
                  f"{len(rams)} coefficient memories, {len(tables)} column tables")
    if len(rams) != 40:
        return None

    north = sorted((r for r in rams if box(r)[3] == core.yMax()), key=lambda r: box(r)[0])
    south = sorted((r for r in rams if box(r)[1] == core.yMin()), key=lambda r: box(r)[0])
    checks.report("rows flush", len(north) == 20 and len(south) == 20,
                  f"{len(north)} memories flush with the core top, {len(south)} with the core bottom")
    if len(north) != 20 or len(south) != 20:
        return None

    problems = []
    for row, lanes, upright, name in ((north, NORTH_LANES, ("MX", "R180"), "north"),
                                      (south, SOUTH_LANES, ("R0", "MY"), "south")):
        order = [lane_bank(r.getName()) for r in row]
        expected = [lane for lane in lanes for _ in range(5)]
        if [lb[0] if lb else None for lb in order] != expected:
            problems.append(f"{name} row lanes west to east {[lb[0] if lb else None for lb in order]}")
        for slot, ram in enumerate(row):
            orient = ram.getOrient()
            if orient not in upright:
                problems.append(f"{plain(ram.getName())} is {orient} in the {name} row")
            if pins_face_east(orient) != (slot % 2 == 0):
                problems.append(f"{plain(ram.getName())} in slot {slot} has its pins on the wrong side")
        for pair in range(10):
            left, right = row[2 * pair], row[2 * pair + 1]
            channel = (box(right)[0] - box(left)[2]) / um
            if not 10.0 <= channel <= 14.0:
                problems.append(f"{name} channel {pair} is {channel:.2f} um")
        for pair in range(9):
            gap = (box(row[2 * pair + 2])[0] - box(row[2 * pair + 1])[2]) / um
            if pair == 4:
                if not 18.0 <= gap <= 26.0:
                    problems.append(f"{name} middle gap is {gap:.2f} um")
            elif abs(gap) > 0.001:
                problems.append(f"{name} backs of pairs {pair} and {pair + 1} stand {gap:.3f} um apart")
    checks.report("memory rows", not problems, "; ".join(problems) or
                  "lanes 0 to 3 north and 7, 6, 5, 4 south, pin sides facing across 10 channels a row, "
                  "backs abutting, a middle gap in each row")

    problems = []
    middle = {}
    for ram in rams:
        lane, bank = lane_bank(ram.getName())
        if bank == 2:
            middle[lane] = ram
    for table in tables:
        found = re.search(r"g_lane\[(\d+)\]", plain(table.getName()))
        lane = int(found.group(1)) if found else None
        if lane not in middle:
            problems.append(f"{plain(table.getName())} has no lane")
            continue
        t, m = box(table), box(middle[lane])
        under = m[0] <= t[0] and t[2] <= m[2]
        against = (t[3] <= m[1] and m[1] - t[3] <= 0.2 * um) if lane in NORTH_LANES else \
                  (t[1] >= m[3] and t[1] - m[3] <= 0.2 * um)
        if not (under and against):
            problems.append(f"column table of lane {lane} is not against its middle memory")
    checks.report("column tables", not problems, "; ".join(problems) or
                  "each against its own row, in front of the lane's middle memory")
    return north, south


def check_keepouts(block, checks, um, rows):
    core = core_area(block)
    north, south = rows
    keepouts = []
    for row in (north, south):
        y0 = min(box(r)[1] for r in row)
        y1 = max(box(r)[3] for r in row)
        for pair in range(10):
            keepouts.append(("channel", (box(row[2 * pair])[2], y0, box(row[2 * pair + 1])[0], y1)))
    keepouts.append(("north gap", (box(north[9])[2], box(north[9])[1], box(north[10])[0], core.yMax())))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        for kind, area in keepouts:
            if overlaps(box(inst), area):
                intruders.append(f"{plain(inst.getName())} in a {kind}")
                break
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} cells in channels or the north gap" +
                  (": " + ", ".join(intruders[:5]) if intruders else ""))


def check_pins(block, checks, um, rows):
    die = block.getDieArea()
    north, south = rows
    band = (max(box(r)[3] for r in south), min(box(r)[1] for r in north))
    notch = (box(south[9])[2], box(south[10])[0])
    problems = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"{name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        x = (shape.xMin() + shape.xMax()) // 2
        y = (shape.yMin() + shape.yMax()) // 2
        if name.startswith("s_axis_"):
            ok = shape.xMin() == die.xMin() and layer in ("M4", "M6") and band[0] <= y <= band[1]
            where = "west edge within the band on M4 or M6"
        elif name.startswith("m_axis_"):
            ok = shape.xMax() == die.xMax() and layer in ("M4", "M6") and band[0] <= y <= band[1]
            where = "east edge within the band on M4 or M6"
        else:
            ok = shape.yMin() == die.yMin() and layer in ("M5", "M7") and notch[0] <= x <= notch[1]
            where = "south edge at the notch on M5 or M7"
        if not ok:
            problems.append(f"{name} on {layer} at ({x / um:.2f}, {y / um:.2f}), not on the {where}")
    checks.report("pins", count > 0 and not problems,
                  f"{count} signal pins" + (": " + "; ".join(problems[:5]) if problems else
                                            ", each on its edge and layers"))


def clock_domain(block, port):
    net = block.findBTerm(port).getNet()
    queue, seen, flops = [net], set(), set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "CLK":
                flops.add(inst.getName())
            elif master.startswith("ICG") and pin == "CLK":
                queue.append(inst.findITerm("GCLK").getNet())
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                queue.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal())
    return flops


def reads_asynchronous(block, inst, other):
    queue = [(inst.findITerm("D").getNet(), 0)]
    while queue:
        net, depth = queue.pop()
        if net is None:
            continue
        if any(b.getName().startswith("rst_") for b in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if driver.getName() in other:
                return True
            if driver.getMaster().getName().startswith("SDFH") or driver.getMaster().isBlock() or depth >= 4:
                continue
            queue.extend((t.getNet(), depth + 1) for t in driver.getITerms() if t.isInputSignal())
    return False


def scan_loads(net):
    """Scan inputs and ports that a net reaches through the buffers and inverters of the repair."""
    queue, seen, inputs, ports = [net], set(), [], set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.update(b.getName() for b in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                queue.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal())
    return inputs, ports


def follow_chain(block, chain):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    if scan_in is None or block.findBTerm(f"scan_out[{chain}]") is None:
        return None, "has no scan ports"
    flops, seen = [], set()
    net = scan_in.getNet()
    while True:
        inputs, ports = scan_loads(net)
        if f"scan_out[{chain}]" in ports and not inputs and flops:
            return flops, None
        if len(inputs) != 1:
            return flops, f"branches or stops after {len(flops)} flops"
        flop = inputs[0]
        if flop.getName() in seen:
            return flops, "loops"
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()


def check_chains(block, checks):
    core = clock_domain(block, "clk_core")
    tel = clock_domain(block, "clk_tel")
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    plain_flops = [i for i in block.getInsts() if re.match(r"(DFF|DHL|DLL)", i.getMaster().getName())]
    checks.report("scan flops", not plain_flops and scan_flops and scan_flops == core | tel,
                  f"{len(scan_flops)} scan flops, {len(core)} on clk_core, {len(tel)} on clk_tel, "
                  f"{len(plain_flops)} flops without scan")

    lengths = []
    problems = []
    stitched = set()
    for chain in range(CHAINS):
        flops, fault = follow_chain(block, chain)
        if fault:
            problems.append(f"chain {chain} {fault}")
            continue
        names = {f.getName() for f in flops}
        stitched |= names
        lengths.append(len(flops))
        if chain == CHAINS - 1:
            if names - tel:
                problems.append(f"chain {chain} holds {len(names - tel)} flops of clk_core")
        elif names - core:
            problems.append(f"chain {chain} holds {len(names - core)} flops of clk_tel")
        other = core if chain == CHAINS - 1 else tel
        if reads_asynchronous(block, flops[-1], other):
            problems.append(f"chain {chain} ends on {plain(flops[-1].getName())}, which captures an asynchronous signal")
    if scan_flops - stitched:
        problems.append(f"{len(scan_flops - stitched)} scan flops are in no chain")
    core_lengths = lengths[:CHAINS - 1]
    if len(core_lengths) == CHAINS - 1 and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk_core chains run from {min(core_lengths)} to {max(core_lengths)} flops")
    checks.report("scan chains", not problems,
                  "; ".join(problems[:6]) if problems else
                  f"{CHAINS} chains, clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops, "
                  f"chain {CHAINS - 1} of {lengths[-1]} clk_tel flops, none ends on a capturing flop")


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


def check_layers(block, checks, flow_dir):
    settings = []
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_dir, name)) as text:
                for line in text:
                    found = re.search(r"(set_routing_layers|detailed_route)\s+(.*)", line)
                    if found and not line.lstrip().startswith("#"):
                        settings.append((name, found.group(2)))
    problems = []
    for name, words in settings:
        for top in re.findall(r"-(?:signal\s+M\d+-|clock\s+M\d+-|top_routing_layer\s+)M(\d+)", words):
            if int(top) > TOP_SIGNAL_LAYER:
                problems.append(f"{name} routes up to M{top}")
    if not any("-signal" in words for _, words in settings):
        problems.append("no set_routing_layers -signal in the flow")

    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            number = layer_number(layer.getName()) if layer else None
            if number and number > TOP_SIGNAL_LAYER:
                high += 1
                break
    if high:
        problems.append(f"{high} signal nets have wires above M{TOP_SIGNAL_LAYER}")
    checks.report("routing layers", not problems, "; ".join(problems) or
                  f"signals on M1 to M{TOP_SIGNAL_LAYER} by {len(settings)} settings and the wires present")


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for b in bpin.getBoxes():
                shapes.setdefault(plain(bterm.getName()), []).append(
                    (b.getTechLayer().getName(), b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    return {name: sorted(boxes) for name, boxes in shapes.items()}


def macro_places(block):
    return {plain(inst.getName()): (inst.getLocation(), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().getName() in (RAM, TABLE)}


def check_frozen(block, checks, frozen_path):
    frozen = load(frozen_path)
    die, frozen_die = block.getDieArea(), frozen.getDieArea()
    core, frozen_core = block.getCoreArea(), frozen.getCoreArea()
    same = all(getattr(a, f)() == getattr(b, f)() for a, b in ((die, frozen_die), (core, frozen_core))
               for f in ("xMin", "yMin", "xMax", "yMax"))
    checks.report("frozen outline", same, "die and core equal the frozen layout's" if same else
                  "die or core differ from the frozen layout's")

    macros, frozen_macros = macro_places(block), macro_places(frozen)
    moved = sorted(name for name in frozen_macros if macros.get(name) != frozen_macros[name])
    added = sorted(set(macros) - set(frozen_macros))
    checks.report("frozen macros", len(frozen_macros) == 48 and not moved and not added,
                  f"{len(frozen_macros)} memories at the frozen places and orientations" if not moved and not added
                  else f"moved or removed: {moved[:5]}, added: {added[:5]}")

    pins, frozen_pins = pin_shapes(block), pin_shapes(frozen)
    changed = sorted(name for name in set(pins) | set(frozen_pins) if pins.get(name) != frozen_pins.get(name))
    checks.report("frozen pins", bool(frozen_pins) and not changed,
                  f"{len(frozen_pins)} pins with the frozen shapes" if not changed
                  else f"{len(changed)} pins differ, such as {changed[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--frozen", help="a layout whose outline, memory places and pins must be kept")
    args = parser.parse_args()

    checks = Checks()
    try:
        block = load(args.def_path)
        um = block.getDbUnitsPerMicron()
        check_outline(block, checks, um)
        rows = check_memories(block, checks, um)
        if rows is None:
            checks.report("floorplan", False, "the memory rows could not be found, so keep-outs and pins are unchecked")
        else:
            check_keepouts(block, checks, um, rows)
            check_pins(block, checks, um, rows)
        check_chains(block, checks)
        check_layers(block, checks, args.flow)
        if args.frozen:
            check_frozen(block, checks, args.frozen)
    except Exception as error:  # a check that cannot run fails
        checks.report("run", False, f"{type(error).__name__}: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


main()
