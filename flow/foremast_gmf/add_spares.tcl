# foremast_gmf spare cells

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/foremast_gmf/knots.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/foremast_gmf/spares.tcl

# Time the repaired layout with its extracted wires and the partition's
# final views
flow_eco_read_extracted 5_4_eco $flow_dir/5_5_spares_before.spef

# Leave out the router's crosstalk cures
flow_hook_noise_cures_off
flow_report 5_5_spares_before

# Add the spare groups among the control units' registers, on their clock
# leaves and chains, as in the partition
# Each group goes to the freest 10 um bin within 20 um of its place: at the
# medians of the ingress's registers the rows were full, and the hold
# buffers legalised after them overlapped (run spares-3).
set standing [flow_eco_open_rows]
flow_spare_place [spine_spare_regions] {} 20
flow_spare_join clk

# Hold the hops out of the spare flops, and any path that the partition's
# final views moved, with the repair stage's last margin
flow_hook_repair_hold 4
flow_eco_close_rows $standing 1

# Route the new and changed nets, and their knots where any are left
flow_eco_route M7 $::flow_pin_access 5_5_spares
set violations [top_route_knots $flow_reports/5_5_spares_drc.rpt]
file delete $flow_dir/5_5_spares_before.spef
flow_eco_write $violations 5_5_spares
