==============
Power recovery
==============

Release 2.0 recovers the power of the registers and their clock on the
revision 2 function, in a new layout of both levels inside the outline of
release 1.1. The partition's registers are gated by clock gates that
synthesis infers, the top's widest register groups by gates in the RTL,
the control stream's GAPS and REPLAYS counters are gone, and both levels
hold spare gates (Design plan, sections Fine-grain gates and Spare gates).
Unless a row names another run, the figures come from ``make pd-link pd-top
THREADS=8`` at commit d03afe4, the sign-off command's whole runs of both
levels on those layouts (8 threads) and the own checks on them. Release 1.1
figures are those of run record Release 1.1.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - Revision 2 (the patches of ECO 1) is the RTL and testbench. GAPS_4
       and REPLAYS_4 hold no register. The top's window entries, landing
       words, arrival register, fresh row and skid entries are clocked
       through 38 ``clock_gate`` wrappers. Frozen at commit 8a14b3d.
   * - Synthesis
     - Infers ``sg13g2_slgcp_1`` for each group of four or more register
       bits that share a load enable, writes its hints and a register
       record, and counts gates and gated bits.
   * - Scan
     - Every gate's test enable is on ``scan_en`` (641 moved in the
       partition), in the scan stage and in the ECO netlist.
   * - Clock trees
     - The top's gated nets are built first and the top's tree is balanced
       against them. Region means are taken at the registers, the wide rule
       stops at the five regional gates, and the top's trees are counted
       0.40 ns later for routing.
   * - Spares
     - 36 groups in the partition and 59 at the top, with a room of 300
       free sites beside the register port's read registers (run record
       Spare gates).
   * - Checks
     - Equivalence takes the gates as enables with the hints; a test-enable
       check; flat timing reports the gates' enable slack; the floorplan
       check judges the netlist's fill of the held outline.

Synthesis
=========

.. list-table:: Synthesis at the freeze (commit 8a14b3d)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Fine-grain gates
     - Register bits behind them
     - Cell area
   * - ``plf_link``
     - 641, inferred
     - 2,744 of 4,225 (670 in groups under four bits)
     - 327,215 um² (355,583 at release 1.1)
   * - ``plf_top``
     - 38, in the RTL
     - 3,520 of 5,774
     - 427,408 um² (492,385 at release 1.1)

A first trial of the partition, with no minimum width and a pattern that also
exempted the partition's ``stage_*`` registers, gave 704 gates for 3,054 bits,
304 of which kept their multiplexer. Removing the dead counters takes 32
registers out of each partition (4,257 to 4,225).

Gating at the top
=================

Trial syntheses of the top with ``set_clock_gating -cells sg13g2_slgcp_1``
added to the synthesis script (8 ns, the functional constraints, the
partition as a black box) looked for the reason why the top gets no gate.
Each row changes one thing against the first, in a scratch copy of the RTL
or the constraints. The counts are synthesis's own note on gating.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Trial
     - Gates for register bits
   * - RTL and constraints of the freeze
     - 0 for 0
   * - The top's regional gate replaced by a wire
     - 0 for 0
   * - All five regional gates replaced by wires
     - 0 for 0
   * - The partition's timing view in place of the black box
     - 0 for 0
   * - The partition's RTL in place of the black box
     - 122 for 608, all in the link FIFOs of two partitions
   * - Constraints cut to the clocks and their uncertainty
     - 0 for 0
   * - Reset inputs taken out of the reset exceptions, or given an input
       delay with or without those exceptions
     - 0 for 0
   * - ``scan_en`` given an input delay, with or without its case analysis
     - 0 for 0
   * - ``-not_by_async_resets``, ``-shut_in_reset``, or ``scan_en`` named a
       reset input
     - 0 for 0
   * - Reset synchronizer, or window, formatter, output buffer and register
       block, kept as modules of their own
     - 0 for 0
   * - Scan bypass of the reset synchronizer as a kept ``sg13g2_mux2_1``,
       or written as ``rst_n & (scan_en | stage)``
     - 0 for 0
   * - The four top modules reset straight from ``core_rst_n``
     - 753 for 3,740
   * - Scan bypass removed (``rst_n_out = stage``)
     - 817 for 4,027
   * - Scan bypass written as ``rst_n & stage``, without ``scan_en``
     - 807 for 3,987
   * - Each top module synthesized alone, its reset a port
     - window 562 for 2,792, output buffer 156 for 780, formatter 17 for
       80, register block 23 for 112

