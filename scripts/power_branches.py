#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import time

from check_power_ratio import PowerError, read_power, saif_tree
from gate_netlist import NetlistError, read_verilog

WINDOWS = ("idle", "full")
WINDOW_TITLES = {"idle": "idle", "full": "full load"}
ACTIVITY_FILES = {"full": "full_pins.saif", "idle": "idle_pins.saif"}
MIN_ANNOTATED = 0.95
MAX_MISMATCH = 0.005
MAX_UNEXTRACTED = 0.01
GROUP_ROW = re.compile(r"^GROUP (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$")
CELL_ROW = re.compile(r"^(\S+) (\S+) (\S+)$")
FIXED_GROUPS = ("trunk", "logic", "clk_tel", "other")


# LOAD AND CLASSIFY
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
read_spef {spef}
report_parasitic_annotation

# CELL KINDS
array set kinds {{}}
array set clock_pins {{}}
proc master_kind {{name}} {{
    global kinds clock_pins
    if {{[info exists kinds($name)]}} {{
        return $kinds($name)
    }}
    set clock_pins($name) {{}}
    set master [[ord::get_db] findMaster $name]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {{$cell eq ""}} {{
        set kind physical
    }} elseif {{($master ne "NULL" && [$master getType] eq "BLOCK") || [get_property $cell is_memory]}} {{
        set kind macro
    }} elseif {{[get_property $cell is_buffer] || [get_property $cell is_inverter]}} {{
        set kind buffer
    }} else {{
        set kind logic
        foreach port [get_lib_pins -of_objects $cell] {{
            if {{[get_property $port is_clock] && [get_property $port direction] eq "input"}} {{
                lappend clock_pins($name) [get_name $port]
                if {{[get_property $port is_register_clock]}} {{
                    set kind register
                }} elseif {{$kind ne "register"}} {{
                    set kind gate
                }}
            }}
        }}
    }}
    set kinds($name) $kind
    return $kind
}}

proc pin_is_clock {{iterm}} {{
    global clock_pins
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {{[[$iterm getMTerm] getName] in $clock_pins($master)}}]
}}

proc full_name {{inst}} {{
    return [regsub -all {{\\\\(.)}} [$inst getName] {{\\1}}]
}}

# The first clock gate below the port opens a branch of its own when split_at_gates is set.
# Every later gate, buffer and register on that path belongs to the same branch.
array set group {{}}
array set role {{}}
proc walk_clock {{port_name root split_at_gates}} {{
    global group role
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {{$bterm eq "NULL" || [$bterm getNet] eq "NULL"}} {{
        error "no clock port $port_name"
    }}
    set queue [list [list [$bterm getNet] $root]]
    while {{[llength $queue]}} {{
        set queue [lassign $queue entry]
        lassign $entry net owner
        foreach iterm [$net getITerms] {{
            if {{![$iterm isInputSignal]}} continue
            set inst [$iterm getInst]
            set name [full_name $inst]
            if {{[info exists group($name)]}} continue
            set kind [master_kind [[$inst getMaster] getName]]
            set branch $owner
            switch $kind {{
                physical {{ continue }}
                macro {{ set group($name) macro; set role($name) memory; continue }}
                register {{
                    if {{![pin_is_clock $iterm]}} continue
                    if {{$split_at_gates && $owner eq $root}} {{
                        set group($name) other; set role($name) ungated_register
                    }} else {{
                        set group($name) $owner; set role($name) register
                    }}
                    continue
                }}
                gate {{
                    if {{![pin_is_clock $iterm]}} continue
                    if {{$split_at_gates && $owner eq $root}} {{
                        set branch [regsub {{\\.u_cell$}} $name ""]
                        set role($name) top_gate
                    }} else {{
                        set role($name) fine_gate
                    }}
                }}
                buffer {{ set role($name) buffer }}
                default {{ set role($name) clock_logic }}
            }}
            set group($name) $branch
            foreach output [$inst getITerms] {{
                if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{
                    lappend queue [list [$output getNet] $branch]
                }}
            }}
        }}
    }}
}}

walk_clock clk_core trunk 1
walk_clock clk_tel clk_tel 0

# DATA LOGIC
# The cones are traced through every arc, constants included, so logic that the test-mode case
# analysis holds still is kept with the clock that owns it.
proc cone {{clock}} {{
    set cells [get_fanout -from [all_registers -clock $clock -output_pins] -flat -only_cells -trace_arcs all]
    lappend cells {{*}}[get_fanin -to [all_registers -clock $clock -data_pins] -flat -only_cells -trace_arcs all]
    set names {{}}
    foreach cell $cells {{
        dict set names [get_full_name $cell] 1
    }}
    return $names
}}
set core_cone [cone clk_core]
set tel_cone [cone clk_tel]

