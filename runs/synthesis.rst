=====================
First synthesis count
=====================

Both levels were synthesized at full size on the slow library (1.08 V, 125 C)
with the functional constraints, as ``make synth`` runs it. The partition was
built alone at its default ``STREAMS = 4``, and the top with the partition as a
black box. Registers keep the names and polarity of the RTL. Logic cells are
all standard cells but buffers and tie cells, flip-flops included, and the
cell area leaves the SRAMs out.

A first run of the partition with the replay filter still a stub (its
outputs undriven) gave 22,807 logic cells. That run was not counted. The
figures below come from the first run on the whole RTL, and the run after the
next RTL update.

Counts
======

==================  ===========  ==========  ===============  ==============
Level               Logic cells  Flip-flops  Cell area (um2)  SRAMs
==================  ===========  ==========  ===============  ==============
plf_link, first     24,990       5,966       476,129          4 + 1
plf_link, update    25,036       5,966       475,432          4 + 1
plf_top, first      24,235       4,244       405,727          1
plf_top, update     24,269       4,244       406,603          1
==================  ===========  ==========  ===============  ==============

The sign-off size check counts the same 24,990 logic cells and 5,966
registers for the first partition netlist, against a bar of 72,000. The
flip-flops are 24% of the partition's cells and 17% of the top's, against
about 15% in the plan, so the cell area per cell is about 19 um2 in the
partition instead of 17 um2.

Sizing parameter
================

The partition was synthesized at each value of ``STREAMS`` on the updated RTL:

=======  ===========  ==========  ===============  ===========
STREAMS  Logic cells  Flip-flops  Cell area (um2)  Line banks
=======  ===========  ==========  ===============  ===========
4        25,036       5,966       475,432          4
3        24,010       5,748       457,462          3
2        22,974       5,530       437,915          2
1        22,086       5,382       425,962          2
=======  ===========  ==========  ===============  ===========

On these counts ``STREAMS = 3`` lay nearest 24,000 cells. The same counts
showed the partition's flip-flops at 24% of its cells against about 15% in the
plan, which put the die at 7.30 mm2 after placement and the core scan chains at
about 1,870 flops. Most of them sat in two blocks that do not scale with the
number of streams: a 16-entry descriptor queue (2,064 flip-flops) and two
8-word control buffers (1,024). Choosing a value of ``STREAMS`` would not have
cured that, so the storage was reworked first: control packets now take space
in the line banks, and the queue holds 8 entries (design review DR-15 and
DR-16). The same sweep on the reworked RTL, with ``make synth`` and temporary
copies for the lower values:

=======  ===========  ==========  ===============  ===========
STREAMS  Logic cells  Flip-flops  Cell area (um2)  Line banks
=======  ===========  ==========  ===============  ===========
4        16,640       3,842       309,450          4
3        15,161       3,623       287,448          3
2        14,413       3,404       270,250          2
1        13,362       3,256       254,292          2
=======  ===========  ==========  ===============  ===========

``STREAMS = 4`` now lies nearest 24,000 cells and keeps the 21 SRAMs of the
requirements, so it stays the default of ``plf_link``. Going from four streams
to one removes 20% of the cells, half of the 40% that the requirements
estimate, because the decoder, filter, drain, FIFO and counters do not scale
with the number of streams.

Timing
======

The synthesis estimate (wires, clock tree and port buffers) meets 8 ns on
both levels, with 0.10 ns to spare. Timed with ideal clocks and wires by
fan-out alone, the partition misses by 0.68 ns (TNS -6.93 ns) and the top by
0.19 ns (TNS -0.35 ns)::

  Endpoint u_pool.open_valid$_DFFE_PN0P_/D, slack -0.6804
  Startpoint desc_ready, rising edge of core_clk

Every failing path of the partition starts at the port ``desc_ready``, which
enters the descriptor queue's pop (``link_drain``) without a register and runs
on into the bank pool. Against the 5 ns input budget, 3 ns are left and the
path needs 3.2 ns of logic. The top's two late paths run from the merge
window's ``state`` to ``turn``. The partition's ports are to be registered
inside it, so the fix belongs in the RTL, and the budget stays.

Equivalence
===========

The equivalence checker proved both synthesized netlists equal to the RTL,
with every clock listed and ``scan_en`` held at 0. The SRAMs, and at the top
the four partitions, were compared at their pins. The RTL reads past the end
of two arrays (``link_drain`` line 327 and, in the first run,
``output_buffer`` line 219), so the reference holds unknown values there, and
the proof lets the netlist take any value in their place. Both proofs took
21 s together. The job and its settings are described in ``tools/README.rst``.
