// Scan shift bench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = `GMF_TB_BANKS;

  // Stop on a bank count that the bench does not model
  // Where warnings are not fatal, an elaboration $fatal is only a warning in
  // the Verilator build, so the missing module stops that build as well.
  if (BANKS != 4 && BANKS != 8) begin : unsupported_banks
    $fatal(1, "scan: GMF_TB_BANKS is %0d, only 4 and 8 are supported", BANKS);
    bench_takes_4_or_8_banks stop ();
  end

  // Four chains in each partition and nine in the spine
  localparam int CHAINS = 4 * BANKS + 9;
  localparam int LONGEST = 4096;
  localparam realtime HALF_PERIOD = 2.5ns;

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [31:0]         chain_table [CHAINS];
  logic [2*LONGEST:0]  sent [CHAINS];
  int                  length [CHAINS];
  bit                  inverts [CHAINS];
  int                  cycles;
  int                  failures;
  int                  mismatches [CHAINS];
  int                  first_mismatch [CHAINS];
  string               table_file;

  // Hold the functional inputs idle and both resets released
  `GMF_TB_DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .dsp_valid(1'b0),
    .dsp_ready(),
    .dsp_addr('0),
    .dsp_data('0),
    .meta_valid(1'b0),
    .meta_ready(),
    .meta_data('0),
    .arr_valid(),
    .arr_data(),
    .arr_mask(),
    .arr_first(),
    .arr_error(),
    .arr_credit(1'b0),
    .arr_link_up(),
    .wsd_valid(),
    .wsd_ready(1'b0),
    .wsd_data(),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    // Read the traced length and inversion of each chain
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    $readmemh(table_file, chain_table);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain] < 2) begin
        $fatal(1, "scan: chain %0d has no length in %s", chain, table_file);
      end
      length[chain] = chain_table[chain] >> 1;
      inverts[chain] = chain_table[chain][0];
      if (length[chain] > LONGEST) begin
        $fatal(1, "scan: chain %0d is longer than %0d", chain, LONGEST);
      end
      cycles = (2 * length[chain] > cycles) ? 2 * length[chain] : cycles;
    end
    $display("scan: shifting %0d cycles at 200 MHz with scan_en and test_mode high", cycles);

    // Shift a random pattern into every chain and compare what leaves it
    failures = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      reg_clk = 1'b0;
      check_outputs(cycle);
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan: pass  chain %0d, %0d flops, %s", chain, length[chain],
                 inverts[chain] ? "inverting" : "not inverting");
      end else begin
        $display("scan: FAIL  chain %0d, %0d flops: %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], mismatches[chain], cycles, first_mismatch[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan: FAIL  %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan: pass  all %0d chains shift with their traced length and inversion", CHAINS);
    end
    $finish;
  end

  // Compare the scan outputs after one shift edge
  // A chain of length L shows after edge n the bit sent before edge
  // n - L + 1, and before that only the unknown start state.
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int sent_cycle = cycle - length[chain] + 1;
      logic expected;
      logic observed;
      observed = scan_out[chain];
      if (sent_cycle < 0) begin
        expected = 1'bx;
      end else begin
        expected = sent[chain][sent_cycle] ^ inverts[chain];
      end
      if (observed !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
    end
  endtask

endmodule
