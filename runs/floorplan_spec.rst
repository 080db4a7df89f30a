=====================================
Floorplan at the specification's size
=====================================

The partition's drain band was folded into the south end of its spine, and
the top's strip was sized for its cells at 60 %. The partition meets its
targets and routes. The top does not route at 60 % with the current netlist.

Partition
=========

Both banks of a column now stand flush with the core's north and south edges,
two halos apart, and every pin to the top leaves the south edge at the spine's
east end. The core grid stops at the banks, so the spine's supply reached the
columns only through the drain band before. Metal5 straps now run in pairs
three rows apart, and one pair is aligned to the gap between the stacked banks
(PSM-0069 on VSS until then).

=============================  ==================  ==================
Figure                         Before              Folded
=============================  ==================  ==================
Outline                        736.80 x 1,704.78   774.72 x 1,621.62
Synthesized cells in the core  63.9 %              63.0 %
Placed utilization             81.9 %              81.4 %
Overflow, global route         0                   0
Busiest gcell                  132 %               115 %
core_clk WNS, placed           +0.101 ns           +0.129 ns
Routed setup, hold (slow)      +0.092, +0.092 ns   -0.025 (4 ends), +0.109 ns
Router markers                 0                   0
=============================  ==================  ==================

Top
===

The die is 3,218.88 um wide. Each attempt below is one change on the same
netlists, judged at the placement's global route. Pictures are written to
the build folder (``attempt1_end_*.png``, ``attempt2_stretch_*.png``,
``attempt3_north_rows_congestion.png``) and are not committed.

========================================  =======  ========  =========  =======  ======  ========
Attempt                                   Strip    Overflow  Tracks     WNS      Placed  Passing
                                          (um)               over 115%  (ns)             nets
========================================  =======  ========  =========  =======  ======  ========
Frozen floorplan, SRAM between pairs      423.36   23        10,703     +0.652   47.3 %  1,152
1, SRAM at the east end under u_link3     264.60   21,917    56,359     +0.651   80.2 %  670
2, SRAM between u_link2 and u_link3       272.16   31,436    79,684     +0.652   78.0 %  780
3, as 2, rows for the link port buffers   272.16   2,386     37,958     +0.652   75.0 %  560
========================================  =======  ========  =========  =======  ======  ========

Attempt 1 failed because the nets of u_link3's pin row reach the SRAM from
above. Metal1 to Metal4 are blocked over it, so only TopMetal1 can take them
down to Metal5 over the SRAM, and 1,397 tracks of vertical overflow lay there.
The band above the SRAM has 348 tracks on Metal3 and Metal5 for 670 nets.

In attempt 2, u_link2 is mirrored and u_link3 is not, which leaves the widest
stretch between their pin rows, and the SRAM is centred on it. The nets of
u_link3 then pass the SRAM from its east side and can use Metal5 over it.
Most of the overflow in attempts 1 and 2 was on link nets that ran over the
partitions: the port buffers of the north link pins found no row near their
pins and were legalized into the strip, 1.6 mm away. Attempt 3 keeps two rows
in the north band for them. The overflow fell from 31,436 to 2,386 tracks,
and lnk_clk0 WNS went from -0.893 to +4.376 ns.

In attempt 3 the SRAM is no longer the limit (560 nets for 784 tracks). The
window is. Its cells spread over 1,500 um of the strip, and 1,000 to 1,300
nets cross every cut between x = 500 and 1,800 um, against 1,296 tracks on
Metal3 and Metal5 in a 272 um strip. The routing stage, which holds back part
of each layer, stopped with the router's congestion error: 1,831 nets must cross the edge from
(820.8, 0) to (2390.4, 280.8) um on 1,502 tracks.

Open
====

The top does not route at 60 % with this netlist. At 80 % of the tracks the
window's 1,300 nets need a strip of about 340 um and a die of 6.39 mm², over
the 6.3 mm² goal, so the strip that fits the goal (310 um, 49 % synthesized)
would still carry them at 88 %. The narrower partition ports should cut the
window's and the SRAM's nets by about a quarter. Neither level was taken to
GDS with this top, and the floorplan check was not run on it.

Revised netlists
================

The same floorplan scripts then took the netlists of the descriptor-storage
change (commit 1394488), with the outline derived at RTL freeze from their
synthesized area: partition 807.84 x 1,621.62 um, die 3,351.36 um wide.
Each row below is one change, judged at the routing stage's global route,
the last one also through detailed routing.