So the cause is ``scan_en`` on the registers' resets. Every top register
takes its reset from a reset synchronizer, whose output is ``rst_n`` in scan
shift and the last stage otherwise, and with ``scan_en`` reaching a reset
that way synthesis gates no enable anywhere in the design. The bypass is
needed so that scan can control the resets behind the synchronizers, so it
stays, and the top's widest groups are gated in the RTL through the
``clock_gate`` wrapper instead (Design plan, section Fine-grain gates): 38
gates for 3,520 bits. The partition is synthesized on its own with its reset
at a port, and there inference serves (641 gates for 2,744 bits).

Mutants
=======

Both levels' mutant checks ran at the new freeze, before layout, with
``signoff run --only design,bench,coverage,mutants`` (4 threads), the
partition at commit 3eb404d and the top at commit 8a14b3d. The locked bench
needed no new case.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - All mutants (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``plf_link``
     - 27 of 30
     - 16 of 20
   * - ``plf_top``
     - 27 of 30
     - 16 of 20

Layout
======

The first layout of the top with its RTL gates missed setup by 1.597 ns and
hold by 0.920 ns at global route. The tree builder builds only the nets that
it is given, so the 38 gated nets got no tree, the top's mean latency read
7.2 ns, and the trunk delayed every region to match. Listing the gated nets
brought the mean to 3.09 ns, but built in one call with the region's tree
the gated branches came out 0.6 to 0.9 ns behind the top's other registers,
and 121 of 217 port registers broke the sign-off's 0.5 ns port skew.
Built first, they are balanced against, and port skew fell to 0.217 ns. The
routed top then ran 0.29 to 0.46 ns later than the trunk's placement
estimate (0.04 to 0.07 ns without the gates), which cost flat hold
-0.013 ns at ``rec_ready``. The trunk now counts the top's trees 0.33 ns
later, the mean of three routed tops (run record Fine-grain gates in the
top clock). The partition's layout closed at its first run.

.. list-table:: Final layouts, commit d03afe4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``plf_link``
     - ``plf_top``
   * - Setup, hold (sign-off, both modes, every corner)
     - +0.537, +0.116 ns
     - +0.134, +0.094 ns
   * - Flat timing, whole hierarchy
     -
     - func setup +0.099 ns (slow), hold +0.063 ns (fast); shift +1.248 /
       +0.063 ns
   * - Gate enables, flat (setup at slow, hold at fast)
     -
     - +0.163 ns at ``u_window.g_entry[11]``, +0.207 ns in a partition
   * - Insertion, slow / fast
     - 1.284 / 0.587 ns alone
     - 3.754 / 1.660 ns
   * - Skew in the level, slow / fast
     - 0.238 / 0.093 ns
     - 0.337 / 0.245 ns; 0.424 / 0.245 ns across ``core_clk``
   * - Registers behind fine-grain gates: insertion, skew (slow)
     - 1.268, 0.123 ns alone
     - 3.661, 0.277 ns
   * - Trunk arrival spread, slow / fast
     -
     - 0.084 / 0.047 ns
   * - Regional means spread, slow / fast
     -
     - 0.181 / 0.135 ns (plan budget 0.1 ns)
   * - Rows filled, placed / final (limit 85%)
     - 77.7% / 81.4% (84.6% at release 1.2)
     - 66.0% / 74.6%
   * - Netlist in the held outline
     - 59.4% (target 63%)
     - 51.0% of the strip (target 60%)
   * - Routing
     - 0 markers, 0 antenna faults
     - 0 markers, 0 antenna faults

The sign-off lists no ``gating`` item for these gates: their enables are
timed as setup and hold checks at each gate's clock pin, inside the setup
and hold items, and flat timing reports them apart (``make flat-timing``).
The regional means spread 0.181 ns at the slow corner against the plan's
budget of 0.1 ns, because the trunk's delay steps leave 0.095 ns and the
partitions' routed means differ by up to 0.1 ns. The skew across
``core_clk`` stays within its limit of 0.8 ns.

Power
=====

The sign-off command's figures, on its workload run at the typical corner
with extracted parasitics. Release 1.1's are those of its release run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mW
     - ``plf_link`` 1.1
     - ``plf_link`` 2.0
     - ``plf_top`` own 1.1
     - ``plf_top`` own 2.0
   * - Sequential
     - 22.035
     - 9.847
     - 31.239
     - 14.778
   * - Clock
     - 8.628
     - 7.064
     - 12.445
     - 6.815
   * - Combinational
     - 1.978
     - 1.792
     - 2.172
     - 1.865
   * - SRAMs
     - 1.867
     - 1.867
     - 0.488
     - 0.487
   * - Total
     - 34.507
     - 20.571
     - 46.343
     - 23.945

The top's figure with its four partitions is 106.229 mW (184.372 at
release 1.1, goal at most 138.0 mW), and its own share 23.945 mW (budget
34.0 mW). The partition meets its goal of 26.0 mW.

