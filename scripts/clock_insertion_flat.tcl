# Clock insertion delay across both levels

set report $::env(CHECKS_REPORT)
set total_limit 650.0
sta::set_thread_count 4
source scripts/checks_flat.tcl
suppress_msg 1212
puts "insertion: SS with the late derate"

# Read both levels at SS
set banks [checks_read_flat SS]

# Take the split of the cap between the partition's tree and the top's
# The partition's constraints set it for each partition master.
source constraints/gmf_bank_budgets.tcl
lassign [gmf_bank_insertion_split [get_property [lindex $banks 0] ref_name]] bank_limit top_limit
set bank_limit [expr {double($bank_limit)}]
set top_limit [expr {double($top_limit)}]

# Stop before the clock tree
set clock_fanout [checks_clock_fanout]
if {![checks_tree_built]} {
  puts "insertion: FAIL  no clock tree (a clock net drives $clock_fanout registers)"
  exit 1
}

# Time the functional mode with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]
checks_clock_every_register "func SS"

# Collect the sinks of each clock
# Clock gates drive clocks and are no sinks.
set sinks {}
set sink_count 0
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  dict set sinks [get_name $clock] $pins
  incr sink_count [llength $pins]
  puts "insertion: [llength $pins] flop and SRAM clock pins on [get_name $clock]"
}

# Read the late rising arrival of a pin, less that of its clock port
proc late_arrival {pin origin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return [expr {$value - $origin}]
}

# Find where the clock enters each partition
# The partition's first clock loads stand for its clock pin, so the wire
# from the pin to them counts to the top.
set clock_origin [get_property [lindex [get_property [get_clocks clk] sources] 0] arrival_max_rise]
set bank_entry {}
foreach bank $banks {
  set name [get_full_name $bank]
  set clock_pin [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
  set entry ""
  set iterator [[$clock_pin net] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf] || [string first "$name/" [get_full_name $pin]] != 0} {
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set late [late_arrival $pin $clock_origin]
    if {$late ne "" && ($entry eq "" || $late > $entry)} {
      set entry $late
    }
  }
  $iterator finish
  if {$entry eq ""} {
    error "insertion: no clock reaches $name"
  }
  dict set bank_entry $name $entry
}

# Measure every sink from its clock port
# Each row is {insertion group pin}, and a partition sink also carries its
# delay inside the partition.
set rows {}
set bank_rows {}
dict for {clock_name pins} $sinks {
  set port [lindex [get_property [get_clocks $clock_name] sources] 0]
  set origin [get_property $port arrival_max_rise]
  foreach pin $pins {
    set late [late_arrival $pin $origin]
    if {$late eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set group "$clock_name spine"
    foreach bank $banks {
      set bank_name [get_full_name $bank]
      if {[string first "$bank_name/" $name] == 0} {
        set group "$clock_name partition"
        lappend bank_rows [list [expr {$late - [dict get $bank_entry $bank_name]}] $bank_name $name]
      }
    }
    lappend rows [list $late $group $name]
  }
}
if {[llength $rows] != $sink_count} {
  puts "insertion: FAIL  [expr {$sink_count - [llength $rows]}] clock pins have no clock arrival"
  exit 1
}

# Judge each part against its budget
set failures 0
proc judge {label values limit} {
  upvar failures failures
  set high [tcl::mathfunc::max {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set verdict pass
  if {$high > $limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "insertion: %-5s %-32s %6d pins  min %6.1f  max %6.1f ps  limit %5.1f ps" \
    $verdict $label [llength $values] $low $high $limit]
}

foreach group [lsort -unique [lmap row $rows {lindex $row 1}]] {
  judge "$group total" [lmap row $rows {
    if {[lindex $row 1] ne $group} continue
    lindex $row 0
  }] $total_limit
}
judge "clk top to the partitions" [dict values $bank_entry] $top_limit
judge "clk inside the partitions" [lmap row $bank_rows {lindex $row 0}] $bank_limit

# List the latest pins of each part
set channel [open $report w]
puts $channel "Partition clock entry (ps)"
dict for {name entry} $bank_entry {
  puts $channel [format "%8.1f  %s" $entry $name]
}
puts $channel "\nLatest sinks from the clock port (ps)"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
  puts $channel [format "%8.1f  %-18s  %s" {*}$row]
}
puts $channel "\nLatest sinks from the partition clock entry (ps)"
foreach row [lrange [lsort -real -decreasing -index 0 $bank_rows] 0 29] {
  puts $channel [format "%8.1f  %s" [lindex $row 0] [lindex $row 2]]
}
close $channel
puts "insertion: pins in $report"

if {$failures} {
  puts "insertion: FAIL  $failures parts over their budget"
  exit 1
}
puts "insertion: pass  every flop and SRAM clock pin within $total_limit ps"
