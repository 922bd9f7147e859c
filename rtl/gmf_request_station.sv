// Read request station

module gmf_request_station
  import gmf_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     issue_valid,
  input  logic                     issue_read,
  input  logic [PAIR_BITS-1:0]     issue_pair,
  input  logic [BANK_ROW_BITS-1:0] issue_row,
  output logic                     req_rd_valid,
  output logic [BANK_ROW_BITS-1:0] req_rd_row
);

  logic select;
  logic row_clk;

  // Take the reads of this pair
  assign select = issue_valid & issue_read & (issue_pair == PAIR_BITS'(PAIR));

  always_ff @(posedge clk) begin
    if (rst) begin
      req_rd_valid <= 1'b0;
    end else begin
      req_rd_valid <= select;
    end
  end

  gmf_clock_gate u_row_gate (
    .clk(clk),
    .enable(select),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    req_rd_row <= issue_row;
  end

endmodule
