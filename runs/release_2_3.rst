===========
Release 2.3
===========

Release 2.3 is revision 3 of the block (ID 0x504C4603) with the line bank
pool repaired a second time (run record Line bank space): each bank is a
ring whose words come back as each send ends, and a descriptor read-back
never takes the cycle of a late write. Both levels are laid out anew inside
the outline of release 1.1, with the same ports, pins and pin order.

First release run
=================

On a clean checkout of f255b39, ``make signoff THREADS=8 RELEASE=1``
failed only on the record of the partition's figures, which
``runs/signoff.csv`` still held from release 2.2::

   fail excepted_endpoints: 7814, recorded as 7742 (within 0.02)
   fail setup_slack_ns: 0.26923, recorded as 0.58088 (within 0.16)
   fail wire_length_um: 1.5153e+06, recorded as 1.4478e+06 (within 2.9e+04)
   SIGNOFF FAIL plf_link (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL plf_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The top failed only because the partition had. Every other check of both
levels passed, and so did every own check except the floorplan check on the
partition's chains. The figures were then recorded from layouts of commit
f6cb5e6, whose final DEFs equal that run's byte for byte, since the added
assertion changes no netlist.

The release run
===============

On a clean checkout of b8203c8, with an empty build folder and an empty
HOME, ``make signoff THREADS=8 RELEASE=1`` took 52 minutes (3,121 s)::

   SIGNOFF PASS plf_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS plf_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: failed: check-floorplan

The floorplan check failed only the partition's three ``core_clk`` chains
(1,435, 1,435 and 1,434 flip-flops against about 1,200), the row of
``signoff/pending``. Every other own check passed: clock report at both
corners and levels, flat timing in both modes at both corners, scan shift,
four-state reset, idle power and test enable. The final DEFs of both levels
equal those of the layouts that the figures were recorded from, and the
record check found every figure within its bound. The top's mutant draw
caught 26 of 30 with 4 proved equivalent, at the bar, because the proof
that the replay filter's ``read_addr`` without reset changes nothing did
not end at 8 threads, as in release 2.2. A CI run on a clean checkout of
221277e (release 2.3 with its records), with an empty HOME, passed 39 steps
and failed none in 2,021 s, ``bench-probes`` among them.

.. list-table:: Figures against release 2.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.2
     - Release 2.3
     - Check
   * - Partition flip-flops, logic cells
     - 4,619, 16,182
     - 4,655, 16,406
     - synthesis
   * - Partition power at the workload
     - 21.566 mW
     - 21.762 mW
     - sign-off ``power``
   * - Top power with its partitions
     - 110.929 mW
     - 111.175 mW
     - sign-off ``power``
   * - Partition setup, hold
     - +0.581, +0.095 ns
     - +0.269, +0.109 ns
     - sign-off ``slack``
   * - Top setup, hold
     - +0.153, +0.080 ns
     - +0.179, +0.098 ns
     - sign-off ``slack``
   * - Flat timing, func setup (slow), hold (fast)
     - +0.080, +0.078 ns
     - +0.102, +0.101 ns
     - ``make flat-timing``
   * - Partition wire length, vias
     - 1,447,850 um, 189,187
     - 1,515,310 um, 193,000
     - sign-off ``routing``
   * - Top wire length, vias
     - 3,697,136 um, 328,483
     - 3,629,714 um, 336,934
     - sign-off ``routing``
   * - Insertion delay, skew across core_clk (slow)
     - 3.728 ns, 0.341 ns
     - 3.670 ns, 0.354 ns
     - ``make clock-report``
   * - Regional mean latencies, spread (slow)
     - 0.217 ns
     - 0.164 ns
     - ``make clock-report``
   * - Static IR drop, top VDD and VSS
     - 0.217%, 0.213%
     - 0.202%, 0.234%
     - sign-off ``ir``
   * - Idle against workload
     - 5.331 / 80.722 mW, 6.60%
     - 8.851 / 80.569 mW, 10.99%
     - ``make idle-power``
   * - Coverage, lines and branches
     - partition 99.0%, 98.2%; top 99.8%, 99.5%
     - partition 99.0%, 98.2%; top 99.8%, 99.5%
     - sign-off ``coverage``
   * - Mutants, all and control (bars 26 of 30, 14 of 20)
     - partition 27, 16; top 26, 17
     - partition 27, 16; top 26, 17
     - sign-off ``mutants``
   * - Partition core scan chains
     - 1,422 or 1,423 flip-flops
     - 1,434 or 1,435 flip-flops (open)
     - floorplan check
   * - Held bursts at the top, logged in full
     - 80, 79, 36 and 80 packets
     - the same, and 89 and 96 packets behind a recorder stall
     - top testbench, ``banks``

The partition's setup slack fell by 0.31 ns in a placement of nearly the
same netlist; its worst path runs into the replay filter's SRAM, outside the
pool. The idle power rose from 5.331 to 8.851 mW against a workload of the
same size, back near release 2.1's 8.184 mW. Neither change was traced
further.
