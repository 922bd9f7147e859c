# Macro placement

# Bank k serves pair k mod NP of half k div NP, with NP pairs (four at eight
# banks, two at four). The east banks (half 0) stand R0 against the core's
# east edge and the west banks (half 1) MY against its west edge, so every
# partition's pins face the spine. Pair 0 is the north row.
set banks {}
set index_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master_name} {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
      error "macros: no bank number in [$inst getName]"
    }
    dict set banks $bank $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend index_srams $inst
  }
}
if {[dict size $banks] != 2 * $rows || [llength $index_srams] != 2} {
  error "macros: found [dict size $banks] partitions and [llength $index_srams] index SRAMs"
}

# The west banks' pin edge sits on a multiple of 0.048 um, so that an M5
# track lies 0.036 um inside each pin, as it does on the east side. At the
# core's edge the M5 track met the pins flush with the partition's edge, and
# the detailed route left about 680 spacing faults and shorts on M4 and M6
# along the west pin edges.
set west_x [expr {[snap_up [expr {$margin + $bank_width}] 0.048] - $bank_width}]
dict for {bank inst} $banks {
  set half [expr {$bank / $rows}]
  set pair [expr {$bank % $rows}]
  set y [lindex $row_y [expr {$rows - 1 - $pair}]]
  if {$half == 0} {
    set x [expr {$die_width - $margin - $bank_width}]
    set orient R0
  } else {
    set x $west_x
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: bank %d (pair %d, half %d) at %.3f %.3f %s" $bank $pair $half $x $y $orient]
}

# Index SRAMs
# The two index buffers stand in the north cluster either side of the
# spine's centre line, with their pins facing each other across a channel
# for the logic that writes and reads them. The west one is MY, as the pins
# lie on the master's west edge. Places are on the 0.432 um grid that the
# sites and M5 tracks share, and heights on 2.16 um steps, so the M4 pins
# meet the tracks.
set sram_width 8.36
set sram_height 42.0
set sram_channel 24.192
set sram_top_gap 120.0
set centre [expr {$die_width / 2}]
set sram_y [snap_down [expr {$die_height - $sram_top_gap - $sram_height}] 2.16]
set west_x [snap_down [expr {$centre - $sram_channel / 2 - $sram_width}] 0.432]
set east_x [snap_up [expr {$centre + $sram_channel / 2}] 0.432]
set named [lmap inst $index_srams {list [$inst getName] $inst}]
foreach item [lsort -dictionary -index 0 $named] x [list $west_x $east_x] orient {MY R0} {
  set inst [lindex $item 1]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $sram_y $orient]
}
