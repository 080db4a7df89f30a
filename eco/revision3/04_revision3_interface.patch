Revision 3 in the Interface chapter: CTRL bit 1 at both levels, ID 0x504C4603, and the sums after a clear of every level

diff -u a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -554,8 +554,8 @@
 * RW is read and write.
 * RO is read only, and writes are ignored.
 * RC is a counter that saturates at all ones and is cleared by any write,
-  whatever the data. Whether a read clears it depends on the revision
-  (section Revisions).
+  whatever the data. Whether a read or a CTRL write of its level clears it
+  depends on the revision (section Revisions).
 
 Bits that the tables do not list read 0 and ignore writes. Addresses that the
 map does not list read 0, ignore writes and are acknowledged like the others.
@@ -563,8 +563,9 @@
 Revisions
 ---------
 
-Two revisions of the block exist. They differ only in the RC counters and in
-the value of ID, so software tells them apart by reading ID first.
+Three revisions of the block exist. They differ only in the RC counters, in
+CTRL bit 1 and in the value of ID, so software tells them apart by reading ID
+first.
 
 .. list-table::
    :header-rows: 1
@@ -581,6 +582,10 @@
      - A read returns the counter's value and clears it at the same edge. A
        write clears it too. An event in the cycle of the clearing access is
        counted after the clear, so the counter then holds 1.
+   * - 3
+     - 0x504C4603
+     - As in revision 2. A write to CTRL with bit 1 set also clears every
+       counter of its level.
 
 In revision 2 every read returns exactly the events counted since the last
 access to that counter, so no event is lost between two reads. A top counter
@@ -594,6 +599,28 @@
 read plus the value of the next read always equal the events of both
 intervals.
 
+In revision 3 one write clears every counter of a level. A write to the
+top's CTRL with bit 1 set clears RECORDS and COPIES, and a write to a
+partition's CTRL with bit 1 set clears all counters of that partition. Each
+counter clears at the edge at which an access to that counter would clear
+it, and an event in that cycle is counted after the clear, so the counter
+then holds 1. Bit 0 is written by the same write, so you write 0x3 to clear
+and keep gating or capture on, and 0x2 to clear and turn it off. Bit 1
+reads 0. A CTRL read, whatever its write data, a CTRL write with bit 1 at 0
+and a write with bit 1 set to any other register clear nothing. The top's
+clear leaves the partitions' counters, and a partition's clear leaves the
+top's and those of the other partitions. A clear of a partition whose gate
+is closed opens the gate for the access, as any partition access does.
+
+The top and each partition clear at different edges, and a record leaves
+the top long after its partition counted the packet. The sum of PACKETS_s
+over all partitions therefore relates to RECORDS plus COPIES after a clear
+of every level only when capture is stopped in every partition (CTRL bit 0
+at 0) and the last record has been taken before the clears. Capture is then
+started again, and once the traffic that follows has stopped and its last
+record has been taken, the relation of section Partition registers holds
+for the counts since the clears.
+
 Top registers
 -------------
 
@@ -608,11 +635,13 @@
    * - 0x000
      - ID
      - RO
-     - 0x504C4601 in revision 1, 0x504C4602 in revision 2
+     - 0x504C4601 in revision 1, 0x504C4602 in revision 2, 0x504C4603 in
+       revision 3
    * - 0x001
      - CTRL
      - RW
-     - [0] gating enable, reset 1
+     - [0] gating enable, reset 1. [1] revision 3 only: write 1 to clear
+       RECORDS and COPIES, reads 0
    * - 0x002
      - IDLE
      - RW
@@ -652,7 +681,8 @@
    * - 0x00
      - CTRL
      - RW
-     - [0] capture enable, reset 1
+     - [0] capture enable, reset 1. [1] revision 3 only: write 1 to clear
+       every counter of the partition, reads 0
    * - 0x01
      - TIMEOUT
      - RW
@@ -701,7 +731,8 @@
 and no header named a stream without counters. In revision 1 this holds for
 counts taken with the traffic stopped. In revision 2 it holds for the sums
 of every value read since a common clear, with the traffic running, once the
-last read follows the last record.
+last read follows the last record. After a clear by CTRL bit 1 in revision 3
+it holds only as section Revisions states.
 
 Gating and wake-up
 ==================
@@ -883,6 +914,10 @@
      - The read returns the value before the event. In revision 2 the read
        also clears the counter and the event is counted after it, so the
        counter then holds 1
+   * - A CTRL write with bit 1 set and an event of a counter of that level,
+       in the clearing cycle (revision 3)
+     - The counter is cleared and the event is counted after the clear, so
+       the counter then holds 1
    * - A write to TIMEOUT while a packet is open
      - The new value applies from the next cycle to the time already waited
    * - Writes to the top's CTRL or IDLE while a gate counts idle cycles
