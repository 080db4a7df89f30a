====
Runs
====

Each run that decided something has a record in this folder, named in the
first column by its title. Slack is the setup slack at the stage reached,
with ideal clocks before the clock tree. Overflow is the global router's
total in tracks, and area is the die's. The synthesis runs are in First
synthesis count.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 8 9 7 10 6 10

   * - Run (record)
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm²)
   * - First placement (Top strip and output SRAM)
     - plf_link
     - placement
     - +0.017
     - 0
     - not timed
     - not routed
     - none run
     - 1.520
   * - First placement, SRAM in the centre, strip 253 um (Top strip and output SRAM)
     - plf_top
     - global route
     - -0.602
     - -17.016
     - not timed
     - 141,643
     - none run
     - 7.300
   * - Reworked partition, SRAM at the east end, strip 363 um (Top strip and output SRAM)
     - plf_top
     - global route
     - -0.213
     - -0.781
     - not timed
     - 13
     - none run
     - 6.411
   * - Reworked partition, SRAM in the centre, strip 363 um (Top strip and output SRAM)
     - plf_top
     - global route
     - -0.731
     - -141.975
     - not timed
     - 422
     - none run
     - 6.411
   * - Placement of the reworked partition (Placement of the reworked partition)
     - plf_link
     - global route
     - +0.468
     - 0
     - not timed
     - 0
     - none run
     - 1.256
   * - Placement of the reworked partition, strip 423 um (Placement of the reworked partition)
     - plf_top
     - global route
     - +0.523
     - 0
     - not timed
     - 2
     - none run
     - 6.597
   * - CI on a clean checkout, commit fb140ac (Placement of the reworked partition)
     - plf_link
     - global route
     - +0.159
     - 0
     - not timed
     - 2
     - none run
     - 1.256
   * - CI on a clean checkout, commit fb140ac (Placement of the reworked partition)
     - plf_top
     - global route
     - +0.527
     - 0
     - not timed
     - 6
     - none run
     - 6.597
   * - First route, repairs aimed at the estimate of sign-off (First route of both levels)
     - plf_link
     - GDS, sign-off slack
     - -0.060
     - -0.097
     - +0.026
     - 0
     - 0 markers
     - 1.256
   * - Port buffers and margins, commit 5f37f2d (First route of both levels, Sign-off of the first layouts)
     - plf_link
     - GDS, whole sign-off
     - +0.092
     - 0
     - +0.092
     - 0
     - 0 (kit DRC)
     - 1.256
   * - Density 0.66 (First route of both levels)
     - plf_top
     - GDS
     - -1.4
     - not read
     - met
     - 0
     - 0 markers
     - 6.597
   * - Margins, no routing held back over the SRAM (First route of both levels)
     - plf_top
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 350 to 600 markers
     - 6.597
   * - Routing held back over the SRAM, scan_en repaired, commit 5f37f2d (First route of both levels, Sign-off of the first layouts)
     - plf_top
     - GDS
     - +0.490
     - 0
     - +0.111
     - 0
     - 0 markers
     - 6.597
   * - Whole sign-off, commit 5f37f2d (Sign-off of the first layouts)
     - plf_top
     - sign-off, DRC and LVS not ended
     - +0.537
     - 0
     - +0.109
     - 0
     - not judged
     - 6.597
   * - Whole sign-off on the merged GDS, commit b27e33a (Whole sign-off on the merged GDS)
     - plf_link
     - GDS, whole sign-off
     - +0.092
     - 0
     - +0.092
     - 0
     - 0 (kit DRC)
     - 1.256
   * - Whole sign-off on the merged GDS, commit b27e33a (Whole sign-off on the merged GDS)
     - plf_top
     - GDS, whole sign-off
     - +0.537
     - 0
     - +0.109
     - 0
     - 0 (kit DRC)
     - 6.597
   * - Wide rule on the top clock, layouts of 6ba9793 (Wide rule on the top clock)
     - plf_top
     - GDS
     - +0.334
     - 0
     - +0.113
     - 0
     - 0 (router)
     - 6.597
   * - ECO stage, flow's via resistance in the extraction (ECO stage)
     - plf_top
     - GDS, sign-off timing
     - -0.054
     - -0.054
     - +0.113
     - 0
     - 0 markers
     - 6.597
   * - ECO stage on the LEF's via resistance, commit 7bfb562 (ECO stage)
     - plf_link
     - GDS, sign-off timing
     - +0.094
     - 0
     - +0.097
     - 0
     - 0 markers
     - 1.256
   * - ECO stage on the LEF's via resistance, commit 7bfb562 (ECO stage)
     - plf_top
     - GDS, sign-off timing
     - +0.048
     - 0
     - +0.105
     - 0
     - 0 markers
     - 6.597
   * - Floorplan at the specification's size, revised netlists, attempt 9 (Floorplan at the specification's size)
     - plf_link
     - GDS
     - +0.294
     - 0
     - +0.083
     - 0
     - 0 (router)
     - 1.310
   * - Floorplan at the specification's size, revised netlists, attempt 9 (Floorplan at the specification's size)
     - plf_top
     - GDS
     - -2.649
     - -7.050
     - +0.101
     - 0
     - 4 (router)
     - 6.651
   * - Port registers beside the register port, 8 threads (Descriptor storage in the line banks)
     - plf_top
     - GDS
     - -0.011
     - -0.011
     - +0.099
     - 0
     - 4 (router)
     - 6.651
   * - Candidate timestamp registered in the window, 8 threads (Descriptor storage in the line banks)
     - plf_top
     - global route
     - -4.336
     - -6,748.860
     - -0.110
     - stopped on congestion
     - not routed
     - 6.651
   * - North band's first row left out, ECO sizing again, commit 7469b27 (Descriptor storage in the line banks)
     - plf_top
     - GDS
     - +0.100
     - 0
     - +0.103
     - 0
     - 0
     - 6.651
   * - Reset paths of mode shift bounded by 8 ns, commit cd2a351 (Descriptor storage in the line banks)
     - plf_link
     - GDS
     - +0.196
     - 0
     - +0.102
     - 0
     - 0
     - 1.310
   * - Reset paths of mode shift bounded by 8 ns, commit cd2a351 (Descriptor storage in the line banks)
     - plf_top
     - GDS
     - +0.181
     - 0
     - +0.084
     - 0
     - 0
     - 6.651
   * - Whole sign-off of the revised layouts (Whole sign-off of the revised layouts)
     - plf_link
     - sign-off
     - +0.210
     - 0
     - +0.102
     - 0
     - 0
     - 1.310
   * - Whole sign-off of the revised layouts (Whole sign-off of the revised layouts)
     - plf_top
     - sign-off
     - +0.158
     - 0
     - +0.057
     - 0
     - 0
     - 6.651
   * - Release 1.0, make signoff on a clean checkout of ddaa65b (Release 1.0)
     - plf_link
     - sign-off
     - +0.210
     - 0
     - +0.102
     - 0
     - 0
     - 1.310
   * - Release 1.0, make signoff on a clean checkout of ddaa65b (Release 1.0)
     - plf_top
     - sign-off
     - +0.158
     - 0
     - +0.057
     - 0
     - 0
     - 6.651
   * - Reset trees from their sources, commit c672353 (Reset trees)
     - plf_link
     - sign-off slack
     - +0.613
     - 0
     - +0.103
     - 0
     - 0
     - 1.310
   * - Reset trees from their sources, commit c672353 (Reset trees)
     - plf_top
     - sign-off slack
     - +0.190
     - 0
     - +0.093
     - 0
     - 0
     - 6.651
   * - Strip at 60% of its rows, attempt 14, grid and SRAM at the east end (Floorplan at the specification's size)
     - plf_top
     - final
     - -5.424
     - -116.117
     - +0.089
     - 0
     - 0
     - 6.575
   * - Strip at 317.52 um with the reset trees and the DR-33 partition (Floorplan at the specification's size)
     - plf_top
     - routing stage, global route
     - not reached
     - not reached
     - not reached
     - 16,256
     - not routed
     - 6.575
   * - Strip at 321.30 um with the reset trees and the DR-33 partition (Floorplan at the specification's size)
     - plf_top
     - final
     - +0.056
     - 0
     - +0.107
     - 0
     - 0
     - 6.587
   * - Strip at 325.08 um with the reset trees and the DR-33 partition (Floorplan at the specification's size)
     - plf_top
     - routing stage, global route
     - not reached
     - not reached
     - not reached
     - 12,002 on Metal5
     - not routed
     - 6.600
   * - Release 1.1, first release run on 55c99d4 (Release 1.1)
     - plf_link
     - sign-off, PASS
     - +0.613
     - 0
     - +0.110
     - 0
     - 0
     - 1.310
   * - Release 1.1, first release run on 55c99d4 (Release 1.1)
     - plf_top
     - sign-off, FAIL on antenna and record
     - +0.110
     - 0
     - +0.100
     - 0
     - 0
     - 6.587
   * - Release 1.1, make signoff RELEASE=1 on a clean checkout of f21299c (Release 1.1)
     - plf_link
     - sign-off, PASS
     - +0.613
     - 0
     - +0.110
     - 0
     - 0
     - 1.310
   * - Release 1.1, make signoff RELEASE=1 on a clean checkout of f21299c (Release 1.1)
     - plf_top
     - sign-off, PASS
     - +0.110
     - 0
     - +0.100
     - 0
     - 0
     - 6.587
   * - ECO 1, new gates where the netlist take left them (ECO 1)
     - plf_top
     - ECO stage
     - -3.477
     - -3.477
     - +0.106
     - 0
     - 0
     - 6.587
   * - ECO 1, new gates in the sites of kept cells, sign-off at 29a6c32 (ECO 1)
     - plf_link
     - sign-off, PASS
     - +0.613
     - 0
     - +0.110
     - 0
     - 0
     - 1.310
   * - ECO 1, new gates in the sites of kept cells, sign-off at 29a6c32 (ECO 1)
     - plf_top
     - sign-off, FAIL on mutants
     - +0.064
     - 0
     - +0.102
     - 0
     - 0
     - 6.587
   * - Spare gate groups and the room beside the register block, commit 26d8cd4 (Spare gates)
     - plf_link
     - final
     - +0.500
     - 0
     - +0.112
     - 0
     - 0
     - 1.310
   * - Spare gate groups and the room beside the register block, commit 26d8cd4 (Spare gates)
     - plf_top
     - final
     - +0.050
     - 0
     - +0.087
     - 0
     - 0
     - 6.587
   * - Fine-grain gates through the trunk and the clock report, top's 38 gates at d46fe4b (Fine-grain gates in the top clock)
     - plf_link
     - final
     - +0.513
     - 0
     - +0.118
     - 0
     - 0
     - 1.310
   * - Fine-grain gates through the trunk and the clock report, top's 38 gates at d46fe4b (Fine-grain gates in the top clock)
     - plf_top
     - final
     - +0.085
     - 0
     - +0.081
     - 0
     - 0
     - 6.587
   * - Release 2.0 layouts, gates and spares, sign-off at d03afe4 (Power recovery)
     - plf_link
     - sign-off, PASS
     - +0.537
     - 0
     - +0.116
     - 0
     - 0
     - 1.310
   * - Release 2.0 layouts, gates and spares, sign-off at d03afe4 (Power recovery)
     - plf_top
     - sign-off, PASS
     - +0.134
     - 0
     - +0.094
     - 0
     - 0
     - 6.587
   * - Revision 3, first metal-only patch, read data behind shared clears, working copy before 032d889 (ECO 2)
     - plf_link
     - final
     - -0.088
     - not recorded
     - +0.118
     - 0
     - 0
     - 1.310
   * - Revision 3, first patch of the top, a spare fed from a gated clock, at db95e25 (ECO 2)
     - plf_top
     - final
     - +0.099
     - 0
     - -0.414
     - 0
     - 0
     - 6.587
   * - Revision 3 as a metal-only ECO, 35 and 9 spares, at 2a8bfa3 (ECO 2)
     - plf_link
     - final
     - +0.512
     - 0
     - +0.118
     - 0
     - 0
     - 1.310
   * - Revision 3 as a metal-only ECO, 35 and 9 spares, at 2a8bfa3 (ECO 2)
     - plf_top
     - final
     - +0.099
     - 0
     - +0.079
     - 0
     - 0
     - 6.587
   * - Release 2.1, revision 3 as a metal-only ECO, sign-off at 6d59902 (Release 2.1)
     - plf_link
     - sign-off, PASS
     - +0.536
     - 0
     - +0.116
     - 0
     - 0
     - 1.310
   * - Release 2.1, revision 3 as a metal-only ECO, sign-off at 6d59902 (Release 2.1)
     - plf_top
     - sign-off, PASS
     - +0.134
     - 0
     - +0.094
     - 0
     - 0
     - 6.587
   * - Revision 3 in the RTL, old bank pool, make all at 05c8724 (Line bank repair)
     - plf_link
     - final
     - +0.495
     - 0
     - +0.105
     - 0
     - 0
     - 1.310
   * - Revision 3 in the RTL, old bank pool, make all at 05c8724 (Line bank repair)
     - plf_top
     - final
     - +0.049
     - 0
     - +0.100
     - 0
     - 0
     - 6.587
   * - Repaired bank pool, at 3e231ab (Line bank repair)
     - plf_link
     - final
     - +0.576
     - 0
     - +0.100
     - 0
     - 0
     - 1.310
   * - Repaired bank pool, at 3e231ab (Line bank repair)
     - plf_top
     - final
     - +0.061
     - 0
     - +0.101
     - 0
     - 0
     - 6.587
   * - Release 2.2, first release run, at 63f6e5a (Release 2.2)
     - plf_top
     - sign-off, FAIL (DRC)
     - +0.097
     - 0
     - +0.071
     - 0
     - 60
     - 6.587
   * - Release 2.2, line bank repair, sign-off at eb03fb4 (Release 2.2)
     - plf_link
     - sign-off, PASS
     - +0.581
     - 0
     - +0.095
     - 0
     - 0
     - 1.310
   * - Release 2.2, line bank repair, sign-off at eb03fb4 (Release 2.2)
     - plf_top
     - sign-off, PASS
     - +0.153
     - 0
     - +0.080
     - 0
     - 0
     - 6.587
   * - Rings and read-back, make all at 7698117 (Line bank space)
     - plf_link
     - final
     - +0.238
     - 0
     - +0.109
     - 0
     - 0
     - 1.310
   * - Rings and read-back, make all at 7698117 (Line bank space)
     - plf_top
     - final
     - +0.102
     - 0
     - +0.101
     - 0
     - 0
     - 6.587
   * - Release 2.3, first release run, at f255b39 (Release 2.3)
     - plf_link
     - sign-off, FAIL (record)
     - +0.269
     - 0
     - +0.109
     - 0
     - 0
     - 1.310
   * - Release 2.3, first release run, at f255b39 (Release 2.3)
     - plf_top
     - sign-off, FAIL (levels)
     - +0.179
     - 0
     - +0.098
     - 0
     - 0
     - 6.587
   * - Release 2.3, bank rings, sign-off at b8203c8 (Release 2.3)
     - plf_link
     - sign-off, PASS
     - +0.269
     - 0
     - +0.109
     - 0
     - 0
     - 1.310
   * - Release 2.3, bank rings, sign-off at b8203c8 (Release 2.3)
     - plf_top
     - sign-off, PASS
     - +0.179
     - 0
     - +0.098
     - 0
     - 0
     - 6.587
   * - A list of 16 held records (Words of records without payload)
     - plf_link
     - placement, FAIL (5,381 sites short)
     - not timed
     - not timed
     - not timed
     - not routed
     - none run
     - 1.310
   * - Front and count of held records (Words of records without payload)
     - plf_link
     - routed ECO, FAIL (reroute overflow)
     - -0.825
     - -34.5
     - not timed
     - 346,244
     - none run
     - 1.310
   * - Front, count and one kept run (Words of records without payload)
     - plf_link
     - routed ECO
     - -0.159
     - -2.020
     - -0.235
     - not recorded
     - none run
     - 1.310
   * - Front, count and newest record, make all at d6c1ca1 (Words of records without payload)
     - plf_link
     - final
     - +0.253
     - 0
     - +0.080
     - 0
     - 0
     - 1.310
   * - Front, count and newest record, make all at d6c1ca1 (Words of records without payload)
     - plf_top
     - final
     - +0.098
     - 0
     - +0.095
     - 0
     - 0
     - 6.587
   * - Release 2.4, first release run, at 2766f3a (Release 2.4)
     - plf_link
     - sign-off, PASS
     - +0.253
     - 0
     - +0.080
     - 0
     - 0
     - 1.310
   * - Release 2.4, first release run, at 2766f3a (Release 2.4)
     - plf_top
     - sign-off, FAIL (mutants)
     - +0.098
     - 0
     - +0.095
     - 0
     - 0
     - 6.587
   * - Release 2.4, line bank words, sign-off at 97ad3b1 (Release 2.4)
     - plf_link
     - sign-off, PASS
     - +0.253
     - 0
     - +0.080
     - 0
     - 0
     - 1.310
   * - Release 2.4, line bank words, sign-off at 97ad3b1 (Release 2.4)
     - plf_top
     - sign-off, PASS
     - +0.098
     - 0
     - +0.095
     - 0
     - 0
     - 6.587
   * - List of 5 held records, make pd-link (Slot sizes and releases)
     - plf_link
     - final
     - +0.237
     - 0
     - -0.100
     - 0
     - 0
     - 1.310
   * - List of 5 held records and the rule for one younger record, make pd-link (Slot sizes and releases)
     - plf_link
     - final
     - -0.086
     - -0.224
     - +0.002
     - 0
     - 0
     - 1.310
   * - The same with the ECO's last hold pass, make pd-link (Slot sizes and releases)
     - plf_link
     - final
     - -0.078
     - -0.078
     - +0.026
     - 0
     - 0
     - 1.310
   * - Slot sizes and releases, make all at 03dddb2 (Slot sizes and releases)
     - plf_link
     - final
     - +0.077
     - 0
     - +0.100
     - 0
     - 0
     - 1.310
   * - Slot sizes and releases, make all at 03dddb2 (Slot sizes and releases)
     - plf_top
     - final
     - +0.103
     - 0
     - +0.100
     - 0
     - 0
     - 6.587
   * - Release 2.5, slot sizes and releases, sign-off at ffb1c55 (Release 2.5)
     - plf_link
     - sign-off, PASS
     - +0.151
     - 0
     - +0.100
     - 0
     - 0
     - 1.310
   * - Release 2.5, slot sizes and releases, sign-off at ffb1c55 (Release 2.5)
     - plf_top
     - sign-off, PASS
     - +0.152
     - 0
     - +0.097
     - 0
     - 0
     - 6.587
