=================================
Fine-grain gates in the top clock
=================================

Release 2.0 puts fine-grain clock gates (``sg13g2_slgcp_1``) below the
regional gates. Each partition has 641 inferred gates in front of 2,744 of
its 3,879 ``core_clk`` sinks, and the top has 38 gates from the RTL in
front of 3,520 of its 5,775. The trunk script and the clock report treated
such a gate as the end of the clock.

Cause
-----

The trunk script found each region's sinks by following buffers and
inverters, so a fine-grain gate counted as one sink at its clock pin. On
the routed partition the gates see the clock 0.310 ns before their
registers at the slow corner (0.947 ns against 1.257 ns from the partition
pin), and a mean taken at the gates reads 1.157 ns instead of 1.263 ns.
At the top the 38 gates see it 1.07 ns before their registers (2.435 ns
against 3.503 ns).

The walk that puts ``core_clk`` nets on the double-width rule followed
every clock gate, so each net behind a fine-grain gate would have taken
the rule.

Given nets, the tree builder leaves the nets behind clock gates as they
are, and the trunk script gives it the top's gated net and the ungated net.
The partition's placement shows what each way of building gives (slow
corner, placement estimate):

.. list-table:: Tree builder behind the partition's gates
   :header-rows: 1
   :widths: 46 22 14 18

   * - Trees built on
     - Register latency
     - Skew
     - Worst clock slew
   * - the clock's source (the partition's own flow)
     - 1.073 to 1.309 ns
     - 0.236 ns
     - 108 ps
   * - the regional net alone
     - 1.108 to 1.308 ns
     - 0.201 ns
     - 594 ps
   * - the regional net and the gates' nets in one call
     - 0.810 to 1.447 ns
     - 0.637 ns
     - 125 ps
   * - the gates' nets first, then the regional net
     - 1.217 to 1.452 ns
     - 0.235 ns
     - 84 ps

The clock report took the ``core_clk`` sinks from the timer's register list
for that clock, so a register that the clock never reached was left out
without a word, and each SRAM clock pin was counted twice.

Fix
---

The trunk script takes a region's mean at the registers and SRAMs through
every clock gate other than the five regional ones, and stops on a sink
without a clock arrival. It builds the trees behind the fine-grain gates on
the top's gated and ungated nets before the regional trees, which then
balance against them (the last way in the table). The wide rule passes the
five regional gates and stops at every other clock gate. The script reports
the sinks behind gates and the gates where the rule stops.

The clock report follows each clock from its source through buffers,
inverters, clock gates and partition pins. Every register and SRAM clock
pin must be reached by exactly its one clock and have an arrival, or the
report fails it as untraced. The registers behind fine-grain gates get
their own count, insertion and skew against the same limits.
``make clock-report-bad`` fails a register behind a gate of ``u_link0``
that is moved onto the gate's enable net ("1 of 22695 register and SRAM
clock pins untraced").

Results
-------

The top of revision 2 without fine-grain gates (sources of b994759) was
built twice through the final stage, with the trunk script before and
after the change to its walks. The two came out the same to the last byte
(clock tree, routed and final DEF, final netlist), with 1,477 nets on the
wide rule in both. The top with its 38 gates (sources of d46fe4b) was also
built twice, with the trunk script of d46fe4b, which already walked through
the gates of the top's gated net, and with the additions of this change.
These two came out the same too.

.. list-table:: Trunk script, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without fine-grain gates
     - With the top's 38 gates
   * - Sinks behind fine-grain gates, top region
     - none
     - 3,520 of 5,375, behind 38 gates
   * - Means before balancing, partitions
     - 3.159, 3.160, 3.213, 3.226 ns
     - 3.104, 3.096, 3.150, 3.153 ns
   * - Before balancing, top and ungated
     - 2.808, 2.427 ns
     - 3.841, 3.031 ns
   * - After balancing, partitions
     - 3.048, 3.044, 2.990, 3.011 ns
     - 3.575, 3.665, 3.644, 3.635 ns
   * - After balancing, top and ungated
     - 3.054, 3.028 ns
     - 3.621, 3.614 ns
   * - Delay buffers, spread of the means
     - 15, 0.064 ns
     - 31, 0.090 ns
   * - Nets on the wide rule
     - 1,477
     - 501, stopped at 38 gates
   * - Strip above routing capacity at global route
     - 9.1% of the die
     - 5.2% of the die

The top's figures include the script's allowance for routing of its own
trees, 0.06 ns without gates and 0.40 ns with them.

.. list-table:: Clock report on the top with its 38 gates
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slow
     - Fast
   * - Partition alone, insertion and skew
     - 1.284, 0.238 ns
     - 0.587, 0.093 ns
   * - Partition alone, 2,744 registers behind 641 gates, insertion and skew
     - 1.268, 0.123 ns
     - 0.579, 0.062 ns
   * - ``core_clk`` insertion, top with its partitions
     - 3.770 ns
     - 1.671 ns
   * - Skew across ``core_clk``, 21,291 sinks
     - 0.410 ns
     - 0.232 ns
   * - Skew in each partition, in the top's own region
     - 0.238, 0.311 ns
     - 0.093, 0.211 ns
   * - Top's 3,520 registers behind 38 gates, insertion and skew
     - 3.654, 0.257 ns
     - 1.650, 0.155 ns
   * - Partitions' registers behind gates at the top, insertion and skew
     - 3.645 to 3.754, 0.123 ns
     - 1.620 to 1.663, 0.062 ns
   * - Regional means: partitions, top gated, top ungated
     - 3.581 to 3.690, 3.515, 3.541 ns
     - 1.598 to 1.641, 1.549, 1.529 ns
   * - Spread of the regional means
     - 0.176 ns
     - 0.113 ns
   * - Trunk arrival spread at the five gates
     - 0.024 ns
     - 0.006 ns
   * - Link clock insertion
     - 0.462 ns
     - 0.204 ns
   * - Clock pins untraced
     - 0 of 22,695
     - 0 of 22,695

Every check of the report passes at both levels and corners.

Open
----

The regional means spread 0.176 ns at the slow corner, where the trunk
script expected 0.090 ns. The partitions' means match its estimate within
0.03 ns, but the top's own trees came out 0.29 ns (gated) and 0.33 ns
(ungated) later than their placement estimate, against the 0.40 ns that
the script allows, so the top now runs about 0.1 ns early. Skew across ``core_clk`` stays at 0.410 ns
against its 0.8 ns limit.

Sign-off, flat timing and idle power were not run on these layouts.
