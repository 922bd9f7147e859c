# Flat timing across both levels

set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set report $::env(CHECKS_REPORT)
set label "$mode $corner"
sta::set_thread_count 4
source scripts/checks_flat.tcl
suppress_msg 1212
puts "timing: $label, $::env(CHECKS_TOP_NETLIST) with $::env(CHECKS_BANK_NETLIST)"

# Read both levels
set banks [checks_read_flat $corner]

# Find the clock tree
# Before the tree a net drives hundreds of registers, and the clocks are
# then kept ideal.
set clock_fanout [checks_clock_fanout]
set tree [checks_tree_built]
if {$tree} {
  set ::clock_tree_built 1
  puts "timing: clocks propagated through the tree"
} else {
  puts "timing: no clock tree (a clock net drives $clock_fanout registers), clocks ideal"
}

# Read the constraints of the mode
read_sdc $::env(CHECKS_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
checks_clock_every_register $label

# Time the whole block
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "timing: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns]

# Collect the partition boundary
set bank_inputs {}
set bank_outputs {}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend bank_inputs $pin
    } else {
      lappend bank_outputs $pin
    }
  }
}

# Report the worst paths, and those into and out of the partitions
set channel [open $report w]
puts $channel "$label, top $::env(CHECKS_TOP_PARASITICS), partitions $::env(CHECKS_BANK_PARASITICS), tree $tree"
puts $channel [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $setup_wns $setup_tns $hold_wns $hold_tns]
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format end >> $report
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
}
foreach {kind pins} [list into $bank_inputs out_of $bank_outputs] {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
    if {$worst eq ""} {
      puts "timing: $label no path [string map {_ " "} $kind] the partitions ($side)"
      continue
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "timing: %s %s %s the partitions %.1f ps, %s to %s" $label $check \
      [string map {_ " "} $kind] $slack $start $end]
    report_checks -through $pins -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  }
}

# Report the worst setup from the partitions' SRAMs
# They have a typical view only, and the mode's constraints give them a 10%
# derate in place of 5%, which their paths here show.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128 || ref_name == fakeram_256x64"]
set sram_clocks [get_pins -of_objects $srams -filter "direction == input && is_clock"]
if {[llength $sram_clocks] == 0} {
  puts "timing: FAIL  $label no clock pin of a partition SRAM"
  exit 1
}
set worst [lindex [find_timing_paths -from $sram_clocks -path_delay max -group_path_count 1] 0]
puts [format "timing: %s setup from the partitions' SRAMs %.1f ps, %s to %s (%d SRAMs)" $label \
  [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]] [llength $srams]]
report_checks -from $sram_clocks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
puts "timing: paths in $report"

# Judge
if {$setup_wns < 0 || $hold_wns < 0} {
  puts [format "timing: FAIL  %s negative slack (setup %.1f ps, hold %.1f ps)" $label $setup_wns $hold_wns]
  exit 1
}
puts [format "timing: pass  %s no negative slack (setup %.1f ps, hold %.1f ps)" $label $setup_wns $hold_wns]
