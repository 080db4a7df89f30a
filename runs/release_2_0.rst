===========
Release 2.0
===========

Release 2.0 is revision 2 of the block laid out anew with fine-grain clock
gates and spare gates inside the outline of release 1.1 (run record Power
recovery). The release commit is 38dee97, tagged ``v2.0``. It is signed
off at both levels with the release bars, and every own check passed.

The release run
===============

On a clean checkout of 38dee97, with an empty build folder, ``make signoff
THREADS=8 RELEASE=1`` synthesized and laid out both levels, ran the sign-off
command with the release bars on both configurations (``eco/`` holds no
patch, so no ECO configuration is judged) and ran the own checks on the
final layouts. It took 52 minutes (3,109 s), beside a CI run of the same
tree for part of the time::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: every level and every own check passed

``signoff/pending`` is empty. The final DEF of each level equals, byte for
byte, the one that the whole sign-off runs of run record Power recovery
judged, and the record check found every figure within 2% of
``runs/signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``plf_link``
     - ``plf_top``
   * - Power, workload, typical corner
     - 20.571 mW (goal 26.0)
     - 106.229 mW with the partitions (goal 138.0)
   * - Setup, hold, both modes, every corner
     - +0.537, +0.116 ns
     - +0.134, +0.094 ns
   * - Static IR drop, worst rail
     - 0.053%
     - 0.291%
   * - Coverage, lines and branches
     - 98.9%, 97.9%
     - 99.8%, 99.5%
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - Logic cells, buffers and ties aside
     - 15,238
     - 19,354

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan
     - partition 39 passed, top 47 passed; placed cells fill 77.7% and
       66.0% of the rows; spares within 100 um of every row point
   * - Clock report
     - insertion 3.754 ns (slow), 1.660 ns (fast); skew across core_clk
       0.424 / 0.245 ns; trunk spread 0.084 / 0.047 ns; regional means
       spread 0.181 / 0.135 ns (plan budget 0.1 ns, not a check limit)
   * - Flat timing
     - func setup +0.099 ns (slow), hold +0.063 ns (fast); shift +1.248 /
       +0.063 ns; gate enables setup +0.163 ns, hold +0.207 ns
   * - Scan shift
     - 4 chains of the partition and 21 of the top shift
   * - Test enable
     - 641 gates of the partition and 43 of the top on ``scan_en``
   * - Four-state reset
     - no control output unknown, both levels and the RTL
   * - Idle power
     - 8.184 mW against 76.288 mW, 10.73% (limit 15%)

Figures that differ from release 1.2
====================================

Release 1.2's figures are those of its ECO layouts (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Partition power
     - 34.51 mW
     - 20.57 mW
   * - Top power with its partitions
     - 184.48 mW
     - 106.23 mW
   * - Partition setup, hold
     - +0.613, +0.110 ns
     - +0.537, +0.116 ns
   * - Top setup, hold
     - +0.064, +0.102 ns
     - +0.134, +0.094 ns
   * - Flat func setup (slow), hold (fast)
     - +0.032, +0.085 ns
     - +0.099, +0.063 ns
   * - Insertion, slow
     - 3.226 ns
     - 3.754 ns
   * - Skew across core_clk, slow
     - 0.505 ns
     - 0.424 ns
   * - Idle against workload
     - 7.35%
     - 10.73%
   * - Partition rows filled, final
     - 84.6%
     - 81.4%
   * - Top mutants
     - 25 of 30 (open)
     - 27 of 30
   * - Logic cells, partition and top
     - 19,472 and 26,936
     - 15,238 and 19,354