======================================  =======  ================  ======================
Attempt                                 Strip    Global route      Result
                                        (um)     overflow
======================================  =======  ================  ======================
4, strip at 60 %                        298.62   155,839           TopMetal1 at 210 %
5, north band fenced for port buffers   298.62   34,583            Metal5 over the SRAM
6, 5 and less reserve over the SRAM     298.62   28,748            Metal5 over the SRAM
7, 6 and the window in a region         298.62   733,153           Metal3 at 219 %
8, 6 and a 340 um strip                 340.20   0                 router markers rose
                                                                   from 706 to 1,014
9, 8 with the stock reserve over SRAM   340.20   0                 4 markers, see below
======================================  =======  ================  ======================

In attempt 4, 979 strip cells (time-base boundary registers, formatter and
register copies, their buffers) were placed in the north band, which has rows
across the whole die for the link pins' port buffers, and their nets crossed
the partitions on TopMetal1, the only free layer over a partition. A placement
blockage over the band during global placement and an exclusive region for
the port buffers after it (attempt 5) took the overflow off the partitions.
The rest lay over the SRAM at its west edge, on window and order nets. A
region that held the window's 3,485 cells west of the SRAM (attempt 7)
packed its comparisons into 1,060 um and overflowed Metal3 twice over, so it
was dropped. A strip of 340 um (attempt 8) routed globally, but with less
Metal5 held back over the SRAM the detailed router's markers grew from the
fourth pass on, near ``u_link2``'s pin row at the SRAM's north-west corner,
and the run was stopped. With the stock reserve (attempt 9) the markers fell
to 0 at the tenth pass and detailed routing ended with 4 after the ECO
stage's incremental route.

Attempt 9 is the layout of this commit. The partition routed with 0 markers
and setup +0.294 ns, hold +0.083 ns in the final stage. The top ended at
func setup -2.649 ns on 8 endpoints after the ECO stage (-1.149 ns on 4 after
routing), on the register port's per-partition copies (``reg_wdata`` to
``u_regs.cfg_wdata``) and the window's choice into the formatter's drain
command, which now cross a taller strip. The ECO stage made it worse, and
neither that nor the 4 markers was repaired in this run. Both stand in
signoff/pending.

Strip at 60% of its rows
========================

Attempts 10 to 14 take the two causes that attempts 1 to 9 left untried, the
supply grid in the strip and the output SRAM's place in the data flow, on
the netlists of commit 598ca15 and the unchanged partition. Each was judged
at the placement's global route and then at the routing stage's global
route, which holds back part of every layer. Attempts 10 to 13 ran at 4
threads, attempt 14 at 8 threads (``make THREADS=8 pd-top``), and the
placements of attempt 14 at 4 and at 8 threads were the same.

==========================  =======  ========  =========  =========  ==============  ====================
Attempt                     Strip    Overflow  Tracks     Rows by    WNS placed,     Routing stage
                            (um)     placed    over 115%  the check  global route
                                                                     (ns)
==========================  =======  ========  =========  =========  ==============  ====================
Attempt 9 at 298.62 um      298.62   79        32,404     64.7%      +0.652          not run
10, grid for the strip's    298.62   17        18,197     64.7%      +0.652, -3.864  stopped short of
current (A)                                                                          tracks over the SRAM
11, SRAM at the east end,   298.62   230       16,637     64.3%      +0.651          not run
``u_link3`` mirrored (B)
12, A and B                 298.62   573       32,854     64.3%      +0.651, -1.065  3,955 over reserve,
                                                                                     stopped in detail
13, A, rows at 60%          317.52   55        14,845     59.4%      +0.651, -0.719  424 markers at the
                                                                                     fourth pass, stopped
14, A and B, rows at 60%    317.52   165       23,375     59.4%      +0.647, -0.450  0 markers, 0 antenna
==========================  =======  ========  =========  =========  ==============  ====================

Overflow is in tracks at the placement's global route, and the tracks over
115% are those over what detailed routing fills. The WNS at global route is
core_clk at the slow corner in the routing stage, before its repair.

Supply grid (attempt 10)
------------------------

