// Write bus station

module gmf_write_station
  import gmf_pkg::BANK_ROW_BITS, gmf_pkg::DATA_BITS;
#(
  parameter int NUM_BANKS = gmf_pkg::NUM_BANKS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [NUM_BANKS-1:0]     wr_valid,
  input  logic [BANK_ROW_BITS-1:0] wr_row,
  input  logic [DATA_BITS-1:0]     wr_data,
  input  logic [1:0]               wr_inject,
  output logic [NUM_BANKS-1:0]     wr_done,
  output logic [NUM_BANKS-1:0]     wr_wait,
  output logic [NUM_BANKS-1:0]     req_wr_valid,
  output logic [BANK_ROW_BITS-1:0] req_wr_row,
  output logic [DATA_BITS-1:0]     req_wr_data,
  output logic [1:0]               req_wr_inject,
  input  logic [NUM_BANKS-1:0]     rsp_wr_done,
  input  logic [NUM_BANKS-1:0]     rsp_wr_wait
);

  logic write_clk;

  // Forward the write and return its completion
  always_ff @(posedge clk) begin
    if (rst) begin
      req_wr_valid <= '0;
      wr_done <= '0;
      wr_wait <= '0;
    end else begin
      req_wr_valid <= wr_valid;
      wr_done <= rsp_wr_done;
      wr_wait <= rsp_wr_wait;
    end
  end

  gmf_clock_gate u_write_gate (
    .clk(clk),
    .enable(|wr_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    req_wr_row <= wr_row;
    req_wr_inject <= wr_inject;
    req_wr_data <= wr_data;
  end

endmodule
