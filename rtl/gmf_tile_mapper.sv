// Tile mapper

module gmf_tile_mapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_valid,
  input  logic        count_buffer,
  input  logic [4:0]  count_index,
  input  logic [9:0]  count_low,
  input  logic [9:0]  count_high,
  input  logic [1:0]  panel_free,
  output logic [1:0]  panel_mapped,
  output logic [1:0]  panel_empty,
  output logic [9:0]  total_rows0,
  output logic [9:0]  total_rows1,
  input  logic        fetch_lookup,
  input  logic        fetch_lookup_buffer,
  input  logic [6:0]  fetch_lookup_tile,
  output logic        fetch_found,
  input  logic        descriptor_lookup,
  input  logic        descriptor_lookup_buffer,
  input  logic [6:0]  descriptor_lookup_tile,
  output logic        descriptor_found,
  output logic [5:0]  found_expert,
  output logic [8:0]  found_entry,
  output logic [5:0]  found_tile_rows,
  output logic [9:0]  found_expert_rows,
  output logic [4:0]  found_expert_tiles,
  output logic [6:0]  found_next_tile,
  output logic        found_first_tile,
  output logic        found_last_tile,
  output logic        found_last_expert
);

  localparam int EXPERTS = 64;

  // Prefix sums end at each expert: row_end[e] counts the rows of experts 0
  // to e and tile_end[e] their tiles. Only a buffer set in panel_mapped holds
  // valid sums.
  logic [9:0] row_end [2][EXPERTS];
  logic [6:0] tile_end [2][EXPERTS];

  logic [5:0] low_tiles;
  logic [5:0] high_tiles;

  logic       sum_valid;
  logic       sum_buffer;
  logic [4:0] sum_index;
  logic [9:0] sum_low_rows;
  logic [9:0] sum_pair_rows;
  logic [5:0] sum_low_tiles;
  logic [5:0] sum_high_tiles;
  logic [9:0] running_rows;
  logic [6:0] running_tiles;
  logic [9:0] base_rows;
  logic [6:0] base_tiles;
  logic [9:0] pair_end_rows;
  logic [6:0] low_end_tiles;
  logic [6:0] pair_end_tiles;

  // Round each count up to whole tiles
  assign low_tiles = {1'b0, count_low[9:5]} + {5'd0, |count_low[4:0]};
  assign high_tiles = {1'b0, count_high[9:5]} + {5'd0, |count_high[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_buffer <= count_buffer;
    sum_index <= count_index;
    sum_low_rows <= count_low;
    sum_pair_rows <= count_low + count_high;
    sum_low_tiles <= low_tiles;
    sum_high_tiles <= high_tiles;
  end

  // Accumulate two experts a cycle
  assign base_rows = (sum_index == 5'd0) ? 10'd0 : running_rows;
  assign base_tiles = (sum_index == 5'd0) ? 7'd0 : running_tiles;
  assign pair_end_rows = base_rows + sum_pair_rows;
  assign low_end_tiles = base_tiles + {1'b0, sum_low_tiles};
  assign pair_end_tiles = low_end_tiles + {1'b0, sum_high_tiles};

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      row_end[sum_buffer][{sum_index, 1'b0}] <= base_rows + sum_low_rows;
      row_end[sum_buffer][{sum_index, 1'b1}] <= pair_end_rows;
      tile_end[sum_buffer][{sum_index, 1'b0}] <= low_end_tiles;
      tile_end[sum_buffer][{sum_index, 1'b1}] <= pair_end_tiles;
      running_rows <= pair_end_rows;
      running_tiles <= pair_end_tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_mapped <= '0;
      panel_empty <= '0;
    end else begin
      panel_mapped <= panel_mapped & ~panel_free;
      if (sum_valid && sum_index == 5'd31) begin
        panel_mapped[sum_buffer] <= 1'b1;
        panel_empty[sum_buffer] <= pair_end_rows == 10'd0;
      end
    end
  end

  assign total_rows0 = row_end[0][EXPERTS-1];
  assign total_rows1 = row_end[1][EXPERTS-1];

  // Take one search at a time from each client
  logic       fetch_busy;
  logic       descriptor_busy;
  logic       grant_fetch;
  logic       grant_descriptor;

  logic       search_valid;
  logic       search_client;
  logic       search_buffer;
  logic [6:0] search_tile;

  assign grant_fetch = fetch_lookup & ~fetch_busy;
  assign grant_descriptor = descriptor_lookup & ~descriptor_busy & ~grant_fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_busy <= 1'b0;
      descriptor_busy <= 1'b0;
      search_valid <= 1'b0;
    end else begin
      fetch_busy <= (fetch_busy & ~fetch_found) | grant_fetch;
      descriptor_busy <= (descriptor_busy & ~descriptor_found) | grant_descriptor;
      search_valid <= grant_fetch | grant_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    search_client <= grant_descriptor;
    search_buffer <= grant_descriptor ? descriptor_lookup_buffer : fetch_lookup_buffer;
    search_tile <= grant_descriptor ? descriptor_lookup_tile : fetch_lookup_tile;
  end

  // Compare the tile against every tile prefix sum
  logic                compare_valid;
  logic                compare_client;
  logic                compare_buffer;
  logic [6:0]          compare_tile;
  logic [EXPERTS-1:0]  compare_above;
  logic [EXPERTS-1:0]  above;

  always_comb begin
    for (int expert = 0; expert < EXPERTS; expert++) begin
      above[expert] = tile_end[search_buffer][expert] > search_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_client <= search_client;
    compare_buffer <= search_buffer;
    compare_tile <= search_tile;
    compare_above <= above;
  end

  // Pick the first expert that ends above the tile. The prefix sums never
  // fall, so compare_above is a thermometer code and one gate per expert
  // finds its lowest set bit.
  logic [EXPERTS-1:0] hit;
  logic [EXPERTS-1:0] hit_next;
  logic [5:0]         hit_expert;
  logic [9:0]         hit_end_rows;
  logic [9:0]         hit_start_rows;
  logic [6:0]         hit_end_tile;
  logic [6:0]         hit_start_tile;

  assign hit = compare_above & ~{compare_above[EXPERTS-2:0], 1'b0};
  assign hit_next = {1'b0, hit[EXPERTS-1:1]};

  always_comb begin
    hit_expert = '0;
    hit_end_rows = '0;
    hit_start_rows = '0;
    hit_end_tile = '0;
    hit_start_tile = '0;
    for (int expert = 0; expert < EXPERTS; expert++) begin
      hit_expert = hit_expert | ({6{hit[expert]}} & 6'(expert));
      hit_end_rows = hit_end_rows | ({10{hit[expert]}} & row_end[compare_buffer][expert]);
      hit_end_tile = hit_end_tile | ({7{hit[expert]}} & tile_end[compare_buffer][expert]);
      hit_start_rows = hit_start_rows | ({10{hit_next[expert]}} & row_end[compare_buffer][expert]);
      hit_start_tile = hit_start_tile | ({7{hit_next[expert]}} & tile_end[compare_buffer][expert]);
    end
  end

  logic       select_valid;
  logic       select_client;
  logic [6:0] select_tile;
  logic [6:0] select_total_tiles;
  logic [5:0] select_expert;
  logic [9:0] select_end_rows;
  logic [9:0] select_start_rows;
  logic [6:0] select_end_tile;
  logic [6:0] select_start_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_client <= compare_client;
    select_tile <= compare_tile;
    select_total_tiles <= tile_end[compare_buffer][EXPERTS-1];
    select_expert <= hit_expert;
    select_end_rows <= hit_end_rows;
    select_start_rows <= hit_start_rows;
    select_end_tile <= hit_end_tile;
    select_start_tile <= hit_start_tile;
  end

  // Place the tile within its expert
  logic [6:0] tile_in_expert;
  logic [9:0] expert_rows;
  logic [4:0] expert_tiles;
  logic [6:0] tile_after;

  assign tile_in_expert = select_tile - select_start_tile;
  assign expert_rows = select_end_rows - select_start_rows;
  assign expert_tiles = 5'(select_end_tile - select_start_tile);
  assign tile_after = select_tile + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_found <= 1'b0;
      descriptor_found <= 1'b0;
    end else begin
      fetch_found <= select_valid & ~select_client;
      descriptor_found <= select_valid & select_client;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      found_expert <= select_expert;
      found_entry <= 9'(select_start_rows + {tile_in_expert[4:0], 5'd0});
      found_tile_rows <= (expert_rows[9:5] > tile_in_expert[4:0]) ? 6'd32 : {1'b0, expert_rows[4:0]};
      found_expert_rows <= expert_rows;
      found_expert_tiles <= expert_tiles;
      found_next_tile <= select_end_tile;
      found_first_tile <= tile_in_expert == 7'd0;
      found_last_tile <= tile_after == select_total_tiles;
      found_last_expert <= select_end_tile == select_total_tiles;
    end
  end

endmodule
