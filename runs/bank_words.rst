================================
Words of records without payload
================================

Release 2.3's pool gave the words of a record without payload, or of a
dropped copy, back only when a later send of its bank ended or the bank
emptied (design review LB-11), and a packet of more than 510 payload words
placed alone kept its whole payload in use until its descriptor was read
back, even when its record carried none (LB-12). Packets behind such slots
were cut with OVERFLOW well inside the plan's limits. The figures below come
from the new cases of the ``banks`` runs, in the four-state simulator with
seed 1, on release 2.3's pool and on the pool of commit d6c1ca1, and from
layouts with 8 threads.

Cause and fix
=============

The pool counted a bank's words in use from the oldest slot still held, but
it moved that point only when a send's last credit was registered. It now
also keeps, for each bank, the front (the first word of the oldest slot not
yet read back), the number of records with payload read back and neither
sent nor discarded, and the first word of the newest of them. The read-back
tells the pool where each slot ends, from the descriptor's length and
status, and an assertion checks in every run that each slot read back
starts where the one before it ended.

* With no such record left in the bank, the words from the front up to the
  tail stay in use, in the cycle after a read-back, last credit, discard or
  shrink. Markers, other records without payload and dropped copies that
  are the oldest slots of their bank therefore come back at once.
* When a last credit or a discard leaves only the newest record, and it is
  younger than the one let go, the words up to it come back. This covers a
  copy at the head of its bank whose next packet was read back before the
  discard arrived, and a marker or copy behind one unsent packet.
* A packet placed alone whose record carries no payload keeps only words 0
  and 1 from the first write of its descriptor.

With two or more younger records held, a released slot behind a held one
still waits for the next send of its bank (LB-13).

Designs that did not fit
========================

An exact pool needs to know where every held record starts. Three versions
were synthesized, and the last two laid out, before the one above. The
partition's outline is held, so its synthesized netlist may fill at most
66% of the outline's rows (363,350 um²).

.. list-table:: Partition netlists of the versions tried (synthesis, 8 threads)
   :header-rows: 1
   :widths: 40 15 12 33

   * - Version
     - Cell area
     - Flip-flops
     - Layout
   * - Release 2.3
     - 357,293 um²
     - 4,655
     - closed
   * - A list of the 16 records last read back, each with its bank, first
       word and state
     - 400,633 um²
     - 5,033
     - placement failed at 89.8%, 5,381 sites short
   * - Front and count of held records only
     - 366,002 um²
     - 4,720
     - routed at -0.825 ns, and the routed ECO's reroute overflowed
   * - Front, count and newest record (commit d6c1ca1)
     - 368,596 um²
     - 4,784
     - closed, +0.253 ns and +0.080 ns at sign-off
   * - The same and one kept run of released slots behind a held record
     - 374,668 um²
     - 4,806
     - routed, and -0.159 ns of setup and -0.235 ns of hold after the
       routed ECO

The kept run passed the top's case of copies behind an older packet, which
the chosen version fails (section Listed miss). A first variant of it
(375,910 um²) ran out of room for hold buffers next to the replay filter's
SRAM in the routed ECO, and no further attempt fitted in the time of this
release.

Cases
=====

Every case counts, at each header, the packets that still hold words and
fails if its own traffic leaves the plan's limits, so a pass shows what the
case claims. The partition cases run at two and four banks, the top cases
with four. The numbers of held packets are those at the first packet cut.

