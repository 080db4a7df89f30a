===========
Release 2.5
===========

Release 2.5 is revision 3 of the block (ID 0x504C4603) with two counts of
the line bank pool repaired: a slot keeps the size with which it was
placed, and a last credit and a discard of one bank in one cycle let two
records go (run record Slot sizes and releases). Both levels are laid out
anew inside the outline of release 1.1, with the same ports, pins and pin
order. Slots let go behind an older packet while two or more younger
packets of the bank are held still keep their words until the next of
those is sent (design review LB-13).

The release run
===============

On a clean checkout of ffb1c55, with an empty build folder and an empty
HOME, ``make signoff THREADS=8 RELEASE=1`` took 54 minutes (3,265 s)::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: failed: check-floorplan

The floorplan check failed only on the partition's netlist fill, placed
fill and chains, the three rows of ``signoff/pending``, and every other own
check passed. The record check found every figure within its bound (19 of
19 in the partition, 127 of 127 at the top). The final DEFs of both levels
equal byte for byte those of the layouts that the figures were recorded
from. A CI run on a clean checkout of ffb1c55, with an empty HOME, passed
40 steps and failed none in 2,977 s, ``bench-misses`` among them.

.. list-table:: Figures against release 2.4 (release runs, 8 threads)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.4
     - Release 2.5
     - Check
   * - Partition flip-flops, logic cells
     - 4,784, 17,160
     - 4,786, 17,188
     - synthesis
   * - Partition power at the workload
     - 22.297 mW
     - 22.942 mW
     - sign-off ``power``
   * - Top power with its partitions
     - 112.941 mW
     - 116.440 mW
     - sign-off ``power``
   * - Partition setup, hold
     - +0.253, +0.080 ns
     - +0.151, +0.100 ns
     - sign-off ``slack``
   * - Top setup, hold
     - +0.098, +0.095 ns
     - +0.152, +0.097 ns
     - sign-off ``slack``
   * - Flat timing, func setup (slow), hold (fast)
     - +0.044, +0.021 ns
     - +0.077, +0.001 ns
     - ``make flat-timing``
   * - Partition wire length
     - 1,669,110 um
     - 1,668,733 um
     - sign-off ``routing``
   * - Top wire length
     - 3,388,800 um
     - 3,591,196 um
     - sign-off ``routing``
   * - Insertion delay, skew across core_clk (slow)
     - 3.599 ns, 0.412 ns
     - 3.715 ns, 0.371 ns
     - ``make clock-report``
   * - Regional mean latencies, spread (slow)
     - 0.117 ns
     - 0.090 ns
     - ``make clock-report``
   * - Static IR drop, top VDD and VSS
     - 0.177%, 0.245%
     - 0.214%, 0.226%
     - sign-off ``ir``
   * - Idle against workload
     - 8.117 / 81.448 mW, 9.97%
     - 9.903 / 84.980 mW, 11.65%
     - ``make idle-power``
   * - Coverage, lines and branches
     - partition 99.1%, 98.3%; top 99.8%, 99.5%
     - partition 99.1%, 98.3%; top 99.8%, 99.5%
     - sign-off ``coverage``
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - partition 26, 16; top 26, 16
     - partition 26, 16; top 26, 16
     - sign-off ``mutants``
   * - Partition core scan chains
     - 1,477 or 1,478 flip-flops
     - 1,478 or 1,479 flip-flops (open)
     - floorplan check
   * - Partition netlist fill, placed fill
     - 66.9%, 86.6%
     - 67.1%, 86.4% (open)
     - floorplan check

The flat hold slack at the fast corner fell to +0.001 ns, on the path from
the top's reset stage of region 3 to a read data register of link 3's
pool. The partition's power rose by 0.645 mW and the top's own by 0.920 mW,
and the idle power by 1.786 mW, with the new layouts; the causes were not
traced. Both power figures stay under their goals (26.0 and 138.0 mW) and
the idle ratio under its limit of 15%.

Mutants
=======

Each level's draw sits at its bar. In the partition the survivors are a
stuck bit of a status counter, a term of the replay filter's forwarding, a
bit of the payload words at read-back (as at release 2.4), and the drain's
``ended`` stuck at 1. Among the control mutants, the crossing FIFO's read
pointer and the control lane's ``mine`` without reset, the decoder's
``flushing`` stuck at 0 where it loads the sequence number, and the
placement's answer that a slot carries payload stuck at 1 for a whole slot
without payload words survive. That last one changes only slots of header
errors and packets without pixels, whose slots end at the same word either
way, and a bad header that is then cut is logged as HDR_ERR, not TRUNC, so
no case on the partition's outputs was found that it changes.

At the top the survivors are the two terms of the clock demand of release
2.4, the newest record's bit in link 3's reset branch (harmless, since its
valid flag clears with it), and a new one: in link 3's pool, the term that
keeps the first held word from moving to the newest record when that record
is discarded, stuck at 0 for bank 0. It would move the first held word past
an older record that is still held, but the top bench never discards the
newest record of link 3's bank 0 while one older record of it is held. No
test was added for it. Among the control mutants, the decoder's ``word``
and the drain's ``credit_in`` without reset, the send term that clears the
newest record's flag in link 2's pool stuck at 0 for bank 3, and an
inverted bank compare of the late descriptor words in link 3's pool
survive.
