Revision 2 top testbench: counter reads added up behind the traffic, RECORDS read edge, write clears and link resets

diff --git a/tb/plf_scoreboard.sv b/tb/plf_scoreboard.sv
index 9dfbc73..42f22df 100644
--- a/tb/plf_scoreboard.sv
+++ b/tb/plf_scoreboard.sv
@@ -39,9 +39,16 @@ package plf_score_pkg;
     int          optional_logged;
     plf_expect   last_match;
 
+    // packets that a partition counts without a record, and stray words
+    plf_packet   unrecorded[$];
+    plf_expect   grouped[$];
+    int          stray_words[LINKS];
+
     function new(plf_ref source);
       model = source;
       errors = 0;
+      foreach (stray_words[link])
+        stray_words[link] = 0;
       quiet_after = 40;
       verbose = 0;
       have_global = 0;
@@ -86,6 +93,7 @@ package plf_score_pkg;
     function void add(plf_expect prediction);
       pending[prediction.link].push_back(prediction);
       if (prediction.packet.group != 0) begin
+        grouped.push_back(prediction);
         if (!group_logged.exists(prediction.packet.group)) begin
           group_logged[prediction.packet.group] = 0;
           group_size[prediction.packet.group] = 0;
@@ -404,6 +412,55 @@ package plf_score_pkg;
       end
     endfunction
 
