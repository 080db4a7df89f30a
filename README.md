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

<img src="doc/images/plf_top_final.png" alt="Routed top level" width="600">

Both levels are routed to GDS at the specification's clock and judged by
the sign-off command in both modes and at every corner.

Release 2.5 repairs two counts of the line bank pool that release 2.4
introduced (`runs/slot_sizes.rst`, design review LB-14 and LB-15). A packet
that found no room keeps its 2-word slot when it is then cut short or is a
replay, so later slots are no longer placed over unread records, and a last
credit and a discard of one bank in one cycle let two records go. Both
levels are laid out anew inside the outline of release 1.1, with the same
ports, pins and revision 3.

LB-13 is not mended. A dropped copy, or a marker, that lies behind an older
packet of its bank while two or more younger packets of the bank are held
still keeps its words until the next of those is sent. A pool that keeps a
list of its 5 oldest held records beside release 2.4's rule for one younger
record passed every bench run and the cases that show LB-13, and with a
last ECO pass its partition passed the sign-off command's slack check, but
the top's then failed on the partition's minimum period (-0.078 ns in the
flow's own timing), and the lists of 5 to 8 entries tried before did not
close in the held outline either
(`runs/slot_sizes.rst`; `runs/held_records.patch`, which is not built). The top bench's
`banks_behind` and `banks_markers_behind` runs and the partition bench's
cases `copies_behind_older` and `markers_behind_older` show it; they are
listed misses, which `make bench-misses` runs and which fail as recorded.
The partition's netlist fills 67.1% of the held outline and its placed
cells 86.4% of the rows, above the floorplan check's bounds of 66% and
85%, and its three `core_clk` scan chains hold 1,478 or 1,479 flip-flops
against about 1,200; all three stay open in `signoff/pending`.

Release 2.5 is commit ffb1c55. A whole `make signoff THREADS=8
RELEASE=1` on a clean checkout of it ended SIGNOFF PASS for `plf_link` and
`plf_top` with the release bars, and every own check passed except the
floorplan check, which fails only on the three rows above
(`runs/release_2_5.rst`).

Release 2.4 (commit 97ad3b1, tag `v2.4`) gave the words of markers, other
records without payload and dropped copies back once no older slot of their
bank is in use and at most one younger record of the bank is held, and a
long line whose record carries no payload kept only its 2-word slot; its
release run ended SIGNOFF PASS at both levels (`runs/release_2_4.rst`,
`runs/bank_words.rst`). It has the two faults that release 2.5 repairs.

Release 2.3 (commit b8203c8, tag `v2.3`) made each bank a ring whose words
come back as each send ends, and kept a descriptor read-back away from the
cycle of a late write; its release run ended SIGNOFF PASS at both levels
(`runs/release_2_3.rst`, `runs/bank_space.rst`).

Release 2.2 (commit eb03fb4, tag `v2.2`) repaired a slot placed as its bank
empties and let a bank under drain take slots, with writes into it delayed
by 5 cycles; its release run ended SIGNOFF PASS at both levels
(`runs/release_2_2.rst`, `runs/line_banks.rst`).

Release 2.0 recovers the power of the registers and their clock, on revision
2 of the block (ID 0x504C4602), in a new layout of both levels inside the
outline of release 1.1. Register groups are clocked through fine-grain clock
gates (inferred by synthesis in the partition, in the RTL at the top), the
control stream's GAPS and REPLAYS counters hold no register, and both levels
hold spare gates for later ECOs (`runs/power_recovery.rst`). The partition
takes 20.57 mW and the top with its partitions 106.23 mW under the sign-off
workload, against 34.51 and 184.37 mW at release 1.1.

Release 2.1 was revision 3 of the block (CTRL bit 1 at each level clears
every counter of that level, ID 0x504C4603), made as a metal-only ECO on the
layouts of release 2.0: 35 spare gates in the partition and 9 at the top take
the change, and only wires and vias change (Metal2 to Metal5 and their vias
in the partition, up to TopMetal1 at the top), with no cell added, removed,
moved or resized (`runs/eco_2.rst`). Release 2.1 is commit 6d59902, tagged
`v2.1`. A whole `make signoff THREADS=8 RELEASE=1` on a clean checkout of it
ended SIGNOFF PASS for `plf_link`, `plf_top`, `plf_link_eco` and
`plf_top_eco` with the release bars, and every own check passed on the ECO
layouts, so revision 3 is signed off at that commit (`runs/release_2_1.rst`).

Release 2.0 is commit 38dee97, tagged `v2.0`. A whole `make signoff
THREADS=8 RELEASE=1` on a clean checkout of it ended SIGNOFF PASS at both
levels with the release bars and every own check passed, so revision 2 is
signed off at that commit (`runs/release_2_0.rst`).

Release 1.2 is commit bd2eda2, tagged `v1.2`. It made revision 2 as an ECO
on the layouts of release 1.1, and that commit builds it as one (`make eco`
with the patches then in `eco/`). A whole `make signoff THREADS=8
RELEASE=1` on a clean checkout of it passed with the release bars on the
frozen partition and top and on the ECO partition, and every own check
passed on the ECO's layouts. The ECO top was not signed off: it failed on
its mutant draw (25 of 30, bar 26) and on the ECO's own target that no kept
cell moves (9 moved) (`runs/release_1_2.rst`).

Release 1.1 is commit f21299c, tagged `v1.1`. A whole `make signoff
THREADS=8 RELEASE=1` on a clean checkout of it ended SIGNOFF PASS at both
levels with the release bars, and every own check passed
(`runs/release_1_1.rst`). Revision 1 is signed off at that commit.

Release 1.0 is commit ddaa65b, tagged `v1.0`, and was not signed off
(`runs/release_1_0.rst`).

Descriptors are stored in the line banks, so the DR-11 burst logs 68 of 68
packets in full, and the partition ports are narrowed to 315 pins and
registered on both sides (`runs/descriptor_storage.rst`). The specification
is `doc/plan.rst` with `doc/interface.rst`, and `doc/design_review.rst`
lists the review findings with the tests that cover them. The chip team's
guide is `doc/integration.rst`.

The RTL was frozen at commit 598ca15 and changed once, for DR-33: a packet
cut one pixel after its header wrote its last word before its slot was
loaded, which the partition bench's `traffic` run found
(`runs/partial_word.rst`). For release 2.0 it is frozen again at commit
8a14b3d, with revision 2, the fine-grain gates and without the dead
counters. Release 2.2 takes revision 3 into the RTL (commit 05c8724) and
repairs the bank pool (commit 3e231ab), release 2.3 repairs it again
(commits 7698117 and f6cb5e6), release 2.4 once more (commit d6c1ca1),
and release 2.5 again (commit 03dddb2), each for `banks` runs that failed. An RTL change needs a reason from a report, a review or a failing
test, named in its commit, and CI runs coverage. The die-area goals are
derived in `doc/plan.rst`, section Outline at RTL freeze, and the outline of
release 1.1 is held for chip integration. The partitions are 807.84 x 1,621.62 um (1.310 mm², goal at most
1.35 mm²) and the die 3,351.36 x 1,965.60 um (6.587 mm², goal at most
6.7 mm²), with the top's strip at 321.30 um (`runs/floorplan_spec.rst`,
Strip with the reset trees).

