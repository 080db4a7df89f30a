===========
Release 1.0
===========

The release commit is ddaa65b, tagged ``v1.0``. On a clean checkout of it,
with an empty build folder and an empty home, ``make signoff THREADS=8``
synthesized and laid out both levels, ran the whole sign-off of the
partition and then of the top, and ran the own checks. It took 51 minutes.
Its layouts equal those that the README's table describes (commit 5b42b07),
the final DEF of each level byte for byte.

Verdict lines
=============

::

   SIGNOFF OPEN plf_link (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN plf_top (not signed off): 28 passed; open: mutants, levels, goals; not applicable: frozen, rebuilt, faults
   signoff: failed: check-floorplan

The lock check passed at both levels, and so did the record check, which
holds 43 figures of each level within 2% of ``runs/signoff.csv``. Of the own
checks, clock report, flat timing, scan shift, four-state reset and idle
power passed; the floorplan check failed on the items that
``signoff/pending`` lists (the die area of both levels and the top's
utilization), so ``make signoff`` ended with an error, as it must while an
item is open.

The release is not signed off. The misses are the die-area goals (6,650,774
um² against at most 6,300,000 for the top, 1,310,010 um² against at most
1,280,000 for the partition), the top's utilization of its strip (54.7%
against 60%) and the top's mutant score. The README names the cause of
each.

Figures against the README
==========================

Every figure of the README's target table that this run measures came out
the same: setup +0.210 / +0.158 ns and hold +0.102 / +0.057 ns (partition,
top), IR drop 0.053% and 0.090% (partition), 0.064% and 0.079% (top),
insertion delay 3.240 ns slow and 1.448 ns fast, skew 0.404 ns across the
21,440 sinks, trunk spread 0.169 ns slow and 0.083 ns fast, idle power
9.305 mW against 133.950 mW (6.95%), coverage 99.8 / 99.4% (partition) and
99.8 / 99.5% (top), partition mutants 26 of 30, DRC and LVS clean.

One figure differs. The top's mutant draw caught 23 of 30 with 3 proved
equivalent, where the README and the run record Whole sign-off of the
revised layouts give 24 of 30 with 4 proved equivalent. The draw was the
same; mutant 4, ``u_link2.u_filter.read_addr`` never reset, was proved to
change nothing in the earlier run at 14 threads, and in this run at 8
threads the proof did not end, so it counts as a survivor. The top's
figure is therefore 23 or 24 of 30 depending on the proof's time, and both
are under the bar of 26.