The own idle report (``make idle-power``, typical corner, routed netlists
with extracted parasitics) over the standard cells of the whole block:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mW
     - Workload, 1.1
     - Workload, 2.0
     - Idle, 2.0
   * - Sequential
     - 66.386
     - 31.353
     - 4.342
   * - Clock network
     - 48.585
     - 35.837
     - 3.612
   * - Combinational
     - 10.102
     - 9.080
     - 0.217
   * - Standard cells
     - 125.108
     - 76.288
     - 8.184

Under the workload the ``core_clk`` registers see 36.75% of the clock's
edges on average (100% at release 1.1). Idle is 10.73% of the workload
(limit 15%, 7.36% at release 1.1, where the workload figure was larger).

Scan and equivalence
====================

The scan stage moved the test enable of 641 partition gates to ``scan_en``;
the top's 43 gates (five regional, 38 fine-grain) had it in the RTL. ``make
test-enable`` found every gate on ``scan_en`` at both levels and failed on a
partition with one tied gate. ``make scan-shift`` shifted through all 25
chains of the final netlists. The final netlists were proved equal to the
RTL with the gates taken as enables and the synthesis hints (``make
equiv-final``), and ``make equiv-bad`` failed on a gate given another
gate's enable.

Spare gates
===========

36 groups in the partition and 59 at the top, 13 gates and three tie cells
each, every point of the spine's and the strip's rows within 79 um of a
group, and a room of 300 free sites beside the register port's read
registers (run record Spare gates). The floorplan check found a group at
0 um from the read registers and 15,687 free sites within 100 um of them
(fill counted as free).

Sign-off
========

Whole runs of the sign-off command (8 threads, no release bars) on the
layouts of commit d03afe4, after the figures of ``runs/signoff.csv`` were
recorded from them::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults

From the top's report: ``goals power_mw 106.23 (at most 138)``, ``lvs
top/plf_top compared 55980 instances, 31732 nets and 326 ports``, ``drc deck
ran 862 KLayout rules`` with no marker, ``ir drop/VDD 0.29075 %`` and
``drop/VSS 0.25342 %`` (at most 1.5), and ``levels plf_link ... says
PASS``.

What failed on the way
======================

* Inference at the top, in every form tried (section Gating at the top).
* The top's first layout, with no trees behind its gates (setup -1.597 ns,
  hold -0.920 ns at global route), and its second, with the gated branches
  built together with the region's tree (port skew 0.641 ns, limit 0.5).
* A routing allowance of 0.06 ns (flat hold -0.013 ns), then 0.40 ns (the
  top's regions 0.1 ns early on the layout with spares).
* The repair stage's unchanged copy kept its input's date, so make redid the
  partition's last stages and the whole top at every call.
* The clock report and flat timing counted the spare gates' unread outputs
  as drivers without parasitics.
