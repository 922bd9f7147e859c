# foremast_gmf: implementation settings for sign-off
include = ["signoff/foremast_gmf.limits.toml", "signoff/foremast_gmf_bumps.toml", "signoff/foremast_gmf_common.toml"]
design = "designs/foremast_gmf.json"
patience = 3

[files]
synth = "build/foremast_gmf/1_synth.v"
def = "build/foremast_gmf/6_final.def"
gds = "build/foremast_gmf/6_final.gds"
