// Array egress

module gmf_array_egress
  import gmf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      issue_valid,
  input  logic                      issue_read,
  input  logic [PAIR_BITS-1:0]      issue_pair,
  input  logic [BANK_ROW_BITS-1:0]  issue_row,
  input  logic                      issue_mask,
  input  logic                      issue_first,
  output logic [NUM_BANKS/2-1:0]    read_select6,
  output logic [NUM_BANKS/2-1:0]    read_select7,
  input  logic [1:0][DATA_BITS-1:0] lane_data,
  input  logic [1:0]                lane_corrected,
  input  logic [1:0]                lane_uncorrectable,
  output logic                      arr_valid,
  output logic [2*DATA_BITS-1:0]    arr_data,
  output logic                      arr_mask,
  output logic                      arr_first,
  output logic                      arr_error,
  input  logic                      arr_credit,
  output logic                      arr_link_up,
  output logic                      credit_return,
  output logic                      ecc_event_valid,
  output logic [1:0]                ecc_corrected,
  output logic [1:0]                ecc_uncorrectable,
  output logic [BANK_ROW_BITS-1:0]  ecc_row,
  output logic [PAIR_BITS-1:0]      ecc_pair
);

  logic [8:1]                     stage_valid;
  logic [8:1]                     stage_read;
  logic [8:1]                     stage_mask;
  logic [8:1]                     stage_first;
  logic [8:1][PAIR_BITS-1:0]      stage_pair;
  logic [8:1][BANK_ROW_BITS-1:0]  stage_row;
  logic                           data_beat;
  logic                           data_clk;

  // Delay the sideband to edge 8
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_read <= {stage_read[7:1], issue_read};
    stage_mask <= {stage_mask[7:1], issue_mask};
    stage_first <= {stage_first[7:1], issue_first};
    stage_pair <= {stage_pair[7:1], issue_pair};
    stage_row <= {stage_row[7:1], issue_row};
  end

  // Decode the lane selects for edges 7 and 8
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select6 <= '0;
      read_select7 <= '0;
    end else begin
      for (int p = 0; p < NUM_BANKS / 2; p++) begin
        read_select6[p] <= stage_valid[5] & stage_read[5] & (stage_pair[5] == PAIR_BITS'(p));
      end
      read_select7 <= read_select6;
    end
  end

  // Drive the array port
  // A beat that read no bank carries zeros, because the lane registers then
  // hold an older beat.
  assign data_beat = stage_valid[8] & stage_read[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      arr_valid <= 1'b0;
      arr_mask <= 1'b0;
      arr_first <= 1'b0;
      arr_error <= 1'b0;
    end else begin
      arr_valid <= stage_valid[8];
      arr_mask <= stage_valid[8] & stage_mask[8];
      arr_first <= stage_valid[8] & stage_first[8];
      arr_error <= data_beat & (|lane_uncorrectable);
    end
  end

  gmf_clock_gate u_data_gate (
    .clk(clk),
    .enable(stage_valid[8]),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    arr_data <= {2*DATA_BITS{stage_read[8]}} & lane_data;
  end

  // Report the error flags of each data beat
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_event_valid <= 1'b0;
    end else begin
      ecc_event_valid <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    ecc_corrected <= lane_corrected;
    ecc_uncorrectable <= lane_uncorrectable;
    ecc_row <= stage_row[8];
    ecc_pair <= stage_pair[8];
  end

  // Bring up the link and take credits while it is up
  always_ff @(posedge clk) begin
    if (rst) begin
      arr_link_up <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      arr_link_up <= 1'b1;
      credit_return <= arr_credit & arr_link_up;
    end
  end

endmodule
