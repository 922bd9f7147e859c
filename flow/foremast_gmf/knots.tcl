# Route knots

# List the corners of each fault box in a router report, which pads the
# numbers with spaces: ( 253.6260, 37.3830 ) - ( 253.6260, 37.3830 )
proc route_fault_boxes {text} {
  set boxes [regexp -all -inline {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $text]
  if {[llength $boxes] == 0 && [regexp {bbox} $text]} {
    error "route: no fault box could be read from the router's report"
  }
  return $boxes
}

# List the cells within 2 um of each fault in a router report, once each
proc route_fault_neighbours {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach {match x0 y0 x1 y1} [route_fault_boxes $text] {
    set west [expr {($x0 - 2) * $dbu}]
    set south [expr {($y0 - 2) * $dbu}]
    set east [expr {($x1 + 2) * $dbu}]
    set north [expr {($y1 + 2) * $dbu}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $west || [$box xMin] > $east || [$box yMax] < $south || [$box yMin] > $north} {
        continue
      }
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# Count the faults in a report of the router and, where there are any, route
# the nets round them again: every net of a cell within 2 um of a fault
# loses its wires, and another call routes them anew with another seed, up
# to three times. The router alone kept a lone M1 corner fault between dense
# ingress cells through 40 rounds. Returns the faults that are left.
proc top_route_knots {report} {
  set violations [flow_route_violations $report]
  foreach seed {2 3 4} {
    if {!$violations} {
      break
    }
    puts "route: $violations router violations left, routing the nets round them with seed $seed"

    # Collect the nets round each fault
    set nets {}
    foreach inst [route_fault_neighbours $report] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }

    # Route them anew
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report \
      -bottom_routing_layer M1 -top_routing_layer M7 {*}$::flow_pin_access \
      -droute_end_iter 64 -or_seed $seed -verbose 1
    set violations [flow_route_violations $report]
  }

  # Move apart the cells round a fault that no seed cleared
  # Such a pin is closed in by its neighbours, as three pins among the dense
  # hold buffers of the derivative's dispatch input register were (run
  # n4-top-1). The cells within 2 um of each fault take a site of padding on
  # each side and are legalised again, and their nets are routed anew.
  if {$violations} {
    puts "route: $violations router violations left, moving the cells round them apart"
    set cells {}
    set nets {}
    foreach inst [route_fault_neighbours $report] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }

      # Pad the buffers that repair added, whose plain names the timer
      # takes as they are; the registers among them stay as placed
      if {[regexp {^[A-Za-z_]+[0-9]+$} [$inst getName]]} {
        dict set cells [$inst getName] 1
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {![dict size $cells]} {
      return $violations
    }
    remove_fillers
    global_route -start_incremental
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 1 -right 1
    detailed_placement
    check_placement -verbose
    flow_fill_rows
    global_route -end_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report \
      -bottom_routing_layer M1 -top_routing_layer M7 {*}$::flow_pin_access \
      -droute_end_iter 64 -or_seed 5 -verbose 1
    set violations [flow_route_violations $report]
  }
  return $violations
}
