// Syndrome and correction pipeline

module gmf_ecc_decode
  import gmf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 read_valid,
  input  logic [CODE_BITS-1:0] read_code,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic                             raw_valid;
  logic                             syndrome_valid;
  logic                             raw_clk;
  logic                             syndrome_clk;
  logic                             corrected_clk;
  logic [CODE_BITS-1:0]             raw_code;
  logic [WORDS-1:0][CHECK_BITS-1:0] syndrome_next;
  logic [WORDS-1:0][CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]             syndrome_data;
  logic [WORDS-1:0][63:0]           flip;
  logic [DATA_BITS-1:0]             data_next;
  logic [WORDS-1:0]                 word_corrected;
  logic [WORDS-1:0]                 word_uncorrectable;

  // Track the read
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      raw_valid <= read_valid;
      syndrome_valid <= raw_valid;
    end
  end

  // Capture the raw code row
  gmf_clock_gate u_raw_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_code <= read_code;
  end

  // Form the syndromes
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      for (int check_index = 0; check_index < CHECK_BITS; check_index++) begin
        syndrome_next[word][check_index] = ^(raw_code[64*word +: 64] & ECC_ROW[check_index])
                                         ^ raw_code[DATA_BITS + CHECK_BITS*word + check_index];
      end
    end
  end

  gmf_clock_gate u_syndrome_gate (
    .clk(clk),
    .enable(raw_valid),
    .test_enable(scan_en),
    .gated_clk(syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome <= syndrome_next;
    syndrome_data <= raw_code[DATA_BITS-1:0];
  end

  // Correct single errors
  // A data bit flips where all eight check rows agree with the syndrome, which
  // is where the syndrome equals its column. A syndrome that matches no column
  // marks the word uncorrectable, and its data then passes unchanged.
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      flip[word] = '1;
      for (int check_index = 0; check_index < CHECK_BITS; check_index++) begin
        flip[word] = flip[word] & ~(ECC_ROW[check_index] ^ {64{syndrome[word][check_index]}});
      end
      data_next[64*word +: 64] = syndrome_data[64*word +: 64] ^ flip[word];
      word_corrected[word] = |flip[word];
      for (int check_index = 0; check_index < CHECK_BITS; check_index++) begin
        word_corrected[word] = word_corrected[word] | (syndrome[word] == CHECK_BITS'(1 << check_index));
      end
      word_uncorrectable[word] = (syndrome[word] != '0) & ~word_corrected[word];
    end
  end

  gmf_clock_gate u_corrected_gate (
    .clk(clk),
    .enable(syndrome_valid),
    .test_enable(scan_en),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    data <= data_next;
    corrected <= |word_corrected;
    uncorrectable <= |word_uncorrectable;
  end

endmodule
