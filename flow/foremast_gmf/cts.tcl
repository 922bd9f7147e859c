# foremast_gmf clock tree

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source scripts/clock_insertion.tcl
source flow/foremast_gmf/insertion.tcl
flow_read_stage 4_place

# Leave out the router's crosstalk cures
flow_hook_noise_cures_off

# Build the trees
# The partitions' views carry their own insertion, so the builder clocks
# their pins early and the spine's flops and index SRAMs late, at the
# partitions' mean arrival inside. The SRAMs stay on the register tree: the
# builder takes them as plain sinks here and clocks them with the flops.
# LVT buffers of x12 and up only. The skew bound keeps the builder from
# spending skew on timing, which the port budgets can't follow. Trunk nets,
# which reach no register, take the level's clock layers M6 and M7, and
# buffers up to 150 um apart there took 40 to 50 ps off the partition pins
# against the builder's own spacing.
set cts_args {
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  -distance_between_buffers 150
  -apply_ndr full
}
lappend cts_args {*}[flow_hook_tree_bounds]
clock_tree_synthesis {*}$cts_args
detailed_placement
puts "cts: trees built"

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold the partition clock pins to their target
source constraints/gmf_bank_clock.tcl
set clock_target [gmf_bank_clock_target [flow_bank_master]]
if {[dict exists $clock_target lead]} {
  estimate_parasitics -placement
  top_hold_partition_clocks [dict get $clock_target lead] 6.0
}

# Repair setup, then hold at every corner loaded
# The flow times scan_en at speed, so repair_design gives it a buffer tree
# and the shift paths are held too. Hold keeps 6 ps in hand, which flat
# timing across the partitions takes back.
estimate_parasitics -placement
repair_design
repair_timing -setup
flow_hook_repair_hold 6
detailed_placement
check_placement -verbose

# Report the insertion delay at each corner
estimate_parasitics -placement
set late_pins 0
foreach corner $flow_corners {
  incr late_pins [top_insertion_report 5_1_cts $corner]
}
if {$late_pins} {
  puts "cts: $late_pins clock pins over their insertion limit"
}
report_clock_skew
flow_report 5_1_cts
write_db $flow_dir/5_1_cts.odb
write_def $flow_dir/5_1_cts.def
