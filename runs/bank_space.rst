=================
Line bank space
=================

Release 2.2 left two faults in the partition's line bank pool (design review
LB-8 and LB-9). A descriptor read-back could be granted in the cycle in which
a late payload word wrote the same bank, and a bank gave its space back only
when it was empty, so held bursts inside the plan's limits were cut with
OVERFLOW. The figures below come from the new cases of the ``banks`` runs on
release 2.2's pool (``rtl/link/bank_pool.sv`` of commit 1ec7645 built in place
of the repaired one, before) and on the repaired pool of commit f6cb5e6
(after), in the four-state simulator with seed 1, and from layouts of that
commit with 8 threads.

Read-back in a late write cycle
===============================

The port arbitration kept a read-back away from new writes, drain reads and
descriptor words anywhere in the delay, but not from a late payload word
leaving the delay. The macro then wrote, and the read-back register took the
macro's output of the cycle before. In the partition bench at two banks, 70
packets of 25 pixels with the first 30 held put packet 29 late into bank 1
while packet 4's descriptor is read back from it::

   banks: 4 read-back cycles met a late payload write, bank 1 address 27, bank 1 address 28, ...
   ERROR [9.995 us] record link 0 stream 6 seq 33600 length 137 status 04 crc 27f5ae5b ...: no such packet is pending on link 0 (26 pending)
   BENCH FAIL banks: 82 errors, the first is printed above

A record that matches no packet is never commanded by the bench, so such a
run stalls there. In the top bench link 1 holds a packet open while link 0
fills bank 0 with 25-pixel packets behind three lines in the other banks,
and the drain starts 0, 14 or 28 cycles after the 17th short packet's
header. Every offset failed, with descriptors such as stream 7, length 483
and the window's own assertion that a leaving candidate is the oldest::

   ERROR: rtl/top/merge_window.sv:756: candidate 12 leaves but is not the oldest waiting entry
   banks: offset 14, 43 late writes on link 0, a read-back met one in 1 cycles and was granted in 1

A read-back now takes only a cycle in which its bank has no write, late
writes included, and the pool asserts that a read-back and a write never
meet. With the probes bound in (``make bench-probes``) the repaired pool's
read-backs met late writes in 15 cycles of the 25-pixel burst in the partition's two-bank run and
in 6, 1 and 3 cycles of the top's three offsets, and were granted in none.

Space given back when each send ends
====================================

Each bank is now a ring with a tail and a count of words in use. Sends end
in the order of their packets (a new rule of the formatter in the Interface
chapter, section Drains, which the window keeps by sending the oldest record
first), so when a send's last credit is registered every older packet of its
bank has let it go, and the words up to the send's last word come back. A
record without payload and a discard give their words back with the next
send of their bank or when it empties (LB-11).

.. list-table:: Held bursts, release 2.2's pool against the repaired pool
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 2.2's pool
     - Repaired pool
   * - Partition, 2 banks: 60 packets of 100 pixels, 35 held
     - packet 36 OVERFLOW with 27 earlier unsent (limit 36), 6 errors
     - 60 of 60 full, at most 35 unsent
   * - Partition, 2 banks: 50 of 100 pixels, 20 held, commands stopped for
       3,000 cycles after 10 records
     - packets 36 to 45 OVERFLOW, 26 earlier unsent at packet 36, 20 errors
     - 50 of 50 full, at most 34 unsent
   * - Partition, 4 banks: the same with 100 packets, 40 held, 6,000 cycles
     - packet 72 OVERFLOW with 52 earlier unsent (limit 72), 36 errors
     - 100 of 100 full, at most 70 unsent
   * - Partition, 2 and 4 banks: 200 pixels, 17 and 35 held
     - the read-back fault spoils packet 10 and 28, 36 and 48 errors
     - all full, at most 17 and 36 unsent (limits 18 and 36)
   * - Top: 89 packets of 100 pixels behind three lines, recorder stalled
       to 7,500 cycles
     - packet 72 OVERFLOW with 57 earlier not fully out (limit 72)
     - 89 of 89 full, at most 69 held
   * - Top: 96 packets of 92 pixels, recorder stalled to 7,670 cycles
     - packet 80 OVERFLOW with 60 earlier not fully out (limit 79)
     - 96 of 96 full, at most 76 held

Every burst counts, at each packet's header, the packets of its link not yet
sent (or not fully out of the top), and fails if the traffic itself leaves
the plan's limits, so that a pass shows what the case claims. Each of these
counts, the probe checks and the new placement case of a slot across word 511
(release 2.2's pool put it at word 2 of another bank) was seen to fail once on
a bad input. The partition's first two cases run at two banks only: at four
a free bank takes packet 29 of the 25-pixel burst, and with the credits held
back the partition keeps only 65 descriptors, fewer than the 72 packets of
100 pixels that four banks hold.

Order of sends
==============

The rings are right only while a partition's sends end in packet order. A
bench copy that sends a bank's newer packet first and then lets 18 more
packets wrap the ring over the older slot gave 25 drain word errors on the
repaired pool, where release 2.2's pool passed. The pool now asserts at each
send's end that the packets which the bank still holds fit between the
send's end and the tail; on that copy it fired at the first send::

   ERROR: rtl/link/bank_pool.sv:676: bank 1: a send ended before an older send of the bank

The assertion misses an out-of-order send whose bank has room enough behind
it. The top keeps the order, and every record of both benches is checked
word by word.

Bench exit status
=================

``make bench-two-banks`` judged a run by its ``BENCH`` line alone. A pool
whose assertion was made to fire on every slot printed the error many times
and still ended ``BENCH PASS``, with the simulator's exit status 1. The
target, and the new ``make bench-probes``, now also need exit status 0; on
that pool ``bench-two-banks`` failed the ``sends`` run, and ``bench-probes``
failed all three builds on release 2.2's pool.

Cost
====

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Commit f6cb5e6
   * - Partition flip-flops
     - 4,619
     - 4,655
   * - Partition logic cells (synthesis)
     - 16,182
     - 16,406
   * - Partition setup slack, slow (sign-off ``slack``, 8 threads)
     - +0.581 ns
     - +0.269 ns
   * - Core scan chains of the partition
     - 1,422 to 1,423
     - 1,434 to 1,435

The partition's worst path after the change runs into the replay filter's
SRAM, outside the pool, so the fall in slack comes from the new placement.
The top bench's ``banks`` run grew from 59,957 to 118,377 core cycles.
