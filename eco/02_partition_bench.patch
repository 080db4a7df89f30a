Revision 2 partition testbench: counter reads added up since the last clear, swept read edge, saturation, write clear and link reset

diff --git a/tb/plf_link_tb.sv b/tb/plf_link_tb.sv
index 5ff04d1..002b5c8 100644
--- a/tb/plf_link_tb.sv
+++ b/tb/plf_link_tb.sv
@@ -22,6 +22,7 @@ module plf_link_tb;
   localparam int     HISTORY = 64;
   localparam logic [47:0] TIME_BOUNDARY = 48'h8000_0000_0000;
   localparam int     BOUNDARY_LEAD = 2500;
+  localparam int     TIMEOUT_MARGIN = 100;
 
   // partition registers
   localparam logic [7:0] LINK_CTRL = 8'h00;
@@ -30,6 +31,9 @@ module plf_link_tb;
   localparam logic [7:0] LINK_CRC_ERRORS = 8'h03;
   localparam logic [7:0] LINK_DROPPED = 8'h04;
   localparam logic [7:0] LINK_STREAM_BASE = 8'h10;
+  localparam int         COUNTERS = 3 + 4 * (CONTROL_STREAM + 1);
+  localparam int         DROPPED_INDEX = 2;
+  localparam int         SATURATING_WORDS = 65538;
 
   typedef enum int {DESC_AUTO, DESC_MANUAL} desc_mode_t;
   typedef enum int {SEND_AUTO, SEND_MANUAL} send_mode_t;
@@ -191,7 +195,7 @@ module plf_link_tb;
   logic           gate_latched;
   int             idle_count;
   logic [1:0]     wake_sync;
-  logic [3:0]     stopped_history;
+  logic [2:0]     stopped_history;
   bit             asleep;
   longint         wake_ps;
   longint         wake_window_ps;
@@ -239,6 +243,16 @@ module plf_link_tb;
   logic [15:0]    cfg_result;
   bit             cfg_done;
 
+  // counter accounting: events at the last clear and values read since
+  int             counter_base[COUNTERS];
+  int             counter_read[COUNTERS];
+  int             dropped_events;
+  bit             background_on;
+  bit             background_done;
+  int             background_reads;
+  int             background_counts;
+  logic [63:0]    background_rng;
+
   // order snapshots, checked when the packet's descriptor arrives
   logic [47:0]    order_seen_max[int];
   logic [2:0]     order_head_stream[int];
@@ -334,12 +348,14 @@ module plf_link_tb;
     end
 
     // Stamp the wake edge when the region was stopped in the four cycles before
