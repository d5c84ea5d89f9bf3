import argparse
import bisect
import os
import re
import sys

import odb

RAM = "fakeram7_2048x39"
TABLE = "fakeregfile_64x64"
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SIDE = 4.0       # rows end this far short of each column table
EDGE = 2.2       # the router's tightest areas reach this far over the pin edge
TILE = 2.16      # eight rows, about the router's reporting area


def load(def_path):
    if not os.path.isfile(def_path) or os.path.getsize(def_path) == 0:
        raise RuntimeError(f"{def_path} is missing or empty")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", RAM + ".lef", TABLE + ".lef"):
        odb.read_lef(db, os.path.join(platform, name))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise RuntimeError(f"cannot read {def_path}")
    return db, chip.getBlock()


def merge(intervals):
    merged = []
    for lo, hi in sorted(intervals):
        if merged and lo <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], hi)
        else:
            merged.append([lo, hi])
    return merged


def subtract(intervals, cuts):
    result = []
    index = 0
    for lo, hi in intervals:
        while index < len(cuts) and cuts[index][1] <= lo:
            index += 1
        scan = index
        while scan < len(cuts) and cuts[scan][0] < hi:
            if cuts[scan][0] > lo:
                result.append([lo, cuts[scan][0]])
            lo = max(lo, cuts[scan][1])
            scan += 1
        if lo < hi:
            result.append([lo, hi])
    return result


def clipped(intervals, starts, lo, hi):
    total = 0
    index = max(bisect.bisect_right(starts, lo) - 1, 0)
    while index < len(intervals) and intervals[index][0] < hi:
        total += max(0, min(hi, intervals[index][1]) - max(lo, intervals[index][0]))
        index += 1
    return total


# A shape takes a track where a minimum-width wire on that track would break the spacing rule.
class Layer:
    def __init__(self, tech_layer, grid):
        self.name = tech_layer.getName()
        self.horizontal = tech_layer.getDirection() == "HORIZONTAL"
        coords = set()
        count = grid.getNumGridPatternsY() if self.horizontal else grid.getNumGridPatternsX()
        for index in range(count):
            origin, lines, step = (grid.getGridPatternY(index) if self.horizontal
                                   else grid.getGridPatternX(index))
            coords.update(origin + line * step for line in range(lines))
        if not coords:
            raise RuntimeError(f"{self.name} has no tracks")
        self.tracks = sorted(coords)
        self.reach = tech_layer.getWidth() // 2 + tech_layer.getSpacing()
        self.spacing = tech_layer.getSpacing()
        self.blocked = {}
        self.used = {}

    def covered(self, x0, y0, x1, y1):
        across = (y0, y1) if self.horizontal else (x0, x1)
        along = (x0, x1) if self.horizontal else (y0, y1)
        first = bisect.bisect_right(self.tracks, across[0] - self.reach)
        last = bisect.bisect_left(self.tracks, across[1] + self.reach)
        return range(first, last), along

    def block(self, x0, y0, x1, y1):
        indices, (lo, hi) = self.covered(x0, y0, x1, y1)
        for index in indices:
            self.blocked.setdefault(index, []).append((lo - self.spacing, hi + self.spacing))

    def use(self, x0, y0, x1, y1):
        indices, along = self.covered(x0, y0, x1, y1)
        for index in indices:
            self.used.setdefault(index, []).append(along)

    def settle(self):
        self.blocked = {index: merge(spans) for index, spans in self.blocked.items()}
        self.used = {index: subtract(merge(spans), self.blocked.get(index, []))
                     for index, spans in self.used.items()}
        self.blocked_starts = {index: [s[0] for s in spans] for index, spans in self.blocked.items()}
        self.used_starts = {index: [s[0] for s in spans] for index, spans in self.used.items()}

    def measure(self, x0, y0, x1, y1):
        across = (y0, y1) if self.horizontal else (x0, x1)
        lo, hi = (x0, x1) if self.horizontal else (y0, y1)
        first = bisect.bisect_left(self.tracks, across[0])
        last = bisect.bisect_left(self.tracks, across[1])
        total = free = used = 0
        for index in range(first, last):
            total += hi - lo
            blocked = self.blocked.get(index)
            free += hi - lo - (clipped(blocked, self.blocked_starts[index], lo, hi) if blocked else 0)
            taken = self.used.get(index)
            if taken:
                used += clipped(taken, self.used_starts[index], lo, hi)
        return total, free, used


