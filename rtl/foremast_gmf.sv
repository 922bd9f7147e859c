// Activation feeder top level

// The four-bank product is foremast_gmf_n4 with gmf_bank_n4 partitions.
`ifdef GMF_N4
module foremast_gmf_n4
`else
module foremast_gmf
`endif
  import gmf_pkg::BANK_ROW_BITS, gmf_pkg::DATA_BITS, gmf_pkg::PAIR_BITS, gmf_pkg::SCAN_BANK;
#(
  parameter int NUM_BANKS = gmf_pkg::NUM_BANKS,
  localparam int SCAN_CHAINS = SCAN_BANK * NUM_BANKS + 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   dsp_valid,
  output logic                   dsp_ready,
  input  logic [11:0]            dsp_addr,
  input  logic [DATA_BITS-1:0]   dsp_data,
  input  logic                   meta_valid,
  output logic                   meta_ready,
  input  logic [31:0]            meta_data,
  output logic                   arr_valid,
  output logic [2*DATA_BITS-1:0] arr_data,
  output logic                   arr_mask,
  output logic                   arr_first,
  output logic                   arr_error,
  input  logic                   arr_credit,
  output logic                   arr_link_up,
  output logic                   wsd_valid,
  input  logic                   wsd_ready,
  output logic [63:0]            wsd_data,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int NP = NUM_BANKS / 2;
  localparam int BANK_CHAINS = SCAN_BANK * NUM_BANKS;

  // Stop at a bank count that no product has
  // The partitions take their depth from the build's bank count, since they
  // are instantiated without a parameter override, so the two must agree.
  if ((NUM_BANKS != 4 && NUM_BANKS != 8) || NUM_BANKS != gmf_pkg::NUM_BANKS) begin : g_bank_count
    $error("foremast_gmf: NUM_BANKS is %0d and GMF_NUM_BANKS %0d, and both must be 4 or 8", NUM_BANKS, gmf_pkg::NUM_BANKS);
  end

  logic                                rst;
  logic [NUM_BANKS-1:0]                bank_rst;
  logic                                reg_rst;
  logic                                reg_port_enable;

  logic [1:0]                          panel_loaded;
  logic [12:0]                         panel_beats0;
  logic [12:0]                         panel_beats1;
  logic [1:0]                          panel_half0;
  logic [1:0]                          panel_half1;
  logic [1:0]                          panel_writes_done;
  logic [1:0]                          panel_free;
  logic                                gather_sel;
  logic                                issue_valid;
  logic                                issue_read;
  logic [PAIR_BITS-1:0]                issue_pair;
  logic [BANK_ROW_BITS-1:0]            issue_row;
  logic                                issue_mask;
  logic                                issue_first;
  logic                                credit_return;
  logic                                bank_wr_wait;
  logic                                pause;
  logic                                stat_busy;
  logic [1:0]                          stat_buffers;
  logic [7:0]                          stat_credits;
  logic                                perf_data_beat;
  logic                                perf_pad_beat;
  logic                                perf_credit_stall;
  logic                                perf_desc_stall;
  logic                                perf_panel;

  logic [1:0]                          ecc_inject;
  logic                                ecc_inject_taken;
  logic                                ecc_event_valid;
  logic [1:0]                          ecc_corrected;
  logic [1:0]                          ecc_uncorrectable;
  logic [BANK_ROW_BITS-1:0]            ecc_row;
  logic [PAIR_BITS-1:0]                ecc_pair;

  logic [NUM_BANKS-1:0]                wr_valid;
  logic [BANK_ROW_BITS-1:0]            wr_row;
  logic [DATA_BITS-1:0]                wr_data;
  logic [1:0]                          wr_inject;
  logic [NUM_BANKS-1:0]                wr_done;
  logic [NUM_BANKS-1:0]                wr_wait;
  logic [NUM_BANKS-1:0]                req_wr_valid;
  logic [BANK_ROW_BITS-1:0]            req_wr_row;
  logic [DATA_BITS-1:0]                req_wr_data;
  logic [1:0]                          req_wr_inject;

  logic [NP-1:0]                       pair_rd_valid;
  logic [NP-1:0][BANK_ROW_BITS-1:0]    pair_rd_row;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] bank_rsp_data;
  logic [NUM_BANKS-1:0]                bank_rsp_corrected;
  logic [NUM_BANKS-1:0]                bank_rsp_uncorrectable;
  logic [NUM_BANKS-1:0]                bank_rsp_wr_done;
  logic [NUM_BANKS-1:0]                bank_rsp_wr_wait;

  logic [NP-1:0]                       read_select6;
  logic [NP-1:0]                       read_select7;
  logic [1:0][DATA_BITS-1:0]           lane_data;
  logic [1:0]                          lane_corrected;
  logic [1:0]                          lane_uncorrectable;

  logic                                request_level;
  logic                                hold_write;
  logic [9:0]                          hold_address;
  logic [31:0]                         hold_wdata;
  logic                                acknowledge_level;
  logic [31:0]                         read_data;
  logic                                unused_spine_scan_in;

  // Resets
  gmf_reset #(
    .NUM_BANKS(NUM_BANKS)
  ) u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst(rst),
    .bank_rst(bank_rst),
    .reg_rst(reg_rst),
    .reg_port_enable(reg_port_enable)
  );

  // Dispatch ingress and write bus
  gmf_dispatch_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_addr(dsp_addr),
    .dsp_data(dsp_data),
    .panel_loaded(panel_loaded),
    .panel_beats0(panel_beats0),
    .panel_beats1(panel_beats1),
    .panel_half0(panel_half0),
    .panel_half1(panel_half1),
    .panel_free(panel_free),
    .gather_sel(gather_sel),
    .panel_writes_done(panel_writes_done),
    .ecc_inject(ecc_inject),
    .ecc_inject_taken(ecc_inject_taken),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_inject(wr_inject),
    .wr_done(wr_done),
    .wr_wait(wr_wait),
    .bank_wr_wait(bank_wr_wait)
  );

  gmf_write_station #(
    .NUM_BANKS(NUM_BANKS)
  ) u_write_station (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_inject(wr_inject),
    .wr_done(wr_done),
    .wr_wait(wr_wait),
    .req_wr_valid(req_wr_valid),
    .req_wr_row(req_wr_row),
    .req_wr_data(req_wr_data),
    .req_wr_inject(req_wr_inject),
    .rsp_wr_done(bank_rsp_wr_done),
    .rsp_wr_wait(bank_rsp_wr_wait)
  );

  // Metadata, gather and descriptors
  gmf_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .wsd_valid(wsd_valid),
    .wsd_ready(wsd_ready),
    .wsd_data(wsd_data),
    .panel_loaded(panel_loaded),
    .panel_beats0(panel_beats0),
    .panel_beats1(panel_beats1),
    .panel_half0(panel_half0),
    .panel_half1(panel_half1),
    .panel_writes_done(panel_writes_done),
    .panel_free(panel_free),
    .gather_sel(gather_sel),
    .issue_valid(issue_valid),
    .issue_read(issue_read),
    .issue_pair(issue_pair),
    .issue_row(issue_row),
    .issue_mask(issue_mask),
    .issue_first(issue_first),
    .credit_return(credit_return),
    .bank_wr_wait(bank_wr_wait),
    .pause(pause),
    .stat_busy(stat_busy),
    .stat_buffers(stat_buffers),
    .stat_credits(stat_credits),
    .perf_data_beat(perf_data_beat),
    .perf_pad_beat(perf_pad_beat),
    .perf_credit_stall(perf_credit_stall),
    .perf_desc_stall(perf_desc_stall),
    .perf_panel(perf_panel)
  );

  // Read request stations
  for (genvar p = 0; p < NP; p++) begin : g_pair
    gmf_request_station #(
      .PAIR(p)
    ) u_request_station (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .issue_valid(issue_valid),
      .issue_read(issue_read),
      .issue_pair(issue_pair),
      .issue_row(issue_row),
      .req_rd_valid(pair_rd_valid[p]),
      .req_rd_row(pair_rd_row[p])
    );
  end

  // Bank partitions
  // Bank k is pair k mod NP of half k div NP, east banks first.
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
`ifdef GMF_N4
    gmf_bank_n4 u_bank (
`else
    gmf_bank u_bank (
`endif
      .clk(clk),
      .rst(bank_rst[k]),
      .req_rd_valid(pair_rd_valid[k % NP]),
      .req_rd_row(pair_rd_row[k % NP]),
      .req_wr_valid(req_wr_valid[k]),
      .req_wr_row(req_wr_row),
      .req_wr_data(req_wr_data),
      .req_wr_inject(req_wr_inject),
      .rsp_data(bank_rsp_data[k]),
      .rsp_corrected(bank_rsp_corrected[k]),
      .rsp_uncorrectable(bank_rsp_uncorrectable[k]),
      .rsp_wr_done(bank_rsp_wr_done[k]),
      .rsp_wr_wait(bank_rsp_wr_wait[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[SCAN_BANK*k +: SCAN_BANK]),
      .scan_out(scan_out[SCAN_BANK*k +: SCAN_BANK])
    );
  end

  // Response lanes, east for half 0 and west for half 1
  for (genvar h = 0; h < 2; h++) begin : g_lane
    gmf_response_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .read_select6(read_select6),
      .read_select7(read_select7),
      .bank_data(bank_rsp_data[h*NP +: NP]),
      .bank_corrected(bank_rsp_corrected[h*NP +: NP]),
      .bank_uncorrectable(bank_rsp_uncorrectable[h*NP +: NP]),
      .lane_data(lane_data[h]),
      .lane_corrected(lane_corrected[h]),
      .lane_uncorrectable(lane_uncorrectable[h])
    );
  end

  // Array egress
  gmf_array_egress u_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_read(issue_read),
    .issue_pair(issue_pair),
    .issue_row(issue_row),
    .issue_mask(issue_mask),
    .issue_first(issue_first),
    .read_select6(read_select6),
    .read_select7(read_select7),
    .lane_data(lane_data),
    .lane_corrected(lane_corrected),
    .lane_uncorrectable(lane_uncorrectable),
    .arr_valid(arr_valid),
    .arr_data(arr_data),
    .arr_mask(arr_mask),
    .arr_first(arr_first),
    .arr_error(arr_error),
    .arr_credit(arr_credit),
    .arr_link_up(arr_link_up),
    .credit_return(credit_return),
    .ecc_event_valid(ecc_event_valid),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_row(ecc_row),
    .ecc_pair(ecc_pair)
  );

  // Register block
  gmf_reg_frontend u_reg_frontend (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .port_enable(reg_port_enable),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(read_data)
  );

  gmf_reg_file #(
    .NUM_BANKS(NUM_BANKS)
  ) u_reg_file (
    .clk(clk),
    .rst(rst),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_wdata(hold_wdata),
    .acknowledge_level(acknowledge_level),
    .read_data(read_data),
    .pause(pause),
    .ecc_inject(ecc_inject),
    .ecc_inject_taken(ecc_inject_taken),
    .link_up(arr_link_up),
    .stat_busy(stat_busy),
    .stat_buffers(stat_buffers),
    .stat_credits(stat_credits),
    .perf_data_beat(perf_data_beat),
    .perf_pad_beat(perf_pad_beat),
    .perf_credit_stall(perf_credit_stall),
    .perf_desc_stall(perf_desc_stall),
    .perf_panel(perf_panel),
    .ecc_event_valid(ecc_event_valid),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .ecc_row(ecc_row),
    .ecc_pair(ecc_pair)
  );

  // Spine scan chains
  // Scan insertion stitches the spine chains, so the RTL ties their outputs.
  assign scan_out[SCAN_CHAINS-1:BANK_CHAINS] = '0;
  assign unused_spine_scan_in = ^scan_in[SCAN_CHAINS-1:BANK_CHAINS];

endmodule
