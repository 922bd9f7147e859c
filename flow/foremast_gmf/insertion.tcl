# Top clock insertion

# Report the late insertion delay of clk at one corner: to every partition
# clock pin against the top's share, and to every spine flop and index SRAM
# against the whole limit. The latest arrival inside the partitions, from
# their views, closes the report. Returns the number of pins over a limit.
proc top_insertion_report {stage corner} {
  global flow_reports
  set partition [flow_bank_master]
  source constraints/gmf_bank_budgets.tcl
  set pin_limit [expr {double([lindex [gmf_bank_insertion_split $partition] 1])}]
  set total_limit 650.0
  set file $flow_reports/${stage}_insertion_$corner.rpt

  # Spine flops and index SRAMs
  set over [clock_insertion_report clk $total_limit $flow_reports/${stage}_sinks_$corner.rpt $corner]

  # Partition clock pins
  set origin [clock_insertion_late [get_ports clk] {(clk ^) r } [list -scene $corner]]
  set channel [open $file w]
  set values {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == clk"] {
    set late [expr {[clock_insertion_late $pin {(clk ^) r } [list -scene $corner]] - $origin}]
    lappend values $late
    puts $channel [format "%8.1f  %s" $late [get_full_name $pin]]
    if {$late > $pin_limit} {
      incr over
    }
  }
  set verdict pass
  if {[tcl::mathfunc::max {*}$values] > $pin_limit} {
    set verdict FAIL
  }
  set line [format "insertion clk bank  %5d pins  min %6.1f  max %6.1f  mean %6.1f  limit %6.1f  %s" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $pin_limit $verdict]
  puts $line
  puts $channel $line

  # Latest arrival across both levels
  with_output_to_variable latency {report_clock_latency -clock clk -include_internal_latency -scenes $corner -digits 1}
  puts $channel $latency
  close $channel
  puts "insertion clk, both levels at $corner:"
  puts $latency
  return $over
}
