=================
Integration notes
=================

SANICLE-PLF is delivered as one hardened block, ``plf_top``, for you to
place on the capture chip. It contains four placements of the hardened
partition ``plf_link`` (``u_link0`` to ``u_link3``, one for each link) in a
row along the north edge, with 40 um channels between them, and the top's
own logic in a strip along the south edge. ``u_link0`` is placed unturned
(R0), and ``u_link1`` to ``u_link3`` are mirrored (MY). The block holds 21
SRAMs: four line banks and the replay filter in each partition, and the
output buffer at the strip's east end, below the ``rec_`` pins.

.. list-table:: Outline
   :header-rows: 1
   :widths: 22 32 20 26

   * - Item
     - Outline
     - Goal
     - Once placed
   * - Die of ``plf_top``
     - 3,351.36 x 1,965.60 um, 6.587 mm², 1.71:1
     - at most 6,700,000 um²
     - 65.8% of the strip's rows filled after placement
   * - Partition ``plf_link``
     - 807.84 x 1,621.62 um, 1.310 mm²
     - at most 1,350,000 um²
     - 86.4% of its rows filled after placement, synthesized cells at
       67.1% (target 63%)
   * - Strip of the top
     - 321.30 um high
     -
     - synthesized cells at 50.8% (target 60%)

The floorplan scripts solve the outline from the synthesized cell area of
the netlist frozen at commit 598ca15 (Design plan, section Outline at RTL
freeze), and both levels meet their die-area goals. The strip's cells at 60%
give 317.52 um. The strip is held one row higher, at 321.30 um, because at
317.52 um the top's global route overflowed by 16,256 tracks once the reset
trees and the partition with the DR-33 fix were in (run record Floorplan at
the specification's size, section Strip with the reset trees). Releases
2.0 and 2.2 hold that outline. The top's gated netlist fills less of it, and
the partition's netlist of release 2.2, with the bank pool's delay of late
writes, slightly more. The last column comes from the floorplan check
(``make check-floorplan``) on the layouts of release 2.2 (commit eb03fb4),
which every figure of this chapter describes unless it names another.

The block's LEF blocks every layer that the block uses, TopMetal2 included,
so you can route no signal over it.

Pins
====

Place the link receivers to the north, the recorder to the east, and the
clock block, the time-base counter, the register bridge and the scan
controller to the south. ``core_clk`` enters at the southwest corner because
the block's clock trunk starts there.

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 32

   * - Edge
     - Ports
     - Pins
     - Place (um)
   * - North
     - ``lnkN_data``, ``lnkN_valid``, ``lnkN_sop``, ``lnkN_eop``,
       ``lnk_clkN``, ``lnk_rst_nN``
     - 4 x 21
     - above the spine of partition N, x = 489.60 to 503.04,
       1,152.48 to 1,165.92, 2,000.64 to 2,014.08 and 2,848.32 to 2,861.76
   * - East
     - ``rec_data``, ``rec_valid``, ``rec_first``, ``rec_last``,
       ``rec_ready``
     - 68
     - above the output SRAM, y = 228.48 to 292.32
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - west corner, x = 26.88
   * - South
     - ``time_base``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 170
     - x = 48.00 to 2,540.16, west of the output SRAM

The Interface chapter, section Ports, gives the function of every port. The
places are those of the top's final DEF, measured from the die's southwest
corner. The floorplan check found all 324 pins on their edges and no south
pin under the output SRAM. Take each pin's exact shape from the top's LEF.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 26 26

   * - Clock
     - Period
     - Pin
     - Insertion delay
     - Skew
   * - ``core_clk``
     - 8 ns
     - south edge, west corner
     - at most 5.1 ns; 3.670 ns slow, 1.645 ns fast
     - at most 0.8 ns across the 23,011 sinks: 0.354 ns slow, 0.192 ns
       fast; at most 0.5 ns within a level: top 0.354 / 0.192 ns, each
       partition 0.254 / 0.109 ns
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 10 ns
     - north edge, above partition N
     - at most 2.7 ns; 0.591 ns slow, 0.241 ns fast
     - not reported separately; the sign-off's clock check holds the
       partition's port registers within its bounds

The ``core_clk`` trunk runs east along the strip from the pin and splits into
a balanced tree to five regional gates, one below each partition and one for
the top. The trunk arrivals at the five gates must lie within 0.3 ns of
each other at both corners. ``make handoff`` writes them to ``trunk.rpt``.
They spread 0.086 ns at the slow corner and 0.046 ns at the fast corner. The
``clock-report`` target gives the insertion delay and skew of each level at
the slow and fast corners, also for the registers behind fine-grain clock
gates. The figures above are its output on these layouts. The mean arrival
at the partitions' registers is 3.607 to 3.639 ns and at the top's 3.537 ns
(gated region) and 3.422 ns (ungated branch) at the slow corner.

The link clocks are forwarded by the link receivers and are asynchronous to
``core_clk`` and to each other. Every crossing inside the block is
synchronized, so you need no relation between them. In shift mode all five
clock pins carry the 25 MHz scan clock (40 ns).

The block is timed with a setup uncertainty of 0.25 ns on ``core_clk`` and
0.30 ns on the link clocks, a hold uncertainty of 50 ps and on-chip-variation
derates of 5%. Your clock network must deliver each clock to the block's pin
within these figures.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Ports
     - Clock
     - Budget
     - Meaning
   * - ``lnkN_data``, ``lnkN_valid``, ``lnkN_sop``, ``lnkN_eop``
     - ``lnk_clkN``
     - input 4.5 ns
     - Valid at the pins by 4.5 ns after the reference edge
   * - ``rec_ready``
     - ``core_clk``
     - input 4.0 ns
     - Valid at the pin by 4.0 ns after the reference edge
   * - ``rec_data``, ``rec_valid``, ``rec_first``, ``rec_last``
     - ``core_clk``
     - output 3.6 ns
     - The recorder's register needs 3.6 ns before the next edge
   * - ``time_base``
     - ``core_clk``
     - input 4.4 ns
     - As for ``rec_ready``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``core_clk``
     - input 4.0 ns
     - Address, direction and data must also be stable two cycles before
       ``reg_req`` rises
   * - ``reg_ack``, ``reg_rdata``
     - ``core_clk``
     - output 3.6 ns
     - As for ``rec_data``

Every budget counts from the mean arrival of its clock at the block's port
registers, not from the clock pin. That is the sign-off's port model (Design
review, DR-13). The budgets therefore hold only if you clock the recorder,
the register bridge and the time-base counter so that their registers facing
these ports see the ``core_clk`` edge at that mean arrival, as the block's
own port registers do.

