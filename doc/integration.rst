=================
Integration notes
=================

SANICLE-PLF is delivered as one hardened block, ``plf_top``, which contains
four placements of the hardened partition ``plf_link``. Its outline is a
rectangle of about 3,440 x 1,980 um (estimate until RTL freeze) with the link
pins on the north edge, the recorder pins on the east edge, and the clock,
reset, time base, register and scan pins on the south edge. This chapter
tells you what the chip around it must provide and what you receive.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Clock
     - Period
     - Enters at
     - Inside the block
   * - ``core_clk``
     - 8 ns
     - South edge, west corner
     - Trunk to five regional gates and an ungated branch, insertion delay
       at most 5.1 ns (4.3 ns planned)
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 10 ns
     - North edge, above the middle of partition N
     - Local tree at the partition's north edge, at most 2.7 ns (1.5 ns
       planned)

The link clocks are forwarded by the link receivers and are asynchronous to
``core_clk`` and to each other. Every crossing inside the block is
synchronized, so you need no relation between them. In shift mode all five
clock pins carry the 25 MHz scan clock (40 ns).

The block's constraints use a setup uncertainty of 0.25 ns on ``core_clk``
and 0.30 ns on the link clocks, and a hold uncertainty of 50 ps, with 5%
on-chip-variation derates. Your chip clock network must stay within these
figures at the block's pins.

Port timing
===========

Every port budget counts from the mean clock arrival at the port registers
inside the block, not from the clock pin. That is the sign-off's port model.
The registers on port paths lie within 300 ps of their mean, which the
sign-off's clocks check holds.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Clock
     - Budget
     - Meaning
   * - ``lnkN_data``, ``lnkN_valid``, ``lnkN_sop``, ``lnkN_eop``
     - ``lnk_clkN``
     - input 4.5 ns
     - Stable at the pins from 0 ns to 4.5 ns after the link clock reaches
       the input registers
   * - ``rec_ready``
     - ``core_clk``
     - input 4.0 ns
     - Stable from 0 ns to 4.0 ns after the core clock reaches the port
       registers
   * - ``rec_data``, ``rec_valid``, ``rec_first``, ``rec_last``
     - ``core_clk``
     - output 3.6 ns
     - The receiving register needs 3.6 ns before the next edge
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

The budgets hold only if the recorder, the register bridge and the time base
are clocked with the same insertion delay as the block's port registers. The
core clock reaches those registers about 4.3 ns after the ``core_clk`` pin.
Balance the chip's clock tree so that the registers of the recorder, the
register bridge and the time-base counter that face these ports see the same
edge within the block's 0.3 ns. A recorder clocked from the ``core_clk`` pin
without that delay would see ``rec_data`` change about 8.7 ns after its own
edge, which is past the next one.

The same applies to the link receivers. Their data must be stable at the
pins until the link clock has reached the input registers, about 1.5 ns after
the edge at the ``lnk_clkN`` pin (estimate). A receiver that launches data on
the clock it forwards must hold it that long, or delay the data.

``reg_req`` is timed in one cycle. The address, direction and write data are
used only once they have been stable for two cycles.

Reset sequencing
================

The Interface chapter gives the minimum lengths and the behaviour of every
port. For chip integration:

#. Assert ``core_rst_n`` and every ``lnk_rst_nN`` with the clocks running.
   Assertion may be asynchronous.
#. Hold ``core_rst_n`` low for at least 8 core cycles and each link reset for
   at least 4 link cycles.
#. Release them in any order and at any phase. The block synchronizes every
   release itself.
#. Register requests are served from the first cycle after ``core_rst_n``
   rises. Packets are logged from at most 48 link cycles after the later of
   the two releases, and earlier packets are dropped whole.

A link reset alone may be applied at any time, for example when a receiver
loses lock, and affects only its link. A core reset alone also restarts the
link sides. Keep every reset high in shift mode.

Views
=====

