# gmf_bank and gmf_bank_n4: modes, driver, macros and scan of the partition

[[mode]]
name = "func"
sdc = ["constraints/gmf_bank.sdc"]
vars = { FLOW_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/gmf_bank.sdc"]
vars = { FLOW_MODE = "shift" }

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/gmf_sram_upset.sv", "sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/gmf_sram_upset.sv", "sim/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/gmf_sram_upset.sv", "sim/models/fakeram7_256x32.v"]
