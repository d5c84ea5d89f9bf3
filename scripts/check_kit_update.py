#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SCALE = Decimal("1.10")
SCALED_METALS = {2, 3, 4, 5, 6, 7}
CELL_LEFS = ["lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
LIBERTY_NAMES = re.compile(r"^asap7sc7p5t_(INVBUF|SIMPLE|AO|OA|SEQ)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")

# BANNED MASTERS
# The selection is written again here as regular expressions, apart from the update's patterns.
SLVT_SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_SL$")
WEAK_AND_OR_INVERT = re.compile(r"^(AOI\w*|OAI\w*|A2O1A1I|O2A1O1I)xp33_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


class Tally:
    def __init__(self):
        self.compared = 0
        self.scaled = 0
        self.unchanged = 0


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise CheckError(f"{where}: cannot read '{text}' as a number")


def half_unit(text):
    # Half a unit in the last printed digit of the copy's figure.
    value = Decimal(text)
    return Decimal(1).scaleb(value.as_tuple().exponent) / 2


def check_scaled(installed, copy, where, tally):
    tally.compared += 1
    expected = parse_number(installed, where) * SCALE
    found = parse_number(copy, where)
    if expected == 0:
        if found != 0:
            raise CheckError(f"{where}: {copy} where the kit has 0")
        tally.unchanged += 1
        return
    if abs(found - expected) > half_unit(copy):
        raise CheckError(f"{where}: {copy} is not 1.10 x {installed} ({expected.normalize()})")
    tally.scaled += 1


def check_same(installed, copy, where, tally):
    tally.compared += 1
    if installed != copy:
        raise CheckError(f"{where}: {copy} differs from the kit's {installed}")
    tally.unchanged += 1


# EXTRACTION RULES
def check_rules(installed_path, copy_path, tally):
    installed = read_text(installed_path).splitlines()
    copy = read_text(copy_path).splitlines()
    if len(installed) != len(copy):
        raise CheckError(f"{copy_path} has {len(copy)} lines, the kit {len(installed)}")
    metal = kind = None
    tables = 0
    for number, (old, new) in enumerate(zip(installed, copy), 1):
        where = f"{copy_path}:{number}"
        header = re.match(r"^Metal (\d+) (\w+)", old)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        fields = old.split()
        numeric = bool(fields) and all(re.fullmatch(r"[-+]?[0-9.]+([eE][-+]?\d+)?", field) for field in fields)
        if not numeric:
            if old != new:
                raise CheckError(f"{where}: line '{new}' differs from the kit's '{old}'")
            continue
        if metal is None:
            if old != new:
                raise CheckError(f"{where}: line '{new}' differs from the kit's '{old}'")
            continue
        copied = new.split()
        if len(copied) != len(fields):
            raise CheckError(f"{where}: {len(copied)} figures, the kit {len(fields)}")
        if len(fields) != 4:
            raise CheckError(f"{where}: a table line of {len(fields)} figures, not 4")
        capacitance = metal in SCALED_METALS and kind != "RESOVER"
        tables += capacitance
        for column, (old_figure, new_figure) in enumerate(zip(fields, copied)):
            if capacitance and column in (1, 2):
                check_scaled(old_figure, new_figure, f"{where} M{metal} {kind} column {column + 1}", tally)
            else:
                check_same(old_figure, new_figure, f"{where} M{metal} {kind} column {column + 1}", tally)
    if tables == 0:
        raise CheckError(f"{installed_path} has no capacitance table of M2 to M7")
    return tables


# LAYER RC
def check_layer_rc(installed_path, copy_path, tally):
    installed = read_text(installed_path).splitlines()
    copy = read_text(copy_path).splitlines()
    if len(installed) != len(copy):
        raise CheckError(f"{copy_path} has {len(copy)} lines, the kit {len(installed)}")
    capacitances = set()
    for number, (old, new) in enumerate(zip(installed, copy), 1):
        where = f"{copy_path}:{number}"
        old_words, new_words = old.split(), new.split()
        if not old_words or old_words[0] not in ("set_layer_rc", "set_wire_rc"):
            if old != new:
                raise CheckError(f"{where}: line '{new}' differs from the kit's '{old}'")
            continue
        if len(old_words) != len(new_words):
            raise CheckError(f"{where}: '{new}' has {len(new_words)} words, the kit's line {len(old_words)}")
        target = None
        for index, word in enumerate(old_words[:-1]):
            if word in ("-layer", "-via"):
                target = old_words[index + 1]
            elif word in ("-signal", "-clock"):
                target = word
        if target is None:
            raise CheckError(f"{where}: cannot tell what '{old}' sets")
        for index, (old_word, new_word) in enumerate(zip(old_words, new_words)):
            option = old_words[index - 1] if index else None
            scaled = (option == "-capacitance"
                      and (target in ("-signal", "-clock") or re.fullmatch(r"M[2-7]", target) is not None))
            if scaled:
                check_scaled(old_word, new_word, f"{where} {target} capacitance", tally)
                capacitances.add(target)
            elif re.fullmatch(r"[-+]?[0-9.]+([eE][-+]?\d+)?", old_word):
                check_same(old_word, new_word, f"{where} {target} {option}", tally)
            elif old_word != new_word:
                raise CheckError(f"{where}: '{new_word}' differs from the kit's '{old_word}'")
    wanted = {"M%d" % metal for metal in SCALED_METALS} | {"-signal", "-clock"}
    if capacitances != wanted:
        raise CheckError(f"{installed_path} lacks the capacitance of {' '.join(sorted(wanted - capacitances))}")


# BANNED MASTERS
def check_banned(platform, copy_path):
    cells = set()
    sources = [os.path.join(platform, lef) for lef in CELL_LEFS]
    library_dir = os.path.join(platform, "lib", "NLDM")
    sources += sorted(os.path.join(library_dir, name) for name in os.listdir(library_dir) if LIBERTY_NAMES.match(name))
    if len(sources) != 3 + 15:
        raise CheckError(f"expected 3 cell LEFs and 15 typical libraries in the kit, found {len(sources)}")
    for path in sources:
        text = read_text(path)
        found = re.findall(r"^MACRO\s+(\S+)", text, re.M) if path.endswith(".lef") else \
            re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not found:
            raise CheckError(f"{path} lists no cells")
        cells.update(found)
    wanted = {cell for cell in cells if SLVT_SEQUENTIAL.match(cell) or WEAK_AND_OR_INVERT.match(cell)}
    listed = [line.strip() for line in read_text(copy_path).splitlines() if line.strip()]
    if listed != sorted(set(listed)):
        raise CheckError(f"{copy_path} is not sorted or repeats a name")
    unknown = sorted(set(listed) - cells)
    missing = sorted(wanted - set(listed))
    extra = sorted(set(listed) - wanted - set(unknown))
    if unknown:
        raise CheckError(f"{copy_path} names {len(unknown)} masters that the kit lacks: {' '.join(unknown[:5])}")
    if missing:
        raise CheckError(f"{copy_path} leaves out {len(missing)} banned masters: {' '.join(missing[:5])}")
    if extra:
        raise CheckError(f"{copy_path} bans {len(extra)} masters that the update allows: {' '.join(extra[:5])}")
    return len(listed), len(cells)


# MANIFEST
def check_manifest(kit, platform):
    path = os.path.join(kit, "manifest.txt")
    entries = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (source|written)  (\S+)", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        entries[match.group(3)] = match.group(1)
    for name in ("rcx_patterns.rules", "setRC.tcl", "banned.txt"):
        written = [entry for entry in entries if os.path.basename(entry) == name and os.path.dirname(entry) != platform]
        if not written:
            raise CheckError(f"{path} lists no written {name}")
    for entry, digest in entries.items():
        if not os.path.isfile(entry):
            raise CheckError(f"{path} lists {entry}, which is missing")
        with open(entry, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                raise CheckError(f"{entry} no longer matches its sha256 in {path}")
    return len(entries)


def main():
    parser = argparse.ArgumentParser(description="Compare the late kit update's copy with the installed kit.")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--platform", default=None)
    args = parser.parse_args()
    platform = args.platform or os.environ.get("PLATFORM_DIR") or \
        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

    rules = Tally()
    layer_rc = Tally()
    try:
        tables = check_rules(os.path.join(platform, "rcx_patterns.rules"),
                             os.path.join(args.kit, "rcx_patterns.rules"), rules)
        check_layer_rc(os.path.join(platform, "setRC.tcl"), os.path.join(args.kit, "setRC.tcl"), layer_rc)
        banned, cells = check_banned(platform, os.path.join(args.kit, "banned.txt"))
        manifest = check_manifest(args.kit, platform)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"KIT UPDATE FAIL: {error}")
        return 1

    print(f"rcx_patterns.rules: {rules.compared} figures compared, {rules.scaled} scaled by 1.10, "
          f"{rules.unchanged} unchanged, in {tables} capacitance lines of M2 to M7")
    print(f"setRC.tcl: {layer_rc.compared} figures compared, {layer_rc.scaled} scaled by 1.10, "
          f"{layer_rc.unchanged} unchanged")
    print(f"banned.txt: {banned} masters banned of {cells} in the kit's cell lists")
    print(f"manifest: {manifest} files match their sha256")
    print("KIT UPDATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
