# Floorplan target check

# Read the layout named by CHECK_DEF with the level's LEF views
set flow_level $::env(FLOW_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach view $::env(FLOW_BLOCK_LEFS) {
    read_lef $view
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name ok figure} {
  global failures checks
  incr checks
  if {$ok} {
    puts "floorplan: pass  $name ($figure)"
  } else {
    puts "floorplan: FAIL  $name ($figure)"
    incr failures
  }
}

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
# Take the core as the floorplan made it: the die less one 0.27 um rail
# margin at the bottom and the top. A DEF stores no core box, and the rows'
# bounding box leaves out the rows cut away beside the SRAMs.
set core_area [expr {[um [$die dx]] * ([um [$die dy]] - 0.54)}]
puts "floorplan: $flow_level, die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um"

# Sort the instances
# Filler and decap cells only fill the rows after placement, so they count
# towards no figure here.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Find the edge that a pin lies on
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= $die_x0} {
        lappend edges west
      } elseif {[$box xMax] >= $die_x1} {
        lappend edges east
      } elseif {[$box yMin] <= $die_y0} {
        lappend edges south
      } elseif {[$box yMax] >= $die_y1} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_center {bterm} {
  set bbox [$bterm getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

proc signal_bterms {} {
  global block
  set result {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend result $bterm
  }
  return $result
}

# Tell the partition from the top
# A top is read with its partition's abstract, and a partition with none.
set is_partition [expr {![info exists ::env(FLOW_BLOCK_LEFS)] || [string trim $::env(FLOW_BLOCK_LEFS)] eq ""}]

# Check the routing layer settings
# The stage scripts take the signal layers from FLOW_SIGNAL_LAYERS.
set layer_limit [expr {$is_partition ? "M6" : "M7"}]
set signal_top [lindex [split $::env(FLOW_SIGNAL_LAYERS) -] end]
verdict routing_layer_setting [expr {[string range $signal_top 1 end] <= [string range $layer_limit 1 end]}] \
  "signals to $signal_top, limit $layer_limit"

# Check routed signal wires against the layer limit
set wires_above 0
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      incr wires_above
      break
    }
  }
}
verdict routing_layer_wires [expr {$wires_above == 0}] "$wires_above nets above $layer_limit"