## Targets

The figures come from the release run of release 2.5 (8 threads), on the
layouts that are handed off. The sign-off figures are those recorded in
`runs/signoff.csv`, and the last column names the stage or run.

| Target | Specification | Measured | Stage, run |
|---|---|---|---|
| Clock, partition | 8 ns at 1.08 V, 125 C | setup +0.151 ns, hold +0.100 ns, both modes, slow and fast | sign-off run of the partition |
| Clock, top | 8 ns at 1.08 V, 125 C | setup +0.152 ns, hold +0.097 ns, both modes, slow and fast (partitions by their views) | sign-off run of the top |
| Flat timing, whole hierarchy | no negative slack | func setup +0.077 ns (slow), hold +0.001 ns (fast); shift +0.608 / +0.001 ns; clock gate enables +0.129 / +0.229 ns | `make flat-timing` |
| Power, partition | at most 26.0 mW (goal) | 22.94 mW (20.57 at release 2.0) | sign-off `power` check |
| Power, top with partitions | at most 138.0 mW (goal) | 116.44 mW, of which the top's own 24.67 mW (budget 34.0) | sign-off `power` check |
| Insertion delay | core_clk 5.1 ns, link clocks 2.7 ns | 3.715 ns (slow), 1.667 ns (fast); link clocks 0.695 ns (slow) | `make clock-report` |
| Skew | 0.5 ns in a partition or the top, 0.8 ns across | 0.320 / 0.254 ns and 0.371 ns (slow); 0.143 / 0.198 and 0.198 ns (fast) | `make clock-report` |
| Trunk arrival at the five gates | within 0.3 ns | spread 0.028 ns (slow), 0.013 ns (fast) | `make clock-report` |
| Idle power | at most 15% of workload, standard cells | 9.903 mW against 84.980 mW, 11.65% (typical corner, routed netlists, extracted) | `make idle-power` |
| Throughput | 6.4 Gbit/s in | 6.402 Gbit/s, no loss | testbench, workload run |
| Held bursts | every packet within the plan's limits logged | 80 of 80, 79 of 79 and 36 of 36 packets of 100, 92 and 200 pixels behind three lines, 80 of 80 on link 3, 89 of 89 and 96 of 96 drained after a recorder stall, 89 of 89 on link 2; 72 later packets behind 32 markers or 10 dropped copies, 56 behind a replayed line, 111 around 6 markers between two sends, 19 of 19 behind a packet in a 2-word slot cut short, replayed or cut by a link reset, 18 of 18 after a copy's discard at a last credit of its bank; not the 72 behind 9 copies dropped, or 9 markers, behind an older packet (`banks_behind`, `banks_markers_behind`, listed misses) | top testbench, `banks`, `banks_behind` and `banks_markers_behind` runs |
| Cells per partition | 24,000 (estimate) | 17,188 logic cells, 4,786 flip-flops, 733 clock gates | synthesis |
| Cells in the top | 24,000 (estimate) | 19,280 logic cells, 5,774 flip-flops, 38 fine-grain clock gates | synthesis |
| SRAMs | 21 | 21 | synthesis |
| Die area | at most 6.7 mm² (goal) | 6.587 mm² (3,351 x 1,966 um), outline of release 1.1 | floorplan, sign-off goals |
| Partition area | at most 1.35 mm² (goal) | 1.310 mm² (807.84 x 1,621.62 um) | floorplan, sign-off goals |
| Die shape | about 1.7:1 | 1.71:1 | floorplan check |
| Utilization | 63% partition, 60% top | 67.1% and 50.8% of the held outline by the synthesized area; 86.4% and 65.8% of the rows after placement (partition open, `signoff/pending`) | floorplan check |
| Spare gates | one group within about 100 um of the logic rows | 36 groups in the partition, 59 at the top, farthest row point 77 um, none used; 300 free sites beside the register port | floorplan check |
| Channels | at most 40 um | 40 um | floorplan check |
| Routing | no overflow, no violation | 0 markers, 0 antenna faults, 0 wiring faults at both levels | final stage, sign-off routing |
| Static IR drop | 1.5% in the partition, 1.5% in the top | partition 0.046% (VDD), 0.077% (VSS); top 0.214% and 0.226% | sign-off `ir` check |
| DRC and LVS | clean | clean at both levels; the SRAMs are black boxes, the kit's extra rules were not run at this size and density was not checked | release run |
| Scan chains | about 1,200 flops a chain | partition 1,478 or 1,479 x 3 on core_clk (open, `signoff/pending`) and 347 on lnk_clk; top 1,153 to 1,154 x 5; every chain shifts with every clock gate open | `make scan-shift`, `make test-enable`, floorplan check |
| Reset | no unknown control output after reset | none, from unknown and random starts, both levels | `make reset-4state` |
| Equivalence | netlists equal to the RTL | proved, synthesized and routed netlists, both levels, clock gates as enables | sign-off, CI |
| Coverage | 90% of lines and branches | 99.8 / 99.5% top; partition 99.1 / 98.3% by its own bench | sign-off `coverage` check, release run |
| Mutants | 26 of 30, 14 of 20 control | partition 26 of 30 and 16 of 20 by its own bench; top 26 of 30 and 16 of 20 | sign-off, release run |

