// Bank partition testbench
module gmf_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gmf_ref_model::gmf_random;

  localparam int ROWS = 512;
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
  logic [8:0] req_rd_row;
  logic req_wr_valid;
  logic [8:0] req_wr_row;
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

  gmf_bank dut (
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
    bit [1:0] mode[$];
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
    return row / 256;
  endfunction

  // Data and flags as the bank returns them
  function automatic bit [511:0] returned(bit [511:0] data, bit [1:0] mode);
    bit [511:0] value;
    value = data;
    if (mode == 2) begin
      for (int word = 0; word < 8; word++) begin
        value[word*64] = ~value[word*64];
        value[word*64+1] = ~value[word*64+1];
      end
    end
    return value;
  endfunction

  function automatic void drive_step();
    bit read_now;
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

    if (read_now)
      expect_read(next_rd_row);
    if (next_wr) begin
      write_t write;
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

  // List every value the read may return, the stored row and then each write to it that may have landed
  function automatic void expect_read(int row);
    read_t entry;
    bit [511:0] data;
    bit [1:0] mode;
    entry.due = cycle + 5;
    entry.row = row;
    if (!known[row])
      fail($sformatf("bench reads row %0d, which it does not know", row));
    data = stored[row];
    mode = stored_mode[row];
    entry.data.push_back(data);
    entry.mode.push_back(mode);
    foreach (pending[i]) begin
      if (pending[i].row != row || pending[i].blocked)
        continue;
      entry.data.push_back(pending[i].data);
      entry.mode.push_back(pending[i].mode);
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
      value = returned(entry.data[i], entry.mode[i]);
      if (rsp_data === value && rsp_corrected === (entry.mode[i] == 1) && rsp_uncorrectable === (entry.mode[i] == 2)) begin
        matched = 1;
        last_data = value;
        last_corrected = (entry.mode[i] == 1);
        last_uncorrectable = (entry.mode[i] == 2);
      end
    end
    if (!matched) begin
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
      row = rng.below(256);
      if (pending.size() < 2) begin
        other = 256 + rng.below(256);
        issue(1, row, 1, other, rng.below(3));
      end
      else
        issue(1, row, 0, 0);
    end
    drain();
    read_rows(256, 256, 0);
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
      base = (i % 2) * 256;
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
      row = rng.below(256);
      other = (i < 2) ? row : rng.below(256);
      read_row = rng.below(256);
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
      hot = (i / 500) % 2;
      rd = rng.percent(85);
      wr = write_allowed() && rng.percent(30);
      read_row = rng.percent(70) ? hot * 256 + rng.below(256) : rng.below(ROWS);
      write_row = rng.percent(60) ? hot * 256 + rng.below(32) : rng.below(ROWS);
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
        issue(1, read_row, wr, write_row, rng.below(3));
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
    next_rd = 0;
    next_wr = 0;
    foreach (known[row])
      known[row] = 0;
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (dones_seen != writes_sent && test_name != "reset")
      fail($sformatf("%0d writes and %0d done pulses", writes_sent, dones_seen));
    if (reads_checked == 0)
      fail("no read was checked");
    note($sformatf("%0d reads checked, %0d writes, %0d done pulses, %0d wait pulses", reads_checked, writes_sent, dones_seen, waits_seen));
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
