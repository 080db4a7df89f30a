Revision 3 RTL: a CTRL write with bit 1 set clears every counter of its level, and ID reads 0x504C4603

diff -ru a/rtl/link/link_status.sv b/rtl/link/link_status.sv
--- a/rtl/link/link_status.sv
+++ b/rtl/link/link_status.sv
@@ -41,6 +41,7 @@
   logic [COUNTER_W-1:0]  wdata_q;
   logic                  write_now;
   logic                  access_now;
+  logic                  clear_all;
   logic [COUNTER_W-1:0]  read_value;
   logic [COUNTER_W-1:0]  count [COUNTERS];
   // The control stream's GAPS and REPLAYS bits stay 0 and nothing reads them
@@ -69,6 +70,9 @@
   assign write_now = request_q && write_q;
   assign access_now = request_q;
 
+  // Clear every counter on a CTRL write with bit 1 set
+  assign clear_all = write_now && (addr_q == REG_CTRL) && wdata_q[1];
+
   // Write the configuration
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -91,13 +95,13 @@
     count_event[HDR_INDEX] = dec_start && dec_hdr_err;
     count_event[CRC_INDEX] = log_valid && log_status[ST_CRC_ERR];
     count_event[DROPPED_INDEX] = dec_dropped;
-    count_clear[HDR_INDEX] = access_now && (addr_q == REG_HDR_ERRORS);
-    count_clear[CRC_INDEX] = access_now && (addr_q == REG_CRC_ERRORS);
-    count_clear[DROPPED_INDEX] = access_now && (addr_q == REG_DROPPED);
+    count_clear[HDR_INDEX] = clear_all || (access_now && (addr_q == REG_HDR_ERRORS));
+    count_clear[CRC_INDEX] = clear_all || (access_now && (addr_q == REG_CRC_ERRORS));
+    count_clear[DROPPED_INDEX] = clear_all || (access_now && (addr_q == REG_DROPPED));
     for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
       for (int kind = 0; kind < 4; kind++) begin
         if (counter_live(slot, kind)) begin
-          count_clear[COMMON_COUNTERS + 4 * slot + kind] = access_now && (addr_q == slot_address(slot, kind));
+          count_clear[COMMON_COUNTERS + 4 * slot + kind] = clear_all || (access_now && (addr_q == slot_address(slot, kind)));
         end
       end
       if (log_valid && (log_stream == slot_stream(slot))) begin
@@ -115,7 +119,8 @@
 
   // Count, saturating, and clear on any access
   // A read clears at the edge that loads its read data, so the value read is
-  // the count before that edge. An event in the cycle of the clearing access
+  // the count before that edge. A CTRL write with bit 1 set clears every
+  // counter at the same edge. An event in the cycle of the clearing access
   // is counted after the clear. The control stream's GAPS and REPLAYS have no
   // register: control packets have no sequence check and are never replays,
   // so these two read 0 and an access changes nothing.
diff -ru a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -28,7 +28,7 @@
   input  logic             copy_dropped
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504C4602;
+  localparam logic [31:0] ID_VALUE = 32'h504C4603;
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
   localparam logic [7:0] ADDR_IDLE = 8'h02;
@@ -63,6 +63,7 @@
   logic [15:0]  copies_next;
   logic         records_clear;
   logic         copies_clear;
+  logic         clear_all;
 
   // Add one through a prefix of ANDs
   // Each bit toggles when every bit below it is set. The prefix is formed in
@@ -218,8 +219,10 @@
   // A read clears at its starting edge, which also loads reg_rdata, so it
   // returns the count before that edge. An access and an event in the same
   // cycle leave a count of one, because the event is counted after the clear.
-  assign records_clear = top_access & (addr_seen[7:0] == ADDR_RECORDS);
-  assign copies_clear = top_access & (addr_seen[7:0] == ADDR_COPIES);
+  // A CTRL write with bit 1 set clears both at the same edge.
+  assign clear_all = top_write & (addr_seen[7:0] == ADDR_CTRL) & wdata_seen[1];
+  assign records_clear = clear_all | (top_access & (addr_seen[7:0] == ADDR_RECORDS));
+  assign copies_clear = clear_all | (top_access & (addr_seen[7:0] == ADDR_COPIES));
   assign records_next = increment32(records);
   assign copies_next = increment16(copies);
 
