# Tile decoder sign-off settings shared by the base and the derivative

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are added after synthesis; scan_en is low in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each caught by its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_core_registers.acknowledge"]
reason = "the register port's request and the core's acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_reset.hold"]
to = ["u_register_port.csr_ack"]
reason = "the core reset hold, sampled by the csr_ack flop alone: it rises one core edge before a core reset acts and is timed to reach the flop within that core period, and the rest of the register port follows csr_ack one cycle later, so a sample taken as the hold changes only moves an answer by a cycle (bench run csr_core_reset)"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data", "u_core_registers.read_data"]
reason = "held stable while the synchronized request or acknowledge is high; a core reset changes read_data only while the core reset hold keeps csr_ack low, and csr_rdata is zero while csr_ack is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the register clock to the core clock"

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register of the map has a writable bit above bit 2, so the upper write data bits are not read"

[[allow]]
what = "constant_output"
names = ["px_tdata[24]", "px_tdata[25]", "px_tdata[26]", "px_tdata[27]", "px_tdata[28]", "px_tdata[29]", "px_tdata[30]", "px_tdata[31]", "px_tdata[56]", "px_tdata[57]", "px_tdata[58]", "px_tdata[59]", "px_tdata[60]", "px_tdata[61]", "px_tdata[62]", "px_tdata[63]", "px_tdata[88]", "px_tdata[89]", "px_tdata[90]", "px_tdata[91]", "px_tdata[92]", "px_tdata[93]", "px_tdata[94]", "px_tdata[95]", "px_tdata[120]", "px_tdata[121]", "px_tdata[122]", "px_tdata[123]", "px_tdata[124]", "px_tdata[125]", "px_tdata[126]", "px_tdata[127]"]
reason = "bits 31:24 of each 32-bit pixel are zero by the pixel format of the specification (Color conversion and pixel format)"

[power]
mode = "func"

# Ports that the specification gives no functional budget. Scan is idle in
# functional mode, and the scan ports are given a tenth of the core period
# outside, so that the flow repairs the chain ends and scan_en.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clocks and asynchronous resets
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

