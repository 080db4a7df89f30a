=========
ECO stage
=========

The repair of the routed layout used to run at the end of the routing stage,
where the router's own routed repair timed the extracted wires at nominal
capacitance and aimed at margins that stood in for the slow corner's 12 %
more (0.1 ns in the partition, 0.8 ns at the top). It is now a stage of its
own, ``flow/eco.tcl``, which reads ``7_route.odb`` and writes ``7_eco.odb``
and ``7_eco.def``. The final stage reads that checkpoint. Routing now ends
after detailed routing, so its checkpoint is exactly the database on which
the old flow made its last repair, and the first run of the new stage on
both levels is the demonstration recorded here (``make pd-link pd-top``,
``THREADS=4``, commits ca1ef11 and later).

How the stage decides
=====================

The stage extracts the routed wires, scales the capacitance for the slow
(x 1.12) and fast (x 0.88) corners as the final stage does, and times both
modes at both corners with ``scan_en`` held by case analysis, as sign-off
does. Its figures equal the final stage's to the picosecond. Slack below a
guard, or any slew, capacitance or fanout violator, counts as a violation.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Side
     - Guard
     - Target
     - Reason
   * - Setup
     - 0.025 ns
     - 0.05 ns
     - Sign-off read setup up to about 50 ps away from the scaled parasitics
   * - Hold
     - 0.075 ns
     - 0.1 ns
     - The clock tree's hold margin, which left +0.092 ns at sign-off before

The guard lies 25 ps under each target, which covers what routing after the
repair moves, so a repaired layout passes the check when the stage runs
again. Without a violation the stage copies its input. With one it repairs
only the sides that miss: the limits first (the driver is sized, and buffers
go where its size cannot reach), then setup by sizing alone, then setup with
buffers only if sizing left the target unmet, then hold. New and resized
cells are legalized with every other cell locked, the wires of each net
whose pins changed or moved are dropped, and the changed nets are routed
globally and in detail. The rows are filled again and the supplies
connected. The stage lists every change in ``7_eco_changes.rpt`` and the
failing paths it found in ``7_eco_violations.rpt``.

Via resistance
==============

The first run of the stage closed the top at +0.137 ns by its own check,
and the sign-off's timing check then read -0.054 ns on a formatter path::

   fail setup/func/slow_1p08V_125C: -0.054344 ns (at least 0),
     u_formatter.pair_data[99]$_DFF_P_/Q to u_formatter.arrive_data[35]$_DFFE_PP_/D

The path runs through weak cells into long wires. The platform's RC script,
which the flow reads for its wire estimates, sets every via to a tenth of
its resistance in the technology LEF (2 ohms for 20), and the flow's
extraction took that value too. Extracted with the LEF's via resistances,
the same layout read -0.054 ns in the stage's own check. Since commit
4cc61cd the ECO and final stages extract with the LEF's values, and the run
below is on that extraction.

What it found
=============

Partition: hold at the fast corner was +0.068 ns in both modes, under the
guard, on paths into the line banks::

   Startpoint: u_lane0.held[5]$_DFFE_PN0P_
   Endpoint: u_pool.g_bank2.u_bank2.u_macro
              0.07   slack (MET)

Top: setup at the slow corner missed on 13 endpoints, by up to 0.557 ns in
the merge window, 0.43 ns in the formatter and 0.24 ns at a regional gate's
enable register behind a partition output, and four nets were over the
capacitance limit::

   Startpoint: u_window.entry[1382]$_DFFE_PP_
   Endpoint: u_window.fresh_later[10]$_DFFE_PP_
                            -0.56   slack (VIOLATED)
   Startpoint: u_link1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_gates.gate_open[1]$_DFF_PN1_
                            -0.24   slack (VIOLATED)
   max_length17788/X                       0.30    0.32   -0.02 (VIOLATED)

What it changed
===============

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 14 12

   * - Level
     - Changes
     - Nets routed again
     - Router markers
     - Time
   * - plf_link
     - hold only: 10 cells resized, 121 inserted (113 sg13g2_buf_1, 4 other
       buffers, 4 delay cells)
     - 244
     - 0
     - 6.8 s
   * - plf_top
     - limits: 72 cells resized, 8 buffers inserted; setup: 14 cells
       resized (11 up, 3 down), after which the buffering pass found nothing
       to do; hold untouched
     - 188
     - 0
     - 20.8 s

Before and after
================