if {$is_partition} {

  # Check utilisation between 61.7% and 62%
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilisation [expr {100.0 * $used / $core_area}]
  verdict utilisation [expr {$utilisation <= 62.0 && $utilisation > 61.7}] \
    "[format %.2f $utilisation]%, at most 62% and above 61.7%"

  # Check that every pin is on the spine edge on M4 or M6
  set off_edge 0
  set off_layer 0
  foreach bterm [signal_bterms] {
    if {[pin_edge $bterm] ne "west"} {
      incr off_edge
    }
    foreach layer [pin_layers $bterm] {
      if {$layer ni {M4 M6}} {
        incr off_layer
      }
    }
  }
  verdict pin_side [expr {$off_edge == 0}] "$off_edge pins off the west edge"
  verdict pin_layers [expr {$off_layer == 0}] "$off_layer pins off M4 and M6"

  # Check the pins against the release's pin order
  # Every pin must lie on the west edge, in the sequence and on the layers
  # of the release's copy. CHECK_PIN_ORDER names another file of that form.
  set order_file doc/pins/${flow_level}_pins.txt
  if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set order_file $::env(CHECK_PIN_ORDER)
  }
  set committed {}
  if {[file readable $order_file]} {
    set channel [open $order_file]
    foreach line [split [read $channel] \n] {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      lassign $line name direction edge layer
      lappend committed [list $name $edge $layer]
    }
    close $channel
  }

  # List the layout's pins from north to south, as the file lists them
  set placed {}
  foreach bterm [signal_bterms] {
    lappend placed [list [$bterm getName] [join [pin_edge $bterm] ,] [join [pin_layers $bterm] ,] \
      [lindex [pin_center $bterm] 1]]
  }
  set placed [lsort -integer -decreasing -index 3 [lsort -dictionary -index 0 $placed]]
  set out_of_order 0
  set first_out ""
  foreach wanted $committed found [lmap pin $placed {lrange $pin 0 2}] {
    if {$wanted ne $found || [lindex $wanted 1] ne "west"} {
      incr out_of_order
      if {$first_out eq ""} {
        set first_out ", first [lindex [expr {$wanted ne "" ? $wanted : $found}] 0]"
      }
    }
  }
  if {![llength $committed]} {
    verdict pin_order 0 "no pins listed in $order_file"
  } else {
    verdict pin_order [expr {$out_of_order == 0}] \
      "$out_of_order of [llength $committed] pins out of the order of $order_file$first_out"
  }

  # Check the clock pin at the middle of the edge
  set clock_y [um [lindex [pin_center [$block findBTerm clk]] 1]]
  set middle [expr {[um [expr {$die_y0 + $die_y1}]] / 2}]
  verdict clock_pin [expr {abs($clock_y - $middle) <= 2.0}] "clk at [format %.2f $clock_y] um, middle [format %.2f $middle]"

  # Check the SRAM count and that each pin edge faces a channel
  # Each set has four data SRAMs and a check SRAM, and each pair of sets
  # takes one 172.8 um step of the height. The SRAM pins lie on the left
  # edge of the master, so R0 and MX face west and R180 and MY face east. A
  # channel is at least 5 um clear.
  set sets [expr {2 * round([um [$die dy]] / 172.8)}]
  verdict sram_count [expr {[llength $macros] == 5 * $sets}] "[llength $macros] SRAMs"
  set blocked 0
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {R0 MX}} {
      set probe [list [expr {[$box xMin] - 5 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + 5 * $dbu}] [$box yMax]]
    }
    lassign $probe px0 py0 px1 py1
    if {$px0 < $die_x0 || $px1 > $die_x1} {
      incr blocked
      continue
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < $px1 && [$obox xMax] > $px0 && [$obox yMin] < $py1 && [$obox yMax] > $py0} {
        incr blocked
        break
      }
    }
  }
  verdict sram_pin_channels [expr {$blocked == 0}] "$blocked SRAMs without a channel at their pins"

  # Check the keep-out round each SRAM
  set intruders 0
  set halo [expr {int(1.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set kx0 [expr {[$box xMin] - $halo}]
    set kx1 [expr {[$box xMax] + $halo}]
    foreach cell $cells {
      set cbox [$cell getBBox]
      if {[$cbox xMin] < $kx1 && [$cbox xMax] > $kx0 && [$cbox yMin] < [$box yMax] && [$cbox yMax] > [$box yMin]} {
        incr intruders
      }
    }
  }
  verdict keepout [expr {$intruders == 0}] "$intruders cells within 1 um of an SRAM"

} else {

  # Check the aspect ratio, about 1.6 and taller than wide
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$height / $width}]
  verdict aspect [expr {$aspect >= 1.5 && $aspect <= 1.7}] "[format %.3f $aspect], about 1.6"

  # Check the partitions: a copy for each bank, east R0 and west MY
  # The copies, g_bank[k].u_bank with k from 0, give the master and the bank
  # count, and every instance of the master must be one of them. A layout
  # read from DEF keeps the escapes of the brackets.
  set masters {}
  set indices {}
  foreach inst $macros {
    if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank$} [$inst getName] -> index]} {
      lappend masters [[$inst getMaster] getName]
      lappend indices $index
    }
  }
  set masters [lsort -unique $masters]
  set indices [lsort -integer $indices]
  set numbered [expr {[llength $indices] > 0 && [llength $masters] == 1}]
  for {set index 0} {$index < [llength $indices]} {incr index} {
    if {[lindex $indices $index] != $index} {
      set numbered 0
    }
  }
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $masters} {
      lappend partitions $inst
    }
  }
  verdict partition_count [expr {$numbered && [llength $partitions] == [llength $indices]}] "[llength $partitions] partitions"
  set centre_x [expr {($die_x0 + $die_x1) / 2}]
  set wrong 0
  foreach inst $partitions {
    set box [$inst getBBox]
    set east [expr {[$box xMin] >= $centre_x}]
    set orient [$inst getOrient]
    if {($east && $orient ne "R0") || (!$east && $orient ne "MY")} {
      incr wrong
    }
  }
  verdict partition_orientation [expr {$wrong == 0}] "$wrong partitions not R0 east and MY west"

  # Check the channels between partitions of one column
  set widest 0.0
  foreach side {east west} {
    set column {}
    foreach inst $partitions {
      set box [$inst getBBox]
      if {([$box xMin] >= $centre_x) == ($side eq "east")} {
        lappend column [list [$box yMin] [$box yMax]]
      }
    }
    set column [lsort -integer -index 0 $column]
    for {set index 1} {$index < [llength $column]} {incr index} {
      set gap [um [expr {[lindex $column $index 0] - [lindex $column [expr {$index - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict channels [expr {$widest <= 10.0}] "widest [format %.2f $widest] um, limit 10"

  # Check the port sides
  set misplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[string match arr_* $name] || [string match wsd_* $name] || $name eq "clk"} {
      set wanted north
    } else {
      set wanted south
    }
    if {$edge ne $wanted} {
      lappend misplaced $name
    }
  }
  verdict port_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

  # Check the east lane's bits on the east half
  set lane_west 0
  foreach bterm [signal_bterms] {
    if {[regexp {^arr_data\[(\d+)\]$} [$bterm getName] -> bit] && $bit < 512} {
      if {[lindex [pin_center $bterm] 0] < $centre_x} {
        incr lane_west
      }
    }
  }
  verdict east_lane_pins [expr {$lane_west == 0}] "$lane_west bits of arr_data\[511:0\] on the west half"

  # Check the clock pin at the middle of the north edge
  set clock_x [um [lindex [pin_center [$block findBTerm clk]] 0]]
  set middle [um $centre_x]
  verdict clock_pin [expr {abs($clock_x - $middle) <= 5.0}] "clk at [format %.2f $clock_x] um, middle [format %.2f $middle]"
}

# Check the scan flops and chains
set flops 0
set plain 0
set unchained 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_en"} {
      incr unchained
    }
  } elseif {![string match DFFASRHQN* $master]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0}] "$plain of $flops flops without scan"
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
  verdict scan_chains [expr {$unchained == 0}] "$unchained scan flops with an open scan input"
} else {
  puts "floorplan: skip  scan_chains (not stitched at this stage)"
}

puts "floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
