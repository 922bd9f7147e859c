# foremast_gmf repair on the routed layout

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/foremast_gmf/references.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/foremast_gmf/knots.tcl
source flow/foremast_gmf/port_buffers.tcl
source flow/foremast_gmf/hold_trim.tcl
set ::clock_tree_built 1
flow_read_stage 5_3_route
set_propagated_clock [all_clocks]

# Leave out the router's crosstalk cures
flow_hook_noise_cures_off


# Time the routed layout with its extracted wires
# The wires were extracted at the end of the detailed route, since an
# extraction here would drop the router's patches from this database. The
# port budgets are read again against the extracted clock arrivals.
read_spef $flow_dir/5_3_route.spef
read_sdc $::env(FLOW_SDC)
flow_report 5_4_eco_before

# Free the rows and repair slew, setup and hold at both corners
# Cells that stand keep their places, so that only the new buffers move.
set standing [flow_eco_open_rows]
repair_design

# Take the partitions' early delays shorter for hold
# Where the partition clock pins are held to a target, the target may ask
# a deeper early derate of the partitions' own arcs for the trim and the
# hold repairs below, so that the response lanes beside a copy, which take
# its data with almost no wire, keep that much more hold.
source constraints/gmf_bank_clock.tcl
set clock_target [gmf_bank_clock_target [flow_bank_master]]
set partitions [get_cells -filter "ref_name == [flow_bank_master]" *]
if {[dict exists $clock_target hold_derate]} {
  set_timing_derate -early [dict get $clock_target hold_derate] -cell_delay $partitions
}

# Take out the hold buffers that the extracted layout does not need
# The tree and global-route stages repair hold on estimates with margins,
# and on the routed top of release 1.0.1 (run rel9) most of their 19,500
# hold buffers stood on paths that kept several times their margin. Each
# path keeps the 8 ps that the repair below asks, the port inputs against
# the flat reference as there, and 2 ps more for the joined wire.
set clock_inputs [concat $::array_inputs $::descriptor_inputs $::dispatch_inputs]
set_input_delay {*}$::outside_early -min -8 $clock_inputs
flow_trim_hold_buffers 8 2
set_input_delay {*}$::outside_early -min 0 $clock_inputs
set standing [lmap inst $standing {
  if {[catch {$inst getName}]} {
    continue
  }
  set inst
}]

# Repair the paths inside the block to 20 ps first
# The reroute below took 6 ps from a partition's response path, and
# sign-off's extraction read it 5 ps later again (run top-signoff-5). The
# paths from and to the array, descriptor and dispatch ports are bound by
# their hold repair and stop the repair early, so their setup is set aside
# for this pass.
set port_inputs [concat $::array_inputs $::descriptor_inputs $::dispatch_inputs]
set port_outputs [concat $::array_outputs $::descriptor_outputs $::dispatch_outputs]
set_false_path -setup -from $port_inputs
set_false_path -setup -to $port_outputs
repair_timing -setup -skip_pin_swap -setup_margin 20
unset_path_exceptions -setup -from $port_inputs
unset_path_exceptions -setup -to $port_outputs

# Repair every path to 10 ps
# Hold keeps 8 ps below, since rerouting takes a little back.
repair_timing -setup -skip_pin_swap -setup_margin 10

# Repair the inputs' hold against the flat clock reference
# Flat timing takes the ports' reference at the mean clock arrival of every
# flop in the block, partitions included, which comes earlier than the
# spine's own. On the routed layout it read the dispatch and metadata
# inputs' hold 5.7 ps short at FF where this view read them 7.8 ps over
# (run top-flat-1). Their minimum delay is taken 8 ps early for the repair
# alone.
set_input_delay {*}$::outside_early -min -8 $clock_inputs
flow_hook_repair_hold 8
set_input_delay {*}$::outside_early -min 0 $clock_inputs

# Repair hold again against the block's own reference
# The repair above passes by an input that the flat reference leaves no
# room for, which then keeps sign-off's hold with 4 ps in hand.
flow_hook_repair_hold 4

# Give the partitions the SDC's early derate again
if {[dict exists $clock_target hold_derate]} {
  set_timing_derate -early 0.95 -cell_delay $partitions
}

# Buffer the ports again
# The repairs after placement rebuilt the logic at a few ports, the kept
# port nets notwithstanding, and took out their buffers.
puts "eco: [top_buffer_ports] port buffers put back"

# Legalise the new cells around those that stand and fill the rows again
flow_eco_close_rows $standing 1

