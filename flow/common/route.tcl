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

# Count the violations in a report of the router
proc flow_route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
