===========
Release 1.2
===========

Release 1.2 is revision 2 of the block, made as ECO 1 on the layouts of
release 1.1. The release commit is bd2eda2, tagged ``v1.2``. It is not
signed off: ``plf_top_eco`` fails on two items that stand in
``signoff/pending``.

The release run
===============

On a clean checkout of bd2eda2, with an empty build folder, ``make signoff
THREADS=8 RELEASE=1`` rebuilt both frozen levels, took the ECO on them, ran
the sign-off command with the release bars on the four configurations and
ran the own checks on the ECO's layouts. It took 91 minutes (5,467 s)::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS plf_link_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL plf_top_eco (not signed off): 30 passed; failed: mutants, goals; not applicable: rebuilt, faults
   signoff: failed: signoff/eco/plf_top.toml

Revision 1 stays signed off, and the ECO partition is signed off with the
release bars, its record check included. The ECO top fails on its mutant
draw (25 of 30, bar 26) and on its own target that no kept cell moves (9
moved), both listed in ``signoff/pending`` with their causes (run record
ECO 1). With the release bars a listed item fails as well. Every other check
of the ECO top passed, DRC, LVS, equivalence with the patched RTL, gate-level
simulation of the patched testbench, slack (+0.064 / +0.102 ns) and the
record check among them.

Its frozen final DEF of each level equals, byte for byte, that of release
1.1, and its ECO final DEF of each level equals the one that the whole
sign-off runs of run record ECO 1 judged.

Own checks on the ECO layouts
=============================

The release run ran them with ``FINAL=build/eco
DESIGN_FILE=build/eco/src/design.json``, and every one passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan
     - partition 35 passed, top 41 passed, on the final DEF
   * - Clock report
     - insertion 3.226 ns (slow), 1.443 ns (fast); skew across core_clk
       0.505 / 0.206 ns; trunk spread 0.087 / 0.041 ns
   * - Flat timing
     - func setup +0.032 ns (slow), hold +0.085 ns (fast); shift +1.045 /
       +0.085 ns
   * - Scan shift
     - 4 chains of the partition and 21 of the top shift
   * - Four-state reset
     - no control output unknown, both levels and the patched RTL
   * - Idle power
     - 9.203 mW against 125.238 mW, 7.35% (limit 15%)

Figures that differ from release 1.1
====================================

==============================  ====================  ====================
Figure                          plf_link_eco          plf_top_eco
==============================  ====================  ====================
Setup, hold                     +0.613, +0.110 ns     +0.064, +0.102 ns
Mutants, all and control        28 of 30, 16 of 20    25 of 30, 17 of 20
Coverage, lines, branches       99.8%, 99.4%          99.8%, 99.5%
Power                           34.51 mW              184.48 mW
Workload cycles                 16,151                14,165
Cells added, resized, moved     2, 0, 0               11, 9, 9
==============================  ====================  ====================

The partition's coverage includes the top bench, which counts without the
release bars. IR drop, die, DRC and LVS are those of release 1.1.

Not done
========

* The two open items of ``plf_top_eco`` need a design decision: the
  mutant survivor changes a counter that never counts, and the moved cells
  seat the new gates in the full west end of the strip.
