# foremast_gmf_eco: route the changed nets around held wires

# The router moves wires of untouched nets to make way, clock trunks too,
# whatever their wire type or dont_touch. In this scratch session every
# other net's wires are made special wires, which the router never moves,
# and only the changed nets are routed. Their wiring is then spliced into
# the edited layout. The session starts from the DEF, since one started
# from the database stopped the router.
source flow/common/setup.tcl
source flow/common/route.tcl
read_def $flow_dir/6_1_edit.def
set block [ord::get_db_block]

set channel [open $flow_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# Hold every other wire as special wiring, and clear the changed nets
set held 0
set held_names {}
set shapes 0
set cleared 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_names [$net getName]
  incr held
}
puts "eco: $held nets held with $shapes shapes, $cleared changed nets cleared of their wires"
if {$cleared == 0} {
  error "eco: no changed net had a wire"
}

# Route the changed nets
flow_routing_layers
global_route
detailed_route -output_drc $flow_reports/6_2_route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M7 {*}$::flow_pin_access \
  -droute_end_iter 64 -or_seed 1 -verbose 1 -skip_antennas
set violations [flow_route_violations $flow_reports/6_2_route_drc.rpt]
puts "eco: $violations router violations on the changed nets"

# Write the changed nets' wiring alone
# The held nets lose their special wires here, since some of the router's
# patches among them have an odd width, which DEF does not take.
foreach name $held_names {
  set net [$block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $flow_dir/6_2_route.def
if {$violations} {
  error "eco: $violations router violations are left"
}
