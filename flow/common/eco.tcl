# ECO procedures

# Free the rows of a routed layout for a repair
# The fillers come out and the global route turns incremental. Returns the
# cells placed so far, which keep their places while new ones are legalised.
proc flow_eco_open_rows {} {
  remove_fillers
  set standing [lmap inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set inst
  }]
  global_route -start_incremental
  return $standing
}

# Legalise the new cells around those that stand, fill the rows again and
# route the changed nets on the guides
proc flow_eco_close_rows {standing} {
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  flow_fill_rows
  global_route -end_incremental
}

# Route on the tracks with the route stage's seed and rounds, and with the
# level's own pin access options, if any
proc flow_eco_route {top_layer {pin_access {}}} {
  global flow_reports
  detailed_route -output_drc $flow_reports/5_4_eco_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $top_layer {*}$pin_access \
    -droute_end_iter 64 -or_seed 1 -verbose 1
}

# Check the antennas, write the layout, and stop on any violation left
proc flow_eco_write {violations} {
  global flow_dir flow_reports
  set antennas [check_antennas -report_file $flow_reports/5_4_eco_antenna.rpt]
  puts "eco: $violations router violations, $antennas antenna violations"
  flow_report 5_4_eco
  write_db $flow_dir/5_4_eco.odb
  write_def $flow_dir/5_4_eco.def
  if {$violations || $antennas} {
    error "eco: the layout is written, but $violations router and $antennas antenna violations are left"
  }
}
