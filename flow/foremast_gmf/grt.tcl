# foremast_gmf global route

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source scripts/clock_insertion.tcl
source flow/foremast_gmf/insertion.tcl
set ::clock_tree_built 1
flow_read_stage 5_1_cts
set_propagated_clock [all_clocks]

# Leave out the router's crosstalk cures
flow_hook_noise_cures_off

# Route on the gcell grid
# Signals use M2 to M7 and the trunk M6 and M7. Nothing goes above M7,
# which the supply alone takes, and the partitions leave only M7 free over
# themselves.
global_route -congestion_report_file $flow_reports/5_2_grt_congestion.rpt -verbose

# Repair on the routes at both corners
# Slew keeps 10% in hand, as the extracted wires read a few pins up to 4%
# over the estimates. Hold is repaired to 12 ps, because the extracted wires
# read hold up to 10 ps worse than these estimates, and the repair on the
# extracted routes takes the rest.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup
flow_hook_repair_hold 12
detailed_placement
check_placement -verbose

# Route the nets that repair touched again
global_route -end_incremental

# Check antennas on the routes
set antennas [check_antennas -report_file $flow_reports/5_2_grt_antenna.rpt]
puts "grt: $antennas antenna violations"

estimate_parasitics -global_routing
foreach corner $flow_corners {
  top_insertion_report 5_2_grt $corner
}
flow_report 5_2_grt
write_db $flow_dir/5_2_grt.odb
write_def $flow_dir/5_2_grt.def
