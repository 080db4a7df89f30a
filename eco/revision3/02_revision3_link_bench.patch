Revision 3 partition testbench: CTRL clears of every counter, the accesses that must clear nothing, and the clear's edge against a read's

diff -u a/tb/plf_link_tb.sv b/tb/plf_link_tb.sv
--- a/tb/plf_link_tb.sv
+++ b/tb/plf_link_tb.sv
@@ -913,7 +913,7 @@
     if (!cfg_done)
       error($sformatf("register %02h was never acknowledged", address));
     result = cfg_result;
-    account_access(write, address, result);
+    account_access(write, address, write ? data : result);
     cfg_write <= 1'b0;
     cfg_addr <= 8'h0;
     cfg_wdata <= 16'h0;
@@ -985,9 +985,13 @@
   // A read returns what was counted since the last access and clears the
   // counter, so the bench adds up every read since the last write. A read of
   // a saturated counter has lost the counts above all ones and starts the
-  // sum again.
+  // sum again. A CTRL write with bit 1 set clears every counter.
   function automatic void account_access(bit write, logic [7:0] address, logic [15:0] value);
     int index = counter_index(address);
+    if (write && address == LINK_CTRL && value[1]) begin
+      rebase_counters();
+      return;
+    end
     if (index < 0)
       return;
     if (write || (value === 16'hFFFF && counter_due(index) >= 65535)) begin
@@ -1803,6 +1807,22 @@
       void'(send_new(n % STREAMS, 40));
     drain();
 
+    // A credit registered just before a core reset must end with it, so no
+    // drain word may follow the reset and the next record starts afresh
+    note("resets: core reset in the cycle after a drain credit, then a record that must start with drain_first");
+    packet = send_new(1, 400);
+    wait_sampled(packet);
+    while (sends.size() == 0 || sends[0].sent < 20)
+      @(posedge core_clk_free);
+    #(core_period_ps / 4);
+    core_reset_left = CORE_RESET_CYCLES;
+    begin_core_reset();
+    while (core_reset_on)
+      @(posedge core_clk_free);
+    #(SETTLE_PS);
+    void'(send_new(2, 40));
+    drain();
+
     // The partition keeps its counters across a link reset alone, so a read
     // in the first cycle after it returns the count held and clears it
     note("resets: link reset in mid-packet while records drain, with counts held across it");
@@ -1952,6 +1972,134 @@
     gating_on = 1;
   endtask
 
+
+  function automatic bit counter_dead(int index);
+    return index >= 3 && (index - 3) / 4 == CONTROL_STREAM && ((index - 3) % 4 == 1 || (index - 3) % 4 == 2);
+  endfunction
+
+  // Give every live counter a count, and check that each holds one
+  task automatic count_everything(string what);
+    send_every_kind();
+    stray(3);
+    idle(10);
+    void'(send_new(0, 4));
+    drain();
+    dropped_events += 3;
+    for (int index = 0; index < COUNTERS; index++)
+      if (!counter_dead(index) && counter_due(index) == 0)
+        error($sformatf("%s: %s holds no count before the case", what, counter_label(index)));
+  endtask
+
+  // Revision 3: a CTRL write with bit 1 set clears every counter, and no other access does
+  task automatic clear_all_cases();
+    logic [15:0] data;
+    note("registers: every counter holds a count, then a CTRL read with write data 0xFFFF, a CTRL write of 1 and a TIMEOUT write with bit 1");
+    count_everything("no clear");
+    cfg_access(0, LINK_CTRL, 16'hFFFF, data);
+    if (data !== 16'h1)
+      error($sformatf("CTRL read with write data 0xFFFF returns %h, expected 1", data));
+    cfg_write_word(LINK_CTRL, 16'h1);
+    cfg_write_word(LINK_TIMEOUT, 16'h1002);
+    cfg_expect(LINK_TIMEOUT, 16'h1002, "TIMEOUT after a write with bit 1 set");
+    cfg_write_word(LINK_TIMEOUT, 16'd4096);
+    check_counters("after accesses that must clear nothing");
+
+    note("registers: a CTRL write of 3 clears every counter and keeps capture on");
+    count_everything("CTRL write of 3");
+    cfg_write_word(LINK_CTRL, 16'h3);
+    cfg_expect(LINK_CTRL, 16'h1, "CTRL after a write of 3");
+    check_counters("after a CTRL write of 3");
+    void'(send_new(1, 8));
+    drain();
+    check_counters("after a packet that follows the clear");
+
+    note("registers: a CTRL write of 2 clears every counter and stops capture");
+    count_everything("CTRL write of 2");
+    cfg_write_word(LINK_CTRL, 16'h2);
+    capture_on = 0;
+    cfg_expect(LINK_CTRL, 16'h0, "CTRL after a write of 2");
+    check_counters("after a CTRL write of 2");
+    void'(send_new(0, 16));
+    void'(send_new(2, 16, FAULT_HEADER_CRC));
+    stray(2);
+    wait_link_quiet();
+    wait_core(100);
+    check_counters("after packets with capture stopped by a CTRL write of 2");
+    cfg_write_word(LINK_CTRL, 16'hFFFF);
+    capture_on = 1;
+    cfg_expect(LINK_CTRL, 16'h1, "CTRL after a write of 0xFFFF");
+    wait_core(20);
+    void'(send_new(3, 8));
+    drain();
+    check_counters("after capture was started by a CTRL write of 0xFFFF");
+
+    note("registers: a CTRL write of 3 to a stopped region");
+    count_everything("CTRL write of 3 to a stopped region");
+    wait_stopped();
+    if (gate_latched !== 1'b0)
+      error("the region runs before the CTRL write of 3 that should find it stopped");
+    cfg_write_word(LINK_CTRL, 16'h3);
+    check_counters("after a CTRL write of 3 to a stopped region");
+  endtask
+
+  // Wait for a falling link edge with the same core clock phase as the first call's
+  longint clock_phase = -1;
+  task automatic align_clocks();
+    int waited = 0;
+    @(negedge lnk_clk);
+    if (clock_phase < 0)
+      clock_phase = ($time - CORE_START_PS) % core_period_ps;
+    while (($time - CORE_START_PS) % core_period_ps != clock_phase && waited < 1000) begin
+      @(negedge lnk_clk);
+      waited++;
+    end
+    if (waited >= 1000)
+      error("the link and core clocks never came back to the same phase");
+  endtask
+
+  // A CTRL write of 3 clears at the edge at which a read of DROPPED would
+  // clear it. With the clocks in the same phase, the same word outside
+  // packets is counted at the same edge, so where the read at one offset
+  // finds the count the clear removes it, and where the read leaves it for
+  // later, also in the cycle of the clear, the clear leaves it counted.
+  task automatic sweep_clear_all();
+    string pattern;
+    logic [15:0] read_data;
+    logic [15:0] after_clear;
+    gating_on = 0;
+    note("registers: a read of DROPPED and a CTRL write of 3 started at the same 16 offsets around one word outside packets");
+    pattern = "";
+    for (int offset = 0; offset < 16; offset++) begin
+      wait_link_quiet();
+      wait_core(20);
+      align_clocks();
+      stray(1);
+      dropped_events++;
+      wait_core(offset);
+      cfg_access(0, LINK_DROPPED, 16'h0, read_data);
+      wait_link_quiet();
+      wait_core(20);
+      counter_expect(LINK_DROPPED, $sformatf("DROPPED after a read at offset %0d", offset));
+
+      wait_core(20);
+      align_clocks();
+      stray(1);
+      wait_core(offset);
+      cfg_write_word(LINK_CTRL, 16'h3);
+      wait_link_quiet();
+      wait_core(20);
+      cfg_access(0, LINK_DROPPED, 16'h0, after_clear);
+      pattern = {pattern, (after_clear == 16'h0) ? "0" : (after_clear == 16'h1) ? "1" : "x"};
+      if (read_data > 16'h1 || after_clear !== 16'h1 - read_data)
+        error($sformatf("DROPPED: a read at offset %0d returns %0d, and after a CTRL write of 3 at the same offset it reads %0d, expected %0d",
+                        offset, read_data, after_clear, 1 - int'(read_data)));
+      rebase_counters();
+    end
+    note($sformatf("registers: DROPPED after the clear by offset %s", pattern));
+    require_straddle(pattern, "DROPPED after a CTRL write of 3");
+    gating_on = 1;
+  endtask
+
   // run: register values, every counter against the records, capture enable
   task automatic run_registers();
     plf_packet packet;
@@ -2061,7 +2209,9 @@
     drain();
     check_counters("after the link reset");
 
+    clear_all_cases();
     sweep_reads();
+    sweep_clear_all();
 
     // The cheapest counter to saturate counts one link word a cycle
     note("registers: 65,538 words outside packets saturate DROPPED");
