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
