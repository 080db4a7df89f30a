Revision 2 RTL: every RC counter is cleared by its read as well as by a write, and ID reads 0x504C4602

diff -ru a/rtl/link/link_status.sv b/rtl/link/link_status.sv
--- a/rtl/link/link_status.sv
+++ b/rtl/link/link_status.sv
@@ -40,6 +40,7 @@
   logic [CFG_ADDR_W-1:0] addr_q;
   logic [COUNTER_W-1:0]  wdata_q;
   logic                  write_now;
+  logic                  access_now;
   logic [COUNTER_W-1:0]  read_value;
   logic [COUNTER_W-1:0]  count [COUNTERS];
   logic [COUNTERS-1:0]   count_event;
@@ -63,6 +64,7 @@
   end
 
   assign write_now = request_q && write_q;
+  assign access_now = request_q;
 
   // Write the configuration
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -79,19 +81,19 @@
     end
   end
 
-  // Map the count events and the clearing writes
+  // Map the count events and the clearing accesses
   always_comb begin
     count_event = '0;
     count_clear = '0;
     count_event[HDR_INDEX] = dec_start && dec_hdr_err;
     count_event[CRC_INDEX] = log_valid && log_status[ST_CRC_ERR];
     count_event[DROPPED_INDEX] = dec_dropped;
-    count_clear[HDR_INDEX] = write_now && (addr_q == REG_HDR_ERRORS);
-    count_clear[CRC_INDEX] = write_now && (addr_q == REG_CRC_ERRORS);
-    count_clear[DROPPED_INDEX] = write_now && (addr_q == REG_DROPPED);
+    count_clear[HDR_INDEX] = access_now && (addr_q == REG_HDR_ERRORS);
+    count_clear[CRC_INDEX] = access_now && (addr_q == REG_CRC_ERRORS);
+    count_clear[DROPPED_INDEX] = access_now && (addr_q == REG_DROPPED);
     for (int slot = 0; slot < STREAM_SLOTS; slot++) begin
       for (int kind = 0; kind < 4; kind++) begin
-        count_clear[COMMON_COUNTERS + 4 * slot + kind] = write_now && (addr_q == slot_address(slot, kind));
+        count_clear[COMMON_COUNTERS + 4 * slot + kind] = access_now && (addr_q == slot_address(slot, kind));
       end
       if (log_valid && (log_stream == slot_stream(slot))) begin
         count_event[COMMON_COUNTERS + 4 * slot + REG_PACKETS] = 1'b1;
@@ -102,8 +104,10 @@
     end
   end
 
-  // Count, saturating, and clear on any write
-  // An event in the cycle of the clearing write is counted after the clear.
+  // Count, saturating, and clear on any access
+  // A read clears at the edge that loads its read data, so the value read is
+  // the count before that edge. An event in the cycle of the clearing access
+  // is counted after the clear.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       for (int i = 0; i < COUNTERS; i++) begin
diff -ru a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -28,7 +28,7 @@
   input  logic             copy_dropped
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504C4601;
+  localparam logic [31:0] ID_VALUE = 32'h504C4602;
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CTRL = 8'h01;
   localparam logic [7:0] ADDR_IDLE = 8'h02;
@@ -55,6 +55,7 @@
   logic         to_link;
   logic         to_top;
   logic         top_write;
+  logic         top_access;
   logic [31:0]  top_rdata;
   logic [31:0]  records;
   logic [15:0]  copies;
@@ -139,6 +140,7 @@
   assign link_index = 2'(addr_seen[11:8] - 4'd1);
   assign target = 2'(block_q - 4'd1);
   assign top_write = start & write_seen & to_top;
+  assign top_access = start & to_top;
 
   // Select the top register
   always_comb begin
@@ -212,11 +214,12 @@
     end
   end
 
-  // Count records and copies, saturating, cleared by any write
-  // A write and an event in the same cycle leave a count of one, because the
-  // event is counted after the clear.
-  assign records_clear = top_write & (addr_seen[7:0] == ADDR_RECORDS);
-  assign copies_clear = top_write & (addr_seen[7:0] == ADDR_COPIES);
+  // Count records and copies, saturating, cleared by any access
+  // A read clears at its starting edge, which also loads reg_rdata, so it
+  // returns the count before that edge. An access and an event in the same
+  // cycle leave a count of one, because the event is counted after the clear.
+  assign records_clear = top_access & (addr_seen[7:0] == ADDR_RECORDS);
+  assign copies_clear = top_access & (addr_seen[7:0] == ADDR_COPIES);
   assign records_next = increment32(records);
   assign copies_next = increment16(copies);
 
