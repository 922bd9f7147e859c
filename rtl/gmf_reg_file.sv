// Register file

module gmf_reg_file
  import gmf_pkg::BANK_ROW_BITS;
#(
  parameter int NUM_BANKS = gmf_pkg::NUM_BANKS,
  localparam int PAIR_BITS = $clog2(NUM_BANKS / 2)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     request_level,
  input  logic                     hold_write,
  input  logic [9:0]               hold_address,
  input  logic [31:0]              hold_wdata,
  output logic                     acknowledge_level,
  output logic [31:0]              read_data,
  output logic                     pause,
  output logic [1:0]               ecc_inject,
  input  logic                     ecc_inject_taken,
  input  logic                     link_up,
  input  logic                     stat_busy,
  input  logic [1:0]               stat_buffers,
  input  logic [7:0]               stat_credits,
  input  logic                     perf_data_beat,
  input  logic                     perf_pad_beat,
  input  logic                     perf_credit_stall,
  input  logic                     perf_desc_stall,
  input  logic                     perf_panel,
  input  logic                     ecc_event_valid,
  input  logic [1:0]               ecc_corrected,
  input  logic [1:0]               ecc_uncorrectable,
  input  logic [BANK_ROW_BITS-1:0] ecc_row,
  input  logic [PAIR_BITS-1:0]     ecc_pair
);

  localparam int NP = NUM_BANKS / 2;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam logic [31:0] ID_VALUE = {16'h474D, 8'h01, 8'(NUM_BANKS)};

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ECC_INJECT = 10'h003;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h004;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] ADDRESS_ECC_LAST_ERROR = 10'h006;
  localparam logic [9:0] ADDRESS_PERF_DATA_BEATS = 10'h007;
  localparam logic [9:0] ADDRESS_PERF_PAD_BEATS = 10'h008;
  localparam logic [9:0] ADDRESS_PERF_CREDIT_STALLS = 10'h009;
  localparam logic [9:0] ADDRESS_PERF_DESC_STALLS = 10'h00A;
  localparam logic [9:0] ADDRESS_PERF_PANELS = 10'h00B;

  logic             request_sync;
  logic             capture;
  logic             access_pending;
  logic             access_write;
  logic [9:0]       access_address;
  logic [1:0]       access_wdata;
  logic             unused_write_data;
  logic             write_strobe;
  logic [31:0]      read_value;

  logic [31:0]      corrected_count;
  logic [31:0]      uncorrectable_count;
  logic [31:0]      last_error;
  logic [4:0][31:0] perf_count;
  logic [4:0]       perf_event;
  logic [1:0]       corrected_increment;
  logic [1:0]       uncorrectable_increment;
  logic [1:0]       error_half;
  logic             error_seen;
  logic             error_upper;
  logic [BANK_BITS-1:0] error_bank;

  // Add with saturation at all ones
  function automatic logic [31:0] saturate_add(input logic [31:0] count, input logic [1:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Synchronise the request from reg_clk
  gmf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst(rst),
    .data_in(request_level),
    .data_out(request_sync)
  );

  // Capture the held request, then perform it
  // One access is made for each request level. A reset between capture and
  // access drops the capture, and the still raised request is taken again
  // once the reset ends.
  assign capture = request_sync & ~acknowledge_level & ~access_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_pending <= capture;
      if (access_pending) begin
        acknowledge_level <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata[1:0];
    end
  end

  assign write_strobe = access_pending & access_write;

  // Ignore the bits above every writable field
  assign unused_write_data = ^hold_wdata[31:2];

  // Select the read value
  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, pause};
      ADDRESS_STATUS: read_value = {16'd0, stat_credits, 4'd0, stat_buffers, stat_busy, link_up};
      ADDRESS_ECC_INJECT: read_value = {30'd0, ecc_inject};
      ADDRESS_ECC_CORRECTED: read_value = corrected_count;
      ADDRESS_ECC_UNCORRECTABLE: read_value = uncorrectable_count;
      ADDRESS_ECC_LAST_ERROR: read_value = last_error;
      ADDRESS_PERF_DATA_BEATS: read_value = perf_count[0];
      ADDRESS_PERF_PAD_BEATS: read_value = perf_count[1];
      ADDRESS_PERF_CREDIT_STALLS: read_value = perf_count[2];
      ADDRESS_PERF_DESC_STALLS: read_value = perf_count[3];
      ADDRESS_PERF_PANELS: read_value = perf_count[4];
      default: read_value = 32'd0;
    endcase
  end

  // Hold the read data for reg_clk
  // No reset here, so a reset of clk alone never changes the value that
  // reg_clk is about to sample.
  always_ff @(posedge clk) begin
    if (access_pending & ~access_write) begin
      read_data <= read_value;
    end
  end

  // Control and error injection
  // A write of ECC_INJECT wins over the clear by a beat that took the old mode.
  always_ff @(posedge clk) begin
    if (rst) begin
      pause <= 1'b0;
      ecc_inject <= 2'd0;
    end else begin
      if (write_strobe & (access_address == ADDRESS_CONTROL)) begin
        pause <= access_wdata[0];
      end
      if (write_strobe & (access_address == ADDRESS_ECC_INJECT)) begin
        ecc_inject <= (access_wdata[1:0] == 2'd3) ? 2'd0 : access_wdata[1:0];
      end else if (ecc_inject_taken) begin
        ecc_inject <= 2'd0;
      end
    end
  end

  // Count the error events of each data beat
  assign corrected_increment = ecc_event_valid ? 2'(ecc_corrected[0]) + 2'(ecc_corrected[1]) : 2'd0;
  assign uncorrectable_increment = ecc_event_valid ? 2'(ecc_uncorrectable[0]) + 2'(ecc_uncorrectable[1]) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (write_strobe & (access_address == ADDRESS_ECC_CORRECTED)) begin
        corrected_count <= '0;
      end else begin
        corrected_count <= saturate_add(corrected_count, corrected_increment);
      end
      if (write_strobe & (access_address == ADDRESS_ECC_UNCORRECTABLE)) begin
        uncorrectable_count <= '0;
      end else begin
        uncorrectable_count <= saturate_add(uncorrectable_count, uncorrectable_increment);
      end
    end
  end

  // Record the last bank read with an error
  // With errors in both halves, an uncorrectable half wins over a corrected
  // one, and half 0 wins a tie.
  assign error_half = ecc_corrected | ecc_uncorrectable;
  assign error_seen = ecc_event_valid & (|error_half);
  assign error_upper = error_half[1] & (~error_half[0] | (ecc_uncorrectable[1] & ~ecc_uncorrectable[0]));
  assign error_bank = error_upper ? BANK_BITS'(NP + int'(ecc_pair)) : BANK_BITS'(ecc_pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_error <= '0;
    end else if (write_strobe & (access_address == ADDRESS_ECC_LAST_ERROR)) begin
      last_error <= '0;
    end else if (error_seen) begin
      last_error <= {1'b1, 18'd0, ecc_uncorrectable[error_upper], error_bank, ecc_row};
    end
  end

  // Count the gather events
  assign perf_event = {perf_panel, perf_desc_stall, perf_credit_stall, perf_pad_beat, perf_data_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_count <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        if (write_strobe & (access_address == ADDRESS_PERF_DATA_BEATS + 10'(c))) begin
          perf_count[c] <= '0;
        end else begin
          perf_count[c] <= saturate_add(perf_count[c], 2'(perf_event[c]));
        end
      end
    end
  end

endmodule
