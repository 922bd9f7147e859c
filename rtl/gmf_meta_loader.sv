// Metadata loader

module gmf_meta_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        meta_valid,
  output logic        meta_ready,
  input  logic [31:0] meta_data,
  output logic [1:0]  panel_loaded,
  output logic [1:0]  panel_committed,
  output logic [12:0] panel_beats0,
  output logic [12:0] panel_beats1,
  output logic [1:0]  panel_half0,
  output logic [1:0]  panel_half1,
  output logic [3:0]  panel_passes0,
  output logic [3:0]  panel_passes1,
  output logic [1:0]  stat_buffers,
  input  logic [1:0]  panel_free,
  output logic        count_valid,
  output logic        count_buffer,
  output logic [4:0]  count_index,
  output logic [9:0]  count_low,
  output logic [9:0]  count_high,
  input  logic [1:0]  panel_mapped,
  input  logic [9:0]  total_rows0,
  input  logic [9:0]  total_rows1,
  input  logic [1:0]  index_read,
  input  logic [7:0]  index_read_address,
  output logic [8:0]  index_read_low,
  output logic [8:0]  index_read_high
);

  typedef enum logic [1:0] {
    WORD_HEADER,
    WORD_COUNT,
    WORD_TOTAL,
    WORD_INDEX
  } word_kind_t;

  word_kind_t  state;
  word_kind_t  state_next;
  logic [7:0]  word_count;
  logic [7:0]  word_count_next;
  logic [8:0]  index_left;
  logic [8:0]  index_left_next;
  logic        load_buffer;
  logic        load_buffer_next;
  logic [1:0]  in_use;
  logic [1:0]  in_use_next;
  logic        ready;
  logic        claim;
  logic        commit_empty;
  logic [9:0]  total_rows;
  logic [8:0]  total_words;
  logic        take_next;
  logic        take_after;

  // Accepted word
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;

  // Stage towards the index buffers and the tile mapper
  logic        forward_count;
  logic [7:0]  forward_number;
  logic        forward_last;
  logic        forward_buffer;
  logic [31:0] forward_data;
  logic [1:0]  forward_write;

  logic [1:0][31:0]  index_data;
  logic              read_buffer;
  logic [31:0]       read_word;
  logic              unused_read_bits;

  // Gate ready with rst so that it falls as soon as reset is asserted,
  // which can be between edges.
  assign meta_ready = ready & ~rst;

  // Register the port

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= meta_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= meta_data;
  end

  // Step through the words of a panel, one cycle behind the port
  assign total_rows = load_buffer ? total_rows1 : total_rows0;
  assign total_words = total_rows[9:1] + {8'd0, total_rows[0]};
  assign word_last = index_left == 9'd1;

  always_comb begin
    state_next = state;
    word_count_next = word_count;
    index_left_next = index_left;
    load_buffer_next = load_buffer;
    claim = 1'b0;
    commit_empty = 1'b0;
    case (state)
      WORD_HEADER: begin
        if (word_valid) begin
          state_next = WORD_COUNT;
          word_count_next = '0;
          claim = 1'b1;
        end
      end
      WORD_COUNT: begin
        if (word_valid) begin
          word_count_next = word_count + 8'd1;
          if (word_count == 8'd31) begin
            state_next = WORD_TOTAL;
          end
        end
      end
      WORD_TOTAL: begin
        if (panel_mapped[load_buffer]) begin
          word_count_next = '0;
          index_left_next = total_words;
          if (total_rows == '0) begin
            state_next = WORD_HEADER;
            load_buffer_next = ~load_buffer;
            commit_empty = 1'b1;
          end else begin
            state_next = WORD_INDEX;
          end
        end
      end
      WORD_INDEX: begin
        if (word_valid) begin
          word_count_next = word_count + 8'd1;
          index_left_next = index_left - 9'd1;
          if (word_last) begin
            state_next = WORD_HEADER;
            load_buffer_next = ~load_buffer;
          end
        end
      end
      default: begin
        state_next = WORD_HEADER;
      end
    endcase
  end

  // Claim a buffer at its header and release it at its free pulse
  always_comb begin
    in_use_next = in_use & ~panel_free;
    if (claim) begin
      in_use_next[load_buffer] = 1'b1;
    end
  end

  // Look one word ahead for ready, because a word can arrive unseen in this
  // cycle and meta_valid comes too late to be used. A header needs a free
  // buffer, and the word after the last count waits for the count total.
  always_comb begin
    case (state_next)
      WORD_HEADER: take_next = ~in_use_next[load_buffer_next];
      WORD_COUNT: take_next = 1'b1;
      WORD_INDEX: take_next = 1'b1;
      default: take_next = 1'b0;
    endcase
    case (state_next)
      WORD_HEADER: take_after = 1'b1;
      WORD_COUNT: take_after = word_count_next != 8'd31;
      WORD_INDEX: take_after = (index_left_next != 9'd1) | ~in_use_next[~load_buffer_next];
      default: take_after = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WORD_HEADER;
      word_count <= '0;
      index_left <= '0;
      load_buffer <= 1'b0;
      in_use <= '0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      word_count <= word_count_next;
      index_left <= index_left_next;
      load_buffer <= load_buffer_next;
      in_use <= in_use_next;
      ready <= take_next & (take_after | ~ready);
    end
  end

  assign stat_buffers = in_use;

  // Keep the header fields of each buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      panel_loaded <= '0;
    end else begin
      panel_loaded <= panel_loaded & ~panel_free;
      if (claim) begin
        panel_loaded[load_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_beats0 <= '0;
      panel_beats1 <= '0;
      panel_half0 <= '0;
      panel_half1 <= '0;
    end else begin
      if (claim && !load_buffer) begin
        panel_beats0 <= word_data[12:0];
        panel_half0 <= (word_data[14:13] == 2'd0) ? 2'd3 : word_data[14:13];
      end
      if (claim && load_buffer) begin
        panel_beats1 <= word_data[12:0];
        panel_half1 <= (word_data[14:13] == 2'd0) ? 2'd3 : word_data[14:13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim && !load_buffer) begin
      panel_passes0 <= word_data[18:15];
    end
    if (claim && load_buffer) begin
      panel_passes1 <= word_data[18:15];
    end
  end

  // Forward counts and index words
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_count <= 1'b0;
      forward_write <= '0;
    end else begin
      forward_count <= word_valid & (state == WORD_COUNT);
      forward_write[0] <= word_valid & (state == WORD_INDEX) & ~load_buffer;
      forward_write[1] <= word_valid & (state == WORD_INDEX) & load_buffer;
    end
  end

  always_ff @(posedge clk) begin
    forward_number <= word_count;
    forward_last <= word_last;
    forward_buffer <= load_buffer;
    forward_data <= word_data;
  end

  assign count_valid = forward_count;
  assign count_buffer = forward_buffer;
  assign count_index = forward_number[4:0];
  assign count_low = forward_data[9:0];
  assign count_high = forward_data[25:16];

  // Commit at the last index write, or once the counts sum to zero
  always_ff @(posedge clk) begin
    if (rst) begin
      panel_committed <= '0;
    end else begin
      panel_committed <= (panel_committed & ~panel_free) | (forward_write & {2{forward_last}});
      if (commit_empty) begin
        panel_committed[load_buffer] <= 1'b1;
      end
    end
  end

  // Index buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_index
    gmf_sram_256x32 u_index (
      .clk(clk),
      .enable(index_read[buffer] | forward_write[buffer]),
      .write_enable(forward_write[buffer]),
      .address(forward_write[buffer] ? forward_number : index_read_address),
      .write_data(forward_data),
      .read_data(index_data[buffer])
    );
  end

  // Select the data of the last read
  always_ff @(posedge clk) begin
    if (index_read != 2'b00) begin
      read_buffer <= index_read[1];
    end
  end

  assign read_word = index_data[read_buffer];
  assign index_read_low = read_word[8:0];
  assign index_read_high = read_word[24:16];

  // Reserved fields
  assign unused_read_bits = ^{read_word[31:25], read_word[15:9]};

endmodule
