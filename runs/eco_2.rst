=====================================
ECO 2: revision 3 with metal alone
=====================================

ECO 2 makes revision 3 (CTRL bit 1 clears every counter of its level, ID
0x504C4603) on the release 2.0 layouts with spare gates and wiring alone
(Design plan, section Release 2.1). The patches are in ``eco/``. Unless a
line names another run, the figures come from ``make eco THREADS=8``,
``make eco-paths``, ``make gds-layers`` and the own checks with
``FINAL=build/eco`` at commit 2a8bfa3, whose layouts equal those of the
release run (run record Release 2.1). The power rows come from that release
run's sign-off.

Feasibility
===========

The patch generator (``scripts/eco_patch.py``) runs before any layout
change. It compares the patched RTL's netlist with each level's release 2.0
final netlist on 65,536 random patterns and reports the frozen nets that the
change must reach (``metal_patch.rpt``)::

   336 sinks in 21 registers differ                (partition)
   21 of 21 changed nets reach both a gate enable and next-state logic
   48 sinks in 3 registers differ                  (top)

In the partition the change reaches three kinds of net:

- The CTRL-write decode. Release 2.0 has it as ``_07661_``, a ``nand3``
  of the request, the address compare and ``u_status.write_q``, active
  low, with two loads (the inverter and the ``a22oi`` of
  ``cfg_capture_enable``).
- ``u_status.wdata_q[1]``.
- The clear of each of the 21 live counters. Each counter has exactly one
  clear net, such as ``_04932_`` for HDR_ERRORS, which reaches its clock
  gate's enable through one load and its next-state logic through 3 to 7
  more. One gate on that net therefore serves both, and no counter needs
  the second gate that the review allowed for (MO-5).

At the top the change reaches the CTRL-write decode ``_13600_``,
``u_gates.wdata_seen[1]``, the COPIES clear ``_03474_`` (8 loads of
next-state logic, one of which also leads to the read data), the RECORDS
clear ``_03479_`` (6 loads, three of which also lead to the read data) and,
for the ID, ``_03450_``, one input of ``reg_rdata[0]``'s next state. RECORDS
and COPIES have no clock gate. The RECORDS clear is replaced by a net of the
patched netlist, the whole new clear (the CTRL write with data bit 1, or the
RECORDS access), built from two spares. The generator prefers the change with
the fewest other registers behind the moved loads. For the ID that is a
net before the read data is gated by the port's state (MO-3), with one load
moved and no other register behind it.

Gates and spares
----------------

Each new gate is mapped onto the spare kinds with the tie-low as the only
constant, and onto the nearest free spare of its kind:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Function
     - Partition
     - Top
   * - Strobe (CTRL write and data bit 1, active low)
     - ``nor2`` and ``a21oi``
     - ``mux2`` and ``a21oi`` for each counter, each with that counter's
       own access term
   * - Strobe drivers under the fanout limit of 8
     - 3 ``buf_2``, each beside 7 counters
     - none needed
   * - Clear of a counter: the clear net ANDed with the active-low strobe
     - 21 gates (``and2``, ``mux2``, ``nand2`` pairs, ``nor2`` or
       ``a21oi`` with an inverter, as the group holds them)
     - COPIES: 2 ``nand2``; RECORDS: none beyond its strobe
   * - ID term on ``reg_rdata[0]``
     -
     - ``and2``, ``inv_4`` and ``mux2``
   * - Spares used
     - 35 of 468 in 7 of 36 groups (0, 1, 3, 4, 6, 7 and 9)
     - 9 of 767 in 3 of 59 groups (19, 20 and 37)

The farthest load of a used spare lies 264 um away in the partition and
266 um at the top. Left after the change: 433 gates in the partition (33
``a21oi``, 30 ``and2``, 33 ``buf_2``, 69 ``inv_1``, 35 ``inv_2``, 35
``inv_4``, 29 ``mux2``, 67 ``nand2``, 34 ``nor2_1``, 34 ``nor2_2``, 34
``o21ai``) and 758 at the top. The floorplan check counts the same::

   check: spares used: 35 of 468 gates, 433 left
   check: spares used: 9 of 767 gates, 758 left

Slack on the touched paths
--------------------------

``make eco-paths`` times the worst path through every load that the patch
moves, on the release 2.0 layout and on the ECO layout, with the level's own
constraints and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths through the moved loads
     - Release 2.0, slow (ns)
     - ECO, slow (ns)
     - Release 2.0, fast hold (ns)
     - ECO, fast hold (ns)
   * - Partition, 122 loads: counter next state, gate enables and the
       read data behind shared clears
     - +2.736
     - +1.646
     - +0.370
     - +0.387
   * - Partition, the 21 clock gate enables
     - +4.4 to +5.3
     - +2.84 to +2.88
     -
     -
   * - Top, COPIES clear, 8 loads
     - +2.291 (``reg_rdata[7]``)
     - +0.478
     - +0.515
     - +0.596
   * - Top, RECORDS clear, 6 loads
     - +2.695 (``reg_rdata[7]``)
     - +0.653
     - +0.622
     - +0.784
   * - Top, ID term (``reg_rdata[0]``)
     - +3.724
     - +2.479
     - +0.580
     - +0.691

