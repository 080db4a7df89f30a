=================
Line bank repair
=================

The ``banks`` runs of both benches place a slot in the cycle in which its
bank lets its last packet go, and send held bursts while more of their
packets arrive. On the pool of release 2.1 both cases lost records within
the plan's limits (design review LB-1 and LB-2). The figures below come from
the runs at commit 1896038 (the new runs on the old pool, before) and commit
3e231ab (the repaired pool, after), in the four-state simulator with seed 1
unless a line names Verilator, and from layouts at commit 3e231ab with 8
threads.

Slot placed as its bank empties
===============================

A slot is counted in its bank's packets and fill one cycle after it is
placed, to keep its size off the path that picks the bank. When the bank's
last packet let it go in the cycle of the placement, the count reached 0 in
that cycle and the fill was reset, so the fill then grew from 0 by the new
slot alone while the slot lay at the old fill. The next slot overlapped
it::

   ERROR [93.803 us] banks: packet 23 (... length 3) has its payload at word 11, over the slot of packet 22 (... length 27) at words 2 to 10
   ERROR [94.123 us] drain word 34e72590000021d9 ..., expected e4b77c820cfa69ec

At the top the 28-pixel record carried the next packet's descriptor word 0
as its payload word 5. The bank now keeps its fill when it takes a slot in
the cycle in which it empties, and holds that slot.

Held burst drained while it arrives
===================================

A bank stayed closed from the first send that named it until it was empty.
The set-aside rule puts the first packets of a held burst into different
banks, so the first sends of the drain closed every bank that held part of
the burst, and each stayed closed until all its packets had been sent. At
the top, behind three lines, 100-pixel packet 35 found no bank and packets
36 to 39 got no record::

   [91.491 us] banks, burst of 100 pixels: 75 of 80 packets have a record of full status
   FIGURE banks_burst_100_descriptor_only 1
   FIGURE banks_burst_100_lost 4

A bank is now under drain only while a send that names it is outstanding,
and it takes a slot then only when no other bank can. At two banks that
last case is needed: the only bank with room is the one being drained when
the next slot is due. Its single port serves the drain at a fixed latency,
so the bank cannot take a write in a cycle of a drain read. A hold raised
at the placement comes too late, since credits reach the partition 4 cycles
after ``drain_hold`` rises and a packet of 1 to 4 pixels writes its word in
the next cycle. Every word for a bank under drain therefore goes through a
delay of 5 cycles and raises ``drain_hold`` for one cycle, which withholds
exactly the credit of its write cycle. A probe bound into the bench by
hand, and not kept, counted the late words: 187 in the partition's
``banks`` run, 323 in its two-bank build, 125 in the top's ``banks`` run,
581 in ``order`` and 384 in ``random``, none in ``workload``, ``short``,
``traffic`` and ``sends``. The pool's assertion that no bank is drained and
written in one cycle held in every run.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Top ``banks``, bursts of 100, 92 and 200 pixels: in full, OVERFLOW,
       no record
     - 75, 1, 4 of 80; 73, 1, 5 of 79; 33, 1, 2 of 36
     - 80 of 80, 79 of 79, 36 of 36 in full
   * - Partition ``banks``, four banks (Verilator)
     - fails, 36 errors
     - passes
   * - Partition ``banks``, two banks (``make bench-two-banks``)
     - fails, 32 errors; bursts of 100, 200 and 25 pixels lose 2, 1 and 2
     - passes, with ``workload``, ``sends`` and both time-base runs
   * - Both benches, every other run (Verilator)
     - pass
     - pass; coverage of the partition by its own bench 98.2% of branches
   * - Partition flip-flops, synthesis
     - 4,225
     - 4,619
   * - Partition cell area, synthesis
     - 326,975 um²
     - 354,914 um²
   * - Partition rows filled after placement
     - 77.7%
     - 83.4%
   * - Partition setup and hold slack, final stage
     - +0.495, +0.105 ns
     - +0.576, +0.100 ns
   * - Top setup and hold slack, final stage
     - +0.049, +0.100 ns
     - +0.061, +0.101 ns

The layout figures before are those of revision 3 in the RTL with the old
pool (commit 05c8724, ``make all``), not of release 2.1's ECO layouts.

Not checked
===========

No run aims at a late write that takes one of a forced read-back's two
cycles (design review LB-5), and none stops the output in the middle of a
drain for long (LB-7). The bench does not count or place the one-cycle
holds. It checks the data and the send rules, and the pool's assertions
check the port.