``make port-budget`` times the routed top with its partitions by their
Liberty views, at the slow and fast corners, once with the ``rec_`` and
``reg_`` budgets counted from the mean arrival at the port registers and once
counted from the ``core_clk`` pin. The second reference is a recorder or
bridge clocked from the pin without the insertion delay. The report also
gives the mean arrival itself, which is the delay that your clock tree must
add to the recorder's and bridge's registers: 3.340 ns at the slow corner
and 1.467 ns at the fast corner. ``time_base`` is not in that report. Its
budget counts from the same reference and is checked only by the sign-off's
timing. ``reg_wdata[31:16]`` drive nothing (every register holds 16 bits or
fewer), so the report names them and times the rest.

.. list-table:: Port margins (``make port-budget``)
   :header-rows: 1
   :widths: 22 20 29 29

   * - Ports
     - Corner
     - From the mean arrival: setup, hold
     - From the ``core_clk`` pin: setup, hold
   * - ``rec_ready``
     - slow
     - +0.787, +0.783 ns
     - +4.294, -2.390 ns
   * - ``rec_`` outputs
     - slow
     - +1.280, +0.588 ns
     - -2.070, +3.919 ns
   * - ``reg_`` inputs
     - slow
     - +1.215, +0.435 ns
     - +4.722, -2.739 ns
   * - ``reg_`` outputs
     - slow
     - +2.673, +0.662 ns
     - -0.702, +3.968 ns
   * - ``rec_ready``
     - fast
     - +2.544, +0.266 ns
     - +4.084, -1.128 ns
   * - ``rec_`` outputs
     - fast
     - +3.180, +0.149 ns
     - +1.711, +1.614 ns
   * - ``reg_`` inputs
     - fast
     - +2.608, +0.179 ns
     - +4.148, -1.215 ns
   * - ``reg_`` outputs
     - fast
     - +3.582, +0.188 ns
     - +2.100, +1.640 ns

