#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from gate_netlist import NetlistError, read_verilog

WINDOWS = {"full": ("frame_start_ns", "frame_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)\s*$")
SAIF_TOKEN = re.compile(r'"[^"]*"|[()]|(?:\\.|[^\s()\\])+')
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)")
MIN_ANNOTATED = 0.95


class PowerError(Exception):
    pass


# WORKLOAD WINDOWS
def read_windows(log):
    figures = {}
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise PowerError(f"{log}: the workload run did not pass")
    windows = {}
    for window, (start, end) in WINDOWS.items():
        if start not in figures or end not in figures:
            raise PowerError(f"{log}: FIGURE {start} or {end} is missing")
        if figures[end] <= figures[start]:
            raise PowerError(f"{log}: the {window} window is empty ({figures[start]} to {figures[end]} ns)")
        windows[window] = (figures[start], figures[end])
    return windows


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise PowerError(f"'{command}' exited with {result.returncode}, see {log}")


# ACTIVITY
def saif_tree(path):
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise PowerError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise PowerError(f"{path}: {len(stack) - 1} parentheses left open, the file is cut short")
    if len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise PowerError(f"{path}: not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net_activity(path, scope):
    tree = saif_tree(path)
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise PowerError(f"{path}: no DURATION or TIMESCALE")

    level = tree
    for name in scope.split("/"):
        found = [item for item in level[1:] if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            raise PowerError(f"{path}: no instance {scope}")
        level = found[0]

    nets = {}
    for item in level[2:]:
        if not isinstance(item, list) or item[0] != "NET":
            continue
        for entry in item[1:]:
            if not isinstance(entry, list) or len(entry) < 2 or not isinstance(entry[0], str):
                raise PowerError(f"{path}: cannot read net entry {entry!r}")
            counts = {}
            for field in entry[1:]:
                if not isinstance(field, list) or len(field) != 2 or not field[1].isdigit():
                    raise PowerError(f"{path}: cannot read {field!r} of net {entry[0]}")
                counts[field[0]] = int(field[1])
            if not {"T0", "T1", "TC"} <= counts.keys():
                raise PowerError(f"{path}: net {entry[0]} lacks T0, T1 or TC")
            nets[unescape(entry[0])] = counts
    if not nets:
        raise PowerError(f"{path}: no nets under {scope}")
    return header, nets


def saif_name(name):
    # The timing engine matches instance and pin names as the DEF spells them, with brackets
    # escaped and dots plain.
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_pin_activity(netlist, pins, header, nets, scope, path):
    # The simulator records nets, but the power engine reads pins, so each net's counts are
    # copied to every pin on it.
    missing = [net for net in pins if net not in nets]
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             '(PROGRAM_NAME "scripts/check_power_ratio.py")', "(DIVIDER / )",
             f"(TIMESCALE {' '.join(header['TIMESCALE'])})", f"(DURATION {header['DURATION'][0]})"]
    for name in scope.split("/"):
        lines.append(f"(INSTANCE {name}")

    def counts(net):
        return " ".join(f"({field} {value})" for field, value in nets[net].items())

    lines.append("(NET")
    for port in netlist.ports:
        if port in nets:
            lines.append(f"({saif_name(port)} {counts(port)})")
    lines.append(")")
    for instance, (_, connections) in netlist.instances.items():
        entries = [f"({saif_name(pin)} {counts(net)})" for pin, net in connections.items() if net in nets]
        if entries:
            lines.append(f"(INSTANCE {saif_name(instance)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.extend(")" * (len(scope.split("/")) + 1))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


# POWER
TCL = """\
set_thread_count {threads}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {{R L SL}} {{
    read_lef $platform/lef/asap7sc7p5t_28_${{flavour}}_1x_220121a.lef
}}
{macro_lefs}
foreach vt {{RVT LVT SLVT}} {{
    foreach family {{INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz
                    OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib}} {{
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
    }}
}}
{macro_libs}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
source {layer_rc}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
read_spef {spef}
{windows}
"""

WINDOW_TCL = """\
puts "WINDOW {window}"
read_saif -scope {scope} {saif}
report_activity_annotation
report_power -digits 6
puts "END {window}"
"""


def read_power(output, window):
    match = re.search(rf"^WINDOW {window}\n(.*?)^END {window}$", output, re.MULTILINE | re.DOTALL)
    if not match:
        raise PowerError(f"no power report for the {window} window")
    section = match.group(1)
    annotated = re.search(r"^saif\s+(\d+)\s*$", section, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", section, re.MULTILINE)
    if not annotated or not unannotated:
        raise PowerError(f"no activity annotation summary in the {window} window")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    share = annotated / max(annotated + unannotated, 1)
    rows = {}
    for line in section.splitlines():
        row = POWER_ROW.match(line.strip())
        if row:
            rows[row.group(1)] = [float(value) for value in row.groups()[1:]]
    if set(rows) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise PowerError(f"the {window} power report has rows {sorted(rows)}")
    total = rows["Total"][3]
    if abs(sum(rows[group][3] for group in rows if group != "Total") - total) > 1e-3 * max(total, 1e-9):
        raise PowerError(f"the {window} power groups do not add up to the total")
    cells = total - rows["Macro"][3] - rows["Pad"][3]
    leakage = rows["Total"][2] - rows["Macro"][2] - rows["Pad"][2]
    return cells, leakage, share


def main():
    parser = argparse.ArgumentParser(description="Compare idle against full-load standard-cell power of the final netlist.")
    parser.add_argument("--netlist", default="build/dcu/final.v")
    parser.add_argument("--def", dest="def_file", default="build/dcu/final.def")
    parser.add_argument("--sdc", default="constraints/dcu_func.sdc")
    parser.add_argument("--work", default="build/dcu/power", help="folder for logs, activity and parasitics")
    parser.add_argument("--log", help="log of a workload run on the netlist; without it the run is made")
    parser.add_argument("--full", help="net activity of the full-load window; without it the window is simulated")
    parser.add_argument("--idle", help="net activity of the idle window; without it the window is simulated")
    parser.add_argument("--scope", default="dcu_power_tb/bench/dut", help="the design's instance in the activity files")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power limit, in percent of full load")
    parser.add_argument("--idle-limit-mw", type=float, default=1.0, help="idle power limit, in mW")
    parser.add_argument("--full-limit-mw", type=float, default=61.4, help="full-load power limit, in mW")
    parser.add_argument("--rules", required=True, help="extraction rules of the layout's kit")
    parser.add_argument("--layer-rc", required=True, help="layer RC file of the layout's kit")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        for path in (args.netlist, args.def_file, args.sdc):
            if not os.path.isfile(path):
                raise PowerError(f"{path} is missing")

        # Workload and activity runs, from the commands that tools/tools.mk gives.
        log = args.log
        if not log:
            command = os.environ.get("POWER_WORKLOAD_CMD")
            if not command:
                raise PowerError("neither --log nor POWER_WORKLOAD_CMD is given")
            log = os.path.join(args.work, "workload.log")
            run(command, log)
        windows = read_windows(log)

        activity = {"full": args.full, "idle": args.idle}
        simulated = set()
        for window, (start_ns, end_ns) in windows.items():
            if activity[window]:
                continue
            template = os.environ.get("POWER_ACTIVITY_CMD")
            if not template:
                raise PowerError(f"neither --{window} nor POWER_ACTIVITY_CMD is given")
            activity[window] = os.path.join(args.work, f"{window}.saif")
            if os.path.exists(activity[window]):
                os.remove(activity[window])
            window_log = os.path.join(args.work, f"{window}_activity.log")
            run(template.format(out=shlex.quote(activity[window]), from_ps=round(start_ns * 1000),
                                from_ns=f"{start_ns:.3f}", to_ps=round(end_ns * 1000), to_ns=f"{end_ns:.3f}"),
                window_log)
            with open(window_log) as handle:
                if f"POWER WINDOW CLOSED at {end_ns:.3f} ns" not in handle.read():
                    raise PowerError(f"the {window} activity run did not reach {end_ns:.3f} ns, see {window_log}")
            simulated.add(window)

        netlist = read_verilog(args.netlist)
        pins = netlist.nets()
        for port in netlist.ports:
            pins.setdefault(port, [])
        pin_files = {}
        durations = {}
        for window, path in activity.items():
            header, nets = read_net_activity(path, args.scope)
            scale = {"1 ps": 1e-3, "1 ns": 1.0, "10 ps": 1e-2, "100 ps": 1e-1}.get(" ".join(header["TIMESCALE"]))
            if scale is None:
                raise PowerError(f"{path}: timescale {' '.join(header['TIMESCALE'])} is not read here")
            durations[window] = int(header["DURATION"][0]) * scale
            start_ns, end_ns = windows[window]
            if window in simulated and abs(durations[window] - (end_ns - start_ns)) > 1.0:
                raise PowerError(f"{path} covers {durations[window]:.0f} ns, the window {end_ns - start_ns:.0f} ns")
            pin_files[window] = os.path.join(args.work, f"{window}_pins.saif")
            missing = write_pin_activity(netlist, pins, header, nets, args.scope, pin_files[window])
            if missing:
                raise PowerError(f"{path} has no activity for {len(missing)} nets, such as {missing[0]}")

        macros = sorted({master for master, _ in netlist.instances.values() if "_ASAP7_75t_" not in master})
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        for macro in macros:
            for kind in ("lef", "lib/NLDM"):
                if not os.path.isfile(os.path.join(platform, kind, f"{macro}.{kind[:3]}")):
                    raise PowerError(f"no {kind[:3]} view of {macro} in {platform}")
        tcl = TCL.format(
            threads=args.threads,
            macro_lefs="\n".join(f"read_lef $platform/lef/{macro}.lef" for macro in macros),
            macro_libs="\n".join(f"read_liberty $platform/lib/NLDM/{macro}.lib" for macro in macros),
            def_file=args.def_file, sdc=args.sdc, spef=os.path.join(args.work, "typical.spef"),
            rules=args.rules, layer_rc=args.layer_rc,
            windows="\n".join(WINDOW_TCL.format(window=window, scope=args.scope, saif=pin_files[window])
                              for window in WINDOWS))
        script = os.path.join(args.work, "power.tcl")
        with open(script, "w") as handle:
            handle.write(tcl)
        power_log = os.path.join(args.work, "power.log")
        command = f"{args.openroad} -threads {args.threads} -no_init -no_splash -exit {shlex.quote(script)}"
        run(command, power_log)
        with open(power_log) as handle:
            output = handle.read()

        results = {window: read_power(output, window) for window in WINDOWS}
        for window, (_, _, share) in results.items():
            if share < MIN_ANNOTATED:
                raise PowerError(f"only {100 * share:.1f}% of pins have activity in the {window} window")
    except (OSError, NetlistError, PowerError) as error:
        print(f"POWER RATIO FAIL: {error}")
        return 1

    full, full_leakage, _ = results["full"]
    idle, idle_leakage, _ = results["idle"]
    if full <= 0:
        print(f"POWER RATIO FAIL: full-load standard-cell power is {full * 1e3:.3f} mW")
        return 1
    ratio = 100.0 * idle / full
    met = ratio <= args.limit and idle * 1e3 <= args.idle_limit_mw and full * 1e3 <= args.full_limit_mw
    verdict = "PASS" if met else "FAIL"
    print(f"POWER RATIO {verdict}: idle {idle * 1e3:.3f} mW (leakage {idle_leakage * 1e3:.3f}, limit "
          f"{args.idle_limit_mw:g} mW) over {durations['idle']:.0f} ns, full load {full * 1e3:.3f} mW "
          f"(leakage {full_leakage * 1e3:.3f}, limit {args.full_limit_mw:g} mW) over {durations['full']:.0f} ns, ratio {ratio:.1f}% "
          f"(limit {args.limit:g}%), standard cells at TT")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
