# SANICLE-PLF

SANICLE-PLF is the camera-link logger front end of an automotive capture chip,
in IHP SG13G2 at 125 MHz on the slow corner (1.08 V, 125 C). It taps four
serializer links of 16-bit words at 100 MHz, checks each packet's header and
CRC-32, turns retransmitted packets into markers, drops copies that arrive on
two links, and sends every packet once to the recorder as 64-bit records in
timestamp order per stream. Each link has its own hardened partition,
`plf_link`, placed four times along the north edge. The top, `plf_top`, merges
the partitions' descriptors, formats the records and holds the register port
and the regional clock gates.

<img src="doc/images/plf_top_place.png" alt="Placed top level" width="600">

The design is placed at both levels and not signed off. No level has a clock
tree or detailed routing yet, and the RTL is not frozen. The specification is
`doc/plan.rst` with `doc/interface.rst`, and `doc/design_review.rst` lists the
review findings with the tests that cover them.

## Targets

Measured figures come from the CI run on commit fb140ac (`bash .ci/run` on a
clean checkout), except where the last column names a run record in `runs/`.

| Target | Specification | Measured | Stage, run |
|---|---|---|---|
| Clock, partition | 8 ns at 1.08 V, 125 C | core_clk +0.16 ns, lnk_clk +2.03 ns | placement, slow corner, ideal clocks |
| Clock, top | 8 ns at 1.08 V, 125 C | core_clk +0.53 ns, lnk_clk0 to 3 +3.70 ns or more | placement, slow corner, ideal clocks |
| Throughput | 6.4 Gbit/s in | 6.402 Gbit/s, no loss | testbench, workload run |
| Cells per partition | 24,000 (estimate) | 17,095 logic cells, 3,915 flip-flops, STREAMS = 4 | synthesis (First synthesis count) |
| Cells in the top | 24,000 (estimate) | 23,750 logic cells, 4,111 flip-flops | synthesis |
| SRAMs | 21 | 21 | synthesis |
| Die area | under 7 mm2 | 6.60 mm2 (3,067 x 2,151 um) | floorplan |
| Die shape | about 1.7:1 | 1.43:1, open | floorplan (Top strip and output SRAM) |
| Utilization | 63% partition, 60% top | 82.2% and 45.7% placed; 63% of synthesized area in the partition | placement |
| Channels | at most 40 um | 40 um | floorplan check |
| Routing | no overflow | partition 2 tracks, top 6 tracks of global-route overflow | global route |
| Equivalence | netlists equal to the RTL | proved, synthesized and placed netlists, both levels | equivalence |
| Scan chains | about 1,200 flops a chain | partition 1,164 on core_clk, 347 on lnk_clk; top 1,026 | placement |
| Mutants | 85% of 30, 70% of 20 control | 23 of 30 at each level, open; control draws pass | CI on commit 072ac30 |
| Insertion delay, skew, trunk arrival, idle power, IR drop | see `doc/plan.rst` | not measured yet (no clock tree or routing) | |

Open items with their figures are in `signoff/pending`, one row each.

## Building

The repository builds from its own checkout with the installed tools, which
`tools/README.rst` lists with the step that each runs. The sign-off command
`signoff` (version 1.6d) is also required. Results go to `build/`, which may
be a link to a folder elsewhere.

| Command | Does |
|---|---|
| `make synth` | synthesizes the partition and the top into `build/<level>/1_synth.v` |
| `make pd-link pd-top` | floorplan, power grid, scan, placement and global route of each level |
| `make pd-pictures` | the layout pictures in `doc/images/` |
| `make equiv` | proves the synthesized and placed netlists equal to the RTL |
| `make check-floorplan` | holds each placed level to its floorplan and scan targets |
| `make checks` | the sign-off checks of the design description and the testbench |
| `make early` | the sign-off constraint checks on the placed levels |
| `make bench-4state TEST=name` | one testbench run in the four-state simulator |
| `make model` | the protocol models, outside CI (about six minutes) |

## Testing

The test command is `bash .ci/run` (also `make ci`). It runs the sign-off
command's design, testbench and mutant checks at both levels, synthesizes and
places both levels at full size, proves the placed netlists equal to the RTL,
runs the early sign-off checks on each placed level, and holds the floorplan
and the scan chains to their targets. It ends with a line of passed and
failed steps, and its logs are in `build/ci/`. A known miss stands in
`signoff/pending` with its figure and reason. The whole run takes about
16 minutes on 4 threads.

The sign-off configurations are `signoff/plf_top.toml` and
`signoff/plf_link.toml`. Each includes its locked limits file, which is never
edited. The partition is tested where it stands, through the top's testbench.
