# gmf_bank spare cells

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/gmf_bank/spares.tcl

# Time the repaired layout with its extracted wires
flow_eco_read_extracted 5_4_eco $flow_dir/5_5_spares_before.spef

# Add the spare groups among the registers, on their clock leaves and chains
# They come in on the repaired, routed layout, so that the tree and the
# placement stand as they were built: as sinks of the tree builder, 16
# spare flops moved the SRAM branch and cost its 10 ps of lead (run
# spares-1). Every register in the channels is behind a clock gate, so the
# channels' groups carry no flops: a spare flop there took its clock 105 um
# away, over the insertion budget (run spares-2).
set standing [flow_eco_open_rows]
flow_spare_place [bank_spare_regions] {channel1 channel2}
flow_spare_join clk

# Hold the hops out of the spare flops, with the repair stage's margin
flow_hook_repair_hold 7
flow_eco_close_rows $standing

# Route the new and changed nets
flow_eco_route M6 $::flow_pin_access 5_5_spares
file delete $flow_dir/5_5_spares_before.spef
flow_eco_write [flow_route_violations $flow_reports/5_5_spares_drc.rpt] 5_5_spares
