# gmf_bank detailed route

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
set ::clock_tree_built 1
flow_read_stage 5_2_grt
set_propagated_clock [all_clocks]

# Fill the rows
flow_fill_rows
check_placement -verbose

# Route on the tracks
# The seed and the thread count are fixed, so that a run repeats exactly.
detailed_route -output_drc $flow_reports/5_3_route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M6 {*}$::flow_pin_access \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# Count what the router left
set violations [flow_route_violations $flow_reports/5_3_route_drc.rpt]
set antennas [check_antennas -report_file $flow_reports/5_3_route_antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

estimate_parasitics -global_routing
flow_report 5_3_route
write_db $flow_dir/5_3_route.odb
write_def $flow_dir/5_3_route.def
if {$violations || $antennas} {
  error "route: the layout is written, but $violations router and $antennas antenna violations are left"
}
