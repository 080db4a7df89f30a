=====================================
Partial word at the slot's placement
=====================================

A packet with a good header that is cut by an ``eop`` or by the next ``sop``
one pixel after its header, with its words in consecutive cycles, ends in
the cycle in which the bank pool answers with its slot (``place_done``). Its
lane writes the partial word in that cycle. The partition testbench's
``traffic`` run found this at seeds 2, 9 and 20, and the run now carries it
at every seed (design review DR-33). The figures below come from commit
371e26c (the new case on the old RTL, before) and commit e705d39 (after).

Cause
=====

The lane takes the slot's payload space in the cycle of ``place_done``
from ``place_payload`` directly, so it may flush the partial word in that
cycle. The bank pool, however, loaded the payload bank and address from
``place_bank`` and ``place_slot`` only at the end of the cycle. The word
went to the bank of the packet before, at the address after its last
payload word. Behind a packet without payload the pool's check fires, and
behind a record that is being drained the write takes the drain's read at
that bank's port::

   [140339000] %Error: bank_pool.sv:545: Assertion failed in plf_link_tb.dut.u_pool: payload word outside a slot with payload
   ERROR [165.747 us] drain word 2ae2116eac611e41 first 0 last 0, expected 78b961c55ce7ed88 first 0 last 0
   BENCH FAIL traffic: 4 errors, the first is printed above

The second and third lines come from the same run with
``+verilator+error+limit+100``. Seed 2 without the new case stops with
``bank 1 drained and written in one cycle`` at 42.267 us.

Fix
===

In the cycle of ``place_done`` the bank pool now writes with ``place_bank``
and the slot's first payload address, and the payload address steps on from
there. The flush keeps its cycle, so nothing stalls and no port changes.
The word lands in the packet's own slot, where it stays unused because the
packet is logged as TRUNC.

Because the decoder takes at most one word a cycle, only a cut after one
pixel can end in the cycle of ``place_done``. Cuts after 2 and 3 pixels end
later and stay in the case as neighbours. A probe bound into the bench by
hand, and not kept, counted 18 or 19 partial words written in the cycle of
placement at seeds 1 to 3, 4 or 5 of them in a cycle in which the bank of
the record before was read for its drain. After the fix::

   [0.000 us] plf_link_tb: run traffic, seed 1, core clock 8000 ps, link clock 10000 ps
   BENCH PASS

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - ``traffic``, seed 1
     - fails at 140.339 us
     - passes
   * - ``traffic``, seeds 1 to 30, both simulators
     - seeds 2, 9 and 20 fail without the new case
     - 30 of 30 pass
   * - Partition bench, 11 runs, both simulators
     - ``traffic`` fails
     - 11 of 11 pass
   * - Top bench, 11 runs
     - not run
     - 11 of 11 pass
   * - ``workload`` cycles, link rate
     - 15,998, 1.600 Gb/s
     - 15,998, 1.600 Gb/s
   * - Logic cells, synthesis
     - 19,364
     - 19,531
   * - Flip-flops
     - 4,257
     - 4,257
   * - Cell area (um²)
     - 355,133
     - 355,583
   * - Sign-off design, bench and coverage, partition and top
     - not run
     - pass
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The mutants are the partition's draw of the sign-off command, and the six
survivors are those that the testbench guide lists. Synthesis now estimates
0.07 ns to spare at 8 ns (0.04 ns before), and the latest path is no longer
in the decoder but in the drain, outside the bank pool.

Other checks
============

The models of the model-checking chapter were not run, because they follow
the merge window and the replay filter, which the fix does not touch.

The comparison of the final netlist with the RTL fails against the layout of
the RTL before the fix, on the payload address, the bank ports and the
read-back and drain registers that follow from them, as it must::

   fail registers: 22 of 4251 registers' next states differ from the RTL: u_drain.forced, u_drain.wait_cycles[0], ...
   fail macros: 48 of 1290 macro inputs differ from the RTL: u_pool.u_bank1.u_macro/A_ADDR[0], ...

A partition layout of the new netlist at 4 threads first stopped in
placement, in the reset tree step::

   Error: place.tcl, 326 no scan bypass behind u_capture.u_core_reset

Timing-driven global placement had put a buffer (``rebuffer3984``,
``sg13g2_buf_8``) between the last stage of ``u_capture.u_core_reset`` and
its scan bypass multiplexer, and the step looks for the multiplexer right
at the stage's output. The netlist before the fix passes the same steps at
4 threads. With the step following buffers up to the multiplexer, a change
that is not part of these commits, the layout completed, and the comparison
with the RTL passes on it::

   PASS  rtl          7 of 7 items passed, 308 s
   note: not a full proof: 1 of 14260 compare points rest on 20000 random cycles (u_decoder.crc32[5])

The layouts at 8 threads, their sign-off, the netlist simulations and the
release run were not repeated.