set cell_list {{}}
set classes [open {classes} w]
foreach cell [get_cells *] {{
    set kind [master_kind [get_property $cell ref_name]]
    if {{$kind eq "physical"}} continue
    set name [get_full_name $cell]
    if {{![info exists group($name)]}} {{
        if {{$kind eq "macro"}} {{
            set group($name) macro; set role($name) memory
        }} elseif {{$kind eq "register"}} {{
            set group($name) other; set role($name) unclocked_register
        }} elseif {{[dict exists $core_cone $name]}} {{
            set group($name) logic; set role($name) logic
        }} elseif {{[dict exists $tel_cone $name]}} {{
            set group($name) other; set role($name) clk_tel_logic
        }} else {{
            set group($name) other; set role($name) no_clock
        }}
    }}
    lappend cell_list [list $cell "$group($name) $role($name)"]
    puts $classes "$name $group($name) $role($name)"
}}
close $classes
puts "CLASSIFIED [llength $cell_list]"

proc report_groups {{cell_list}} {{
    set scene [sta::cmd_scene]
    array set sums {{}}
    array set counts {{}}
    foreach entry $cell_list {{
        lassign $entry cell key
        lassign [sta::instance_power $cell $scene] internal switching leakage total
        if {{![info exists sums($key)]}} {{
            set sums($key) {{0.0 0.0 0.0 0.0}}
            set counts($key) 0
        }}
        lassign $sums($key) a b c d
        set sums($key) [list [expr {{$a + $internal}}] [expr {{$b + $switching}}] [expr {{$c + $leakage}}] [expr {{$d + $total}}]]
        incr counts($key)
    }}
    foreach key [lsort [array names sums]] {{
        puts [format "GROUP %s %d %.9e %.9e %.9e %.9e" $key $counts($key) {{*}}$sums($key)]
    }}
}}

