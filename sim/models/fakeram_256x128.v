// SRAM 256x128 model

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];

  // Flip the upset bits, then replace the row on a write
  // A write to that row in the same edge wins and leaves it clean.
  always @(posedge clk) begin
    if (gmf_sram_upset::armed && gmf_sram_upset::width == 128) begin
      mem[gmf_sram_upset::row] <= mem[gmf_sram_upset::row] ^ gmf_sram_upset::mask[127:0];
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Read the row, hold it otherwise
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