-    if (wake_sync[0] && !wake_sync[1] && stopped_history != 4'h0 && !core_reset_on && !gate_stamp_valid) begin
+    // The four include this edge, so a gate that closed just as the wake flag
+    // crosses still gives a stamp.
+    if (wake_sync[0] && !wake_sync[1] && (stopped_history != 3'h0 || !gate_latched) && !core_reset_on && !gate_stamp_valid) begin
       gate_stamp <= time_top[7:0];
       gate_stamp_valid <= 1'b1;
     end
     wake_sync <= {wake_sync[0], gate_wake === 1'b1};
-    stopped_history <= {stopped_history[2:0], !gate_latched};
+    stopped_history <= {stopped_history[1:0], !gate_latched};
 
     reason = core_reset_on || !gating_on || gate_busy === 1'b1 || wake_sync[1] || bench_busy() || gate_stamp_valid;
     if (reason) begin
@@ -372,6 +388,7 @@ module plf_link_tb;
     cfg_open = 0;
     pool.reset();
     placed.delete();
+    rebase_counters();
     gate_stamp_valid <= 1'b0;
     gate_stamp <= 8'h0;
   endfunction
@@ -896,6 +913,7 @@ module plf_link_tb;
     if (!cfg_done)
       error($sformatf("register %02h was never acknowledged", address));
     result = cfg_result;
+    account_access(write, address, result);
     cfg_write <= 1'b0;
     cfg_addr <= 8'h0;
     cfg_wdata <= 16'h0;
@@ -923,29 +941,130 @@ module plf_link_tb;
     return $sformatf("%s_%0d", names[kind], stream);
   endfunction
 
+  // Counter index: HDR_ERRORS, CRC_ERRORS and DROPPED, then four for each stream
+  function automatic int counter_index(logic [7:0] address);
+    if (address >= LINK_HDR_ERRORS && address <= LINK_DROPPED)
+      return int'(address - LINK_HDR_ERRORS);
+    if (address >= LINK_STREAM_BASE && address < LINK_STREAM_BASE + 8'(COUNTERS - 3))
+      return 3 + int'(address - LINK_STREAM_BASE);
+    return -1;
+  endfunction
+
+  function automatic logic [7:0] counter_register(int index);
+    if (index < 3)
+      return LINK_HDR_ERRORS + 8'(index);
+    return LINK_STREAM_BASE + 8'(index - 3);
+  endfunction
+
+  function automatic string counter_label(int index);
+    string names[3] = '{"HDR_ERRORS", "CRC_ERRORS", "DROPPED"};
+    if (index < 3)
+      return names[index];
+    return counter_name((index - 3) / 4, (index - 3) % 4);
+  endfunction
+
+  // Events so far: the tallies of the records taken, and the words outside
+  // packets that the run knows to be counted
+  function automatic int counter_events(int index);
+    int total = 0;
+    if (index == DROPPED_INDEX)
+      return dropped_events;
+    if (index < 2) begin
+      for (int stream = 0; stream < 8; stream++)
+        total += scoreboard.tally[0][stream][4 + index];
+      return total;
+    end
+    return scoreboard.tally[0][(index - 3) / 4][(index - 3) % 4];
+  endfunction
+
+  // Count that a settled counter holds, unless it saturated
+  function automatic int counter_due(int index);
+    return counter_events(index) - counter_base[index] - counter_read[index];
+  endfunction
+
+  // A read returns what was counted since the last access and clears the
+  // counter, so the bench adds up every read since the last write. A read of
+  // a saturated counter has lost the counts above all ones and starts the
+  // sum again.
+  function automatic void account_access(bit write, logic [7:0] address, logic [15:0] value);
+    int index = counter_index(address);
+    if (index < 0)
+      return;
+    if (write || (value === 16'hFFFF && counter_due(index) >= 65535)) begin
+      counter_base[index] = counter_events(index);
+      counter_read[index] = 0;
+    end else if (!$isunknown(value)) begin
+      counter_read[index] += int'(value);
+    end
+  endfunction
+
+  // After a core reset every counter is 0
+  function automatic void rebase_counters();
+    for (int index = 0; index < COUNTERS; index++) begin
+      counter_base[index] = counter_events(index);
+      counter_read[index] = 0;
+    end
+  endfunction
+
+  // Read a counter once its events have settled: the reads since the last
+  // write and this one must add up to the events since that write
+  task automatic counter_expect(logic [7:0] address, string what);
+    int index = counter_index(address);
+    int earlier = counter_read[index];
+    int events = counter_events(index) - counter_base[index];
+    int due = (counter_due(index) > 65535) ? 65535 : counter_due(index);
+    logic [15:0] data;
+    cfg_access(0, address, 16'h0, data);
+    if (data !== 16'(due)) begin
+      error($sformatf("register %02h (%s) reads %0d, expected %0d (%0d events since the last write, %0d read before)",
+                      address, what, data, due, events, earlier));
+      counter_base[index] = counter_events(index);
+      counter_read[index] = 0;
+    end
+  endtask
+
   // Compare every counter with the tally of the records taken
   task automatic check_counters(string when);
-    int header_errors = 0;
-    int crc_errors = 0;
-    for (int stream = 0; stream < 8; stream++) begin
-      header_errors += scoreboard.tally[0][stream][4];
-      crc_errors += scoreboard.tally[0][stream][5];
-    end
-    cfg_expect(LINK_HDR_ERRORS, 16'(header_errors), {"HDR_ERRORS ", when});
-    cfg_expect(LINK_CRC_ERRORS, 16'(crc_errors), {"CRC_ERRORS ", when});
-    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
-      for (int kind = 0; kind < 4; kind++)
-        cfg_expect(counter_address(stream, kind), 16'(scoreboard.tally[0][stream][kind]), {counter_name(stream, kind), " ", when});
+    for (int index = 0; index < COUNTERS; index++)
+      counter_expect(counter_register(index), {counter_label(index), " ", when});
   endtask
 
-  function automatic void clear_tally(int stream, int kind);
-    if (kind >= 4) begin
-      for (int named = 0; named < 8; named++)
-        scoreboard.tally[0][named][kind] = 0;
-    end else begin
-      scoreboard.tally[0][stream][kind] = 0;
-    end
-  endfunction
+  // Read every counter over and over while the run goes on
+  task automatic read_in_background();
+    logic [15:0] data;
+    int index = 0;
+    while (background_on) begin
+      cfg_access(0, counter_register(index), 16'h0, data);
+      background_reads++;
+      if (data != 16'h0)
+        background_counts++;
+      index = (index + 1) % COUNTERS;
+      background_rng = background_rng ^ (background_rng << 13);
+      background_rng = background_rng ^ (background_rng >> 7);
+      background_rng = background_rng ^ (background_rng << 17);
+      wait_core(int'(background_rng[31:0] % 32'd48));
+    end
+    background_done = 1;
+  endtask
+
+  task automatic start_background_reads();
+    background_on = 1;
+    background_done = 0;
+    fork
+      read_in_background();
+    join_none
+  endtask
+
+  // Stop the reads, then one more of each counter must complete its sum
+  task automatic finish_background_reads(string when);
+    background_on = 0;
+    while (!background_done)
+      @(posedge core_clk_free);
+    note($sformatf("%s: %0d counter reads in the background, %0d of them not 0", when, background_reads, background_counts));
+    if (background_counts == 0)
+      error("no read in the background found a count, so the sums show nothing");
+    check_counters({"after the reads in the background of ", when});
+  endtask
 
   // traffic helpers
   function automatic plf_packet make(int stream, int length, fault_t fault = FAULT_NONE, int cut_at = 0);
@@ -1127,6 +1246,7 @@ module plf_link_tb;
     if (!$value$plusargs("rounds=%d", rounds))
       rounds = 6;
     note($sformatf("traffic: %0d rounds of mixed packets, random desc_ready delays, discards and credit stalls", rounds));
+    start_background_reads();
     discard_percent = 15;
     credit_percent = 80;
     random_mix = 1;
@@ -1206,6 +1326,7 @@ module plf_link_tb;
       idle(40);
     end
     drain();
+    finish_background_reads("traffic");
   endtask
 
   // run: up to four queued sends, discards between them, commands on the last credit
@@ -1556,14 +1677,33 @@ module plf_link_tb;
     send(packet);
     idle(200);
     void'(send_new(2, 16));
+    expect_timeout(packet, 64);
     packet = make(CONTROL_STREAM, 20, FAULT_STOP, 2);
     send(packet);
     idle(200);
     void'(send_new(0, 8));
+    expect_timeout(packet, 64);
     drain();
     cfg_write_word(LINK_TIMEOUT, 16'd4096);
   endtask
 
+  // The region keeps its clock while a packet is open, so the timeout cuts a
+  // stopped packet on a quiet link and its descriptor follows at once
+  task automatic expect_timeout(plf_packet packet, int timeout);
+    int waited = 0;
+    wait_sampled(packet);
+    while (packet.prediction.matched == 0 && waited < timeout + TIMEOUT_MARGIN) begin
+      @(posedge core_clk_free);
+      waited++;
+    end
+    if (packet.prediction.matched == 0)
+      error($sformatf("%s: no descriptor within %0d cycles of its last word, TIMEOUT being %0d", packet.describe(), timeout + TIMEOUT_MARGIN, timeout));
+    else if (waited < timeout)
+      error($sformatf("%s: descriptor %0d cycles after its last word, before TIMEOUT (%0d)", packet.describe(), waited, timeout));
+    else
+      note($sformatf("order: %s cut by the timeout, descriptor %0d cycles after its last word", packet.describe(), waited));
+  endtask
+
   // run: gated region, wake stamps, start words that cross while the region wakes
   task automatic run_gating();
     logic [15:0] data;
@@ -1643,6 +1783,7 @@ module plf_link_tb;
   task automatic run_resets();
     plf_packet packet;
     logic [15:0] data;
+    int held;
     note("resets: core reset in traffic, register read right after it");
     for (int n = 0; n < 12; n++) begin
       void'(send_new(n % STREAMS, random_range(0, 300)));
@@ -1662,7 +1803,17 @@ module plf_link_tb;
       void'(send_new(n % STREAMS, 40));
     drain();
 
-    note("resets: link reset in mid-packet while records drain");
+    // The partition keeps its counters across a link reset alone, so a read
+    // in the first cycle after it returns the count held and clears it
+    note("resets: link reset in mid-packet while records drain, with counts held across it");
+    void'(send_new(0, 24));
+    void'(send_new(0, 8));
+    stray(3);
+    drain();
+    dropped_events += 3;
+    held = counter_due(counter_index(counter_address(0, 0)));
+    if (held == 0 || counter_due(DROPPED_INDEX) == 0)
+      error("resets: PACKETS_0 and DROPPED must hold a count before the link reset");
     packet = send_new(1, 600);
     for (int n = 0; n < 3; n++)
       void'(send_new(2, 40));
@@ -1673,6 +1824,11 @@ module plf_link_tb;
       @(posedge core_clk_free);
     while (link_reset_on)
       @(posedge core_clk_free);
+    counter_expect(counter_address(0, 0), "PACKETS_0 in the first cycle after the link reset");
+    counter_expect(counter_address(0, 0), "PACKETS_0 read again after the link reset");
+    counter_expect(LINK_DROPPED, "DROPPED after the link reset");
+    counter_expect(LINK_DROPPED, "DROPPED read again after the link reset");
+    note($sformatf("resets: PACKETS_0 held %0d across the link reset", held));
     wait_core(80);
     void'(send_new(3, 20));
     drain();
@@ -1692,27 +1848,9 @@ module plf_link_tb;
     drain();
   endtask
 
-  // run: register values, every counter against the records, capture enable
-  task automatic run_registers();
-    plf_packet packet;
+  // Every kind of record on every stream, then each good packet again once its CRC is in the filter
+  task automatic send_every_kind();
     plf_packet good[$];
-    logic [7:0] unmapped[6] = '{8'h05, 8'h0F, 8'h24, 8'h25, 8'h80, 8'hFF};
-    note("registers: reset values and unmapped addresses");
-    cfg_expect(LINK_CTRL, 16'h1, "CTRL");
-    cfg_expect(LINK_TIMEOUT, 16'd4096, "TIMEOUT");
-    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED");
-    check_counters("after reset");
-    foreach (unmapped[i]) begin
-      cfg_write_word(unmapped[i], 16'hFFFF);
-      cfg_expect(unmapped[i], 16'h0, $sformatf("unmapped address %02h", unmapped[i]));
-    end
-    cfg_write_word(LINK_TIMEOUT, 16'hA5C3);
-    cfg_expect(LINK_TIMEOUT, 16'hA5C3, "TIMEOUT after a write");
-    cfg_write_word(LINK_TIMEOUT, 16'd4096);
-    check_counters("after writes to unmapped addresses");
-
-    // good, gap, CRC error, header error, TRUNC and cut header on every stream
-    note("registers: every kind of record on every stream");
     for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
       good.push_back(send_new(stream, 12 + 4 * stream));
       idle(8);
@@ -1728,32 +1866,127 @@ module plf_link_tb;
     void'(send_new(6, 10, FAULT_STREAM));
     wait_link_quiet();
     wait_core(200);
-
-    // Send each good packet again once its CRC is in the filter
-    note("registers: retransmissions on every stream");
     foreach (good[i]) begin
       send(retransmit(good[i]));
       idle(10);
     end
     drain();
+  endtask
+
+  function automatic void require_straddle(string pattern, string what);
+    bit with_event = 0;
+    bit without_event = 0;
+    foreach (pattern[i]) begin
+      with_event |= pattern[i] == "1";
+      without_event |= pattern[i] == "0";
+    end
+    if (!with_event || !without_event)
+      error($sformatf("%s: the swept reads (%s) do not lie on both sides of the event", what, pattern));
+  endfunction
+
+  // Sweep a read's start over 16 cycles around an event of the counter, and
+  // add the next read: a clear one edge early or late loses an event at one
+  // offset. The partition counts a few cycles behind the pins, so the first
+  // reads must show the count both without and with the event.
+  task automatic sweep_reads();
+    string pattern;
+    logic [15:0] data;
+    plf_packet packet;
+    int in_burst;
+
+    // Keep the gate open, so that no wake-up moves the event between offsets
+    gating_on = 0;
+
+    note("registers: a read of DROPPED started at 16 offsets around one word outside packets");
+    pattern = "";
+    for (int offset = 0; offset < 16; offset++) begin
+      wait_link_quiet();
+      wait_core(20);
+      @(negedge lnk_clk);
+      stray(1);
+      dropped_events++;
+      wait_core(offset);
+      cfg_access(0, LINK_DROPPED, 16'h0, data);
+      pattern = {pattern, (data == 16'h0) ? "0" : (data == 16'h1) ? "1" : "x"};
+      wait_link_quiet();
+      wait_core(20);
+      counter_expect(LINK_DROPPED, $sformatf("DROPPED after a read at offset %0d", offset));
+    end
+    note($sformatf("registers: first reads %s", pattern));
+    require_straddle(pattern, "DROPPED");
+
+    note("registers: a read of PACKETS_2 started at 16 offsets around the log of a packet");
+    pattern = "";
+    for (int offset = 0; offset < 16; offset++) begin
+      wait_core(20);
+      packet = send_new(2, 0);
+      wait_sampled(packet);
+      wait_core(offset);
+      cfg_access(0, counter_address(2, 0), 16'h0, data);
+      pattern = {pattern, (data == 16'h0) ? "0" : (data == 16'h1) ? "1" : "x"};
+      drain();
+      counter_expect(counter_address(2, 0), $sformatf("PACKETS_2 after a read at offset %0d", offset));
+    end
+    note($sformatf("registers: first reads %s", pattern));
+    require_straddle(pattern, "PACKETS_2");
+
+    // A count arrives in most cycles of a burst, also in the cycle of the clear
+    note("registers: a read of DROPPED started at 16 offsets inside a burst of 24 words outside packets");
+    in_burst = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      wait_link_quiet();
+      wait_core(20);
+      @(negedge lnk_clk);
+      stray(24);
+      dropped_events += 24;
+      wait_core(8 + offset);
+      cfg_access(0, LINK_DROPPED, 16'h0, data);
+      if (data > 16'h0 && data < 16'd24)
+        in_burst++;
+      wait_link_quiet();
+      wait_core(20);
+      counter_expect(LINK_DROPPED, $sformatf("DROPPED after a read at offset %0d of a burst", offset));
+    end
+    if (in_burst < 16)
+      error($sformatf("only %0d of 16 reads fell inside the burst", in_burst));
+    gating_on = 1;
+  endtask
+
+  // run: register values, every counter against the records, capture enable
+  task automatic run_registers();
+    plf_packet packet;
+    logic [7:0] unmapped[6] = '{8'h05, 8'h0F, 8'h24, 8'h25, 8'h80, 8'hFF};
+    note("registers: reset values and unmapped addresses");
+    cfg_expect(LINK_CTRL, 16'h1, "CTRL");
+    cfg_expect(LINK_TIMEOUT, 16'd4096, "TIMEOUT");
+    check_counters("after reset");
+    foreach (unmapped[i]) begin
+      cfg_write_word(unmapped[i], 16'hFFFF);
+      cfg_expect(unmapped[i], 16'h0, $sformatf("unmapped address %02h", unmapped[i]));
+    end
+    cfg_write_word(LINK_TIMEOUT, 16'hA5C3);
+    cfg_expect(LINK_TIMEOUT, 16'hA5C3, "TIMEOUT after a write");
+    cfg_write_word(LINK_TIMEOUT, 16'd4096);
+    check_counters("after writes to unmapped addresses");
+
+    note("registers: every kind of record on every stream, then each good packet again");
+    send_every_kind();
     check_counters("after every kind of record");
 
-    note("registers: clearing one counter leaves the others");
-    for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
+    // The reads above cleared every counter, so only a write can clear the new counts
+    note("registers: the same records again, then a write to one counter of each stream");
+    send_every_kind();
+    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
       cfg_write_word(counter_address(stream, stream % 4), 16'h0);
-      clear_tally(stream, stream % 4);
-    end
     cfg_write_word(LINK_HDR_ERRORS, 16'h0);
-    clear_tally(0, 4);
     check_counters("after clearing one counter of each stream");
-    cfg_write_word(LINK_CRC_ERRORS, 16'h0);
-    clear_tally(0, 5);
-    for (int stream = 0; stream <= CONTROL_STREAM; stream++)
-      for (int kind = 0; kind < 4; kind++) begin
-        cfg_write_word(counter_address(stream, kind), 16'h0);
-        clear_tally(stream, kind);
-        cfg_expect(counter_address(stream, kind), 16'h0, {counter_name(stream, kind), " after a write"});
-      end
+
+    note("registers: the same records again, then every counter written and read");
+    send_every_kind();
+    for (int index = 0; index < COUNTERS; index++) begin
+      cfg_write_word(counter_register(index), 16'h0);
+      counter_expect(counter_register(index), {counter_label(index), " after a write"});
+    end
     check_counters("after clearing every counter");
 
     // A lone word with sop and eop ends its packet at once, long before TIMEOUT
@@ -1780,9 +2013,14 @@ module plf_link_tb;
     idle(10);
     void'(send_new(1, 4));
     drain();
-    cfg_expect(LINK_DROPPED, 16'd5, "DROPPED after 5 words outside packets");
+    dropped_events += 5;
+    counter_expect(LINK_DROPPED, "DROPPED after 5 words outside packets");
+    stray(4);
+    wait_link_quiet();
+    wait_core(20);
+    dropped_events += 4;
     cfg_write_word(LINK_DROPPED, 16'h0);
-    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED after a write");
+    counter_expect(LINK_DROPPED, "DROPPED after 4 more words and a write");
 
     note("registers: capture disabled, packets dropped whole without a count");
     cfg_write_word(LINK_CTRL, 16'h0);
@@ -1801,7 +2039,6 @@ module plf_link_tb;
     for (int stream = 0; stream <= CONTROL_STREAM; stream++)
       void'(send_new(stream, 16));
     drain();
-    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED after capture was off");
     check_counters("after capture was off");
 
     // The words after the flush belong to a packet that started before the
@@ -1822,8 +2059,25 @@ module plf_link_tb;
     wait_core(80);
     void'(send_new(2, 12));
     drain();
-    cfg_expect(LINK_DROPPED, 16'h0, "DROPPED after words sent through a link reset");
     check_counters("after the link reset");
+
+    sweep_reads();
+
+    // The cheapest counter to saturate counts one link word a cycle
+    note("registers: 65,538 words outside packets saturate DROPPED");
+    cfg_write_word(LINK_DROPPED, 16'h0);
+    stray(SATURATING_WORDS);
+    dropped_events += SATURATING_WORDS;
+    wait_link_quiet();
+    wait_core(20);
+    counter_expect(LINK_DROPPED, "DROPPED after 65,538 words outside packets");
+    counter_expect(LINK_DROPPED, "DROPPED after the read of its saturated value");
+    stray(1);
+    dropped_events++;
+    wait_link_quiet();
+    wait_core(20);
+    counter_expect(LINK_DROPPED, "DROPPED after one word since the read of its saturated value");
+    check_counters("at the end");
   endtask
 
   // run: sustained full rate, the activity for power
@@ -1838,6 +2092,7 @@ module plf_link_tb;
     if (lines < 2)
       lines = 2;
     note($sformatf("workload: %0d lines of %0d pixels back to back, four streams interleaved", lines, MAX_LENGTH));
+    start_background_reads();
     for (int n = 0; n < lines; n++)
       line.push_back(send_new(n % STREAMS, MAX_LENGTH));
     while (line[1].sample_ps < 0)
@@ -1851,6 +2106,7 @@ module plf_link_tb;
     $display("FIGURE workload_end_ns %0d", end_ps / 1000);
     $display("FIGURE link_gbps %0.3f", real'(words * 16) * 1000.0 / real'(end_ps - start_ps + LINK_PERIOD_PS));
     drain();
+    finish_background_reads("workload");
   endtask
 
   // Wait until the time base is the given number of cycles before the boundary
@@ -1956,8 +2212,11 @@ module plf_link_tb;
   // watchdog
   initial begin
     int limit_us;
+    string run;
+    if (!$value$plusargs("test=%s", run))
+      run = "";
     if (!$value$plusargs("watchdog_us=%d", limit_us))
-      limit_us = 1000;
+      limit_us = (run == "registers") ? 1500 : 1000;
     #(longint'(limit_us) * 1_000_000);
     if (!finished) begin
       $display("ERROR [%s] watchdog: the run did not end within %0d us", now(), limit_us);
@@ -1979,6 +2238,7 @@ module plf_link_tb;
     if (rng == 0)
       rng = 64'h1;
     void'(random_int());
+    background_rng = rng ^ 64'h9E37_79B9_7F4A_7C15;
 
     // idle ports
     time_base_start = {16'(random_int()), 32'hFFFF_F000} + 48'(random_range(0, 65535));
@@ -2011,7 +2271,7 @@ module plf_link_tb;
     gating_on = 1;
     idle_count = 0;
     wake_sync = 2'b0;
-    stopped_history = 4'h0;
+    stopped_history = 3'h0;
     asleep = 0;
     wake_ps = -1;
     driven_packet = -1;
@@ -2054,6 +2314,15 @@ module plf_link_tb;
     drain_busy_cycle = 0;
     cfg_due = 0;
     cfg_open = 0;
+    dropped_events = 0;
+    background_on = 0;
+    background_done = 1;
+    background_reads = 0;
+    background_counts = 0;
+    foreach (counter_base[i]) begin
+      counter_base[i] = 0;
+      counter_read[i] = 0;
+    end
     quiet_since_ps = 0;
     desc_mode = DESC_AUTO;
     send_mode = SEND_AUTO;