{windows}
"""

WINDOW_TCL = """\
puts "WINDOW {window}"
read_saif -scope {scope} {saif}
report_activity_annotation
report_power -digits 6
report_groups $cell_list
puts "END {window}"
"""


# ACTIVITY FILES
def check_activity(path, scope):
    tree = saif_tree(path)
    level = tree
    for name in scope.split("/"):
        found = [item for item in level[1:] if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            raise PowerError(f"{path}: no instance {scope}")
        level = found[0]
    if not any(isinstance(item, list) and item and item[0] == "INSTANCE" for item in level[2:]):
        raise PowerError(f"{path}: no cell activity under {scope}")


# REPORT
def read_groups(output, window):
    match = re.search(rf"^WINDOW {window}\n(.*?)^END {window}$", output, re.MULTILINE | re.DOTALL)
    if not match:
        raise PowerError(f"no group report for the {window} window")
    rows = {}
    for line in match.group(1).splitlines():
        if not line.startswith("GROUP"):
            continue
        row = GROUP_ROW.match(line.strip())
        if not row:
            raise PowerError(f"cannot read group line {line.strip()!r} in the {window} window")
        group, role, count = row.group(1), row.group(2), int(row.group(3))
        try:
            values = [float(value) for value in row.groups()[3:]]
        except ValueError:
            values = []
        if len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise PowerError(f"cannot read group line {line.strip()!r} in the {window} window")
        rows[(group, role)] = (count, values)
    if not rows:
        raise PowerError(f"no group lines in the {window} window")
    return rows


def read_classes(path, netlist):
    classes = {}
    with open(path) as handle:
        for line in handle:
            row = CELL_ROW.match(line.strip())
            if not row:
                raise PowerError(f"{path}: cannot read {line.strip()!r}")
            if row.group(1) in classes:
                raise PowerError(f"{path}: {row.group(1)} is counted twice")
            classes[row.group(1)] = (row.group(2), row.group(3))
    missing = sorted(set(netlist.instances) - set(classes))
    extra = sorted(set(classes) - set(netlist.instances))
    if missing:
        raise PowerError(f"{len(missing)} netlist cells have no group, such as {missing[0]}")
    if extra:
        raise PowerError(f"{len(extra)} layout cells are not in the netlist, such as {extra[0]}")
    return classes


def lane_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_order(groups):
    branches = sorted((group for group in groups if group not in FIXED_GROUPS and group != "macro"), key=lane_order)
    return ["trunk"] + branches + ["logic", "clk_tel", "other"]


def summarize(rows):
    totals = {}
    for (group, _), (count, values) in rows.items():
        entry = totals.setdefault(group, [0, [0.0, 0.0, 0.0, 0.0]])
        entry[0] += count
        entry[1] = [held + value for held, value in zip(entry[1], values)]
    return totals


def main():
    parser = argparse.ArgumentParser(description="Split the standard-cell power of the final layout by clock branch.")
    parser.add_argument("--netlist", default="build/dcu/final.v")
    parser.add_argument("--def", dest="def_file", default="build/dcu/final.def")
    parser.add_argument("--sdc", default="constraints/dcu_func.sdc")
    parser.add_argument("--power-dir", default="build/dcu/power",
                        help="folder with typical.spef, full_pins.saif and idle_pins.saif of the power check")
    parser.add_argument("--scope", default="dcu_power_tb/bench/dut", help="the design's instance in the activity files")
    parser.add_argument("--work", default="build/dcu/power_branches", help="folder for the script, log and cell groups")
    parser.add_argument("--csv", help="write the groups of both windows to this file")
    parser.add_argument("--layer-rc", required=True, help="layer RC file of the layout's kit")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    started = time.time()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        spef = os.path.join(args.power_dir, "typical.spef")
        activity = {window: os.path.join(args.power_dir, name) for window, name in ACTIVITY_FILES.items()}
        for path in (args.netlist, args.def_file, args.sdc, spef, *activity.values()):
            if not os.path.isfile(path):
                raise PowerError(f"{path} is missing")
        for path in activity.values():
            check_activity(path, args.scope)
        os.makedirs(args.work, exist_ok=True)

        netlist = read_verilog(args.netlist)
        macros = sorted({master for master, _ in netlist.instances.values() if "_ASAP7_75t_" not in master})
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        for macro in macros:
            for kind in ("lef", "lib/NLDM"):
                if not os.path.isfile(os.path.join(platform, kind, f"{macro}.{kind[:3]}")):
                    raise PowerError(f"no {kind[:3]} view of {macro} in {platform}")

        # The constraints source their neighbours by relative path, so the tool runs in the repository.
        classes_file = os.path.abspath(os.path.join(args.work, "cell_groups.txt"))
        tcl = TCL.format(
            threads=args.threads,
            macro_lefs="\n".join(f"read_lef $platform/lef/{macro}.lef" for macro in macros),
            macro_libs="\n".join(f"read_liberty $platform/lib/NLDM/{macro}.lib" for macro in macros),
            def_file=os.path.abspath(args.def_file), sdc=os.path.abspath(args.sdc), spef=os.path.abspath(spef),
            classes=classes_file, layer_rc=os.path.abspath(args.layer_rc),
            windows="\n".join(WINDOW_TCL.format(window=window, scope=args.scope, saif=os.path.abspath(activity[window]))
                              for window in WINDOWS))
        script = os.path.abspath(os.path.join(args.work, "power_branches.tcl"))
        with open(script, "w") as handle:
            handle.write(tcl)
        power_log = os.path.join(args.work, "power_branches.log")
        if os.path.exists(classes_file):
            os.remove(classes_file)
        command = f"{args.openroad} -threads {args.threads} -no_init -no_splash -exit {shlex.quote(script)}"
        with open(power_log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
        with open(power_log) as handle:
            output = handle.read()
        if result.returncode != 0:
            raise PowerError(f"'{command}' exited with {result.returncode}, see {power_log}")
        if not re.search(r"^CLASSIFIED \d+$", output, re.MULTILINE) or not os.path.isfile(classes_file):
            raise PowerError(f"the cells were not sorted into groups, see {power_log}")
        classes = read_classes(classes_file, netlist)

        unextracted = [re.search(rf"^Found (\d+) {kind} drivers\.$", output, re.MULTILINE)
                       for kind in ("unannotated", "partially unannotated")]
        if not all(unextracted):
            raise PowerError(f"no parasitic annotation summary, see {power_log}")
        unextracted = sum(int(match.group(1)) for match in unextracted)
        nets = len(netlist.nets())
        if unextracted > MAX_UNEXTRACTED * nets:
            raise PowerError(f"{unextracted} of {nets} nets lack parasitics in {spef}")

        results = {}
        for window in WINDOWS:
            cells, leakage, share = read_power(output, window)
            if share < MIN_ANNOTATED:
                raise PowerError(f"only {100 * share:.1f}% of pins have activity in the {window} window")
            rows = read_groups(output, window)
            if sum(count for count, _ in rows.values()) != len(classes):
                raise PowerError(f"the {window} window sums {sum(count for count, _ in rows.values())} cells, "
                                 f"the groups hold {len(classes)}")
            totals = summarize(rows)
            standard = sum(values[3] for group, (_, values) in totals.items() if group != "macro")
            mismatch = abs(standard - cells) / max(cells, 1e-12)
            if mismatch > MAX_MISMATCH:
                raise PowerError(f"the {window} groups sum to {standard * 1e3:.4f} mW, report_power gives "
                                 f"{cells * 1e3:.4f} mW ({100 * mismatch:.2f}%)")
            results[window] = (cells, leakage, rows, totals, standard, mismatch)
    except (OSError, NetlistError, PowerError) as error:
        print(f"POWER BRANCHES FAIL: {error}")
        return 1

    # TABLE
    groups = group_order(set(results["idle"][3]) | set(results["full"][3]))
    for group in ("trunk", "logic", "clk_tel"):
        if group not in results["idle"][3]:
            print(f"POWER BRANCHES FAIL: no cells in the {group} group")
            return 1
    if len(groups) == len(FIXED_GROUPS):
        print("POWER BRANCHES FAIL: no clock gate found below the clk_core trunk")
        return 1

    def figures(window, group):
        count, values = results[window][3].get(group, [0, [0.0, 0.0, 0.0, 0.0]])
        return count, values

    print(f"Standard-cell power by clock branch at TT, in mW ({args.def_file})")
    print()
    header = f"{'group':<20} {'cells':>7}   {'idle':>8} {'leakage':>8} {'share':>6}   {'full load':>9} {'leakage':>8} {'share':>6}"
    print(header)
    print("-" * len(header))
    for group in groups:
        count, idle = figures("idle", group)
        _, full = figures("full", group)
        print(f"{group:<20} {count:>7}   {idle[3] * 1e3:>8.4f} {idle[2] * 1e3:>8.4f} "
              f"{100 * idle[3] / results['idle'][4]:>5.1f}%   {full[3] * 1e3:>9.4f} {full[2] * 1e3:>8.4f} "
              f"{100 * full[3] / results['full'][4]:>5.1f}%")
    print("-" * len(header))
    cell_count = sum(figures("idle", group)[0] for group in groups)
    idle_leakage = sum(figures("idle", group)[1][2] for group in groups)
    full_leakage = sum(figures("full", group)[1][2] for group in groups)
    print(f"{'sum of groups':<20} {cell_count:>7}   {results['idle'][4] * 1e3:>8.4f} {idle_leakage * 1e3:>8.4f} "
          f"{'':>6}   {results['full'][4] * 1e3:>9.4f} {full_leakage * 1e3:>8.4f}")
    print(f"{'report_power':<20} {'':>7}   {results['idle'][0] * 1e3:>8.4f} {results['idle'][1] * 1e3:>8.4f} "
          f"{'':>6}   {results['full'][0] * 1e3:>9.4f} {results['full'][1] * 1e3:>8.4f}")
    print(f"{'difference':<20} {'':>7}   {100 * results['idle'][5]:>7.3f}% {'':>8} {'':>6}   "
          f"{100 * results['full'][5]:>8.3f}%")
    count, idle = figures("idle", "macro")
    _, full = figures("full", "macro")
    print(f"{'macros, not counted':<20} {count:>7}   {idle[3] * 1e3:>8.4f} {idle[2] * 1e3:>8.4f} {'':>6}   "
          f"{full[3] * 1e3:>9.4f} {full[2] * 1e3:>8.4f}")
    print()

    # OTHER
    for window in WINDOWS:
        parts = sorted((role, count, values) for (group, role), (count, values) in results[window][2].items()
                       if group == "other")
        listed = ", ".join(f"{role} {count} cells {values[3] * 1e6:.2f} uW" for role, count, values in parts)
        print(f"other in the {WINDOW_TITLES[window]} window: {listed or 'empty'}")
    print()

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["window", "group", "role", "cells", "internal_w", "switching_w", "leakage_w", "total_w"])
                for window in WINDOWS:
                    rows = results[window][2]
                    for group in groups + ["macro"]:
                        for (row_group, role), (count, values) in sorted(rows.items()):
                            if row_group == group:
                                writer.writerow([window, group, role, count] + [f"{value:.6e}" for value in values])
                    cells, leakage = results[window][0], results[window][1]
                    writer.writerow([window, "report_power", "standard_cells", "", "", "", f"{leakage:.6e}", f"{cells:.6e}"])
        except OSError as error:
            print(f"POWER BRANCHES FAIL: {error}")
            return 1

    print(f"POWER BRANCHES PASS: {len(groups)} groups, idle {results['idle'][4] * 1e3:.3f} mW, full load "
          f"{results['full'][4] * 1e3:.3f} mW, groups within {100 * MAX_MISMATCH:g}% of report_power, "
          f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
