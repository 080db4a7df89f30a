==========================
Slot sizes and releases
==========================

Release 2.4's pool had two faults in its new counts that release 2.5
repairs, and one that it keeps. A packet that found no room took a 2-word
slot, but its read-back counted the slot at its header's length when the
packet was then cut short or was a replay, so later slots were placed over
unread records (design review LB-14). A last credit and a discard of one
bank in one cycle lowered the count of held records by one, so the count
stayed one too high (LB-15). Slots let go behind an older packet while two
or more younger packets of the bank are held still come back only as the
next of those is sent (LB-13). The figures below come from the new cases of
the ``banks`` runs, in the four-state simulator with seed 1, on release
2.4's pool and on the pool of commit 03dddb2, and from layouts with 8
threads.

Cause and fix
=============

The read-back tells the pool where each slot ends, and it worked that out
from the record's status and length. A slot counted 2 words only for
HDR_ERR, OVERFLOW or more than 510 payload words. A packet that found no
room had OVERFLOW in its status until it was cut short or found to be a
replay, and then TRUNC or REPLAY stood alone. The read-back took the slot to
run over the header's payload words and set the bank's front past unread
slots. The pool's assertion stopped the run at the next read-back::

   bank 0: slot read back at word 254, but the slot before ended at word 42

The drain now learns from the placement whether the slot carries payload
words. A TRUNC or REPLAY record whose slot has none carries OVERFLOW in the
bank's copy of word 1, the read-back counts that slot as 2 words, and it
clears the mark before the descriptor leaves the partition. TRUNC and
REPLAY are always set alone, so the mark never meets a real OVERFLOW. The
drain gains two flip-flops.

The pool lowered its count when a send ended or a discard came, by one for
either. A last credit and a discard of the same bank in one cycle, which
the Interface chapter allows, counted as one release, and while the count
stayed high the first held word moved only as sends ended, as in release
2.3. It now counts both, and it moves the first held word to the newest
record only if neither of the two names that record.

Cases
=====

.. list-table:: New cases on release 2.4's pool and on the repaired pool
   :header-rows: 1
   :widths: 34 38 28

   * - Case
     - Release 2.4's pool
     - Repaired pool
   * - Partition ``overflow_trunc``, ``overflow_replay``, 2 banks: a
       1,200-pixel header finds no room, then ends TRUNC or is a replay,
       and 30 packets of 100 pixels follow
     - the assertion above, and a later descriptor comes out as pixel data
     - every record exact, 12 packets OVERFLOW as the bench's model decides
   * - Partition ``credit_and_discard``: a discard in the cycle of a last
       credit of its bank, then new packets held until 2 below the limit
     - packet 40 OVERFLOW at 24 earlier unsent (limit 36), at four banks
       packet 78 at 60 (limit 72)
     - all full
   * - Top ``overflow_cut_trunc``, ``overflow_cut_replay``,
       ``overflow_cut_reset``: the same at the top, the last cut by a link
       reset
     - the assertion at words 254 and 42 (254 and 233 after the reset)
     - all full
   * - Top ``copy_at_send_end_8``, ``_12``, ``_16``: a copy's discard at
       the last credit of a send of its bank
     - ``bank 3 emptied with records still held``
     - all full, and the 12-pixel round meets

Each case failed on release 2.4's pool and passes on the repaired one. The
partition's case checks at its pins that the discard and the last credit
met in exactly one cycle, and the top's ``+pool_probe`` run checks that one
of its rounds met. At four banks the held packets of the partition's case
carry 4 pixels, so that the second new packet is not yet read back when
the last send of the round ends, which would bring in LB-13.

A list of held records
======================

LB-13 needs the first word of every held record that follows a released
slot. A version of the pool kept the first words of the oldest held
records of the partition in a shared list, with each record's bank and
whether a send names it, and moved a bank's first held word to its oldest
listed record after each release. A bank whose record found the list full
kept no newer record until it held none. That version passed all six
listed misses of LB-13 (``make bench-misses`` then failed, as it must),
but with 5 entries it failed ``credit_and_discard`` at four banks and the
top's copy rounds, because it had dropped the rule that moves to the one
younger record, and the list was full when that record was read back. A
second version kept that rule beside a list of 5 entries. It passed every
bench run at both levels and at two banks, and all six listed misses.

