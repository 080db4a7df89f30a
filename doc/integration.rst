=================
Integration notes
=================

SANICLE-PLF is delivered as one hardened block, ``plf_top``, for you to
place on the capture chip. It contains four placements of the hardened
partition ``plf_link`` (``u_link0`` to ``u_link3``, one for each link) in a
row along the north edge, with 40 um channels between them, and the top's
own logic in a strip along the south edge. ``u_link0`` and ``u_link3`` are
placed unturned (R0), ``u_link1`` and ``u_link2`` mirrored (MY). The block
holds 21 SRAMs: four line banks and the replay filter in each partition, and
the output buffer in the strip.

.. list-table:: Outline
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Solved for the netlist at RTL freeze
     - Placed and routed
   * - Die of ``plf_top``
     - 3,351.36 x 1,984.50 um, 6.651 mm², 1.69:1
     - the same; 67.8% of the strip's rows filled once placed
   * - Partition ``plf_link``
     - 807.84 x 1,621.62 um, 1.310 mm²
     - the same; 80.6% of its rows filled once placed
   * - Strip of the top
     - 340.20 um high
     - the same

The second column is the outline that the floorplan scripts solve from the
synthesized cell area of commit 1394488 (Design plan, section Outline at RTL
freeze); the freeze now stands at commit 598ca15 with the same outline. The
third column comes from the floorplan check (``make check-floorplan``) on the
layouts of commit cd2a351, which every figure of this chapter describes
unless it names another. The die is above the locked goal of 6.3 mm²
(section Open items).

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
     - Place
   * - North
     - ``lnkN_data``, ``lnkN_valid``, ``lnkN_sop``, ``lnkN_eop``,
       ``lnk_clkN``, ``lnk_rst_nN``
     - 4 x 21
     - above the spine of partition N
   * - East
     - ``rec_data``, ``rec_valid``, ``rec_first``, ``rec_last``,
       ``rec_ready``
     - 68
     - along the strip
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - west corner
   * - South
     - ``time_base``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 170
     - along the edge

The Interface chapter, section Ports, gives the function of every port. The
floorplan check found all 324 pins on their edges and none of the south pins
under the output SRAM or its halo. Take each pin's place from the top's
LEF.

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
     - at most 5.1 ns; 3.240 ns slow, 1.448 ns fast
     - at most 0.8 ns across the 21,440 sinks: 0.404 ns slow, 0.185 ns
       fast; at most 0.5 ns within a level: top 0.334 / 0.185 ns, each
       partition 0.103 / 0.063 ns
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 10 ns
     - north edge, above partition N
     - at most 2.7 ns; 0.606 to 0.609 ns slow, 0.277 to 0.278 ns fast
     - not reported separately; the sign-off's clock check holds the
       partition's port registers within its bounds

The ``core_clk`` trunk runs east along the strip from the pin and splits into
a balanced tree to five regional gates, one below each partition and one for
the top. The trunk arrivals at the five gates must lie within 0.3 ns of
each other at both corners. ``make handoff`` writes them to ``trunk.rpt``:
1.389 to 1.557 ns at the slow corner (spread 0.169 ns) and 0.621 to 0.705 ns
at the fast corner (0.083 ns). The ``clock-report`` target gives the
insertion delay and skew of each level at the slow and fast corners; the
figures above are its output on these layouts. The mean arrival at the
partitions' registers is 2.909 to 2.951 ns and at the top's 3.094 ns (gated)
and 3.153 ns (ungated) at the slow corner.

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
add to the recorder's and bridge's registers: 2.951 ns at the slow corner
and 1.271 ns at the fast corner. ``time_base`` is not in that report. Its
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
     - +0.892, +0.586 ns
     - +3.990, -2.218 ns
   * - ``rec_`` outputs
     - slow
     - +3.060, +0.363 ns
     - +0.031, +3.236 ns
   * - ``reg_`` inputs
     - slow
     - +1.179, +0.482 ns
     - +4.278, -2.321 ns
   * - ``reg_`` outputs
     - slow
     - +3.333, +0.320 ns
     - +0.323, +3.212 ns
   * - ``rec_ready``
     - fast
     - +2.648, +0.155 ns
     - +3.983, -1.052 ns
   * - ``rec_`` outputs
     - fast
     - +3.674, +0.151 ns
     - +2.378, +1.398 ns
   * - ``reg_`` inputs
     - fast
     - +2.789, +0.143 ns
     - +4.124, -1.064 ns
   * - ``reg_`` outputs
     - fast
     - +3.849, +0.137 ns
     - +2.537, +1.359 ns