The top's supply pins are its TopMetal2 straps, so the strip's grid below
them carries only the strip's 37.6 mA, yet it had TopMetal1 pairs every
45.6 um with a via stack from every rail to each strap, and eight Metal5
pairs over the output SRAM. The plan's section Power grid derives what each
layer needs within the top's 1.5% share: TopMetal1 pairs every 182.4 um and
two Metal5 pairs over the SRAM, one over its periphery supply pins and one
over its array pins. Over the SRAM 91 Metal5 tracks (336 to 427 of 455) and
75 TopMetal1 tracks came free, over 1,000 um of the window 99 TopMetal1
tracks, and the via stacks in the strip fell from 4,616 to 1,271. The global
router's resources on Metal2 to Metal5 rose by 5.0% and on TopMetal1 by 51%.

At placement, the overflow fell from 79 to 17 tracks, all on Metal4 at the
SRAM's pin edge, and the tracks over 115% from 32,404 to 18,197. The
routing stage, which holds back 60% of Metal5 over the SRAM, stopped on
edges there with no free track (9,867 tracks over the reserve). The reserve
over the SRAM was set because dense straps left Metal5 markers in detailed
routing, so with two pairs it is held back as elsewhere (20%). The global
route then found a free track on every edge, but 4,942 tracks stayed over
the reserve on the SRAM's span, and setup was -3.864 ns on 38 ends before
the repair::

  Metal3          298260        173025           58.01%             3 /  0 / 1473
  Metal5          301757        194677           64.51%            13 /  0 / 3365

The 750 nets that cross the SRAM's west edge are the window's and the
order's, which the SRAM between the pin rows of ``u_link2`` and ``u_link3``
lies in the way of.

.. image:: ../doc/images/plf_top_strip_grid_congestion.png
   :width: 100%

.. image:: ../doc/images/plf_top_strip_grid_place.png
   :width: 100%

SRAM at the east end (attempt 11)
---------------------------------

With the SRAM at the strip's east end and ``u_link3`` mirrored, so that its
pin row stands at the west end of its spine, 586 nets reach the SRAM's west
edge and 90 pass its east end, against 749 and 500 with the SRAM between
the pin rows. The SRAM's span
came free of overflow. What remained lay on Metal3 and Metal5 in the window,
between the pin rows of ``u_link0`` and ``u_link1`` (x = 600 to 750 um) and
at x = 1,300 um, where 1,200 to 1,340 nets cross every cut of a 298.62 um
strip. The pin row of ``u_link3`` stands above the SRAM's west end. Its nets
take the 88.6 um band between the SRAM's halo and the partitions' halo, and
none overflowed there.

.. image:: ../doc/images/plf_top_strip_east_congestion.png
   :width: 100%

.. image:: ../doc/images/plf_top_strip_east_place.png
   :width: 100%

Both, and the rows at 60%
-------------------------

Attempt 12 placed the window's cells tighter between ``u_link0`` and
``u_link1`` (1,420 nets across x = 800 um), and the placement's overflow
grew there to 573 tracks. The routing stage found a free track on every edge
(3,955 tracks over the reserve) and its repair reached +0.036 ns. The run
was stopped during detailed routing, once the rows' shortfall below was
found.

The floorplan check measures 64.3% to 64.7% of the rows at 298.62 um, over its
3-point tolerance, because the rows stop a halo short of the partitions as
well and the strip lost 18.66 um of rows that its equation counted. With
the halo in the equation the strip is 317.52 um, the check measures 59.4%,
and the die is 3,351.36 x 1,961.82 um (6.575 mm², 1.71:1), within the
6.700 mm² goal. At that height the grid alone (attempt 13) passed the
routing stage's global route, but detailed routing over the SRAM's span
fell only to 424 markers by the fourth pass, and the run was stopped. With
the SRAM at the east end as well (attempt 14) every edge had a free track
(2,745 edges over the reserve by 3,348 tracks), and detailed routing ended
with 0 markers and 0 antenna faults.

Attempt 14 kept the routing stage's reserve over the SRAM at 20%. Its strip
was raised by one row later, as section Strip with the reset trees shows.

Routed layout
-------------

The routing stage at 8 threads repaired setup to +0.719 ns and hold to
+0.099 ns on its global routes, and detailed routing ended with 0 markers
and 0 antenna faults in 119 s. Extracted before the ECO stage, core_clk
missed by 0.555 ns on 11 ends at the slow corner. The two worst are long
wires across the strip, from the window's ``landing_full[3]`` to
``u_gates.gate_open[3]`` through five weak buffers (0.17 to 0.21 pF each)
and to ``u_link3/drain_credit``, and the other nine lie in the window within
0.08 ns. The reset recovery paths had +1.02 ns.

