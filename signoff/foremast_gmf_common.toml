# foremast_gmf, foremast_gmf_eco and foremast_gmf_n4: modes, SRAM models, scan and crossings of the top

[[mode]]
name = "func"
sdc = ["constraints/foremast_gmf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foremast_gmf_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/gmf_sram_upset.sv", "sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/gmf_sram_upset.sv", "sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/gmf_sram_upset.sv", "sim/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis"

# Scan ports in functional mode
# The locked budgets give scan ports none in func, where scan_en holds them
# out of use; a zero delay keeps them constrained there.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["wsd_data[29]", "wsd_data[30]", "wsd_data[31]", "wsd_data[32]", "wsd_data[33]", "wsd_data[34]", "wsd_data[35]", "wsd_data[36]", "wsd_data[37]", "wsd_data[38]", "wsd_data[39]", "wsd_data[40]", "wsd_data[41]", "wsd_data[42]", "wsd_data[43]", "wsd_data[44]", "wsd_data[45]", "wsd_data[46]", "wsd_data[47]", "wsd_data[48]", "wsd_data[49]", "wsd_data[50]", "wsd_data[51]", "wsd_data[52]", "wsd_data[53]", "wsd_data[54]", "wsd_data[55]", "wsd_data[56]", "wsd_data[57]", "wsd_data[58]", "wsd_data[59]", "wsd_data[60]", "wsd_data[61]", "wsd_data[62]", "wsd_data[63]"]
reason = "reserved descriptor bits 63:29, which the interface fixes at 0"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port ignores the byte offset, and no register holds write data above bit 1: counters clear on any write"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.request_level", "u_reg_file.acknowledge_level"]
reason = "four-phase handshake: each side's level crosses through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.hold_address", "u_reg_frontend.hold_wdata", "u_reg_frontend.hold_write"]
reason = "held in reg_clk from the request until the acknowledge; taken in clk on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "held in clk from the access until the next request; taken in reg_clk on the synchronised acknowledge"

# Reset crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.reset_root"]
reason = "the assertion clears u_clk_sync at once and reaches reset_root through it; the reset lasts at least 16 cycles and passes two more flops before any use, and the release leaves u_clk_sync synchronously"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_reset.reg_reset_root"]
reason = "the assertion clears u_reg_clk_sync at once and reaches reg_reset_root through it; the reset lasts at least 8 cycles and passes one more flop before any use, and the release leaves u_reg_clk_sync synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously and released through two-flop synchronisers, one for each clock"
