include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]
design = "design.json"
patience = 3

# The 1.35 GHz grade's frozen layout, on the installed kit and its extraction rules.
[files]
synth = "build/dcu/dcu.v"
def = "build/dcu/final.def"
gds = "build/dcu/dcu.gds"

# MODES
# The constraints take the grade's clk_core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]
vars = { CORE_PERIOD_PS = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]
vars = { CORE_PERIOD_PS = "740.7" }

# EXTRA BENCHES
# The wake-up sets run through a bench of their own around the locked one, since the locked bench
# already has its twelve runs, and so do three sets with a sink that waits for m_axis_tvalid. The
# locked bench runs the set of start markers inside frames (test=restart) as an extra bench, and the
# reset-entry bench runs as well. The sign-off counts all three for coverage and mutants; make
# sink runs the sink bench on more sets, and make reset-entry the reset-entry bench on the RTL and
# the netlist.
[[extra_bench]]
top = "dcu_wake_tb"
files = ["tb/dcu_tb.sv", "tb/dcu_wake_tb.sv"]
plusargs = ["+test=idle_beat +starts=6 +period_ns=0.7407", "+test=idle_tel +seed=1 +period_ns=0.7407",
            "+test=idle_tel +seed=2 +period_ns=0.7407", "+test=idle_tel +seed=3 +period_ns=0.7407",
            "+test=idle_reset +seed=1 +starts=1 +period_ns=0.7407", "+test=idle_reset +seed=2 +starts=1 +period_ns=0.7407",
            "+test=idle_config +period_ns=0.7407"]

[[extra_bench]]
top = "dcu_tb"
files = ["tb/dcu_tb.sv"]
plusargs = ["+test=restart +period_ns=0.7407"]

[[extra_bench]]
top = "dcu_sink_tb"
files = ["tb/dcu_tb.sv", "tb/dcu_sink_tb.sv"]
plusargs = ["+test=config +seed=1 +period_ns=0.7407", "+test=workload +seed=1 +period_ns=0.7407",
            "+test=malformed +seed=1 +sink_drop=20 +period_ns=0.7407"]

[[extra_bench]]
top = "dcu_reset_entry_tb"
files = ["eco/tb/dcu_reset_entry_tb.sv"]
plusargs = ["+test=reset_entry +seed=1 +period_ns=0.7407", "+test=reset_entry +seed=2 +period_ns=0.7407",
            "+test=reset_entry +seed=3 +period_ns=0.7407"]

# POWER
# The workload runs clk_core at the grade's period.
[power]
workload = "test=workload,period_ns=0.7407"
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"

# FAULTS
# Each fault damages one built file of the layout, or one line of a copy of the RTL, and one of our
# own checks must fail on it. The layout checks then run on the files as they are (CHECK_LAYOUT
# empty), so nothing is rebuilt.
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/plant.py move_pin build/dcu"
command = "make check-pins GRADE=1350 CHECK_LAYOUT="
says = "PINS FAIL"
needs = ["build/dcu/final.def", "build/dcu/views/dcu.lef", "build/dcu/release_2.1.lef"]

[[fault]]
name = "memory_turned"
build = "python3 tests/faults/plant.py turn_memory build/dcu"
command = "make check-floorplan GRADE=1350 CHECK_LAYOUT="
says = "FAIL memory rows"
needs = ["build/dcu/place.def", "build/dcu/final.def"]

[[fault]]
name = "clock_leaf_loaded"
build = "python3 tests/faults/plant.py slow_clock_leaf build/dcu"
command = "make check-skew GRADE=1350 CHECK_LAYOUT="
says = "SKEW FAIL"
needs = ["build/dcu/final.def", "build/dcu/final.spef"]

[[fault]]
name = "banned_master"
build = "python3 tests/faults/plant.py banned_master build/dcu"
command = "make check-cells GRADE=1350 CHECK_LAYOUT="
says = "CELLS FAIL"
needs = ["build/dcu/final.def"]

[[fault]]
name = "timing_miss"
build = "python3 tests/faults/plant.py timing_miss build/dcu"
command = "python3 scripts/flow_timing.py --dir build/dcu/timing --title planted --out build/dcu/timing/planted.txt"
says = "TIMING FAIL"
needs = ["build/dcu/timing/func_SS/summary.txt", "build/dcu/timing/func_TT/summary.txt", "build/dcu/timing/func_FF/summary.txt", "build/dcu/timing/shift_SS/summary.txt", "build/dcu/timing/shift_TT/summary.txt", "build/dcu/timing/shift_FF/summary.txt"]

[[fault]]
name = "margin_short"
build = "python3 tests/faults/plant.py margin_short build/dcu"
command = "make check-margins GRADE=1350 CHECK_LAYOUT="
says = "under the margin of 20 ps"
needs = ["build/dcu/timing/func_SS/summary.txt", "build/dcu/timing/func_TT/summary.txt", "build/dcu/timing/func_FF/summary.txt", "build/dcu/timing/shift_SS/summary.txt", "build/dcu/timing/shift_TT/summary.txt", "build/dcu/timing/shift_FF/summary.txt", "build/dcu/final.def"]

[[fault]]
name = "spare_output"
build = "python3 tests/faults/plant.py spare_output build/dcu"
command = "make check-spares GRADE=1350 CHECK_LAYOUT="
says = "SPARES FAIL"
needs = ["build/dcu/final.def", "build/dcu/reports/spares.txt"]

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/plant.py gates_open build/dcu"
command = "make check-power GRADE=1350 CHECK_LAYOUT="
says = "POWER RATIO FAIL"
needs = ["build/dcu/final.v", "build/dcu/final.def"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/plant.py scan_enable_cut build/dcu"
command = "make check-scan GRADE=1350 CHECK_LAYOUT="
says = "SCAN FAIL"
needs = ["build/dcu/final.v"]
release = true

# The reset-entry fix reverted in the RTL must fail the reset-entry bench, which our own target
# runs.
[[fault]]
name = "revert_reset_entry"
patch = "tests/faults/revert_reset_entry.patch"
command = "make reset-entry GRADE=1350"
says = "RESET ENTRY FAIL: the RTL fails"

# The stop flag set by m_axis_tready alone again must fail the sink bench, which our own target
# runs.
[[fault]]
name = "revert_sink_stop"
patch = "tests/faults/revert_sink_stop.patch"
command = "make sink GRADE=1350"
says = "SINK FAIL"

# The lockstep with release 2.1's hand-off must fail on a one-cycle change of a port that the
# benches' own checks do not see.
[[fault]]
name = "early_sb_error"
patch = "tests/faults/early_sb_error.patch"
command = "make lockstep GRADE=1350"
says = "LOCKSTEP FAIL"
