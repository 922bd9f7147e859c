# gmf_bank spare groups

# Groups stand in the logic strip between the spine edge and the first SRAM
# column, and in each channel between two SRAM columns whose pins face it,
# among the registers there. Columns that stand back to back leave only a
# halo's gap, which holds no register.
proc bank_spare_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the SRAM columns by their x extent
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
  set edges [lsort -integer [dict keys $columns]]

  # Cut the core into the strip and the channels wider than 5 um
  set spans [list strip [list [[$block getCoreArea] xMin] [lindex $edges 0]]]
  set channel 1
  foreach left $edges right [lrange $edges 1 end] {
    if {$right eq ""} {
      break
    }
    set start [dict get $columns $left]
    if {$right - $start > 5 * $dbu} {
      lappend spans channel$channel [list $start $right]
      incr channel
    }
  }

  # Collect the registers of each span
  set regions {}
  set flops [flow_spare_registers]
  foreach {name span} $spans {
    lassign $span low high
    set members {}
    foreach item $flops {
      if {[lindex $item 1] >= $low && [lindex $item 1] < $high} {
        lappend members $item
      }
    }
    puts "spares: $name from [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um holds [llength $members] registers"
    if {[llength $members]} {
      dict set regions $name $members
    }
  }
  return $regions
}