``make handoff`` builds every view from the repository into
``build/handoff/<level>/``, beside a ``MANIFEST`` that names for each file
its corner or mode, the stage file it was made from, a checksum and what it
rests on. The slow corner is 1.08 V and 125 C, the typical corner 1.20 V and
25 C, and the fast corner 1.32 V and -40 C. The kit has one extraction rule
set, which is nominal, so the typical SPEF is extracted with it and the slow
and fast SPEF scale its capacitance by 1.12 and 0.88, with the resistance
left nominal. Every figure that rests on the slow or fast SPEF, or on a
partition's Liberty view, is therefore an estimate.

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
     - None since it was written; DRC and LVS last ran on the layouts of
       commit b27e33a (Whole sign-off on the merged GDS)
   * - LEF
     - ``plf_link``
     - 
     - ``plf_link.lef``
     - The top's layout from floorplan to ECO stage (ECO stage)
   * - LEF
     - ``plf_top``
     - 
     - ``plf_top.lef``
     - None since it was written
   * - Liberty
     - ``plf_link``
     - slow, fast
     - ``plf_link_slow.lib``, ``plf_link_fast.lib``
     - The top's layout, its sign-off timing checks, and the port budget
       check (ECO stage, Hand-off views)
   * - Liberty
     - ``plf_link``
     - typical
     - ``plf_link_typ.lib``
     - None since it was written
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
     - None since it was written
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
     - Written from the clock report, committed as ``runs/handoff/trunk.rpt``
   * - Idle power
     - ``plf_top``
     - typical
     - ``idle_power.rpt``
     - Written from the idle-power check, committed as
       ``runs/handoff/idle_power.rpt``

The SDC files are written from the routed layout with every clock
propagated, and each port delay names the register nearest the mean clock
arrival as its reference pin, as the sign-off reads them. The partition's
Liberty views are written one corner a session from constraints without a
driving cell, because with several corners loaded the fast view would take
the slow clock-to-output. The top has no Liberty view. The SRAM timing at
the fast corner comes from the macro's model at -55 C, beside cells at
-40 C, which is on the safe side for hold into the macros.

Partition abstracts
===================

``plf_link`` measures about 830 x 1,705 um (estimate). Its LEF blocks
Metal1 to Metal5 over the whole outline except at the pins, and carries the
supply pins on TopMetal1, which the top's TopMetal2 straps join. The top may
not route signals over a partition.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - Place
   * - Link, 21
     - North edge over the spine, in the middle of the partition
   * - To the top, 465
     - East 240 um of the south edge, alternating Metal2 and Metal4

``u_link1`` and ``u_link3`` are placed mirrored (MY), so their pins to the top
lie at the west end of their south edges. Every partition pin is registered
inside the partition. Its Liberty is made from the routed partition with
its own constraints, without a driving cell that names the slow library, one
view for each corner. The partition's port budgets are in the Design plan,
section Boundary budgets.

Figures to expect
=================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Plan
   * - Trunk arrival at the five gates, both corners
     - within 0.3 ns
     - within 0.15 ns, about 1.8 ns after the pin
   * - ``core_clk`` insertion delay
     - 5.1 ns
     - 4.3 ns
   * - Skew across ``core_clk``
     - 0.8 ns
     - below 0.8 ns
   * - Idle standard-cell power against the workload's
     - 15%
     - about 5% (estimate)
   * - Static IR drop, partition plus top
     - 3%
     - 1.5% + 1.5%

The trunk report lists the arrival at each of the five gates at the slow and
fast corners. The idle figure comes from the ``idle`` run with the links
quiet and every regional gate closed, against the ``workload`` run. It is an
estimate until then, based on the roughly 300 flip-flops of the ungated branch
against about 19,600 in all (3,842 in each partition and 4,244 in the top at
first synthesis).

Open limits
===========

* The outline is the first estimate and is replaced from the synthesized cell
  area at RTL freeze. The pin places keep their edges and order.
* A burst of 25-pixel packets behind three full lines loses the packets
  beyond the 21 descriptors that window and descriptor queue hold for one
  link (Design review, DR-11 and DR-16). It stays open until the ``short``
  run shows no loss.
* Start words that arrive while a stopped region restarts, behind the one
  that woke it, are stamped 2 cycles late. Only packets shorter than their
  header can arrive that close together (Design review, DR-19).
* Control packets take space in the line banks, so control packets between
  full lines can leave a line without a bank when earlier lines wait long
  (Design review, DR-15).
* The figures of this chapter marked as estimates, and every figure that rests
  on the SRAM models, are replaced by measured ones after sign-off.
