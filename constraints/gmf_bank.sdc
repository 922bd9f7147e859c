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
set request [get_ports {req_rd_valid req_rd_row[*]}]
set write [get_ports {req_wr_valid req_wr_row[*] req_wr_data[*] req_wr_inject[*]}]
set response [get_ports {rsp_data[*] rsp_corrected rsp_uncorrectable}]
set write_return [get_ports {rsp_wr_done rsp_wr_wait}]
set reset [get_ports rst]
set scan_enable [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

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

# Shift budgets
# Every port but the clock has 2 ns outside the partition at 5 ns.
if {$mode eq "shift"} {
  set inputs [list {*}$request {*}$write {*}$reset {*}$scan_inputs]
  set outputs [list {*}$response {*}$write_return {*}$scan_outputs]
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 2000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # Functional budgets
  # Budgets count from the mean clock arrival at the partition's registers. The
  # outside need is the far register's clock-to-output or setup time (60 and
  # 30 ps) plus 0.45 ps/um of buffered M4 to M7 wire at SS, all with the 5% late
  # derate. The inside needs about 100 ps (port buffer, up to 45 um of the logic
  # strip, setup or clock-to-output), and the rest of the 694 ps is split evenly.
  #
  #   group         far end                          distance  outside  budget
  #   request       request station, halfway north     305 um    207 ps  400 ps
  #   write         write station beside the row       150 um    134 ps  360 ps
  #   response      response station at mid height     285 um    166 ps  380 ps
  #   write return  write station beside the row       150 um    103 ps  350 ps
  #   reset         last reset stage beside the row    150 um    134 ps  360 ps
  #
  # The request distance is from row 3, whose station sits halfway between the
  # north cluster and the row, and the response distance is from row 3 to the
  # station at mid height. The scan ports take the write budgets.
  set_input_delay {*}$outside -max 400 $request
  set_input_delay {*}$outside -min 0 $request
  set_input_delay {*}$outside -max 360 $write
  set_input_delay {*}$outside -min 0 $write
  set_input_delay {*}$outside -max 360 $reset
  set_input_delay {*}$outside -min 0 $reset
  set_input_delay {*}$outside -max 360 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs

  set_output_delay {*}$outside -max 380 $response
  set_output_delay {*}$outside -min 0 $response
  set_output_delay {*}$outside -max 350 $write_return
  set_output_delay {*}$outside -min 0 $write_return
  set_output_delay {*}$outside -max 350 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # In the flow scan_en reaches every flop and clock gate at speed, which
  # leaves the inside 300 ps for its buffer tree.
  if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 260 $scan_enable
    set_input_delay {*}$outside -min 0 $scan_enable
  }
}
