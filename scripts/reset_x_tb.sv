// Reset X bench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = `GMF_TB_BANKS;
  localparam int SCAN_CHAINS = 4 * BANKS + 9;

  // Stop on a bank count that the bench does not model
  // Where warnings are not fatal, an elaboration $fatal is only a warning in
  // the Verilator build, so the missing module stops that build as well.
  if (BANKS != 4 && BANKS != 8) begin : unsupported_banks
    $fatal(1, "reset: GMF_TB_BANKS is %0d, only 4 and 8 are supported", BANKS);
    bench_takes_4_or_8_banks stop ();
  end

  localparam int CLK_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          dsp_ready;
  logic          meta_ready;
  logic          arr_valid;
  logic [1023:0] arr_data;
  logic          arr_mask;
  logic          arr_first;
  logic          arr_error;
  logic          arr_link_up;
  logic          wsd_valid;
  logic [63:0]   wsd_data;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Hold every input at a known idle value
  `GMF_TB_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dsp_valid(1'b0),
    .dsp_ready(dsp_ready),
    .dsp_addr('0),
    .dsp_data('0),
    .meta_valid(1'b0),
    .meta_ready(meta_ready),
    .meta_data('0),
    .arr_valid(arr_valid),
    .arr_data(arr_data),
    .arr_mask(arr_mask),
    .arr_first(arr_first),
    .arr_error(arr_error),
    .arr_credit(1'b0),
    .arr_link_up(arr_link_up),
    .wsd_valid(wsd_valid),
    .wsd_ready(1'b0),
    .wsd_data(wsd_data),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.357ns clk = ~clk;
  always #1.4285ns reg_clk = ~reg_clk;

  // The control outputs: every output but the data buses and scan_out
  wire [8:0] control = {dsp_ready, meta_ready, arr_valid, arr_mask, arr_first, arr_error,
                        arr_link_up, wsd_valid, reg_ack};
  string control_names [9] = '{"dsp_ready", "meta_ready", "arr_valid", "arr_mask", "arr_first",
                               "arr_error", "arr_link_up", "wsd_valid", "reg_ack"};

  int unknown_cycles [9];
  int first_unknown [9];
  int failures = 0;

  // Release each reset after its minimum length, on its own clock
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    $display("reset: rst_n released after %0d clk cycles", CLK_RESET_CYCLES);
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #0.1ns;
    reg_rst_n = 1'b1;
  end

  initial begin
    $display("reset: rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles, from an unknown state",
             CLK_RESET_CYCLES, REG_RESET_CYCLES);
    wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
    $display("reset: both released at %0t, watching the control outputs for %0d clk cycles", $realtime,
             WATCH_CYCLES);

    // Sample the control outputs in every cycle after the release
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < 9; index++) begin
        if ($isunknown(control[8 - index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
    end

    // Report each output
    for (int index = 0; index < 9; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("reset: pass  %s known in every cycle", control_names[index]);
      end else begin
        $display("reset: FAIL  %s unknown in %0d of %0d cycles, first %0d cycles after the release",
                 control_names[index], unknown_cycles[index], WATCH_CYCLES, first_unknown[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("reset: FAIL  %0d control outputs unknown after reset", failures);
    end else begin
      $display("reset: pass  no control output unknown after both resets");
    end
    $finish;
  end

endmodule
