# Clock tree procedures

# Disconnect the macros' clock pins from the clock port's net and return
# them as {instance pin} pairs. Only pins on that net are taken, so a macro
# behind a clock gate keeps its clock. A pattern of master names narrows the
# macros taken, so that a top keeps its partitions on the tree.
proc flow_detach_macro_clocks {port {masters *}} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set detached {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $masters [$master getName]]} {
      continue
    }
    lappend detached [list [$inst getName] [[$term getMTerm] getName]]
    $term disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off $port"
  return $detached
}

# Return the nets of a built tree that no clock gate lies ahead of, as
# {net driver depth} triples, the port's own net at depth 0. Only buffers
# are followed, so every net returned carries the clock upright.
proc flow_free_clock_nets {port} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $port] getNet] NULL 0]]
  set found {}
  while {[llength $pending]} {
    set item [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $item
    lassign $item net driver depth
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $inst [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Hang the detached clock pins on the register tree. A branch buffer beside
# the driver of the earliest free net takes them all, the nearest such net
# where several stand at one level, and the tree builder then gives the
# branch a small tree of its own. The macros' large pin loads stay off the
# register branches, and the macros are clocked a little ahead of the
# registers, which eases hold into them.
proc flow_attach_macro_clocks {pins port buffer cts_args} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the centre of the pins
  set terms {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set term [[$block findInst $inst_name] findITerm $pin_name]
    set box [$term getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend terms $term
  }
  set x [expr {$sum_x / [llength $terms]}]
  set y [expr {$sum_y / [llength $terms]}]

  # Take the earliest free net driven by a tree buffer, then the nearest
  set best ""
  foreach item [flow_free_clock_nets $port] {
    lassign $item net driver depth
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $depth < $best_depth || ($depth == $best_depth && $distance < $best_distance)} {
      set best $item
      set best_depth $depth
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no buffered net of $port to hang the macros on"
  }
  lassign $best net driver depth

  # Put the branch buffer beside that driver
  set cell [odb::dbInst_create $block [$db findMaster $buffer] clkbuf_macro_$port]
  set branch [odb::dbNet_create $block clknet_macro_$port]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $branch
  $cell setLocation {*}[$driver getLocation]
  $cell setPlacementStatus PLACED
  foreach term $terms {
    $term connect $branch
  }
  global_connect
  puts [format "clock: %d macro clock pins on %s, level %d, %.1f um from their centre" \
    [llength $terms] [$net getName] $depth [expr {double($best_distance) / $dbu}]]

  # Build the branch
  clock_tree_synthesis {*}$cts_args -clk_nets [$branch getName]
  return [$branch getName]
}

# Report how far the macros' clock leads the registers that drive their
# inputs: the mean and range of the latest clock arrival (slow corner) and of
# the earliest (fast corner) at the macros' clock pins and at the clock pins
# of the registers in their input fan-in. Needs propagated clocks and
# parasitics.
proc flow_report_macro_lead {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    return
  }
  set macros [get_cells $names]
  set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]

  # Walk back from the macros' signal inputs through the logic to the
  # registers, which are the cells with a CLK pin
  set block [ord::get_db_block]
  set pending {}
  foreach name $names {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
      }
    }
  }
  set seen {}
  set registers {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  set driver_clocks [lmap name [dict keys $registers] {get_pins $name/CLK}]
  foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
    foreach name {macros drivers} pins [list $macro_clocks $driver_clocks] {
      set values [lmap pin $pins {get_property $pin $property}]
      set $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    puts [format "clock lead, %s arrival: macro clocks %.1f ps (%.1f to %.1f, %d pins), their input registers %.1f ps (%.1f to %.1f, %d pins), lead %.1f ps" \
      $edge {*}$macros {*}$drivers [expr {[lindex $drivers 0] - [lindex $macros 0]}]]
  }
}
