=====================================
Descriptor storage in the line banks
=====================================

In the ``short`` run's burst of the second review (DR-11: 25-pixel packets on
link 0 behind three full 2,048-pixel lines on links 1 to 3, 83% output load),
47 of 68 packets got no record. A link's share of the merge window (13) and
its descriptor queue of 8 held about 21 descriptors, while all 68 packets
wait at once behind the open lines. A queue deep enough in flip-flops would
have cost about 6,800 flip-flops a partition. The RTL change of commit
1394488 keeps each record's two descriptor words in its bank slot, ahead of
its payload, with a 64-entry address queue, a head register read back from
the bank and a landing register in the top (Design plan, Descriptor
storage). The same change narrowed the partition's south edge from 465 to 315
signal pins and registered every boundary port on both sides (DR-18).

The specification was written first, then reviewed for faults (DR-20 to
DR-32), and the message model was updated before the RTL (Model checking).
The bench figures below come from the top bench at seed 1, the ``before``
column on the RTL of commit 6ba9793 and the ``after`` column on commit
1394488, both with the bench of commit d81e802 where its checks allow. The
``short`` and ``order`` runs print them as ``FIGURE`` lines.

.. list-table:: Bench figures before and after
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - Sent
     - In full before
     - In full after
     - Lost after
   * - ``short``, DR-11 burst of link 0
     - 68
     - 20 (1 OVERFLOW, 47 lost)
     - 68
     - 0
   * - ``short``, edge of lossless traffic (79 packets)
     - 79
     - 20 (58 lost)
     - 79
     - 0 (the 80th is lost and counted)
   * - ``order``, 24 short lines of link 1
     - 24
     - 20 (1 OVERFLOW, 3 lost)
     - 24
     - 0
   * - ``order``, placement rules on link 0
     - 29
     - 5 (23 lost)
     - 24 (4 OVERFLOW)
     - 1, as the plan predicts
   * - ``short``, 640 cut 4-word packets (fault traffic)
     - 640
     - not run
     - 596
     - 44, counted

The forced read-back cost exactly 2 idle output cycles, and the workload
run still measures 6.402 Gbit/s. The placement group is new, and its
``before`` figure is the new stimulus on the old RTL. The run of cut 4-word
packets was not run on the old RTL.

.. list-table:: Synthesis before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells before
     - Cells at freeze (1394488)
     - Flip-flops before, after
   * - ``plf_link``
     - 16,792
     - 18,842 (19,364 after the decoder's timing repair)
     - 3,915, 4,124 (4,257)
   * - ``plf_top``
     - 24,234
     - 26,969
     - 4,243, 5,745

The partition's flip-flops stayed close, as the plan estimated. The top's
grew by about 1,500, the registers on the top's side of every partition port
that the change asks for, which raised the top's cell area by 21%.

The first partition netlist missed the clock by 1.12 ns in synthesis, on the
decoder's 48-bit time arithmetic (the wake-stamp correction and the word age
added to the time). The decoder now keeps the high part of each time minus
one beside it and compares only the low 7 bits, and the FIFO keeps a binary
copy of its read pointer. Synthesis then estimated -0.061 ns on the pool's
fill count, which placement and repair close. The records of the partition
bench at seed 3 were the same before and after that repair, timestamps
included.