The budgets take the mean arrival as their reference, and under it every
margin is positive. Counted from the pin, the inputs miss hold by up to
2.74 ns and the ``rec_`` and ``reg_`` outputs miss setup by up to 2.07 ns at
the slow corner,
so the recorder and the register bridge must be clocked at the mean arrival,
late by the figure above, and not from the clock pin.

Counted from the pin, the block's registers capture the inputs about one
mean arrival after your register has launched them, so every input loses
that much hold margin, and the outputs reach your register that much later,
so they lose the same amount of setup, as the table shows.

The link receivers need the same care. Their data must stay at the pins
until the link clock has reached the block's input registers. A receiver
that launches data on the clock it forwards must hold the data that long, or
delay it. That time is the link clock's insertion delay, 0.462 ns at most
at the slow corner.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum low time
     - Leaving reset
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, with ``core_clk`` running
     - The block leaves reset at the third ``core_clk`` edge after the pin
       rises, and a register request is served from the first cycle after it
       rises
   * - ``lnk_rst_nN``
     - 4 ``lnk_clkN`` cycles, with ``lnk_clkN`` running
     - The link side leaves reset at the second ``lnk_clkN`` edge after the
       pin rises, then flushes the crossing FIFO with the core side

Assert the resets with the clocks running. Assertion may be asynchronous and
may fall in any cycle, also in the middle of a transfer. Release them in any
order and at any phase, because the block synchronizes every release itself.
Inside the block every reset net is a buffered tree from its source (run
record Reset trees).
Link N is ready for packets at most 48 ``lnk_clkN`` cycles after the later of
its own release and the end of a core reset. A packet whose ``sop`` arrives
earlier is dropped whole, without a record and without a count.

A link reset alone can be applied at any time, for example when a receiver
loses lock, and affects only its link. Records keep flowing, the packet of
link N that was being decoded is logged as cut short, words still in its
FIFO are dropped without a record, and the registers of partition N keep
their values. Its regional gate opens for the flush and closes again IDLE
cycles later.

A core reset alone also holds every link side in reset. It cuts a record
that was being sent (your recorder must drop a record whose ``rec_last`` it
has not seen), abandons a register transfer without an ack, and empties the
window, queues, banks and output buffer. A core reset and a link reset
together behave as a core reset. The Interface chapter, section Resets, gives
what every port does during and after each reset.

Counters
========

Read ID first. It tells you the revision, and the revision tells you how to
take counts from the RC counters (Interface, section Revisions). Both
revisions share the register map, the ports and the layout's pins.

In revision 2 (ID 0x504C4602) each read returns the events since the last
access to that counter and clears it. Read each counter at any rate that
keeps it below saturation (65,535 for a partition counter and for COPIES),
and add the values up in software. Nothing is lost between reads, so the
counts hold with traffic running. The sum of PACKETS_s over all partitions
equals RECORDS plus COPIES, each summed over the same interval, once the
last read follows the last record (Interface, section Partition registers).
A write still clears a counter, so write one only to discard its count.

In revision 1 (ID 0x504C4601) a read leaves the counter as it is, and only a
write clears it. Every event between the read and the clearing write is
lost, and a saturated counter can't be differenced. Take counts with the
links idle and the output drained, read the counters, then write each one to
clear it. With traffic running, only a counter that you read and never
clear gives a trend, and only until it saturates.

Scan
====

In shift mode ``scan_en`` is high and every clock pin carries the 25 MHz
scan clock. Every clock gate is open then, the five regional gates and the
gates of register groups alike, because the test enable of each carries
``scan_en`` (``make test-enable`` checks this at both levels). The chains
shift at the rising edge of their clock. Each chain enters on a ``scan_in``
bit and leaves on the ``scan_out`` bit of the same index, with a budget of
10 ns on both sides (a quarter of the shift period) from the mean arrival of
its clock.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Chains
     - Clock
     - Flip-flops of
     - Length
   * - ``4N`` to ``4N+2``
     - ``core_clk``
     - partition N, core domain
     - 1,291 or 1,292
   * - ``4N+3``
     - ``lnk_clkN``
     - partition N, link domain
     - 347
   * - ``16`` to ``20``
     - ``core_clk``
     - top
     - 1,153 or 1,154

