# Port clock references

# Return the clock pin of the register nearest one corner's mean arrival
# Sign-off times each corner in a session of its own, and its port budgets
# count from the register nearest that corner's mean clock arrival. The flow
# times both corners in one session, where a single register stands for
# both, so the SDC asks for this corner's register in the flow. The sinks
# are the clock's rising-edge registers, without macros and clock gates.
# Ties go to the first name.
proc flow_mean_register {clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      continue
    }
    lappend times [list [get_full_name $pin] [expr {($early + $late) / 2}] $pin]
  }
  if {![llength $times]} {
    error "flow_mean_register: no register of $clock has an arrival at $corner"
  }

  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]] / [llength $times]}]
  set ranked [lmap time $times {
    list [expr {abs([lindex $time 1] - $mean)}] {*}$time
  }]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "references: %s at %s, %.1f ps from the mean of %d registers" \
    [lindex $nearest 1] $corner [lindex $nearest 0] [llength $times]]
  return [lindex $nearest 3]
}
