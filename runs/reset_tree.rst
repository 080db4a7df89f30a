===========
Reset trees
===========

Every reset net of both levels is now a buffered tree from its source,
built by ``flow/reset_tree.tcl``. In the partition the sources are the core
reset pin ``core_rst_n`` (3,413 register resets) and the two link-side
synchronizers ``u_capture.u_core_reset`` and ``u_capture.u_link_reset``. At
the top they are the core reset synchronizer ``u_gates.u_reset_sync`` and
the six region stages ``u_gates.reset_stage_n*``, whose nets reach the four
partitions' ``core_rst_n`` pins, the top's own region (914 register resets)
and the gate control (152). The settings name the sources, the fanout
(8, the library's limit) and the longest wire between two cells of a tree
(800 um) in each level's placement section.

The figures below compare the layouts of commit 7895602 (before) with those
of commit c672353 (after), both from ``make all THREADS=8``. Reset figures
come from ``make reset-report`` on the final stage, sign-off figures from
``signoff run signoff/NAME.toml --only slack,electrical -j 4``.

Cause
=====

No step of the flow built the reset nets. Timing-driven global placement
buffers them with repair steps of its own and keeps those buffers, and the
placement's repairs then buffered them further for slew and fanout and
rebuffered them for the recovery checks that missed at placement (the
partition's placement started at -0.252 ns on ``u_pool.bank_word[63]``'s
reset). Each repair served the worst sinks of its moment, so the nets grew
into long strings of buffers. The reset report of the baseline::

   reset: core_rst_n  net core_rst_n  3417 sinks  706 repeaters 15 levels fanout 8 arrival 8.274 ns
   reset: core_rst_n repeaters by name: rebuffer 673 fanout 27 load_slew 6
   reset: u_gates.reset_stage_n[4].u_stage  915 sinks  206 repeaters 33 levels fanout 8 arrival 8.713 ns
   reset: u_gates.reset_stage_n[5].u_stage  152 sinks   85 repeaters 47 levels fanout 8 arrival 9.775 ns

At the top the control region's reset arrived 6.6 ns after its stage was
clocked. In the partition the worst setup figure of sign-off (+0.210 ns) was
the recovery of ``u_capture.u_core_reset.stage[0]``, which the core reset
pin reached through eleven buffers in 1.47 ns of a 1.67 ns budget (the
pin's input delay of 5.0 ns counts from the mean clock arrival, and the path
into the link clock's synchronizer is bounded by 8 ns).

Fix
===

Placement sources the tree script after the port buffers and before its
repairs. For each source the script takes out the buffers that global
placement left on the net (644 on the partition's core reset, 160 and 37
on the top's region and control nets). The register reset pins are then
cut into groups of at most 8 pins and at most 800 um across, by halving at
the median along the longer side, and a buffer is put at each group's
centroid. The buffers are grouped again, level by level, up to one top
buffer, so every register pin sits the same number of levels below it. The
synchronizers' own flops, gates and partition pins hang on the first
buffer, so that they see the reset as early as the source allows. A wire
longer than 800 um gets a repeater every 800 um, and each buffer is sized
for its pins and wire.

The buffers and their nets are held from the later repairs with
``set_dont_touch``. With the buffers held alone, the repairs put 102
buffers into the partition's tree (94 of them named ``fanout``), and its
worst reset recovery fell to +0.132 ns. With the nets open for the whole
routing stage, its repairs and the ECO stage's still put 97 buffers into
the partition's tree and 135 into the top's two large trees. The routing
and ECO stages now open the held nets only around antenna repair, because
a diode cannot join a held net (the first run with held nets stopped
there). At
the top the trunk script moves each gate's enable register beside its gate
after placement, which stretched one leaf net to 0.81 pF and a slew of
4.36 ns at ``u_gates.gate_open[3]``, so the clock tree stage builds the top's
trees again behind the trunk.

Results
=======

.. list-table:: Reset and register timing of the final layouts (ns)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Latest reset arrival, func slow
     - 8.274
     - 7.632
     - 9.775
     - 6.224
   * - Recovery, func slow
     - +0.196
     - +0.669
     - +0.880
     - +4.373
   * - Recovery, shift slow
     - +5.586
     - +6.288
     - +0.843
     - +4.190
   * - Recovery, func fast
     - +1.683
     - +1.948
     - +4.940
     - +6.055
   * - Recovery, shift fast
     - +6.972
     - +7.261
     - +5.040
     - +6.169
   * - Removal, func fast
     - +0.212
     - +0.285
     - +0.219
     - +0.239
   * - Removal, func slow
     - +0.619
     - +0.776
     - +0.629
     - +0.655
   * - Partition reset pins from the top, func slow
     -
     -
     - +1.145
     - +3.571
   * - Register setup, func slow
     - +0.580
     - +0.561
     - +0.181
     - +0.105
   * - Register setup, shift slow
     - +27.738
     - +27.795
     - +26.734
     - +25.817
   * - Register hold, func and shift fast
     - +0.102
     - +0.110
     - +0.084
     - +0.094
   * - Buffers on the reset nets
     - 710
     - 499
     - 300
     - 181
   * - Longest string of buffers
     - 15
     - 6
     - 47
     - 8

Arrival counts from the clock edge, so it holds the partition pin's input
delay of 6.1 ns and, at the top, the stages' clock latency of about 3.2 ns.
Removal is not timed in shift mode, where the constraints take the reset
pins' hold paths out. The partition's worst recovery is now the link-side
synchronizer ``u_capture.u_link_reset.stage[1]``, which the core reset pin
reaches through an AND gate. The core reset tree itself leaves +0.935 ns.
The partition pins' figure is the setup check of the partition's timing
model on its ``core_rst_n`` pin. Its buffer count holds the port buffer.

.. list-table:: Each reset tree, before and after
   :header-rows: 1
   :widths: 34 10 14 14 14

   * - Source
     - Sinks
     - Buffers
     - Levels
     - Arrival (ns)
   * - ``core_rst_n`` (partition)
     - 3,417
     - 706, 493
     - 15, 6
     - 8.274, 7.632
   * - ``u_capture.u_core_reset``
     - 5
     - 0, 2
     - 0, 2
     - 1.116, 1.352
   * - ``u_capture.u_link_reset``
     - 18
     - 4, 4
     - 2, 2
     - 1.736, 1.628
   * - ``u_gates.u_reset_sync``
     - 6
     - 3, 1
     - 3, 1
     - 4.481, 3.894
   * - ``reset_stage_n[0]`` to ``[3]``
     - 2 each
     - 0 to 4, 1 to 4
     - 0 to 4, 1 to 4
     - 6.775, 5.304 (latest)
   * - ``reset_stage_n[4]`` (top region)
     - 915
     - 206, 141
     - 33, 8
     - 8.713, 6.224
   * - ``reset_stage_n[5]`` (gate control)
     - 152
     - 85, 31
     - 47, 6
     - 9.775, 5.822

.. list-table:: Flow and sign-off figures, after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``plf_link``
     - ``plf_top``
   * - Final stage setup, func slow and shift slow
     - +0.561, +4.097
     - +0.105, +1.120
   * - Final stage hold, func fast and shift fast
     - +0.110, +0.110
     - +0.094, +0.094
   * - Router markers, antenna faults
     - 0, 0
     - 0, 0
   * - Cells, fill excluded (before)
     - 24,819 (25,235)
     - 38,160 (37,027)
   * - Sign-off setup and hold (before)
     - +0.613, +0.103 (+0.210, +0.102)
     - +0.190, +0.093 (+0.158, +0.057)
   * - Sign-off slack and electrical
     - PASS, PASS
     - PASS, PASS

Equivalence of both final netlists with the RTL passed (``make
equiv-final``), the scan shift passed through the 4 and 21 chains (``make
scan-shift``), the four-state reset simulation passed at both levels and on
the RTL (``make reset-4state``), and the floorplan check passed at the
partition and failed at the top only on the strip's utilization (54.7%
against 60%), which ``signoff/pending`` lists.

What is open
============

The top's register setup fell from +0.181 to +0.105 ns at the final stage
on paths that hold no reset, and its sign-off figure rose from +0.158 to
+0.190 ns. The top's placement and repairs differ from run to run with any
change of cells, and its ECO stage inserted 479 cells against 17 before.
The top's global route needed more passes than before (79,797 tracks of
overflow in the first routes against 44,051) and ended with no edge short of
tracks. The top's ``core_rst_n`` port net, which reaches the synchronizer
and the scan bypass of every stage, is no source of a tree and still
carries the repairs' buffers (ten on the way to one bypass at the clock
tree stage). It is timed only against 8 ns bounds with no input delay.
Whole sign-off was not run on these layouts.