The ECO stage mended the two long wires but resized and added 113 buffers on
the reset net of ``u_gates.reset_stage_n[5]``, which became a chain of about
50 buffers, so its recovery checks fell to -5.424 ns::

  final: func_slow   setup WNS  -5.424 TNS -116.117 (35)  hold WNS   0.336 TNS    0.000 (0)
  final: func_fast   setup WNS   2.552 TNS    0.000 (0)  hold WNS   0.089 TNS    0.000 (0)
  final: shift_slow  setup WNS  -5.144 TNS -108.280 (32)  hold WNS   0.336 TNS    0.000 (0)
  final: shift_fast  setup WNS   2.835 TNS    0.000 (0)  hold WNS   0.089 TNS    0.000 (0)

The sign-off of the final layout on slack, electrical limits and IR drop
(``--only slack,electrical,ir``) passed electrical (19 of 19) and IR, with
0.405% (4.86 mV) on VDD and 0.388% (4.66 mV) on VSS against 1.5%, and
failed slack:

=======================  =========  ======================================================
Check                    Worst      Where
=======================  =========  ======================================================
recovery, func, slow     -5.319 ns  ``reset_stage_n[5]`` to ``gate_open[4]``, 32 ends
recovery, func, typical  -0.235 ns  the same, 1 end
recovery, shift, slow    -5.041 ns  ``core_rst_n`` to ``gate_open[4]``, 32 ends
setup, func, slow        -0.080 ns  ``u_window.arrive[75]`` to ``fresh_later[14]``, 3 ends
hold, all                +0.109 ns
=======================  =========  ======================================================

The reset net and the ECO stage's repair of it are not mended in this run,
and the window's three ends are not either. Neither was entered in the
pending list. The whole sign-off, the floorplan check of the partition and
the equivalence of the new netlists were not run.

Strip with the reset trees
--------------------------

Attempt 14 was then taken with the reset trees (run record Reset trees) and
an ECO stage that repeats its repair on the routed loads while a violation
is left. The reset nets are held by the tree step, so the ECO stage no
longer buffers them, and its first round left two of its own buffers at
0.30 and 0.33 pF on 0.30 pF outputs. A second round resized them and took a
window path to -0.018 ns, and a third repaired that. The top then passed
sign-off's slack, electrical, routing and antenna checks at +0.112 ns setup
and +0.090 ns hold.

The partition of the DR-33 fix (run record Partial word at the slot's placement)
changes the partition's abstract, so the top is placed again. At 317.52 um
the routing stage's global route then overflowed on Metal3 and Metal5 by
16,256 tracks, most of them where 1,398 of the window's nets leave the strip
below ``u_link0`` eastward across 1,229 tracks (x = 800 to 850 um)::

  Metal3          315753        210382           66.63%             4 /  0 / 4902
  Metal5          318387        221095           69.44%             6 /  0 / 11179

The same placement's global route at the placement stage showed 90 tracks,
so the check at placement does not warn of this. One and two rows more were
tried side by side, at 8 threads each:

===========  ===========  ===================  ========================  ==========
Strip (um)   Rows by the  Routing stage         Final, flow (setup,       Die
             check                              hold, markers)
===========  ===========  ===================  ========================  ==========
317.52       59.4%        16,256 tracks over   not reached               6.575 mm²
321.30       58.5%        routed               +0.056 ns, +0.107 ns, 0   6.587 mm²
325.08       57.7%        12,002 on Metal5     not reached               6.600 mm²
===========  ===========  ===================  ========================  ==========

The outcome does not grow with the strip, since each height places the
window anew and its crossing below ``u_link0`` decides the route. The strip
is given a minimum of 321.30 um, which routes and which the floorplan check
holds within its tolerance. The window's wiring at the strip's west end is
the reason this margin is thin, and a placement that keeps the window's
cells east of x = 850 um was not tried.

The picture shows the congestion of the placement's global route in the
layout of release 1.1 (strip of 321.30 um), drawn by ``make pd-pictures``.

.. image:: ../doc/images/plf_top_congestion.png
   :width: 100%
