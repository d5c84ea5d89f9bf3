include = "signoff/dcu_1500.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dcu/dcu.v"
def = "build/dcu/final.def"
gds = "build/dcu/dcu.gds"

# CORNERS
# The grade is built on the updated kit, whose extraction rules hold one model for every corner.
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
# already has its twelve runs. The reset-entry bench runs as well; the sign-off counts both for
# coverage and mutants, and make reset-entry runs the reset-entry bench on the RTL and the netlist.
[[extra_bench]]
top = "dcu_wake_tb"
files = ["tb/dcu_tb.sv", "tb/dcu_wake_tb.sv"]
plusargs = ["+test=idle_beat +starts=6 +period_ns=0.6666", "+test=idle_tel +seed=1 +period_ns=0.6666",
            "+test=idle_tel +seed=2 +period_ns=0.6666", "+test=idle_tel +seed=3 +period_ns=0.6666",
            "+test=idle_reset +seed=1 +starts=1 +period_ns=0.6666", "+test=idle_reset +seed=2 +starts=1 +period_ns=0.6666",
            "+test=idle_config +period_ns=0.6666"]

[[extra_bench]]
top = "dcu_reset_entry_tb"
files = ["eco/tb/dcu_reset_entry_tb.sv"]
plusargs = ["+test=reset_entry +seed=1 +period_ns=0.6666", "+test=reset_entry +seed=2 +period_ns=0.6666",
            "+test=reset_entry +seed=3 +period_ns=0.6666"]

# POWER
# The workload runs clk_core at the grade's period.
[power]
workload = "test=workload,period_ns=0.6666"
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
# Each fault damages one built file of the layout, or one line of a copy of the RTL, and one of our
# own checks must fail on it. The layout checks then run on the files as they are (CHECK_LAYOUT
# empty), so nothing is rebuilt.
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/plant.py move_pin build/dcu"
command = "make check-pins CHECK_LAYOUT="
says = "PINS FAIL"
needs = ["build/dcu/final.def", "build/dcu/views/dcu.lef", "build/dcu/release_2.1.lef"]

[[fault]]
name = "memory_turned"
build = "python3 tests/faults/plant.py turn_memory build/dcu"
command = "make check-floorplan CHECK_LAYOUT="
says = "FAIL memory rows"
needs = ["build/dcu/place.def", "build/dcu/final.def"]

[[fault]]
name = "clock_leaf_loaded"
build = "python3 tests/faults/plant.py slow_clock_leaf build/dcu"
command = "make check-skew CHECK_LAYOUT="
says = "SKEW FAIL"
needs = ["build/dcu/final.def", "build/dcu/final.spef"]

[[fault]]
name = "banned_master"
build = "python3 tests/faults/plant.py banned_master build/dcu"
command = "make check-cells CHECK_LAYOUT="
says = "CELLS FAIL"
needs = ["build/dcu/final.def"]

[[fault]]
name = "timing_miss"
build = "python3 tests/faults/plant.py timing_miss build/dcu"
command = "python3 scripts/flow_timing.py --dir build/dcu/timing --title planted --out build/dcu/timing/planted.txt"
says = "TIMING FAIL"
needs = ["build/dcu/timing/func_SS/summary.txt", "build/dcu/timing/func_TT/summary.txt", "build/dcu/timing/func_FF/summary.txt", "build/dcu/timing/shift_SS/summary.txt", "build/dcu/timing/shift_TT/summary.txt", "build/dcu/timing/shift_FF/summary.txt"]

[[fault]]
name = "kit_figure"
build = "make kit && python3 tests/faults/plant.py kit_figure build/kit"
command = "python3 scripts/check_kit_update.py --kit build/kit"
says = "KIT UPDATE FAIL"

[[fault]]
name = "spare_output"
build = "python3 tests/faults/plant.py spare_output build/dcu"
command = "make check-spares CHECK_LAYOUT="
says = "SPARES FAIL"
needs = ["build/dcu/final.def", "build/dcu/reports/spares.txt"]

[[fault]]
name = "clock_gates_open"
build = "python3 tests/faults/plant.py gates_open build/dcu"
command = "make check-power CHECK_LAYOUT="
says = "POWER RATIO FAIL"
needs = ["build/dcu/final.v", "build/dcu/final.def"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/plant.py scan_enable_cut build/dcu"
command = "make check-scan CHECK_LAYOUT="
says = "SCAN FAIL"
needs = ["build/dcu/final.v"]
release = true

# The reset-entry fix reverted in the RTL must fail the reset-entry bench, which our own target
# runs.
[[fault]]
name = "revert_reset_entry"
patch = "tests/faults/revert_reset_entry.patch"
command = "make reset-entry"
says = "RESET ENTRY FAIL: the RTL fails"

# The lockstep with release 2.1's hand-off must fail on a one-cycle change of a port that the
# benches' own checks do not see.
[[fault]]
name = "early_sb_error"
patch = "tests/faults/early_sb_error.patch"
command = "make lockstep"
says = "LOCKSTEP FAIL"

# VIEWS
# The grade's abstracts, committed under views/ by make views-commit.
[[rebuilt]]
committed = "views/*.lef"
built = "build/dcu/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/dcu/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/dcu/views/*.sdc"