+    // Events that a partition counter at offset has seen since power-on: the
+    // records, the packets that found no slot or queue entry, which count as
+    // an OVERFLOW record would, and the copies that the window dropped
+    function longint partition_events(int link, int offset);
+      longint events = 0;
+      int stream;
+      int kind;
+      if (offset == 4)
+        return stray_words[link];
+      if (offset == 2 || offset == 3) begin
+        for (int named = 0; named < 8; named++)
+          events += tally[link][named][(offset == 2) ? 4 : 5];
+        if (offset == 2)
+          foreach (unrecorded[n])
+            if (unrecorded[n].link == link && unrecorded[n].prediction.matched == 0 && unrecorded[n].logged_as_header())
+              events++;
+        return events;
+      end
+      stream = (offset - 16) / 4;
+      kind = (offset - 16) % 4;
+      events = tally[link][stream][kind];
+      if (kind == 0 || kind == 3)
+        foreach (unrecorded[n])
+          if (unrecorded[n].link == link && unrecorded[n].stream == 3'(stream) && unrecorded[n].prediction.matched == 0)
+            events++;
+      if (kind == 0)
+        foreach (grouped[n])
+          if (grouped[n].link == link && grouped[n].stream == 3'(stream) && grouped[n].matched == 0 &&
+              group_logged[grouped[n].packet.group] > 0)
+            events++;
+      return events;
+    endfunction
+
+    function int copies_now();
+      int count = 0;
+      foreach (group_logged[group])
+        if (group_logged[group] > 0)
+          count += group_size[group] - group_logged[group];
+      return count;
+    endfunction
+
+    function int unrecorded_lost();
+      int count = 0;
+      foreach (unrecorded[n])
+        if (unrecorded[n].prediction.matched == 0)
+          count++;
+      return count;
+    endfunction
+
     // Count pending packets that a run let go
     function int optional_left();
       int count = 0;
@@ -422,4 +479,88 @@ package plf_score_pkg;
     endfunction
   endclass
 
+  // Sums of the values read from each RC counter of plf_top, since its last
+  // write and since power-on, and the model's events at its last write
+  class plf_counters;
+    localparam int LINK_COUNTERS = 3 + 4 * (CONTROL_STREAM + 1);
+    localparam int COUNT = 2 + LINKS * LINK_COUNTERS;
+    localparam logic [11:0] RECORDS = 12'h010;
+    localparam logic [11:0] COPIES = 12'h011;
+
+    plf_scoreboard board;
+    longint        read_total[int];
+    longint        read_ever[int];
+    longint        base[int];
+
+    function new(plf_scoreboard source);
+      board = source;
+      for (int index = 0; index < COUNT; index++) begin
+        read_total[address_of(index)] = 0;
+        read_ever[address_of(index)] = 0;
+        base[address_of(index)] = 0;
+      end
+    endfunction
+
+    // RECORDS and COPIES, then HDR_ERRORS to DROPPED and the stream counters of each partition
+    static function logic [11:0] address_of(int index);
+      int offset;
+      if (index < 2)
+        return (index == 0) ? RECORDS : COPIES;
+      offset = (index - 2) % LINK_COUNTERS;
+      return 12'(12'h100 * ((index - 2) / LINK_COUNTERS + 1) + ((offset < 3) ? 2 + offset : 16 + offset - 3));
+    endfunction
+
+    static function bit is_counter(logic [11:0] address);
+      int offset = int'(address[7:0]);
+      if (address[11:8] == 4'h0)
+        return address == RECORDS || address == COPIES;
+      return address[11:8] <= 4'(LINKS) && ((offset >= 2 && offset <= 4) || (offset >= 16 && offset < 16 + 4 * (CONTROL_STREAM + 1)));
+    endfunction
+
+    static function string name(logic [11:0] address);
+      string kinds[4] = '{"PACKETS", "GAPS", "REPLAYS", "CUT"};
+      string common[3] = '{"HDR_ERRORS", "CRC_ERRORS", "DROPPED"};
+      int offset = int'(address[7:0]);
+      if (address == RECORDS)
+        return "RECORDS";
+      if (address == COPIES)
+        return "COPIES";
+      if (offset < 16)
+        return $sformatf("link %0d %s", address[11:8] - 1, common[offset - 2]);
+      return $sformatf("link %0d %s_%0d", address[11:8] - 1, kinds[(offset - 16) % 4], (offset - 16) / 4);
+    endfunction
+
+    function longint events(logic [11:0] address);
+      if (address == RECORDS)
+        return board.records;
+      if (address == COPIES)
+        return board.copies_now();
+      return board.partition_events(int'(address[11:8]) - 1, int'(address[7:0]));
+    endfunction
+
+    // Events that the counter should have seen since its last write
+    function longint since_write(logic [11:0] address);
+      return events(address) - base[address];
+    endfunction
+
+    // Add up what a read returns, and restart at a write
+    function void note(bit write, logic [11:0] address, logic [31:0] data);
+      if (!is_counter(address))
+        return;
+      if (write) begin
+        read_total[address] = 0;
+        base[address] = events(address);
+      end else begin
+        read_total[address] += longint'(data);
+        read_ever[address] += longint'(data);
+      end
+    endfunction
+
+    // A core reset clears every counter
+    function void restart();
+      for (int index = 0; index < COUNT; index++)
+        note(1'b1, address_of(index), 32'h0);
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/plf_tb.sv b/tb/plf_tb.sv
index 4174fc4..4089f67 100644
--- a/tb/plf_tb.sv
+++ b/tb/plf_tb.sv
@@ -16,7 +16,7 @@ module plf_tb;
   localparam int     WAKE_WINDOW_CYCLES = 12;
   localparam int     REGIONS = LINKS + 1;
   localparam int     TOP_REGION = LINKS;
-  localparam logic [31:0] ID_VALUE = 32'h504C_4601;
+  localparam logic [31:0] ID_VALUE = 32'h504C_4602;
   localparam logic [47:0] TIME_CARRY_40 = 48'h0100_0000_0000;
   localparam int     CARRY_START_CYCLES = 1024;
   localparam int     CARRY_LEAD_CYCLES = 80;
@@ -35,8 +35,9 @@ module plf_tb;
   localparam logic [7:0] LINK_HDR_ERRORS = 8'h02;
   localparam logic [7:0] LINK_CRC_ERRORS = 8'h03;
   localparam logic [7:0] LINK_DROPPED = 8'h04;
+  localparam logic [7:0] LINK_STREAM_BASE = 8'h10;
 
-  typedef enum int {READY_ALWAYS, READY_ONE_IN_16, READY_RANDOM, READY_STALL} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_ONE_IN_16, READY_RANDOM, READY_STALL, READY_HELD} ready_mode_t;
 
   typedef struct packed {
     logic        valid;
@@ -153,6 +154,13 @@ module plf_tb;
   logic [66:0]    held_word;
   bit             reg_busy;
   bit             reg_ack_last;
+  bit             port_taken;
+  int             port_waiting;
+
+  plf_counters    counters;
+  bit             reading_behind;
+  bit             reader_busy;
+  int             reader_sweeps;
   bit             finished;
   bit             powered;
   string          test;
@@ -274,6 +282,7 @@ module plf_tb;
         ready_rng = ready_rng ^ (ready_rng << 17);
         rec_ready <= (ready_rng[31:0] % 100) < 32'(ready_percent);
       end
+      READY_HELD: ;
       default: rec_ready <= 1'b0;
     endcase
   end
@@ -287,6 +296,10 @@ module plf_tb;
     end
     partial.delete();
     hold_pending = 0;
+
+    // Restart every counter's sums, since the reset clears the counters
+    if (powered)
+      counters.restart();
   endfunction
 
   // Assert the core reset now, between edges, for at least cycles edges
@@ -491,13 +504,27 @@ module plf_tb;
   endfunction
 
   // register port
-  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
-    int waited;
+  // The background reader yields to every other access, which waits for
+  // the port only while a transfer is under way.
+  task automatic claim_port();
+    port_waiting++;
+    while (port_taken)
+      @(posedge core_clk);
+    port_waiting--;
+    port_taken = 1;
+  endtask
+
+  // Present the address and data, which must be stable two cycles before the request
+  task automatic present(input bit write, input logic [11:0] address, input logic [31:0] data);
     @(posedge core_clk);
     reg_write <= write;
     reg_addr <= address;
     reg_wdata <= data;
-    repeat (2) @(posedge core_clk);
+  endtask
+
+  // Raise the request and wait for its ack
+  task automatic finish_access(input bit write, input logic [11:0] address, output logic [31:0] read_data);
+    int waited;
     reg_req <= 1'b1;
     reg_busy = 1;
     waited = 0;
@@ -517,6 +544,15 @@ module plf_tb;
     reg_req <= 1'b0;
     @(posedge core_clk);
     reg_busy = 0;
+    counters.note(write, address, read_data);
+    port_taken = 0;
+  endtask
+
+  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
+    claim_port();
+    present(write, address, data);
+    repeat (2) @(posedge core_clk);
+    finish_access(write, address, read_data);
   endtask
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
@@ -539,6 +575,77 @@ module plf_tb;
     return 12'(12'h100 * (link + 1)) + 12'(address);
   endfunction
 
