// Register port front end

module gmf_reg_frontend (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        port_enable,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        hold_write,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic ack_state;
  logic start;
  logic finish;
  logic hold_clk;
  logic unused_byte_address;

  // Synchronise the acknowledge from clk
  gmf_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .data_in(acknowledge_level),
    .data_out(acknowledge_sync)
  );

  // Step through request, acknowledge and release
  // A new crossing waits for the acknowledge of the last one to fall, which
  // also covers a reset of this side while clk still holds its acknowledge.
  assign start = reg_req & ~request_level & ~ack_state & ~acknowledge_sync;
  assign finish = request_level & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      ack_state <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        ack_state <= 1'b1;
      end else if (!reg_req) begin
        ack_state <= 1'b0;
      end
    end
  end

  // Drop the acknowledge while reg_rst_n is low
  // The synchronised reset asserts at once, while the state flops clear two
  // edges later, so the port is closed by gating.
  assign reg_ack = ack_state & port_enable;

  // Hold the request for the clk side
  // These flops have no reset, so a reset of either side never changes what
  // the other side is sampling.
  gmf_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_address <= reg_addr[11:2];
    hold_wdata <= reg_wdata;
  end

  // Ignore the byte offset
  assign unused_byte_address = ^reg_addr[1:0];

  // Capture the read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_data;
    end
  end

endmodule
