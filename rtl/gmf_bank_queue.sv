// Bank request queue

module gmf_bank_queue
  import gmf_pkg::*;
#(
  parameter int SETS = gmf_pkg::SETS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int ROW_BITS = SET_ROW_BITS + SET_BITS
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              read_valid,
  input  logic [ROW_BITS-1:0]               read_row,
  input  logic                              write_valid,
  input  logic [ROW_BITS-1:0]               write_row,
  input  logic [CODE_BITS-1:0]              write_code,
  output logic [SETS-1:0]                   sram_enable,
  output logic [SETS-1:0]                   sram_write,
  output logic [SETS-1:0][SET_ROW_BITS-1:0] sram_address,
  output logic [CODE_BITS-1:0]              sram_write_code,
  output logic                              write_taken,
  output logic                              write_done,
  output logic                              write_wait
);

  // The input register and the head entry are the two write entries. A write
  // stays in the input register until the head is free, and it leaves the head
  // at the edge that sets write_done. The spine keeps at most two writes in
  // flight until it sees that pulse, so no write arrives while both are full.
  logic                     head_valid;
  logic [ROW_BITS-1:0]      head_row;
  logic [CODE_BITS-1:0]     head_code;
  logic                     head_go;
  logic                     head_free;
  logic                     head_clk;
  logic [4:0]               wait_count;

  // Hold the head while its set reads
  assign head_go = head_valid & ~(read_valid & (read_row[ROW_BITS-1:SET_ROW_BITS] == head_row[ROW_BITS-1:SET_ROW_BITS]));
  assign head_free = ~head_valid | head_go;
  assign write_taken = head_free;

  // Drive each set
  for (genvar set_index = 0; set_index < SETS; set_index++) begin : g_set
    logic read_here;
    logic write_here;

    assign read_here = read_valid & (read_row[ROW_BITS-1:SET_ROW_BITS] == SET_BITS'(set_index));
    assign write_here = head_go & (head_row[ROW_BITS-1:SET_ROW_BITS] == SET_BITS'(set_index));
    assign sram_enable[set_index] = read_here | write_here;
    assign sram_write[set_index] = write_here;
    assign sram_address[set_index] = read_here ? read_row[SET_ROW_BITS-1:0] : head_row[SET_ROW_BITS-1:0];
  end

  assign sram_write_code = head_code;

  // Take the waiting write into the head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= write_valid;
    end
  end

  gmf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free & write_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_row <= write_row;
    head_code <= write_code;
  end

  // Report writes and long waits
  // The wait count covers only the cycles a write spends at the head, and it
  // stops at WAIT_CYCLES, so every write raises write_wait once at most.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      write_done <= 1'b0;
      write_wait <= 1'b0;
    end else begin
      write_done <= head_go;
      write_wait <= ~head_free & (wait_count == 5'(WAIT_CYCLES - 1));
      if (head_free) begin
        wait_count <= '0;
      end else if (wait_count != 5'(WAIT_CYCLES)) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

endmodule
