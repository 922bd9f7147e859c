// Response lane of one half

module gmf_response_lane
  import gmf_pkg::*;
#(
  localparam int ROWS = NUM_BANKS / 2,
  localparam int STATIONS = (ROWS == 4) ? 3 : 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [ROWS-1:0]              read_select6,
  input  logic [ROWS-1:0]              read_select7,
  input  logic [ROWS-1:0][DATA_BITS-1:0] bank_data,
  input  logic [ROWS-1:0]              bank_corrected,
  input  logic [ROWS-1:0]              bank_uncorrectable,
  output logic [DATA_BITS-1:0]      lane_data,
  output logic                      lane_corrected,
  output logic                      lane_uncorrectable
);

  logic [STATIONS-1:0]             station_load;
  logic [STATIONS-1:0]             station_clk;
  logic [DATA_BITS-1:0]            row0_data;
  logic                            row0_corrected;
  logic                            row0_uncorrectable;
  logic [DATA_BITS-1:0]            row1_data;
  logic                            row1_corrected;
  logic                            row1_uncorrectable;
  logic [DATA_BITS-1:0]            far_select_data;
  logic                            far_select_corrected;
  logic                            far_select_uncorrectable;
  logic [DATA_BITS-1:0]            far_data;
  logic                            far_corrected;
  logic                            far_uncorrectable;
  logic [STATIONS-1:0]             merge_select;
  logic                            merge_clk;
  logic [DATA_BITS-1:0]            merge_data;
  logic                            merge_corrected;
  logic                            merge_uncorrectable;

  // Load each station only for a read of its rows
  // Rows 0 and 1 have a station each. With four rows, rows 2 and 3 share
  // one at mid height, which takes the row that the beat reads by an AND-OR
  // select.
  assign station_load[0] = read_select6[0];
  assign station_load[1] = read_select6[1];

  if (ROWS == 4) begin : g_far_select
    assign station_load[2] = read_select6[2] | read_select6[3];
    assign far_select_data = ({DATA_BITS{read_select6[2]}} & bank_data[2]) | ({DATA_BITS{read_select6[3]}} & bank_data[3]);
    assign far_select_corrected = (read_select6[2] & bank_corrected[2]) | (read_select6[3] & bank_corrected[3]);
    assign far_select_uncorrectable = (read_select6[2] & bank_uncorrectable[2]) | (read_select6[3] & bank_uncorrectable[3]);
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    gmf_clock_gate u_station_gate (
      .clk(clk),
      .enable(station_load[s]),
      .test_enable(scan_en),
      .gated_clk(station_clk[s])
    );
  end

  always_ff @(posedge station_clk[0]) begin
    row0_data <= bank_data[0];
    row0_corrected <= bank_corrected[0];
    row0_uncorrectable <= bank_uncorrectable[0];
  end

  always_ff @(posedge station_clk[1]) begin
    row1_data <= bank_data[1];
    row1_corrected <= bank_corrected[1];
    row1_uncorrectable <= bank_uncorrectable[1];
  end

  // Merge the stations onto the lane
  assign merge_select[0] = read_select7[0];
  assign merge_select[1] = read_select7[1];

  if (ROWS == 4) begin : g_far
    always_ff @(posedge station_clk[2]) begin
      far_data <= far_select_data;
      far_corrected <= far_select_corrected;
      far_uncorrectable <= far_select_uncorrectable;
    end

    assign merge_select[2] = read_select7[2] | read_select7[3];

    assign merge_data = ({DATA_BITS{merge_select[0]}} & row0_data) | ({DATA_BITS{merge_select[1]}} & row1_data) | ({DATA_BITS{merge_select[2]}} & far_data);
    assign merge_corrected = (merge_select[0] & row0_corrected) | (merge_select[1] & row1_corrected) | (merge_select[2] & far_corrected);
    assign merge_uncorrectable = (merge_select[0] & row0_uncorrectable) | (merge_select[1] & row1_uncorrectable) | (merge_select[2] & far_uncorrectable);
  end else begin : g_near
    assign merge_data = ({DATA_BITS{merge_select[0]}} & row0_data) | ({DATA_BITS{merge_select[1]}} & row1_data);
    assign merge_corrected = (merge_select[0] & row0_corrected) | (merge_select[1] & row1_corrected);
    assign merge_uncorrectable = (merge_select[0] & row0_uncorrectable) | (merge_select[1] & row1_uncorrectable);
  end

  gmf_clock_gate u_merge_gate (
    .clk(clk),
    .enable(|merge_select),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    lane_data <= merge_data;
    lane_corrected <= merge_corrected;
    lane_uncorrectable <= merge_uncorrectable;
  end

endmodule
