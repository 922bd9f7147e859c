# foremast_gmf functional mode

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name reg_clk -period 2857 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Test controls
# The layout flow runs with FLOW_MODE set to flow, and then leaves scan_en
# free and times it at speed, so that its buffer tree is built and the shift
# paths get their hold repaired in the same pass.
set flow_mode [expr {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) eq "flow"}]
if {!$flow_mode} {
  # Hold scan shift off
  set_case_analysis 0 [get_ports scan_en]
}
# Hold the reset and clock-gate bypasses off
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The index SRAMs have a typical view only, so their own delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# The partitions' SRAMs take the same derate wherever they are loaded: in
# flat timing, which links the partitions' netlists, and in the hand-off
# constraints. A session with the partitions' abstracts has none of them.
set bank_srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $bank_srams] > 0} {
  set_timing_derate -early 0.90 -cell_delay $bank_srams
  set_timing_derate -late 1.10 -cell_delay $bank_srams
}

# Port groups
set array_inputs [get_ports arr_credit]
set array_outputs [get_ports {arr_valid arr_data[*] arr_mask arr_first arr_error arr_link_up}]
set descriptor_inputs [get_ports wsd_ready]
set descriptor_outputs [get_ports {wsd_valid wsd_data[*]}]
set dispatch_inputs [get_ports {dsp_valid dsp_addr[*] dsp_data[*] meta_valid meta_data[*]}]
set dispatch_outputs [get_ports {dsp_ready meta_ready}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# The last chain (40 at eight banks, 24 at four) belongs to reg_clk
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set scan_inputs [get_ports "scan_in\[[expr {$register_chain - 1}]:0\]"]
set scan_outputs [get_ports "scan_out\[[expr {$register_chain - 1}]:0\]"]
set register_scan_input [get_ports "scan_in\[$register_chain\]"]
set register_scan_output [get_ports "scan_out\[$register_chain\]"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# The flow times both corners in one session, where at_mean_arrival takes
# the one register nearest the mean at both, and its port paths read up to
# 9 ps apart from sign-off's, which times each corner alone. Once the tree
# is built, the flow's maxima count from the register nearest the slow
# corner's mean and its minima from the fast corner's.
set outside_late $outside
set outside_early $outside
if {$flow_mode && [info exists ::clock_tree_built] && $::clock_tree_built
    && [llength [info commands flow_mean_register]]} {
  set outside_late [list -clock clk -reference_pin [flow_mean_register clk SS]]
  set outside_early [list -clock clk -reference_pin [flow_mean_register clk FF]]
}

set_input_delay {*}$outside_late -max 250 $array_inputs
set_input_delay {*}$outside_early -min 0 $array_inputs
set_output_delay {*}$outside_late -max 250 $array_outputs
set_output_delay {*}$outside_early -min 0 $array_outputs

set_input_delay {*}$outside_late -max 320 $descriptor_inputs
set_input_delay {*}$outside_early -min 0 $descriptor_inputs
set_output_delay {*}$outside_late -max 320 $descriptor_outputs
set_output_delay {*}$outside_early -min 0 $descriptor_outputs

set_input_delay {*}$outside_late -max 360 $dispatch_inputs
set_input_delay {*}$outside_early -min 0 $dispatch_inputs
set_output_delay {*}$outside_late -max 360 $dispatch_outputs
set_output_delay {*}$outside_early -min 0 $dispatch_outputs

set_input_delay {*}$register_outside -max 1400 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 1400 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# The scan ports carry nothing while scan_en is low, so they take a token
# 1 ps of outside time here and are timed only so that every port stays
# constrained. A zero -max reads as no budget at all. The shift mode holds
# them to their budgets. The last chain belongs to reg_clk.
set_input_delay {*}$outside_late -max 1 $scan_inputs
set_input_delay {*}$outside_early -min 0 $scan_inputs
set_output_delay {*}$outside_late -max 1 $scan_outputs
set_output_delay {*}$outside_early -min 0 $scan_outputs
set_input_delay {*}$register_outside -max 1 $register_scan_input
set_input_delay {*}$register_outside -min 0 $register_scan_input
set_output_delay {*}$register_outside -max 1 $register_scan_output
set_output_delay {*}$register_outside -min 0 $register_scan_output

# In the flow scan_en is timed for hold alone, because it settles over
# several shift cycles and the shift mode bounds its setup.
if {$flow_mode} {
  set_input_delay {*}$outside_late -max 0 [get_ports scan_en]
  set_input_delay {*}$outside_early -min 0 [get_ports scan_en]
  # Drop the setup check of scan_en in the flow
  set_false_path -setup -from [get_ports scan_en]
}

# Register port crossing
# The request and acknowledge levels each pass a two-flop synchroniser, and
# the address, data and read data sit in hold registers that are stable
# before the synchronised level lets the other side read them. Each path is
# bounded to one clk period and has no hold check, because the clocks are
# asynchronous.
set request_sync [get_cells u_reg_file.u_request_sync.first_stage*]
set acknowledge_sync [get_cells u_reg_frontend.u_acknowledge_sync.first_stage*]
set request_hold [get_cells u_reg_frontend.hold_*]
set read_hold [get_cells u_reg_file.read_data*]

# Bound the request level into its synchroniser
set_max_delay 714 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# Drop the hold check of the request level
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# Bound the held direction, address and data into the clk side
set_max_delay 714 -ignore_clock_latency -from $request_hold -to [get_clocks clk]
# Drop the hold check of the held request
set_false_path -hold -from $request_hold -to [get_clocks clk]
# Bound the acknowledge level into its synchroniser
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# Drop the hold check of the acknowledge level
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
# Bound the held read data into the reg_clk side
set_max_delay 714 -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
# Drop the hold check of the held read data
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]

# Reset inputs
# Each reset is asserted asynchronously into its synchroniser, which releases
# it on its own clock, so each is bounded to one period of its clock. The
# reg_rst_n bound also covers its way through the synchroniser's clear to
# reg_ack, which falls at once with the reset.
#
# Bound rst_n into its synchroniser
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n into its synchroniser and through its clear to reg_ack
set_max_delay 2857 -ignore_clock_latency -from [get_ports reg_rst_n]
# Drop the hold check of the asynchronous reg_rst_n
set_false_path -hold -from [get_ports reg_rst_n]
