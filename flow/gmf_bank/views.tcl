# gmf_bank views for the top

# Each timing view is written in a session with its corner alone, because a
# view written with several corners loaded takes the slow clock-to-output.
# The constraints are read without their input drivers, which a view would
# count into every arc.
source flow/common/setup.tcl
if {[llength $flow_corners] != 1} {
  error "views: load exactly one corner, not $flow_corners"
}
set corner $flow_corners
set stage $::env(FLOW_VIEW_STAGE)
set ::gmf_bank_view 1
if {$stage ni {2_floorplan 3_pdn 4_place}} {
  set ::clock_tree_built 1
}
flow_read_stage $stage
set views $::env(FLOW_VIEW_DIR)
file mkdir $views

# Time the layout
# The final layout is timed with its extracted parasitics, and the port
# budgets are read again against the clock arrivals that these give.
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
  read_sdc $::env(FLOW_SDC)
} elseif {$stage ne "2_floorplan"} {
  estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -library_name ${flow_level}_$corner -cell_name $flow_level $views/${flow_level}_$corner.lib
puts "views: ${flow_level}_$corner.lib from $stage"

# Write the abstract once, from the slow session
# Layers M1 to M6 are closed over the whole partition, so the top routes
# over it on M7 and reaches the pins from the spine edge alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$flow_level.lef
  puts "views: $flow_level.lef from $stage"
}
