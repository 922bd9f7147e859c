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

# Hold every partition clock pin at its target
# The target is the spine registers' mean late arrival at SS less the lead
# of the budget table. Buffers in a chain ahead of a pin delay it, each
# sized to land nearest the target, until the pin is within the tolerance.
# A pin that the tree reaches after its target stops the stage, because
# nothing here can clock it earlier. Needs propagated clocks and
# parasitics.
proc top_hold_partition_clocks {lead tolerance} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set head {(clk ^) r }
  set scene [list -scene SS]
  set origin [clock_insertion_late [get_ports clk] $head $scene]
  set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

  # Find the spine registers' mean arrival
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set late [clock_insertion_late $pin $head $scene]
    if {$late eq ""} {
      continue
    }
    set sum [expr {$sum + $late - $origin}]
    incr count
  }
  if {!$count} {
    error "cts: no spine register on clk"
  }
  set spine [expr {$sum / $count}]
  set target [expr {$spine - $lead}]
  puts [format "cts: spine registers' mean arrival %.1f ps at SS over %d pins, partition clock target %.1f ps" \
    $spine $count $target]

  # Delay each partition pin to the target
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [flow_bank_master]} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set term [$inst findITerm clk]
    set late [expr {[clock_insertion_late $pin $head $scene] - $origin}]
    set start $late
    if {$late > $target + $tolerance} {
      error [format "cts: %s/clk arrives at %.1f ps, %.1f ps after its target" $name $late [expr {$late - $target}]]
    }

    # Place the chain in the spine beside the pin
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$inst getBBox]
    set outward [expr {abs($pin_x - [$outline xMin]) < abs($pin_x - [$outline xMax]) ? -1 : 1}]
    regsub -all {\W+} $name _ tag
    set added 0
    set chain {}
    while {$late < $target - $tolerance} {
      set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes end]] clktarget_${tag}_$added]
      set net [odb::dbNet_create $block clknet_target_${tag}_$added]
      set feed [$term getNet]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      $term disconnect
      $term connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$pin_x + $outward * int((6 + 2 * $added) * $dbu)}] $pin_y
      $buffer setPlacementStatus PLACED
      global_connect
      lappend chain $buffer

      # Size the chain's buffers in turn to land nearest the target
      foreach member $chain {
        set best [[$member getMaster] getName]
        set best_miss ""
        foreach size $sizes {
          $member swapMaster [$db findMaster $size]
          estimate_parasitics -placement
          set miss [expr {abs([expr {[clock_insertion_late $pin $head $scene] - $origin}] - $target)}]
          if {$best_miss eq "" || $miss < $best_miss} {
            set best $size
            set best_miss $miss
          }
        }
        $member swapMaster [$db findMaster $best]
      }
      estimate_parasitics -placement
      set trial [expr {[clock_insertion_late $pin $head $scene] - $origin}]

      # Take the buffer out again where it lands further off than before
      if {abs($trial - $target) >= abs($late - $target)} {
        $term disconnect
        $term connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        set late [expr {[clock_insertion_late $pin $head $scene] - $origin}]
        break
      }
      set late $trial
      incr added
      if {$added > 8} {
        error "cts: $name/clk needs more than 8 buffers to reach its target"
      }
    }
    if {abs($late - $target) > $tolerance} {
      error [format "cts: %s/clk lands at %.1f ps, not within %.1f ps of its target %.1f ps" $name $late $tolerance $target]
    }
    puts [format "cts: %s/clk %.1f ps -> %.1f ps with %d buffers (target %.1f)" $name $start $late $added $target]
  }
}
