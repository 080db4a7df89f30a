===========
Release 1.1
===========

The release commit is f21299c, tagged ``v1.1``. On a clean checkout of it,
with an empty build folder and an empty home, ``make signoff THREADS=8
RELEASE=1`` synthesized and laid out both levels, ran the sign-off command
with the release bars (``--release``) on the partition and then on the
top, and ran the own checks. It took 56 minutes (3,360 s), and its final DEF of each level equals, byte
for byte, the layout whose antenna, routing, slack and electrical checks
passed before it.

Verdict lines
=============

::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: every level and every own check passed

Both levels are signed off with the release bars, and the floorplan,
clock, flat-timing, scan-shift, four-state reset and idle-power checks
passed. The lock check passed at both levels, and the record check held
every figure of ``runs/signoff.csv`` within 2%.

==========================  ====================  ====================
Figure                      Partition             Top
==========================  ====================  ====================
Setup, hold                 +0.613, +0.110 ns     +0.110, +0.100 ns
Mutants, all and control    28 of 30, 16 of 20    26 of 30, 17 of 20
Coverage, lines, branches   98.9%, 97.9%          99.8%, 99.5%
IR drop                     0.065%                0.321%
Power                       34.51 mW              184.37 mW
Die                         1,310,010 um²         6,587,433 um²
Wire length                 1.517 m               4.420 m
DRC, LVS                    pass, pass            pass, pass
==========================  ====================  ====================

Against the README of the release commit only the DRC and LVS entries were
open, and both passed. The release bars count each configuration's own
bench alone, so the partition's coverage is that of the partition bench
(the top bench, as an extra bench, raises it to 99.8% and 99.4% in a run
without the release bars). The top's draw at 8 threads caught the same
mutants as the runs at 4 threads and, after the release, at 14 threads
(``--only mutants -j 14``), with the same four survivors (``tb/README.rst``,
Mutants that survive). The configuration's ``patience`` was left at 4: at
4, 8 and 24 the command gave its equivalence proofs the same limits of
20 s and 51 s of processor time, so it cannot make the proof on the replay
filter's ``read_addr`` end, and the bar is met without that proof.

First release run
=================

The first run, on commit 55c99d4, took 56 minutes and ended::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL plf_top (not signed off): 29 passed; failed: antenna, record; not applicable: frozen, rebuilt, faults
   signoff: failed: plf_top

Its layouts equalled those judged before it, the final DEF of each level
byte for byte, and every own check passed. The top failed two checks.

The antenna check found one net over its limit::

   fail nets: 1 nets break an antenna rule: net10519 on Metal3 at u_link3/drain_cmd_addr[3] (ratio 253.46, at most 200.00)

The net runs about 640 um on Metal3 from a repair buffer in the window to a
pin of ``u_link3``. The partition's abstract gives each input's gate area
on Metal5, where the gate joins inside the partition, so the router's
antenna check counted the gate only from Metal5 and saw no fault, while
sign-off counts it from the pin. With the gate area also entered on the
pin's own layer, the router's check reported the same net (ratio 276.07 on
Metal3). The route and ECO stages now enter it for every partition input
before they judge antennas, and the ECO stage repeats its round while an
antenna fault is left. The top's layout then passed sign-off's antenna,
routing, slack and electrical checks at the same slack as before (setup
+0.110 ns, hold +0.100 ns).

The record check failed on the top's power, 184.37 mW against 46.343 mW in
``runs/signoff.csv``. That figure had been renewed by a run of the power
check alone, which counts the top without its partitions. It was renewed
again by the power check with the partition's report of the first release
run beside it, which gave 184.372 mW.

The first run's other figures equal those of the second run above.