WNS in ns from the stage's own check, before and after it. The last column
is the final stage of the old flow, commit 6ba9793, whose routed repair ran
inside the routing stage. The sign-off rows come from ``signoff run --only
slack,electrical`` on the new final layouts (slack and electrical pass at
both levels) and, for the old flow, from the whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14

   * - Level
     - Figure
     - Before
     - After
     - Old flow
   * - plf_link
     - setup, func, slow
     - +0.069
     - +0.070
     - +0.076
   * - plf_link
     - hold, func, fast
     - +0.068
     - +0.097
     - +0.098
   * - plf_link
     - limit violators
     - 0
     - 0
     - 0
   * - plf_link
     - sign-off setup / hold
     -
     - +0.094 / +0.097
     - +0.092 / +0.092
   * - plf_top
     - setup, func, slow
     - -0.557
     - +0.067
     - +0.490
   * - plf_top
     - hold, func, fast
     - +0.110
     - +0.110
     - +0.111
   * - plf_top
     - limit violators
     - 4
     - 0
     - 0
   * - plf_top
     - sign-off setup / hold
     -
     - +0.048 / +0.105
     - +0.537 / +0.109

The top keeps about 0.42 ns less setup slack than under the old flow,
because the old repair aimed 0.8 ns past zero at nominal capacitance with
low via resistance, and the stage aims 0.05 ns past zero on the slow
corner's own extraction. The partition's old figures rest on the low via
resistance too.

After the stage, flat timing of the whole hierarchy gives func setup +0.068 ns (slow) and hold +0.097 ns (fast), shift +1.040
and +0.097 ns. The
clock report gives 2.944 ns of insertion at the slow corner (2.78 ns with the
old extraction), skew 0.303 ns across ``core_clk``, and trunk arrivals at
the five gates within 0.027 ns (slow) and 0.017 ns (fast). Idle power is 7.75 % of the workload's (8.277 mW against 106.846 mW).

Unchanged when clean
====================

The stage was run again on its own output of each level, with
``ECO_INPUT=build/<level>/7_eco.odb`` and a scratch ``STAGE_DIR``. Both
found no violation and copied the checkpoint, and ``cmp`` found both files
equal::

   eco: no violation, 7_eco.odb copied to 7_eco.odb
   $ cmp build/plf_top/7_eco.odb build/eco_rerun/plf_top/7_eco.odb     (no output, exit 0)
   04ea6666a2b0a4b4da8bac578154d795b497c9f883e6dad34bbb203e0ea8f27e  build/plf_link/7_eco.odb
   04ea6666a2b0a4b4da8bac578154d795b497c9f883e6dad34bbb203e0ea8f27e  build/eco_rerun/plf_link/7_eco.odb
   ef5acb16c5130efa6d1525399a38ddd6ad0b88b26a84c31da54c394a2bbce648  build/plf_top/7_eco.odb
   ef5acb16c5130efa6d1525399a38ddd6ad0b88b26a84c31da54c394a2bbce648  build/eco_rerun/plf_top/7_eco.odb

Repeated runs of both levels from the floorplan gave the same figures and
change counts.

Functional ECO trial
====================

``make eco ECO_PATCHES=tests/cases/eco_trial.patch`` tried the functional
path on a change that makes the partition's control register read bit 15
as 1. Both levels were synthesized from the patched copy, and each new
netlist was given the final layout's scan flops and chain order (3,911
flops and 4 scan outputs in the partition, 4,235 flops and 20 scan outputs
at the top).
Without that step the netlist take had rewired 8,971 nets of the partition,
and global routing overflowed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 44 20

   * - Level
     - Nets changed by the take
     - Stage result
     - Sign-off
   * - plf_link
     - 14
     - 6 cells added (the new read logic and a tie cell), no repair
       needed, 14 nets routed again, 0 router markers, slack unchanged
     - frozen 5 of 5, equivalence with the patched netlist 6 of 6
   * - plf_top
     - 0
     - no violation with the partition's new views, so ``7_eco.odb`` is a
       byte-for-byte copy of the frozen ``8_final.odb`` (``cmp`` equal)
     - not run

The sign-off ran as ``signoff run signoff/eco/plf_link.toml -D
build=build/eco/plf_link --only frozen,equiv``.

Not done
========

* No whole sign-off ran on the new layouts, so DRC, LVS, IR drop and the
  record of ``runs/signoff.csv`` (whose top setup figure moves by more than
  2 % of the period) are unchecked.
