# Synthesis of one level

# Take the words of the call
array set option {-threads 4 -macros {} -extra_libs {} -report {} -stages {} -defines {}}
foreach {key value} $argv {
  set option($key) $value
}
foreach key {-top -sdc -out -rtl} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key is missing"
  }
}
set top $option(-top)
set report_dir $option(-report)
if {$report_dir eq ""} {
  set report_dir [file dirname $option(-out)]
}
set stages_dir $option(-stages)
if {$stages_dir eq ""} {
  set stages_dir [file rootname $option(-out)]_stages
}
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
puts "synth: $top from [llength $option(-rtl)] files"

# Read the cells, LVT first so that flops and clock buffers are LVT
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macros last, because the first library sets the time unit
foreach macro $option(-macros) {
  read_liberty $lib_dir/$macro.lib
}
foreach view $option(-extra_libs) {
  read_liberty $view
}

# Read the layers and cells for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# Bar cells that layout or scan can't take
# The platform bars the fractional drives to ease congestion. DFFHQx4 has no
# scan twin, scan flops come from the flow, and the negative-edge and latch
# cells have no use here. The set-reset flop stays free for the reset
# synchronisers, whose asynchronous clear has no other cell. Flops are kept
# to LVT, the first flavour, so that their clock-to-output stays short.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Keep registers as written for the equivalence check and the scan count
set_thread_count $option(-threads)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its constraints
# Each define is NAME=VALUE, as the product's design file gives it.
set define_words {}
foreach define $option(-defines) {
  lappend define_words -define $define
}
read_rtl -top $top {*}$define_words {*}$option(-rtl)
link_design $top
read_sdc -read_dir /opt/signoff $option(-sdc)

# Build, with the inner stages that guide the equivalence check
file delete -force $stages_dir
synthesize -removed $report_dir/synth_removed.txt -stages $stages_dir
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

# Count cells, flops and the SLVT share
set total 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fakeram* $name]} {
    continue
  }
  incr total
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set counts [format "cells %d flops %d slvt %d (%.1f%%)" $total $flops $slvt $share]
puts "synth: $counts"
set channel [open $report_dir/synth_counts.txt w]
puts $channel $counts
close $channel

write_netlist $option(-out)