The budgets take the mean arrival as their reference, and under it every
margin is positive. Counted from the pin, the inputs miss hold by up to
2.32 ns, so the recorder and the register bridge must be clocked at the mean
arrival, late by the figure above, and not from the clock pin.

Counted from the pin, the block's registers capture the inputs about one
mean arrival after your register has launched them, so every input loses
that much hold margin, and the outputs reach your register that much later,
so they lose the same amount of setup, as the table shows.

The link receivers need the same care. Their data must stay at the pins
until the link clock has reached the block's input registers. A receiver
that launches data on the clock it forwards must hold the data that long, or
delay it. That time is the link clock's insertion delay, 0.609 ns at most at the slow
corner.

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

Scan
====

In shift mode ``scan_en`` is high, every clock pin carries the 25 MHz scan
clock, and every regional gate is open. The chains shift at the rising edge
of their clock. Each chain enters on a ``scan_in`` bit and leaves on the
``scan_out`` bit of the same index, with a budget of 10 ns on both sides
(a quarter of the shift period) from the mean arrival of its clock.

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
     - 1,302 each
   * - ``4N+3``
     - ``lnk_clkN``
     - partition N, link domain
     - 347
   * - ``16`` to ``20``
     - ``core_clk``
     - top
     - 1,153 or 1,154

The chains are stitched by location after placement, so their lengths and
order come from the layout. The plan keeps each near 1,200 flip-flops: the
partition's 3,906 core-domain scan flip-flops give 1,302 on three chains
(977 on four would lie further from it). ``make scan-shift`` shifts a
pattern through all 21 chains of the final netlists and passes.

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
     - Metal1 rails, TopMetal1 and TopMetal2 straps. TopMetal2 carries power
       only and joins the partitions' TopMetal1 pins.
     - 1.5% from the block's pins to the partitions' pins and the top's cells
   * - ``plf_link``
     - Metal1 rails, Metal5 straps (horizontal, in pairs) and TopMetal1
       straps (vertical), which reach the banks' Metal4 supply pins through
       stacked vias
     - 1.5% from its TopMetal1 pins to its cells

The two shares make up the 3% per rail of the block, because the drops of
the levels add. The drop of your grid up to the block's pins comes on top.
The whole sign-off runs measured a static drop of 0.053% (VDD) and 0.090%
(VSS) in the partition and 0.064% and 0.079% in the top, with the
workload's activity at the typical corner.

Views
=====

``make handoff`` builds every view from the final layouts into
``build/handoff/<level>/``, beside a ``MANIFEST`` that names for each file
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
       which it is a copy (Whole sign-off of the revised layouts)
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

The last column names the run records of the earlier layouts where no later
record is named; the layouts of commit cd2a351 replaced every view, and the
same commands read them again (run records Descriptor storage in the line
banks and Whole sign-off of the revised layouts). The idle
power is 9.305 mW against 133.950 mW of the workload's standard-cell power,
6.95% (limit 15%, with the links quiet and every regional gate closed,
typical corner).

Open items
==========

These items of the sign-off are open and bear on you (``signoff/pending``
lists each with its figure):

* The die, 3,351.36 x 1,984.50 um (6.651 mm², 1.69:1), is above the locked
  goal of at most 6.3 mm², and the partition (1.310 mm²) is above its goal
  of 1.28 mm². Both are derived at 63% in the partitions from the netlist
  at RTL freeze, which grew with the descriptor storage, and the strip is
  raised to 340 um because Metal5 overflowed over the output SRAM at the
  297 um that the cells need.
* The top's synthesized cells fill 54.7% of the strip's rows against the
  60% target, because the strip's height is set by routing.
* The testbench catches 24 of 30 mutants of the top's draw, against a bar of
  26 (the partition's draw passes with 26 of 30). Two survivors keep the
  top's gate open, which only power shows; three are not shown to be
  invisible and no run aims at them (testbench notes, section Mutants that
  survive).

Whole sign-off runs on these layouts (run record Whole sign-off of the
revised layouts) found no other open item: timing in both modes at the slow
and fast corners, electrical limits, clocks, DRC, LVS, IR drop, power,
gate-level simulation and equivalence pass at both levels.