def transformed(inst, box):
    # The placed outline and the orientation give the shape's place, since the Python binding of
    # dbTransform takes no Rect.
    outline = inst.getBBox()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    orient = inst.getOrient()
    xs = (box.xMin(), box.xMax())
    ys = (box.yMin(), box.yMax())
    if orient in ("MY", "R180"):
        xs = (width - xs[1], width - xs[0])
    if orient in ("MX", "R180"):
        ys = (height - ys[1], height - ys[0])
    if orient not in ("R0", "MX", "MY", "R180"):
        raise RuntimeError(f"{plain(inst.getName())} stands {orient}")
    return outline.xMin() + xs[0], outline.yMin() + ys[0], outline.xMin() + xs[1], outline.yMin() + ys[1]


def via_boxes(via, x, y, layers):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            yield layers[layer.getName()], (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def collect(db, block):
    layers = {}
    for grid in block.getTrackGrids():
        name = grid.getTechLayer().getName()
        if name in LAYERS:
            layers[name] = Layer(grid.getTechLayer(), grid)
    missing = [name for name in LAYERS if name not in layers]
    if missing:
        raise RuntimeError(f"the DEF has no tracks on {', '.join(missing)}")

    # BLOCKAGES
    shaped = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in shaped:
            boxes = [b for b in master.getObstructions()
                     if b.getTechLayer() is not None and b.getTechLayer().getName() in layers]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [b for b in mpin.getGeometry()
                              if b.getTechLayer() is not None and b.getTechLayer().getName() in layers]
            shaped[master.getName()] = boxes
        for box in shaped[master.getName()]:
            layers[box.getTechLayer().getName()].block(*transformed(inst, box))

    straps = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for layer, rect in via_boxes(via, x, y, layers):
                        layer.block(*rect)
                elif sbox.getTechLayer().getName() in layers:
                    layers[sbox.getTechLayer().getName()].block(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    straps += 1
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
            layers[box.getTechLayer().getName()].block(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # SIGNAL WIRES
    routed = 0
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routed += 1
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        while walker.getNextPath(path):
            while walker.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for layer, rect in via_boxes(via, step.point.x(), step.point.y(), layers):
                        layer.use(*rect)
                elif shape.getTechLayer().getName() in layers:
                    layers[shape.getTechLayer().getName()].use(shape.xMin(), shape.yMin(),
                                                                shape.xMax(), shape.yMax())
    if routed == 0:
        raise RuntimeError("the DEF holds no routed signal nets")
    if straps == 0:
        raise RuntimeError("the DEF holds no power straps on M2 to M7")
    for layer in layers.values():
        layer.settle()
    return layers


def plain(name):
    return name.replace("\\", "")


def regions(block, um):
    insts = list(block.getInsts())
    rams = [inst.getBBox() for inst in insts if inst.getMaster().getName() == RAM]
    tables = [inst for inst in insts if inst.getMaster().getName() == TABLE]
    if len(rams) != 40 or len(tables) != 8:
        raise RuntimeError(f"expected 40 memories and 8 column tables, found {len(rams)} and {len(tables)}")
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise RuntimeError("the DEF has no rows")
    x0 = min([b.xMin() for b in rows] + [b.xMin() for b in rams])
    x1 = max([b.xMax() for b in rows] + [b.xMax() for b in rams])
    y0 = min([b.yMin() for b in rows] + [b.yMin() for b in rams])
    y1 = max([b.yMax() for b in rows] + [b.yMax() for b in rams])
    south_top = max(b.yMax() for b in rams if b.yMin() == y0)
    north_bottom = min(b.yMin() for b in rams if b.yMax() == y1)
    found = {"band": [(x0, south_top, x1, north_bottom)]}

    config = sorted(inst.getLocation() for inst in insts if plain(inst.getName()).startswith("u_config."))
    if len(config) < 20:
        raise RuntimeError(f"found {len(config)} configuration cells")
    xs = sorted(x for x, _ in config)
    ys = sorted(y for _, y in config)
    tenth = len(config) // 20
    found["read-back multiplexers (u_config, 90% box)"] = [(xs[tenth], ys[tenth], xs[-tenth], ys[-tenth])]

    side, edge = round(SIDE * um), round(EDGE * um)
    kinds = ("beside the pin side", "pin edge, over the table", "over the table", "beside the back")
    for kind in kinds:
        found[f"column tables, {kind}"] = []
    for table in tables:
        box = table.getBBox()
        pins = [iterm.getBBox() for iterm in table.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL"]
        if not pins:
            raise RuntimeError(f"{plain(table.getName())} has no connected pins")
        west = min(p.xMin() for p in pins) - box.xMin() < box.xMax() - max(p.xMax() for p in pins)
        bx0, by0, bx1, by1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if west:
            windows = [(bx0 - side, by0, bx0, by1), (bx0, by0, bx0 + edge, by1),
                       (bx0, by0, bx1, by1), (bx1, by0, bx1 + side, by1)]
        else:
            windows = [(bx1, by0, bx1 + side, by1), (bx1 - edge, by0, bx1, by1),
                       (bx0, by0, bx1, by1), (bx0 - side, by0, bx0, by1)]
        for kind, window in zip(kinds, windows):
            found[f"column tables, {kind}"].append(window)
        lane = re.search(r"g_lane\[(\d+)\]", plain(table.getName()))
        if lane and lane.group(1) == "6":
            found["lane 6 table, beside the pin side"] = [windows[0]]
            found["lane 6 table, pin edge, over the table"] = [windows[1]]
            found["lane 6 table, beside the back"] = [windows[3]]
    return found


def tiles(window, size):
    x0, y0, x1, y1 = window
    y = y0
    while y < y1:
        x = x0
        while x < x1:
            yield (x, y, min(x + size, x1), min(y + size, y1))
            x += size
        y += size


def main():
    parser = argparse.ArgumentParser(description="track use by routing layer in the band and at the column tables")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        db, block = load(args.def_path)
        um = block.getDbUnitsPerMicron()
        layers = collect(db, block)
        areas = regions(block, um)
    except RuntimeError as error:
        print(f"TRACK USE FAIL: {error}")
        sys.exit(1)

    lines = [f"Track use from {args.def_path}: occupied share of the free track length, in percent,",
             "with the free share of all tracks in parentheses.",
             "",
             f"{'region':46s}" + "".join(f"{name:>12s}" for name in LAYERS)]
    for title, windows in areas.items():
        cells = []
        for name in LAYERS:
            total = free = used = 0
            for window in windows:
                window_total, window_free, window_used = layers[name].measure(*window)
                total, free, used = total + window_total, free + window_free, used + window_used
            cells.append(f"{100 * used / free:4.0f} ({100 * free / total:3.0f})" if free else "   - (  0)")
        lines.append(f"{title:46s}" + "".join(f"{cell:>12s}" for cell in cells))

    size = round(TILE * um)
    lines += ["", f"Worst {TILE} um tile beside and at the column tables: occupied share of the free track "
              "length, in percent", "", f"{'region':46s}" + "".join(f"{name:>12s}" for name in LAYERS)]
    for title, windows in areas.items():
        if "table" not in title or title == "column tables, over the table":
            continue
        cells = []
        for name in LAYERS:
            worst = None
            for window in windows:
                for tile in tiles(window, size):
                    total, free, used = layers[name].measure(*tile)
                    if free > 0.1 * total:
                        worst = max(worst or 0, used / free)
            cells.append(f"{100 * worst:4.0f}" if worst is not None else "   -")
        lines.append(f"{title:46s}" + "".join(f"{cell:>12s}" for cell in cells))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)


main()
