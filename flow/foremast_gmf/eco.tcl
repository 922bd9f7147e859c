# foremast_gmf repair on the routed layout

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/route.tcl
set ::clock_tree_built 1
flow_read_stage 5_3_route
set_propagated_clock [all_clocks]

# Read the router's own settings
foreach hook $::env(FLOW_HOOKS) {
  source $hook
}

# Time the routed layout with its extracted wires
# The port budgets are read again against the extracted clock arrivals.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_4_eco_before.spef
read_spef $flow_dir/5_4_eco_before.spef
read_sdc $::env(FLOW_SDC)
flow_report 5_4_eco_before

# Free the rows and repair slew, setup and hold at both corners
# Setup keeps 5 ps in hand, as sign-off's own extraction read the worst path
# 4 ps later than this one. Hold keeps 7 ps, since rerouting takes about 1 ps
# back and flat timing across the partitions needs 6. Cells that stand keep
# their places, so that only the new buffers move.
remove_fillers
set standing [lmap inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 7
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill the rows again
flow_fill_rows

# Route the new and changed nets
global_route -end_incremental
detailed_route -output_drc $flow_reports/5_4_eco_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# Count what the router left
set violations [flow_route_violations $flow_reports/5_4_eco_drc.rpt]
set antennas [check_antennas -report_file $flow_reports/5_4_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

flow_report 5_4_eco
write_db $flow_dir/5_4_eco.odb
write_def $flow_dir/5_4_eco.def
if {$violations || $antennas} {
  error "eco: the layout is written, but $violations router and $antennas antenna violations are left"
}
