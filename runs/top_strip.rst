===========================
Top strip and output SRAM
===========================

The first placement of the top (partition of 5,966 flip-flops, strip of
253 um, output SRAM in the centre of the strip) met the die at 7.30 mm² and
could not be routed. Its global route, run without timing on the placed
database as ``make pd-top`` now does, left 141,643 tracks of overflow, and
212,238 tracks of demand over 115% of what detailed routing fills, on 21% of
the die, up to 29 times the capacity at (1872, 259) um::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal3          341647        233594           68.37%            26 /  0 / 58580
  Metal5          368440        277162           75.23%            18 /  0 / 59461
  Total          1328433        732130           55.11%            44 /  8 / 141643

.. image:: ../doc/images/plf_top_congestion_first.png
   :width: 100%

The picture shows every gcell over capacity, from yellow just over to red at
five times the capacity or more. Nearly all the overflow lies over the output SRAM's span and, as
detours, over ``u_link1`` and ``u_link2``.

Cause
=====

The output SRAM blocks Metal1 to Metal4, so a wire that passes it has Metal5
over it (455 tracks, less the SRAM's own straps) and Metal3 and Metal5 in the
band above it, about 690 tracks in all in a 253 um strip. Between 1,370 and
1,520 nets crossed the SRAM's span in the placed top. The merge window is fed
by both pairs of partitions and has no place of its own, so at 78% placed
utilization its registers filled the whole strip, on both sides of the SRAM,
and every compare and select net of the window spanned the SRAM. The strip
outside the SRAM's span carried about 1,400 nets on some 1,200 tracks as
well. The report's 20,000 worst gcells hold 101,800 tracks of overflow:
51,200 over the SRAM's span, 11,800 elsewhere in the strip and 38,900 over
the partitions, as detours.

Experiments
===========

Each run is one change on the same netlists, through placement and global
route. The first group is on the first netlists, the second on the reworked
partition (3,842 flip-flops, 736.8 um wide) and the pipelined top.

==========================================  =========  ==========  =========  =========
Run                                         Strip      Overflow    Tracks     WNS (ns)
                                            (um)       (tracks)    over 115%
==========================================  =========  ==========  =========  =========
first placement, SRAM in the centre         253.26     141,643     212,238    -0.60
SRAM at the east end of the pin-free span   253.26     123,474     194,439    -0.78
SRAM in the centre                          291.06     90,799      157,413    -0.48
SRAM at the east end                        291.06     85,934      152,507    -0.27
the same, soft blockage above the SRAM      291.06     79,586      145,265    -0.34
the same, placement density 0.9             291.06     91,991      159,908    -0.01
SRAM beyond ``u_link3``'s pin row (barred)  291.06     22,631      79,755     +0.35
reworked partition, SRAM in the centre      275.94     56,268      106,387    +0.50
reworked partition, SRAM at the east end    275.94     48,199      95,877     -0.53
the same                                    325.08     22,488      54,972     -0.56
the same                                    362.88     13          20,574     -0.21
reworked partition, SRAM in the centre      362.88     422         22,071     -0.73
==========================================  =========  ==========  =========  =========

The SRAM beyond the pin row of ``u_link3``, outside the window's span, cut
the overflow by three quarters, which confirms the cause, but it covers that
pin row, which the design review rules out, and with the reworked partitions
the east end of the strip is 489 um long, too short for the SRAM. Every other
place lies between the two pairs' pin rows, so about 1,100 to 1,200 nets pass
the SRAM wherever it stands there. The strip's height therefore decides, and
the narrower partitions leave room for it within 7 mm². The east end of the
pin-free span left less overflow than the centre at all four heights that
were compared. Its slack was better at 291 and 363 um and worse at 253 and
276 um, and at the chosen height it was better. A soft blockage over the band above the SRAM gained
5% of overflow but lost slack on the SRAM's read registers, whose repair
buffers it pushed away, and was dropped.

Fix
===

- The strip is sized for the nets that pass the SRAM: 1,200 nets at 80% of
  the tracks need 1,101 tracks above the SRAM besides the 399 over it, a band
  of 231 um and a strip of 423.36 um (the plan, Floorplan, Top strip).
- The output SRAM stands at the east end of the stretch that the partitions'
  pins leave free, at x = 1,247.5 um.
- The top's south pins stay out of the SRAM's span.

Result
======

With the netlists of the rework (partition 307,915 um², top 394,576 um² as
synthesized) the die is 3,067.2 x 2,150.8 um, 6.60 mm², and the global route
leaves 2 tracks of overflow, both on Metal4 at the SRAM's pin edge. 11,369
tracks of demand lie over 115% on 8% of the die, up to 1.7 times the
capacity, over the SRAM::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal3          451758        195741           43.33%             0 /  0 /  0
  Metal4          418306        104019           24.87%             0 /  1 /  2
  Metal5          472613        223735           47.34%             0 /  0 /  0
  Total          1738802        589959           33.93%             0 /  1 /  2

The picture is redrawn with each committed layout; it now shows the layout
of release 1.1.

.. image:: ../doc/images/plf_top_congestion.png
   :width: 100%

=======================  ==================  ===================
Figure                   First placement     Reworked, this fix
=======================  ==================  ===================
Die                      3,685 x 1,981 um,   3,067 x 2,151 um,
                         7.30 mm², 1.86:1    6.60 mm², 1.43:1
Strip                    253.26 um           423.36 um
Placed utilization       78.3%               46.6%
Nets passing the SRAM    1,370 to 1,520      1,180 to 1,210
Overflow                 141,643 tracks      2 tracks
Tracks over 115%         212,238             11,369
Wire length              6.42 m              5.15 m
core_clk WNS, TNS        -0.602, -17.0 ns    +0.523, 0 ns
=======================  ==================  ===================

Open
====

The die is 1.43:1, not about 1.7:1. With the partitions at 63% it cannot be
more than 1.55:1, since their height is set by two stacked banks. The top's
cells fill 37.7% of the strip as synthesized, below the 60% target, because
the wires set the strip. Both need the plan's owners to agree, and the
output SRAM's new place needs the design review's check. The passing-net
count moved between 1,040 and 1,240 from one top netlist to the next, and a
strip sized at 90% of the tracks left 3,196 tracks of overflow on one of
them, hence the 80%. A registered preselection of the descriptors beside
each pair, in the merge window's RTL, could cut the nets that pass the SRAM
and let the strip shrink. Nothing here has been detailed-routed, and the
clock tree is not built.
