# foremast_gmf scan shift mode

# Clocks
# The tester shifts every chain at 200 MHz, and the two clocks stay
# asynchronous to each other as in the functional mode.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Test controls
# Hold scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# Hold the reset synchronisers transparent and the clock gates open
set_case_analysis 1 [get_ports test_mode]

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
# The last chain (40 at eight banks, 24 at four), the register port and its
# reset belong to reg_clk, and every other port to clk.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clock_chains "\[[expr {$register_chain - 1}]:0\]"
set register_inputs [get_ports "reg_rst_n reg_req reg_write reg_addr\[*\] reg_wdata\[*\] scan_in\[$register_chain\]"]
set register_outputs [get_ports "reg_ack reg_rdata\[*\] scan_out\[$register_chain\]"]
set clock_inputs [get_ports "rst_n scan_en test_mode dsp_valid dsp_addr\[*\] dsp_data\[*\] meta_valid meta_data\[*\] arr_credit wsd_ready scan_in$clock_chains"]
set clock_outputs [get_ports "dsp_ready meta_ready arr_valid arr_data\[*\] arr_mask arr_first arr_error arr_link_up wsd_valid wsd_data\[*\] scan_out$clock_chains"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

set_input_delay {*}$outside -max 2000 $clock_inputs
set_input_delay {*}$outside -min 0 $clock_inputs
set_output_delay {*}$outside -max 2000 $clock_outputs
set_output_delay {*}$outside -min 0 $clock_outputs

set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Register port crossing
# The request and acknowledge levels each pass a two-flop synchroniser, and
# the address, data and read data sit in hold registers that are stable
# before the synchronised level lets the other side read them. Each path is
# bounded to one clk period of the functional mode and has no hold check,
# because the clocks are asynchronous.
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
# Each reset is asserted asynchronously into its synchroniser in this mode
# too, and the tester holds it still through the shift, so each is bounded
# to one shift period and has no hold or removal check.
#
# Bound rst_n into its synchroniser
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# Bound reg_rst_n into its synchroniser and through its clear to reg_ack
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Drop the hold check of the asynchronous reg_rst_n
set_false_path -hold -from [get_ports reg_rst_n]
