=====
ECO 1
=====

ECO 1 makes revision 2 of the block: every RC counter is cleared by its read
as well as by a write, and ID reads 0x504C4602 (Interface, section
Revisions). It is taken on the layouts of release 1.1 (commit f21299c),
which ``make`` rebuilds unchanged: the frozen final DEF of both levels,
rebuilt with the ECO stage's new script, was byte-for-byte that of the
release.
The figures below come from ``make eco THREADS=8`` and from whole sign-off
runs of ``signoff/eco/plf_link.toml`` and ``signoff/eco/plf_top.toml`` with
``--record`` at commit 29a6c32 (8 threads).

The patch
=========

``eco/01_clear_on_read.patch`` changes two lines of logic. In the partition
(``link_status``) a counter clears on any access to its address, at the
edge that loads its read data. In the register block (``reg_block``)
RECORDS and COPIES clear at the starting edge of any top access to their
address, which also loads ``reg_rdata``, and ID changes from 0x504C4601 to
0x504C4602. ``02_partition_bench.patch`` and ``03_top_bench.patch`` carry
the testbench cases (testbench notes, section Revision 2 counters).

Synthesis of the patched RTL gives 19,472 logic cells in the partition
(19,531 frozen) and 26,936 at the top (27,034). The netlist take changes 5
nets of the partition and adds one gate, and changes 13 nets of the top and
adds six: two tie cells and four gates of the ID read, whose bits 0 and 1
change, and of the clears.

What the ECO stage changed
==========================

From ``7_eco_changes.rpt`` of each level::

   ECO of plf_link on 8_final.odb with build/eco/plf_link/eco_netlist.v
   0 resized, 2 inserted, 0 removed, 0 moved cells, 6 nets routed again, 0 markers, 0 antenna faults

   ECO of plf_top on 8_final.odb with build/eco/plf_top/eco_netlist.v
   9 resized, 12 inserted, 0 removed, 6 moved cells, 52 nets routed again, 0 markers, 0 antenna faults
   inserted  eco31987    sg13g2_nor2_1   at 135.84 287.28
   inserted  eco31988    sg13g2_nand2_1  at 83.04 90.72
   moved     _34760_
   moved     rebuffer2017
   moved     remap18959

The partition needed only a slew repair, and its timing did not move. At the
top the ID read's path from ``u_regs.state[0]`` to ``u_regs.reg_rdata[1]``
gained two gates behind ``_24280_``. The frozen path had 0.056 ns of setup
slack, so the stage's setup repair ran for three rounds, sizing nine cells
on it and buffering a long wire.

The sign-off command's ``frozen`` check counts the changes against the
release layouts. Ports, pins, pin order, outline and the clock tree are
unchanged at both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure (sign-off ``frozen``)
     - plf_link
     - plf_top
     - Target
   * - Cells added
     - 2
     - 11
     - at most 10 and 30
   * - Cells removed
     - 0
     - 0
     - 0
   * - Cells resized
     - 0
     - 9
     - at most 10 and 30
   * - Cells moved
     - 0
     - 9
     - 0
   * - Nets routed again
     - 6
     - 1,682
     - recorded

The command counts 9 cells moved at the top where the stage counts 6, and
1,682 nets with changed wiring where the stage routed 52 again. The stage
lists a resized cell as resized even where it was legalized a few sites
away, and the router reroutes neighbours of the changed nets to clear its
markers.

What failed on the way
======================

The stage first took the new netlist with the new cells where the take left
them, and the top missed setup by 3.477 ns on the ID read::

   0.16    2.52   10.91 v _24280_/Y (sg13g2_nand4_1)
   ...
   0.04    0.57   13.87 ^ eco31987/Y (sg13g2_nor2_1)
   0.08    0.91   14.78 v eco31988/Y (sg13g2_nand2_1)
                  -4.53   slack (VIOLATED)

The new gates stood 400 um east of their register. The strip's west end,
where the register block's read registers stand, holds four fill cells in
450 x 320 um, so every legal site near them is taken, and each attempt
below found the same cause.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Placement of the new cells
     - Top setup after the stage
     - What happened
   * - Where the take left them
     - -3.477 ns
     - Repair could not recover the long wires
   * - Mean of their nets' places, then legalized
     - -4.535 ns
     - Legalized 400 um away again; the repair's buffers pushed 83 kept
       cells aside by up to 5 um
   * - Median of their nets' pins, kept cells locked through the repair
     - stopped
     - Locked cells that the repair resized overlapped their neighbours,
       and routing left 1,259 markers and 65 antenna faults
   * - Median, a kept cell giving its site (first try)
     - -2.032 ns
     - The orientation was set after the place, so the gates stood one row
       off and no kept cell moved; legalization sent the gates away again
   * - Median, a kept cell with over 1.5 ns of slack giving its site
     - +0.055 ns
     - Four kept cells of the top and one of the partition gave their
       sites, the last where a free site lay 30 um away
   * - The same, only where a gate lands more than 50 um away
     - +0.032 ns
     - The partition moves no cell; three kept cells of the top give their
       sites and go up to 608 um away

The last row is the stage as committed (``flow/eco_take.tcl``). The target
of no kept cell moving is therefore missed at the top (``signoff/pending``).
The three cells that gave their sites had more than 1.5 ns of setup slack
and kept positive slack after their move.

Sign-off before and after
=========================

Before is release 1.1 (run record Release 1.1). The partition's coverage
after includes the top bench, which a run without the release bars counts.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - plf_link, 1.1
     - plf_link, ECO
     - plf_top, 1.1
     - plf_top, ECO
   * - Verdict
     - PASS
     - PASS, 30 checks
     - PASS
     - FAIL on mutants, goals open
   * - Setup slack (ns)
     - +0.613
     - +0.613
     - +0.110
     - +0.064
   * - Hold slack (ns)
     - +0.110
     - +0.110
     - +0.100
     - +0.102
   * - Power (mW)
     - 34.51
     - 34.51
     - 184.37
     - 184.48
   * - Static IR drop
     - 0.065%
     - 0.065%
     - 0.321%
     - 0.321%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean
   * - Coverage, lines / branches
     - 98.9 / 97.9%
     - 99.8 / 99.4%
     - 99.8 / 99.5%
     - 99.8 / 99.5%
   * - Mutants, all / control
     - 28 / 16
     - 28 / 16
     - 26 / 17
     - 25 / 17
   * - Bench cycles, workload
     - 15,998
     - 16,151
     - 13,136
     - 14,165
   * - Synthesized cells (sign-off count)
     - 20,659
     - 20,505
     - 28,945
     - 29,050

Flat timing of the ECO hierarchy (``make flat-timing FINAL=build/eco``)
gives func setup +0.032 ns at the slow corner (+0.048 ns on the release
layouts) and hold +0.085 ns at the fast corner.

The top's mutant draw moved with the patched text of the partition's clear
mapping. Its new survivor holds the address compare of partition 3's
REPLAYS_4 at 1, so any access to that partition clears that counter.
REPLAYS_4 never counts, because only video packets can be replays, so no
testbench can see the change, and the command's proof cannot show it, since
the status word comes from the descriptor SRAM. The draw catches 25 of 30
against a bar of 26, which stays open in ``signoff/pending``. The other
survivors are those of release 1.1.

Not done
========

* The sign-off's ``rebuilt`` and ``faults`` checks have nothing to judge in
  either ECO configuration, as in the frozen ones.
* The evicted cells' new places were not optimized beyond legalization.