The chains are stitched by location after placement, so their lengths and
order come from the layout. The lengths above are those that the floorplan
check and ``make scan-shift`` traced on these layouts. The plan keeps each
near 1,200 flip-flops: the partition's 3,874 core-domain scan flip-flops give
1,291 or 1,292 on three chains (969 on four would lie further from it). ``make
scan-shift`` shifts a pattern through all 21 chains of the final netlists and
passes.

The reset synchronizers and their distribution registers are on no chain.
While ``scan_en`` is high, each of them passes its reset pin straight
through, so every asynchronous reset in the block follows ``core_rst_n`` or
``lnk_rst_nN`` at the pins. Hold both high through the shift. After at least
3 shift cycles with the reset pins high, ``scan_en`` can fall for capture
without resetting anything. In capture the synchronizers work as in
functional mode, so a capture can test the resets too.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with its pins on horizontal
TopMetal2 straps (5.0 um wide at a 60 um pitch). Connect your grid to every
strap.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Level
     - Grid
     - Static IR drop allowed
   * - ``plf_top``
     - Metal1 rails, TopMetal1 straps in pairs every 182.4 um, two Metal5
       pairs over the output SRAM, and TopMetal2 straps, which carry power
       only and join the partitions' TopMetal1 pins
     - 1.5% from the block's pins to the partitions' pins and the top's cells
   * - ``plf_link``
     - Metal1 rails, Metal5 straps (horizontal, in pairs) and TopMetal1
       straps (vertical), which reach the banks' Metal4 supply pins through
       stacked vias
     - 1.5% from its TopMetal1 pins to its cells

The two shares make up the 3% per rail of the block, because the drops of
the levels add. The drop of your grid up to the block's pins comes on top.
The strip's grid carries only the strip's own current, because the
partitions draw theirs from the TopMetal2 straps directly (Design plan,
section Power grid).

.. list-table:: Static IR drop with the workload's activity, typical corner
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - VDD
     - VSS
   * - ``plf_top``
     - 0.217% (2.61 mV)
     - 0.213% (2.55 mV)
   * - ``plf_link``
     - 0.046% (0.557 mV)
     - 0.058% (0.698 mV)

The figures come from the sign-off's IR check in the whole runs of both
levels on these layouts. The top's worst points lie on the output SRAM's
supply pins.

Power at the workload
---------------------

From release 2.0 the register groups of both levels are clocked through
fine-grain clock gates below the regional gates: at release 2.5 733 gates for
3,189 of the partition's 4,786 registers, inferred by synthesis, and 38
gates for 3,520
of the top's 5,774, in the RTL (Design plan, section Fine-grain gates). The
figures are the sign-off command's, on its workload run at the typical
corner with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Level
     - Release 1.1
     - Release 2.0
     - Release 2.5
     - Goal
   * - ``plf_link``, on its own bench
     - 34.51 mW
     - 20.57 mW
     - 22.94 mW
     - at most 26.0 mW
   * - ``plf_top`` with its four partitions
     - 184.37 mW
     - 106.23 mW
     - 116.44 mW
     - at most 138.0 mW
   * - The top's own share (top less four partitions)
     - 46.34 mW
     - 23.95 mW
     - 24.67 mW
     - at most 34.0 mW

With the links quiet, the recorder idle and no register traffic, the
standard cells take 9.903 mW against 84.980 mW under the workload,
11.65% (limit 15%, typical corner, ``make idle-power``).

Spare gates
===========

