===========
Release 2.2
===========

Release 2.2 is revision 3 of the block (ID 0x504C4603) with the line bank
pool repaired (run record Line bank repair), laid out anew at both levels
inside the outline of release 1.1. Revision 3 is in the RTL, and the ECO of
release 2.1 is neither built nor judged.

First release run
=================

On a clean checkout of 63f6e5a, ``make signoff THREADS=8 RELEASE=1`` took
48 minutes (2,856 s) and failed::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL plf_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   signoff: failed: signoff/plf_top.toml check-floorplan flat-timing

The top's DRC found 60 markers of rule M4.e, 2.9 um long each, along
``u_link3``'s west edge::

   fail 60 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (2543.40, 1763.03) in plf_top, ...

A link net ran down the channel with its edge 0.235 um from the partition.
The router keeps a narrow wire 0.21 um from the partition's blocked area,
while the deck measures from the partition's wide shapes at its edge. The
route stage now blocks a strip of 0.24 um beside each side of every
partition on the top's signal layers. The sides carry no pins.

Flat timing failed two inputs of link 1, ``lnk1_data[11]`` by 0.137 ns and
``lnk1_data[15]`` by 0.041 ns, at the slow corner, where the top's own
constraints passed the same paths by 0.78 ns::

   check: FAIL  func slow setup WNS -0.137 ns, TNS -0.178 ns, 2 endpoints under 0.000 ns
     1    0.439    1.385    0.877    6.236 ^ input5625/X (sg13g2_buf_2)
     1    0.005    0.065    1.440    7.676 ^ hold18726/X (sg13g2_dlygate4sd3_1)

The link budget counts from the mean arrival of the link clock at the port
registers. These lie inside the partitions, so with the partitions as views
the top's constraints launch the budget at the clock pin, 0.83 ns earlier
than flat timing does. The layout stages of the top now add that arrival to
the link inputs' budget. The floorplan check failed only the partition's
scan chains (1,423, 1,423 and 1,422 flip-flops against about 1,200), which
``signoff/pending`` lists.

With both changes (commits 1c5687a and 21b281e) the partition's final DEF
is byte for byte that of the first run, and the rebuilt top meets flat
timing: every link group at +0.385 ns, func setup +0.080 ns (slow) and hold
+0.078 ns (fast).

The release run
===============

On a clean checkout of eb03fb4, with an empty build folder, ``make signoff
THREADS=8 RELEASE=1`` took 52 minutes (3,121 s), beside a CI run of the same
commit for its first 34 minutes::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: failed: check-floorplan

The floorplan check failed only the partition's three ``core_clk`` chains
(1,423, 1,423 and 1,422 flip-flops), the row of ``signoff/pending``. Every
other own check passed: clock report, flat timing, scan shift, four-state
reset, idle power and test enable. The final DEFs of both levels equal those
of the layouts that the figures were recorded from, and the record check
found every figure within 2% of ``runs/signoff.csv``. The top's mutant draw
caught 26 of 30 with 4 proved equivalent: the command's proof that the
replay filter's ``read_addr`` without reset changes nothing did not end, as
in earlier runs with 8 threads, and a draw with 6 threads proved it (27 of
30). The CI run passed 38 steps and failed none in 2,032 s.

.. list-table:: Figures against release 2.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1
     - Release 2.2
     - Check
   * - Partition flip-flops, logic cells
     - 4,225, 15,238
     - 4,619, 16,182
     - synthesis
   * - Partition power at the workload
     - 20.574 mW
     - 21.566 mW
     - sign-off ``power``
   * - Top power with its partitions
     - 106.240 mW
     - 110.929 mW
     - sign-off ``power``
   * - Partition setup, hold
     - +0.536, +0.116 ns
     - +0.581, +0.095 ns
     - sign-off ``slack``
   * - Top setup, hold
     - +0.134, +0.094 ns
     - +0.153, +0.080 ns
     - sign-off ``slack``
   * - Flat timing, func setup (slow), hold (fast)
     - +0.099, +0.063 ns
     - +0.080, +0.078 ns
     - ``make flat-timing``
   * - Partition wire length, vias
     - 1,432,847 um, 182,007
     - 1,447,850 um, 189,187
     - sign-off ``routing``
   * - Top wire length, vias
     - 3,532,458 um, 338,643
     - 3,697,136 um, 328,483
     - sign-off ``routing``
   * - Insertion delay, skew across core_clk (slow)
     - 3.754 ns, 0.424 ns
     - 3.728 ns, 0.341 ns
     - ``make clock-report``
   * - Regional mean latencies, spread (slow)
     - 0.181 ns
     - 0.217 ns
     - ``make clock-report``
   * - Static IR drop, top VDD and VSS
     - 0.291%, 0.253%
     - 0.217%, 0.213%
     - sign-off ``ir``
   * - Idle against workload
     - 8.184 / 76.299 mW, 10.73%
     - 5.331 / 80.722 mW, 6.60%
     - ``make idle-power``
   * - Partition coverage, lines and branches
     - 99.0%, 98.1%
     - 99.0%, 98.2%
     - sign-off ``coverage``
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - partition 27, 16; top 27, 18
     - partition 27, 16; top 26, 17
     - sign-off ``mutants``
   * - Partition core scan chains
     - 1,291 or 1,292 flip-flops
     - 1,422 or 1,423 flip-flops (open)
     - floorplan check
   * - Spare gates used
     - partition 35 of 468, top 9 of 767
     - none
     - floorplan check

The idle power fell from 8.184 to 5.331 mW against a workload that rose
from 76.299 to 80.722 mW. The cause of the fall was not traced.
