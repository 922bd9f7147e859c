# Hand-off views of a routed level

source flow/common/setup.tcl
source flow/common/route.tcl
set task $::env(HANDOFF_TASK)
if {$task ni {layout extract corner mode}} {
  error "handoff: no task $task"
}
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir
if {[llength $flow_corners] != 1} {
  error "handoff: load exactly one corner, not $flow_corners"
}
set name $flow_level
set corner $flow_corners
set ::clock_tree_built 1
read_db $flow_dir/6_final.odb

# Write the abstract and the netlist
# Layers are closed over the whole level, as in the partition's own view.
if {$task eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$name.lef
  puts "handoff: $name.lef"
  write_verilog -remove_cells [flow_masters {^(TAPCELL|DECAP|FILLER)}] $handoff_dir/$name.v
  puts "handoff: $name.v"
}

# Extract the routed layout at this corner
if {$task eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_dir/${name}_$corner.spef
  puts "handoff: ${name}_$corner.spef extracted"
}

# Read the parasitics of this corner
if {$task in {corner mode}} {
  read_spef $handoff_dir/${name}_$corner.spef
}

# Write the timing view of this corner
# The constraints are read without their input drivers, which the view
# would count into every arc.
if {$task eq "corner"} {
  set channel [open $::env(HANDOFF_SDC)]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "handoff: $::env(HANDOFF_SDC) sets a driving cell in a form that cannot be left out"
  }
  set view_sdc $work_dir/${name}_${corner}_view.sdc
  set channel [open $view_sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name $::env(FLOW_TOP) $handoff_dir/${name}_$corner.lib
  puts "handoff: ${name}_$corner.lib"
}

# Write the constraints of one mode
# The port budgets are resolved against this layout's clock arrivals at SS,
# so the written file needs none of the project's procedures.
if {$task eq "mode"} {
  foreach macro $::env(HANDOFF_FLAT_MACROS) {
    read_liberty $lib_dir/$macro.lib
  }
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff_dir/${name}_$::env(FLOW_MODE).sdc
  puts "handoff: ${name}_$::env(FLOW_MODE).sdc"
}
