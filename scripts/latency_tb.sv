// Netlist read latency bench

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = `GMF_TB_BANKS;
  localparam int PAIRS = BANKS / 2;
  localparam int SCAN_CHAINS = 4 * BANKS + 9;

  // Stop on a bank count that the bench does not model
  // Where warnings are not fatal, an elaboration $fatal is only a warning in
  // the Verilator build, so the missing module stops that build as well.
  if (BANKS != 4 && BANKS != 8) begin : unsupported_banks
    $fatal(1, "latency: GMF_TB_BANKS is %0d, only 4 and 8 are supported", BANKS);
    bench_takes_4_or_8_banks stop ();
  end

  localparam int SLOTS = 8;
  localparam int LATENCY = 9;
  localparam int DEPTH = 200;
  localparam int HISTORY = 4096;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          dsp_valid = 1'b0;
  logic          dsp_ready;
  logic [11:0]   dsp_addr = '0;
  logic [511:0]  dsp_data = '0;
  logic          meta_valid = 1'b0;
  logic          meta_ready;
  logic [31:0]   meta_data = '0;
  logic          arr_valid;
  logic [1023:0] arr_data;
  logic          arr_mask;
  logic          arr_first;
  logic          arr_error;
  logic          arr_credit = 1'b0;
  logic          arr_link_up;
  logic          wsd_valid;
  logic [63:0]   wsd_data;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  `GMF_TB_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_addr(dsp_addr),
    .dsp_data(dsp_data),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .arr_valid(arr_valid),
    .arr_data(arr_data),
    .arr_mask(arr_mask),
    .arr_first(arr_first),
    .arr_error(arr_error),
    .arr_credit(arr_credit),
    .arr_link_up(arr_link_up),
    .wsd_valid(wsd_valid),
    .wsd_ready(1'b1),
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

  // Probe the issue register
  // The netlist keeps the gather's issue flops under their RTL names, each
  // with only an inverted output. The pair and row of each read follow from
  // the gather order rather than from their flops, whose widths differ with
  // the bank count.
  wire issue_valid_qn = dut.\u_scheduler.u_gather.issue_valid$_DFF_P_ .QN;
  wire issue_read_qn = dut.\u_scheduler.u_gather.issue_read$_DFF_P_ .QN;

  // Both registers reset to 0, so their outputs after reset give their polarity.
  logic       valid_polarity;
  logic       read_polarity;

  always #0.357ns clk = ~clk;
  always #1.4285ns reg_clk = ~reg_clk;

  int         cycle = 0;
  bit         tracking = 1'b0;
  bit         issued [HISTORY];
  int         reads_issued = 0;
  int         beats_checked [BANKS];
  int         worst_latency [BANKS];
  int         failures = 0;
  int         data_beats = 0;

  // Row slice data that names its slot, chunk and half in every byte
  function automatic logic [511:0] slice_data(int slot, int chunk, int half);
    logic [511:0] data;
    for (int word = 0; word < 64; word++) begin
      data[8*word +: 8] = 8'(slot * 8 + chunk * 2 + half + word * 37);
    end
    return data;
  endfunction

  // Count cycles and watch the issue register and the array port
  // Each signal is read at the falling edge, where it holds the value loaded
  // at the rising edge that opened the cycle.
  always @(negedge clk) begin
    cycle++;
    if (tracking) begin
      issued[cycle % HISTORY] = (issue_valid_qn ^ valid_polarity) && (issue_read_qn ^ read_polarity);
      if ($isunknown({issue_valid_qn, issue_read_qn})) begin
        $error("latency: issue register unknown in cycle %0d", cycle);
        failures++;
      end
      if (issued[cycle % HISTORY]) begin
        check_beat(cycle, reads_issued);
        reads_issued++;
      end
    end
  end

  // Look for the beat issued in a cycle at the array port, nine cycles on
  // The panel's one tile reads slots 0 to SLOTS - 1 in each chunk in turn,
  // and its padded rows issue no read.
  task automatic check_beat(int issue_cycle, int read_index);
    fork
      begin
        int slot = read_index % SLOTS;
        int chunk = read_index / SLOTS;
        int pair = (slot + chunk) % PAIRS;
        logic [1023:0] expected = {slice_data(slot, chunk, 1), slice_data(slot, chunk, 0)};
        int seen = -1;
        for (int wait_cycles = 1; wait_cycles <= 2 * LATENCY; wait_cycles++) begin
          @(negedge clk);
          if (arr_valid === 1'b1 && arr_mask === 1'b0 && arr_data === expected) begin
            seen = wait_cycles;
            break;
          end
        end
        for (int half = 0; half < 2; half++) begin
          int bank = half * PAIRS + pair;
          beats_checked[bank]++;
          if (seen < 0 || seen > worst_latency[bank]) begin
            worst_latency[bank] = (seen < 0) ? 2 * LATENCY + 1 : seen;
          end
        end
        if (seen != LATENCY) begin
          $error("latency: slot %0d chunk %0d issued in cycle %0d reached the array port %s",
                 slot, chunk, issue_cycle, (seen < 0) ? "never" : $sformatf("after %0d cycles", seen));
          failures++;
        end
        data_beats++;
      end
    join_none
  endtask

  // Wait some rising edges of clk
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #0.1ns;
  endtask

  // Send one metadata word
  task automatic send_meta(logic [31:0] word);
    meta_valid = 1'b1;
    meta_data = word;
    do begin
      @(posedge clk);
    end while (meta_ready !== 1'b1);
    #0.1ns;
    meta_valid = 1'b0;
  endtask

  // Send one dispatch beat
  task automatic send_beat(int slot, int chunk, int half);
    dsp_valid = 1'b1;
    dsp_addr = {9'(slot), 2'(chunk), 1'(half)};
    dsp_data = slice_data(slot, chunk, half);
    do begin
      @(posedge clk);
    end while (dsp_ready !== 1'b1);
    #0.1ns;
    dsp_valid = 1'b0;
  endtask

  initial begin
    // Apply both resets for longer than their minimum length
    $display("latency: resets applied");
    step(40);
    #0.2ns;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    step(4);
    valid_polarity = issue_valid_qn;
    read_polarity = issue_read_qn;
    if ($isunknown({valid_polarity, read_polarity})) begin
      $fatal(1, "latency: FAIL  issue register unknown after reset");
    end
    tracking = 1'b1;

    // Return the array's buffer depth as credits once the link is up
    wait (arr_link_up === 1'b1);
    step(1);
    arr_credit = 1'b1;
    step(DEPTH);
    arr_credit = 1'b0;
    $display("latency: link up, %0d credits returned", DEPTH);

    // Load one panel: expert 0 with slots 0 to 7, one pass, low slot half
    send_meta({13'd0, 4'd0, 2'd1, 13'(SLOTS * 8)});
    send_meta(32'(SLOTS));
    for (int word = 1; word < 32; word++) begin
      send_meta('0);
    end
    for (int entry = 0; entry < SLOTS; entry += 2) begin
      send_meta({16'(entry + 1), 16'(entry)});
    end
    $display("latency: panel of %0d slots loaded", SLOTS);

    // Write both halves of every chunk of each slot
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        for (int half = 0; half < 2; half++) begin
          send_beat(slot, chunk, half);
        end
      end
    end
    $display("latency: %0d dispatch beats written", SLOTS * 8);

    // Let the gather run and the last reads drain
    step(400);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (beats_checked[bank] == 0) begin
        $error("latency: FAIL  bank %0d was never read", bank);
        failures++;
      end else if (worst_latency[bank] > 2 * LATENCY) begin
        $display("latency: FAIL  bank %0d, %0d reads, one or more never on the array port", bank, beats_checked[bank]);
      end else begin
        $display("latency: %s bank %0d, %0d reads, latest %0d cycles after issue (limit %0d)",
                 (worst_latency[bank] <= LATENCY) ? "pass " : "FAIL ", bank, beats_checked[bank],
                 worst_latency[bank], LATENCY);
      end
    end
    if (data_beats != SLOTS * 4) begin
      $error("latency: FAIL  %0d data beats issued, %0d expected", data_beats, SLOTS * 4);
      failures++;
    end
    if (failures != 0) begin
      $error("latency: FAIL  %0d faults", failures);
    end else begin
      $display("latency: pass  every bank's reads on the array port %0d cycles after issue", LATENCY);
    end
    $finish;
  end

endmodule
