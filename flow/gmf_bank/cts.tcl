# gmf_bank clock tree

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/clock.tcl
source scripts/clock_insertion.tcl
flow_read_stage 4_place

# Take the SRAMs off the clock
# The tree builder would give them a macro tree of their own, balanced apart
# from the registers, so their clock pins are hung on the register tree once
# it stands.
set sram_clock_pins [flow_detach_macro_clocks clk]

# Build the register tree
# LVT buffers of x12 and up only, as at the top. The skew bound keeps the
# builder from spending skew on timing, which the port budgets can't follow,
# and the slew aim of 60 ps at SS saves a level against the libraries' 37 ps.
# Every level but the last gets the spaced rule. The rule and the larger
# buffers took 13 and 5 ps off the extracted insertion delay.
set cts_args {
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  -apply_ndr full
}
lappend cts_args {*}[flow_hook_tree_bounds]
clock_tree_synthesis {*}$cts_args

# Hang the SRAMs on it
flow_attach_macro_clocks $sram_clock_pins clk BUFx12f_ASAP7_75t_L $cts_args
detailed_placement
puts "cts: tree built"

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at every corner loaded
# Hold keeps 6 ps in hand, which the top's flat timing takes back.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
flow_hook_repair_hold 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_macro_lead
source constraints/gmf_bank_budgets.tcl
set insertion_budget [lindex [gmf_bank_insertion_split $flow_level] 0]
set late_pins [clock_insertion_report clk $insertion_budget $flow_reports/5_1_cts_insertion.rpt SS]
if {$late_pins} {
  puts "cts: $late_pins clock pins over the $insertion_budget ps insertion budget"
}
flow_report 5_1_cts
write_db $flow_dir/5_1_cts.odb
write_def $flow_dir/5_1_cts.def
