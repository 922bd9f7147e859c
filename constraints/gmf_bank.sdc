# gmf_bank constraints

# The mode comes from FLOW_MODE: func, shift, or none for the flow, which
# times the functional clock with scan_en left free so that its buffer tree
# and the shift paths are built and repaired too.
set mode flow
if {[info exists ::FLOW_MODE]} {
  set mode $::FLOW_MODE
} elseif {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}

# Clock
if {$mode eq "shift"} {
  create_clock -name clk -period 5000 [get_ports clk]
} else {
  create_clock -name clk -period 714 [get_ports clk]
}
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port groups
set scan_enable [get_ports scan_en]

# Scan enable
if {$mode eq "func"} {
  # Hold scan shift off, so that only capture paths count.
  set_case_analysis 0 $scan_enable
} elseif {$mode eq "shift"} {
  # Hold scan shift on for the whole mode.
  set_case_analysis 1 $scan_enable
}

# Loads and drivers
set_load 8 [all_outputs]

# The timing views are written without drivers, because a driving cell on an
# input would be counted into every arc of the view.
if {![info exists ::gmf_bank_view] || !$::gmf_bank_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# Each group's minimum and maximum outside delay, in both modes, comes from
# the budget table, which doc/integration.rst derives from the spine's
# stations.
# The four-set partition, whose row ports have ten bits, has its own.
source constraints/gmf_bank_budgets.tcl
set partition gmf_bank
if {[llength [get_ports {req_rd_row[*]}]] == 10} {
  set partition gmf_bank_n4
}
dict for {group entry} [gmf_bank_budget_groups $mode $partition] {
  lassign $entry direction patterns minimum maximum
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $maximum $ports
    set_input_delay {*}$outside -min $minimum $ports
  } else {
    set_output_delay {*}$outside -max $maximum $ports
    set_output_delay {*}$outside -min $minimum $ports
  }
}

# In the flow scan_en reaches every flop and clock gate at speed, which
# leaves the inside 300 ps for its buffer tree.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 260 $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
}
