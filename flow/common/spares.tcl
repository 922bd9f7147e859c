# Spare cells

# One spare group: the kind, its master and how many
# The kit has no two-input multiplexer, so AO22 with a spare inverter on the
# select stands in for one.
set flow_spare_kit {
  inv1 INVx1 2
  inv2 INVx2 1
  buf2 BUFx2 1
  buf4 BUFx4 1
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  nand3 NAND3x1 1
  nor3 NOR3x1 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  mux AO22x1 1
  xor2 XOR2x1 1
  tiehi TIEHIx1 1
  flop SDFHx1 2
}

# Reach of a group, in um, from the wire that an ECO path can afford
set flow_spare_reach 100.0

# Median of a list of numbers
proc flow_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Cut registers {inst x y} into bands of equal count by height, and give
# the median place of each band
proc flow_spare_bands {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set places {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {$total * $band / $count}] [expr {$total * ($band + 1) / $count - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    lappend places [list [flow_median [lmap item $members {lindex $item 1}]] [flow_median [lmap item $members {lindex $item 2}]]]
  }
  return $places
}

# Registers of the level as {inst x y} in DBU
proc flow_spare_registers {{pattern *}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Create one spare group near a place, in DBU
# Every input is tied low through the group's two tie cells, so that reuse
# changes metal alone. Gates and ties are dont_touch, so repair neither
# sizes nor removes them. The flops are left free, and their clock, scan
# enable and scan input are joined by flow_spare_join.
proc flow_spare_group {name x y {flops 1}} {
  global flow_spare_kit
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Make the tie nets
  set ties {}
  set tie_nets {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo$index]
    set net [odb::dbNet_create $block ${name}_low$index]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend ties $tie
    lappend tie_nets $net
  }

  # Make the cells and tie their inputs, alternating between the tie nets
  set cells $ties
  set next 0
  foreach {kind master count} $flow_spare_kit {
    if {$kind eq "flop" && !$flops} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${name}_$kind$index]
      lappend cells $inst
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[[$term getMTerm] getName] ni {CLK SE SI}} {
          $term connect [lindex $tie_nets $next]
          set next [expr {1 - $next}]
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }

  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Set the cells in three rows around the place; legalisation moves them
  # onto free sites nearby
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set per_row [expr {([llength $cells] + 2) / 3}]
  set position 0
  foreach inst $cells {
    set row [expr {$position / $per_row}]
    if {$position % $per_row == 0} {
      set cursor [expr {$x - 2000}]
    }
    $inst setLocation $cursor [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    incr position
  }
  return [llength $cells]
}

# Free area of the core in square bins of a side, in DBU, as a dict of
# {column row} to square DBU
proc flow_free_bins {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free {}
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x $side} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $side} {
      dict set free [list [expr {$x / $side}] [expr {$y / $side}]] [expr {double($side) * $side}]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      for {set column [expr {[$box xMin] / $side}]} {$column <= [$box xMax] / $side} {incr column} {
        for {set row [expr {[$box yMin] / $side}]} {$row <= [$box yMax] / $side} {incr row} {
          dict set free [list $column $row] 0.0
        }
      }
      continue
    }
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $side}] [expr {([$box yMin] + [$box yMax]) / 2 / $side}]]
    if {[dict exists $free $key]} {
      dict set free $key [expr {[dict get $free $key] - double([$box dx]) * [$box dy]}]
    }
  }
  return $free
}

# Move a place to the centre of the freest bin within a search distance
proc flow_spare_room {place free side search} {
  lassign $place x y
  set best $place
  set most -1.0
  set reach [expr {int($search / $side)}]
  set home_column [expr {$x / $side}]
  set home_row [expr {$y / $side}]
  for {set column [expr {$home_column - $reach}]} {$column <= $home_column + $reach} {incr column} {
    for {set row [expr {$home_row - $reach}]} {$row <= $home_row + $reach} {incr row} {
      set key [list $column $row]
      if {![dict exists $free $key] || abs($column - $home_column) + abs($row - $home_row) > $reach} {
        continue
      }
      if {[dict get $free $key] > $most} {
        set most [dict get $free $key]
        set best [list [expr {$column * $side + $side / 2}] [expr {$row * $side + $side / 2}]]
      }
    }
  }
  return $best
}

# Largest distance from a register to its nearest group, in um, and the
# registers beyond the reach
proc flow_spare_cover {flops places} {
  global flow_spare_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set beyond {}
  foreach item $flops {
    lassign $item inst x y
    set nearest Inf
    foreach place $places {
      set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
      set nearest [expr {min($nearest, $distance)}]
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $flow_spare_reach} {
      lappend beyond $item
    }
  }
  list $worst $beyond
}

