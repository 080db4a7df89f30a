===========
Release 2.4
===========

Release 2.4 is revision 3 of the block (ID 0x504C4603) with the line bank
pool's words given back once no older slot of their bank is in use (run
record Words of records without payload). Both levels are laid out anew
inside the outline of release 1.1, with the same ports, pins and pin order.

First release run
=================

On a clean checkout of 2766f3a, with an empty build folder and an empty
HOME, ``make signoff THREADS=8 RELEASE=1`` took 69 minutes (4,153 s)::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL plf_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   signoff: failed: signoff/plf_top.toml check-floorplan

The top's mutant draw caught 24 of 30 against the bar of 26, with 4 proved
equivalent. The repair put new lines of the pool into the draw, and three
of its mutants survived the top bench: the send rule of the newest held
record inverted in link 0, an added 512 in the words in use of link 2,
whose banks never fill in the top bench, and a stuck bit of the newest
record's first word in link 3's reset branch, which the newest record's
valid flag makes harmless. The old survivors stayed (the replay filter's
``read_addr`` without reset, whose proof does not end at 8 threads, and two
terms of the top's clock demand). Every other check of both levels passed,
and the record check found every figure within its bound. The floorplan
check failed only on the partition's netlist fill, placed fill and chains,
the three rows of ``signoff/pending``, and every other own check passed.

.. list-table:: Figures against release 2.3 (first release run, 8 threads)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.3
     - Release 2.4
     - Check
   * - Partition flip-flops, logic cells
     - 4,655, 16,406
     - 4,784, 17,160
     - synthesis
   * - Partition power at the workload
     - 21.762 mW
     - 22.297 mW
     - sign-off ``power``
   * - Top power with its partitions
     - 111.175 mW
     - 112.941 mW
     - sign-off ``power``
   * - Partition setup, hold
     - +0.269, +0.109 ns
     - +0.253, +0.080 ns
     - sign-off ``slack``
   * - Top setup, hold
     - +0.179, +0.098 ns
     - +0.098, +0.095 ns
     - sign-off ``slack``
   * - Flat timing, func setup (slow), hold (fast)
     - +0.102, +0.101 ns
     - +0.044, +0.021 ns
     - ``make flat-timing``
   * - Partition wire length
     - 1,515,310 um
     - 1,669,110 um
     - sign-off ``routing``
   * - Top wire length
     - 3,629,714 um
     - 3,388,800 um
     - sign-off ``routing``
   * - Insertion delay, skew across core_clk (slow)
     - 3.670 ns, 0.354 ns
     - 3.599 ns, 0.412 ns
     - ``make clock-report``
   * - Regional mean latencies, spread (slow)
     - 0.164 ns
     - 0.117 ns
     - ``make clock-report``
   * - Static IR drop, top VDD and VSS
     - 0.202%, 0.234%
     - 0.177%, 0.245%
     - sign-off ``ir``
   * - Idle against workload
     - 8.851 / 80.569 mW, 10.99%
     - 8.117 / 81.448 mW, 9.97%
     - ``make idle-power``
   * - Coverage, lines and branches
     - partition 99.0%, 98.2%; top 99.8%, 99.5%
     - partition 99.1%, 98.3%; top 99.8%, 99.5%
     - sign-off ``coverage``
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - partition 27, 16; top 26, 17
     - partition 26, 16; top 24, 16
     - sign-off ``mutants``
   * - Partition core scan chains
     - 1,434 or 1,435 flip-flops
     - 1,477 or 1,478 flip-flops (open)
     - floorplan check
   * - Partition netlist fill, placed fill
     - 64.9%, 83.7%
     - 66.9%, 86.6% (open)
     - floorplan check

The release run
===============

The top bench's ``banks`` run gained two cases for the two mutants that a
test can reach (commit 051edde): a 100-pixel burst on link 2 held back
behind lines on the other links with the recorder stalled, and 6 markers of
link 0 between two packets of one bank, of which the window sends the first
and keeps the second back while 71 later packets arrive. Each failed with
its mutant built into a scratch copy of the pool for that one link and
passed on the RTL, and the top's figures were recorded again (commit
97ad3b1). On a clean checkout of 97ad3b1, with an empty build folder and an
empty HOME, ``make signoff THREADS=8 RELEASE=1`` took 66 minutes
(3,936 s)::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: failed: check-floorplan

The top's draw caught 26 of 30 (4 equivalent) and 16 of 20 control, the
partition's 26 of 30 and 16 of 20, and coverage was 99.8% and 99.5% at the
top and 99.1% and 98.3% in the partition. The floorplan check failed only
on the three rows of ``signoff/pending``, and every other own check passed.
The final DEFs of both levels equal byte for byte those of the layouts that
the figures were recorded from, so the figures of the first release run's
table above hold for this one. A CI run on a clean checkout of 97ad3b1,
with an empty HOME, passed 40 steps and failed none in 3,035 s,
``bench-misses`` among them.

The partition's draw now holds a survivor in the new code: a stuck bit of
the payload words that the read-back gives a slot, which shifts the front
by 8 words for some lengths. The pool's assertion that each slot read back
starts where the one before it ended catches it in every bench run, but
mutant runs have the assertions off, and no bench case fills a bank to
within those words. No test was added for it.
