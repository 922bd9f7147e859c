# foremast_gmf_eco: connect the change

source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
read_db $::env(FLOW_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set used {}

# Find the one instance whose name, read without escapes, matches
proc eco_instance {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Net on a pin, which must exist
proc eco_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Cell that drives a net, which must exist and match a master pattern
proc eco_driver {net pattern} {
  set driver [flow_net_driver $net]
  if {$driver eq "" || ![string match $pattern [[$driver getMaster] getName]]} {
    error "eco: [$net getName] is not driven by $pattern"
  }
  return $driver
}

# Move a pin to another net, and note both nets as changed
# The spares and their tie nets are dont_touch, which odb's edits respect:
# the mark comes off for the edit and goes back on after it.
proc eco_connect {inst pin net} {
  global changed
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set marked [lmap object $held {
    if {![$object isDoNotTouch]} continue
    $object setDoNotTouch 0
    set object
  }]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set changed [$net getName] 1
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Take the unused spare of a master nearest to a place, in DBU
# A gate is unused while its output is open, a flop while its D is tied.
proc eco_spare {master x y} {
  global used
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $used $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_L"} {
      continue
    }
    if {$master eq "SDFHx1"} {
      if {![string match spare_*_low* [[eco_net $inst D] getName]]} {
        continue
      }
    } else {
      set output [lindex [lmap term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set term
      }] 0]
      if {[$output getNet] ne "NULL"} {
        continue
      }
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare $master"
  }
  dict set used [$best getName] 1
  puts [format "eco: %s taken as %s, %.1f um from its place" [$best getName] $master [expr {$best_distance / double($::dbu)}]]
  return $best
}

# Mean place of a list of instances
proc eco_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Give a spare gate's output a new net
proc eco_output {inst pin} {
  global changed
  set net [odb::dbNet_create [ord::get_db_block] eco_[$inst getName]_$pin]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch 1
  dict set changed [$net getName] 1
  return $net
}

# ECC_INJECT: keep a mode written on the edge that took the old one
# The ingress's taken flag clears ECC_INJECT and masks the next beat one
# cycle after a beat took the pending mode. A spare flop marks an
# ECC_INJECT write for one cycle, and every functional reader of the taken
# flag reads taken and not marked instead: NAND2(taken, mark's QN) stands in
# for the flag's QN. The write enable is found at the register file's hold
# term, an AND of the taken flag's QN, the reset's inverse and the inverse of
# the enable.
set taken [eco_instance {u_ingress.ecc_inject_taken*}]
set taken_n [eco_net $taken QN]
set readers {}
foreach term [$taken_n getITerms] {
  if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "SI"} {
    continue
  }
  lappend readers [list [$term getInst] [[$term getMTerm] getName]]
}
set inject [eco_instance {u_reg_file.ecc_inject\[0\]*}]
set hold ""
foreach reader $readers {
  set gate [lindex $reader 0]
  set output [eco_net $gate Y]
  foreach term [$output getITerms] {
    set next_output [[$term getInst] findITerm Y]
    if {![$term isOutputSignal] && $next_output ne "NULL" && [$next_output getNet] eq [eco_net $inject D]} {
      set hold $gate
    }
  }
}
if {$hold eq "" || ![string match AND3* [[$hold getMaster] getName]]} {
  error "eco: no AND3 hold term of ECC_INJECT reads the taken flag"
}
set enable ""
foreach pin {A B C} {
  set net [eco_net $hold $pin]
  if {$net eq $taken_n} {
    continue
  }
  set driver [flow_net_driver $net]
  if {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
    lappend enable [eco_net $driver A]
  }
}
if {[llength $enable] != 1} {
  error "eco: [llength $enable] inverted inputs on the hold term [$hold getName]"
}
set enable [lindex $enable 0]
puts "eco: taken flag [$taken_n getName], [llength $readers] readers, ECC_INJECT write enable [$enable getName]"

set mark [eco_spare SDFHx1 {*}[eco_centre [list $hold $taken]]]
eco_connect $mark D $enable
set mark_n [eco_net $mark QN]
dict set changed [$mark_n getName] 1
set taken_inverter [eco_spare INVx1 {*}[eco_centre [list $taken]]]
eco_connect $taken_inverter A $taken_n
set taken_p [eco_output $taken_inverter Y]
set keep [eco_spare NAND2x1 {*}[eco_centre [concat [list $mark $taken] [lmap reader $readers {lindex $reader 0}]]]]
eco_connect $keep A $taken_p
eco_connect $keep B $mark_n
set cleared [eco_output $keep Y]
foreach reader $readers {
  eco_connect {*}$reader $cleared
}

# ID: version 1 to 2
# Bit 8 of the read value is the inverse of an AND whose inputs are the
# inverted selects of the registers with bit 8 set. Its ID input, the one
# whose fan-in holds the access address alone, is tied high. Bit 9 gets
# that inverted ID select by a spare NAND2 ahead of its own AND.
proc eco_read_and {bit} {
  set flop [eco_instance "u_reg_file.read_data\\\[$bit\\\]*"]
  set mux [eco_driver [eco_net $flop D] AO32*]
  set inverter [eco_driver [eco_net $mux A1] INV*]
  set gate [eco_driver [eco_net $inverter A] AND*]
  list $mux $inverter $gate
}

