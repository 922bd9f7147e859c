# foremast_gmf_eco: release 1.2's top with the changes of eco/ made in metal alone
include = ["signoff/foremast_gmf_eco.limits.toml", "signoff/foremast_gmf_bumps.toml", "signoff/foremast_gmf_common.toml"]
design = "designs/foremast_gmf_eco.json"
patience = 3

# The reference netlist is the patched RTL's synthesis
[files]
synth = "build/foremast_gmf_eco/1_synth.v"
def = "build/foremast_gmf_eco/6_final.def"
gds = "build/foremast_gmf_eco/6_final.gds"

# Release 1.2's final top layout, of which only the patch's wires may change
[frozen]
start = "build/foremast_gmf/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a change in metal alone: cells, places, pins and the clock tree stay, and signal wires stay below M8"

# The patch's 42 nets are the only ones routed again
[[goal]]
figure = "nets_rerouted"
min = 42
max = 42

# The ECO stage stops on a base that is not release 1.2
[[fault]]
name = "changed_base"
build = "printf 'x' >> build/foremast_gmf/6_final.def"
command = "make eco-check-base"
says = "differs from release 1.2"
needs = ["build/gmf_bank/6_final.def", "build/gmf_bank/6_final.v", "build/gmf_bank/6_final.gds", "build/foremast_gmf/6_final.def", "build/foremast_gmf/6_final.v", "build/foremast_gmf/6_final.gds"]

# The partition's abstract, layout and timing views
[[macro]]
name = "gmf_bank"
lef = "build/gmf_bank/views/gmf_bank.lef"
gds = "build/gmf_bank/6_final.gds"
lib = { slow = "build/gmf_bank/views/gmf_bank_SS.lib", typical = "build/gmf_bank/views/gmf_bank_TT.lib", fast = "build/gmf_bank/views/gmf_bank_FF.lib" }
