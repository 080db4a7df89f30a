==================================
Whole sign-off on the merged GDS
==================================

The top's first whole run (Sign-off of the first layouts) did not end: the
sign-off's reading of the GDS, which flattens every cell but the database's
own into regions before DRC and LVS, ran for hours. The cause was in the
GDS, not in the layout.

Cause
=====

The final stage wrote the GDS from the routed database and a list of cell
files: the standard cells, both SRAMs, and at the top the partition's GDS.
Where two files held a cell of the same name, the writer added the second
copy's shapes and instances to the first. The two SRAMs' files share 72 leaf
and array cells, and the partition's GDS holds the standard cells, vias and
SRAMs that the top's list holds as well. Every such cell then stood twice,
and because the SRAMs' array cells contain one another, the instances
doubled at each level of their hierarchy. KLayout measurements on the
partition's GDS of the layout of commit 5f37f2d:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer, partition flattened
     - GDS with doubled cells
     - Merged GDS
   * - Metal1
     - 63,945,593 shapes
     - 3,933,388 shapes
   * - Metal2
     - 23,289,825 shapes
     - 1,905,885 shapes
   * - Activ
     - 41,235,625 shapes
     - 2,323,199 shapes
   * - GatPoly
     - 27,117,215 shapes
     - 1,866,260 shapes

On each of these layers the XOR of the two merged geometries is empty, so
the doubled copies lay exactly on the drawn ones and DRC and LVS of the
partition had passed on them. At the top the copies doubled again inside
each partition's SRAMs, and collecting Metal2 of the top, with the database's
cells left out, had not ended after 30 minutes; on the merged GDS it takes
5 seconds.

Since commit b27e33a the writer takes the standard cells alone and leaves each
macro's cell empty, and ``scripts/merge_gds.py`` fills those cells from the
macros' own GDS, keeping a cell that is already in the layout once when both
copies match (the same shapes and instances, or else the same flattened
geometry and texts) and stopping when they differ. Of the 72 cells that the
two SRAMs' files share, 58 differ in structure, by the names of their via
cells or the alignment of their texts, but none in geometry. It
then holds every merged cell to its source. ``make merge-gds-bad`` shows a
matching shared cell kept once and a differing one stopping the merge. The
databases, DEF, netlists and timing of both levels are the same as before,
byte for byte; only the GDS changed.

Runs
====

Both levels were judged by whole runs on the layouts that ``make`` builds at
commit b27e33a: the partition first (12.5 minutes on 6 threads), then the
top with that partition (21 minutes on 10 threads, ``patience = 4``). Both
were written to ``runs/signoff.csv`` with ``--record``.

Partition:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 104 s
   PASS  lvs          11 of 11 items passed, 331 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  gatesim      22 of 22 items passed, 494 s
   PASS  drc          3 of 3 items passed, 693 s
   OPEN  mutants      1 of 2 items passed, 740 s
   SIGNOFF OPEN plf_link (not signed off): 27 passed; open: mutants; not
   applicable: frozen, rebuilt, levels, goals, faults, record

Top:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 133 s
   PASS  gatesim      22 of 22 items passed, 257 s
   PASS  power        7 of 7 items passed, 378 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  lvs          11 of 11 items passed, 589 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass gds/macros: 0 macros differ from their own GDS files
           pass macro/plf_link: 0 faults at the macro's edge
           pass opens: 0 opens
   OPEN  mutants      1 of 2 items passed, 735 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1263 s
           pass deck: ran 862 KLayout rules
           note: black boxes, not checked inside: plf_link (passed in the partition's run)
           note: density was not checked
   OPEN  levels       0 of 1 items passed, 0 s
           fail plf_link: build/signoff/plf_link/report.json says OPEN
   PASS  goals        2 of 2 items passed, 0 s
           pass bench_link_gbps: 6.402 (at least 6.4)
           pass die_area_um2: 6.597e+06 (at most 7e+06)
   SIGNOFF OPEN plf_top (not signed off): 28 passed; open: mutants, levels;
   not applicable: frozen, rebuilt, faults, record

Both runs include the kit's extra DRC rules. Density was not checked at
either level: the limits ask for no density check, and the layouts carry no
metal fill. The partitions and the output SRAM are black boxes to the top's
DRC and LVS; the partition's own run passed both on the same GDS file, and
the SRAMs are the kit's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Setup slack, worst of both modes and corners
     - +0.092 ns (func, slow)
     - +0.537 ns (func, slow)
   * - Hold slack
     - +0.092 ns (shift, fast)
     - +0.109 ns (func, fast)
   * - Power, workload window
     - 30.86 mW
     - 161.8 mW (partitions and SRAMs included)
   * - Static IR drop, VDD and VSS
     - 0.098% and 0.055%
     - 0.080% and 0.065%
   * - DRC violations, LVS faults
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 23 of 30, 18 of 20
     - 24 of 30, 19 of 20
   * - Cell area, wire length
     - 417,078 um², 1,406,433 um
     - 553,826 um², 3,860,880 um

Open after these runs: the mutant score at both levels, and the top's
levels check, which follows the partition's verdict (``signoff/pending``).
