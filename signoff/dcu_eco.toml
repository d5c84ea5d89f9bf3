include = "signoff/dcu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dcu/dcu.v"
def = "build/eco/final.def"
gds = "build/eco/dcu.gds"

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
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# The ECO adds and resizes cells but moves and removes none of the frozen layout's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# PORTS
# The sideband outputs leave from registers like the stream outputs and get
# their budget. Every scan port has 1.0 ns outside the block in both modes,
# and in shift mode the other ports keep their functional budgets.
[[timing.port]]
name = "sb_*"
modes = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# IDLE BENCH
# The wake-up sets run through a bench of their own around the locked one, since the locked bench
# already has its twelve runs.
[[extra_bench]]
top = "dcu_wake_tb"
files = ["tb/dcu_tb.sv", "tb/dcu_wake_tb.sv"]
plusargs = ["+test=idle_beat +starts=6", "+test=idle_tel +seed=1", "+test=idle_tel +seed=2", "+test=idle_tel +seed=3",
            "+test=idle_reset +seed=1 +starts=1", "+test=idle_reset +seed=2 +starts=1", "+test=idle_config"]

# POWER
[power]
workload = "test=workload"
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tel_n", "u_reset_core.tree2", "u_reset_tel.tree2"]
modes = ["func"]
reason = "the reset ports enter each domain through a two-flop synchronizer, and each domain's internal reset enters the other domain the same way to clear that side of the telemetry FIFO"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tel_n", "u_reset_core.tree2", "u_reset_tel.tree2"]
modes = ["shift"]
reason = "shift mode times scan_en as data, so the reset synchronizers' functional inputs are searched as in functional mode; there is no test-mode bypass, and the crossings are those of functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_telemetry.write_gray", "u_telemetry.read_gray"]
reason = "Gray-coded pointers of the telemetry FIFO, one bit changing per word"

[[crossing]]
scheme = "qualified"
from = ["u_telemetry.fifo"]
to = ["u_telemetry.word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and is not written again until the synchronized read pointer shows it read"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["tel_data[29]", "tel_data[30]", "tel_data[31]"]
reason = "bits 31:29 of the telemetry word are reserved and ignored by the specification"

# FAULTS
# Each fault damages one built file of the ECO layout, and one of our own checks must fail on it.
# The checks then run on the files as they are (CHECK_LAYOUT empty), so nothing is rebuilt.
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/plant.py move_pin build/eco"
command = "make check-floorplan CHECK_DIR=build/eco CHECK_LAYOUT="
says = "FAIL frozen pins"
needs = ["build/eco/final.def", "build/dcu/final.def"]

[[fault]]
name = "clock_leaf_loaded"
build = "python3 tests/faults/plant.py slow_clock_leaf build/eco"
command = "make check-skew CHECK_DIR=build/eco CHECK_LAYOUT="
says = "SKEW FAIL"
needs = ["build/eco/final.def", "build/eco/final.spef"]

[[fault]]
name = "banned_master"
build = "python3 tests/faults/plant.py banned_master build/eco"
command = "make check-cells CHECK_DIR=build/eco CHECK_LAYOUT="
says = "CELLS FAIL"
needs = ["build/eco/final.def"]

[[fault]]
name = "timing_miss"
build = "python3 tests/faults/plant.py timing_miss build/eco"
command = "python3 scripts/flow_timing.py --dir build/eco/timing --title planted --out build/eco/timing/planted.txt"
says = "TIMING FAIL"
needs = ["build/eco/timing/func_SS/summary.txt", "build/eco/timing/func_TT/summary.txt", "build/eco/timing/func_FF/summary.txt", "build/eco/timing/shift_SS/summary.txt", "build/eco/timing/shift_TT/summary.txt", "build/eco/timing/shift_FF/summary.txt"]

[[fault]]
name = "kit_figure"
build = "make kit && python3 tests/faults/plant.py kit_figure build/kit"
command = "python3 scripts/check_kit_update.py --kit build/kit"
says = "KIT UPDATE FAIL"

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/plant.py gates_open build/eco"
command = "make check-power CHECK_DIR=build/eco CHECK_LAYOUT="
says = "POWER RATIO FAIL"
needs = ["build/eco/final.v", "build/eco/final.def"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/plant.py scan_enable_cut build/eco"
command = "make check-scan CHECK_DIR=build/eco CHECK_LAYOUT="
says = "SCAN FAIL"
needs = ["build/eco/final.v"]
release = true

# VIEWS
# The kit-update ECO's abstracts, committed under views/kit_update by make views-commit.
[[rebuilt]]
committed = "views/kit_update/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/kit_update/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/kit_update/*.sdc"
built = "build/eco/views/*.sdc"
