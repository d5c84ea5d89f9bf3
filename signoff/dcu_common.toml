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
