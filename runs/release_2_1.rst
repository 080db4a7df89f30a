===========
Release 2.1
===========

Release 2.1 is revision 3 of the block (CTRL bit 1 clears every counter of
its level, ID 0x504C4603), made as a metal-only ECO on the layouts of
release 2.0 (run record ECO 2). The release commit is 6d59902, tagged
``v2.1``. It is signed off at both levels with the release bars, in release 2.0's
configurations and in both ECO configurations, and every own check passed
on the ECO layouts.

The release run
===============

On a clean checkout of 6d59902, with an empty build folder, ``make signoff
THREADS=8 RELEASE=1`` synthesized and laid out both levels of release 2.0,
took the patches in ``eco/`` onto them with the metal-only stage, ran the
sign-off command with the release bars on release 2.0's configurations and
on both ECO configurations, and ran the own checks on the ECO layouts, the
GDS layer comparison included. It took 91 minutes (5,470 s),
beside a CI run for part of the time::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plf_link_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS plf_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: every level and every own check passed

``signoff/pending`` is empty. The ECO configurations' ``frozen`` checks held
base layers (fill included), ports, pins, pin order, outline and clock tree
to release 2.0, and their goals measured 0 cells added, removed, moved and
resized, with 76 nets rerouted in the partition and 26 at the top. The
final DEFs of release 2.0 that this run rebuilt equal those of the release
2.0 run byte for byte, and the ECO's final DEFs equal those of run record
ECO 2. The record check found every figure within 2% of
``runs/signoff.csv``, the ECO rows included.

.. list-table:: Figures that differ from release 2.0
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0
     - Release 2.1
     - Check
   * - ID
     - 0x504C4602
     - 0x504C4603
     - testbench, both levels
   * - Partition power at the workload
     - 20.571 mW
     - 20.574 mW
     - sign-off ``power``
   * - Top power with its partitions
     - 106.229 mW
     - 106.240 mW
     - sign-off ``power``
   * - Partition setup, hold
     - +0.537, +0.116 ns
     - +0.536, +0.116 ns
     - sign-off ``slack``
   * - Top setup, hold
     - +0.134, +0.094 ns
     - +0.134, +0.094 ns
     - sign-off ``slack``
   * - Partition wire length, vias
     - 1,428,282 um, 181,744
     - 1,432,847 um, 182,007
     - sign-off ``routing``
   * - Top wire length, vias
     - 3,530,958 um, 338,509
     - 3,532,458 um, 338,643
     - sign-off ``routing``
   * - Partition coverage, lines and branches
     - 98.9%, 97.9%
     - 99.0%, 98.1%
     - sign-off ``coverage``
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - partition 27, 16; top 27, 16
     - partition 27, 16; top 27, 18
     - sign-off ``mutants``
   * - Spare gates used
     - 0
     - partition 35 of 468, top 9 of 767
     - floorplan check
   * - Idle against workload
     - 8.184 / 76.288 mW, 10.73%
     - 8.184 / 76.299 mW, 10.73%
     - ``make idle-power``

Every other figure of the release 2.0 table is unchanged: insertion delay,
skew, trunk arrivals, IR drop, the port budgets, the scan chains and the
four-state reset, since no cell, clock tree or supply shape changed.

Own checks on the ECO layouts
=============================

``make signoff`` ran the own checks with ``FINAL=build/eco`` and the patched
design file. Each passed:

- Floorplan: every cell, pin and spare group as at release 2.0, spares used
  35 of 468 (433 left) and 9 of 767 (758 left).
- Clock report and flat timing: as release 2.0 (func setup +0.099 ns slow,
  hold +0.063 ns fast; gate enables +0.163 and +0.207 ns), and ``scan_en``
  arrives at the last scan or test enable at 16.558 ns of the 40 ns shift
  period (slack 23.159 ns).
- Scan shift, test enable and four-state reset on the ECO netlists.
- Idle power 10.73% of the workload (limit 15%).
- GDS layers: no base layer differs. The partition's Metal2 to Metal5 and
  Via1 to Via4 differ, and at the top also TopVia1 and TopMetal1, so these
  are the masks to make again (Integration notes, section Revision 3).

A CI run of commit 2d3b745, beside the end of the release run, passed 49
steps and failed none in 1,998 s.

The CI test ``metal_eco_bad`` of commit 6d59902 looked for the wrong failure
lines of the metal-only stage and failed, although the stage stopped on
every fault of its bad inputs. Commit 2882040 mends the test. It changes no
script that the release run used.