+  // Read a counter and compare the sum of its reads since its last write with the events
+  task automatic expect_count(input logic [11:0] address, input longint events, input string what);
+    logic [31:0] data;
+    reg_read(address, data);
+    if (counters.read_total[address] != events)
+      error($sformatf("%s: the reads of %s since its last write add up to %0d (this one %0d), expected %0d",
+                      what, counters.name(address), counters.read_total[address], data, events));
+  endtask
+
+  // Read every counter over and over, until told to stop
+  task automatic read_counters_behind();
+    logic [31:0] data;
+    reader_busy = 1;
+    reader_sweeps = 0;
+    while (reading_behind) begin
+      for (int index = 0; index < plf_counters::COUNT && reading_behind; index++) begin
+        while (port_taken || port_waiting > 0)
+          @(posedge core_clk);
+        port_taken = 1;
+        present(1'b0, counters.address_of(index), 32'h0);
+        repeat (2) @(posedge core_clk);
+        finish_access(1'b0, counters.address_of(index), data);
+      end
+      reader_sweeps++;
+    end
+    reader_busy = 0;
+  endtask
+
+  task automatic start_reading_behind();
+    reading_behind = 1;
+    fork
+      read_counters_behind();
+    join_none
+  endtask
+
+  task automatic stop_reading_behind();
+    reading_behind = 0;
+    while (reader_busy)
+      @(posedge core_clk);
+  endtask
+
+  // Read every counter once more, with the traffic drained, and compare each
+  // with the model's events since its last write. Over the whole run, the
+  // sum of PACKETS_s must then equal RECORDS plus COPIES plus the packets
+  // that the model lost.
+  task automatic check_every_counter(string what);
+    logic [31:0] data;
+    longint packets_read = 0;
+    longint lost = scoreboard.unrecorded_lost();
+    for (int index = 0; index < plf_counters::COUNT; index++) begin
+      logic [11:0] address = counters.address_of(index);
+      expect_count(address, counters.since_write(address), what);
+    end
+    for (int link = 0; link < LINKS; link++)
+      for (int stream = 0; stream <= CONTROL_STREAM; stream++)
+        packets_read += counters.read_ever[link_reg(link, 8'(LINK_STREAM_BASE + 4 * stream))];
+    note($sformatf("%s: %0d sweeps of the counters behind the traffic; over the run PACKETS %0d, RECORDS %0d, COPIES %0d, lost %0d",
+                   what, reader_sweeps, packets_read, counters.read_ever[REG_RECORDS], counters.read_ever[REG_COPIES], lost));
+    if (packets_read != counters.read_ever[REG_RECORDS] + counters.read_ever[REG_COPIES] + lost)
+      error($sformatf("%s: PACKETS over all partitions read %0d, RECORDS plus COPIES %0d plus %0d packets lost",
+                      what, packets_read, counters.read_ever[REG_RECORDS] + counters.read_ever[REG_COPIES], lost));
+  endtask
+
+  // Read a counter once and expect exactly this value
+  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    reg_read(address, data);
+    if (data !== value)
+      error($sformatf("%s: %s reads %0d, expected %0d", what, counters.name(address), data, value));
+  endtask
+
   // traffic helpers
   function automatic plf_packet add_packet(plf_packet packet);
     packet.id = packets.size();
@@ -624,6 +731,7 @@ module plf_tb;
 
   // A packet that no bank or queue entry takes gets no record
   function automatic void expect_lost(plf_packet packet);
+    scoreboard.unrecorded.push_back(packet);
     packet.prediction.optional = 1;
     packet.prediction.drop(OUT_FULL);
     packet.prediction.drop(OUT_OVERFLOW);
@@ -666,6 +774,8 @@ module plf_tb;
     entry = '0;
     entry.packet = -1;
     entry.valid = 1'b1;
+    if (capture_on[link])
+      scoreboard.stray_words[link] += count;
     for (int i = 0; i < count; i++) begin
       entry.data = 16'(16'hA500 + i);
       link_queue[link].push_back(entry);
@@ -796,12 +906,15 @@ module plf_tb;
         void'(send_new(link, (line + link) % STREAMS, LINE));
     end
     start_ps = $time + (LINKS - 1) * stagger * 10000;
+    start_reading_behind();
     for (int line = 1; line <= lines; line++) begin
       wait_link_edges(0, LINE + 6);
       note($sformatf("workload: line %0d of %0d sent, %0d records so far", line, lines, scoreboard.records));
     end
     end_ps = $time;
     drain();
+    stop_reading_behind();
+    check_every_counter("workload");
     gbps = delivered_gbps();
     note($sformatf("workload: %0d records, %0d record words, %0.3f Gbit/s delivered from the links",
                    scoreboard.records, scoreboard.record_words, gbps));
@@ -843,6 +956,7 @@ module plf_tb;
     ready_check = 1;
     idle_between = 0;
     idle_within = 0;
+    start_reading_behind();
     for (int n = 0; n < burst; n++)
       for (int link = 0; link < LINKS; link++)
         void'(send_new(link, (n + link) % STREAMS, 25));
@@ -896,15 +1010,13 @@ module plf_tb;
         error($sformatf("short: %s of the burst at the edge was not logged in full", at_edge[i].describe()));
     if (shorts[LINK_HOLDS].prediction.matched != 0)
       error($sformatf("short: %s, beyond the edge, was logged although all %0d addresses were queued", shorts[LINK_HOLDS].describe(), ADDRESS_QUEUE));
-    reg_read(link_reg(0, 8'h10), data);
-    if (data != 32'(LINK_HOLDS + 1))
-      error($sformatf("link 0 PACKETS_0 reads %0d after the edge burst, expected %0d", data, LINK_HOLDS + 1));
-    reg_read(link_reg(0, 8'h13), data);
-    if (data != 32'h1)
-      error($sformatf("link 0 CUT_0 reads %0d after the edge burst, expected 1", data));
+    expect_count(link_reg(0, 8'h10), LINK_HOLDS + 1, "short: after the edge burst");
+    expect_count(link_reg(0, 8'h13), 1, "short: after the edge burst");
 
     run_readback();
     run_cut_run();
+    stop_reading_behind();
+    check_every_counter("short");
   endtask
 
   // 4-word packets cut short after their header come every 5 cycles, faster
@@ -925,6 +1037,8 @@ module plf_tb;
     for (int n = 0; n < count; n++) begin
       plf_packet packet = make(0, 1, 20, FAULT_CUT_BY_SOP, HEADER_WORDS);
       packet.may_lose = n >= sure;
+      if (packet.may_lose)
+        scoreboard.unrecorded.push_back(packet);
       send(packet);
       cuts.push_back(packet);
     end
@@ -941,12 +1055,8 @@ module plf_tb;
     $display("FIGURE short_cut_run_lost %0d", count - logged);
     if (logged == count)
       error("short: the run of cut packets never filled the address queue");
-    reg_read(link_reg(0, 8'h14), data);
-    if (data != 32'(count))
-      error($sformatf("link 0 PACKETS_1 reads %0d after the cut run, expected %0d", data, count));
-    reg_read(link_reg(0, 8'h17), data);
-    if (data != 32'(count))
-      error($sformatf("link 0 CUT_1 reads %0d after the cut run, expected %0d", data, count));
+    expect_count(link_reg(0, 8'h14), count, "short: after the cut run");
+    expect_count(link_reg(0, 8'h17), count, "short: after the cut run");
 
     // Each long header takes a free bank for its payload alone and, as a
     // record without payload, keeps its descriptor in words 0 and 1 of that
@@ -982,9 +1092,7 @@ module plf_tb;
     foreach (held[n])
       if (held[n].prediction.matched == 0)
         error($sformatf("short: %s has no record", held[n].describe()));
-    reg_read(link_reg(0, 8'h10 + 4 * 2), data);
-    if (data != 32'h2)
-      error($sformatf("link 0 PACKETS_2 reads %0d after the cut long headers, expected 2", data));
+    expect_count(link_reg(0, 8'h10 + 4 * 2), 2, "short: after the cut long headers");
     void'(send_new(0, 2, LINE));
     drain();
   endtask
@@ -1003,9 +1111,13 @@ module plf_tb;
     end
   endtask
 
+  // Read each counter before its write, so that every count it held is read
   task automatic clear_link_counters(int link);
-    for (int address = 8'h10; address < 8'h24; address++)
+    logic [31:0] data;
+    for (int address = 8'h10; address < 8'h24; address++) begin
+      reg_read(link_reg(link, 8'(address)), data);
       reg_write_word(link_reg(link, 8'(address)), 0);
+    end
   endtask
 
   // A head descriptor that lies in the bank of a long record being drained.
@@ -1266,6 +1378,8 @@ module plf_tb;
     note($sformatf("alternate: PACKETS over all partitions %0d, RECORDS %0d, COPIES %0d", total, records, copies));
     if (total != int'(records) + int'(copies))
       error($sformatf("PACKETS over all partitions is %0d, RECORDS plus COPIES is %0d", total, records + copies));
+    expect_read(REG_COPIES, 0, "alternate: on the read after the count");
+    expect_read(REG_RECORDS, 0, "alternate: on the read after the count");
   endtask
 
   // run: order behind a long line with the window full, and a link that stops
@@ -1644,6 +1758,37 @@ module plf_tb;
       end
       drain();
     end
+
+    // A link reset alone leaves the partition's counters as they were. The
+    // read that follows in the first cycle after the reset must return the
+    // count held across it, and clear it.
+    note("link reset: each link holds a count across its reset alone, read in the first cycle after the reset");
+    for (int link = 0; link < LINKS; link++) begin
+      logic [7:0] offsets[LINKS] = '{8'h10, LINK_HDR_ERRORS, 8'h1B, 8'h1D};
+      logic [11:0] address = link_reg(link, offsets[link]);
+      logic [31:0] held;
+      reg_write_word(address, 32'h0);
+      void'(send_new(link, link, 8));
+      void'(send_new(link, link, 8, FAULT_HEADER_CRC));
+      void'(send_new(link, link, 30, FAULT_EOP_EARLY, 12));
+      seq_next[link][link] = seq_next[link][link] + 16'd3;
+      void'(send_new(link, link, 8));
+      void'(send_new(link, link, 8));
+      drain();
+      if (counters.since_write(address) == 0)
+        error($sformatf("link reset: the traffic left no count in %s", counters.name(address)));
+      claim_port();
+      present(1'b0, address, 32'h0);
+      assert_link_reset(link, LINK_RESET_CYCLES);
+      @(link_released[link]);
+      finish_access(1'b0, address, held);
+      note($sformatf("link reset: %s reads %0d in the first cycle after the reset of link %0d", counters.name(address), held, link));
+      if (held != 32'(counters.since_write(address)))
+        error($sformatf("link reset: %s reads %0d in the first cycle after the reset, expected the %0d counted before it",
+                        counters.name(address), held, counters.since_write(address)));
+      expect_read(address, 0, "link reset: on the read after the one that followed the reset");
+      wait_core(80);
+    end
   endtask
 
   // Release a core reset and request a register read in its first cycle
@@ -1762,24 +1907,14 @@ module plf_tb;
     end
   endtask
 
-  // Compare a link's counters with the records it logged since they were cleared
-  task automatic check_counters(int link);
-    int header_errors = 0;
-    int crc_errors = 0;
-    for (int stream = 0; stream < 8; stream++) begin
-      header_errors += scoreboard.tally[link][stream][4];
-      crc_errors += scoreboard.tally[link][stream][5];
-    end
-    reg_expect(link_reg(link, LINK_HDR_ERRORS), 32'hFFFF_FFFF, header_errors, $sformatf("link %0d HDR_ERRORS", link));
-    reg_expect(link_reg(link, LINK_CRC_ERRORS), 32'hFFFF_FFFF, crc_errors, $sformatf("link %0d CRC_ERRORS", link));
+  // Compare a link's counters with the events since their last write, over every read since then
+  task automatic check_counters(int link, string what);
+    for (int offset = LINK_HDR_ERRORS; offset <= LINK_CRC_ERRORS; offset++)
+      expect_count(link_reg(link, 8'(offset)), counters.since_write(link_reg(link, 8'(offset))), what);
 
     // PACKETS_s counts every record of the stream that the header names, header errors included
-    for (int stream = 0; stream <= CONTROL_STREAM; stream++) begin
-      reg_expect(link_reg(link, 8'(8'h10 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][0], $sformatf("link %0d PACKETS_%0d", link, stream));
-      reg_expect(link_reg(link, 8'(8'h11 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][1], $sformatf("link %0d GAPS_%0d", link, stream));
-      reg_expect(link_reg(link, 8'(8'h12 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][2], $sformatf("link %0d REPLAYS_%0d", link, stream));
-      reg_expect(link_reg(link, 8'(8'h13 + 4 * stream)), 32'hFFFF_FFFF, scoreboard.tally[link][stream][3], $sformatf("link %0d CUT_%0d", link, stream));
-    end
+    for (int offset = LINK_STREAM_BASE; offset < LINK_STREAM_BASE + 4 * (CONTROL_STREAM + 1); offset++)
+      expect_count(link_reg(link, 8'(offset)), counters.since_write(link_reg(link, 8'(offset))), what);
   endtask
 
   // Sum PACKETS_s over every partition, for the rule that it equals RECORDS plus COPIES
@@ -1793,6 +1928,120 @@ module plf_tb;
       end
   endtask
 
+  // Let the recorder take the word on the pins, with rec_ready high for one edge
+  // The exact edges are driven at the falling edge, so that no simulator
+  // can let a core edge see them early.
+  task automatic take_held_word();
+    while (rec_valid !== 1'b1)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    rec_ready <= 1'b1;
+    @(negedge core_clk);
+    rec_ready <= 1'b0;
+    @(posedge core_clk);
+  endtask
+
+  // A RECORDS read that starts at edge E counts every record whose last word
+  // the recorder took at edge E - 1 or earlier. A record taken at E or later
+  // is counted after the read's clear. The recorder takes one record and
+  // holds the last word of the next, which it then takes at E + offset.
+  task automatic records_edges();
+    int start = 4;
+    logic [31:0] value;
+    logic [31:0] next;
+    bit seen;
+    for (int offset = -2; offset <= 1; offset++) begin
+      bit counted = offset < 0;
+      note($sformatf("gating: a RECORDS read starting at edge E, a record's last word taken at E %s %0d",
+                     (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
+      ready_mode = READY_STALL;
+      wait_core(2);
+      ready_mode = READY_HELD;
+      reg_read(REG_RECORDS, value);
+      void'(send_new(1, 1, 0));
+      void'(send_new(1, 1, 0));
+      repeat (3)
+        take_held_word();
+      while (rec_valid !== 1'b1 || rec_last !== 1'b1)
+        @(posedge core_clk);
+      wait_core(4);
+
+      // Present the address at edge 0 and start the read at edge start
+      claim_port();
+      present(1'b0, REG_RECORDS, 32'h0);
+      seen = 0;
+      value = 32'h0;
+      for (int edge_index = 1; edge_index <= start + 12 && !(seen && edge_index > start + offset); edge_index++) begin
+        @(negedge core_clk);
+        rec_ready <= (edge_index == start + offset);
+        if (edge_index == start) begin
+          reg_req <= 1'b1;
+          reg_busy = 1;
+        end
+        if (seen)
+          reg_req <= 1'b0;
+        @(posedge core_clk);
+        if (edge_index > start && !seen && reg_ack === 1'b1) begin
+          value = reg_rdata;
+          seen = 1;
+        end
+      end
+      @(negedge core_clk);
+      reg_req <= 1'b0;
+      @(posedge core_clk);
+      reg_busy = 0;
+      counters.note(1'b0, REG_RECORDS, value);
+      port_taken = 0;
+      if (!seen)
+        error("no reg_ack for the RECORDS read at the edge of a record");
+      reg_read(REG_RECORDS, next);
+      note($sformatf("gating: RECORDS read %0d, then %0d", value, next));
+      if (value != (counted ? 32'd2 : 32'd1) || next != (counted ? 32'd0 : 32'd1))
+        error($sformatf("RECORDS read at E with the last word taken at E %s %0d gives %0d and then %0d, expected %0d and %0d",
+                        (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, value, next, counted ? 2 : 1, counted ? 0 : 1));
+      ready_mode = READY_ALWAYS;
+      drain();
+    end
+  endtask
+
+  // Start a read of PACKETS_1 of link 2 at each of 16 consecutive cycles
+  // around the packet that it counts. Whichever side of the clear the event
+  // falls on, the value read and the next read must add up to one.
+  task automatic sweep_partition_read();
+    int lead = 4;
+    logic [11:0] address = link_reg(2, 8'(LINK_STREAM_BASE + 4 * 1));
+    logic [31:0] value;
+    logic [31:0] next;
+    int seen_in_read = 0;
+    string outcomes = "";
+    note("gating: reads of link 2 PACKETS_1 started at 16 consecutive cycles around a packet, gating off");
+    reg_write_word(REG_CTRL, 32'h0);
+    for (int offset = 0; offset < 16; offset++) begin
+      plf_packet packet;
+      reg_read(address, value);
+      claim_port();
+      present(1'b0, address, 32'h0);
+      packet = send_new(2, 1, 0);
+      while (packet.sample_ps < 0)
+        @(posedge core_clk);
+      wait_core(lead + offset);
+      @(negedge core_clk);
+      finish_access(1'b0, address, value);
+      drain();
+      reg_read(address, next);
+      outcomes = {outcomes, $sformatf(" %0d+%0d", value, next)};
+      if (value == 32'd1)
+        seen_in_read++;
+      if (value + next != 32'd1)
+        error($sformatf("link 2 PACKETS_1 read %0d cycles after the start word, then again, gives %0d and %0d for one packet",
+                        lead + offset, value, next));
+    end
+    note($sformatf("gating: link 2 PACKETS_1 by offset:%s", outcomes));
+    if (seen_in_read == 0 || seen_in_read == 16)
+      error($sformatf("the reads of link 2 PACKETS_1 did not straddle the packet's count (%0d of 16 saw it)", seen_in_read));
+    reg_write_word(REG_CTRL, 32'h1);
+  endtask
+
   // run: gating, wake-up stamps, every register, errors and counters
   task automatic run_gating();
     logic [31:0] data;
@@ -1920,6 +2169,7 @@ module plf_tb;
     note("gating: header errors, CRC errors, framing errors, sequence gaps, control packets and counters");
     clear_counters();
     scoreboard.clear_statistics();
+    counters.restart();
     for (int link = 0; link < LINKS; link++) begin
       int first = link % STREAMS;
       int second = (link + 1) % STREAMS;
@@ -1981,22 +2231,28 @@ module plf_tb;
     end
     drain();
     note($sformatf("gating: %0d records, %0d records since the counters were cleared", scoreboard.records, scoreboard.records));
-    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, scoreboard.records, "RECORDS");
+    expect_count(REG_RECORDS, scoreboard.records, "gating");
     for (int link = 0; link < LINKS; link++) begin
-      check_counters(link);
-      reg_expect(link_reg(link, LINK_DROPPED), 32'hFFFF_FFFF, 32'h0, $sformatf("link %0d DROPPED after words dropped inside packets", link));
+      check_counters(link, "gating: after the errors");
+      expect_count(link_reg(link, LINK_DROPPED), 0, "gating: after words dropped inside packets");
     end
 
-    // clear one counter of each link, and every other must keep its value
+    // Each read above cleared its counter, so new events must come before
+    // the writes: the written counters must then read 0 and the others
+    // must still hold the new events
+    note("gating: new events, then one stream counter and HDR_ERRORS of each link cleared by a write");
     for (int link = 0; link < LINKS; link++) begin
-      reg_write_word(link_reg(link, 8'(8'h10 + 4 * (link % STREAMS))), 32'h0);
-      scoreboard.tally[link][link % STREAMS][0] = 0;
+      void'(send_new(link, link % STREAMS, 8));
+      void'(send_new(link, link % STREAMS, 8, FAULT_HEADER_CRC));
+      void'(send_new(link, (link + 1) % STREAMS, 8));
+    end
+    drain();
+    for (int link = 0; link < LINKS; link++) begin
+      reg_write_word(link_reg(link, 8'(LINK_STREAM_BASE + 4 * (link % STREAMS))), 32'h0);
       reg_write_word(link_reg(link, LINK_HDR_ERRORS), 32'h0);
-      for (int stream = 0; stream < 8; stream++)
-        scoreboard.tally[link][stream][4] = 0;
     end
     for (int link = 0; link < LINKS; link++)
-      check_counters(link);
+      check_counters(link, "gating: after one counter of each link was written");
 
     note("gating: words outside packets are counted");
     for (int link = 0; link < LINKS; link++)
@@ -2008,7 +2264,7 @@ module plf_tb;
     end
     drain();
     for (int link = 0; link < LINKS; link++)
-      reg_expect(link_reg(link, LINK_DROPPED), 32'hFFFF_FFFF, link + 1, $sformatf("link %0d DROPPED", link));
+      expect_count(link_reg(link, LINK_DROPPED), link + 1, "gating: after stray words");
     for (int link = 0; link < LINKS; link++)
       reg_write_word(link_reg(link, LINK_DROPPED), 0);
 
@@ -2034,15 +2290,24 @@ module plf_tb;
       void'(send_new(link, link, 16));
     drain();
     for (int link = 0; link < LINKS; link++) begin
-      reg_expect(link_reg(link, LINK_DROPPED), 32'hFFFF_FFFF, 32'h0, $sformatf("link %0d DROPPED after capture was off", link));
-      check_counters(link);
+      expect_count(link_reg(link, LINK_DROPPED), 0, "gating: after capture was off");
+      check_counters(link, "gating: after capture was off");
     end
 
-    note("gating: counters clear on a write");
+    // A write must clear what was counted since the last read
+    note("gating: events after the last read of RECORDS and HDR_ERRORS, then a write clears both");
+    reg_read(REG_RECORDS, data);
+    reg_read(link_reg(0, LINK_HDR_ERRORS), data);
+    void'(send_new(0, 1, 8, FAULT_HEADER_CRC));
+    void'(send_new(0, 2, 8));
+    drain();
     reg_write_word(REG_RECORDS, 32'h0);
-    reg_expect(REG_RECORDS, 32'hFFFF_FFFF, 32'h0, "RECORDS after a write");
     reg_write_word(link_reg(0, LINK_HDR_ERRORS), 32'h0);
-    reg_expect(link_reg(0, LINK_HDR_ERRORS), 32'hFFFF_FFFF, 32'h0, "HDR_ERRORS after a write");
+    expect_read(REG_RECORDS, 0, "gating: after events and a write");
+    expect_read(link_reg(0, LINK_HDR_ERRORS), 0, "gating: after events and a write");
+
+    records_edges();
+    sweep_partition_read();
   endtask
 
   // Read GATES and compare every bit but the top's
@@ -2327,6 +2592,7 @@ module plf_tb;
     ready_mode = READY_ALWAYS;
     ready_percent = 100;
     ready_check = 0;
+
     idle_between = 0;
     idle_within = 0;
     partial_length = 0;
@@ -2335,6 +2601,11 @@ module plf_tb;
     held_word = '0;
     reg_busy = 0;
     reg_ack_last = 0;
+    port_taken = 0;
+    port_waiting = 0;
+    reading_behind = 0;
+    reader_busy = 0;
+    reader_sweeps = 0;
     finished = 0;
     powered = 0;
 
@@ -2346,6 +2617,7 @@ module plf_tb;
       model.link_period_ps[link] = link_period(link);
     model.time_base_start = time_base_start;
     scoreboard = new(model);
+    counters = new(scoreboard);
     scoreboard.verbose = $test$plusargs("verbose");
 
     $display("[%s] plf_tb: run %s, seed %0d, core clock %0d ps, link clocks %0d to %0d ps",
