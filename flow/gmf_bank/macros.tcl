# SRAM placement

# The SRAMs stand in five columns, set 0 at the bottom and each further set
# above it: ten SRAMs two high in a two-set bank, twenty four high in a
# four-set bank. From the spine edge
# eastwards: the check column (R0, pins west to the logic strip), data column
# 0 (MY, pins east), channel 1, data column 1 (R0), data column 2 (MY),
# channel 2, data column 3 (R0). Each channel takes the pin edges of two data
# columns and holds their raw data registers. Columns without pins between
# them stand back to back with a gap that only the halo fills.
#
# The read data pins sit in the lowest 37 um of an SRAM. Each even set is
# flipped upside down (MX, or R180 in an MY column), so that the read data of
# each pair of sets meet between them, where the set select and the raw data
# register of each bit sit. That cut the global route's wire by a tenth and
# the share of crowded area from 13% to about 10%. A pair of sets takes one
# 172.8 um step of the height.
set block [ord::get_db_block]

# Snap to the 0.432 um grid, which both the 0.054 um sites and the 0.048 um
# M5 tracks divide. An upright SRAM stands at a multiple of 2.16 um and a
# flipped one 1.08 um lower, which keeps both on the rows and puts their M4
# pins on the M4 tracks.
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Find the SRAMs
set data_sram {}
set check_sram {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    fakeram_256x128 {
      lappend data_sram $inst
    }
    fakeram_256x64 {
      lappend check_sram $inst
    }
  }
}
set sets [llength $check_sram]
if {($sets != 2 && $sets != 4) || [llength $data_sram] != 4 * $sets} {
  error "macros: found [llength $data_sram] data and [llength $check_sram] check SRAMs"
}

# Order the check SRAMs by the set number in their names
proc set_number {inst} {
  if {![regexp {set([0-9]+)_} [$inst getName] -> number]} {
    error "macros: no set number in [$inst getName]"
  }
  return $number
}
set check_sram [lmap item [lsort -integer -index 0 [lmap inst $check_sram {list [set_number $inst] $inst}]] {lindex $item 1}]
proc by_name {insts} {
  set named [lmap inst $insts {list [$inst getName] $inst}]
  lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}
}
set data_sram [by_name $data_sram]

# Tell the sets apart by their enable, and pair the data SRAMs into columns
# by their shared write data
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}
set set_enables [lmap inst $check_sram {pin_net $inst ce_in}]
set columns {}
foreach inst $data_sram {
  dict lappend columns [pin_net $inst {wd_in[0]}] $inst
}
if {[dict size $columns] != 4} {
  error "macros: the data SRAMs form [dict size $columns] columns"
}

# Stack each column in set order
proc stack_order {column enables} {
  set stack {}
  foreach enable $enables {
    foreach inst $column {
      if {[pin_net $inst ce_in] eq $enable} {
        lappend stack $inst
      }
    }
  }
  if {[llength $stack] != [llength $enables]} {
    error "macros: a column holds [llength $stack] SRAMs of [llength $enables] sets"
  }
  return $stack
}

# Place columns from the east edge inwards
set sram_width 16.72
set grid 0.432
set channel 12.96
set back_gap 1.728
set flipped_y 1.08
set upright_y 86.40
set x [snap_down [expr {$die_width - $sram_width}] $grid]
set plan {}
set data_columns [dict values $columns]
foreach column {3 2 1 0} orient {R0 MY R0 MY} space [list $channel $back_gap $channel $back_gap] {
  lappend plan [list [stack_order [lindex $data_columns $column] $set_enables] $x $orient $flipped_y $upright_y]
  set x [snap_down [expr {$x - $space - $sram_width}] $grid]
}

# Centre the check column on the die, with its upper SRAM level with set 1
set check_y [expr {1.08 + [snap_down [expr {$upright_y - 42.0 - 1.08}] 2.16]}]
lappend plan [list [stack_order $check_sram $set_enables] $x R0 $check_y $upright_y]
set logic_strip $x
puts [format "macros: logic strip %.3f um, channels %.3f um" $logic_strip $channel]

# Place each stack, even sets flipped
set pair_step 172.8
foreach item $plan {
  lassign $item stack column_x orient low high
  set flipped [dict get {R0 MX MY R180} $orient]
  set index 0
  foreach inst $stack {
    set step [expr {($index / 2) * $pair_step}]
    if {$index % 2} {
      set orientation $orient
      set y [expr {$high + $step}]
    } else {
      set orientation $flipped
      set y [expr {$low + $step}]
    }
    incr index
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $column_x $y $orientation]
  }
}
