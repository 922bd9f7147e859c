# Clock insertion delay

# Report the clock's late arrival at every flop and macro clock pin, less
# its arrival at the clock port, for one corner. Clock gates are left out,
# since they are no sinks. The limit is in the session's time unit. The proc
# returns the number of pins over it, and fails when it finds no pin.
proc clock_insertion_report {clock limit file {corner ""}} {
  set port [get_ports [get_property [get_clocks $clock] sources]]
  set scene_args {}
  if {$corner ne ""} {
    set scene_args [list -scene $corner]
  }
  set head "($clock ^) r "

  set origin [clock_insertion_late $port $head $scene_args]
  if {$origin eq ""} {
    error "clock insertion: $clock has no arrival at [get_full_name $port]"
  }

  # Collect the sinks
  set rows {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set late [clock_insertion_late $pin $head $scene_args]
    if {$late eq ""} {
      continue
    }
    set kind flop
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      set kind macro
    }
    lappend rows [list [expr {$late - $origin}] $kind [get_full_name $pin]]
  }
  if {![llength $rows]} {
    error "clock insertion: $clock reaches no flop or macro"
  }

  # Sum up each kind and the whole
  set rows [lsort -real -index 0 $rows]
  set channel [open $file w]
  set over [llength [lmap row $rows {
    if {[lindex $row 0] <= $limit} continue
    set row
  }]]
  foreach kind {flop macro all} {
    set values [lmap row $rows {
      if {$kind ne "all" && [lindex $row 1] ne $kind} continue
      lindex $row 0
    }]
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set verdict pass
    if {$high > $limit} {
      set verdict FAIL
    }
    set line [format "insertion %s %-5s %5d pins  min %6.1f  max %6.1f  mean %6.1f  limit %6.1f  %s" \
      $clock $kind [llength $values] $low $high $mean $limit $verdict]
    puts $line
    puts $channel $line
  }

  # List the latest pins
  puts $channel ""
  foreach row [lrange [lreverse $rows] 0 19] {
    puts $channel [format "%8.1f  %-5s  %s" {*}$row]
  }
  close $channel
  return $over
}

# Read the late arrival of a rising clock edge at a pin, or nothing
proc clock_insertion_late {pin head scene_args} {
  with_output_to_variable text [list report_arrival {*}$scene_args -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    return ""
  }
  return $late
}

# Report a stage of a level when run as a script
# The stage's layout is timed with its extracted parasitics where the stage
# wrote them, and the run fails when any pin is over the limit.
if {[info exists ::env(INSERTION_STAGE)]} {
  source flow/common/setup.tcl
  set stage $::env(INSERTION_STAGE)
  set limit $::env(INSERTION_LIMIT)
  set ::clock_tree_built 1
  flow_read_stage $stage
  set_propagated_clock [all_clocks]
  if {[file exists $flow_dir/$stage.spef]} {
    read_spef $flow_dir/$stage.spef
    read_sdc $::env(FLOW_SDC)
  } else {
    estimate_parasitics -placement
  }
  set over [clock_insertion_report clk $limit $flow_reports/${stage}_insertion.rpt]
  if {$over} {
    puts "clock insertion: $over pins over $limit ps"
    exit 1
  }
  puts "clock insertion: every pin within $limit ps"
}
