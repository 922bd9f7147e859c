// Dispatch ingress

module gmf_dispatch_ingress
  import gmf_pkg::BANK_ROW_BITS, gmf_pkg::DATA_BITS;
#(
  parameter int NUM_BANKS = gmf_pkg::NUM_BANKS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     dsp_valid,
  output logic                     dsp_ready,
  input  logic [11:0]              dsp_addr,
  input  logic [DATA_BITS-1:0]     dsp_data,
  input  logic [1:0]               panel_loaded,
  input  logic [12:0]              panel_beats0,
  input  logic [12:0]              panel_beats1,
  input  logic [1:0]               panel_half0,
  input  logic [1:0]               panel_half1,
  input  logic [1:0]               panel_free,
  input  logic                     gather_sel,
  output logic [1:0]               panel_writes_done,
  input  logic [1:0]               ecc_inject,
  output logic                     ecc_inject_taken,
  output logic [NUM_BANKS-1:0]     wr_valid,
  output logic [BANK_ROW_BITS-1:0] wr_row,
  output logic [DATA_BITS-1:0]     wr_data,
  output logic [1:0]               wr_inject,
  input  logic [NUM_BANKS-1:0]     wr_done,
  input  logic [NUM_BANKS-1:0]     wr_wait,
  output logic                     bank_wr_wait
);

  localparam int NP = NUM_BANKS / 2;
  localparam int PAIR_BITS = $clog2(NP);
  localparam int DEPTH = 4;

  logic [1:0]                          loaded;
  logic [1:0]                          freed;
  logic                                oldest;
  logic [1:0][12:0]                    beats;
  logic [1:0][1:0]                     halves;

  logic                                accept;
  logic                                accept_buffer;
  logic                                accept_active;
  logic [12:0]                         accept_remaining;
  logic [1:0]                          header_taken;
  logic [1:0]                          accepted_all;
  logic                                panel_start;
  logic                                panel_empty;
  logic                                panel_last;
  logic                                active_next;
  logic [2:0]                          occupancy;

  logic [1:0]                          inject_mode;
  logic                                in_valid;
  logic                                in_clk;
  logic                                in_buffer;
  logic [8:0]                          in_slot;
  logic [1:0]                          in_chunk;
  logic                                in_half;
  logic [DATA_BITS-1:0]                in_data;
  logic [1:0]                          in_inject;
  logic [PAIR_BITS-1:0]                in_pair;
  logic [NUM_BANKS-1:0]                in_bank;
  logic [BANK_ROW_BITS-1:0]            in_row;

  logic [DEPTH-1:0]                    entry_valid;
  logic [DEPTH-1:0]                    entry_clk;
  logic [DEPTH-1:0]                    entry_buffer;
  logic [DEPTH-1:0]                    entry_slot_high;
  logic [DEPTH-1:0][NUM_BANKS-1:0]     entry_bank;
  logic [DEPTH-1:0][BANK_ROW_BITS-1:0] entry_row;
  logic [DEPTH-1:0][1:0]               entry_inject;
  logic [DEPTH-1:0][DATA_BITS-1:0]     entry_data;
  logic [1:0]                          write_pointer;
  logic [DEPTH-1:0]                    read_select;
  logic [2:0]                          fifo_count;
  logic                                fifo_push;
  logic                                fifo_pop;

  logic                                head_valid;
  logic                                head_buffer;
  logic                                head_slot_high;
  logic [NUM_BANKS-1:0]                head_bank;
  logic [BANK_ROW_BITS-1:0]            head_row;
  logic [1:0]                          head_inject;
  logic [DATA_BITS-1:0]                head_data;
  logic                                head_credit;
  logic                                head_order;
  logic                                head_hold;

  logic [NUM_BANKS-1:0][1:0]           bank_outstanding;
  logic [NUM_BANKS-1:0]                bank_tag;
  logic [NUM_BANKS-1:0]                bank_full;
  logic [NUM_BANKS-1:0]                bank_idle;
  logic [NUM_BANKS-1:0]                bank_same;
  logic                                out_clk;
  logic [1:0]                          panel_pending;

  // Register the panel state
  // The scheduler sits at the far end of the spine. Every panel signal takes
  // the same extra cycle, so the view stays consistent and only runs late.
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
      freed <= '0;
      oldest <= 1'b0;
    end else begin
      loaded <= panel_loaded;
      freed <= panel_free;
      oldest <= gather_sel;
    end
  end

  always_ff @(posedge clk) begin
    beats <= {panel_beats1, panel_beats0};
    halves <= {panel_half1, panel_half0};
  end

  // Assign beats to panels in metadata order
  // A buffer can still show the header of its previous panel when the ingress
  // comes back to it. header_taken marks a header already used and clears only
  // once the loader has dropped panel_loaded for that buffer.
  assign accept = dsp_valid & dsp_ready;
  assign panel_start = ~accept_active & loaded[accept_buffer] & ~header_taken[accept_buffer];
  assign panel_empty = panel_start & (beats[accept_buffer] == 13'd0);
  assign panel_last = accept & (accept_remaining == 13'd1);
  assign active_next = panel_start ? ~panel_empty : (accept_active & ~panel_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_buffer <= 1'b0;
      accept_active <= 1'b0;
      header_taken <= '0;
      accepted_all <= '0;
    end else begin
      accept_active <= active_next;
      if (panel_empty | panel_last) begin
        accept_buffer <= ~accept_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (!loaded[b]) begin
          header_taken[b] <= 1'b0;
          accepted_all[b] <= 1'b0;
        end else if (accept_buffer == 1'(b)) begin
          if (panel_start) begin
            header_taken[b] <= 1'b1;
          end
          if (panel_empty | panel_last) begin
            accepted_all[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (panel_start) begin
      accept_remaining <= beats[accept_buffer];
    end else if (accept) begin
      accept_remaining <= accept_remaining - 13'd1;
    end
  end

  // Raise ready only with room for one more beat
  // The input register and the FIFO hold five beats. Leaving out this cycle's
  // pop keeps ready off the bank credit logic.
  assign occupancy = 3'(in_valid) + fifo_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_ready <= 1'b0;
    end else begin
      dsp_ready <= active_next & ((occupancy + 3'(accept)) <= 3'd4);
    end
  end

  // Take the pending error mode once
  // The register file clears its mode the cycle after ecc_inject_taken, so the
  // next beat is masked from the old mode for that cycle.
  assign inject_mode = ecc_inject_taken ? 2'd0 : ecc_inject;

  // Capture the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ecc_inject_taken <= 1'b0;
    end else begin
      in_valid <= accept | (in_valid & ~fifo_push);
      ecc_inject_taken <= accept & (inject_mode != 2'd0);
    end
  end

  gmf_clock_gate u_in_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_buffer <= accept_buffer;
    in_slot <= dsp_addr[11:3];
    in_chunk <= dsp_addr[2:1];
    in_half <= dsp_addr[0];
    in_data <= dsp_data;
    in_inject <= inject_mode;
  end

  // Map the slice half to its bank and row
  assign in_pair = PAIR_BITS'((int'(in_slot) + int'(in_chunk)) % NP);
  assign in_row = BANK_ROW_BITS'((int'(in_chunk) / NP) * 512 + int'(in_slot));

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      in_bank[k] = k == int'(in_half) * NP + int'(in_pair);
    end
  end

  // Queue the beat
  // A full FIFO takes no beat even in a cycle that pops, which keeps the bank
  // checks of the head off the entry clock gates.
  assign fifo_push = in_valid & (fifo_count != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      fifo_count <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (fifo_push & (write_pointer == 2'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (fifo_pop & read_select[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (fifo_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                     stored_buffer;
    logic                     stored_slot_high;
    logic [NUM_BANKS-1:0]     stored_bank;
    logic [BANK_ROW_BITS-1:0] stored_row;
    logic [1:0]               stored_inject;
    logic [DATA_BITS-1:0]     stored_data;

    gmf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_push & (write_pointer == 2'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_buffer <= in_buffer;
      stored_slot_high <= in_slot[8];
      stored_bank <= in_bank;
      stored_row <= in_row;
      stored_inject <= in_inject;
      stored_data <= in_data;
    end

    assign entry_buffer[e] = stored_buffer;
    assign entry_slot_high[e] = stored_slot_high;
    assign entry_bank[e] = stored_bank;
    assign entry_row[e] = stored_row;
    assign entry_inject[e] = stored_inject;
    assign entry_data[e] = stored_data;
  end

  // Check the head against its bank
  // A bank takes a write of a new panel only after the writes of the previous
  // panel there have completed. Every outstanding write of a bank then has
  // the same panel, so the completions count exactly against their panels.
  always_comb begin
    head_bank = '0;
    head_row = '0;
    head_inject = '0;
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_bank |= {NUM_BANKS{read_select[e]}} & entry_bank[e];
      head_row |= {BANK_ROW_BITS{read_select[e]}} & entry_row[e];
      head_inject |= {2{read_select[e]}} & entry_inject[e];
      head_data |= {DATA_BITS{read_select[e]}} & entry_data[e];
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign head_buffer = |(entry_buffer & read_select);
  assign head_slot_high = |(entry_slot_high & read_select);

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_full[k] = bank_outstanding[k] == 2'd2;
      bank_idle[k] = bank_outstanding[k] == 2'd0;
      bank_same[k] = bank_tag[k] == head_buffer;
    end
  end

  assign head_credit = |(head_bank & ~bank_full);
  assign head_order = |(head_bank & (bank_idle | bank_same));

  // Hold a write into a half that the earlier panel still reads
  assign head_hold = (oldest != head_buffer) & loaded[oldest] & ~freed[oldest] & halves[oldest][head_slot_high];

  assign fifo_pop = head_valid & head_credit & head_order & ~head_hold;

  // Count writes in flight to each bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_outstanding <= '0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        bank_outstanding[k] <= bank_outstanding[k] + 2'(fifo_pop & head_bank[k]) - 2'(wr_done[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      if (fifo_pop & head_bank[k]) begin
        bank_tag[k] <= head_buffer;
      end
    end
  end

  // Drive the write bus
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {NUM_BANKS{fifo_pop}} & head_bank;
    end
  end

  // Load the data whenever a head waits, so the bank checks stay off this
  // clock gate. Only wr_valid marks a write.
  gmf_clock_gate u_out_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_row <= head_row;
    wr_inject <= head_inject;
    wr_data <= head_data;
  end

  // Report panels whose writes have all completed
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      panel_pending[b] = in_valid & (in_buffer == 1'(b));
      for (int e = 0; e < DEPTH; e++) begin
        panel_pending[b] |= entry_valid[e] & (entry_buffer[e] == 1'(b));
      end
      for (int k = 0; k < NUM_BANKS; k++) begin
        panel_pending[b] |= ~bank_idle[k] & (bank_tag[k] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_writes_done <= '0;
      bank_wr_wait <= 1'b0;
    end else begin
      panel_writes_done <= accepted_all & ~panel_pending;
      bank_wr_wait <= |wr_wait;
    end
  end

endmodule
