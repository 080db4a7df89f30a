=====================================
Whole sign-off of the revised layouts
=====================================

The layouts of the descriptor-storage RTL (frozen at commit 598ca15) and the
folded floorplan were built at 8 threads (run record Descriptor storage in
the line banks, section Top layout) and judged by whole sign-off runs, the
partition first and then the top. The first runs found faults in the
benches, the scripts and the constraints, not in the layouts; each was fixed
at its cause and the runs were repeated.

First runs
==========

Partition, layouts of commit 7469b27, 8 threads:

* ``gatesim``, ``power`` and ``ir`` failed: every gate-level run of the top
  bench stopped at ``ERROR ... scan_out is 000008 outside shift mode``. In the
  stitched netlists each ``scan_out`` bit shows its chain's last flip-flop, so
  the bench's check that it is 0 outside shift mode held for the RTL alone.
  The interface now leaves ``scan_out`` unfixed outside shift mode and neither
  bench checks it there (commit af41986).
* ``gatesim`` also failed the ``idle`` run on the synthesized netlist: ``the
  clock of partition 0 stood still while link 0 woke``. Netlist runs fill the
  bench's undriven variables, the clock probe's flag among them, so the bench
  counted edges of a probe that was not bound. The probe now counts only with
  ``+clock_probe`` as well.
* ``sdc`` failed: ``limits/shift: set_max_delay: 40 (at most 8)``. The reset
  pins' paths through the synchronizers' bypass in mode ``shift`` were bounded
  by one shift period. They are now bounded by 8 ns at both levels, and the
  partition's ``core_rst_n`` takes no input delay in that mode (commit
  cd2a351; the layouts were built again, see the record above).

The own scripts on the same layouts found two more faults: the partition's
gate-level harness still named the ports that the change removed, so scan
shift and the four-state reset stopped at elaboration (fixed in commit
ce036e7), and flat timing and the port-budget report counted the 16 unused
``reg_wdata`` bits as unconstrained or untimed (fixed in commit 192043f).

Partition, layouts of commit cd2a351, 8 threads: every check passed but
``record``, whose figures in ``runs/signoff.csv`` were those of the earlier
layouts (22 figures missing, 9 outside 2%), and the open die goal. The
mutant score passed: 26 of 30, 16 of 20 in control logic.

Top, the same layouts, 14 threads: timing (setup +0.158 ns, hold +0.057 ns),
electrical, clocks, DRC (1,316 s), LVS, IR, power, gate-level simulation,
equivalence and coverage passed. It failed on:

* ``exceptions``: ``2 of 14 exceptions match no path in any mode``, the
  bound and the hold exception from ``core_clk`` to the link clocks in the
  ``shift`` constraints. In that mode the core reset reaches the partitions'
  link reset synchronizers from the pin through the bypass, so no path runs
  from ``core_clk`` to a link clock; both lines were removed.
* ``routing``: the pending row for the four Metal1 shorts of the first
  layout had nothing left under it, and was removed.
* ``levels``: the partition's report of that run said FAIL (``record``).
* Open: mutants 24 of 30 (bar 26), and the die goal.

Final runs
==========

Partition, layouts of commit cd2a351 (unchanged since), 6 threads, with
``--record``: ``SIGNOFF OPEN plf_link (not signed off): 27 passed; open:
goals``. Setup +0.210 ns and hold +0.102 ns over both modes and corners, IR
drop 0.053% (VDD) and 0.090% (VSS), DRC on 862 rules and LVS clean, lines
99.8% and branches 99.4% covered, mutants 26 of 30 (16 of 20 in control).
The open goal is the die area, 1,310,010 um² against at most 1,280,000.

Top, layouts of commit 5b42b07 (the DEF equal to that of cd2a351 byte for
byte), 14 threads: ``SIGNOFF FAIL plf_top (not signed off): 26 passed;
failed: record; open: mutants, levels, goals``. Setup +0.158 ns and hold
+0.057 ns, IR drop 0.064% (VDD) and 0.079% (VSS), DRC (1,316 s) and LVS
(64,963 instances, 36,887 nets, 326 ports) clean, 193.6 mW on the workload
at the typical corner, lines 99.8% and branches 99.5% covered. The record
failed on one figure, ``exceptions: 12, recorded as 14``, the two lines
removed after the first run; ``--only exceptions --record`` wrote the new
count. Open: mutants 24 of 30 (bar 26, control logic passing), the die
area (6,650,710 um² against at most 6,300,000) and ``levels``, which
follows the partition's open goal.

Neither level is signed off. The misses left are the two die-area goals
and the top's mutant score, each in ``signoff/pending`` with its figure and
cause.

.. list-table:: Worst path of each level and mode in these runs (register checks)
   :header-rows: 1
   :widths: 12 12 14 62

   * - Level
     - Mode
     - Slack
     - Path
   * - ``plf_link``
     - func
     - setup +0.581 ns (slow)
     - ``u_pool.g_bank2.u_bank2.u_macro/A_DOUT[4]`` to ``u_pool.bank_word[132]``
   * - ``plf_link``
     - func
     - hold +0.102 ns (fast)
     - ``u_filter.pending_crc[18]`` to ``u_filter.u_filter_ram.u_macro/A_DIN[18]``
   * - ``plf_link``
     - shift
     - setup +4.041 ns (slow)
     - ``u_fifo.store[3][7]`` to ``u_decoder.word[7]``
   * - ``plf_link``
     - shift
     - hold +0.102 ns (fast)
     - as in func
   * - ``plf_top``
     - func
     - setup +0.158 ns (slow)
     - ``u_link3/desc_data[60]`` to ``u_window.desc_data_q[252]``
   * - ``plf_top``
     - func
     - hold +0.057 ns (fast)
     - ``u_window.entry[1817]`` to ``u_gates.time_now[26]/SCD`` (scan data)
   * - ``plf_top``
     - shift
     - setup +0.720 ns (slow)
     - ``u_link3/gate_wake`` to ``u_gates.u_wake_sync.stage[0][3]``
   * - ``plf_top``
     - shift
     - hold +0.057 ns (fast)
     - as in func

The partition's figure ``setup_slack_ns`` (+0.210 ns) is lower than its worst
register path because it also counts the recovery checks of the reset tree.
