// Bank partition testbench

`ifndef GMF_TB_DUT
`define GMF_TB_DUT gmf_bank
`endif

module gmf_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gmf_ref_model::gmf_random;
  import gmf_ref_model::inject_errors;
  import gmf_ref_model::ecc_read;
  import gmf_ref_model::BANKS;
  import gmf_ref_model::SETS;
  import gmf_ref_model::SET_ROWS;
  import gmf_ref_model::ROW_BITS;
  import gmf_ref_model::SIZES_AGREE;

  // Stop on sizes that the bench does not model
  // Where warnings are not fatal, an elaboration $fatal is only a warning in
  // the Verilator build, so the missing module stops that build as well.
  if (!SIZES_AGREE) begin : unsupported_sizes
    $fatal(1, "bench: GMF_TB_BANKS %0d, GMF_TB_SETS %0d and GMF_TB_ROW_BITS %0d, only 8, 2, 9 and 4, 4, 10 are supported",
           BANKS, SETS, ROW_BITS);
    bench_takes_4_or_8_banks stop ();
  end

  localparam int ROWS = SETS * SET_ROWS;
  localparam int WAIT_MIN = 16;
  localparam int WAIT_MAX = 21;
  localparam int LAND_LIMIT = 48;
  localparam int ERROR_LIMIT = 30;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real drive_delay;

  // Ports
  logic clk;
  logic rst;
  logic req_rd_valid;
  logic [ROW_BITS-1:0] req_rd_row;
  logic req_wr_valid;
  logic [ROW_BITS-1:0] req_wr_row;
  logic [511:0] req_wr_data;
  logic [1:0] req_wr_inject;
  logic [511:0] rsp_data;
  logic rsp_corrected;
  logic rsp_uncorrectable;
  logic rsp_wr_done;
  logic rsp_wr_wait;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  `GMF_TB_DUT dut (
    .clk(clk),
    .rst(rst),
    .req_rd_valid(req_rd_valid),
    .req_rd_row(req_rd_row),
    .req_wr_valid(req_wr_valid),
    .req_wr_row(req_wr_row),
    .req_wr_data(req_wr_data),
    .req_wr_inject(req_wr_inject),
    .rsp_data(rsp_data),
    .rsp_corrected(rsp_corrected),
    .rsp_uncorrectable(rsp_uncorrectable),
    .rsp_wr_done(rsp_wr_done),
    .rsp_wr_wait(rsp_wr_wait),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Row contents that have reached the SRAM
  bit [511:0] stored[ROWS];
  bit [1:0] stored_mode[ROWS];
  bit known[ROWS];

  // Code-row bits, {check, data}, flipped by upsets since each row's last write
  bit [575:0] upset[ROWS];

  // Writes sent whose landing is not yet known
  typedef struct {
    int row;
    bit [511:0] data;
    bit [1:0] mode;
    longint cycle;
    int set_reads;
    bit blocked;
    bit pulsed;
    bit late_reported;
  } write_t;
  write_t pending[$];
  int dones_unplaced;

  // Reads waiting for their response
  typedef struct {
    longint due;
    int row;
    bit [511:0] data[$];
    bit [575:0] errors[$];
  } read_t;
  read_t reads[$];

  // Bench state
  gmf_random rng;
  longint cycle;
  int errors;
  event sampled;
  bit judge;
  bit have_response;
  bit [511:0] last_data;
  bit last_corrected;
  bit last_uncorrectable;
  bit bubble;
  longint writes_sent;
  longint dones_seen;
  longint waits_seen;
  longint reads_checked;
  int wait_low;
  int wait_high;
  int land_max;
  longint corrected_reads;
  longint uncorrectable_reads;
  longint set_reads[SETS];
  longint set_writes[SETS];

  // Upset for the next edge
  bit upset_next;
  int upset_width;
  int upset_row;
  bit [127:0] upset_mask;

  // Request for the next cycle
  bit next_rd;
  int next_rd_row;
  bit next_wr;
  int next_wr_row;
  bit [511:0] next_wr_data;
  bit [1:0] next_wr_mode;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    drive_delay = period_ns * 0.2;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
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

  function automatic int set_of(int row);
    return row / SET_ROWS;
  endfunction

  function automatic void drive_step();
    bit read_now;

    // Arm an upset for the coming edge alone
    gmf_sram_upset::armed = upset_next;
    if (upset_next) begin
      gmf_sram_upset::width = upset_width;
      gmf_sram_upset::row = upset_row[7:0];
      gmf_sram_upset::mask = upset_mask;
      record_upset();
    end
    upset_next = 0;

    read_now = next_rd && !bubble && !rst;
    bubble = 0;
    req_rd_valid = read_now;
    req_rd_row = read_now ? next_rd_row : rng.next32();
    req_wr_valid = next_wr;
    req_wr_row = next_wr ? next_wr_row : rng.next32();
    req_wr_data = next_wr ? next_wr_data : rng.data512();
    req_wr_inject = next_wr ? next_wr_mode : 2'd0;

    // A write stays certainly waiting while every cycle has a read on its set
    foreach (pending[i]) begin
      if (read_now && set_of(next_rd_row) == set_of(pending[i].row))
        pending[i].set_reads++;
      else
        pending[i].blocked = 0;
    end

    if (read_now) begin
      expect_read(next_rd_row);
      set_reads[set_of(next_rd_row)]++;
    end
    if (next_wr) begin
      write_t write;
      set_writes[set_of(next_wr_row)]++;
      write.row = next_wr_row;
      write.data = next_wr_data;
      write.mode = next_wr_mode;
      write.cycle = cycle;
      write.blocked = read_now && set_of(next_rd_row) == set_of(next_wr_row);
      write.set_reads = write.blocked ? 1 : 0;
      write.pulsed = 0;
      write.late_reported = 0;
      pending.push_back(write);
      writes_sent++;
      if (pending.size() > 2)
        fail("bench sent a third write with no done pulse");
    end
    next_rd = 0;
    next_wr = 0;
  endfunction

  // Record the flip in every set, since every SRAM of that width takes it
  function automatic void record_upset();
    bit [575:0] errors;
    errors = 0;
    if (upset_width == 128)
      errors[511:0] = {4{upset_mask}};
    else if (upset_width == 64)
      errors[575:512] = upset_mask[63:0];
    for (int set_index = 0; set_index < SETS; set_index++)
      upset[set_index * SET_ROWS + upset_row] ^= errors;
  endfunction

  // List every value the read may return, the stored row and then each write to it that may have landed
  function automatic void expect_read(int row);
    read_t entry;
    entry.due = cycle + 5;
    entry.row = row;
    if (!known[row])
      fail($sformatf("bench reads row %0d, which it does not know", row));
    entry.data.push_back(stored[row]);
    entry.errors.push_back(inject_errors(stored_mode[row]) ^ upset[row]);
    foreach (pending[i]) begin
      if (pending[i].row != row || pending[i].blocked)
        continue;
      entry.data.push_back(pending[i].data);
      entry.errors.push_back(inject_errors(pending[i].mode));
    end
    reads.push_back(entry);
  endfunction

  function automatic void sample_step();
    if (rst === 1 && !judge) begin
      if (cycle >= 3)
        judge = 1;
      return;
    end
    if (!judge || rst === 1)
      return;

    if (rsp_wr_done !== 0 && rsp_wr_done !== 1)
      fail("rsp_wr_done is unknown");
    if (rsp_wr_wait !== 0 && rsp_wr_wait !== 1)
      fail("rsp_wr_wait is unknown");
    if (rsp_wr_done === 1)
      write_done();
    if (rsp_wr_wait === 1)
      write_waited();

    // Response registers load on a read and hold otherwise
    if (reads.size() > 0 && reads[0].due == cycle)
      check_read(reads.pop_front());
    else if (have_response) begin
      if (rsp_data !== last_data || rsp_corrected !== last_corrected || rsp_uncorrectable !== last_uncorrectable)
        fail("response registers changed with no read");
    end

    foreach (pending[i]) begin
      if (!pending[i].late_reported && cycle - pending[i].cycle > LAND_LIMIT) begin
        fail($sformatf("write to row %0d from cycle %0d has not landed", pending[i].row, pending[i].cycle));
        pending[i].late_reported = 1;
      end
    end
  endfunction

  function automatic void check_read(read_t entry);
    bit matched;
    matched = 0;
    reads_checked++;
    foreach (entry.data[i]) begin
      bit [511:0] value;
      bit [1:0] status;
      status = ecc_read(entry.data[i], entry.errors[i], value);
      if (!matched && rsp_data === value && rsp_corrected === status[0] && rsp_uncorrectable === status[1]) begin
        matched = 1;
        last_data = value;
        last_corrected = status[0];
        last_uncorrectable = status[1];
      end
    end
    if (matched) begin
      corrected_reads += last_corrected;
      uncorrectable_reads += last_uncorrectable;
    end
    else begin
      fail($sformatf("read of row %0d: data or flags wrong (%0d allowed values, corrected %b, uncorrectable %b)", entry.row, entry.data.size(), rsp_corrected, rsp_uncorrectable));
      last_data = rsp_data;
      last_corrected = rsp_corrected;
      last_uncorrectable = rsp_uncorrectable;
    end
    have_response = 1;
  endfunction

  // Place done pulses on writes in order within a set, and by elimination across sets
  function automatic void write_done();
    dones_seen++;
    dones_unplaced++;
    if (pending.size() == 0) begin
      fail("rsp_wr_done with no write outstanding");
      dones_unplaced = 0;
      return;
    end
    while (dones_unplaced > 0 && pending.size() > 0) begin
      int choice;
      choice = -1;
      if (pending.size() == dones_unplaced || pending.size() == 1)
        choice = 0;
      else if (set_of(pending[0].row) == set_of(pending[1].row))
        choice = 0;
      else if (pending[0].blocked && !pending[1].blocked)
        choice = 1;
      else if (pending[1].blocked && !pending[0].blocked)
        choice = 0;
      if (choice < 0)
        break;
      land(choice);
      dones_unplaced--;
    end
  endfunction

  function automatic void land(int index);
    write_t write;
    write = pending[index];
    if (write.blocked)
      fail($sformatf("write to row %0d landed while reads held its set", write.row));
    stored[write.row] = write.data;
    stored_mode[write.row] = write.mode;
    upset[write.row] = 0;
    known[write.row] = 1;
    if (cycle - write.cycle > land_max)
      land_max = int'(cycle - write.cycle);
    pending.delete(index);
  endfunction

  // Give a wait pulse to the oldest write not yet pulsed and answer it with one bubble.
  // A write waits only for reads on its own set, so some write must have met 16 of them.
  function automatic void write_waited();
    bit possible;
    waits_seen++;
    bubble = 1;
    possible = 0;
    foreach (pending[i])
      if (!pending[i].pulsed && pending[i].set_reads >= WAIT_MIN)
        possible = 1;
    if (!possible)
      fail("rsp_wr_wait, but no write has met 16 reads on its set");
    foreach (pending[i]) begin
      int waited;
      if (pending[i].pulsed)
        continue;
      pending[i].pulsed = 1;
      waited = int'(cycle - pending[i].cycle);
      if (waited < wait_low)
        wait_low = waited;
      if (waited > wait_high)
        wait_high = waited;
      if (waited < WAIT_MIN)
        fail($sformatf("wait pulse %0d cycles after the write to row %0d", waited, pending[i].row));
      return;
    end
    fail("rsp_wr_wait with no waiting write");
  endfunction

  // A write held by reads must pulse in time
  initial begin
    forever begin
      @(sampled);
      foreach (pending[i])
        if (pending[i].blocked && !pending[i].pulsed && cycle - pending[i].cycle > WAIT_MAX && !pending[i].late_reported) begin
          fail($sformatf("no wait pulse for the write to row %0d from cycle %0d", pending[i].row, pending[i].cycle));
          pending[i].late_reported = 1;
        end
    end
  end

  // One cycle of requests
  task automatic issue(bit rd, int rd_row, bit wr, int wr_row, bit [1:0] mode = 0);
    next_rd = rd;
    next_rd_row = rd_row;
    next_wr = wr;
    next_wr_row = wr_row;
    next_wr_data = rng.data512();
    next_wr_mode = mode;
    @(sampled);
  endtask

  task automatic idle(int count = 1);
    repeat (count) issue(0, 0, 0, 0);
  endtask

  // Wait for every write to land
  task automatic drain();
    int waited;
    waited = 0;
    while ((pending.size() > 0 || reads.size() > 0) && waited < 200) begin
      idle();
      waited++;
    end
    if (pending.size() > 0)
      fail($sformatf("%0d writes never landed", pending.size()));
  endtask

  // Keep at most two writes without a done pulse
  function automatic bit write_allowed();
    return pending.size() < 2 && !next_wr;
  endfunction

  task automatic fill_rows(int first, int count, bit random_modes);
    for (int row = first; row < first + count; row++) begin
      bit [1:0] mode;
      mode = 0;
      if (random_modes) begin
        int draw;
        draw = rng.below(10);
        mode = (draw == 0) ? 2'd1 : (draw == 1) ? 2'd2 : 2'd0;
      end
      while (pending.size() >= 2)
        idle();
      issue(0, 0, 1, row, mode);
    end
    drain();
  endtask

  // Reads in every cycle, in random order, with a response check each
  task automatic read_rows(int first, int count, int gap_pct);
    int rows[$];
    for (int row = first; row < first + count; row++)
      if (known[row])
        rows.push_back(row);
    rng.shuffle(rows);
    foreach (rows[i]) begin
      if (rng.percent(gap_pct))
        idle(rng.between(1, 7));
      issue(1, rows[i], 0, 0);
    end
    idle(8);
  endtask

  task automatic run_basic();
    note("basic: write every row with some injected errors, no reads");
    fill_rows(0, ROWS, 1);
    note("basic: read every row back to back and with gaps, latency 5");
    read_rows(0, ROWS, 0);
    read_rows(0, ROWS, 20);
    note("basic: writes to one set while the other is read");
    for (int i = 0; i < 200; i++) begin
      int row;
      int other;
      int read_set;
      int write_set;

      // Read set 0 and write set 1, or at four sets pair an even with an odd set in turn
      read_set = (SETS == 2) ? 0 : 2 * ((i / 25) % 2);
      write_set = (SETS == 2) ? 1 : (read_set + 1 + 2 * ((i / 50) % 2)) % SETS;
      row = read_set * SET_ROWS + rng.below(256);
      if (pending.size() < 2) begin
        other = write_set * SET_ROWS + rng.below(256);
        issue(1, row, 1, other, rng.below(3));
      end
      else
        issue(1, row, 0, 0);
    end
    drain();
    for (int set_index = 1; set_index < SETS; set_index += 2)
      read_rows(set_index * SET_ROWS, SET_ROWS, 0);

    if (SETS > 2) begin
      note("basic: distinct data at one row of every set, read back to back in both orders");
      for (int i = 0; i < 4; i++)
        set_row_decode((i == 0) ? 0 : (i == 1) ? SET_ROWS - 1 : rng.below(SET_ROWS));
    end
  endtask

  // Rows that share an SRAM row differ only in their set, so a wrong set decode returns another set's data
  task automatic set_row_decode(int set_row);
    for (int set_index = 0; set_index < SETS; set_index++) begin
      while (pending.size() >= 2)
        idle();
      issue(0, 0, 1, set_index * SET_ROWS + set_row);
    end
    drain();
    for (int first = 0; first < SETS; first++)
      for (int second = first + 1; second < SETS; second++)
        if (stored[first * SET_ROWS + set_row] == stored[second * SET_ROWS + set_row])
          fail($sformatf("bench wrote equal data to rows %0d and %0d", first * SET_ROWS + set_row, second * SET_ROWS + set_row));
    for (int set_index = 0; set_index < SETS; set_index++)
      issue(1, set_index * SET_ROWS + set_row, 0, 0);
    for (int set_index = SETS - 1; set_index >= 0; set_index--)
      issue(1, set_index * SET_ROWS + set_row, 0, 0);
    idle(6);
  endtask

  task automatic run_collide();
    int row;
    fill_rows(0, ROWS, 0);

    note("collide: read and write of one row in one cycle");
    for (int i = 0; i < 8; i++) begin
      row = rng.below(ROWS);
      issue(1, row, 1, row, rng.below(3));
      drain();
      issue(1, row, 0, 0);
      idle(6);
    end

    note("collide: a write held by reads on its set, the wait pulse and one bubble");
    for (int i = 0; i < 6; i++) begin
      int base;
      int read_row;
      base = (i % SETS) * SET_ROWS;
      row = base + rng.below(256);
      read_row = base + rng.below(256);
      issue(1, read_row, 1, row, rng.below(3));
      for (int k = 0; k < 40; k++)
        issue(1, (k % 3 == 0) ? row : base + rng.below(256), 0, 0);
      drain();
      issue(1, row, 0, 0);
      idle(6);
    end

    note("collide: two waiting writes, to one row and to two rows");
    for (int i = 0; i < 4; i++) begin
      int other;
      int read_row;
      int base;
      base = (SETS == 2) ? 0 : (i % SETS) * SET_ROWS;
      row = base + rng.below(256);
      other = (i < 2) ? row : base + rng.below(256);
      read_row = base + rng.below(256);
      issue(1, read_row, 1, row, rng.below(3));
      issue(1, row, 1, other, rng.below(3));
      for (int k = 0; k < 60; k++)
        issue(1, (k % 2 == 0) ? row : other, 0, 0);
      drain();
      issue(1, row, 0, 0);
      issue(1, other, 0, 0);
      idle(6);
    end

    note("collide: back-to-back writes to one row keep their order");
    for (int i = 0; i < 8; i++) begin
      row = rng.below(ROWS);
      issue(0, 0, 1, row, rng.below(3));
      issue(0, 0, 1, row, rng.below(3));
      drain();
      issue(1, row, 0, 0);
      idle(6);
    end
  endtask

  // Random traffic with at most two writes outstanding
  task automatic run_random();
    fill_rows(0, ROWS, 1);
    note("random: reads in most cycles, writes to random rows");
    for (int i = 0; i < 6000; i++) begin
      bit rd;
      bit wr;
      int hot;
      int read_row;
      int write_row;
      hot = (i / 500) % SETS;
      rd = rng.percent(85);
      wr = write_allowed() && rng.percent(30);
      read_row = rng.percent(70) ? hot * SET_ROWS + rng.below(256) : rng.below(ROWS);
      write_row = rng.percent(60) ? hot * SET_ROWS + rng.below(32) : rng.below(ROWS);
      issue(rd, read_row, wr, write_row, rng.below(3));
    end
    drain();
    read_rows(0, ROWS, 5);
  endtask

  // Reset in mid traffic keeps the rows that had landed
  task automatic run_reset();
    fill_rows(0, ROWS, 0);
    note("reset: rst with reads and writes in flight");
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 30; k++) begin
        int read_row;
        bit wr;
        int write_row;
        read_row = rng.below(ROWS);
        wr = write_allowed() && rng.percent(50);
        write_row = rng.below(ROWS);

        // Skip a row whose write a reset may have cut off
        issue(known[read_row], read_row, wr, write_row, rng.below(3));
      end
      bank_reset();
      read_rows(0, ROWS, 10);
    end
  endtask

  task automatic bank_reset();
    bit had_response;
    @(posedge clk);
    #(drive_delay * 0.5);
    rst = 1;
    foreach (pending[i])
      known[pending[i].row] = 0;
    pending.delete();
    reads.delete();
    dones_unplaced = 0;
    had_response = have_response;
    have_response = 0;
    repeat (8) @(posedge clk);

    // Keep the response left by the reset
    // A read in flight may finish on the first edge of the reset but none later, so the
    // registers must hold from here until the next read.
    have_response = had_response;
    last_data = rsp_data;
    last_corrected = rsp_corrected;
    last_uncorrectable = rsp_uncorrectable;
    #(drive_delay * 0.5);
    rst = 0;
    @(sampled);
  endtask

  // Arm one upset for the next edge, with no write in flight
  task automatic strike(int width, int row, bit [127:0] mask);
    drain();
    upset_next = 1;
    upset_width = width;
    upset_row = row;
    upset_mask = mask;
    while (upset_next)
      idle();
  endtask

  // Read the rows of an SRAM row, one in each set, twice, to show that a flip stays
  task automatic read_both(int row);
    for (int i = 0; i < 2; i++) begin
      for (int set_index = 0; set_index < SETS; set_index++)
        issue(1, set_index * SET_ROWS + row, 0, 0);
      idle(rng.between(1, 8));
    end
    idle(6);
  endtask

  // The partition takes two writes without a done pulse
  task automatic rewrite_both(int row, bit [1:0] mode = 0);
    drain();
    for (int set_index = 0; set_index < SETS; set_index++) begin
      while (pending.size() >= 2)
        idle();
      issue(0, 0, 1, set_index * SET_ROWS + row, mode);
    end
    drain();
  endtask

  function automatic string rows_text(int row);
    string text;
    text = $sformatf("%0d", row);
    for (int set_index = 1; set_index < SETS; set_index++)
      text = {text, (set_index == SETS - 1) ? " and " : ", ", $sformatf("%0d", set_index * SET_ROWS + row)};
    return text;
  endfunction

  // Compare the flags a phase produced with the count its upsets must give
  function automatic void expect_flags(string phase, longint corrected_from, longint corrected_count,
                                       longint uncorrectable_from, longint uncorrectable_count);
    longint corrected_seen;
    longint uncorrectable_seen;
    corrected_seen = corrected_reads - corrected_from;
    uncorrectable_seen = uncorrectable_reads - uncorrectable_from;
    note($sformatf("upset: %s gave %0d corrected and %0d uncorrectable reads", phase, corrected_seen, uncorrectable_seen));
    if (corrected_count >= 0 && corrected_seen != corrected_count)
      fail($sformatf("%s: %0d corrected reads, expected %0d", phase, corrected_seen, corrected_count));
    if (uncorrectable_seen != uncorrectable_count)
      fail($sformatf("%s: %0d uncorrectable reads, expected %0d", phase, uncorrectable_seen, uncorrectable_count));
  endfunction

  // One check bit in each word of a check SRAM row
  function automatic bit [127:0] check_mask(int first);
    bit [127:0] mask;
    mask = 0;
    for (int word = 0; word < 8; word++)
      mask[8 * word + (first + word) % 8] = 1;
    return mask;
  endfunction

  // Double errors, each of them in both rows of the SRAM row
  task automatic double_upset(int kind, int row);
    int first;
    int second;
    int word;
    first = rng.below(64);
    second = (first + rng.between(1, 63)) % 64;
    word = rng.below(8);
    case (kind)
      0: strike(128, row, (128'(1) << first) | (128'(1) << second));
      1: strike(128, row, (128'(1) << (64 + first)) | (128'(1) << (64 + second)));
      2: strike(64, row, (128'(1) << (8 * word + first % 8)) | (128'(1) << (8 * word + (first + 1 + second % 7) % 8)));
      3: begin
        // Words 0, 2, 4 and 6 take the data bit, and one of them the check bit too
        strike(128, row, 128'(1) << first);
        strike(64, row, 128'(1) << (8 * 2 * (word % 4) + second % 8));
      end
      4: begin
        strike(128, row, (128'(1) << first) | (128'(1) << (64 + second)));
        strike(64, row, check_mask(first));
      end
      default: begin
        rewrite_both(row, 2'd1);
        strike(64, row, check_mask(second));
      end
    endcase
  endtask

  // Upsets at every bit of one SRAM row, in both sets
  task automatic run_upset();
    int row;
    longint corrected_from;
    longint uncorrectable_from;
    fill_rows(0, ROWS, 0);
    row = rng.below(256);

    note($sformatf("upset: one data bit in each word of rows %s, every bit in turn", rows_text(row)));
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      strike(128, row, (128'(1) << bit_index) | (128'(1) << (64 + (bit_index + 29) % 64)));
      read_both(row);
      rewrite_both(row);
    end
    expect_flags("data bits", corrected_from, 64 * 2 * SETS, uncorrectable_from, 0);

    note("upset: one check bit in each word, every bit in turn");
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    for (int check_index = 0; check_index < 8; check_index++) begin
      strike(64, row, check_mask(check_index));
      read_both(row);
      rewrite_both(row);
    end
    expect_flags("check bits", corrected_from, 8 * 2 * SETS, uncorrectable_from, 0);

    note("upset: double errors in data bits, check bits and both, and over ECC_INJECT mode 1");
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    for (int i = 0; i < 18; i++) begin
      double_upset(i % 6, row);
      read_both(row);
      rewrite_both(row);
    end
    expect_flags("double errors", corrected_from, -1, uncorrectable_from, 18 * 2 * SETS);

    // A pair whose syndrome is one data bit's column with one check bit
    // changed shows a decoder that ignores that check bit for that data bit.
    note("upset: each data bit with each check bit of its word, in every word");
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    for (int pair = 0; pair < 64 * 8; pair++) begin
      int bit_index;
      bit_index = pair / 8;
      strike(128, row, (128'(1) << bit_index) | (128'(1) << (64 + (bit_index + 29) % 64)));
      strike(64, row, check_mask(pair % 8));
      for (int set_index = 0; set_index < SETS; set_index++)
        issue(1, set_index * SET_ROWS + row, 0, 0);
      rewrite_both(row);
    end
    expect_flags("data and check pairs", corrected_from, 0, uncorrectable_from, 64 * 8 * SETS);

    note("upset: data bit 0 flipped back in a row written with ECC_INJECT mode 1");
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    rewrite_both(row, 2'd1);
    strike(128, row, (128'(1) << 0) | (128'(1) << 64));
    read_both(row);
    expect_flags("bit 0 over mode 1", corrected_from, 0, uncorrectable_from, 0);

    note("upset: a write clears the upset of its own row and not of the other set");
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    strike(128, row, 128'(1) << rng.between(2, 127));
    drain();
    issue(0, 0, 1, row);
    drain();
    read_both(row);
    expect_flags("single upset, one row written", corrected_from, 2 * (SETS - 1), uncorrectable_from, 0);

    // Clear the single upset from sets 2 and 3, which the double one would make a triple
    for (int set_index = 2; set_index < SETS; set_index++)
      issue(0, 0, 1, set_index * SET_ROWS + row);
    if (SETS > 2)
      drain();
    corrected_from = corrected_reads;
    uncorrectable_from = uncorrectable_reads;
    double_upset(4, row);
    issue(0, 0, 1, row + 256);
    drain();
    read_both(row);
    expect_flags("double upset, other row written", corrected_from, 0, uncorrectable_from, 2 * (SETS - 1));
    rewrite_both(row);
    read_both(row);

    note("upset: every row read back clean");
    read_rows(0, ROWS, 0);
  endtask

  // Reads in every cycle on one set and writes to the other as fast as the
  // two write entries allow. The sets change every 512 cycles, as the panels
  // alternate slot halves, so every SRAM reads and writes.
  task automatic run_workload();
    longint start;
    fill_rows(0, ROWS, 0);
    note("workload: reads on one set and writes on the other in every cycle, sets swapped every 512 cycles");
    foreach (set_reads[set_index]) begin
      set_reads[set_index] = 0;
      set_writes[set_index] = 0;
    end
    start = cycle;
    for (int i = 0; i < 8 * 512; i++) begin
      int read_set;
      read_set = (i / 512) % SETS;
      issue(1, read_set * SET_ROWS + rng.below(256), write_allowed(), ((read_set + 1) % SETS) * SET_ROWS + rng.below(256));
    end
    drain();
    foreach (set_reads[set_index]) begin
      note($sformatf("workload: set %0d read in %0.1f%% and written in %0.1f%% of %0d cycles", set_index,
                     100.0 * set_reads[set_index] / (cycle - start), 100.0 * set_writes[set_index] / (cycle - start), cycle - start));
      if (set_reads[set_index] == 0 || set_writes[set_index] == 0)
        fail($sformatf("workload left set %0d without reads or writes", set_index));
    end
  endtask

  // Watchdog
  initial begin
    #1;
    while (cycle < 100000 && errors < 200)
      @(posedge clk);
    fail($sformatf("watchdog: run stopped in cycle %0d", cycle));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Verdict
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    errors = 0;
    judge = 0;
    have_response = 0;
    bubble = 0;
    dones_unplaced = 0;
    writes_sent = 0;
    dones_seen = 0;
    waits_seen = 0;
    reads_checked = 0;
    wait_low = 1000;
    wait_high = 0;
    land_max = 0;
    corrected_reads = 0;
    uncorrectable_reads = 0;
    upset_next = 0;
    next_rd = 0;
    next_wr = 0;
    foreach (known[row]) begin
      known[row] = 0;
      upset[row] = 0;
    end
    foreach (set_reads[set_index]) begin
      set_reads[set_index] = 0;
      set_writes[set_index] = 0;
    end
    scan_en = 0;
    scan_in = 0;
    rst = 1;
    req_rd_valid = 0;
    req_rd_row = 0;
    req_wr_valid = 0;
    req_wr_row = 0;
    req_wr_data = 0;
    req_wr_inject = 0;
    note($sformatf("test %s, seed %0d", test_name, seed));

    // Reset from any start state
    repeat (8) @(posedge clk);
    #(drive_delay * 0.5);
    rst = 0;
    @(sampled);

    case (test_name)
      "basic": run_basic();
      "collide": run_collide();
      "random": run_random();
      "reset": run_reset();
      "upset": run_upset();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (dones_seen != writes_sent && test_name != "reset")
      fail($sformatf("%0d writes and %0d done pulses", writes_sent, dones_seen));
    if (reads_checked == 0)
      fail("no read was checked");
    note($sformatf("%0d reads checked, %0d writes, %0d done pulses, %0d wait pulses", reads_checked, writes_sent, dones_seen, waits_seen));
    note($sformatf("%0d reads corrected and %0d uncorrectable", corrected_reads, uncorrectable_reads));
    if (waits_seen > 0)
      note($sformatf("wait pulses %0d to %0d cycles after their write, writes landed within %0d cycles", wait_low, wait_high, land_max));
    else
      note($sformatf("writes landed within %0d cycles", land_max));
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