.. list-table:: New cases on release 2.3's pool and on the repaired pool
   :header-rows: 1
   :widths: 34 38 28

   * - Case
     - Release 2.3's pool
     - Repaired pool
   * - Partition ``heads_replay``, ``heads_trunc``, 2 banks: 17 markers or
       TRUNC records ahead of new packets of 100 pixels, no send for 1,500
       cycles
     - new packets 21 to 29 OVERFLOW, 21 earlier unsent (limit 36)
     - all full, at most 35 unsent
   * - Partition ``copies``, 2 banks: 60 packets held, 0 to 16 dropped as
       copies, no send for 1,500 cycles
     - packets 37 to 47 OVERFLOW, 20 earlier unsent (limit 36)
     - all full, at most 35 unsent
   * - Partition ``between_markers``, ``between_copies``, 2 banks: 15
       markers or copies between an older packet, sent, and a newer one
       that waits
     - packets 20 and 21 behind it OVERFLOW, 21 unsent
     - all full, at most 23 unsent
   * - Partition ``long_replay``, ``long_trunc``: a 2,048-pixel line in a
       2-word slot, then 60 packets of 25 pixels
     - packets 55 to 58 OVERFLOW, 59 without a record
     - all full
   * - Top, markers: 32 markers, 17 of them queued, then 72 packets of 100
       pixels
     - 15 packets OVERFLOW at 58 to 72 held (limit 72)
     - all full
   * - Top, copies as the oldest slots of a bank: 10 copies, then 72
       packets
     - 10 packets OVERFLOW at 63 to 72 held
     - all full
   * - Top, replayed line: a line alone in a bank as REPLAY, then 56
       packets of 100 pixels
     - 2 packets OVERFLOW at 71 and 72 held
     - all full

The partition's four-bank figures and the cases ``heads_header``,
``copies_behind`` and ``long_overflow`` are in tb/README.rst, section Slots
let go ahead of unsent packets. A line of the top's markers case on
release 2.3's pool::

   ERROR [1113.059 us] record link 0 stream 0 seq 600 length 100 status 10 ... packet 749 ... expected full status 00/ff
   banks: banks_markers, packet 749 ..., found 58 packets of link 0 held at its header, limit 72

The new cases made the one compiled function of the process that chooses
a run 217,000 lines long in the sign-off command's build of the partition
bench, which then took about 26 minutes. Each run now starts in a process
of its own (commit 1574a82), the largest function holds 96,000 lines and
the build takes about 8.5 minutes.

Listed miss
===========

The top bench's ``banks_behind`` run sends 4 packets of 100 pixels, one a
bank, then 9 copies that the window drops at once behind the fourth, then
72 packets. The fourth packet is sent while the later packets of its bank
wait, so the copies' words come back only with the next send of the bank.
Release 2.3's pool and the repaired pool both cut 9 packets with OVERFLOW at
64 to 72 held::

   ERROR [1366.251 us] record link 0 stream 0 seq 776 length 100 status 10 ... packet 948 ... expected full status 00/ff
   BENCH FAIL banks_behind: 19 errors, the first is printed above

The version with a kept run of released slots passed it. The run stays out
of the sign-off command's bench runs, and ``make bench-misses``, which CI
runs, fails once it passes, so that this record and LB-13 are brought up
to date. The target failed as it should with that version's pool.

Layout
======

The netlist of commit d6c1ca1 placed with the reset port left without the
buffer that timing-driven placement had put on it in every earlier layout,
and the reset tree stopped with ``no driver on core_rst_n``. The tree script
now gives such a port its buffer first (commit 5eddadb), and a netlist
whose reset net placement buffers is laid out as before.

.. list-table:: Cost in the partition
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3
     - Commit d6c1ca1
   * - Flip-flops
     - 4,655
     - 4,784
   * - Logic cells (synthesis)
     - 16,406
     - 17,160
   * - Synthesized cell area, fill of the held outline
     - 357,293 um², 64.9%
     - 368,596 um², 67.0%
   * - Core scan chains
     - 1,434 to 1,435
     - 1,477 to 1,478
   * - Setup and hold slack, slow and fast (sign-off ``slack``)
     - +0.269 ns, +0.109 ns
     - +0.253 ns, +0.080 ns

The synthesized netlist now fills 67.0% of the held outline, above the
floorplan check's bound of 66%, which stays open in ``signoff/pending``
with the longer chains.