Open items with their figures are in `signoff/pending`, one row each; at
release 2.5 it holds the partition's scan chains, netlist fill and placed
fill.

## Building

The repository builds from its own checkout with the installed tools, which
`tools/README.rst` lists with the step that each runs. The sign-off command
`signoff` (version 1.6d) is also required. Results go to `build/`, which may
be a link to a folder elsewhere. A stage is rebuilt when the content of its
sources changes.

| Command | Does |
|---|---|
| `make` | synthesis and the layout of both levels to GDS, with the partition's views |
| `make synth` | synthesizes the partition and the top into `build/<level>/1_synth.v` |
| `make pd-link pd-top` | floorplan, power grid, scan, placement, clock trees, routing, ECO repair, fill, GDS, netlist, SDC and SPEF in `build/<level>/8_final.*`; the partition's LEF and Liberty in `build/plf_link/`. The GDS's macro cells are merged from the macros' own GDS by `scripts/merge_gds.py`, each shared cell once |
| `make build/<level>/7_eco.odb` | the ECO stage `flow/eco.tcl` on the routed layout: repairs setup, hold, slew, capacitance and fanout on extracted wires, sizing before buffering, routes the changed nets again and lists each change in `7_eco_changes.rpt`; with nothing to repair the checkpoint is a byte-for-byte copy of `7_route.odb` |
| `make eco ECO_PATCHES=...` | applies the patches named to a copy of the frozen sources in `build/eco/src`, synthesizes it and makes the change on the frozen layouts into `build/eco/<level>/`: by default with spare gates and wiring alone (`scripts/eco_patch.py` maps the change onto spares, `flow/metal_eco.tcl` reroutes the touched nets), with `ECO_KIND=base` by taking the new netlist with added and sized cells (see `eco/README.rst`); without a patch it does nothing, which is the default |
| `make equiv-eco` | proves the ECO's final netlists equal to the patched RTL |
| `make eco-paths` | slack through every load that the metal-only patch moves, on the frozen and on the ECO layouts, slow setup and fast hold |
| `make gds-layers` | compares each level's ECO GDS with the frozen GDS layer by layer, and fails if a base layer differs |
| `make handoff` | the hand-off views of both levels in `build/handoff/<level>/` with a manifest each, from an ECO's layouts when `ECO_PATCHES` names a patch (see `doc/integration.rst`, section Views) |
| `make port-budget` | slack of the `rec_` and `reg_` ports with their budgets counted from the mean clock arrival at the registers and from the `core_clk` pin, slow and fast |
| `make signoff` | the layout of both levels, the sign-off command on the partition and the top, and on an ECO's (`signoff/eco/`) when `ECO_PATCHES` names a patch, then the own checks below on the layouts handed off; `RELEASE=1` applies the release bars |
| `make clock-report flat-timing` | insertion delay, skew and trunk arrivals, and flat timing of the whole hierarchy, at both corners |
| `make scan-shift reset-4state` | scan shift through every chain, and the four-state reset, on the routed netlists |
| `make idle-power` | idle against workload standard-cell power on the routed netlists |
| `make check-floorplan` | holds each placed level to its floorplan and scan targets |
| `make test-enable` | traces the test enable of every clock gate at both levels back to `scan_en`, which each must carry |
| `make merge-gds-bad` | the GDS merge on small inputs: a matching shared cell is kept once, a differing one stops it |
| `make check-floorplan-spares` | the spare count on a partition with one spare used and one half connected, which it must fail |
| `make port-budget-bad` | the port budget check with a `rec_data` budget past its path and `reg_rdata` made a false path, which it must fail |
| `make equiv` `make equiv-final` | proves the synthesized, placed and routed netlists equal to the RTL, with the clock gates taken as enables and the synthesis hints |
| `make equiv-bad` | the final partition's proof with one clock gate on another gate's enable, which must fail |
| `make pd-pictures` `make eco-pictures` | the layout pictures in `doc/images/`, of the frozen and of the ECO's layouts |
| `make checks` `make early` | the sign-off checks of the design and testbench, and its early checks on the placed levels |
| `make bench-4state TEST=name` | one testbench run in the four-state simulator |
| `make bench-two-banks` | the partition bench built with two banks (STREAMS = 1), for the runs that hold at that size, `banks` among them |
| `make bench-probes` | `banks` with the line bank probes bound in, in the partition bench at four and two banks and in the top bench; each run must bring a read-back to a late write cycle, and the top's a copy's discard to a last credit of its bank |
| `make bench-misses` | the listed misses of LB-13: the top runs `banks_behind` and `banks_markers_behind`, and the partition cases `copies_behind_older` and `markers_behind_older` at two and four banks; fails if any of them passes |
| `make model` | the protocol models, outside CI (about six minutes) |

