include = "signoff/dcu.limits.toml"
design = "build/reset_eco/src/design.json"
patience = 3

[files]
synth = "build/reset_eco/dcu.v"
def = "build/reset_eco/final.def"
gds = "build/reset_eco/dcu.gds"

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
# The reset-entry fix changes metal only: against the kit-updated layout every cell, fill included,
# keeps its master and place, and the clock tree stands as it was.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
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

# EXTRA BENCHES
# The wake-up sets run through a bench of their own around the locked one, since the locked bench
# already has its twelve runs. The reset-entry bench is the fix's own.
[[extra_bench]]
top = "dcu_wake_tb"
files = ["tb/dcu_tb.sv", "tb/dcu_wake_tb.sv"]
plusargs = ["+test=idle_beat +starts=6", "+test=idle_tel +seed=1", "+test=idle_tel +seed=2", "+test=idle_tel +seed=3",
            "+test=idle_reset +seed=1 +starts=1", "+test=idle_reset +seed=2 +starts=1", "+test=idle_config"]

[[extra_bench]]
top = "dcu_reset_entry_tb"
files = ["eco/tb/dcu_reset_entry_tb.sv"]
plusargs = ["+test=reset_entry +seed=1", "+test=reset_entry +seed=2", "+test=reset_entry +seed=3"]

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
# Each fault damages one built file of the reset-entry ECO layout, and one of our own checks must
# fail on it. The checks then run on the files as they are (CHECK_LAYOUT empty), so nothing is
# rebuilt. The first reverts the fix in the patched copy, and the reset-entry bench must fail on
# it; the sign-off runs that bench for coverage and mutants alone, so our own target runs it.
[[fault]]
name = "revert_reset_entry"
patch = "tests/faults/revert_reset_entry.patch"
command = "make reset-entry-run"
says = "RESET ENTRY FAIL: the patched RTL fails"

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/plant.py move_pin build/reset_eco"
command = "make check-floorplan CHECK_DIR=build/reset_eco CHECK_LAYOUT="
says = "FAIL frozen pins"
needs = ["build/reset_eco/final.def", "build/dcu/final.def"]

[[fault]]
name = "clock_leaf_loaded"
build = "python3 tests/faults/plant.py slow_clock_leaf build/reset_eco"
command = "make check-skew CHECK_DIR=build/reset_eco CHECK_LAYOUT="
says = "SKEW FAIL"
needs = ["build/reset_eco/final.def", "build/reset_eco/final.spef"]

[[fault]]
name = "banned_master"
build = "python3 tests/faults/plant.py banned_master build/reset_eco"
command = "make check-cells CHECK_DIR=build/reset_eco CHECK_LAYOUT="
says = "CELLS FAIL"
needs = ["build/reset_eco/final.def"]

[[fault]]
name = "timing_miss"
build = "python3 tests/faults/plant.py timing_miss build/reset_eco"
command = "python3 scripts/flow_timing.py --dir build/reset_eco/timing --title planted --out build/reset_eco/timing/planted.txt"
says = "TIMING FAIL"
needs = ["build/reset_eco/timing/func_SS/summary.txt", "build/reset_eco/timing/func_TT/summary.txt", "build/reset_eco/timing/func_FF/summary.txt", "build/reset_eco/timing/shift_SS/summary.txt", "build/reset_eco/timing/shift_TT/summary.txt", "build/reset_eco/timing/shift_FF/summary.txt"]

[[fault]]
name = "kit_figure"
build = "make kit && python3 tests/faults/plant.py kit_figure build/kit"
command = "python3 scripts/check_kit_update.py --kit build/kit"
says = "KIT UPDATE FAIL"

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/plant.py gates_open build/reset_eco"
command = "make check-power CHECK_DIR=build/reset_eco CHECK_LAYOUT="
says = "POWER RATIO FAIL"
needs = ["build/reset_eco/final.v", "build/reset_eco/final.def"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/plant.py scan_enable_cut build/reset_eco"
command = "make check-scan CHECK_DIR=build/reset_eco CHECK_LAYOUT="
says = "SCAN FAIL"
needs = ["build/reset_eco/final.v"]
release = true

# VIEWS
# The hand-off's abstracts, committed under views/ by make views-commit.
[[rebuilt]]
committed = "views/*.lef"
built = "build/reset_eco/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/reset_eco/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/reset_eco/views/*.sdc"
