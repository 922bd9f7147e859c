// Feeder top-level testbench

`ifndef GMF_TB_DUT
`define GMF_TB_DUT foremast_gmf
`endif

module foremast_gmf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gmf_ref_model::*;

  // Stop on sizes that the bench does not model
  // Where warnings are not fatal, an elaboration $fatal is only a warning in
  // the Verilator build, so the missing module stops that build as well.
  if (!SIZES_AGREE) begin : unsupported_sizes
    $fatal(1, "bench: GMF_TB_BANKS %0d, GMF_TB_SETS %0d and GMF_TB_ROW_BITS %0d, only 8, 2, 9 and 4, 4, 10 are supported",
           BANKS, SETS, ROW_BITS);
    bench_takes_4_or_8_banks stop ();
  end

  localparam int SCAN_CHAINS = 4 * BANKS + 9;
  localparam int ERROR_LIMIT = 30;
  // A descriptor may trail its commit by 16 cycles and the previous expert's first issue by 10.
  localparam int COMMIT_LEAD = 16;
  localparam int ISSUE_LEAD = 10;

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ECC_INJECT = 12'h00C;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h014;
  localparam bit [11:0] REG_ECC_LAST_ERROR = 12'h018;
  localparam bit [11:0] REG_PERF_DATA_BEATS = 12'h01C;
  localparam bit [11:0] REG_PERF_PAD_BEATS = 12'h020;
  localparam bit [11:0] REG_PERF_CREDIT_STALLS = 12'h024;
  localparam bit [11:0] REG_PERF_DESC_STALLS = 12'h028;
  localparam bit [11:0] REG_PERF_PANELS = 12'h02C;
  localparam int REVISION = 1;
  localparam bit [31:0] ID_VALUE = {16'h474D, 8'(REVISION), 8'(BANKS)};

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real drive_delay;
  real reg_drive_delay;

  // Ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic dsp_valid;
  logic dsp_ready;
  logic [11:0] dsp_addr;
  logic [511:0] dsp_data;
  logic meta_valid;
  logic meta_ready;
  logic [31:0] meta_data;
  logic arr_valid;
  logic [1023:0] arr_data;
  logic arr_mask;
  logic arr_first;
  logic arr_error;
  logic arr_credit;
  logic arr_link_up;
  logic wsd_valid;
  logic wsd_ready;
  logic [63:0] wsd_data;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  `GMF_TB_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_addr(dsp_addr),
    .dsp_data(dsp_data),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .arr_valid(arr_valid),
    .arr_data(arr_data),
    .arr_mask(arr_mask),
    .arr_first(arr_first),
    .arr_error(arr_error),
    .arr_credit(arr_credit),
    .arr_link_up(arr_link_up),
    .wsd_valid(wsd_valid),
    .wsd_ready(wsd_ready),
    .wsd_data(wsd_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  gmf_random rng;
  gmf_random noise;
  gmf_model model;
  longint cycle;
  int errors;
  int panel_serial;
  event sampled;

  // Reset tracking
  bit judge;
  bit clk_in_reset;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  longint link_rise_cycle;
  bit link_seen;
  bit reg_judge;
  int reg_reset_cycles;

  // Panels since the last clk reset, in metadata order
  gmf_panel panels[$];
  int sb_next;

  // Metadata driver
  typedef struct {
    bit [31:0] word;
    int panel;
    bit header;
    bit last;
  } meta_item_t;
  meta_item_t meta_q[$];
  bit meta_presenting;
  int meta_stall;

  // Dispatch driver
  typedef struct {
    bit [11:0] addr;
    bit [511:0] data;
    int panel;
  } dsp_item_t;
  dsp_item_t dsp_q[$];
  bit dsp_presenting;
  int dsp_stall;
  bit [1:0] inject_pending;
  longint dsp_accepts;
  longint dsp_first_accept;
  longint dsp_last_accept;

  // Writes waiting for an earlier panel's last read
  typedef struct {
    int reader;
    longint cycle;
    int writer;
    int position;
  } guard_t;
  guard_t guards[$];
  longint accept_cycles[$];

  // Descriptors since the last clk reset
  typedef struct {
    bit [63:0] word;
    int panel;
    int expert;
    int pass;
    longint valid_cycle;
    longint accept_cycle;
    longint first_cycle;
    bit late_reported;
  } desc_t;
  desc_t descs[$];
  int desc_offer;
  int desc_first;
  int held[$];
  bit wsd_offered;
  bit [63:0] wsd_offered_word;
  int wsd_ready_pct;
  bit loader_hold;
  int lead_max;

  // Array model
  int arr_depth;
  bit credit_manual;
  int return_min;
  int return_max;
  longint return_due[$];
  int credits_to_send;
  int manual_pulses;
  longint credits_delivered;
  longint beats_since_link;
  bit credit_driven;
  longint latency_expect;
  longint latency_checked;
  bit latency_arm;
  bit credit_hold;
  int held_returns;
  bit pulse_watch;
  longint pulse_cycle;

  // Run statistics
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint data_beats;
  longint pad_beats;
  longint bench_data_beats;
  longint bench_pad_beats;
  longint bench_panels;
  longint beats_seen;

  // Pause window
  bit pause_quiet;
  longint pause_quiet_from;

  // Register port results
  longint reg_request_cycle;
  longint reg_ack_cycle;
  bit reg_abort;

  // Port cycles of the data beats while a counter is cleared
  bit log_data_beats;
  longint data_beat_cycles[$];

  // SRAM upset for the next edge
  bit upset_next;
  int upset_width;
  int upset_row;
  bit [127:0] upset_mask;

  // Report one failure
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Clocks
  initial begin
    clk = 0;
    period_ns = 0.714;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    drive_delay = period_ns * 0.2;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // The register clock runs at 2857 ps with an offset that is no multiple of the clk period.
  initial begin
    reg_clk = 0;
    reg_drive_delay = 0.4;
    #(1.234);
    forever begin
      #(1.428);
      reg_clk = 1;
      #(1.429);
      reg_clk = 0;
    end
  end

  // Drive after the rising edge and sample at the falling edge
  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_delay);
      drive_step();
      @(negedge clk);
      sample_step();
      ->sampled;
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(sampled);
  endtask

  // Upset, metadata, dispatch, loader and credit drivers
  function automatic void drive_step();
    gmf_sram_upset::armed = upset_next;
    if (upset_next) begin
      gmf_sram_upset::width = upset_width;
      gmf_sram_upset::row = upset_row[7:0];
      gmf_sram_upset::mask = upset_mask;
    end
    upset_next = 0;

    if (!meta_presenting && meta_q.size() > 0 && !clk_in_reset_hold())
      if (!rng.percent(meta_stall))
        meta_presenting = 1;
    meta_valid = meta_presenting;
    meta_data = meta_presenting ? meta_q[0].word : noise.next32();

    if (!dsp_presenting && dsp_q.size() > 0 && !clk_in_reset_hold())
      if (!rng.percent(dsp_stall))
        dsp_presenting = 1;
    dsp_valid = dsp_presenting;
    dsp_addr = dsp_presenting ? dsp_q[0].addr : noise.next32() % 4096;
    dsp_data = dsp_presenting ? dsp_q[0].data : noise.data512();

    wsd_ready = !loader_hold && rng.percent(wsd_ready_pct);

    while (return_due.size() > 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      credits_to_send++;
    end
    credit_driven = 0;
    if (manual_pulses > 0) begin
      manual_pulses--;
      credit_driven = 1;
    end
    else if (!credit_manual && credits_to_send > 0) begin
      credits_to_send--;
      credit_driven = 1;
    end
    if (credit_driven && latency_arm) begin
      latency_expect = cycle + 12;
      latency_arm = 0;
    end
    if (credit_driven && pulse_watch) begin
      pulse_cycle = cycle;
      pulse_watch = 0;
    end
    arr_credit = credit_driven;
  endfunction

  // Drivers hold back only while rst_n is low and the reset has not yet acted
  function automatic bit clk_in_reset_hold();
    return rst_n === 0 && cycle <= reset_assert_cycle + 3;
  endfunction

  // Sample every port at the falling edge
  function automatic void sample_step();
    bit link;

    if (rst_n === 0 && cycle == reset_assert_cycle + 4)
      judge = 1;
    if (!judge || (rst_n === 0 && cycle <= reset_assert_cycle + 3))
      return;

    link = (arr_link_up === 1);
    if (arr_link_up !== 0 && arr_link_up !== 1)
      fail("arr_link_up is unknown");
    if (rst_n === 0 && arr_link_up !== 0)
      fail("arr_link_up high during rst_n");

    // Link edges
    if (link && !link_seen) begin
      link_rise_cycle = cycle;
      clk_in_reset = 0;
      credits_to_send = credit_manual ? 0 : arr_depth;
      manual_pulses = credit_manual ? arr_depth : 0;
      credits_delivered = 0;
      beats_since_link = 0;
      return_due.delete();
      // The reset ends on the fifth edge after rst_n rises, and the link
      // rises on the sixth, or on the seventh where the release meets the
      // synchroniser's setup window (interface, Resets)
      note($sformatf("arr_link_up rose, %0d cycles after rst_n release", cycle - reset_release_cycle));
      if (cycle - reset_release_cycle < 6)
        fail("arr_link_up rose before the sixth edge after the rst_n release");
      if (cycle - reset_release_cycle > 7)
        fail("arr_link_up rose after the seventh edge after the rst_n release");
    end
    if (!link && link_seen) begin
      credits_to_send = 0;
      manual_pulses = 0;
      held_returns = 0;
      return_due.delete();
      held.delete();
      wsd_offered = 0;
      if (rst_n !== 0)
        fail("arr_link_up fell without a reset");
    end
    link_seen = link;

    // Ready and valid outputs stay low while the link is down
    if (!link) begin
      if (dsp_ready !== 0)
        fail("dsp_ready not low while the clk domain is in reset");
      if (meta_ready !== 0)
        fail("meta_ready not low while the clk domain is in reset");
      if (wsd_valid !== 0)
        fail("wsd_valid not low while the clk domain is in reset");
      if (arr_valid !== 0)
        fail("arr_valid not low while the clk domain is in reset");
    end
    else begin
      if (dsp_ready !== 0 && dsp_ready !== 1)
        fail("dsp_ready is unknown");
      if (meta_ready !== 0 && meta_ready !== 1)
        fail("meta_ready is unknown");
      if (wsd_valid !== 0 && wsd_valid !== 1)
        fail("wsd_valid is unknown");
      if (arr_valid !== 0 && arr_valid !== 1)
        fail("arr_valid is unknown");
    end

    // Credits sent while the link is down are dropped by the array as well
    if (credit_driven && link)
      credits_delivered++;

    if (meta_presenting && meta_ready === 1)
      meta_accept();
    if (dsp_presenting && dsp_ready === 1)
      dsp_accept();
    if (link)
      wsd_sample();
    if (arr_valid === 1 && link)
      beat_arrive();
    else if (latency_expect >= 0 && cycle >= latency_expect) begin
      fail($sformatf("no beat in cycle %0d, 12 cycles after the credit", latency_expect));
      latency_expect = -1;
    end
    desc_deadline();
  endfunction

  // Metadata word accepted
  function automatic void meta_accept();
    meta_item_t item;
    gmf_panel panel;
    item = meta_q.pop_front();
    meta_presenting = 0;
    panel = panels[item.panel];
    if (item.header) begin
      panel.header_cycle = cycle;
      if (item.panel >= 2)
        header_free_check(item.panel);
    end
    if (item.last)
      panel.commit_cycle = cycle;
  endfunction

  // A header needs the buffer of the panel two before it
  function automatic void header_free_check(int index);
    gmf_panel older;
    older = panels[index - 2];
    if (older.total() == 0) begin
      if (older.accepted.size() != older.beats)
        fail($sformatf("header of panel %0d accepted before the writes of N = 0 panel %0d", panels[index].id, older.id));
    end
    else if (!older.finished)
      guards.push_back('{reader: index - 2, cycle: cycle, writer: -1 - index, position: -1});
    else if (cycle < older.last_read_cycle - 6)
      fail($sformatf("header of panel %0d accepted before panel %0d freed its buffer", panels[index].id, older.id));
  endfunction

  // Dispatch beat accepted
  function automatic void dsp_accept();
    dsp_item_t item;
    gmf_panel panel;
    write_t write;
    int slot_half;
    item = dsp_q.pop_front();
    dsp_presenting = 0;
    panel = panels[item.panel];
    write.addr = item.addr;
    write.data = item.data;
    write.inject = inject_pending;
    write.cycle = cycle;
    inject_pending = 0;
    panel.accepted.push_back(write);
    accept_cycles.push_back(cycle);
    if (dsp_accepts == 0)
      dsp_first_accept = cycle;
    dsp_accepts++;
    dsp_last_accept = cycle;
    if (panel.header_cycle < 0 || panel.header_cycle >= cycle)
      fail($sformatf("dispatch beat of panel %0d accepted before its header", panel.id));

    // Note the beats that must wait for an earlier panel reading this half
    slot_half = item.addr[11];
    for (int k = 0; k < item.panel; k++) begin
      gmf_panel older;
      older = panels[k];
      if (older.total() == 0 || !older.reads_half(slot_half) || older.finished)
        continue;
      guards.push_back('{reader: k, cycle: cycle, writer: item.panel, position: accept_cycles.size() - 1});
    end
  endfunction

  // Descriptor port
  function automatic void wsd_sample();
    if (wsd_valid === 1) begin
      if (!wsd_offered) begin
        wsd_offered = 1;
        wsd_offered_word = wsd_data;
        desc_offered();
      end
      else if (wsd_data !== wsd_offered_word)
        fail("wsd_data changed before the transfer");
      if (wsd_ready === 1) begin
        desc_accepted();
        wsd_offered = 0;
      end
    end
    else if (wsd_offered) begin
      fail("wsd_valid fell before the transfer");
      wsd_offered = 0;
    end
  endfunction

  function automatic void desc_offered();
    desc_t entry;
    gmf_panel panel;
    if (desc_offer >= descs.size()) begin
      fail($sformatf("unexpected descriptor %h", wsd_data));
      return;
    end
    entry = descs[desc_offer];
    panel = panels[entry.panel];
    descs[desc_offer].valid_cycle = cycle;
    if (wsd_data !== entry.word)
      fail($sformatf("descriptor %0d is %h, expected %h (panel %0d pass %0d expert %0d)", desc_offer, wsd_data, entry.word, panel.id, entry.pass, entry.expert));
    if (panel.commit_cycle < 0 || cycle <= panel.commit_cycle)
      fail($sformatf("descriptor of panel %0d expert %0d left before its panel committed", panel.id, entry.expert));
    if (desc_offer == 0)
      desc_delay(cycle - panel.commit_cycle - 1);
    else if (descs[desc_offer - 1].first_cycle >= 0) begin
      longint earliest;
      earliest = descs[desc_offer - 1].first_cycle - 9;
      if (cycle < earliest)
        fail($sformatf("descriptor of expert %0d left before the previous expert's first beat issued", entry.expert));
      if (panel.commit_cycle + 1 > earliest)
        earliest = panel.commit_cycle + 1;
      desc_delay(cycle - earliest);
    end
  endfunction

  // Cycles between the moment a descriptor may leave and its valid
  function automatic void desc_delay(longint delay);
    if (delay > lead_max)
      lead_max = int'(delay);
  endfunction

  function automatic void desc_accepted();
    if (desc_offer >= descs.size())
      return;
    descs[desc_offer].accept_cycle = cycle;
    held.push_back(desc_offer);
    if (held.size() > 2)
      fail($sformatf("loader holds %0d descriptors", held.size()));
    desc_offer++;
  endfunction

  // A descriptor must follow the previous expert's first beat or its commit promptly
  function automatic void desc_deadline();
    longint deadline;
    gmf_panel panel;
    if (desc_offer >= descs.size() || wsd_offered || descs[desc_offer].late_reported)
      return;
    panel = panels[descs[desc_offer].panel];
    if (panel.commit_cycle < 0)
      return;
    deadline = panel.commit_cycle + COMMIT_LEAD;
    if (desc_offer > 0) begin
      if (descs[desc_offer - 1].first_cycle < 0)
        return;
      if (descs[desc_offer - 1].first_cycle - 9 + ISSUE_LEAD > deadline)
        deadline = descs[desc_offer - 1].first_cycle - 9 + ISSUE_LEAD;
    end
    if (cycle > deadline) begin
      fail($sformatf("descriptor %0d (panel %0d expert %0d pass %0d) not offered by cycle %0d", desc_offer, panel.id, descs[desc_offer].expert, descs[desc_offer].pass, deadline));
      descs[desc_offer].late_reported = 1;
    end
  endfunction

  // Array beat
  function automatic void beat_arrive();
    beat_t expect_beat;
    gmf_panel panel;

    beats_seen++;
    beats_since_link++;
    if (beats_since_link > credits_delivered)
      fail($sformatf("beat without a credit (%0d beats, %0d credits)", beats_since_link, credits_delivered));
    if (credit_manual)
      ;
    else if (credit_hold)
      held_returns++;
    else
      return_due.push_back(cycle + rng.between(return_min, return_max));
    if (latency_expect >= 0) begin
      if (cycle != latency_expect)
        fail($sformatf("beat in cycle %0d, expected in cycle %0d", cycle, latency_expect));
      latency_expect = -1;
      latency_checked++;
    end
    else if (credit_manual && latency_checked > 0)
      fail("beat with no credit pulse waiting");
    if (pause_quiet && cycle >= pause_quiet_from)
      fail("beat while PAUSE is set");
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;

    // Start the next panel with rows
    if (!model.active) begin
      while (sb_next < panels.size() && panels[sb_next].total() == 0)
        sb_next++;
      if (sb_next >= panels.size()) begin
        fail("beat with no panel to gather");
        return;
      end
      panel_start(sb_next);
    end
    panel = panels[sb_next];
    panel.arrived++;
    panel.latest_cycle = cycle;

    void'(model.next(expect_beat));
    if (expect_beat.mask) begin
      pad_beats++;
      bench_pad_beats++;
    end
    else begin
      data_beats++;
      bench_data_beats++;
      if (log_data_beats)
        data_beat_cycles.push_back(cycle);
    end
    if (!expect_beat.mask)
      panel.last_read_cycle = cycle;
    beat_compare(panel, expect_beat);
    if (expect_beat.first)
      first_beat(panel, expect_beat);

    if (!model.active) begin
      panel.finished = 1;
      panel.last_cycle = cycle;
      bench_panels++;
      note($sformatf("panel %0d gathered, cycles %0d to %0d", panel.id, panel.first_cycle, cycle));
      guard_release(sb_next);
      sb_next++;
    end
  endfunction

  // Apply every write up to this panel and check its start rules.
  // A beat at the port issued nine cycles earlier, one edge at least after the commit and the last write.
  function automatic void panel_start(int index);
    gmf_panel panel;
    panel = panels[index];
    if (panel.accepted.size() != panel.beats)
      fail($sformatf("panel %0d started with %0d of %0d writes accepted", panel.id, panel.accepted.size(), panel.beats));
    if (panel.commit_cycle < 0 || cycle < panel.commit_cycle + 10)
      fail($sformatf("panel %0d started before it committed", panel.id));
    if (panel.accepted.size() > 0 && cycle < panel.accepted[$].cycle + 11)
      fail($sformatf("panel %0d started before its writes reached the banks", panel.id));
    for (int k = 0; k <= index; k++) begin
      if (!panels[k].applied) begin
        foreach (panels[k].accepted[i])
          model.write(panels[k].accepted[i]);
        panels[k].applied = 1;
      end
    end
    panel.first_cycle = cycle;
    model.start(panel);
  endfunction

  function automatic void beat_compare(gmf_panel panel, beat_t expect_beat);
    string where;
    where = $sformatf("panel %0d pass %0d expert %0d tile %0d chunk %0d row %0d slot %0d", panel.id, expect_beat.pass, expect_beat.expert, expect_beat.tile, expect_beat.chunk, expect_beat.row, expect_beat.slot);
    if (arr_mask !== expect_beat.mask)
      fail($sformatf("arr_mask %b, expected %b at %s", arr_mask, expect_beat.mask, where));
    if (arr_first !== expect_beat.first)
      fail($sformatf("arr_first %b, expected %b at %s", arr_first, expect_beat.first, where));
    if (arr_error !== expect_beat.error)
      fail($sformatf("arr_error %b, expected %b at %s", arr_error, expect_beat.error, where));
    if (!expect_beat.known)
      fail($sformatf("bench reads a row it does not know at %s", where));
    else if (arr_data !== expect_beat.data) begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 1024; i++)
        if (arr_data[i] !== expect_beat.data[i])
          wrong++;
      fail($sformatf("arr_data wrong in %0d bits at %s (half 0 %s, half 1 %s)", wrong, where, arr_data[511:0] === expect_beat.data[511:0] ? "right" : "wrong", arr_data[1023:512] === expect_beat.data[1023:512] ? "right" : "wrong"));
    end
  endfunction

  // The loader sees the expert's first beat
  function automatic void first_beat(gmf_panel panel, beat_t expect_beat);
    desc_t entry;
    if (desc_first >= descs.size()) begin
      fail("first beat with no descriptor expected");
      return;
    end
    entry = descs[desc_first];
    if (entry.panel != sb_next || entry.expert != expect_beat.expert || entry.pass != expect_beat.pass)
      fail("descriptor stream and gather disagree");
    if (entry.accept_cycle < 0)
      fail($sformatf("first beat of expert %0d pass %0d before its descriptor was accepted", entry.expert, entry.pass));
    else if (cycle < entry.accept_cycle + 10)
      fail($sformatf("first beat of expert %0d issued %0d cycles after its descriptor", entry.expert, cycle - 9 - entry.accept_cycle));
    if (held.size() > 0 && held[0] == desc_first)
      void'(held.pop_front());
    else
      fail("loader does not hold the descriptor of this expert");
    descs[desc_first].first_cycle = cycle;
    if (desc_first + 1 < descs.size() && descs[desc_first + 1].valid_cycle >= 0) begin
      longint earliest;
      earliest = cycle - 9;
      if (descs[desc_first + 1].valid_cycle < earliest)
        fail($sformatf("descriptor of expert %0d left before the first beat of expert %0d issued", descs[desc_first + 1].expert, entry.expert));
      if (panels[descs[desc_first + 1].panel].commit_cycle + 1 > earliest)
        earliest = panels[descs[desc_first + 1].panel].commit_cycle + 1;
      desc_delay(descs[desc_first + 1].valid_cycle - earliest);
    end
    desc_first++;
  endfunction

  // Check the writes and headers that waited for this panel's last read.
  // A read passes the SRAM six cycles before its beat reaches the port, which ends the hold.
  // The model applied none of the held writes while this panel was compared, so an early write shows as wrong data.
  function automatic void guard_release(int reader);
    guard_t kept[$];
    gmf_panel panel;
    longint hold_end;
    int first_held;
    int during_hold;
    panel = panels[reader];
    hold_end = panel.last_read_cycle - 6;
    first_held = -1;
    foreach (guards[i]) begin
      if (guards[i].reader != reader) begin
        kept.push_back(guards[i]);
        continue;
      end
      if (guards[i].writer < 0) begin
        if (guards[i].cycle < hold_end)
          fail($sformatf("header of panel %0d accepted in cycle %0d, before panel %0d freed its buffer", panels[-1 - guards[i].writer].id, guards[i].cycle, panel.id));
      end
      else if (guards[i].cycle < hold_end && (first_held < 0 || guards[i].position < first_held))
        first_held = guards[i].position;
    end
    guards = kept;

    // Count the beats taken from the first held one until the hold ends
    if (first_held < 0)
      return;
    during_hold = 0;
    for (int i = first_held; i < accept_cycles.size(); i++)
      if (accept_cycles[i] < hold_end)
        during_hold++;
    note($sformatf("%0d dispatch beats accepted while held behind panel %0d, from cycle %0d to %0d", during_hold, panel.id, accept_cycles[first_held], hold_end));
    if (during_hold > 5)
      fail($sformatf("%0d dispatch beats accepted while held behind panel %0d, 5 at most", during_hold, panel.id));
  endfunction

  // Register a panel in metadata order
  function automatic int register_panel(gmf_panel panel);
    bit [63:0] words[$];
    panel.buffer = panels.size() % 2;
    panels.push_back(panel);
    panel.descriptors(words);
    foreach (words[i]) begin
      desc_t entry;
      entry.word = words[i];
      entry.panel = panels.size() - 1;
      entry.expert = words[i][5:0];
      entry.pass = words[i][9:6];
      entry.valid_cycle = -1;
      entry.accept_cycle = -1;
      entry.first_cycle = -1;
      entry.late_reported = 0;
      descs.push_back(entry);
    end
    return panels.size() - 1;
  endfunction

  function automatic void push_meta(int index);
    bit [31:0] words[$];
    panels[index].words(words);
    foreach (words[i]) begin
      meta_item_t item;
      item.word = words[i];
      item.panel = index;
      item.header = (i == 0);
      item.last = (i == words.size() - 1);
      meta_q.push_back(item);
    end
  endfunction

  function automatic void push_beats(int index, int from, int count);
    for (int i = from; i < from + count && i < panels[index].beats; i++) begin
      dsp_item_t item;
      item.addr = panels[index].dsp_addr[i];
      item.data = panels[index].dsp_data[i];
      item.panel = index;
      dsp_q.push_back(item);
    end
  endfunction

  function automatic int queue_panel(gmf_panel panel);
    int index;
    index = register_panel(panel);
    push_meta(index);
    push_beats(index, 0, panel.beats);
    return index;
  endfunction

  // Panel builders
  function automatic gmf_panel new_panel(int half, int passes);
    gmf_panel panel;
    panel = new(panel_serial);
    panel_serial++;
    panel.half = half;
    panel.passes = passes;
    return panel;
  endfunction

  // Sort the routed tokens by expert and write every token once
  function automatic void route(gmf_panel panel, int slots[$], int first[$], int second[$], bit write_tokens);
    int order[$];
    for (int e = 0; e < EXPERTS; e++) begin
      int rows[$];
      rows.delete();
      foreach (slots[t])
        if (first[t] == e || second[t] == e)
          rows.push_back(slots[t]);
      rng.shuffle(rows);
      panel.counts[e] = rows.size();
      foreach (rows[i])
        panel.list.push_back(rows[i]);
    end
    if (!write_tokens)
      return;
    order = slots;
    rng.shuffle(order);
    foreach (order[t])
      write_token(panel, order[t]);
  endfunction

  function automatic void write_token(gmf_panel panel, int slot);
    for (int chunk = 0; chunk < CHUNKS; chunk++)
      for (int slot_half = 0; slot_half < 2; slot_half++)
        panel.add_beat(slot, chunk, slot_half, rng.data512());
  endfunction

  function automatic void half_slots(int half, int count, ref int slots[$]);
    int all[$];
    int base;
    base = (half == 2) ? 256 : 0;
    all.delete();
    for (int s = 0; s < ((half == 3) ? 512 : 256); s++)
      all.push_back(base + s);
    rng.shuffle(all);
    slots.delete();
    for (int i = 0; i < count; i++)
      slots.push_back(all[i]);
  endfunction

  // Two experts per token out of a balanced pool of experts
  function automatic gmf_panel balanced_panel(int half, int passes, int expert_count, int rows_per_expert);
    gmf_panel panel;
    int slots[$];
    int pool[$];
    int first[$];
    int second[$];
    int tokens;
    panel = new_panel(half, passes);
    tokens = expert_count * rows_per_expert / 2;
    half_slots(half, tokens, slots);
    for (int e = 0; e < expert_count; e++)
      for (int i = 0; i < rows_per_expert; i++)
        pool.push_back(e);
    rng.shuffle(pool);

    // Swap a repeated expert with one from another token that keeps both tokens distinct
    for (int t = 0; t < tokens; t++) begin
      int e;
      e = pool[2*t];
      if (pool[2*t+1] != e)
        continue;
      for (int k = 0; k < pool.size(); k++) begin
        if (k / 2 == t || pool[k] == e || pool[k ^ 1] == e)
          continue;
        pool[2*t+1] = pool[k];
        pool[k] = e;
        break;
      end
    end
    for (int t = 0; t < tokens; t++) begin
      first.push_back(pool[2*t]);
      second.push_back(pool[2*t+1]);
    end
    route(panel, slots, first, second, 1);
    return panel;
  endfunction

  // Two distinct experts of 64 per token, with skewed popularity
  function automatic gmf_panel random64_panel(int half, int passes, int tokens);
    gmf_panel panel;
    int slots[$];
    int first[$];
    int second[$];
    int weight[EXPERTS];
    int weight_sum;
    panel = new_panel(half, passes);
    half_slots(half, tokens, slots);
    weight_sum = 0;
    // Draw the two factors in separate statements, so every simulator takes them in one order
    foreach (weight[e]) begin
      int scale;
      scale = rng.below(4);
      weight[e] = 1 + scale * rng.below(6);
      weight_sum += weight[e];
    end
    for (int t = 0; t < tokens; t++) begin
      int drawn[2];
      int count;
      count = 0;
      while (count < 2) begin
        int draw;
        int e;
        draw = rng.below(weight_sum);
        e = 0;
        while (draw >= weight[e]) begin
          draw -= weight[e];
          e++;
        end
        if (count == 0 || drawn[0] != e) begin
          drawn[count] = e;
          count++;
        end
      end
      first.push_back(drawn[0]);
      second.push_back(drawn[1]);
    end
    route(panel, slots, first, second, 1);
    return panel;
  endfunction

  // Rows given directly, slots drawn from a list
  function automatic gmf_panel listed_panel(int half, int passes, int counts[EXPERTS], int slots[$]);
    gmf_panel panel;
    int next;
    panel = new_panel(half, passes);
    next = 0;
    foreach (counts[e]) begin
      panel.counts[e] = counts[e];
      for (int i = 0; i < counts[e]; i++) begin
        panel.list.push_back(slots[next % slots.size()]);
        next++;
      end
    end
    return panel;
  endfunction

  // Register port master
  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit done);
    int waited;
    bit [31:0] junk;
    done = 0;
    rdata = 0;
    @(posedge reg_clk);
    #(reg_drive_delay);
    if (reg_abort)
      return;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    reg_request_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_abort)
        return;
      if (reg_ack === 1)
        break;
      if (rst_n === 1 && !clk_in_reset)
        waited++;
      if (waited > 64) begin
        fail($sformatf("register access to %h got no acknowledge", addr));
        reg_req = 0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
    @(posedge reg_clk);
    #(reg_drive_delay);
    if (reg_abort)
      return;
    reg_req = 0;
    junk = noise.next32();
    reg_write = junk[0];
    reg_addr = junk[12:1];
    reg_wdata = noise.next32();
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_abort)
        return;
      if (reg_ack === 0)
        break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("register access to %h: reg_ack did not fall", addr));
        return;
      end
    end
    done = 1;
  endtask

  task automatic reg_write32(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1, addr, data, unused, done);
    if (!done)
      fail($sformatf("register write to %h did not complete", addr));
  endtask

  task automatic reg_read32(bit [11:0] addr, output bit [31:0] data);
    bit done;
    reg_access(0, addr, 0, data, done);
    if (!done)
      fail($sformatf("register read of %h did not complete", addr));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string name);
    bit [31:0] data;
    reg_read32(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h", name, data & mask, value & mask));
  endtask

  // Check the register port in its own clock
  initial begin
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n === 0)
        reg_reset_cycles++;
      else
        reg_reset_cycles = 0;
      if (reg_reset_cycles == 2)
        reg_judge = 1;
      if (reg_judge && reg_reset_cycles >= 2 && reg_ack !== 0)
        fail($sformatf("reg_ack not low in reg_clk cycle %0d of reg_rst_n", reg_reset_cycles));
      if (reg_judge && reg_ack !== 0 && reg_ack !== 1)
        fail("reg_ack is unknown");
    end
  end

  // Resets at their minimum lengths
  task automatic clk_reset_assert();
    @(posedge clk);
    #(drive_delay * 0.5);
    rst_n = 0;
    reset_assert_cycle = cycle;
    clk_in_reset = 1;
    flush_clk_domain();
  endtask

  task automatic clk_reset_release();
    @(posedge clk);
    #(drive_delay * 0.5);
    rst_n = 1;
    reset_release_cycle = cycle;
  endtask

  task automatic clk_reset(int length = 16);
    clk_reset_assert();
    repeat (length - 1) @(posedge clk);
    clk_reset_release();
  endtask

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #(reg_drive_delay * 0.5);
    reg_rst_n = 0;
    reg_abort = 1;
    reg_req = 0;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(reg_drive_delay * 0.5);
    reg_rst_n = 1;
    reg_abort = 0;
  endtask

  task automatic reg_reset(int length = 8);
    reg_reset_assert();
    repeat (length - 1) @(posedge reg_clk);
    reg_reset_release();
  endtask

  // Assert reg_rst_n in cycle k of the handshake that is starting, counted from the rise of reg_req
  task automatic reg_reset_in_handshake(int k);
    wait (reg_req === 1);
    repeat (k) @(posedge reg_clk);
    #(reg_drive_delay * 0.5);
    reg_rst_n = 0;
    reg_abort = 1;
    reg_req = 0;
    repeat (7) @(posedge reg_clk);
    reg_reset_release();
  endtask

  task automatic clk_reset_in_handshake(int k);
    wait (reg_req === 1);
    repeat (k) @(posedge reg_clk);
    clk_reset();
  endtask

  // Forget everything the clk domain held
  function automatic void flush_clk_domain();
    meta_q.delete();
    meta_presenting = 0;
    dsp_q.delete();
    dsp_presenting = 0;
    foreach (panels[k])
      if (!panels[k].applied)
        foreach (panels[k].accepted[i])
          model.forget(panels[k].accepted[i].addr);
    panels.delete();
    guards.delete();
    accept_cycles.delete();
    sb_next = 0;
    model.active = 0;
    descs.delete();
    desc_offer = 0;
    desc_first = 0;
    held.delete();
    wsd_offered = 0;
    inject_pending = 0;
    bench_data_beats = 0;
    bench_pad_beats = 0;
    bench_panels = 0;
    model.clear_counts();
    model.last_error = 0;
    pause_quiet = 0;
    latency_expect = -1;
  endfunction

  // Wait until every queued panel has been gathered
  task automatic wait_idle(int limit = 200000);
    int waited;
    waited = 0;
    while (meta_q.size() > 0 || dsp_q.size() > 0 || gather_pending() || desc_first < descs.size()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("gather did not finish: %0d metadata words, %0d dispatch beats, panel %0d of %0d, descriptor %0d of %0d left", meta_q.size(), dsp_q.size(), sb_next, panels.size(), desc_first, descs.size()));
        return;
      end
    end
    step(24);
  endtask

  function automatic bit gather_pending();
    for (int k = sb_next; k < panels.size(); k++)
      if (panels[k].total() > 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_beats(longint count, int limit = 100000);
    int waited;
    waited = 0;
    while (beats_seen < count && waited < limit) begin
      step();
      waited++;
    end
    if (beats_seen < count)
      fail($sformatf("only %0d of %0d beats arrived", beats_seen, count));
  endtask

  // Throughput over the run, gaps included
  function automatic void report_rate(string prefix);
    longint span;
    real data_rate;
    real all_rate;
    span = last_beat_cycle - first_beat_cycle + 1;
    if (first_beat_cycle < 0 || span <= 0) begin
      fail("no beats to measure");
      return;
    end
    data_rate = real'(data_beats) / real'(span);
    all_rate = real'(data_beats + pad_beats) / real'(span);
    note($sformatf("%0d data beats and %0d padded beats over %0d cycles", data_beats, pad_beats, span));
    $display("FIGURE %sslices_per_cycle %0.4f", prefix, data_rate);
    $display("FIGURE %spadded_beats %0d", prefix, pad_beats);
    $display("FIGURE %sbeats_per_cycle %0.4f", prefix, all_rate);
  endfunction

  function automatic void reset_rate();
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    data_beats = 0;
    pad_beats = 0;
  endfunction

  // Perf counters against the bench's own counts
  task automatic check_perf(string phase);
    reg_expect(REG_PERF_DATA_BEATS, bench_data_beats, 32'hFFFFFFFF, {phase, " PERF_DATA_BEATS"});
    reg_expect(REG_PERF_PAD_BEATS, bench_pad_beats, 32'hFFFFFFFF, {phase, " PERF_PAD_BEATS"});
    reg_expect(REG_PERF_PANELS, bench_panels, 32'hFFFFFFFF, {phase, " PERF_PANELS"});
  endtask

  task automatic clear_perf();
    reg_write32(REG_PERF_DATA_BEATS, 0);
    reg_write32(REG_PERF_PAD_BEATS, 0);
    reg_write32(REG_PERF_PANELS, 0);
    bench_data_beats = 0;
    bench_pad_beats = 0;
    bench_panels = 0;
  endtask

  // Hold both resets at start and judge outputs once the reset has acted
  task automatic power_on();
    rst_n = 0;
    reg_rst_n = 0;
    reg_abort = 1;
    reset_assert_cycle = 0;
    clk_in_reset = 1;
    repeat (40) @(posedge clk);
    fork
      clk_reset_release();
      reg_reset_release();
    join
    wait (link_seen);
    step(4);
    note("out of reset");
  endtask

  // Runs
  // Copy of a panel's rows with new data for every slot it reads
  function automatic gmf_panel rewrite_panel(gmf_panel old, int half, int passes);
    gmf_panel panel;
    int slots[$];
    bit seen[int];
    panel = new_panel(half, passes);
    foreach (old.counts[e])
      panel.counts[e] = old.counts[e];
    foreach (old.list[i]) begin
      panel.list.push_back(old.list[i]);
      if (!seen.exists(old.list[i])) begin
        seen[old.list[i]] = 1;
        slots.push_back(old.list[i]);
      end
    end
    rng.shuffle(slots);
    foreach (slots[t])
      write_token(panel, slots[t]);
    return panel;
  endfunction

  // Same rows, no writes
  function automatic gmf_panel reread_panel(gmf_panel old, int half, int passes);
    gmf_panel panel;
    panel = new_panel(half, passes);
    foreach (old.counts[e])
      panel.counts[e] = old.counts[e];
    foreach (old.list[i])
      panel.list.push_back(old.list[i]);
    return panel;
  endfunction

  // Exchange two slot numbers in a panel's list and writes
  function automatic void swap_slot(gmf_panel panel, int x, int y);
    foreach (panel.list[i]) begin
      if (panel.list[i] == x)
        panel.list[i] = y;
      else if (panel.list[i] == y)
        panel.list[i] = x;
    end
    foreach (panel.dsp_addr[i]) begin
      int slot;
      slot = panel.dsp_addr[i][11:3];
      if (slot == x)
        panel.dsp_addr[i][11:3] = y[8:0];
      else if (slot == y)
        panel.dsp_addr[i][11:3] = x[8:0];
    end
  endfunction

  function automatic void set_stalls(int meta_pct, int dsp_pct, int wsd_pct);
    meta_stall = meta_pct;
    dsp_stall = dsp_pct;
    wsd_ready_pct = wsd_pct;
  endfunction

  task automatic wait_accepted(int index, int limit = 20000);
    int waited;
    waited = 0;
    while (index < panels.size() && (panels[index].accepted.size() < panels[index].beats || panels[index].commit_cycle < 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("metadata or dispatch of panel index %0d not accepted", index));
  endtask

  // Sustained workload
  task automatic run_workload();
    set_stalls(10, 10, 60);
    arr_depth = 32;
    return_min = 1;
    return_max = 3;
    power_on();
    note("workload: 6 panels of 256 tokens, two of 16 experts of 32 rows each, two passes, halves alternating");
    for (int i = 0; i < 6; i++)
      void'(queue_panel(balanced_panel((i % 2 == 0) ? 1 : 2, 2, 16, 32)));
    wait_idle();
    report_rate("");
    check_perf("workload");
  endtask

  task automatic run_random64();
    set_stalls(10, 10, 60);
    power_on();
    note("random64: 4 panels of 256 tokens, two of 64 experts each with random counts, two passes");
    for (int i = 0; i < 4; i++)
      void'(queue_panel(random64_panel((i % 2 == 0) ? 1 : 2, 2, 256)));
    wait_idle();
    report_rate("random64_");
    check_perf("random64");
  endtask

  task automatic run_nopad();
    set_stalls(0, 0, 100);
    power_on();
    note("nopad: 4 panels of 256 tokens, 8 experts of 64 rows, two passes");
    for (int i = 0; i < 4; i++)
      void'(queue_panel(balanced_panel((i % 2 == 0) ? 1 : 2, 2, 8, 64)));
    wait_idle();
    report_rate("nopad_");
  endtask

  // One credit at a time, each beat exactly 12 cycles after its credit
  task automatic run_latency();
    set_stalls(0, 0, 100);
    arr_depth = 1;
    credit_manual = 1;
    power_on();
    for (int half = 1; half <= 2; half++) begin
      gmf_panel panel;
      int counts[EXPERTS];
      int slots[$];
      int index;
      foreach (counts[e])
        counts[e] = 0;
      counts[5 + half] = 30;
      for (int s = 0; s < 30; s++)
        slots.push_back((half - 1) * 256 + 17 * half + s);
      panel = listed_panel(half, 1, counts, slots);
      foreach (slots[t])
        write_token(panel, slots[t]);
      index = queue_panel(panel);
      note($sformatf("latency: slot half %0d, 30 rows and 2 padded rows in each chunk, every pair", half - 1));
      wait_accepted(index);
      step(40);
      while (!panel.finished) begin
        longint count_before;
        count_before = beats_seen;
        manual_pulses = 1;
        latency_arm = 1;
        step(14);
        if (beats_seen == count_before) begin
          if (!panel.finished)
            fail("beat did not arrive after its credit");
          break;
        end
        step(2);
      end
    end
    note($sformatf("latency: %0d beats at exactly 12 cycles from their credit", latency_checked));
    credit_manual = 0;
    wait_idle();
  endtask

  // Meeting requests between the ports
  task automatic run_hazards();
    gmf_panel first_panel;
    gmf_panel panel;
    int index;
    int a;
    int b;
    int c;
    longint count;
    set_stalls(20, 20, 70);
    power_on();

    note("hazards: metadata before data, data late");
    first_panel = balanced_panel(1, 1, 8, 16);
    void'(queue_panel(first_panel));
    wait_idle();
    panel = rewrite_panel(first_panel, 1, 1);
    index = register_panel(panel);
    push_meta(index);
    step(400);
    push_beats(index, 0, panel.beats);
    wait_idle();

    note("hazards: dispatch beats offered before their header");
    panel = balanced_panel(2, 1, 8, 16);
    index = register_panel(panel);
    push_beats(index, 0, panel.beats);
    count = dsp_accepts;
    step(200);
    if (dsp_accepts != count)
      fail("dispatch beat accepted with no header loaded");
    push_meta(index);
    wait_idle();

    note("hazards: writes into the half being gathered");
    first_panel = balanced_panel(1, 2, 8, 16);
    void'(queue_panel(first_panel));
    void'(queue_panel(rewrite_panel(first_panel, 1, 1)));
    wait_idle();

    note("hazards: panels A, B and the first beat of C offered before the metadata of A");
    first_panel = balanced_panel(1, 1, 8, 16);
    swap_slot(first_panel, first_panel.list[$], 0);
    a = register_panel(first_panel);
    b = register_panel(balanced_panel(2, 1, 8, 16));
    panel = rewrite_panel(first_panel, 1, 1);
    for (int i = 0; i < panel.beats; i++) begin
      if (panel.dsp_addr[i] == {9'd0, 2'd3, 1'b0}) begin
        bit [11:0] held_addr;
        bit [511:0] held_data;
        held_addr = panel.dsp_addr[i];
        held_data = panel.dsp_data[i];
        panel.dsp_addr[i] = panel.dsp_addr[0];
        panel.dsp_data[i] = panel.dsp_data[0];
        panel.dsp_addr[0] = held_addr;
        panel.dsp_data[0] = held_data;
        break;
      end
    end
    c = register_panel(panel);
    push_beats(a, 0, panels[a].beats);
    push_beats(b, 0, panels[b].beats);
    push_beats(c, 0, 1);
    count = dsp_accepts;
    step(100);
    if (dsp_accepts != count)
      fail("dispatch beat accepted with no header loaded");
    push_meta(a);
    push_meta(b);
    push_meta(c);
    push_beats(c, 1, panel.beats - 1);
    wait_idle();
    if (panels[c].accepted[0].cycle < panels[a].last_read_cycle - 6)
      fail("first beat of panel C overtook the last read of panel A");
    note($sformatf("hazards: first beat of C accepted %0d cycles after the last beat of A reached the array", panels[c].accepted[0].cycle - panels[a].last_cycle));
  endtask

  // A full 512-token dispatch, then its gather
  task automatic run_full512();
    gmf_panel panel;
    int slots[$];
    int first[$];
    int second[$];
    int index;
    longint start;
    set_stalls(0, 0, 100);
    power_on();
    note("full512: 4096 dispatch beats into both halves with no reads");
    panel = new_panel(3, 1);
    half_slots(3, 512, slots);
    foreach (slots[t]) begin
      first.push_back(rng.below(EXPERTS));
      second.push_back(-1);
    end
    route(panel, slots, first, second, 1);
    index = queue_panel(panel);
    start = dsp_accepts;
    wait_accepted(index, 40000);
    $display("FIGURE full512_dispatch_beats_per_cycle %0.4f", real'(dsp_accepts - start) / real'(dsp_last_accept - dsp_first_accept + 1));
    note($sformatf("full512: %0d beats accepted in cycles %0d to %0d", dsp_accepts - start, dsp_first_accept, dsp_last_accept));
    note("full512: gather, with a low-half panel held behind it");
    void'(queue_panel(balanced_panel(1, 1, 4, 32)));
    wait_idle();
  endtask

  // Data that would show an OR of the previous pair's beat
  function automatic bit [511:0] pattern_data(int slot, int chunk, int slot_half);
    bit [511:0] value;
    case ((slot + chunk) % PAIRS)
      0: value = '1;
      1: value = '0;
      2: value = {128{4'h5}};
      default: begin
        value = '0;
        value[(slot * 7 + chunk * 3) % 512] = 1;
      end
    endcase
    if (slot_half == 1)
      value = ~value;
    return value;
  endfunction

  function automatic gmf_panel pattern_panel(int half);
    gmf_panel panel;
    int counts[EXPERTS];
    int slots[$];
    int base;
    base = (half == 2) ? 256 : 0;
    for (int group = 0; group < 24; group++) begin
      slots.push_back(base + 4 * group);
      slots.push_back(base + 4 * group + 2);
      slots.push_back(base + 4 * group + 1);
      slots.push_back(base + 4 * group + 3);
    end
    foreach (counts[e])
      counts[e] = 0;
    counts[1] = 20;
    counts[2] = 32;
    counts[4] = 7;
    counts[9] = 36;
    counts[40] = 1;
    panel = listed_panel(half, 2, counts, slots);
    for (int i = 0; i < 96; i++)
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        for (int slot_half = 0; slot_half < 2; slot_half++)
          panel.add_beat(slots[i], chunk, slot_half, pattern_data(slots[i], chunk, slot_half));
    return panel;
  endfunction

  task automatic run_alternate();
    set_stalls(0, 0, 100);
    arr_depth = 6;
    return_min = 0;
    return_max = 6;
    power_on();
    note("alternate: consecutive beats to alternating pairs with complementary data, bursty credits");
    void'(queue_panel(pattern_panel(1)));
    void'(queue_panel(pattern_panel(2)));
    wait_idle();
    arr_depth = 32;
    return_min = 1;
    return_max = 1;
    clk_reset();
    wait (link_seen);
    step(4);
    note("alternate: the same panels back to back at full rate");
    void'(queue_panel(pattern_panel(1)));
    void'(queue_panel(pattern_panel(2)));
    wait_idle();
  endtask

  // Offsets of the first transfers after a reset
  task automatic report_first_transfers(int index);
    wait_accepted(index);
    note($sformatf("after reset: first metadata word in cycle %0d, first dispatch beat in cycle %0d, link up in cycle %0d", panels[index].header_cycle, panels[index].accepted.size() > 0 ? panels[index].accepted[0].cycle : -1, link_rise_cycle));
  endtask

  task automatic run_reset_clk();
    gmf_panel base_panel;
    gmf_panel low_panel;
    gmf_panel high_panel;
    int index;
    longint target;
    bit [31:0] data;
    set_stalls(10, 10, 80);
    power_on();

    note("reset_clk: rst_n alone while idle");
    base_panel = balanced_panel(1, 1, 8, 16);
    void'(queue_panel(base_panel));
    wait_idle();
    reg_write32(REG_ECC_INJECT, 2);
    reg_write32(REG_CONTROL, 0);
    set_stalls(0, 0, 100);
    clk_reset_assert();
    step(5);
    index = queue_panel(reread_panel(base_panel, 1, 1));
    fork
      begin
        reg_read32(REG_ID, data);
        if (data !== ID_VALUE)
          fail("ID read during rst_n returned the wrong value");
        if (reg_ack_cycle < link_rise_cycle || link_rise_cycle < reset_assert_cycle)
          fail("register read during rst_n completed inside the reset");
      end
      begin
        repeat (10) @(posedge clk);
        clk_reset_release();
      end
    join
    report_first_transfers(index);
    reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT after rst_n");
    wait_idle();
    check_perf("after rst_n");
    note("reset_clk: bank contents kept through rst_n");

    note("reset_clk: rst_n in mid gather and mid dispatch");
    set_stalls(10, 10, 80);
    high_panel = balanced_panel(2, 2, 16, 32);
    low_panel = balanced_panel(1, 1, 16, 32);
    void'(queue_panel(high_panel));
    index = queue_panel(low_panel);
    target = beats_seen + 1000;
    wait_beats(target);
    if (low_panel.accepted.size() == 0 || low_panel.accepted.size() == low_panel.beats)
      fail("reset did not land in mid dispatch");
    note($sformatf("reset_clk: reset in mid gather with %0d of %0d beats of the low panel accepted", low_panel.accepted.size(), low_panel.beats));
    set_stalls(0, 0, 100);
    clk_reset_assert();
    step(5);
    index = queue_panel(rewrite_panel(low_panel, 1, 1));
    void'(queue_panel(rewrite_panel(high_panel, 2, 1)));
    fork
      begin
        reg_write32(REG_CONTROL, 0);
      end
      begin
        repeat (10) @(posedge clk);
        clk_reset_release();
      end
    join
    report_first_transfers(index);
    set_stalls(10, 10, 80);
    wait_idle();

    note("reset_clk: rst_n in mid dispatch with no gather");
    low_panel = balanced_panel(1, 1, 8, 32);
    index = queue_panel(low_panel);
    while (panels.size() > index && panels[index].accepted.size() < panels[index].beats / 2)
      step();
    set_stalls(0, 0, 100);
    clk_reset();
    step(2);
    index = queue_panel(rewrite_panel(low_panel, 1, 1));
    report_first_transfers(index);
    wait_idle();
    check_perf("reset_clk");
  endtask

  // Register resets in each cycle of a handshake
  task automatic run_reset_reg();
    bit [31:0] data;
    bit done;
    int handshake;
    int kept;
    int landed;
    longint start;
    gmf_panel panel;
    power_on();

    note("reset_reg: handshake length");
    start = 0;
    fork
      reg_write32(REG_ECC_INJECT, 1);
      begin
        @(posedge reg_clk);
        while (reg_req !== 1)
          @(posedge reg_clk);
        while (reg_req === 1 || reg_ack === 1) begin
          @(posedge reg_clk);
          start++;
        end
      end
    join
    handshake = int'(start);
    note($sformatf("reset_reg: a write takes %0d reg_clk cycles from request to the fall of reg_ack", handshake));

    kept = 0;
    landed = 0;
    for (int k = 0; k <= handshake; k++) begin
      reg_write32(REG_ECC_INJECT, 1);
      note($sformatf("reset_reg: write, reg_rst_n in cycle %0d", k));
      fork
        reg_access(1, REG_ECC_INJECT, 2, data, done);
        reg_reset_in_handshake(k);
      join
      reg_read32(REG_ECC_INJECT, data);
      if (data[1:0] == 1)
        kept++;
      else if (data[1:0] == 2)
        landed++;
      else
        fail($sformatf("write interrupted by reg_rst_n in cycle %0d left ECC_INJECT at %0d", k, data[1:0]));
      reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL after an interrupted write");
    end
    note($sformatf("reset_reg: interrupted writes, %0d kept the old value and %0d completed", kept, landed));
    reg_write32(REG_ECC_INJECT, 0);

    for (int k = 0; k <= handshake; k++) begin
      note($sformatf("reset_reg: read, reg_rst_n in cycle %0d", k));
      fork
        reg_access(0, REG_ID, 0, data, done);
        reg_reset_in_handshake(k);
      join
      if (done && data !== ID_VALUE)
        fail("read completed across reg_rst_n with the wrong value");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID right after reg_rst_n");
    end
    note("reset_reg: interrupted reads done");

    note("reset_reg: both resets together");
    panel = balanced_panel(1, 1, 4, 16);
    fork
      clk_reset();
      reg_reset();
    join
    void'(queue_panel(panel));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID right after both resets");
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL after both resets");
    wait_idle();

    note("reset_reg: write made while rst_n is low");
    clk_reset_assert();
    step(5);
    fork
      begin
        reg_write32(REG_ECC_INJECT, 2);
        if (reg_ack_cycle < link_rise_cycle || link_rise_cycle < reset_assert_cycle)
          fail("register write completed inside rst_n");
      end
      begin
        repeat (11) @(posedge clk);
        clk_reset_release();
      end
    join
    reg_expect(REG_ECC_INJECT, 2, 32'h3, "ECC_INJECT written during rst_n");
    reg_write32(REG_ECC_INJECT, 0);

    note("reset_reg: rst_n asserted in each cycle of a write handshake");
    kept = 0;
    landed = 0;
    for (int k = 0; k <= handshake; k++) begin
      reg_write32(REG_ECC_INJECT, 0);
      fork
        begin
          reg_access(1, REG_ECC_INJECT, 2, data, done);
          if (!done)
            fail("write did not complete across rst_n");
        end
        clk_reset_in_handshake(k);
      join
      wait (link_seen);
      reg_read32(REG_ECC_INJECT, data);
      if (data[1:0] == 0)
        kept++;
      else if (data[1:0] == 2)
        landed++;
      else
        fail($sformatf("write across rst_n in cycle %0d left ECC_INJECT at %0d", k, data[1:0]));
    end
    note($sformatf("reset_reg: writes across rst_n, %0d cleared by the reset and %0d landed after it", kept, landed));
    reg_write32(REG_ECC_INJECT, 0);
    void'(queue_panel(balanced_panel(2, 1, 4, 16)));
    wait_idle();
  endtask

  // ECC injection, counters and the last error
  task automatic send_one(int index, int beat, bit [1:0] mode);
    if (mode != 0) begin
      reg_write32(REG_ECC_INJECT, mode);
      reg_expect(REG_ECC_INJECT, (mode == 3) ? 2'd0 : mode, 32'h3, "ECC_INJECT before its beat");
      inject_pending = mode;
    end
    push_beats(index, beat, 1);
    while (dsp_q.size() > 0)
      step();
    step(2);
    if (mode != 0)
      reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT after its beat");
  endtask

  // Flip bits of one row in every SRAM of that width. The SRAM row holds
  // all eight halves of slots r and r + 256, at either bank count.
  task automatic sram_upset(int width, int row, bit [127:0] mask);
    bit [575:0] errors;
    errors = 0;
    if (width == 128)
      errors[511:0] = {4{mask}};
    else
      errors[575:512] = mask[63:0];
    model.upset_set_row(row, errors);
    upset_next = 1;
    upset_width = width;
    upset_row = row;
    upset_mask = mask;

    // Wait for a drive step to arm it, since a register access can return between the drive and the sample
    while (upset_next)
      step();
  endtask

  task automatic check_ecc(string phase);
    reg_expect(REG_ECC_CORRECTED, model.corrected, 32'hFFFFFFFF, {phase, " ECC_CORRECTED"});
    reg_expect(REG_ECC_UNCORRECTABLE, model.uncorrectable, 32'hFFFFFFFF, {phase, " ECC_UNCORRECTABLE"});
    reg_expect(REG_ECC_LAST_ERROR, model.last_error, 32'h80001FFF, {phase, " ECC_LAST_ERROR"});
  endtask

  task automatic run_ecc();
    gmf_panel panel;
    int counts[EXPERTS];
    int slots[$];
    int index;
    bit [1:0] plan[int];
    int injected_corrected;
    int injected_uncorrectable;
    int check_bit;
    bit [127:0] mask;
    set_stalls(0, 0, 100);
    power_on();
    reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT reset value");
    check_ecc("reset");

    foreach (counts[e])
      counts[e] = 0;
    counts[3] = 10;
    counts[12] = 6;
    for (int s = 0; s < 16; s++)
      slots.push_back(40 + 3 * s);
    panel = listed_panel(1, 2, counts, slots);
    foreach (slots[t])
      write_token(panel, slots[t]);

    // Beat index is token * 8 + chunk * 2 + half
    plan[0 * 8 + 0] = 1;
    plan[1 * 8 + 3] = 2;
    plan[2 * 8 + 4] = 3;
    plan[3 * 8 + 0] = 1;
    plan[3 * 8 + 1] = 2;
    plan[4 * 8 + 2] = 1;
    plan[4 * 8 + 3] = 1;
    plan[5 * 8 + 6] = 2;
    plan[5 * 8 + 7] = 2;
    plan[11 * 8 + 5] = 1;
    plan[13 * 8 + 6] = 2;
    plan[13 * 8 + 7] = 1;
    index = register_panel(panel);
    push_meta(index);
    note("ecc: injected beats, one at a time");
    for (int i = 0; i < panel.beats; i++)
      send_one(index, i, plan.exists(i) ? plan[i] : 2'd0);
    wait_idle();
    note($sformatf("ecc: %0d corrected and %0d uncorrectable bank reads expected", model.corrected, model.uncorrectable));
    check_ecc("after two passes");

    note("ecc: clear on write");
    reg_write32(REG_ECC_CORRECTED, 32'h1234);
    reg_expect(REG_ECC_CORRECTED, 0, 32'hFFFFFFFF, "ECC_CORRECTED after a write");
    reg_expect(REG_ECC_UNCORRECTABLE, model.uncorrectable, 32'hFFFFFFFF, "ECC_UNCORRECTABLE after a write of ECC_CORRECTED");
    reg_write32(REG_ECC_UNCORRECTABLE, 0);
    reg_expect(REG_ECC_UNCORRECTABLE, 0, 32'hFFFFFFFF, "ECC_UNCORRECTABLE after a write");
    reg_expect(REG_ECC_LAST_ERROR, model.last_error, 32'h80001FFF, "ECC_LAST_ERROR after writes of the counters");
    reg_write32(REG_ECC_LAST_ERROR, 32'hFFFFFFFF);
    reg_expect(REG_ECC_LAST_ERROR, 0, 32'hFFFFFFFF, "ECC_LAST_ERROR after a write");
    model.clear_counts();
    model.last_error = 0;

    note("ecc: the same rows read again in the other order");
    panel = reread_panel(panel, 1, 1);
    panel.list.reverse();
    void'(queue_panel(panel));
    wait_idle();
    check_ecc("after a second read");
    injected_corrected = model.corrected;
    injected_uncorrectable = model.uncorrectable;

    // Tokens 7, 9 and 14 carry no injected beat
    note("ecc: SRAM upsets of a data bit above bit 1, of a check bit in each word, and a double upset");
    reg_write32(REG_ECC_CORRECTED, 0);
    reg_write32(REG_ECC_UNCORRECTABLE, 0);
    reg_write32(REG_ECC_LAST_ERROR, 0);
    model.clear_counts();
    model.last_error = 0;
    sram_upset(128, slots[7], (128'(1) << rng.between(2, 63)) | (128'(1) << (64 + rng.between(2, 63))));
    check_bit = rng.below(8);
    mask = 0;
    for (int word = 0; word < 8; word++)
      mask[8 * word + (check_bit + word) % 8] = 1;
    sram_upset(64, slots[9], mask);
    sram_upset(128, slots[14], 128'(1) << rng.between(2, 63));
    sram_upset(64, slots[14], 128'(1) << (16 + rng.below(8)));
    panel = reread_panel(panel, 1, 1);
    void'(queue_panel(panel));
    wait_idle();

    // Each upset slot is read as eight halves. Word 2 of slot 14 holds the
    // double error and its words 0, 4 and 6 a single one, so those halves
    // count in both counters.
    note($sformatf("ecc: %0d corrected and %0d uncorrectable bank reads expected after the upsets", model.corrected, model.uncorrectable));
    if (model.corrected != injected_corrected + 24 || model.uncorrectable != injected_uncorrectable + 8)
      fail($sformatf("the upsets give %0d corrected and %0d uncorrectable bank reads, %0d and %0d intended", model.corrected,
                     model.uncorrectable, injected_corrected + 24, injected_uncorrectable + 8));
    check_ecc("after upsets");

    note("ecc: rewritten rows read clean, which clears the upsets");
    reg_write32(REG_ECC_CORRECTED, 0);
    reg_write32(REG_ECC_UNCORRECTABLE, 0);
    reg_write32(REG_ECC_LAST_ERROR, 0);
    model.clear_counts();
    model.last_error = 0;
    panel = rewrite_panel(panel, 1, 1);
    void'(queue_panel(panel));
    wait_idle();
    check_ecc("after clean reads");

    // Round k gives token t data bit 16k + t in its even words and another in
    // its odd words, and then flips them back.
    note("ecc: SRAM upsets of every data bit of every word, 16 slots a round");
    model.clear_counts();
    model.last_error = 0;
    for (int round = 0; round < 4; round++) begin
      for (int flip = 0; flip < 2; flip++) begin
        for (int token = 0; token < 16; token++) begin
          int low_bit;
          low_bit = 16 * round + token;
          sram_upset(128, slots[token], (128'(1) << low_bit) | (128'(1) << (64 + (low_bit + 29) % 64)));
        end
        if (flip == 0) begin
          panel = reread_panel(panel, 1, 1);
          void'(queue_panel(panel));
          wait_idle();
        end
      end
    end
    note($sformatf("ecc: %0d corrected and %0d uncorrectable bank reads expected over the rounds", model.corrected, model.uncorrectable));
    if (model.corrected != 4 * 16 * 8 || model.uncorrectable != 0)
      fail($sformatf("the rounds give %0d corrected and %0d uncorrectable bank reads, %0d and 0 intended", model.corrected,
                     model.uncorrectable, 4 * 16 * 8));
    check_ecc("after every data bit");

    if (PAIRS < CHUNKS) begin
      note("ecc: errors in chunks 2 and 3 of both halves, which lie at bank rows 512 + s");
      ecc_upper_rows();
    end
  endtask

  // Inject into one slot's halves and read the slot alone, so that its
  // error is the last. The expected field values are formed here, apart
  // from the model, and the model must agree with them.
  task automatic ecc_upper_row(int slot, int chunk, bit [1:0] mode0, bit [1:0] mode1);
    gmf_panel panel;
    int counts[EXPERTS];
    int slots[$];
    int index;
    int chosen;
    bit [31:0] expected;
    string name;
    name = $sformatf("slot %0d chunk %0d, mode %0d in half 0 and %0d in half 1", slot, chunk, mode0, mode1);

    // Clear the counters
    reg_write32(REG_ECC_CORRECTED, 0);
    reg_write32(REG_ECC_UNCORRECTABLE, 0);
    reg_write32(REG_ECC_LAST_ERROR, 0);
    model.clear_counts();
    model.last_error = 0;

    // Write the slot with the modes on the chosen chunk, then read it
    foreach (counts[e])
      counts[e] = 0;
    counts[rng.below(EXPERTS)] = 1;
    slots.push_back(slot);
    panel = listed_panel((slot < 256) ? 1 : 2, 1, counts, slots);
    write_token(panel, slot);
    index = register_panel(panel);
    push_meta(index);
    for (int i = 0; i < panel.beats; i++) begin
      bit [1:0] mode;
      mode = 0;
      if (i == chunk * 2)
        mode = mode0;
      else if (i == chunk * 2 + 1)
        mode = mode1;
      send_one(index, i, mode);
    end
    wait_idle();

    // Half 1 is taken only for an uncorrectable word or when half 0 is clean
    chosen = (mode1 == 2 && mode0 != 2) || mode0 == 0;
    expected = 0;
    expected[ROW_BITS-1:0] = ROW_BITS'(SLOTS * (chunk / PAIRS) + slot);
    expected[ROW_BITS +: BANK_BITS] = BANK_BITS'(chosen * PAIRS + (slot + chunk) % PAIRS);
    expected[12] = (chosen ? mode1 : mode0) == 2;
    expected[31] = 1;
    note($sformatf("ecc: %s, ECC_LAST_ERROR row %0d bank %0d uncorrectable %0d expected", name,
                   expected[ROW_BITS-1:0], expected[ROW_BITS +: BANK_BITS], expected[12]));
    if (model.last_error !== expected)
      fail($sformatf("ecc: %s, the model gives ECC_LAST_ERROR %h against %h", name, model.last_error, expected));
    check_ecc(name);
  endtask

  // Every bank, both modes and a beat with errors in both halves
  task automatic ecc_upper_rows();
    ecc_upper_row(45, 2, 2'd1, 2'd0);
    ecc_upper_row(45, 3, 2'd2, 2'd0);
    ecc_upper_row(300, 2, 2'd0, 2'd2);
    ecc_upper_row(300, 3, 2'd0, 2'd1);
    ecc_upper_row(511, 2, 2'd2, 2'd1);
    ecc_upper_row(290, 3, 2'd1, 2'd2);
  endtask

  // Limits of the metadata and the gather
  task automatic run_edges();
    gmf_panel panel;
    int counts[EXPERTS];
    int slots[$];
    int index;
    int twice;
    set_stalls(20, 20, 50);
    arr_depth = 24;
    return_min = 1;
    return_max = 8;
    power_on();

    note("edges: empty experts and counts that are multiples of 32");
    foreach (counts[e])
      counts[e] = 0;
    counts[1] = 32;
    counts[3] = 64;
    counts[5] = 1;
    counts[10] = 33;
    counts[63] = 31;
    half_slots(1, 161, slots);
    panel = listed_panel(1, 1, counts, slots);
    foreach (slots[t])
      write_token(panel, slots[t]);
    void'(queue_panel(panel));
    wait_idle();

    note("edges: one expert with all 512 tokens, both halves");
    foreach (counts[e])
      counts[e] = 0;
    counts[37] = 512;
    half_slots(3, 512, slots);
    panel = listed_panel(3, 1, counts, slots);
    foreach (slots[t])
      write_token(panel, slots[t]);
    void'(queue_panel(panel));
    wait_idle();

    note("edges: all 64 experts, a slot listed twice, N odd");
    half_slots(1, 256, slots);
    twice = slots[0];
    foreach (counts[e])
      counts[e] = 1 + rng.below(6);
    panel = new_panel(1, 1);
    foreach (counts[e]) begin
      panel.counts[e] = counts[e];
      for (int i = 0; i < counts[e]; i++)
        panel.list.push_back(slots[(e * 7 + i) % 256]);
    end
    panel.counts[2]++;
    panel.list.insert(panel.counts[0] + panel.counts[1], twice);
    panel.list.insert(panel.counts[0] + panel.counts[1], twice);
    panel.counts[2]++;
    if (panel.total() % 2 == 0) begin
      panel.counts[63]++;
      panel.list.push_back(slots[100]);
    end
    panel.odd_field = 16'hA5C3;
    void'(queue_panel(panel));
    wait_idle();

    note("edges: N = 0 panel with writes, then 16 passes of a short panel");
    panel = new_panel(2, 1);
    write_token(panel, 300);
    write_token(panel, 301);
    index = queue_panel(panel);
    wait_accepted(index);
    step(100);
    foreach (counts[e])
      counts[e] = 0;
    counts[9] = 3;
    slots.delete();
    slots.push_back(300);
    slots.push_back(301);
    slots.push_back(300);
    void'(queue_panel(listed_panel(2, 16, counts, slots)));
    wait_idle();

    note("edges: PAUSE set and cleared in mid panel");
    void'(queue_panel(balanced_panel(1, 2, 8, 16)));
    wait_beats(beats_seen + 300);
    reg_write32(REG_CONTROL, 1);
    pause_quiet_from = reg_ack_cycle + 12;
    pause_quiet = 1;
    step(200);
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS while paused in a panel");
    pause_quiet = 0;
    reg_write32(REG_CONTROL, 0);
    wait_idle();

    note("edges: PAUSE set before a panel starts");
    reg_write32(REG_CONTROL, 1);
    pause_quiet_from = reg_ack_cycle + 12;
    pause_quiet = 1;
    index = queue_panel(balanced_panel(2, 1, 4, 16));
    wait_accepted(index);
    step(200);
    pause_quiet = 0;
    reg_write32(REG_CONTROL, 0);
    wait_idle();

    note("edges: header half 0 read as both halves, in each buffer");
    foreach (counts[e])
      counts[e] = 0;
    counts[0] = 5;
    counts[20] = 40;
    half_slots(3, 45, slots);
    panel = listed_panel(0, 1, counts, slots);
    foreach (slots[t])
      write_token(panel, slots[t]);
    void'(queue_panel(panel));
    void'(queue_panel(rewrite_panel(panel, 0, 1)));
    wait_idle();
  endtask

  // Register map and counters
  task automatic run_regs();
    bit [31:0] data;
    bit [11:0] unlisted[$];
    gmf_panel panel;
    int counts[EXPERTS];
    int slots[$];
    longint expect_count;
    longint last_of_first;
    longint held_from;
    set_stalls(0, 0, 100);
    arr_depth = 40;
    return_min = 1;
    return_max = 1;
    power_on();

    note("regs: reset values");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL");
    reg_expect(REG_STATUS, 32'h2801, 32'hFF0F, "STATUS when idle");
    reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT");
    reg_expect(REG_ECC_CORRECTED, 0, 32'hFFFFFFFF, "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, 0, 32'hFFFFFFFF, "ECC_UNCORRECTABLE");
    reg_expect(REG_ECC_LAST_ERROR, 0, 32'hFFFFFFFF, "ECC_LAST_ERROR");
    reg_expect(REG_PERF_DATA_BEATS, 0, 32'hFFFFFFFF, "PERF_DATA_BEATS");
    reg_expect(REG_PERF_PAD_BEATS, 0, 32'hFFFFFFFF, "PERF_PAD_BEATS");
    reg_expect(REG_PERF_CREDIT_STALLS, 0, 32'hFFFFFFFF, "PERF_CREDIT_STALLS");
    reg_expect(REG_PERF_DESC_STALLS, 0, 32'hFFFFFFFF, "PERF_DESC_STALLS");
    reg_expect(REG_PERF_PANELS, 0, 32'hFFFFFFFF, "PERF_PANELS");

    note("regs: unlisted addresses, byte offsets and read-only registers");
    unlisted = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 0, 32'hFFFFFFFF, $sformatf("unlisted address %h", unlisted[i]));
      reg_write32(unlisted[i], 32'hFFFFFFFF);
      reg_expect(unlisted[i], 0, 32'hFFFFFFFF, $sformatf("unlisted address %h after a write", unlisted[i]));
    end
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL after writes to unlisted addresses");
    reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT after writes to unlisted addresses");
    reg_expect(12'h001, ID_VALUE, 32'hFFFFFFFF, "ID at byte offset 1");
    reg_expect(12'h002, ID_VALUE, 32'hFFFFFFFF, "ID at byte offset 2");
    reg_expect(12'h003, ID_VALUE, 32'hFFFFFFFF, "ID at byte offset 3");
    reg_write32(12'h007, 1);
    reg_expect(REG_CONTROL, 1, 32'h1, "CONTROL written at byte offset 3");
    reg_write32(12'h006, 0);
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL cleared at byte offset 2");
    reg_write32(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write32(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h2801, 32'hFF0F, "STATUS after a write");
    reg_write32(REG_ECC_INJECT, 2);
    reg_expect(REG_ECC_INJECT, 2, 32'h3, "ECC_INJECT written 2");
    reg_write32(REG_ECC_INJECT, 1);
    reg_expect(REG_ECC_INJECT, 1, 32'h3, "ECC_INJECT written 1");
    reg_write32(REG_ECC_INJECT, 0);
    reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT written 0");
    reg_write32(REG_ECC_INJECT, 2);
    reg_write32(REG_ECC_INJECT, 3);
    reg_expect(REG_ECC_INJECT, 0, 32'h3, "ECC_INJECT written 3 over 2");

    note("regs: data, padded and panel counters");
    void'(queue_panel(random64_panel(1, 1, 48)));
    void'(queue_panel(new_panel(2, 1)));
    wait_idle();
    check_perf("after one panel");
    reg_write32(REG_PERF_DATA_BEATS, 32'hFFFFFFFF);
    reg_expect(REG_PERF_DATA_BEATS, 0, 32'hFFFFFFFF, "PERF_DATA_BEATS after a write");
    reg_expect(REG_PERF_PAD_BEATS, bench_pad_beats, 32'hFFFFFFFF, "PERF_PAD_BEATS after a write of PERF_DATA_BEATS");
    bench_data_beats = 0;
    clear_perf();
    reg_write32(REG_PERF_CREDIT_STALLS, 0);
    reg_write32(REG_PERF_DESC_STALLS, 0);

    note("regs: PERF_DATA_BEATS cleared while a data beat issues in every cycle");
    void'(queue_panel(balanced_panel(1, 1, 8, 32)));
    wait_beats(beats_seen + 200);
    data_beat_cycles.delete();
    log_data_beats = 1;
    reg_write32(REG_PERF_DATA_BEATS, 0);
    wait_idle();
    log_data_beats = 0;
    check_data_clear(reg_request_cycle, reg_ack_cycle);
    clear_perf();

    note("regs: STATUS while paused in a panel");
    panel = balanced_panel(1, 1, 8, 32);
    void'(queue_panel(panel));
    wait_beats(beats_seen + 100);
    reg_write32(REG_CONTROL, 1);
    step(60);
    reg_expect(REG_STATUS, 32'h2803 | (32'h4 << panel.buffer), 32'hFF0F, $sformatf("STATUS while paused with buffer %0d in use", panel.buffer));
    reg_write32(REG_CONTROL, 0);
    wait_idle();
    reg_expect(REG_STATUS, 32'h2801, 32'hFF0F, "STATUS idle again");
    check_perf("after a paused panel");
    reg_expect(REG_PERF_CREDIT_STALLS, 0, 32'hFFFFFFFF, "PERF_CREDIT_STALLS with credits to spare");

    note("regs: credit stalls");
    reg_write32(REG_PERF_CREDIT_STALLS, 0);
    credit_hold = 1;
    void'(queue_panel(balanced_panel(2, 1, 4, 32)));
    wait_beats(beats_seen + arr_depth);
    held_from = last_beat_cycle;
    step(80);
    pulse_watch = 1;
    latency_arm = 1;
    credit_hold = 0;
    credits_to_send += held_returns;
    held_returns = 0;
    wait_idle();

    // Count every cycle missing from an otherwise unbroken beat stream as a stall
    expect_count = (pulse_cycle + 12) - held_from - 1;
    reg_read32(REG_PERF_CREDIT_STALLS, data);
    note($sformatf("regs: PERF_CREDIT_STALLS %0d, the beat stream paused for %0d cycles", data, expect_count));
    if (longint'(data) != expect_count)
      fail($sformatf("PERF_CREDIT_STALLS %0d, expected %0d", data, expect_count));

    note("regs: descriptor stalls");
    reg_write32(REG_PERF_DESC_STALLS, 0);
    foreach (counts[e])
      counts[e] = 0;
    counts[6] = 32;
    counts[7] = 32;
    for (int s = 0; s < 64; s++)
      slots.push_back(300 + s);
    panel = listed_panel(2, 1, counts, slots);
    foreach (slots[t])
      write_token(panel, slots[t]);
    void'(queue_panel(panel));
    while (descs[descs.size() - 2].accept_cycle < 0)
      step();
    loader_hold = 1;
    while (panel.arrived < 128)
      step();
    last_of_first = panel.latest_cycle;
    step(60);
    loader_hold = 0;
    wait_idle();
    expect_count = descs[descs.size() - 1].first_cycle - last_of_first - 1;
    reg_read32(REG_PERF_DESC_STALLS, data);
    note($sformatf("regs: PERF_DESC_STALLS %0d, the beat stream paused for %0d cycles", data, expect_count));
    if (longint'(data) != expect_count)
      fail($sformatf("PERF_DESC_STALLS %0d, expected %0d", data, expect_count));
    check_perf("at the end");
  endtask

  // The clear lands between the request and the acknowledge. Each cycle of that
  // window must carry an event, and the count must hold only events after the clear.
  task automatic check_data_clear(longint request_cycle, longint ack_cycle);
    bit [31:0] data;
    int low;
    int high;
    int window;
    low = 0;
    high = 0;
    window = 0;
    foreach (data_beat_cycles[i]) begin
      longint issue;
      issue = data_beat_cycles[i] - 9;
      if (issue > ack_cycle)
        low++;
      if (issue > request_cycle)
        high++;
      if (issue >= request_cycle && issue <= ack_cycle)
        window++;
    end
    if (window != ack_cycle - request_cycle + 1)
      fail($sformatf("only %0d of the %0d cycles of the clear window issued a data beat", window, ack_cycle - request_cycle + 1));
    reg_read32(REG_PERF_DATA_BEATS, data);
    note($sformatf("regs: PERF_DATA_BEATS reads %0d after a clear in cycles %0d to %0d, %0d to %0d allowed", data, request_cycle, ack_cycle, low, high));
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("PERF_DATA_BEATS reads %0d after its clear, expected %0d to %0d", data, low, high));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "random64": run_random64();
      "nopad": run_nopad();
      "latency": run_latency();
      "hazards": run_hazards();
      "full512": run_full512();
      "alternate": run_alternate();
      "reset_clk": run_reset_clk();
      "reset_reg": run_reset_reg();
      "ecc": run_ecc();
      "edges": run_edges();
      "regs": run_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 300000;
    #1;
    while (cycle < limit && errors < 200)
      @(posedge clk);
    fail($sformatf("watchdog: run stopped in cycle %0d", cycle));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Verdict
  initial begin
    init_state();
    run_test();
    if (errors == 0 && beats_seen == 0)
      fail("no beat was checked");
    note($sformatf("%0d beats checked, %0d dispatch beats, longest descriptor delay %0d cycles, %0d errors", beats_seen, dsp_accepts, lead_max, errors));
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  function automatic void init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    noise = new(seed + 1000);
    model = new();
    errors = 0;
    panel_serial = 0;
    judge = 0;
    reg_judge = 0;
    reg_reset_cycles = 0;
    link_seen = 0;
    link_rise_cycle = -1;
    reset_release_cycle = 0;
    sb_next = 0;
    meta_presenting = 0;
    meta_stall = 0;
    dsp_presenting = 0;
    dsp_stall = 0;
    inject_pending = 0;
    dsp_accepts = 0;
    desc_offer = 0;
    desc_first = 0;
    wsd_offered = 0;
    wsd_ready_pct = 100;
    loader_hold = 0;
    lead_max = 0;
    arr_depth = 32;
    credit_manual = 0;
    return_min = 1;
    return_max = 3;
    credits_to_send = 0;
    manual_pulses = 0;
    credits_delivered = 0;
    beats_since_link = 0;
    credit_driven = 0;
    latency_expect = -1;
    latency_checked = 0;
    latency_arm = 0;
    credit_hold = 0;
    held_returns = 0;
    pulse_watch = 0;
    pulse_cycle = -1;
    reset_rate();
    bench_data_beats = 0;
    bench_pad_beats = 0;
    bench_panels = 0;
    beats_seen = 0;
    pause_quiet = 0;
    reg_abort = 0;
    log_data_beats = 0;
    upset_next = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    meta_valid = 0;
    meta_data = 0;
    dsp_valid = 0;
    dsp_addr = 0;
    dsp_data = 0;
    arr_credit = 0;
    wsd_ready = 0;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
  endfunction

endmodule