Each own check has a `-bad` target that must see the check fail on a faulty
input from `tests/cases/`. The own checks judge the frozen layouts by
default; `FINAL=build/eco DESIGN_FILE=build/eco/src/design.json` points them
at the ECO's layouts and the patched sources, as `make signoff` does.

## Testing

The test command is `bash .ci/run` (also `make ci`). It runs the sign-off
command's design, testbench, coverage and mutant checks at both levels and
the two-bank partition bench in the background, synthesizes both levels at
full size and takes them through detailed routing to GDS, fails on a routed
slack or layout fault that `signoff/pending` does not list, runs the
sign-off's placement, macro, grid, routing, antenna, structure and crossing
checks on the routed levels, proves the final netlists equal to the RTL,
runs the early sign-off checks on each placed level, holds the floorplan,
spare gates and scan chains to their targets, and runs the scan shift, test
enable, reset, clock, flat timing, idle-power, equivalence and port budget
checks and the GDS merge with their bad inputs. It ends with a line of
passed and failed steps, and its logs are in `build/ci/`. A known miss
stands in `signoff/pending` with its figure and reason.

The ECO scripts and patches of release 2.1 stay in the tree outside the
build and CI: `eco/revision3/`, `scripts/eco_patch.py`,
`flow/metal_eco.tcl`, `scripts/eco_paths.tcl`, `scripts/gds_layers.py`,
`signoff/eco/` and their bad cases in `tests/cases/`. They run at commit
6d59902, where the patches stand in `eco/` and apply to the sources of
release 2.0 (`make eco`,
`make equiv-eco`, `make eco-paths`, `make gds-layers`, `make metal-eco-bad`
and `make gds-layers-bad` there). The layouts of release 2.2 need none of
them.

The sign-off configurations are `signoff/plf_top.toml` and
`signoff/plf_link.toml`, and `signoff/eco/plf_top.toml` and
`signoff/eco/plf_link.toml` judged the ECO of release 2.1 on its patched
sources. Each includes its level's common part and its locked limits file,
which is never edited. The partition's own bench is the partition bench, which drives its ports
as the top does, and the top's testbench, which tests it where it stands,
is an extra bench of its configuration.
