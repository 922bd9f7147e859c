--- a/tb/foremast_gmf_tb.sv
+++ b/tb/foremast_gmf_tb.sv
@@ -24,6 +24,12 @@
   // A descriptor may trail its commit by 16 cycles and the previous expert's first issue by 10.
   localparam int COMMIT_LEAD = 16;
   localparam int ISSUE_LEAD = 10;
+  // A timed register request is taken no nearer than this to a clk edge.
+  localparam longint TAKE_MARGIN_PS = 50;
+  // Dispatch beats the port takes while its head write is held: the input register and four FIFO entries
+  localparam int PORT_DEPTH = 5;
+  // First guess of the cycles from the first returned credit to the acceptance of a beat held by a full port
+  localparam int FULL_LATENCY = 104;
 
   // Register offsets
   localparam bit [11:0] REG_ID = 12'h000;
@@ -38,7 +44,7 @@
   localparam bit [11:0] REG_PERF_CREDIT_STALLS = 12'h024;
   localparam bit [11:0] REG_PERF_DESC_STALLS = 12'h028;
   localparam bit [11:0] REG_PERF_PANELS = 12'h02C;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam bit [31:0] ID_VALUE = {16'h474D, 8'(REVISION), 8'(BANKS)};
 
   // Run settings
@@ -159,6 +165,8 @@
   bit dsp_presenting;
   int dsp_stall;
   bit [1:0] inject_pending;
+  longint inject_write_edge;
+  bit [1:0] inject_write_mode;
   longint dsp_accepts;
   longint dsp_first_accept;
   longint dsp_last_accept;
@@ -232,6 +240,10 @@
   longint reg_ack_cycle;
   bit reg_abort;
 
+  // Time of the last clk edge, for register writes timed to a clk edge
+  longint clk_edge_ps;
+  longint clk_period_ps;
+
   // Port cycles of the data beats while a counter is cleared
   bit log_data_beats;
   longint data_beat_cycles[$];
@@ -253,6 +265,14 @@
     $display("[%0d] %s", cycle, text);
   endfunction
 
+  // Copy $realtime to a real first, because Verilator takes it in whole
+  // nanoseconds inside a larger expression.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
   // Clocks
   initial begin
     clk = 0;
@@ -285,6 +305,8 @@
     forever begin
       @(posedge clk);
       cycle++;
+      clk_period_ps = now_ps() - clk_edge_ps;
+      clk_edge_ps = now_ps();
       #(drive_delay);
       drive_step();
       @(negedge clk);
@@ -426,6 +448,8 @@
       meta_accept();
     if (dsp_presenting && dsp_ready === 1)
       dsp_accept();
+    else
+      void'(inject_step(0));
     if (link)
       wsd_sample();
     if (arr_valid === 1 && link)
@@ -478,9 +502,8 @@
     panel = panels[item.panel];
     write.addr = item.addr;
     write.data = item.data;
-    write.inject = inject_pending;
+    write.inject = inject_step(1);
     write.cycle = cycle;
-    inject_pending = 0;
     panel.accepted.push_back(write);
     accept_cycles.push_back(cycle);
     if (dsp_accepts == 0)
@@ -501,6 +524,11 @@
     end
   endfunction
 
+  // ECC_INJECT at the coming edge, which takes the beat sampled now
+  function automatic bit [1:0] inject_step(bit accept);
+    return inject_edge(REVISION, inject_pending, inject_write_edge == cycle + 1, inject_write_mode, accept);
+  endfunction
+
   // Descriptor port
   function automatic void wsd_sample();
     if (wsd_valid === 1) begin
@@ -1148,6 +1176,7 @@
     held.delete();
     wsd_offered = 0;
     inject_pending = 0;
+    inject_write_edge = -1;
     bench_data_beats = 0;
     bench_pad_beats = 0;
     bench_panels = 0;
@@ -1947,6 +1976,352 @@
       note("ecc: errors in chunks 2 and 3 of both halves, which lie at bank rows 512 + s");
       ecc_upper_rows();
     end
