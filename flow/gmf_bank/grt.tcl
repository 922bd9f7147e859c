# gmf_bank global route

source flow/common/setup.tcl
source flow/common/report.tcl
set ::clock_tree_built 1
flow_read_stage 5_1_cts
set_propagated_clock [all_clocks]

# Route on the gcell grid
# Signals use M2 to M6 and the tree's trunks M5 and M6, and nothing goes
# above M6, where the top routes over the partition.
global_route -congestion_report_file $flow_reports/5_2_grt_congestion.rpt -verbose

# Repair on the routes at both corners
# Hold is repaired to 10 ps, because the estimates read hold up to 8 ps
# better than the extracted wires. The hold repair after routing takes the
# rest.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
flow_hook_repair_hold 10
detailed_placement
check_placement -verbose

# Route the nets that repair touched again
global_route -end_incremental

# Check antennas on the routes
set antennas [check_antennas -report_file $flow_reports/5_2_grt_antenna.rpt]
puts "grt: $antennas antenna violations"

estimate_parasitics -global_routing
flow_report 5_2_grt
write_db $flow_dir/5_2_grt.odb
write_def $flow_dir/5_2_grt.def