Both levels hold groups of spare gates for metal-only changes: 36 groups in
the partition's spine and 59 in the top's strip, so that every point of
these rows lies within 100 um of a group. Each group holds 13 gates
(``sg13g2_inv_1`` twice, ``inv_2``, ``inv_4``, ``buf_2``, ``nand2_1``
twice, ``nor2_1``, ``nor2_2``, ``and2_1``, ``a21oi_1``, ``o21ai_1`` and
``mux2_1``) and three ``sg13g2_tielo`` cells that hold every input low.
The gates are named ``spare_<group>_0`` to ``spare_<group>_12`` and the tie
cells ``spare_<group>_tie0`` to ``tie2``. Their outputs drive nothing, so
they are constant and unread by design, and they carry no function: an ECO
reconnects them. Beside the register port's read registers, where the ID
read ends, a room of 300 sites was kept free of logic and holds only fill.
No flip-flop is kept spare. The floorplan check (``make check-floorplan``)
reports the groups and the distance from the read registers to the nearest
group (run record Spare gates).

Revision 3
==========

Revision 3 (CTRL bit 1 at each level clears every counter of that level, ID
0x504C4603) was first made in release 2.1 as a metal-only ECO on the layouts
of release 2.0. Release 2.2 holds it in the RTL, with the line bank pool
repaired, and releases 2.3 to 2.5 repair the pool again (Interface chapter,
section Line banks). Each lays out both levels anew inside the same outline,
with the same ports, pins and pin order. Every mask is made again, and no spare gate
is used.

Views
=====

``make handoff`` builds every view from the final layouts into
``build/handoff/<level>/``, from an ECO's layouts in ``build/eco/`` when
``ECO_PATCHES`` names a patch, beside a ``MANIFEST`` that names for each file
its corner or mode, the stage file it was made from, a checksum and what it
rests on. The views are not kept in the repository. The slow corner is
1.08 V and 125 C, the typical corner 1.20 V and 25 C, and the fast corner
1.32 V and -40 C, with the SRAMs' fast model at -55 C, which is on the safe
side for hold into the macros.

The kit has one extraction rule set, which is nominal. The typical SPEF is
extracted with it, and the slow and fast SPEF scale its capacitance by 1.12
and 0.88 with the resistance left nominal. Every figure that rests on the
slow or fast SPEF, or on a partition's Liberty view, is therefore an
estimate. That includes the insertion delays, skews, trunk arrivals and port
slacks of this chapter. The idle-power figure rests on the typical SPEF.

The partition has a Liberty view for each corner, written one corner a
session from its routed layout and its own constraints, without a driving
cell. The top has no Liberty view. Its SDC files are written from the
routed layout with every clock propagated, and each port delay names the
register nearest the mean clock arrival as its reference pin, as the
sign-off reads them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 22 36

   * - View
     - Level
     - Corner, mode
     - File
     - Last read by
   * - GDS
     - ``plf_link``
     -
     - ``plf_link.gds``
     - The top's final stage, which merges it into the top's GDS (ECO stage)
   * - GDS
     - ``plf_top``
     -
     - ``plf_top.gds``
     - The top's whole sign-off, DRC and LVS, on the final stage's GDS of
       which it is a copy (Release 1.1)
   * - LEF
     - ``plf_link``
     -
     - ``plf_link.lef``
     - The top's layout from floorplan to ECO stage (ECO stage)
   * - LEF
     - ``plf_top``
     -
     - ``plf_top.lef``
     - None
   * - Liberty
     - ``plf_link``
     - slow, fast
     - ``plf_link_slow.lib``, ``plf_link_fast.lib``
     - The top's layout, its sign-off timing checks and the port budget
       check (ECO stage, Hand-off views)
   * - Liberty
     - ``plf_link``
     - typical
     - ``plf_link_typ.lib``
     - None
   * - Netlist
     - both
     -
     - ``<level>.v``
     - Clock report, flat timing, idle power and the port budget check
       (ECO stage, Hand-off views)
   * - Netlist with supplies
     - both
     -
     - ``<level>_pg.v``
     - None
   * - SPEF
     - both
     - slow, fast
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - Clock report, flat timing and, at the top, the port budget check
       (ECO stage, Hand-off views)
   * - SPEF
     - both
     - typical
     - ``<level>_typ.spef``
     - Idle power (ECO stage)
   * - SDC
     - both
     - func, shift
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The port budget check, on the top's ``func`` file (Hand-off views)
   * - Trunk report
     - ``plf_top``
     - slow, fast
     - ``trunk.rpt``
     - Written by ``make handoff`` from the clock report
   * - Idle power
     - ``plf_top``
     - typical
     - ``idle_power.rpt``
     - Written by ``make idle-power`` through ``make handoff``

