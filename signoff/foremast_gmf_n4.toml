# foremast_gmf_n4: implementation settings for sign-off
include = ["signoff/foremast_gmf_n4.limits.toml", "signoff/foremast_gmf_n4_bumps.toml", "signoff/foremast_gmf_common.toml"]
design = "designs/foremast_gmf_n4.json"
patience = 3

[files]
synth = "build/foremast_gmf_n4/1_synth.v"
def = "build/foremast_gmf_n4/6_final.def"
gds = "build/foremast_gmf_n4/6_final.gds"

# The partition's abstract, layout and timing views
[[macro]]
name = "gmf_bank_n4"
lef = "build/gmf_bank_n4/views/gmf_bank_n4.lef"
gds = "build/gmf_bank_n4/6_final.gds"
lib = { slow = "build/gmf_bank_n4/views/gmf_bank_n4_SS.lib", typical = "build/gmf_bank_n4/views/gmf_bank_n4_TT.lib", fast = "build/gmf_bank_n4/views/gmf_bank_n4_FF.lib" }
