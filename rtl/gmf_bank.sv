// Bank partition

// The four-bank product names its partition gmf_bank_n4, so that both
// products' views can sit in one library.
`ifdef GMF_N4
module gmf_bank_n4
`else
module gmf_bank
`endif
  import gmf_pkg::*;
#(
  parameter int SETS = gmf_pkg::SETS,
  localparam int SET_BITS = $clog2(SETS),
  localparam int ROW_BITS = SET_ROW_BITS + SET_BITS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     req_rd_valid,
  input  logic [ROW_BITS-1:0]      req_rd_row,
  input  logic                     req_wr_valid,
  input  logic [ROW_BITS-1:0]      req_wr_row,
  input  logic [DATA_BITS-1:0]     req_wr_data,
  input  logic [1:0]               req_wr_inject,
  output logic [DATA_BITS-1:0]     rsp_data,
  output logic                     rsp_corrected,
  output logic                     rsp_uncorrectable,
  output logic                     rsp_wr_done,
  output logic                     rsp_wr_wait,
  input  logic                     scan_en,
  input  logic [SCAN_BANK-1:0]     scan_in,
  output logic [SCAN_BANK-1:0]     scan_out
);

  logic                              read_valid;
  logic [ROW_BITS-1:0]               read_row;
  logic                              write_valid;
  logic [ROW_BITS-1:0]               write_row;
  logic [DATA_BITS-1:0]              write_data;
  logic [1:0]                        write_inject;
  logic                              write_clk;
  logic                              write_taken;
  logic [WORDS*CHECK_BITS-1:0]       write_check;
  logic [DATA_BITS-1:0]              inject_mask;
  logic [CODE_BITS-1:0]              write_code;
  logic [SETS-1:0]                   sram_enable;
  logic [SETS-1:0]                   sram_write;
  logic [SETS-1:0][SET_ROW_BITS-1:0] sram_address;
  logic [CODE_BITS-1:0]              sram_write_code;
  logic [SETS-1:0][CODE_BITS-1:0]    sram_read_code;
  logic                              access_valid;
  logic [SET_BITS-1:0]               access_set;
  logic [CODE_BITS-1:0]              read_code;

  // Stop at a set count that no product has
  if (SETS != 2 && SETS != 4) begin : g_set_count
    $error("gmf_bank: SETS must be 2 or 4, not %0d", SETS);
  end

  // Sample the requests, holding a write until the queue takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= req_rd_valid;
      write_valid <= req_wr_valid | (write_valid & ~write_taken);
    end
  end

  always_ff @(posedge clk) begin
    read_row <= req_rd_row;
  end

  gmf_clock_gate u_write_gate (
    .clk(clk),
    .enable(req_wr_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= req_wr_row;
    write_data <= req_wr_data;
    write_inject <= req_wr_inject;
  end

  // Encode the write
  for (genvar word = 0; word < WORDS; word++) begin : g_encode
    gmf_ecc_encode u_encode (
      .data(write_data[64*word +: 64]),
      .check(write_check[CHECK_BITS*word +: CHECK_BITS])
    );
  end

  // Flip the injected bits after encoding
  always_comb begin
    inject_mask = '0;
    for (int word = 0; word < WORDS; word++) begin
      inject_mask[64*word] = (write_inject == 2'd1) | (write_inject == 2'd2);
      inject_mask[64*word + 1] = write_inject == 2'd2;
    end
  end

  assign write_code = {write_check, write_data ^ inject_mask};

  // Queue the write behind reads to its set
  gmf_bank_queue #(
    .SETS(SETS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_row(read_row),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_code(write_code),
    .write_taken(write_taken),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_code(sram_write_code),
    .write_done(rsp_wr_done),
    .write_wait(rsp_wr_wait)
  );

  // Place the code row in the SRAMs
  // A code row is {check, data}. Data SRAM m of a set holds words 2m and
  // 2m+1 in its low and high halves, and the check SRAM holds the check byte
  // of word w at bits 8w+7:8w. Set n holds rows 256n to 256n+255.
  gmf_sram_256x128 u_sram_set0_data0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_code[127:0]),
    .read_data(sram_read_code[0][127:0])
  );

  gmf_sram_256x128 u_sram_set0_data1 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_code[255:128]),
    .read_data(sram_read_code[0][255:128])
  );

  gmf_sram_256x128 u_sram_set0_data2 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_code[383:256]),
    .read_data(sram_read_code[0][383:256])
  );

  gmf_sram_256x128 u_sram_set0_data3 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_code[511:384]),
    .read_data(sram_read_code[0][511:384])
  );

  gmf_sram_256x64 u_sram_set0_check (
    .clk(clk),
    .enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_code[575:512]),
    .read_data(sram_read_code[0][575:512])
  );

  gmf_sram_256x128 u_sram_set1_data0 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_code[127:0]),
    .read_data(sram_read_code[1][127:0])
  );

  gmf_sram_256x128 u_sram_set1_data1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_code[255:128]),
    .read_data(sram_read_code[1][255:128])
  );

  gmf_sram_256x128 u_sram_set1_data2 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_code[383:256]),
    .read_data(sram_read_code[1][383:256])
  );

  gmf_sram_256x128 u_sram_set1_data3 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_code[511:384]),
    .read_data(sram_read_code[1][511:384])
  );

  gmf_sram_256x64 u_sram_set1_check (
    .clk(clk),
    .enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_code[575:512]),
    .read_data(sram_read_code[1][575:512])
  );

  // Add sets 2 and 3 in a four-set bank
  if (SETS == 4) begin : g_upper
    gmf_sram_256x128 u_sram_set2_data0 (
      .clk(clk),
      .enable(sram_enable[2]),
      .write_enable(sram_write[2]),
      .address(sram_address[2]),
      .write_data(sram_write_code[127:0]),
      .read_data(sram_read_code[2][127:0])
    );

    gmf_sram_256x128 u_sram_set2_data1 (
      .clk(clk),
      .enable(sram_enable[2]),
      .write_enable(sram_write[2]),
      .address(sram_address[2]),
      .write_data(sram_write_code[255:128]),
      .read_data(sram_read_code[2][255:128])
    );

    gmf_sram_256x128 u_sram_set2_data2 (
      .clk(clk),
      .enable(sram_enable[2]),
      .write_enable(sram_write[2]),
      .address(sram_address[2]),
      .write_data(sram_write_code[383:256]),
      .read_data(sram_read_code[2][383:256])
    );

    gmf_sram_256x128 u_sram_set2_data3 (
      .clk(clk),
      .enable(sram_enable[2]),
      .write_enable(sram_write[2]),
      .address(sram_address[2]),
      .write_data(sram_write_code[511:384]),
      .read_data(sram_read_code[2][511:384])
    );

    gmf_sram_256x64 u_sram_set2_check (
      .clk(clk),
      .enable(sram_enable[2]),
      .write_enable(sram_write[2]),
      .address(sram_address[2]),
      .write_data(sram_write_code[575:512]),
      .read_data(sram_read_code[2][575:512])
    );

    gmf_sram_256x128 u_sram_set3_data0 (
      .clk(clk),
      .enable(sram_enable[3]),
      .write_enable(sram_write[3]),
      .address(sram_address[3]),
      .write_data(sram_write_code[127:0]),
      .read_data(sram_read_code[3][127:0])
    );

    gmf_sram_256x128 u_sram_set3_data1 (
      .clk(clk),
      .enable(sram_enable[3]),
      .write_enable(sram_write[3]),
      .address(sram_address[3]),
      .write_data(sram_write_code[255:128]),
      .read_data(sram_read_code[3][255:128])
    );

    gmf_sram_256x128 u_sram_set3_data2 (
      .clk(clk),
      .enable(sram_enable[3]),
      .write_enable(sram_write[3]),
      .address(sram_address[3]),
      .write_data(sram_write_code[383:256]),
      .read_data(sram_read_code[3][383:256])
    );

    gmf_sram_256x128 u_sram_set3_data3 (
      .clk(clk),
      .enable(sram_enable[3]),
      .write_enable(sram_write[3]),
      .address(sram_address[3]),
      .write_data(sram_write_code[511:384]),
      .read_data(sram_read_code[3][511:384])
    );

    gmf_sram_256x64 u_sram_set3_check (
      .clk(clk),
      .enable(sram_enable[3]),
      .write_enable(sram_write[3]),
      .address(sram_address[3]),
      .write_data(sram_write_code[575:512]),
      .read_data(sram_read_code[3][575:512])
    );
  end

  // Select the set that read
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_set <= read_row[ROW_BITS-1:SET_ROW_BITS];
  end

  if (SETS == 4) begin : g_select_four
    assign read_code = sram_read_code[access_set];
  end else begin : g_select_two
    assign read_code = access_set ? sram_read_code[1] : sram_read_code[0];
  end

  // Check and correct the read
  gmf_ecc_decode u_decode (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(access_valid),
    .read_code(read_code),
    .data(rsp_data),
    .corrected(rsp_corrected),
    .uncorrectable(rsp_uncorrectable)
  );

  // Leave the chains to the flow
  assign scan_out = '0;

endmodule
