# foremast_gmf detailed route

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source flow/common/route.tcl
source flow/foremast_gmf/knots.tcl
set ::clock_tree_built 1
flow_read_stage 5_2_grt
set_propagated_clock [all_clocks]

# Leave out the router's crosstalk cures
flow_hook_noise_cures_off

# Fill the rows
flow_fill_rows
check_placement -verbose

# Route on the tracks
# The seed and the thread count are fixed, so that a run repeats exactly.
detailed_route -output_drc $flow_reports/5_3_route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M7 {*}$::flow_pin_access \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# Count what the router left, and route its knots again where it left any
set violations [top_route_knots $flow_reports/5_3_route_drc.rpt]
set antennas [check_antennas -report_file $flow_reports/5_3_route_antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# Write the layout, then extract it for the repair that follows
# Extraction drops the router's patches, so it comes after the layout is
# written.
write_db $flow_dir/5_3_route.odb
write_def $flow_dir/5_3_route.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_route.spef
read_spef $flow_dir/5_3_route.spef
read_sdc $::env(FLOW_SDC)
flow_report 5_3_route
if {$violations || $antennas} {
  error "route: the layout is written, but $violations router and $antennas antenna violations are left"
}
