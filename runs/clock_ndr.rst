==========================
Wide rule on the top clock
==========================

The trunk of ``core_clk`` and the top's own trees were routed with the
router's default widths. Only the upper levels of the tree that the tree
builder makes got its own rule, which doubles the spacing and keeps the
width. The trunk script now puts every ``core_clk`` net of the top, from the
port through the trunk, the branches, the gate drivers, the regional gates
and the top's gated and ungated trees down to the leaves, on a rule of
double width and double spacing (``clock_double``). It follows the nets
through buffers, inverters and clock gates and stops at registers, SRAMs and
partition pins, and it found 697 nets.

The run took the top from its placed database (layouts of commit 6ba9793)
through the clock trees, routing and the final stage with the rule, and
compared the clock report and the final stage's timing with the same stages
without it.

.. list-table:: Effect of the wide rule, slow corner unless stated
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Without (6ba9793)
     - With ``clock_double``
   * - ``core_clk`` insertion delay
     - 2.782 ns
     - 2.736 ns
   * - Trunk arrival at the five gates
     - 1.331 to 1.370 ns, spread 0.039 ns
     - 1.277 to 1.314 ns, spread 0.037 ns
   * - Trunk arrival spread, fast corner
     - 0.018 ns
     - 0.015 ns
   * - Skew across ``core_clk``
     - 0.293 ns
     - 0.296 ns
   * - Top's wire length after detailed routing
     - 3,860,876 um
     - 3,906,063 um (+1.2%)
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup slack, func slow and shift slow
     - +0.490 ns, +2.512 ns
     - +0.334 ns, +0.576 ns
   * - Hold slack, func fast
     - +0.111 ns
     - +0.113 ns

The wider wire takes about 0.05 ns off the trunk at the slow corner and
leaves its balance as it was, because every branch got the same rule. The
lower setup slacks are not clock paths. In func the worst path runs from the
formatter's pair-bus register to its arrival register (``pair_data`` to
``arrive_data``, 1.16 ns more on a long wire behind a ``buf_1``), and in
shift it is a ``gate_wake`` crossing into the wake synchronizers, bounded by
a maximum delay. Both routes moved with the wider clock wires beside them,
and both stay positive. Sign-off's extraction decides the final figures.