The last column names the run record of each read on earlier layouts. The
layouts of release 2.5 replaced every view, and ``make
handoff``, the clock report, flat timing and idle power read them again.
The idle power is 9.903 mW against 84.980 mW of the workload's
standard-cell power, 11.65% (limit 15%, with the links quiet and every
regional gate closed, typical corner, ``make idle-power``).

Open items
==========

You receive the layouts of release 2.5: revision 3 of the block with the
line bank pool repaired a fourth time, laid out anew inside the outline,
pins and pin order of release 1.1. Every register, address, field, reset value and
access is that of revision 3, and ID reads 0x504C4603 (Interface, section
Revisions). The partition's LEF and Liberty views keep their ports and
pins, and their timing and power figures change.

Release 2.5's whole sign-off and own checks are in run record Release 2.5.
Setup and hold slack are +0.152 and +0.097 ns at the top and +0.151 and
+0.100 ns in the partition. Flat timing over the whole hierarchy gives
+0.077 ns of setup (slow) and +0.001 ns of hold (fast), the latter on the
path from the top's reset stage of region 3 to a register of link 3's
pool. The top's layout
launches the link inputs' budget at the partitions' port registers, as
flat timing counts it.

These were measured and are not limits of the sign-off, but stand against
the plan's budgets:

* The partition's three ``core_clk`` scan chains hold 1,478 or 1,479
  flip-flops against about 1,200, since the bank pool's delay of late
  writes added 394, its rings 36 and its count of read-back records 129. A
  fourth chain needs more scan ports at the top, so shift takes about 23%
  longer than planned (``signoff/pending``).
* The partition's synthesized netlist fills 67.1% of the held outline and
  its placed cells 86.4% of its rows, above the floorplan check's bounds of
  66% and 85%. The layout closes at this fill (``signoff/pending``).
* A dropped copy that lies behind an older packet of its bank while two or
  more younger packets of the bank are held keeps its words until the next
  of those is sent (Design review, LB-13). Traffic that depends on those
  words can lose packets inside the plan's limits as the review states them.
  Release 2.5 does not mend it.
* The regional mean latencies spread 0.090 ns at the slow corner and
  0.065 ns at the fast corner, within the plan's budget of 0.1 ns. The skew
  across ``core_clk`` is 0.371 ns (limit 0.8 ns).
* The top's strip holds its synthesized cells at 50.8% of its rows, 9 points
  under the target of 60%, because the outline is held while gating made
  the netlist smaller.

Release 2.4 (commit 97ad3b1) is signed off (run record Release 2.4) and
has the two faults of the pool that release 2.5 repairs: a packet that
found no room and was then cut short or was a replay can let later slots
be placed over unread records, and a last credit and a discard of one bank
in one cycle leave the pool counting one record too many (Design review,
LB-14 and LB-15). Release 2.3 (commit b8203c8) is signed off (run record Release 2.3) and
gives the words of markers, other records without payload and dropped
copies back only with the next send of their bank, and holds a long
replayed line's whole bank until its descriptor is read back, so packets
behind them can be lost within the plan's limits. Release 2.2 (commit
eb03fb4) is signed off (run record Release 2.2) and has in addition the two
faults of the bank pool that release 2.3 repairs: a descriptor read back in
the cycle of a late write can be garbled, and held bursts can lose packets
within the plan's limits. Release 2.1 (commit 6d59902) is revision 3 made as
a metal-only ECO on the layouts of release 2.0, both signed off (run records
Release 2.0 and Release 2.1), and has the faults of the bank pool that
releases 2.2 to 2.5 repair.

Revision 1 is the layouts of release 1.1 (commit f21299c), signed off at
both levels (run record Release 1.1). Release 1.2 (commit bd2eda2) is
revision 2 made as an ECO on those layouts, whose top was not signed off
(run record Release 1.2).