+
+    note("ecc: ECC_INJECT writes one edge before, on and one edge after the acceptance of a beat");
+    ecc_meetings(slots);
+  endtask
+
+  // Choose a reg_clk edge, lead edges ahead, to raise a write request on. The
+  // request is taken on the next reg_clk edge, and the write is made on the
+  // fourth clk edge strictly after that. Take edges near a clk edge are passed
+  // over, because the synchroniser can resolve either way there.
+  task automatic plan_write(int lead, output longint take_ps, output longint write_edge);
+    longint reg_period_ps;
+    longint start_ps;
+    longint offset;
+    longint phase;
+
+    // Rest the register port for four reg_clk cycles
+    repeat (4) @(posedge reg_clk);
+    start_ps = now_ps();
+    @(posedge reg_clk);
+    reg_period_ps = now_ps() - start_ps;
+
+    forever begin
+      take_ps = now_ps() + (lead + 1) * reg_period_ps;
+      offset = take_ps - clk_edge_ps;
+      phase = offset % clk_period_ps;
+      if (phase >= TAKE_MARGIN_PS && clk_period_ps - phase >= TAKE_MARGIN_PS) begin
+        write_edge = cycle + offset / clk_period_ps + 4;
+        return;
+      end
+      @(posedge reg_clk);
+    end
+  endtask
+
+  // Write ECC_INJECT with a request raised on the planned reg_clk edge
+  task automatic timed_inject(int lead, longint take_ps, bit [1:0] mode);
+    longint taken_ps;
+    repeat (lead - 1) @(posedge reg_clk);
+    fork
+      reg_write32(REG_ECC_INJECT, mode);
+      begin
+        @(posedge reg_req);
+        @(posedge reg_clk);
+        taken_ps = now_ps();
+      end
+    join
+    if (taken_ps != take_ps)
+      fail($sformatf("timed ECC_INJECT request taken at %0d ps, planned for %0d ps", taken_ps, take_ps));
+  endtask
+
+  // What holds beat A at the dispatch port
+  typedef enum int {HOLD_NONE = 0, HOLD_HEADER = 1, HOLD_FULL = 2} hold_t;
+
+  typedef struct {
+    int offset;
+    hold_t hold;
+    bit [1:0] pending;
+    bit [1:0] mode;
+    bit next_edge;
+  } meeting_t;
+
+  function automatic string meeting_name(meeting_t meeting);
+    string text;
+    case (meeting.offset)
+      1: text = "write one edge before the acceptance";
+      0: text = "write on the acceptance edge";
+      default: text = "write one edge after the acceptance";
+    endcase
+    case (meeting.hold)
+      HOLD_HEADER: text = {text, ", beat held for its header"};
+      HOLD_FULL: text = {text, ", beat held by a full port"};
+      default: text = {text, ", beat not held"};
+    endcase
+    if (meeting.pending != 0)
+      text = {text, $sformatf(", mode %0d pending", meeting.pending)};
+    else
+      text = {text, ", no mode pending"};
+    text = {text, $sformatf(", mode %0d written", meeting.mode)};
+    if (meeting.next_edge)
+      text = {text, ", next beat on the next edge"};
+    return text;
+  endfunction
+
+  function automatic meeting_t new_meeting(int offset, hold_t hold, int pending, int mode, bit next_edge);
+    meeting_t item;
+    item.offset = offset;
+    item.hold = hold;
+    item.pending = pending[1:0];
+    item.mode = mode[1:0];
+    item.next_edge = next_edge;
+    return item;
+  endfunction
+
+  // Every meeting at each cycle relation, each tried again where the port's
+  // timing missed the wanted edge
+  task automatic ecc_meetings(int slots[$]);
+    meeting_t meetings[$];
+    int latency[3];
+    int offsets[3];
+    offsets = '{1, 0, -1};
+    foreach (offsets[k])
+      for (int held = 0; held < 2; held++)
+        for (int pending = 0; pending < 2; pending++)
+          meetings.push_back(new_meeting(offsets[k], held ? HOLD_HEADER : HOLD_NONE, pending, 2, 0));
+    for (int held = 0; held < 2; held++)
+      for (int pending = 0; pending < 2; pending++)
+        meetings.push_back(new_meeting(0, held ? HOLD_HEADER : HOLD_NONE, pending, 2, 1));
+
+    // Beats held by the port's own back-pressure
+    foreach (offsets[k])
+      for (int pending = 0; pending < 2; pending++)
+        meetings.push_back(new_meeting(offsets[k], HOLD_FULL, pending, 2, 0));
+
+    // Other pairs of pending and written mode
+    meetings.push_back(new_meeting(0, HOLD_NONE, 2, 1, 0));
+    meetings.push_back(new_meeting(0, HOLD_NONE, 2, 1, 1));
+    meetings.push_back(new_meeting(0, HOLD_HEADER, 2, 1, 0));
+    meetings.push_back(new_meeting(0, HOLD_FULL, 2, 1, 0));
+    meetings.push_back(new_meeting(1, HOLD_NONE, 2, 1, 0));
+    meetings.push_back(new_meeting(-1, HOLD_NONE, 2, 1, 0));
+    meetings.push_back(new_meeting(0, HOLD_NONE, 1, 0, 0));
+    meetings.push_back(new_meeting(0, HOLD_NONE, 1, 0, 1));
+    meetings.push_back(new_meeting(0, HOLD_HEADER, 1, 0, 0));
+    meetings.push_back(new_meeting(0, HOLD_NONE, 2, 3, 0));
+    meetings.push_back(new_meeting(0, HOLD_NONE, 2, 3, 1));
+    meetings.push_back(new_meeting(0, HOLD_FULL, 1, 3, 0));
+    meetings.push_back(new_meeting(1, HOLD_NONE, 2, 3, 0));
+
+    // Place held beats by the delay seen last, from the header or from the
+    // first returned credit to the acceptance, which the interface leaves open
+    latency[HOLD_NONE] = 0;
+    latency[HOLD_HEADER] = 2;
+    latency[HOLD_FULL] = FULL_LATENCY;
+    foreach (meetings[i]) begin
+      bit reached;
+      int errors_before;
+      int delay;
+      errors_before = errors;
+      reached = 0;
+      delay = latency[meetings[i].hold];
+      for (int attempt = 0; attempt < 3 && !reached; attempt++)
+        ecc_meeting(meetings[i], slots[i % slots.size()], slots[(i + 7) % slots.size()], slots[(i + 3) % slots.size()], delay, reached);
+      latency[meetings[i].hold] = delay;
+      if (!reached)
+        fail($sformatf("ecc: %s not reached in three attempts", meeting_name(meetings[i])));
+      note($sformatf("ecc: %s, %0d errors", meeting_name(meetings[i]), errors - errors_before));
+    end
+  endtask
+
+  // Return the credits held back from the array
+  function automatic void credit_release();
+    credit_hold = 0;
+    credits_to_send += held_returns;
+    held_returns = 0;
+  endfunction
+
+  // Beat A takes the mode of its edge and beat B the one left pending. The
+  // panel reads both slots, so the modes show at the array port and in the
+  // ECC counters.
+  task automatic ecc_meeting(meeting_t meeting, int first_slot, int second_slot, int spare_slot, inout int latency, output bit reached);
+    gmf_panel panel;
+    gmf_panel reader;
+    int counts[EXPERTS];
+    int slots[$];
+    int index;
+    int first;
+    int lead;
+    int waited;
+    int count;
+    int return_low;
+    int return_high;
+    longint take_ps;
+    longint write_edge;
+    longint accept_edge;
+    longint push_cycle;
+    longint beat_cycle;
+    string name;
+    name = meeting_name(meeting);
+    note($sformatf("ecc: %s", name));
+
+    // Rewrite both slots with no mode, so that no earlier case leaves one behind
+    panel = new_panel(1, 1);
+    write_token(panel, first_slot);
+    write_token(panel, second_slot);
+    void'(queue_panel(panel));
+    wait_idle();
+
+    // Clear the counters
+    reg_write32(REG_ECC_CORRECTED, 0);
+    reg_write32(REG_ECC_UNCORRECTABLE, 0);
+    reg_write32(REG_ECC_LAST_ERROR, 0);
+    model.clear_counts();
+    model.last_error = 0;
+
+    // Stop a reader of the low half before its last read. Its credits come
+    // back one cycle after each beat once released, so the port drains at
+    // the same time after the release in every attempt.
+    return_low = return_min;
+    return_high = return_max;
+    if (meeting.hold == HOLD_FULL) begin
+      return_min = 1;
+      return_max = 1;
+      credit_hold = 1;
+      foreach (counts[e])
+        counts[e] = 0;
+      counts[0] = 1;
+      slots.push_back(first_slot);
+      reader = listed_panel(1, 1, counts, slots);
+      void'(queue_panel(reader));
+      slots.delete();
+      for (int waits = 0; (reader.arrived == 0 || cycle - reader.latest_cycle < 16) && waits < 2000; waits++)
+        step();
+      if (reader.arrived == 0 || reader.finished)
+        fail($sformatf("%s: reader not stopped before its last read (%0d beats)", name, reader.arrived));
+    end
+
+    // One expert reads both slots
+    foreach (counts[e])
+      counts[e] = 0;
+    counts[rng.below(EXPERTS)] = 2;
+    slots.push_back(first_slot);
+    slots.push_back(second_slot);
+    panel = listed_panel(1, 1, counts, slots);
+
+    // Fill the port with writes of the spare slot ahead of beat A
+    first = (meeting.hold == HOLD_FULL) ? PORT_DEPTH : 0;
+    for (int i = 0; i < first; i++)
+      panel.add_beat(spare_slot, i % CHUNKS, i / CHUNKS, rng.data512());
+
+    // Draw each beat's chunk, half and data in separate statements, so every simulator takes them in one order
+    foreach (slots[i]) begin
+      int chunk;
+      int slot_half;
+      bit [511:0] data;
+      chunk = rng.below(CHUNKS);
+      slot_half = rng.below(2);
+      data = rng.data512();
+      panel.add_beat(slots[i], chunk, slot_half, data);
+    end
+    index = register_panel(panel);
+    count = first + (meeting.next_edge ? 2 : 1);
+
+    // A beat held for its header waits at the port, and the header comes last
+    beat_cycle = -1;
+    case (meeting.hold)
+      HOLD_HEADER: begin
+        push_beats(index, 0, count);
+        beat_cycle = cycle;
+      end
+      HOLD_FULL: begin
+        push_meta(index);
+        push_beats(index, 0, first);
+        for (int waits = 0; panel.accepted.size() < first && waits < 400; waits++)
+          step();
+        if (panel.accepted.size() < first)
+          fail($sformatf("%s: port took %0d of %0d beats behind the reader", name, panel.accepted.size(), first));
+        push_beats(index, first, count - first);
+        beat_cycle = cycle;
+      end
+      default: begin
+        push_meta(index);
+        while (panel.commit_cycle < 0)
+          step();
+        step(4);
+      end
+    endcase
+    if (meeting.pending != 0) begin
+      reg_write32(REG_ECC_INJECT, meeting.pending);
+      inject_pending = meeting.pending;
+    end
+
+    // Plan the write, then queue the header or the beat, or return the credits, to meet it
+    lead = 1 + latency / 4;
+    plan_write(lead, take_ps, write_edge);
+    inject_write_edge = write_edge;
+    inject_write_mode = meeting.mode;
+    accept_edge = write_edge + meeting.offset;
+    push_cycle = accept_edge - 2 - latency;
+    pulse_cycle = -1;
+    fork
+      timed_inject(lead, take_ps, meeting.mode);
+      begin
+        do
+          step();
+        while (cycle < push_cycle);
+        case (meeting.hold)
+          HOLD_HEADER: push_meta(index);
+          HOLD_FULL: begin
+            if (panel.accepted.size() != first)
+              fail($sformatf("%s: %0d beats accepted behind the reader, %0d expected", name, panel.accepted.size(), first));
+            pulse_watch = 1;
+            credit_release();
+          end
+          default: begin
+            push_beats(index, 0, count);
+            beat_cycle = cycle;
+          end
+        endcase
+      end
+    join
+
+    // Wait for the beats that meet the write
+    for (int waits = 0; panel.accepted.size() < count && waits < 2000; waits++)
+      step();
+    if (panel.accepted.size() < count) begin
+      fail($sformatf("%s: beat not accepted", name));
+      credit_release();
+      return_min = return_low;
+      return_max = return_high;
+      return;
+    end
+    step(2);
+    accept_edge = panel.accepted[first].cycle + 1;
+    waited = int'(panel.accepted[first].cycle - beat_cycle - 1);
+    if (meeting.hold == HOLD_HEADER)
+      latency = int'(accept_edge - panel.header_cycle - 1);
+    if (meeting.hold == HOLD_FULL)
+      latency = int'(accept_edge - pulse_cycle - 1);
+    note($sformatf("ecc: write on edge %0d, beat A accepted on edge %0d after %0d cycles of dsp_valid, mode %0d expected in A", write_edge, accept_edge, waited, panel.accepted[first].inject));
+    if (meeting.hold == HOLD_HEADER)
+      note($sformatf("ecc: %0d cycles from the header to the acceptance", latency));
+    if (meeting.hold == HOLD_FULL)
+      note($sformatf("ecc: %0d cycles from the first returned credit to the acceptance", latency));
+    reached = (accept_edge - write_edge == meeting.offset) && (meeting.hold != HOLD_NONE ? waited >= 4 : waited == 0);
+    if (meeting.hold == HOLD_FULL && (pulse_cycle < 0 || panel.accepted[first].cycle <= pulse_cycle))
+      reached = 0;
+    if (meeting.next_edge && panel.accepted[first + 1].cycle != panel.accepted[first].cycle + 1)
+      reached = 0;
+    reg_expect(REG_ECC_INJECT, inject_pending, 32'h3, $sformatf("%s: ECC_INJECT after the meeting", name));
+
+    // Beat B, if it is not already in
+    if (!meeting.next_edge) begin
+      push_beats(index, first + 1, 1);
+      while (panel.accepted.size() < first + 2)
+        step();
+      step(2);
+      reg_expect(REG_ECC_INJECT, inject_pending, 32'h3, $sformatf("%s: ECC_INJECT after the next beat", name));
+    end
+    note($sformatf("ecc: mode %0d expected in B", panel.accepted[first + 1].inject));
+    inject_write_edge = -1;
+
+    wait_idle();
+    return_min = return_low;
+    return_max = return_high;
+    check_ecc(name);
+    if (!reached)
+      note($sformatf("ecc: %s missed the planned edges", name));
   endtask
 
   // Inject into one slot's halves and read the slot alone, so that its
@@ -2370,6 +2745,10 @@
     dsp_presenting = 0;
     dsp_stall = 0;
     inject_pending = 0;
+    inject_write_edge = -1;
+    inject_write_mode = 0;
+    clk_edge_ps = 0;
+    clk_period_ps = 0;
     dsp_accepts = 0;
     desc_offer = 0;
     desc_first = 0;
--- a/tb/gmf_ref_model.sv
+++ b/tb/gmf_ref_model.sv
@@ -66,6 +66,26 @@
     return errors;
   endfunction
 
+  // ECC_INJECT at one clk edge, giving the mode that a beat accepted there takes.
+  // A write on the edge that accepts a beat while a mode is pending is lost in
+  // revision 1 and stays pending for the next beat in revision 2.
+  function automatic bit [1:0] inject_edge(int revision, inout bit [1:0] pending, input bit write, bit [1:0] mode, bit accept);
+    bit [1:0] taken;
+    bit [1:0] written;
+    written = (mode == 3) ? 2'd0 : mode;
+    taken = 0;
+    if (accept) begin
+      taken = pending;
+      if (write && (pending == 0 || revision >= 2))
+        pending = written;
+      else
+        pending = 0;
+    end
+    else if (write)
+      pending = written;
+    return taken;
+  endfunction
+
   // Read of a stored row with the code-row bits of errors flipped.
   // The result has bit 0 set for a corrected word and bit 1 for an uncorrectable
   // one. A word with one bit in error returns its data, and a word with two
