Revision 3 top testbench: ID 0x504C4603, CTRL clears at both levels, the accesses that must clear nothing, and the sums after a clear of both levels

diff -u a/tb/plf_scoreboard.sv b/tb/plf_scoreboard.sv
--- a/tb/plf_scoreboard.sv
+++ b/tb/plf_scoreboard.sv
@@ -544,7 +544,16 @@
     endfunction
 
     // Add up what a read returns, and restart at a write
+    // A CTRL write with bit 1 set restarts every counter of its level.
     function void note(bit write, logic [11:0] address, logic [31:0] data);
+      if (write && data[1] && address[7:0] == ((address[11:8] == 4'h0) ? 8'h01 : 8'h00) && address[11:8] <= 4'(LINKS)) begin
+        for (int index = 0; index < COUNT; index++) begin
+          logic [11:0] counter = address_of(index);
+          if (counter[11:8] == address[11:8])
+            note(1'b1, counter, 32'h0);
+        end
+        return;
+      end
       if (!is_counter(address))
         return;
       if (write) begin
diff -u a/tb/plf_tb.sv b/tb/plf_tb.sv
--- a/tb/plf_tb.sv
+++ b/tb/plf_tb.sv
@@ -16,7 +16,7 @@
   localparam int     WAKE_WINDOW_CYCLES = 12;
   localparam int     REGIONS = LINKS + 1;
   localparam int     TOP_REGION = LINKS;
-  localparam logic [31:0] ID_VALUE = 32'h504C_4602;
+  localparam logic [31:0] ID_VALUE = 32'h504C_4603;
   localparam logic [47:0] TIME_CARRY_40 = 48'h0100_0000_0000;
   localparam int     CARRY_START_CYCLES = 1024;
   localparam int     CARRY_LEAD_CYCLES = 80;
@@ -544,7 +544,7 @@
     reg_req <= 1'b0;
     @(posedge core_clk);
     reg_busy = 0;
-    counters.note(write, address, read_data);
+    counters.note(write, address, write ? reg_wdata : read_data);
     port_taken = 0;
   endtask
 
@@ -1015,10 +1015,31 @@
 
     run_readback();
     run_cut_run();
+    long_cuts();
     stop_reading_behind();
     check_every_counter("short");
   endtask
 
+  // A long header cut short takes a whole bank, and the read-back of its
+  // descriptor from words 0 and 1 of that bank gives the bank back. Five in
+  // turn on stream 3 of every link would leave no bank for the full line that
+  // follows if a lane kept the space of a cut packet.
+  task automatic long_cuts();
+    plf_packet lines[$];
+    note("short: five 2048-pixel headers of stream 3 cut short on every link, one at a time, then a full line");
+    for (int n = 0; n < 5; n++) begin
+      for (int link = 0; link < LINKS; link++)
+        void'(send_new(link, 3, LINE, FAULT_EOP_EARLY, HEADER_WORDS + 2 + 4 * n));
+      drain();
+    end
+    for (int link = 0; link < LINKS; link++)
+      lines.push_back(send_new(link, 3, LINE));
+    drain();
+    foreach (lines[n])
+      if (lines[n].prediction.matched == 0 || lines[n].prediction.outcome != OUT_FULL)
+        error($sformatf("short: %s after the cut long headers was not logged in full", lines[n].describe()));
+  endtask
+
   // 4-word packets cut short after their header come every 5 cycles, faster
   // than one hand-over in 6, so the address queue fills after about 1,920
   // cycles and later ones may get no record. Then two long headers cut
@@ -1380,6 +1401,59 @@
       error($sformatf("PACKETS over all partitions is %0d, RECORDS plus COPIES is %0d", total, records + copies));
     expect_read(REG_COPIES, 0, "alternate: on the read after the count");
     expect_read(REG_RECORDS, 0, "alternate: on the read after the count");
+    sums_after_clear();
+  endtask
+
+  // The sums relate after a clear of both levels only with capture stopped
+  // in every partition and the last record taken, because the levels clear
+  // at different edges and a record leaves long after its packet is counted
+  task automatic sums_after_clear();
+    int total;
+    logic [31:0] records;
+    logic [31:0] copies;
+    note("alternate: copies on two links, capture stopped in every partition and the last record taken, then both levels cleared");
+    copies_and_singles(6);
+    wait_links_quiet();
+    for (int link = 0; link < LINKS; link++) begin
+      reg_write_word(link_reg(link, LINK_CTRL), 32'h0);
+      capture_on[link] = 0;
+    end
+    drain();
+    if (counters.since_write(REG_RECORDS) == 0 || counters.since_write(REG_COPIES) == 0)
+      error("alternate: RECORDS and COPIES must hold counts before the clear");
+    reg_write_word(REG_CTRL, 32'h3);
+    for (int link = 0; link < LINKS; link++)
+      reg_write_word(link_reg(link, LINK_CTRL), 32'h2);
+    expect_every_count("alternate: after the clear of both levels");
+
+    note("alternate: capture on again, copies on two links, capture stopped and the last record taken");
+    for (int link = 0; link < LINKS; link++) begin
+      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
+      capture_on[link] = 1;
+    end
+    wait_core(20);
+    copies_and_singles(8);
+    wait_links_quiet();
+    for (int link = 0; link < LINKS; link++) begin
+      reg_write_word(link_reg(link, LINK_CTRL), 32'h0);
+      capture_on[link] = 0;
+    end
+    drain();
+    sum_packets(total);
+    reg_read(REG_RECORDS, records);
+    reg_read(REG_COPIES, copies);
+    note($sformatf("alternate: after the clear, PACKETS over all partitions %0d, RECORDS %0d, COPIES %0d", total, records, copies));
+    if (copies == 32'h0 || total != int'(records) + int'(copies))
+      error($sformatf("after the clear of both levels, PACKETS over all partitions is %0d, RECORDS plus COPIES is %0d (COPIES %0d)",
+                      total, records + copies, copies));
+    if (counters.read_total[REG_RECORDS] != counters.since_write(REG_RECORDS) ||
+        counters.read_total[REG_COPIES] != counters.since_write(REG_COPIES))
+      error($sformatf("after the clear of both levels, RECORDS reads %0d and COPIES %0d, the model has %0d and %0d",
+                      records, copies, counters.since_write(REG_RECORDS), counters.since_write(REG_COPIES)));
+    for (int link = 0; link < LINKS; link++) begin
+      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
+      capture_on[link] = 1;
+    end
   endtask
 
   // run: order behind a long line with the window full, and a link that stops
@@ -1945,15 +2019,20 @@
   // the recorder took at edge E - 1 or earlier. A record taken at E or later
   // is counted after the read's clear. The recorder takes one record and
   // holds the last word of the next, which it then takes at E + offset.
-  task automatic records_edges();
+  // A CTRL write of 3 in place of the read clears RECORDS at the same edge,
+  // so the next read returns 0 or 1 where the read would have returned 2 or 1.
+  task automatic records_edges(bit clear_all);
     int start = 4;
     logic [31:0] value;
     logic [31:0] next;
     bit seen;
+    logic [11:0] address = clear_all ? REG_CTRL : REG_RECORDS;
+    logic [31:0] written = clear_all ? 32'h3 : 32'h0;
+    string access = clear_all ? "CTRL write of 3" : "RECORDS read";
     for (int offset = -2; offset <= 1; offset++) begin
       bit counted = offset < 0;
-      note($sformatf("gating: a RECORDS read starting at edge E, a record's last word taken at E %s %0d",
-                     (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
+      note($sformatf("gating: a %s starting at edge E, a record's last word taken at E %s %0d",
+                     access, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
       ready_mode = READY_STALL;
       wait_core(2);
       ready_mode = READY_HELD;
@@ -1968,7 +2047,7 @@
 
       // Present the address at edge 0 and start the read at edge start
       claim_port();
-      present(1'b0, REG_RECORDS, 32'h0);
+      present(clear_all, address, written);
       seen = 0;
       value = 32'h0;
       for (int edge_index = 1; edge_index <= start + 12 && !(seen && edge_index > start + offset); edge_index++) begin
@@ -1990,17 +2069,28 @@
       reg_req <= 1'b0;
       @(posedge core_clk);
       reg_busy = 0;
-      counters.note(1'b0, REG_RECORDS, value);
+      counters.note(clear_all, address, clear_all ? written : value);
       port_taken = 0;
       if (!seen)
-        error("no reg_ack for the RECORDS read at the edge of a record");
+        error($sformatf("no reg_ack for the %s at the edge of a record", access));
       reg_read(REG_RECORDS, next);
-      note($sformatf("gating: RECORDS read %0d, then %0d", value, next));
-      if (value != (counted ? 32'd2 : 32'd1) || next != (counted ? 32'd0 : 32'd1))
-        error($sformatf("RECORDS read at E with the last word taken at E %s %0d gives %0d and then %0d, expected %0d and %0d",
-                        (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, value, next, counted ? 2 : 1, counted ? 0 : 1));
+      if (clear_all) begin
+        note($sformatf("gating: RECORDS reads %0d after the CTRL write of 3", next));
+        if (value != 32'd0 || next != (counted ? 32'd0 : 32'd1))
+          error($sformatf("a CTRL write of 3 at E with the last word taken at E %s %0d returns %0d, and RECORDS then reads %0d, expected 0 and %0d",
+                          (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, value, next, counted ? 0 : 1));
+      end else begin
+        note($sformatf("gating: RECORDS read %0d, then %0d", value, next));
+        if (value != (counted ? 32'd2 : 32'd1) || next != (counted ? 32'd0 : 32'd1))
+          error($sformatf("RECORDS read at E with the last word taken at E %s %0d gives %0d and then %0d, expected %0d and %0d",
+                          (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, value, next, counted ? 2 : 1, counted ? 0 : 1));
+      end
       ready_mode = READY_ALWAYS;
       drain();
+
+      // The bench notes the clear after the take, so restart the sum by a write
+      if (clear_all)
+        reg_write_word(REG_RECORDS, 32'h0);
     end
   endtask
 
@@ -2042,6 +2132,196 @@
     reg_write_word(REG_CTRL, 32'h1);
   endtask
 
+
+  // Start a CTRL write of 3 to link 2 at each of 16 consecutive cycles around
+  // a packet of stream 1. The clear leaves PACKETS_1 at 1 where the count
+  // comes at or after its edge and at 0 where it comes before, and the
+  // offsets must give both.
+  task automatic sweep_partition_clear();
+    int lead = 4;
+    logic [11:0] address = link_reg(2, 8'(LINK_STREAM_BASE + 4 * 1));
+    logic [31:0] value;
+    logic [31:0] after_clear;
+    int kept = 0;
+    string outcomes = "";
+    note("gating: CTRL writes of 3 to link 2 started at 16 consecutive cycles around a packet, gating off");
+    reg_write_word(REG_CTRL, 32'h0);
+    for (int offset = 0; offset < 16; offset++) begin
+      plf_packet packet;
+      reg_read(address, value);
+      claim_port();
+      present(1'b1, link_reg(2, LINK_CTRL), 32'h3);
+      packet = send_new(2, 1, 0);
+      while (packet.sample_ps < 0)
+        @(posedge core_clk);
+      wait_core(lead + offset);
+      @(negedge core_clk);
+      finish_access(1'b1, link_reg(2, LINK_CTRL), value);
+      drain();
+      reg_read(address, after_clear);
+      outcomes = {outcomes, $sformatf(" %0d", after_clear)};
+      if (after_clear == 32'd1)
+        kept++;
+      else if (after_clear != 32'd0)
+        error($sformatf("link 2 PACKETS_1 reads %0d after a CTRL write of 3 around one packet", after_clear));
+
+      // The bench notes the clear after the count, so restart the sum by a write
+      reg_write_word(address, 32'h0);
+    end
+    note($sformatf("gating: link 2 PACKETS_1 after the clear by offset:%s", outcomes));
+    if (kept == 0 || kept == 16)
+      error($sformatf("the CTRL writes of 3 did not straddle the count of link 2 PACKETS_1 (%0d of 16 kept it)", kept));
+    reg_write_word(REG_CTRL, 32'h1);
+  endtask
+
+  function automatic bit counter_dead(logic [11:0] address);
+    return address[11:8] != 4'h0 && (address[7:0] == 8'(LINK_STREAM_BASE + 4 * CONTROL_STREAM + 1) ||
+                                     address[7:0] == 8'(LINK_STREAM_BASE + 4 * CONTROL_STREAM + 2));
+  endfunction
+
+  // Read every counter and compare the sum of its reads with the events since its last clear
+  task automatic expect_every_count(string what);
+    for (int index = 0; index < plf_counters::COUNT; index++) begin
+      logic [11:0] address = counters.address_of(index);
+      expect_count(address, counters.since_write(address), what);
+    end
+  endtask
+
+  // Copies on two links at once, and packets of one link alone
+  // A logged packet on each link first brings stream 3 to the sequence
+  // number before the copies', because a copy that the window drops leaves
+  // no record that could show a sequence gap.
+  int next_group = 100;
+  function automatic void copies_and_singles(int pairs);
+    for (int n = 0; n < pairs; n++) begin
+      int left = n % 2;
+      plf_packet packet;
+      plf_packet twin;
+      seq_next[left + 2][3] = seq_next[left][3];
+      void'(send_new(left, 3, 4));
+      void'(send_new(left + 2, 3, 8));
+      idle(left + 2, 20);
+      idle(left, 20);
+      packet = make(left, 3, 0);
+      twin = retransmit(packet, left + 2);
+      seq_next[left + 2][3] = seq_next[left][3];
+      packet.group = next_group;
+      twin.group = next_group;
+      next_group++;
+      send(packet);
+      send(twin);
+      idle(left, 20);
+      idle(left + 2, 20);
+      void'(send_new(1 - left, n % STREAMS, 8 + 4 * n));
+      idle(1 - left, 20);
+    end
+  endfunction
+
+  // Give every live counter of both levels a count, and check that each holds one
+  task automatic count_everything(string what);
+    plf_packet good[$];
+    for (int link = 0; link < LINKS; link++) begin
+      for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
+        plf_packet packet = send_new(link, stream, 8 + 4 * stream);
+        if (stream < STREAMS)
+          good.push_back(packet);
+        seq_next[link][stream] = seq_next[link][stream] + 16'd3;
+        void'(send_new(link, stream, 8));
+        void'(send_new(link, stream, 12, FAULT_PAYLOAD_CRC));
+        void'(send_new(link, stream, 12, FAULT_HEADER_CRC));
+        void'(send_new(link, stream, 24, FAULT_EOP_EARLY, 10));
+        idle(link, 12);
+      end
+      stray(link, 2);
+      idle(link, 10);
+      void'(send_new(link, 0, 4));
+    end
+    copies_and_singles(2);
+    drain();
+    foreach (good[n]) begin
+      send(retransmit(good[n], good[n].link));
+      idle(good[n].link, 10);
+    end
+    drain();
+    for (int index = 0; index < plf_counters::COUNT; index++) begin
+      logic [11:0] address = counters.address_of(index);
+      if (!counter_dead(address) && counters.since_write(address) == 0)
+        error($sformatf("%s: %s holds no count before the case", what, counters.name(address)));
+    end
+  endtask
+
+  // Revision 3: a CTRL write with bit 1 set clears every counter of its level, and no other access does
+  task automatic clear_all_cases();
+    logic [31:0] data;
+    logic [31:0] idle_value;
+    note("gating: every counter holds a count, then CTRL reads with write data 0xFFFFFFFF, CTRL writes of 1, and IDLE and TIMEOUT writes with bit 1");
+    count_everything("no clear");
+    reg_access(1'b0, REG_CTRL, 32'hFFFF_FFFF, data);
+    if (data !== 32'h1)
+      error($sformatf("CTRL read with write data 0xFFFFFFFF returns %h, expected 1", data));
+    for (int link = 0; link < LINKS; link++) begin
+      reg_access(1'b0, link_reg(link, LINK_CTRL), 32'hFFFF_FFFF, data);
+      if (data !== 32'h1)
+        error($sformatf("link %0d CTRL read with write data 0xFFFFFFFF returns %h, expected 1", link, data));
+    end
+    reg_write_word(REG_CTRL, 32'h1);
+    for (int link = 0; link < LINKS; link++)
+      reg_write_word(link_reg(link, LINK_CTRL), 32'h1);
+    reg_read(REG_IDLE, idle_value);
+    reg_write_word(REG_IDLE, idle_value | 32'h2);
+    reg_expect(REG_IDLE, 32'hFFFF_FFFF, idle_value | 32'h2, "IDLE after a write with bit 1 set");
+    reg_write_word(REG_IDLE, idle_value);
+    for (int link = 0; link < LINKS; link++) begin
+      reg_write_word(link_reg(link, LINK_TIMEOUT), 32'h1002);
+      reg_expect(link_reg(link, LINK_TIMEOUT), 32'hFFFF_FFFF, 32'h1002, "link TIMEOUT after a write with bit 1 set");
+      reg_write_word(link_reg(link, LINK_TIMEOUT), 32'd4096);
+    end
+    expect_every_count("gating: after accesses that must clear nothing");
+
+    note("gating: a CTRL write of 3 at the top clears RECORDS and COPIES and leaves the partitions' counters");
+    count_everything("top CTRL write of 3");
+    reg_write_word(REG_CTRL, 32'h3);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a write of 3");
+    expect_every_count("gating: after a top CTRL write of 3");
+
+    note("gating: a CTRL write of 3 to link 1 clears its counters and leaves the others");
+    count_everything("link 1 CTRL write of 3");
+    reg_write_word(link_reg(1, LINK_CTRL), 32'h3);
+    reg_expect(link_reg(1, LINK_CTRL), 32'hFFFF_FFFF, 32'h1, "link 1 CTRL after a write of 3");
+    expect_every_count("gating: after a CTRL write of 3 to link 1");
+
+    note("gating: CTRL writes of 2 turn gating off at the top and capture off on link 0, and clear both levels");
+    count_everything("CTRL writes of 2");
+    reg_write_word(REG_CTRL, 32'h2);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write of 2");
+    wait_core(20);
+    reg_expect(REG_GATES, 32'hFFFF_FFFF, 32'h1F, "GATES after a CTRL write of 2");
+    reg_write_word(link_reg(0, LINK_CTRL), 32'h2);
+    capture_on[0] = 0;
+    reg_expect(link_reg(0, LINK_CTRL), 32'hFFFF_FFFF, 32'h0, "link 0 CTRL after a write of 2");
+    expect_every_count("gating: after CTRL writes of 2");
+    for (int link = 0; link < LINKS; link++)
+      void'(send_new(link, 2, 16));
+    stray(0, 2);
+    drain();
+    expect_every_count("gating: after packets with capture off on link 0");
+    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
+    reg_write_word(link_reg(0, LINK_CTRL), 32'hFFFF_FFFF);
+    capture_on[0] = 1;
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a write of 0xFFFFFFFF");
+    reg_expect(link_reg(0, LINK_CTRL), 32'hFFFF_FFFF, 32'h1, "link 0 CTRL after a write of 0xFFFFFFFF");
+    wait_core(20);
+    void'(send_new(0, 1, 16));
+    drain();
+    expect_every_count("gating: after capture and gating were turned on by writes of 0xFFFFFFFF");
+
+    note("gating: a CTRL write of 3 to link 2 while its gate is closed");
+    count_everything("CTRL write of 3 to a closed partition");
+    wait_gates_closed();
+    reg_write_word(link_reg(2, LINK_CTRL), 32'h3);
+    expect_every_count("gating: after a CTRL write of 3 to a closed partition");
+  endtask
+
   // run: gating, wake-up stamps, every register, errors and counters
   task automatic run_gating();
     logic [31:0] data;
@@ -2306,8 +2586,11 @@
     expect_read(REG_RECORDS, 0, "gating: after events and a write");
     expect_read(link_reg(0, LINK_HDR_ERRORS), 0, "gating: after events and a write");
 
-    records_edges();
+    records_edges(0);
     sweep_partition_read();
+    clear_all_cases();
+    records_edges(1);
+    sweep_partition_clear();
   endtask
 
   // Read GATES and compare every bit but the top's
