# foremast_gmf: implementation settings for sign-off
include = ["signoff/foremast_gmf.limits.toml", "signoff/foremast_gmf_bumps.toml", "signoff/foremast_gmf_common.toml"]
design = "designs/foremast_gmf.json"
patience = 3

[files]
synth = "build/foremast_gmf/1_synth.v"
def = "build/foremast_gmf/6_final.def"
gds = "build/foremast_gmf/6_final.gds"

# The partition's abstract, layout and timing views
[[macro]]
name = "gmf_bank"
lef = "build/gmf_bank/views/gmf_bank.lef"
gds = "build/gmf_bank/6_final.gds"
lib = { slow = "build/gmf_bank/views/gmf_bank_SS.lib", typical = "build/gmf_bank/views/gmf_bank_TT.lib", fast = "build/gmf_bank/views/gmf_bank_FF.lib" }
