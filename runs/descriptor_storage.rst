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

Top layout
==========

All layouts below ran at 8 threads, the count that CI uses, from a clean
build folder. The first layout of the frozen RTL (commit 1394488) missed
setup in mode ``func`` at the slow corner by 1.149 ns after routing, on
``reg_addr`` and ``reg_wdata`` into the per-partition copies in the register
block: the pins fed registers up to 2.7 mm away within the 4.0 ns that the
port's input delay leaves. It also left four VDD shorts on Metal1, where the
north band's first row started on the partitions' north edge and its rail
lay half on their obstruction.

.. list-table:: Top layouts after the freeze
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change (commit)
     - After routing (``func_slow`` setup)
     - After the ECO stage
     - Routing
   * - Port registers for address, direction and data beside the register
       port (598ca15)
     - -1.030 ns, on the window's candidate into ``u_window.blocked``
     - -0.011 ns, 1 endpoint
     - 4 markers (the VDD shorts)
   * - Candidate timestamp registered in the window (not kept)
     - global routing stopped on congestion; -4.336 ns on 2,207 endpoints at
       global route
     - not reached
     - not routed
   * - North band without its first row, second sizing pass in the ECO
       stage (7469b27)
     - -0.245 ns
     - +0.108 ns, one net at 0.31 pF on a 0.30 pF buffer
     - clean
   * - Limits repaired again after the ECO's hold repair (7469b27)
     - -0.853 ns
     - +0.100 ns, hold +0.103 ns, no limit violator
     - clean
   * - Reset paths of mode ``shift`` bounded by 8 ns (cd2a351)
     - see below
     - +0.181 ns, hold +0.084 ns
     - clean

The window's path runs from the registered one-hot candidate
(``u_window.chosen``) through a 16-way select of the 48-bit timestamp to nine
order comparisons and ``blocked``; its cells lie from x = 700 to 1,967 um,
so about 3.5 mm of wire. Registering the selected timestamp with the
candidate would take the select off that path, but it puts two 16-way
selects behind the age matrix, whose own path into ``chosen`` had only
+0.64 ns. The netlist grew by 1,234 cells and 17,716 um² (3.6%), placed
utilization rose from 65.8% to 69.3%, and global routing stopped with
congestion at the output SRAM's west end. The change was taken back, and
the ECO stage closes the path instead.

Bounding the reset paths of mode ``shift`` by 8 ns in place of 40 ns (the
sign-off's limit on an exception) first left the partition 0.107 ns short
in mode ``shift``: its ``core_rst_n`` kept the 5 ns input delay of a
registered port, which left 1.7 ns for the reset tree. That mode now gives
the partition's ``core_rst_n`` no input delay, since the top passes its own
pin straight through. With that, the partition ends at setup +0.196 ns and
hold +0.102 ns in the flow, and the top at +0.181 ns and +0.084 ns, with no
router marker, short or antenna fault at either level.