# Registers in a net's fan-in, up to a depth
proc eco_fanin_registers {net depth} {
  set driver [flow_net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    return [list [regsub {\\?\[[0-9]+\\?\].*|\$.*} [$driver getName] ""]]
  }
  if {$depth == 0} {
    return {}
  }
  set registers {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend registers {*}[eco_fanin_registers [$term getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $registers
}

lassign [eco_read_and 8] mux8 inverter8 gate8
set id_pin ""
foreach term [$gate8 getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  if {[eco_fanin_registers [$term getNet] 6] eq "u_reg_file.access_address"} {
    lappend id_pin [[$term getMTerm] getName]
  }
}
if {[llength $id_pin] != 1} {
  error "eco: [llength $id_pin] inputs of [$gate8 getName] hold the address alone"
}
set id_select_n [eco_net $gate8 $id_pin]
puts "eco: ID select (inverted) [$id_select_n getName] on [$gate8 getName]/$id_pin"
set high [eco_spare TIEHIx1 {*}[eco_centre [list $gate8]]]
eco_connect $gate8 $id_pin [eco_output $high H]

lassign [eco_read_and 9] mux9 inverter9 gate9
set select9 [eco_spare NAND2x1 {*}[eco_centre [list $gate9 $mux9]]]
eco_connect $select9 A [eco_net $gate9 Y]
eco_connect $select9 B $id_select_n
eco_connect $mux9 A1 [eco_output $select9 Y]

# Reset: dsp_ready, arr_valid and arr_link_up cleared as rst rises
# Each port's register clears only on the edge after rst rises. Its next
# state is ANDed with the inverse of the reset's middle stage, the value
# that rst takes on the next edge, which the stage's QN carries. A spare
# buffer beside the stage drives a wire to each register, with a spare
# buffer every 100 um, since the three lie 170 to 300 um from the stage.

# Carry a net from one instance towards another through spare buffers
proc eco_repeated {net from to} {
  global dbu
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int($length / 100.0)}]
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k) / ($count + 1)}]
    set buffer [eco_spare BUFx2 [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    eco_connect $buffer A $net
    set net [eco_output $buffer Y]
  }
  return $net
}

# Where the next state comes from an OA21, whose A inputs carry the
# dispatch port's path, the clear goes on its B input, the AND term of
# (A1 | A2) & B. Where an inverter drives the term, a NOR2 of the
# inverter's input and the middle stage takes its place, which keeps the
# term's own path to one gate. Elsewhere a NAND2 of the term and QN and an
# inverter do.
set middle [eco_instance {u_reset.reset_spine_middle$*}]
set middle_root [eco_spare BUFx4 {*}[eco_centre [list $middle]]]
eco_connect $middle_root A [eco_net $middle QN]
set middle_n [eco_output $middle_root Y]
puts "eco: reset middle stage [$middle getName], buffered by [$middle_root getName]"
foreach register {u_ingress.dsp_ready$* u_egress.arr_valid$* u_egress.arr_link_up$*} {
  set flop [eco_instance $register]
  set target [list $flop D]
  set driver [flow_net_driver [eco_net $flop D]]
  if {$driver ne "" && [string match OA21x* [[$driver getMaster] getName]]} {
    set target [list $driver B]
  }
  set place [eco_centre [list [lindex $target 0]]]
  set term [eco_net {*}$target]
  set term_driver [flow_net_driver $term]
  set clear_n [eco_repeated $middle_n $middle [lindex $target 0]]
  if {$term_driver ne "" && [string match INV* [[$term_driver getMaster] getName]]} {
    set inverter [eco_spare INVx1 {*}$place]
    eco_connect $inverter A $clear_n
    set clear [eco_spare NOR2x1 {*}$place]
    eco_connect $clear A [eco_net $term_driver A]
    eco_connect $clear B [eco_output $inverter Y]
  } else {
    set keep [eco_spare NAND2x1 {*}$place]
    eco_connect $keep A $term
    eco_connect $keep B $clear_n
    set clear [eco_spare INVx1 {*}$place]
    eco_connect $clear A [eco_output $keep Y]
  }
  eco_connect {*}$target [eco_output $clear Y]
  puts "eco: [$flop getName] cleared by the middle stage at [[lindex $target 0] getName]/[lindex $target 1] through [$clear getName]"
}

# Write the edited layout and the nets that changed
# A net that lost every reader keeps its driver alone, and its old wire
# goes with the reroute.
write_db $flow_dir/6_1_edit.odb
write_def $flow_dir/6_1_edit.def
set channel [open $flow_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $flow_dir/spares_taken.txt w]
puts $channel [join [lsort [dict keys $used]] \n]
close $channel
puts "eco: [dict size $used] spare cells used, [dict size $changed] nets changed"
