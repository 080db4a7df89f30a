=============================
Sign-off of the first layouts
=============================

Each level's layout was judged by a whole run of the sign-off command, the
partition first. The partition was run twice: on the first routed layout,
and on the layout of commit 5f37f2d, which ``make pd-link`` rebuilds byte for
byte. Its second run was written to ``runs/signoff.csv`` with ``--record``.

Partition
=========

The first run (27 minutes on 4 threads) failed on the two faults that the
first route left, and on the missing record:

.. code-block:: text

   FAIL  electrical  port_buffers: 380 ports meet logic with no buffer or pad between
   FAIL  slack       setup/func/slow_1p08V_125C: -0.059554 ns, time_base[1] to
                     u_decoder.word_time[25]$_DFFE_PP_/D; 2 of 8171 endpoints miss
   ERROR record      runs/signoff.csv has no row for plf_link
   SIGNOFF FAIL plf_link (not signed off): 25 passed; failed: slack, electrical, record; open: mutants

The fixes are in the run record First route of both levels. The second run
(23 minutes on 6 threads) passed every check but the mutant score, which
stands in ``signoff/pending``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF OPEN plf_link (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First layout
     - Commit 5f37f2d
   * - Setup slack, worst of both modes and three corners
     - -0.060 ns
     - +0.092 ns (func, slow)
   * - Hold slack
     - +0.026 ns
     - +0.092 ns (shift, fast)
   * - Placed cells, cell area
     - not read
     - 22,165, 417,078 um²
   * - Wire length
     - 1,531,100 um
     - 1,406,433 um
   * - Power, workload window
     - 31.49 mW
     - 30.86 mW (macros 1.81 mW)
   * - Static IR drop, VDD and VSS
     - within 1.5%
     - 0.098% and 0.055%
   * - DRC violations
     - 0
     - 0

The IR drop is that of the partition alone, fed at its 48 TopMetal1 pin
shapes of each supply. The DRC run did not check density, and the SRAMs are
black boxes to DRC and LVS (the PDK's own cells).

Top
===

The top's whole run was started on the layout of commit 5f37f2d with the
partition of the second run above. It passed lock, design, size, structure
and placement, and then stayed for over two hours in one step of the DRC
and LVS checks that collects the shapes of the merged GDS into KLayout
regions, in the sign-off's own process, while the other checks waited behind
it. A run of the top with only the DRC, LVS, macro, routing and antenna
checks stopped in the same step. Both runs were ended by hand, so the top's
DRC and LVS are not judged and its figures were not recorded
(``signoff/pending``, row ``signoff/plf_top/whole_run``, since removed). The
router's own check finds no marker on the top, and the partition's DRC and
LVS pass. The step was slow because the GDS held every cell that two of its
cell files share twice; with the merge corrected, the top's whole run ends
in 21 minutes with DRC and LVS clean (Whole sign-off on the merged GDS).

A run of the top limited to the timing, electrical, clock, power, IR, gate
simulation, equivalence, bench and coverage checks (5 minutes on 8 threads)
gave:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   OPEN  levels       0 of 1 items passed
           fail plf_link: build/signoff/plf_link/report.json says OPEN [open: listed at the block's level]

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Top, commit 5f37f2d
   * - Setup slack, func, slow
     - +0.537 ns
   * - Hold slack, func, fast
     - +0.109 ns
   * - Shift mode, setup and hold
     - +2.463 ns (slow), +0.109 ns (fast)
   * - Port register skew, core_clk, slow
     - 0.096 ns of 0.5 ns, 291 port registers
   * - Power, workload window, partitions and SRAMs included
     - 161.8 mW (macros 123.9 mW)
   * - Static IR drop, VDD and VSS
     - 0.080% and 0.065%

The top's timing uses the partitions' routed Liberty views, so its slack
leaves out paths inside the partitions. Flat timing of the whole hierarchy
(``make flat-timing``) gave +0.396 ns setup at the slow corner and +0.098 ns
hold at the fast corner on the same layouts. The placement, macro, grid,
routing, antenna, structure and crossing checks of the top pass in CI on the
same layout.