# Place groups so that every register lies within the reach of one
# Each region gets a group for every 350 of its registers, at the medians of
# bands of equal count, and then one more beside any register still out of
# reach. The groups of the regions named flopless carry no flops. With a
# search distance in um, each group then moves to the freest 10 um bin
# within that distance, and the reach is measured from there.
proc flow_spare_place {regions {flopless {}} {search 0}} {
  set places {}
  set names {}
  set with_flops {}
  set all {}
  dict for {region flops} $regions {
    set count [expr {max(1, int(round([llength $flops] / 350.0)))}]
    set index 0
    foreach place [flow_spare_bands $flops $count] {
      lappend places $place
      lappend names spare_${region}_$index
      lappend with_flops [expr {$region ni $flopless}]
      incr index
    }
    lappend all {*}$flops
  }

  # Move each group to the freest bin nearby, where asked
  if {$search > 0} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set side [expr {10 * $dbu}]
    set free [flow_free_bins $side]
    set search [expr {$search * $dbu}]
    set places [lmap place $places {
      flow_spare_room $place $free $side $search
    }]
  }

  # Add groups for the registers out of reach
  set extra 0
  while 1 {
    lassign [flow_spare_cover $all $places] worst beyond
    if {[llength $beyond] == 0} {
      break
    }
    set place [lrange [lindex $beyond 0] 1 2]
    if {$search > 0} {
      set place [flow_spare_room $place $free $side $search]
    }
    lappend places $place
    lappend names spare_reach_$extra
    lappend with_flops 1
    incr extra
  }

  set cells 0
  foreach name $names place $places flops $with_flops {
    incr cells [flow_spare_group $name {*}$place $flops]
  }
  puts [format "spares: %d groups, %d cells, %d for reach alone, every one of %d registers within %.1f um" \
    [llength $names] $cells $extra [llength $all] $worst]
  return $cells
}

# The port whose buffers alone reach a flop's clock pin, or nothing
proc flow_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [flow_net_driver $net]
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} {
      return ""
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
        break
      }
    }
  }
  return ""
}

# Whether a clock net is on the tree's last level: it drives no buffer
proc flow_clock_leaf {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Join each spare flop to the clock tree and a scan chain
# The flop moves beside the nearest ungated register of the port, follows
# it in its scan chain, and takes its clock leaf and scan enable net. The
# hop out of the spare flop then has the clock of the hop that it replaces,
# and the leaf gains one short stub: left at its group, a spare flop hung
# on a leaf 69 um away and put 8 ps on the partition's latest clock arrival
# at SS (run spares-3). A register on a clock net that drives buffers, or
# whose scan output feeds a port or passes a hold buffer, is passed over.
proc flow_spare_join {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {[flow_scan_domain $inst] ne "free" || [flow_clock_root $inst] ne $port || ![flow_clock_leaf $clock]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set next {}
    foreach term [$output getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend next $term
      }
    }
    if {[llength $next] == 1} {
      lappend registers [list $inst {*}[$inst getLocation] $output [lindex $next 0]]
    }
  }
  if {[llength $registers] < [llength $spares]} {
    error "spares: [llength $registers] ungated registers of $port for [llength $spares] spare flops"
  }

  set taken {}
  set longest 0
  foreach spare $spares {
    lassign [$spare getLocation] x y
    set best_distance ""
    foreach item $registers {
      lassign $item inst register_x register_y
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    lassign $best inst register_x register_y output next
    dict set taken [$inst getName] 1
    set longest [expr {max($longest, $best_distance)}]

    # Stand beside the register, take its clock and enable, and follow it
    # in the chain
    $spare setLocation $register_x $register_y
    [$spare findITerm CLK] connect [[$inst findITerm CLK] getNet]
    [$spare findITerm SE] connect [[$inst findITerm SE] getNet]
    [$spare findITerm SI] connect $output
    set chain [odb::dbNet_create $block [$spare getName]_scan]
    [$spare findITerm QN] connect $chain
    $next disconnect
    $next connect $chain
  }
  puts [format "spares: %d flops joined, at most %.1f um from the register that they follow" \
    [llength $spares] [expr {$longest / double($dbu)}]]
}

# Spare cells of the level by kind, with area, leakage and clock power
# Power is the timer's at the first corner loaded, with its default activity.
proc flow_report_spares {} {
  global flow_reports flow_corners
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {}
  set members {}
  set area {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set kind [regsub {_ASAP7_75t_.*} [$master getName] ""]
    dict incr kinds $kind
    dict lappend members $kind [$inst getName]
    dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  sta::redirect_string_begin
  report_power -instances [get_cells spare_*] -digits 9 -scene [lindex $flow_corners 0]
  set text [sta::redirect_string_end]
  set power {}
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
      dict set power [lindex $line 4] [lrange $line 0 3]
    }
  }
  if {[dict size $power] != [tcl::mathop::+ {*}[dict values $kinds]]} {
    error "spares: report_power gave [dict size $power] spare cells"
  }

  set file $flow_reports/spares.rpt
  set channel [open $file w]
  puts $channel [format "%-10s %6s %10s %12s %12s" kind cells area_um2 leakage_uw clock_uw]
  set totals {0 0.0 0.0 0.0}
  dict for {kind count} $kinds {
    set leakage 0.0
    set internal 0.0
    foreach name [dict get $members $kind] {
      lassign [dict get $power $name] internal_w switching_w leakage_w
      set leakage [expr {$leakage + $leakage_w * 1e6}]
      if {[string match SDFH* $kind]} {
        set internal [expr {$internal + $internal_w * 1e6}]
      }
    }
    puts $channel [format "%-10s %6d %10.2f %12.4f %12.4f" $kind $count [dict get $area $kind] $leakage $internal]
    lassign $totals cells area_sum leakage_sum clock_sum
    set totals [list [expr {$cells + $count}] [expr {$area_sum + [dict get $area $kind]}] \
      [expr {$leakage_sum + $leakage}] [expr {$clock_sum + $internal}]]
  }
  puts $channel [format "%-10s %6d %10.2f %12.4f %12.4f" total {*}$totals]
  close $channel
  puts [format "spares: %d cells, %.2f um2, leakage %.4f uW, flops' clock %.4f uW" {*}$totals]
}
