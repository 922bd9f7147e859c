// SRAM 256x128 model with a late read

// The read data leave one cycle after the read, as from an SRAM with an
// output register, which the read pipeline does not allow for.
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
  reg [127:0] read_data;

  // Replace the row on a write
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Read the row, then pass it on a cycle later
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_data <= mem[addr_in];
    end
    rd_out <= read_data;
  end

endmodule
