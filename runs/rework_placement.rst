===================================
Placement of the reworked partition
===================================

Control packets now go into the line banks and the descriptor queue is 8
deep, so the partition came out of synthesis with 3,842 flip-flops and
307,915 um² of cells, against 5,966 and 475,432 um² before. Both levels were
placed again with ``make pd-link pd-top``, on that partition and on the top
with its pipelined merge window (4,111 flip-flops, 394,576 um²). The top was
also routed globally, with the strip and SRAM place of the run record Top
strip and output SRAM.

Outline
=======

The partition's spine is solved for 63% and narrowed from 471.4 um to
316.8 um, so the partition is 736.8 um wide instead of 891.4 um. The rework
removed logic as well as flip-flops (16,373 logic cells against 25,036), so
the partition lost 155 um. The die is then 3,067.2 um wide.

Scan
====

The reset synchronizers are no longer swapped to scan flip-flops: the two
``sync_reset`` instances of ``link_capture`` (4 flip-flops) in the
partition, and ``u_reset_sync`` with the six distribution registers
``reset_stage_n`` of ``gate_control`` (8 flip-flops) at the top. Shifting
through them would assert the resets that they drive and clear the chains.
The floorplan check now traces every reset pin back through logic to the
flip-flops that drive it and fails if one of them is on a chain.

=========  ========  ========  ============================
Level      Chains    Clock     Flip-flops a chain
=========  ========  ========  ============================
plf_link   0 to 2    core_clk  1,164, 1,164 and 1,163
plf_link   3         lnk_clk   347
plf_top    16 to 19  core_clk  1,026, 1,026, 1,026 and 1,025
=========  ========  ========  ============================

Every chain is within the 1,200 flip-flops of the plan, where the
partition's three core chains held 1,872 each before.

Timing views
============

The partition's views for the top are written in three sessions, each with
one corner's libraries alone (slow 1.08 V 125 C, typical 1.20 V 25 C, fast
1.32 V -40 C with the SRAMs at -55 C), from the functional constraints less
their ``set_driving_cell`` lines. The fast view gives a clock-to-output of
0.48 ns on ``desc_valid`` where the slow one gives 1.09 ns. The sign-off's
macro check of the top passes on them, and its early check now judges the
top with the partition's arcs instead of a black box.

Results
=======

=========  ==================  ===========  ========  =============  ========
Level      Die (um)            Placed       Clock     WNS, TNS (ns)  Overflow
                               utilization
=========  ==================  ===========  ========  =============  ========
plf_link   736.8 x 1,704.8     80.4%        core_clk  +0.468, 0      0
plf_link                                    lnk_clk   +1.516, 0
plf_top    3,067.2 x 2,150.8   46.6%        core_clk  +0.523, 0      2
plf_top                                     lnk_clk0  +4.809, 0
plf_top                                     lnk_clk1  +4.754, 0
plf_top                                     lnk_clk2  +3.839, 0
plf_top                                     lnk_clk3  +3.554, 0
=========  ==================  ===========  ========  =============  ========

Slack is taken after placement with ideal clocks and estimated wires, hold
is not timed yet. The partition's global route is clean, its busiest gcells
at 123% of what detailed routing fills, on 1.1% of its area, in the drain
band. The floorplan check passes the partition (34 items) and fails the top
on one, the die's aspect ratio of 1.43:1, which signoff/pending lists.

Read-register bands
===================

On one partition netlist (307,915 um²) detailed placement stopped 118 sites
short. The bands that hold the banks' read registers beside the rotated banks
are closed to other cells, and they were two registers wide (33.6 um) for 64
registers along 784 um, about 15% full. They took a fifth of the narrower
spine. The bands are now one register wide and four sites (18.7 um), and the
partition places with its cells at 80.4% of the rows.

Open
====

No level has a clock tree or detailed routing yet. The top's RTL changed
five times during these runs, and the nets that pass the output SRAM moved
between 1,040 and 1,240 from one netlist to the next, so the global route
of each new top netlist has to be looked at again.

CI on commit fb140ac
====================

The decoder's queue of waiting start times, added afterwards to fix late
timestamps in the gating run, brought the partition to 17,095 logic cells and
3,915 flip-flops. CI's run on a clean checkout of commit fb140ac then placed
it at 82.2% (core_clk +0.159 ns, lnk_clk +2.034 ns, 2 tracks of overflow) and
the top at 45.7% (core_clk +0.527 ns, 6 tracks of overflow on 6 gcell edges).
The partition's placed utilization is close to the 85% at which detailed
placement failed once, so the next RTL growth needs a wider partition.
