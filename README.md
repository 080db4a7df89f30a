# SANICLE-PLF

SANICLE-PLF is the camera-link logger front end of an automotive capture chip,
in IHP SG13G2 at 125 MHz on the slow corner (1.08 V, 125 C). It taps four
serializer links of 16-bit words at 100 MHz, checks each packet's header and
CRC-32, drops retransmitted and duplicated packets, and sends every packet
once to the recorder as 64-bit records in timestamp order per stream. Each
link has its own hardened partition, `plf_link`, placed four times along the
north edge. The top, `plf_top`, merges the partitions' descriptors, formats the
records and holds the register port and the clock gates.

![Placed top level](doc/images/plf_top_place.png)

The design is not signed off. The plan in `doc/plan.rst` is its specification.

## Targets

| Target | Specification | Measured | Stage |
|---|---|---|---|
| Clock | 8 ns at 1.08 V, 125 C | partition +0.13 ns, top -0.48 ns (merge window) | placement |
| Throughput | 6.4 Gbit/s in | 6.40 Gbit/s on the workload run | RTL |
| Cells per partition | 24,000 | 25,036 at `STREAMS = 4`, 24,010 at 3 | synthesis |
| Cells in the top | 24,000 | 24,269 | synthesis |
| Die area | under 7 mm2 | 7.30 mm2 | floorplan |
| Equivalence with the RTL | proved | proved at both levels | synthesis |

## Building

The repository builds from its own checkout with the installed tools, which
`tools/README.rst` lists with the step that each runs. Results go to `build/`.

| Command | Does |
|---|---|
| `make synth` | synthesizes the partition and the top into `build/<level>/1_synth.v` |
| `make pd-link pd-top` | floorplan, power grid, scan and placement of each level |
| `make equiv` | proves the synthesized and placed netlists equal to the RTL |
| `make checks` | the sign-off checks of the design description and the testbench |
| `make early` | the sign-off constraint checks on the placed levels |
| `make model` | the protocol models, outside CI |

## Testing

CI runs `bash .ci/run` (also `make ci`). It checks the testbench on the RTL at
both levels, synthesizes and places both levels at full size, proves the
placed netlists equal to the RTL, and holds the constraints, the floorplan and
the scan chains to their targets. It ends with a line of passed and failed
steps, and its logs are in `build/ci/`. A known miss stands in
`signoff/pending` with its figure and reason, and does not fail CI.

The sign-off configurations are `signoff/plf_top.toml` and
`signoff/plf_link.toml`. Each includes its locked limits file, which is never
edited.
