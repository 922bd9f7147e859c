# Fill and route procedures

# Return the names of the library masters that match a pattern
proc flow_masters {pattern} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Fill every gap in the rows ahead of detailed routing
# Decaps go in first, so the router sees their metal, and fillers take the
# gaps that no decap fits. Each gap takes the flavour of its neighbours.
proc flow_fill_rows {} {
  filler_placement [flow_masters {^(DECAPx(1|2|4|6|10)|FILLER|FILLERxp5)_ASAP7_75t_}]
  global_connect
}

# Pin access of the cells
# The router reached some M1 pins by a V1 beside the pin and an M1 stub back
# over it. Where the stub crosses the end of a pin's arm, the M1 then
# covers the cell's own V0 on all four sides, which breaks V0.M1.AUX.3 (a
# V0 must be as wide as the M1 across it): run closure-2 had 4 such V0s in
# the top, at AO21x1 A1, OR2x2 B and AOI21x1 A2, and a partition built with
# the wider write budgets had one. With every V1 held inside its M1 pin,
# the router adds no M1 over a pin, and the cells' V0s stay as drawn.
set ::flow_pin_access {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}

# Count the violations in a report of the router
proc flow_route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