The partition's clears cost up to 2.5 ns and the top's counter clears up to
2.0 ns,
because each strobe crosses the spine or the strip from the register block
to the spares beside the counters. Every touched path keeps at least
0.478 ns, and each level's worst slack stays that of release 2.0 (table
Before and after). ECO 1 lost 3.5 ns on the ID read with two gates; here
the ID term costs 1.2 ns.

Layout
======

``flow/metal_eco.tcl`` took the patches onto ``8_final.odb``::

   252 commands, 35 spares used, 76 nets rerouted (74 touched by the patch), 0 markers, 0 wiring faults
   cells unchanged: PASS (36297 cells, fill and ties included)
   supply wiring unchanged: PASS
   52 commands, 9 spares used, 26 nets rerouted (26 touched by the patch), 0 markers, 0 wiring faults
   cells unchanged: PASS (55980 cells, fill and ties included)

The router also moved two neighbours' wires in the partition. The GDS layer
comparison (``make gds-layers``) names the layers that differ::

   layers that differ: Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
   check: ok    no base layer differs, 8 of the layers that may change do
   layers that differ: Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing TopVia1.drawing TopMetal1.drawing
   check: ok    no base layer differs, 10 of the layers that may change do

Metal1 keeps its shapes in both GDS. The database reports Metal1 for the
pins' access shapes, which the GDS draws in the cells. The comparison fails
a copy of the partition's GDS with one standard cell moved (``make
gds-layers-bad``) on Activ, GatPoly, Cont, pSD and NWell.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition, 2.0
     - Partition, ECO
     - Top, 2.0
     - Top, ECO
   * - Setup WNS, func slow (ns)
     - +0.513
     - +0.512
     - +0.099
     - +0.099
   * - Hold WNS, func fast (ns)
     - +0.118
     - +0.118
     - +0.079
     - +0.079
   * - Cells added, removed, moved, resized
     - 0
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 0
     - 76
     - 0
     - 26
   * - Power at the workload, typical corner (mW)
     - 20.571
     - 20.574
     - 106.229
     - 106.240
   * - The top's own power (mW)
     -
     -
     - 23.945
     - 23.946

The own checks passed on the ECO layouts: floorplan (with spares used and
left), clock report, flat timing, scan shift, test enable, four-state reset,
idle power (8.184 mW idle against 76.299 mW, 10.73%) and port budgets.
Flat timing also reports ``scan_en``'s latest arrival at any scan or test
enable at the slow corner::

   check: ok    shift slow scan_en latest arrival 16.558 ns at u_link3/u_pool.bank_word[151]$_DFF_PN0_/SCE, slack 23.159 ns at u_link3/u_capture.flush_request$_DFF_PP1_/SCE, in the 40.0 ns shift period

``make equiv-eco`` proved both ECO netlists equal to the patched RTL.

What failed on the way
======================

The first patch of the partition changed clear nets that the read data
shares, and the strobe then lay on ``cfg_rdata``'s path: setup fell from
+0.513 to -0.088 ns. The generator now counts the other registers behind
each candidate's moved loads and takes the change with the fewest, and
the partition kept +0.512 ns.

The first patch of the top fed a spare from a gated clock. The simulation
gave every clock gate's output the all-ones value, so a constant-one net of
the patched netlist matched the partition gate's clock, and hold fell to
-0.775 ns at the slow corner and -0.414 ns at the fast one. Clock nets now
take their own random values and are never matched.

The next patch of the top passed the generator's own check on two sets of
patterns, and the proof then failed on RECORDS, COPIES and ``reg_rdata``.
Its diagnosis named the spare at fault::

   diagnosis: suspect: spare_19_12 (sg13g2_mux2_1) net eco_part8, should be 0; a change here can mend all

Small bus values had stopped at 15, so the RECORDS and COPIES addresses
(0x010 and 0x011) never came up, and a net that also held a RECORDS read
served as the clear of COPIES. Buses now also take values up to 63 and
block-and-register addresses, and the proof passes. Random patterns remain
no proof, which is why ``make equiv-eco`` and the sign-off's ``equiv`` and
``rtl`` checks judge every ECO netlist.

With ECO 1's files still in ``build/eco``, make took the base-layer stage's
pattern rule for ``8_final.odb``, whose inputs already existed. The
metal-only rules are static pattern rules for each level.

Not checked
===========

The generator finds one frozen net for each register group and combines it
with one new signal or replaces it with one net of the patched netlist. A
change that needs two nets changed together at one register is reported as
not mendable, and that case was not met here. It does not repair timing
with spare buffers. Neither level needed it, and a later change that does
would have to add such a step.
