# ECO procedures

# Read a routed stage and time it with its own extracted wires
# The constraints are read again, so that the port budgets follow the
# extracted clock arrivals.
proc flow_eco_read_extracted {stage spef} {
  set ::clock_tree_built 1
  flow_read_stage $stage
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
}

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
# route the changed nets on the guides. A padding of one or more sites keeps
# that room free beside each new cell, as the top's placement does for
# every cell: without it, a trial of the top's ECO (run dev-top-2) left
# three pins among the dense ingress cells that the router could not reach
# through any seed.
proc flow_eco_close_rows {standing {padding 0}} {
  foreach inst $standing {
    $inst setPlacementStatus LOCKED
  }
  if {$padding} {
    set locked [dict create]
    foreach inst $standing {
      dict set locked [$inst getName] 1
    }
    set new_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $locked [$inst getName]]} {
        lappend new_cells [$inst getName]
      }
    }
    if {[llength $new_cells]} {
      set_placement_padding -instances [get_cells $new_cells] -left $padding -right $padding
    }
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
# level's own pin access options, if any, reporting under the stage's name
proc flow_eco_route {top_layer {pin_access {}} {stage 5_4_eco}} {
  global flow_reports
  detailed_route -output_drc $flow_reports/${stage}_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $top_layer {*}$pin_access \
    -droute_end_iter 64 -or_seed 1 -verbose 1
}

# Check the antennas, write the stage's layout, and stop on any violation
# left
proc flow_eco_write {violations {stage 5_4_eco}} {
  global flow_dir flow_reports
  set antennas [check_antennas -report_file $flow_reports/${stage}_antenna.rpt]
  puts "eco: $violations router violations, $antennas antenna violations"
  flow_report $stage
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
  if {$violations || $antennas} {
    error "eco: the layout is written, but $violations router and $antennas antenna violations are left"
  }
}

# Take out the hold buffers that the routed layout does not need
# Hold is repaired at the tree and global-route stages on estimated wires
# and clock arrivals, with margins for the extraction to come, and a buffer
# put in there may stand on a path that the extracted layout holds anyway.
# Each hold buffer (hold<N>) is taken out if the worst hold slack through
# its output, less its own delay and an allowance for the joined wire,
# stays at keep or more. The buffers with the most to spare go first, and
# the timer reads the slack again before each removal, so a buffer ahead of
# a fork answers for every endpoint behind it, and the second buffer of a
# chain for the first one taken. Ports' nets are kept. Needs the extracted
# parasitics. Returns the number of buffers taken out.
proc flow_trim_hold_buffers {keep allowance} {
  proc hold_surplus {name} {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    return [expr {[get_property $output slack_min] - $delay}]
  }
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set ports 0
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$term getNet] getBTerms]]} {
        set ports 1
      }
    }
    if {!$ports} {
      lappend ranked [list $name [hold_surplus $name]]
    }
  }
  set taken 0
  foreach item [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $item 0]
    if {[hold_surplus $name] - $allowance < $keep} {
      continue
    }
    # remove_buffers with no instance takes every buffer out, so it is
    # called with one name that resolved above
    remove_buffers $name
    if {[llength [get_cells -quiet $name]]} {
      error "hold trim: $name was not taken out"
    }
    incr taken
  }
  puts "eco: $taken of [llength $ranked] hold buffers taken out, each leaving $keep ps of hold with $allowance ps for its wire"
  return $taken
}
