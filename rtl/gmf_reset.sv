// Reset distribution

module gmf_reset #(
  parameter int NUM_BANKS = gmf_pkg::NUM_BANKS
) (
  input  logic                 clk,
  input  logic                 reg_clk,
  input  logic                 rst_n,
  input  logic                 reg_rst_n,
  input  logic                 test_mode,
  output logic                 rst,
  output logic [NUM_BANKS-1:0] bank_rst,
  output logic                 reg_rst,
  output logic                 reg_port_enable
);

  logic                 clk_rst_n;
  logic                 reg_clk_rst_n;
  logic                 reset_root;
  logic                 reset_spine_middle;
  logic [NUM_BANKS-1:0] reset_bank_middle;
  logic                 reg_reset_root;

  // Synchronise the release of each reset
  gmf_reset_sync u_clk_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  gmf_reset_sync u_reg_clk_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_clk_rst_n)
  );

  // Pipeline the clk reset
  // The root flop samples an assertion that arrives at any point in the cycle.
  // The two stages behind it give it a cycle to settle before any load sees it.
  // Every branch is three flops deep, so the spine and all partitions leave
  // reset on the same edge.
  always_ff @(posedge clk) begin
    reset_root <= ~clk_rst_n;
  end

  always_ff @(posedge clk) begin
    reset_spine_middle <= reset_root;
    reset_bank_middle <= {NUM_BANKS{reset_root}};
  end

  always_ff @(posedge clk) begin
    rst <= reset_spine_middle;
    bank_rst <= reset_bank_middle;
  end

  // Close the register port as soon as its reset asserts
  assign reg_port_enable = reg_clk_rst_n;

  // Pipeline the reg_clk reset
  always_ff @(posedge reg_clk) begin
    reg_reset_root <= ~reg_clk_rst_n;
    reg_rst <= reg_reset_root;
  end

endmodule
