# Route knots

# Count the faults in a report of the router and, where there are any, route
# the nets round them again: every net of a cell within 2 um of a fault
# loses its wires, and another call routes them anew with another seed, up
# to three times. The router alone kept a lone M1 corner fault between dense
# ingress cells through 40 rounds. Returns the faults that are left.
proc top_route_knots {report} {
  set violations [flow_route_violations $report]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach seed {2 3 4} {
    if {!$violations} {
      break
    }
    puts "route: $violations router violations left, routing the nets round them with seed $seed"
    set channel [open $report]
    set text [read $channel]
    close $channel

    # Collect the nets round each fault
    set nets {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
      set west [expr {($x0 - 2) * $dbu}]
      set south [expr {($y0 - 2) * $dbu}]
      set east [expr {($x1 + 2) * $dbu}]
      set north [expr {($y1 + 2) * $dbu}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $west || [$box xMin] > $east || [$box yMax] < $south || [$box yMin] > $north} {
          continue
        }
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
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
  return $violations
}