.. list-table:: Partition layouts of the list (8 threads)
   :header-rows: 1
   :widths: 20 16 12 12 40

   * - Entries
     - Cell area
     - Flip-flops
     - Placed
     - Routed layout
   * - 8
     - 379,392 um²
     - 4,846
     - 88.5%
     - setup -0.58 ns, ECO's placement failed (no site for 2 cells)
   * - 6
     - 378,841 um²
     - 4,822
     - 88.3%
     - setup -0.08 ns, ECO's placement failed, 12 sites short in a read
       band even with neighbours free to move 10 um
   * - 5
     - 378,611 um²
     - 4,809
     - 88.2%
     - setup +0.24 ns, hold -0.10 ns at the fast corner on 78 ends
   * - 5, with the rule for one younger record
     - 382,885 um²
     - 4,855
     - 89.2%
     - setup -0.09 ns in the flow's own timing; at sign-off setup +0.010 ns
       and hold -0.004 ns on one end, a late write into bank 3
   * - The same, with the head entry's bank registered
     - 385,975 um²
     - 4,857
     - 89.8%
     - setup -0.11 ns and hold -0.01 ns before the routed ECO
   * - Release 2.5 (commit 03dddb2)
     - 369,343 um²
     - 4,786
     - 86.4%
     - setup +0.15 ns, hold +0.10 ns at sign-off

In the one list layout whose placement was measured (5 entries, without
the rule), global placement had moved the address queue's 768 flip-flops
from the north half of the spine to the south, and the pool's counters up
next to the replay filter's SRAM, where release 2.4 and 2.5 keep the queue
north and the counters south. The hold buffers of the SRAM's data pins then
found no room, as with the kept run of release 2.4.
The first 5-entry version also registered the head entry's bank for the
release of a read-back record and restructured the count of words in use,
which took its setup slack to +0.24 ns. The version with release 2.4's
rule missed hold at sign-off by 0.004 ns on one path, where the routed ECO
found no room for a hold buffer beside the bank's data pins. Registering
the head entry's bank again moved the whole placement and left it further
from closing. A fence that held the pool's 297 count registers in a band
of the spine's south half, where release 2.4's layout had them, failed
detailed placement, 4,413 sites short while other cells could share the
band and 4,815 while it kept them out. A last pass of the routed ECO that lets cells make way for hold
cells at the ends within 0.01 ns of a miss (with the full 0.1 ns margin it
added so many that 6,549 sites were short) took the partition to +0.046 ns
of setup and +0.021 ns of hold at the sign-off command's slack check. The
top's slack check then failed on the partition's minimum period, -0.078
ns: the flow's own timing, from which the partition's timing views are
written, still missed by that much on the read-back's slot end into the
pool. Computing that slot end in the pool from its front moved the
placement again, and global routing then overflowed. The version that came
closest, with its ECO pass and its bench and CI changes, is
``runs/held_records.patch``, which applies to commit 75001d3 and is not
built or tested by CI; its netlist fills 69.5% of the held outline against
release 2.5's 67.1%.

Release 2.5's layouts
=====================

Both levels were laid out anew from commit 03dddb2, with the flow of
release 2.4. The partition placed at 86.4% of its rows (86.6% at release
2.4) and routed with 0 markers. The sign-off command's slack check gave
the partition +0.151 ns of setup and +0.100 ns of hold, and the top +0.152
and +0.097 ns. The release run is in run record Release 2.5.

Not checked or not mended
=========================

* LB-13 stays. The cases ``copies_behind_older`` and
  ``markers_behind_older`` of the partition and ``banks_behind`` and
  ``banks_markers_behind`` of the top fail on release 2.5 and are listed
  misses.
* No layout of the list was carried to a whole sign-off. The one that came
  closest was checked with the sign-off command's slack check alone.
