# Slack of a level's layout at one corner

# Read the layout named by CHECK_DEF at the corner of FLOW_CORNERS
# The cells, the kit's SRAMs and the partition's views are those of that
# corner, as in the flow.
set flow_level $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNERS)
set label "$flow_level $corner"
if {[llength $corner] != 1} {
  error "slack: time exactly one corner, not $corner"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(FLOW_BLOCK_LEFS) {
  read_lef $view
}
foreach view $::env(FLOW_BLOCK_LIBS) {
  read_liberty [string map [list CORNER $corner] $view]
}
read_def $::env(CHECK_DEF)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
puts "slack: $label, $::env(CHECK_DEF)"

# Read the parasitics, or extract them from the routed wires
# The layout is timed with a propagated clock, as the finish stage times
# it, so it must hold its clock tree.
set ::clock_tree_built 1
set spef $::env(CHECK_SPEF)
if {$spef ne ""} {
  read_spef $spef
  puts "slack: parasitics from $spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "slack: parasitics extracted from the layout"
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Judge setup and hold
# An endpoint count of zero would pass on nothing timed, so it fails.
set endpoints [llength [sta::endpoints]]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figure [format "setup wns %.1f ps, hold wns %.1f ps, %d endpoints" $setup $hold $endpoints]
if {$endpoints == 0 || $setup < 0 || $hold < 0} {
  puts "slack: FAIL  $label ($figure)"
  exit 1
}
puts "slack: pass  $label ($figure)"
