// Tile buffer

module gmf_tile_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [4:0]  write_word,
  input  logic        write_odd,
  input  logic [8:0]  write_low,
  input  logic [8:0]  write_high,
  input  logic        read_half,
  input  logic [4:0]  read_row,
  output logic [8:0]  read_slot
);

  logic [8:0] slots [2][32];

  // Store both entries of an index word at their tile rows. A tile that
  // starts on an odd list entry takes row 0 from the upper field of its first
  // word, so its last row comes from a seventeenth word.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 32; row++) begin
        if (write_enable && write_half == 1'(half) && write_word == 5'((row + 32'(write_odd)) >> 1)) begin
          slots[half][row] <= (1'(row) ^ write_odd) ? write_high : write_low;
        end
      end
    end
  end

  assign read_slot = slots[read_half][read_row];

endmodule
