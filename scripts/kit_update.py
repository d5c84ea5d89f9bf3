#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys

SCALE = 1.10
SCALED_METALS = range(2, 8)  # M2 to M7
FLAVOURS = ("R", "L", "SL")
VTS = ("RVT", "LVT", "SLVT")
CELL_LEF = "lef/asap7sc7p5t_28_{}_1x_220121a.lef"
LIBERTY_FAMILIES = ("INVBUF_{}_TT_nldm_220122.lib.gz", "SIMPLE_{}_TT_nldm_211120.lib.gz",
                    "AO_{}_TT_nldm_211120.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                    "SEQ_{}_TT_nldm_220123.lib")

# BANNED MASTERS
# A2O1A1I and O2A1O1I are and-or-invert and or-and-invert cells under other names, so their xp33
# sizes are banned with the AOI and OAI ones.
BANNED_SLVT = ("DFF*", "SDF*", "DHL*", "DLL*", "ICG*")
BANNED_EVERY_VT = ("AOI*xp33", "OAI*xp33", "A2O1A1Ixp33", "O2A1O1Ixp33")

# EXTRACTION RULES
# A line of an OpenRCX pattern table holds spacing, coupling capacitance, fringe capacitance and
# resistance, in that order. The capacitance is therefore the second and third columns of the
# OVER, UNDER, OVERUNDER and DIAGUNDER tables. RESOVER tables hold resistance only and stay as
# they are, as do spacing and the resistance column.
RULE_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
CAPACITANCE_COLUMNS = (1, 2)

# LAYER RC
LAYER_RC = re.compile(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -(?:signal|clock) .*-capacitance )(\S+)(.*)$")


class KitError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise KitError("neither PLATFORM_DIR nor FLOW_HOME is set")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scale_figure(text):
    value = float(text)
    if value == 0.0:
        return text
    return "%g" % (value * SCALE)


def scale_exponent_figure(text):
    # Keep the kit's own notation (1.84542E-01) and its number of digits.
    match = re.fullmatch(r"(\d)\.(\d+)([eE])([+-]\d+)", text)
    if not match:
        raise KitError(f"unexpected figure {text} in setRC.tcl")
    decimals = len(match.group(2))
    scaled = "%.*e" % (decimals, float(text) * SCALE)
    mantissa, exponent = scaled.split("e")
    return "%s%s%+03d" % (mantissa, match.group(3), int(exponent))


def update_rules(text):
    lines = text.splitlines(keepends=True)
    metal = None
    kind = None
    scaled = 0
    out = []
    for number, line in enumerate(lines, 1):
        header = RULE_HEADER.match(line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
            out.append(line)
            continue
        fields = line.split()
        if (metal in SCALED_METALS and kind != "RESOVER" and len(fields) == 4
                and all(re.fullmatch(r"[-+0-9.eE]+", field) for field in fields)):
            for column in CAPACITANCE_COLUMNS:
                fields[column] = scale_figure(fields[column])
            scaled += 1
            out.append(" ".join(fields) + "\n")
        else:
            out.append(line)
    if metal is None or scaled == 0:
        raise KitError("no capacitance table found in rcx_patterns.rules")
    return "".join(out)


def update_layer_rc(text):
    out = []
    layers = set()
    wires = set()
    for line in text.splitlines(keepends=True):
        body = line.rstrip("\n")
        layer = LAYER_RC.match(body)
        wire = WIRE_RC.match(body)
        if layer and int(layer.group(2)) in SCALED_METALS:
            layers.add(int(layer.group(2)))
            body = layer.group(1) + scale_exponent_figure(layer.group(3)) + layer.group(4)
        elif wire:
            wires.add(body.split()[1])
            body = wire.group(1) + scale_exponent_figure(wire.group(2)) + wire.group(3)
        out.append(body + line[len(line.rstrip("\n")):])
    if layers != set(SCALED_METALS) or wires != {"-signal", "-clock"}:
        raise KitError("setRC.tcl does not give the capacitance of M2 to M7 and both wire types")
    return "".join(out)


def cell_sources(platform):
    lefs = [os.path.join(platform, CELL_LEF.format(flavour)) for flavour in FLAVOURS]
    libraries = [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + family.format(vt))
                 for vt in VTS for family in LIBERTY_FAMILIES]
    return lefs, libraries


def kit_cells(platform):
    lefs, libraries = cell_sources(platform)
    cells = set()
    for path in lefs:
        found = re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)
        if not found:
            raise KitError(f"{path} lists no cells")
        cells.update(found)
    for path in libraries:
        found = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", read_text(path), re.M)
        if not found:
            raise KitError(f"{path} lists no cells")
        cells.update(found)
    return cells


def banned(cells):
    selected = set()
    for cell in cells:
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            continue
        base, flavour = match.groups()
        if flavour == "SL" and any(fnmatch.fnmatchcase(base, pattern) for pattern in BANNED_SLVT):
            selected.add(cell)
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in BANNED_EVERY_VT):
            selected.add(cell)
    return sorted(selected)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)
    return True


def main():
    parser = argparse.ArgumentParser(description="Write the late kit update's copy of the installed kit.")
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--platform", default=None)
    args = parser.parse_args()

    try:
        platform = args.platform or platform_dir()
        rules_source = os.path.join(platform, "rcx_patterns.rules")
        rc_source = os.path.join(platform, "setRC.tcl")
        lefs, libraries = cell_sources(platform)
        outputs = {
            "rcx_patterns.rules": update_rules(read_text(rules_source)),
            "setRC.tcl": update_layer_rc(read_text(rc_source)),
            "banned.txt": "".join(name + "\n" for name in banned(kit_cells(platform))),
        }
    except (KitError, OSError, ValueError) as error:
        print(f"KIT UPDATE ERROR: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    manifest = []
    for path in [rules_source, rc_source] + lefs + libraries:
        manifest.append(f"{sha256(path)}  source  {path}\n")
    for name, text in outputs.items():
        path = os.path.join(args.out, name)
        changed = write_if_changed(path, text)
        print(f"{'wrote' if changed else 'kept '} {path}")
        manifest.append(f"{sha256(path)}  written  {path}\n")
    changed = write_if_changed(os.path.join(args.out, "manifest.txt"), "".join(manifest))
    print(f"{'wrote' if changed else 'kept '} {os.path.join(args.out, 'manifest.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
