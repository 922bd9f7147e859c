# foremast_gmf_eco finish

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source flow/common/route.tcl
set ::clock_tree_built 1
read_def $flow_dir/6_final.def
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Check the spliced wiring
detailed_route -check_only -output_drc $flow_reports/6_final_drc.rpt
set violations [flow_route_violations $flow_reports/6_final_drc.rpt]
set opens [check_wiring]
set antennas [check_antennas -report_file $flow_reports/6_final_antenna.rpt]
puts "eco: $violations rule violations, $opens wiring faults, $antennas antenna violations"

# Write the layout, netlist and parasitics
write_db $flow_dir/6_final.odb
write_verilog -remove_cells [flow_masters {^(TAPCELL|DECAP|FILLER)}] $flow_dir/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
read_sdc $::env(FLOW_SDC)
foreach corner $flow_corners {
  puts [format "6_final %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}


# Time the paths through the spare cells that the change took
set channel [open $flow_dir/spares_taken.txt]
set taken [split [string trim [read $channel]] \n]
close $channel
set file $flow_reports/6_final_patch.rpt
file delete $file
foreach name $taken {
  set inst [[ord::get_db_block] findInst $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set pin [get_pins $name/[[$term getMTerm] getName]]
    }
  }
  foreach corner $flow_corners {
    puts "eco: paths through $name at $corner"
    report_checks -through $pin -path_delay min_max -scene $corner -format end
    report_checks -through $pin -path_delay min_max -scene $corner -fields {cap slew} >> $file
  }
}

if {$violations || $opens || $antennas} {
  error "eco: the layout is written, but $violations rule violations, $opens wiring faults and $antennas antenna violations are left"
}