# Route the data nets again from their guides
# An incremental detailed route around the resized cells and new buffers
# left 1,600 to 7,000 spacing faults, and a whole route takes half a minute.
# The clock nets keep their wires, so that the tree's skew stays as it was
# timed, which rerouting moved by up to 11 ps of hold.
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
flow_eco_route M7 $::flow_pin_access

# Count what the router left, and route its knots again where it left any
set violations [top_route_knots $flow_reports/5_4_eco_drc.rpt]

# Trim hold buffers and repair slew and capacitance on the extracted routes
# The routed layout is extracted, and on its wires:
# - Hold buffers come out of the port inputs' paths that they hold under
#   20 ps of setup, while 20 ps of hold stays. The tree and global-route
#   stages repaired these paths on estimates, and on the routed layout of
#   commit c348017 the dispatch and metadata inputs kept 33 to 42 ps of
#   hold at FF behind four to six hold buffers each, where 16 ps is asked
#   against the flat reference above, while their setup at SS read -7.2 to
#   +3 ps. The flat-reference repair then runs again for what this got
#   wrong. It asks the same 8 ps through the inputs' delay rather than by
#   its margin, since with a margin of 0 or more the repair also pads every
#   endpoint that meets hold narrowly, which put 371 buffers back on the
#   trimmed paths in a trial.
# - Each pin over its slew or capacitance limit is repaired. Repair
#   estimates the nets that it changes: a write bus net that it buffered in
#   the spine of commit 1cf80eb read 183 ps of slew by its placement, 168 ps
#   by its global route and 338 ps once routed and extracted, over the
#   320 ps limit at SS (sign-off read 326 ps, run rel5), as its route jogs
#   on M2 to M4 beside the partitions.
# Only the nets that these change are routed again, around the wires that
# stand: routing every data net again from its guides left 293 faults at
# the partitions' pin edges in a trial, where the first route had closed.
# Slew and capacitance are checked again after each route, for up to three
# rounds.
proc top_eco_electrical_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}
foreach round {1 2 3 4} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/5_4_eco_routed.spef
  read_spef $flow_dir/5_4_eco_routed.spef
  read_sdc $::env(FLOW_SDC)
  set over [top_eco_electrical_violators]
  puts "eco: round $round, $over pins over their slew or capacitance limit on the extracted routes"
  if {$round > 1 && !$over} {
    break
  }
  if {$round == 4} {
    error "eco: $over pins stay over their slew or capacitance limit after three rounds"
  }
  set standing [flow_eco_open_rows]
  if {$round == 1} {
    puts "eco: [top_trim_hold_buffers $clock_inputs 20 20] hold buffers taken out of the port inputs' paths"
    set standing [lmap inst $standing {
      if {[catch {$inst getName}]} {
        continue
      }
      set inst
    }]
    set_input_delay {*}$::outside_early -min -16 $clock_inputs
    repair_timing -hold -hold_margin -0.01
    set_input_delay {*}$::outside_early -min 0 $clock_inputs
  }
  if {$over} {
    repair_design
  }
  flow_eco_close_rows $standing 1
  if {$round == 1 || $over} {
    flow_eco_route M7 $::flow_pin_access
    set violations [top_route_knots $flow_reports/5_4_eco_drc.rpt]
  }
}

# Trade hold for setup on the port inputs that still miss
# On the derivative's top a dispatch input kept three hold buffers on a
# path that missed setup by 5.3 ps here and 1.5 ps in sign-off (run
# n4p-top-1). Where setup misses after the rounds, the hold buffers on the
# port input paths that miss come out while hold keeps 4 ps against the
# flat reference, 8 ps early as in the repair above, and their nets are
# routed again.
if {[sta::worst_slack_cmd max] < 0} {
  set standing [flow_eco_open_rows]
  set_input_delay {*}$::outside_early -min -8 $clock_inputs
  puts "eco: [top_trim_hold_buffers $clock_inputs 0 4] hold buffers taken out of port input paths that miss setup"
  set_input_delay {*}$::outside_early -min 0 $clock_inputs
  set standing [lmap inst $standing {
    if {[catch {$inst getName}]} {
      continue
    }
    set inst
  }]
  flow_eco_close_rows $standing 1
  flow_eco_route M7 $::flow_pin_access
  set violations [top_route_knots $flow_reports/5_4_eco_drc.rpt]
}
file delete $flow_dir/5_4_eco_routed.spef

flow_eco_write $violations
