include = ["signoff/dcu.limits.toml", "signoff/dcu_common.toml"]
design = "design.json"
patience = 3

# The kit-update ECO on the 1.35 GHz grade's frozen layout.
[files]
synth = "build/dcu/dcu.v"
def = "build/dcu_eco/final.def"
gds = "build/dcu_eco/dcu.gds"

# CORNERS
# The updated kit's extraction rules hold one model, which serves every corner.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# FROZEN DESIGN
[frozen]
start = "build/dcu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
# The ECO's clock balance (flow/eco_clock.tcl) gives these clock buffers their SLVT twins, in the
# same place, on the same nets and with the same wires; the clock tree is otherwise the frozen one.
except = ["clkbuf_leaf_0__2506_", "clkbuf_leaf_1__2506_", "clkbuf_leaf_2__2506_", "clkbuf_leaf_5__2506_",
          "clkbuf_leaf_1_u_dist__0038_", "clkbuf_leaf_2_u_dist__0038_"]
reason = "The kit-update ECO swaps these six clock buffers to their SLVT twins in place, which brings the update's clk_core early spread at SS from 35.4 to 32.6 ps (make check-skew-eco); no cell moves or goes, and no wire changes."

# The ECO adds and resizes cells but moves and removes none of the frozen layout's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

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
build = "python3 tests/faults/plant.py move_pin build/dcu_eco"
command = "make check-pins GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "PINS FAIL"
needs = ["build/dcu_eco/final.def", "build/dcu_eco/views/dcu.lef", "build/dcu/release_2.1.lef"]

[[fault]]
name = "frozen_pin_moved"
build = "python3 tests/faults/plant.py move_pin build/dcu_eco"
command = "make check-floorplan GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "FAIL frozen pins"
needs = ["build/dcu_eco/final.def", "build/dcu/final.def"]

[[fault]]
name = "clock_leaf_loaded"
build = "python3 tests/faults/plant.py slow_clock_leaf build/dcu_eco"
command = "make check-skew GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "SKEW FAIL"
needs = ["build/dcu_eco/final.def", "build/dcu_eco/final.spef"]

[[fault]]
name = "banned_master"
build = "python3 tests/faults/plant.py banned_master build/dcu_eco"
command = "make check-cells GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "CELLS FAIL"
needs = ["build/dcu_eco/final.def"]

[[fault]]
name = "timing_miss"
build = "python3 tests/faults/plant.py timing_miss build/dcu_eco"
command = "python3 scripts/flow_timing.py --dir build/dcu_eco/timing --title planted --out build/dcu_eco/timing/planted.txt"
says = "TIMING FAIL"
needs = ["build/dcu_eco/timing/func_SS/summary.txt", "build/dcu_eco/timing/func_TT/summary.txt", "build/dcu_eco/timing/func_FF/summary.txt", "build/dcu_eco/timing/shift_SS/summary.txt", "build/dcu_eco/timing/shift_TT/summary.txt", "build/dcu_eco/timing/shift_FF/summary.txt"]

[[fault]]
name = "kit_figure"
build = "make kit && python3 tests/faults/plant.py kit_figure build/kit"
command = "python3 scripts/check_kit_update.py --kit build/kit"
says = "KIT UPDATE FAIL"

[[fault]]
name = "spare_output"
build = "python3 tests/faults/plant.py spare_output build/dcu_eco"
command = "make check-spares GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "SPARES FAIL"
needs = ["build/dcu_eco/final.def", "build/dcu/reports/spares.txt"]

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/plant.py gates_open build/dcu_eco"
command = "make check-power GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "POWER RATIO FAIL"
needs = ["build/dcu_eco/final.v", "build/dcu_eco/final.def"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/plant.py scan_enable_cut build/dcu_eco"
command = "make check-scan GRADE=1350 CHECK_DIR=build/dcu_eco CHECK_RULES=build/kit/rcx_patterns.rules CHECK_LAYER_RC=build/kit/setRC.tcl CHECK_LAYOUT="
says = "SCAN FAIL"
needs = ["build/dcu_eco/final.v"]
release = true

# VIEWS
# The grade's hand-off abstracts, committed under views/1350 by make views-commit.
[[rebuilt]]
committed = "views/1350/*.lef"
built = "build/dcu_eco/views/*.lef"

[[rebuilt]]
committed = "views/1350/*.lib"
built = "build/dcu_eco/views/*.lib"

[[rebuilt]]
committed = "views/1350/*.sdc"
built = "build/dcu_eco/views/*.sdc"
