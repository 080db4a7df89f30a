===========
Spare gates
===========

Release 2.0 places groups of spare gates in both levels and keeps free sites
beside the top's register block (Design plan, section Spare gates). The
figures below compare ``make pd-link pd-top THREADS=4`` at commit b994759,
without spares, with the same command at commit 26d8cd4. Fill figures come
from ``make check-floorplan`` on the placed stage and from the same check on
each final DEF.

What was placed
===============

From the placement logs::

   spares: 36 groups on a grid of 3 x 13 cells of 129.1 x 123.6 um over 387.4 x 1606.5 um of rows
   spares: 13 gates and 3 tie cells a group, 576 cells and 4964 um2 in all
   spares: 59 groups on a grid of 23 x 3 cells of 145.0 x 102.1 um over 3336.0 x 306.2 um of rows
   spares: 13 gates and 3 tie cells a group, 944 cells and 8136 um2 in all
   spares: 33 read registers of u_regs in 27.8 7.6 265.6 100.8, room of 300 sites kept in 134.9 102.1 158.9 124.7

Three grid cells of the partition lie under the filter SRAM and ten of the
top under the output SRAM, and get no group. The room stayed empty through
the clock tree, routing and the repair stage, and holds only fill in the
final layout.

From the floorplan check of the final layouts::

   check: ok    reach of the spare groups: 15306 of 15306 points of the spine's rows within 100 um (farthest 79.3 um, at 597.6 9.4)
   check: ok    reach of the spare groups: 22266 of 22266 points of the strip's rows within 100 um (farthest 77.6 um, at 7.7 9.4)
   check: u_regs has 272 cells, 33 of them read registers of reg_* in 16.80 7.56 281.76 102.06
   check: ok    distance from the read registers to spare group 0: 0.0 um (at most 100 um)
   check: ok    free sites within 100 um of the read registers: 657 (fill counts as free)

The 272 cells of ``u_regs`` span the strip from x = 7.7 to 2,448 um in the
final layout, because its configuration registers stand by the partitions'
pins, and their box would hold many groups. The placement and the check
therefore take the registers that drive the register port, where the ID read
of ECO 1 ends, as the register block.

What failed on the way
======================

Routing stopped on the first spare gate (``ODB-0370``, a held cell's pin
disconnected). Its sweep of repair cells that drive nothing took the spare
gates for such cells, and now passes every held cell.

An ``[[allow]]`` entry for ``spare_*`` as constant outputs made the sign-off
structure check fail with ``1 [[allow]] names that match no finding:
constant_output spare_*``. The spare outputs are open, so the check finds
nothing in them, also with an unloaded net on each output. Without the entry
``signoff run --only structure`` passes both levels (6 of 6 items in the
partition, 7 of 7 at the top).

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - plf_link before
     - plf_link after
     - plf_top before
     - plf_top after
   * - Rows filled, placed stage
     - 76.7%
     - 77.6%
     - 73.6%
     - 74.5%
   * - Rows filled, final (limit 85%)
     - 80.3%
     - 81.3%
     - 78.6%
     - 79.4%
   * - Setup WNS, func slow, final (ns)
     - +0.409
     - +0.500
     - +0.076
     - +0.050
   * - Hold WNS, func fast, final (ns)
     - +0.076
     - +0.112
     - +0.112
     - +0.087
   * - Global route of the placement, overflow
     - 0
     - 0
     - 101
     - 60
   * - Routing markers, antenna faults, final
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

``make check-floorplan-bad`` takes group 10 out of the partition's spine, and
the check fails with ``reach of the spare groups: 15266 of 15306 points of
the spine's rows within 100 um (farthest 111.3 um, at 400.2 436.6)``. Trial
edits that were not committed saw the other new items fail: a spare input
opened and a spare flip-flop added in the partition, the groups west of
x = 450 um taken out at the top (distance 230.9 um), and the rows near the
register block taken out (0 free sites).

Both final netlists are proved equal to the RTL (``make equiv-final``), the
spare cells dropped as driving nothing. ``make eco
ECO_PATCHES=tests/cases/eco_trial.patch`` took the trial change on the
partition with 3 cells inserted and none removed, so the netlist take keeps
the spares, and left the top unchanged.

Not done
========

* No whole sign-off ran, and no sign-off group but ``structure``.
* No ECO has yet used a spare gate or the room. The ECO stage places new
  cells from a new netlist and does not map them onto spares, so a change
  that uses them is made by hand on the netlist or the database.
* The floorplan check still fails on the partition's outline, sized for
  347,579 um² of cells, against the 327,215 um² that synthesis with clock
  gating now gives, as it did before the spares.
