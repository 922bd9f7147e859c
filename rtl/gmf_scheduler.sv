// Scheduler

module gmf_scheduler
  import gmf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     meta_valid,
  output logic                     meta_ready,
  input  logic [31:0]              meta_data,
  output logic                     wsd_valid,
  input  logic                     wsd_ready,
  output logic [63:0]              wsd_data,
  output logic [1:0]               panel_loaded,
  output logic [12:0]              panel_beats0,
  output logic [12:0]              panel_beats1,
  output logic [1:0]               panel_half0,
  output logic [1:0]               panel_half1,
  input  logic [1:0]               panel_writes_done,
  output logic [1:0]               panel_free,
  output logic                     gather_sel,
  output logic                     issue_valid,
  output logic                     issue_read,
  output logic [PAIR_BITS-1:0]     issue_pair,
  output logic [BANK_ROW_BITS-1:0] issue_row,
  output logic                     issue_mask,
  output logic                     issue_first,
  input  logic                     credit_return,
  input  logic                     bank_wr_wait,
  input  logic                     pause,
  output logic                     stat_busy,
  output logic [1:0]               stat_buffers,
  output logic [7:0]               stat_credits,
  output logic                     perf_data_beat,
  output logic                     perf_pad_beat,
  output logic                     perf_credit_stall,
  output logic                     perf_desc_stall,
  output logic                     perf_panel
);

  // Panel state
  logic [1:0]  panel_committed;
  logic [1:0]  panel_mapped;
  logic [1:0]  panel_empty;
  logic [3:0]  panel_passes0;
  logic [3:0]  panel_passes1;
  logic [9:0]  total_rows0;
  logic [9:0]  total_rows1;

  // Count words into the tile mapper
  logic        count_valid;
  logic        count_buffer;
  logic [4:0]  count_index;
  logic [9:0]  count_low;
  logic [9:0]  count_high;

  // Index reads for the tile buffer
  logic [1:0]  index_read;
  logic [7:0]  index_read_address;
  logic [8:0]  index_read_low;
  logic [8:0]  index_read_high;

  // Tile searches
  logic        fetch_lookup;
  logic        fetch_lookup_buffer;
  logic [6:0]  fetch_lookup_tile;
  logic        fetch_found;
  logic        descriptor_lookup;
  logic        descriptor_lookup_buffer;
  logic [6:0]  descriptor_lookup_tile;
  logic        descriptor_found;
  logic [5:0]  found_expert;
  logic [8:0]  found_entry;
  logic [5:0]  found_tile_rows;
  logic [9:0]  found_expert_rows;
  logic [4:0]  found_expert_tiles;
  logic [6:0]  found_next_tile;
  logic        found_first_tile;
  logic        found_last_tile;
  logic        found_last_expert;

  // Descriptor handshake with the gather
  logic        descriptor_granted;
  logic        first_issue;

  gmf_meta_loader u_meta_loader (
    .clk(clk),
    .rst(rst),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .panel_loaded(panel_loaded),
    .panel_committed(panel_committed),
    .panel_beats0(panel_beats0),
    .panel_beats1(panel_beats1),
    .panel_half0(panel_half0),
    .panel_half1(panel_half1),
    .panel_passes0(panel_passes0),
    .panel_passes1(panel_passes1),
    .stat_buffers(stat_buffers),
    .panel_free(panel_free),
    .count_valid(count_valid),
    .count_buffer(count_buffer),
    .count_index(count_index),
    .count_low(count_low),
    .count_high(count_high),
    .panel_mapped(panel_mapped),
    .total_rows0(total_rows0),
    .total_rows1(total_rows1),
    .index_read(index_read),
    .index_read_address(index_read_address),
    .index_read_low(index_read_low),
    .index_read_high(index_read_high)
  );

  gmf_tile_mapper u_tile_mapper (
    .clk(clk),
    .rst(rst),
    .count_valid(count_valid),
    .count_buffer(count_buffer),
    .count_index(count_index),
    .count_low(count_low),
    .count_high(count_high),
    .panel_free(panel_free),
    .panel_mapped(panel_mapped),
    .panel_empty(panel_empty),
    .total_rows0(total_rows0),
    .total_rows1(total_rows1),
    .fetch_lookup(fetch_lookup),
    .fetch_lookup_buffer(fetch_lookup_buffer),
    .fetch_lookup_tile(fetch_lookup_tile),
    .fetch_found(fetch_found),
    .descriptor_lookup(descriptor_lookup),
    .descriptor_lookup_buffer(descriptor_lookup_buffer),
    .descriptor_lookup_tile(descriptor_lookup_tile),
    .descriptor_found(descriptor_found),
    .found_expert(found_expert),
    .found_entry(found_entry),
    .found_tile_rows(found_tile_rows),
    .found_expert_rows(found_expert_rows),
    .found_expert_tiles(found_expert_tiles),
    .found_next_tile(found_next_tile),
    .found_first_tile(found_first_tile),
    .found_last_tile(found_last_tile),
    .found_last_expert(found_last_expert)
  );

  gmf_gather u_gather (
    .clk(clk),
    .rst(rst),
    .panel_committed(panel_committed),
    .panel_empty(panel_empty),
    .panel_passes0(panel_passes0),
    .panel_passes1(panel_passes1),
    .panel_writes_done(panel_writes_done),
    .panel_free(panel_free),
    .gather_sel(gather_sel),
    .fetch_lookup(fetch_lookup),
    .fetch_lookup_buffer(fetch_lookup_buffer),
    .fetch_lookup_tile(fetch_lookup_tile),
    .fetch_found(fetch_found),
    .found_entry(found_entry),
    .found_tile_rows(found_tile_rows),
    .found_first_tile(found_first_tile),
    .found_last_tile(found_last_tile),
    .index_read(index_read),
    .index_read_address(index_read_address),
    .index_read_low(index_read_low),
    .index_read_high(index_read_high),
    .issue_valid(issue_valid),
    .issue_read(issue_read),
    .issue_pair(issue_pair),
    .issue_row(issue_row),
    .issue_mask(issue_mask),
    .issue_first(issue_first),
    .credit_return(credit_return),
    .bank_wr_wait(bank_wr_wait),
    .pause(pause),
    .descriptor_granted(descriptor_granted),
    .first_issue(first_issue),
    .stat_busy(stat_busy),
    .stat_credits(stat_credits),
    .perf_data_beat(perf_data_beat),
    .perf_pad_beat(perf_pad_beat),
    .perf_credit_stall(perf_credit_stall),
    .perf_desc_stall(perf_desc_stall),
    .perf_panel(perf_panel)
  );

  gmf_wsd_sequencer u_wsd_sequencer (
    .clk(clk),
    .rst(rst),
    .wsd_valid(wsd_valid),
    .wsd_ready(wsd_ready),
    .wsd_data(wsd_data),
    .panel_mapped(panel_mapped),
    .panel_committed(panel_committed),
    .panel_empty(panel_empty),
    .panel_passes0(panel_passes0),
    .panel_passes1(panel_passes1),
    .panel_free(panel_free),
    .descriptor_lookup(descriptor_lookup),
    .descriptor_lookup_buffer(descriptor_lookup_buffer),
    .descriptor_lookup_tile(descriptor_lookup_tile),
    .descriptor_found(descriptor_found),
    .found_expert(found_expert),
    .found_expert_rows(found_expert_rows),
    .found_expert_tiles(found_expert_tiles),
    .found_next_tile(found_next_tile),
    .found_last_expert(found_last_expert),
    .first_issue(first_issue),
    .descriptor_granted(descriptor_granted)
  );

endmodule
