// Gather scheduler

module gmf_gather
  import gmf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [1:0]               panel_committed,
  input  logic [1:0]               panel_empty,
  input  logic [3:0]               panel_passes0,
  input  logic [3:0]               panel_passes1,
  input  logic [1:0]               panel_writes_done,
  output logic [1:0]               panel_free,
  output logic                     gather_sel,
  output logic                     fetch_lookup,
  output logic                     fetch_lookup_buffer,
  output logic [6:0]               fetch_lookup_tile,
  input  logic                     fetch_found,
  input  logic [8:0]               found_entry,
  input  logic [5:0]               found_tile_rows,
  input  logic                     found_first_tile,
  input  logic                     found_last_tile,
  output logic [1:0]               index_read,
  output logic [7:0]               index_read_address,
  input  logic [8:0]               index_read_low,
  input  logic [8:0]               index_read_high,
  output logic                     issue_valid,
  output logic                     issue_read,
  output logic [PAIR_BITS-1:0]     issue_pair,
  output logic [BANK_ROW_BITS-1:0] issue_row,
  output logic                     issue_mask,
  output logic                     issue_first,
  input  logic                     credit_return,
  input  logic                     bank_wr_wait,
  input  logic                     pause,
  input  logic                     descriptor_granted,
  output logic                     first_issue,
  output logic                     stat_busy,
  output logic [7:0]               stat_credits,
  output logic                     perf_data_beat,
  output logic                     perf_pad_beat,
  output logic                     perf_credit_stall,
  output logic                     perf_desc_stall,
  output logic                     perf_panel
);

  localparam int PAIRS = NUM_BANKS / 2;
  localparam int LAST_WORD = 16;

  // Walk the tiles in gather order, one tile ahead of the beats
  logic       walk_buffer;
  logic       walk_active;
  logic [3:0] walk_pass;
  logic [6:0] walk_tile;
  logic [1:0] walk_taken;
  logic [3:0] walk_passes;
  logic       walk_open;

  logic       next_valid;
  logic       next_empty;
  logic       next_buffer;
  logic [8:0] next_entry;
  logic [5:0] next_rows;
  logic       next_first;
  logic       next_start;
  logic       next_last;
  logic       next_take;

  assign walk_passes = walk_buffer ? panel_passes1 : panel_passes0;
  assign walk_open = ~next_valid & ~fetch_lookup & ~walk_active & panel_committed[walk_buffer] & ~walk_taken[walk_buffer];
  assign fetch_lookup_buffer = walk_buffer;
  assign fetch_lookup_tile = walk_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_buffer <= 1'b0;
      walk_active <= 1'b0;
      walk_pass <= '0;
      walk_tile <= '0;
      walk_taken <= '0;
      fetch_lookup <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      walk_taken <= walk_taken & ~panel_free;
      if (next_take) begin
        next_valid <= 1'b0;
      end
      if (fetch_found) begin
        fetch_lookup <= 1'b0;
        next_valid <= 1'b1;
        if (found_last_tile) begin
          walk_tile <= '0;
          if (walk_pass == walk_passes) begin
            walk_active <= 1'b0;
            walk_buffer <= ~walk_buffer;
          end else begin
            walk_pass <= walk_pass + 4'd1;
          end
        end else begin
          walk_tile <= walk_tile + 7'd1;
        end
      end else if (walk_active && !next_valid && !fetch_lookup) begin
        fetch_lookup <= 1'b1;
      end else if (walk_open) begin
        walk_taken[walk_buffer] <= 1'b1;
        if (panel_empty[walk_buffer]) begin
          next_valid <= 1'b1;
          walk_buffer <= ~walk_buffer;
        end else begin
          walk_active <= 1'b1;
          walk_pass <= '0;
          walk_tile <= '0;
        end
      end
    end
  end

  // Hold the next tile, or a token for a panel without rows. The token goes
  // through the tile buffer like a tile, so that panel's buffer is freed in
  // order after the panels before it.
  always_ff @(posedge clk) begin
    if (fetch_found) begin
      next_empty <= 1'b0;
      next_buffer <= walk_buffer;
      next_entry <= found_entry;
      next_rows <= found_tile_rows;
      next_first <= found_first_tile;
      next_start <= (walk_pass == 4'd0) & (walk_tile == 7'd0);
      next_last <= found_last_tile & (walk_pass == walk_passes);
    end else if (walk_open) begin
      next_empty <= 1'b1;
      next_buffer <= walk_buffer;
    end
  end

  // Tile buffer halves
  logic [1:0]       half_valid;
  logic [1:0]       half_empty;
  logic [1:0]       half_buffer;
  logic [1:0][5:0]  half_rows;
  logic [1:0]       half_first;
  logic [1:0]       half_start;
  logic [1:0]       half_last;

  // Fetch the 17 index words that cover a tile
  logic       fill_half;
  logic       fill_active;
  logic [4:0] fill_word;
  logic       fill_target;
  logic       fill_buffer;
  logic [7:0] fill_base;
  logic       fill_odd;
  logic       fill_busy;

  logic       request_half;
  logic [4:0] request_word;
  logic       request_odd;
  logic       read_valid;
  logic       read_half;
  logic [4:0] read_word;
  logic       read_odd;
  logic       write_valid;
  logic       write_half;
  logic [4:0] write_word;
  logic       write_odd;
  logic [8:0] write_low;
  logic [8:0] write_high;

  assign fill_busy = fill_active | (index_read != 2'b00) | read_valid | write_valid;
  assign next_take = next_valid & ~fill_busy & ~half_valid[fill_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
      fill_active <= 1'b0;
      fill_word <= '0;
    end else if (next_take) begin
      fill_half <= ~fill_half;
      fill_active <= ~next_empty;
      fill_word <= '0;
    end else if (fill_active) begin
      fill_word <= fill_word + 5'd1;
      if (fill_word == 5'(LAST_WORD)) begin
        fill_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      fill_target <= fill_half;
      fill_buffer <= next_buffer;
      fill_base <= next_entry[8:1];
      fill_odd <= next_entry[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_read <= '0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      index_read[0] <= fill_active & ~fill_buffer;
      index_read[1] <= fill_active & fill_buffer;
      read_valid <= index_read != 2'b00;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_read_address <= fill_base + {3'd0, fill_word};
    request_half <= fill_target;
    request_word <= fill_word;
    request_odd <= fill_odd;
    read_half <= request_half;
    read_word <= request_word;
    read_odd <= request_odd;
    write_half <= read_half;
    write_word <= read_word;
    write_odd <= read_odd;
    write_low <= index_read_low;
    write_high <= index_read_high;
  end

  logic       cursor_half;
  logic [1:0] cursor_chunk;
  logic [4:0] cursor_row;
  logic [8:0] cursor_slot;

  gmf_tile_buffer u_tile_buffer (
    .clk(clk),
    .write_enable(write_valid),
    .write_half(write_half),
    .write_word(write_word),
    .write_odd(write_odd),
    .write_low(write_low),
    .write_high(write_high),
    .read_half(cursor_half),
    .read_row(cursor_row),
    .read_slot(cursor_slot)
  );

  // Form the beat under the cursor
  logic                     cursor_beat;
  logic                     cursor_token;
  logic                     cursor_pad;
  logic [8:0]               beat_slot;
  logic [PAIR_BITS-1:0]     beat_pair;
  logic [BANK_ROW_BITS-1:0] beat_row;
  logic                     tile_begin;
  logic                     tile_end;

  assign cursor_beat = half_valid[cursor_half] & ~half_empty[cursor_half];
  assign cursor_token = half_valid[cursor_half] & half_empty[cursor_half];
  assign cursor_pad = {1'b0, cursor_row} >= half_rows[cursor_half];
  assign beat_slot = cursor_pad ? 9'd0 : cursor_slot;
  assign beat_pair = PAIR_BITS'((32'(beat_slot) + 32'(cursor_chunk)) % PAIRS);
  assign beat_row = BANK_ROW_BITS'(32'(beat_slot) + (32'(cursor_chunk) / PAIRS) * 512);
  assign tile_begin = (cursor_chunk == 2'd0) & (cursor_row == 5'd0);
  assign tile_end = (cursor_chunk == 2'd3) & (cursor_row == 5'd31);

  logic                     form_valid;
  logic                     form_mask;
  logic                     form_first;
  logic                     form_start;
  logic                     form_last;
  logic                     form_buffer;
  logic [PAIR_BITS-1:0]     form_pair;
  logic [BANK_ROW_BITS-1:0] form_row;

  logic       paused;
  logic       bubble;
  logic [1:0] writes_done;
  logic [7:0] credits;
  logic       beat_ready;
  logic       issue_go;
  logic       form_take;
  logic       form_load;
  logic       token_done;
  logic       half_done;

  // Issue a beat when a credit, its descriptor and its panel's writes are there
  assign beat_ready = form_valid & ~paused & (~form_first | descriptor_granted) & (~form_start | writes_done[form_buffer]);
  assign issue_go = beat_ready & ~bubble & (credits != 8'd0);
  assign first_issue = issue_go & form_first;

  assign form_take = ~form_valid | issue_go;
  assign form_load = form_take & cursor_beat;
  assign token_done = cursor_token & ~form_valid & writes_done[half_buffer[cursor_half]];
  assign half_done = (form_load & tile_end) | token_done;

  // Register the controls that cross the spine, at the cost of one more
  // cycle before a pause, a bubble or a panel start takes effect
  always_ff @(posedge clk) begin
    if (rst) begin
      paused <= 1'b0;
      bubble <= 1'b0;
      writes_done <= '0;
    end else begin
      paused <= pause;
      bubble <= bank_wr_wait;
      writes_done <= panel_writes_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor_half <= 1'b0;
      cursor_chunk <= '0;
      cursor_row <= '0;
    end else if (token_done) begin
      cursor_half <= ~cursor_half;
    end else if (form_load) begin
      cursor_row <= cursor_row + 5'd1;
      if (cursor_row == 5'd31) begin
        cursor_chunk <= cursor_chunk + 2'd1;
      end
      if (tile_end) begin
        cursor_half <= ~cursor_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      form_valid <= 1'b0;
    end else if (form_take) begin
      form_valid <= cursor_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (form_load) begin
      form_mask <= cursor_pad;
      form_first <= half_first[cursor_half] & tile_begin;
      form_start <= half_start[cursor_half] & tile_begin;
      form_last <= half_last[cursor_half] & tile_end;
      form_buffer <= half_buffer[cursor_half];
      form_pair <= beat_pair;
      form_row <= beat_row;
    end
  end

  // Fill and drain the halves
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= '0;
    end else begin
      if (half_done) begin
        half_valid[cursor_half] <= 1'b0;
      end
      if (next_take && next_empty) begin
        half_valid[fill_half] <= 1'b1;
      end
      if (write_valid && write_word == 5'(LAST_WORD)) begin
        half_valid[write_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      half_empty[fill_half] <= next_empty;
      half_buffer[fill_half] <= next_buffer;
      half_rows[fill_half] <= next_rows;
      half_first[fill_half] <= next_first;
      half_start[fill_half] <= next_start;
      half_last[fill_half] <= next_last;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      issue_mask <= 1'b0;
      issue_first <= 1'b0;
    end else begin
      issue_valid <= issue_go;
      issue_read <= issue_go & ~form_mask;
      issue_mask <= issue_go & form_mask;
      issue_first <= issue_go & form_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pair <= '0;
      issue_row <= '0;
    end else if (issue_go) begin
      issue_pair <= form_pair;
      issue_row <= form_row;
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_return && !issue_go && credits != 8'hff) begin
      credits <= credits + 8'd1;
    end else if (issue_go && !credit_return) begin
      credits <= credits - 8'd1;
    end
  end

  assign stat_credits = credits;

  // Free a buffer once its last read has passed the SRAM. The three stages
  // follow the beat from the issue register to the SRAM edge.
  logic [1:0] free_issued;
  logic [1:0] free_station;
  logic [1:0] free_partition;
  logic [1:0] free_request;

  always_comb begin
    free_request = '0;
    if (issue_go && form_last) begin
      free_request[form_buffer] = 1'b1;
    end
    if (token_done) begin
      free_request[half_buffer[cursor_half]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_issued <= '0;
      free_station <= '0;
      free_partition <= '0;
      panel_free <= '0;
      gather_sel <= 1'b0;
    end else begin
      free_issued <= free_request;
      free_station <= free_issued;
      free_partition <= free_station;
      panel_free <= free_partition;
      if (panel_free != 2'b00) begin
        gather_sel <= ~gather_sel;
      end
    end
  end

  // Status and event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_busy <= 1'b0;
      perf_data_beat <= 1'b0;
      perf_pad_beat <= 1'b0;
      perf_credit_stall <= 1'b0;
      perf_desc_stall <= 1'b0;
      perf_panel <= 1'b0;
    end else begin
      if (issue_go && form_start) begin
        stat_busy <= 1'b1;
      end else if (issue_go && form_last) begin
        stat_busy <= 1'b0;
      end
      perf_data_beat <= issue_go & ~form_mask;
      perf_pad_beat <= issue_go & form_mask;
      perf_credit_stall <= beat_ready & (credits == 8'd0);
      perf_desc_stall <= form_valid & form_first & ~descriptor_granted & ~paused;
      perf_panel <= issue_go & form_last;
    end
  end

endmodule
