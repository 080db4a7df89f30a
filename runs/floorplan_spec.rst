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
