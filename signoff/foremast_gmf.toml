# foremast_gmf: implementation settings for sign-off
include = ["signoff/foremast_gmf.limits.toml", "signoff/foremast_gmf_bumps.toml"]
design = "designs/foremast_gmf.json"
patience = 3

[files]
synth = "build/foremast_gmf/1_synth.v"
def = "build/foremast_gmf/6_final.def"
gds = "build/foremast_gmf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foremast_gmf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foremast_gmf_shift.sdc"]

[[macro]]
name = "gmf_bank"
lef = "build/gmf_bank/views/gmf_bank.lef"
gds = "build/gmf_bank/6_final.gds"
lib = { slow = "build/gmf_bank/views/gmf_bank_SS.lib", typical = "build/gmf_bank/views/gmf_bank_TT.lib", fast = "build/gmf_bank/views/gmf_bank_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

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
