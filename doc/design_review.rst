=============
Design review
=============

The plan was reviewed twice against the requirements by engineers who had no
part in it, and the change of the partition's storage after the first
synthesis, the floorplan change for the output SRAM, the change of the
descriptor storage and revision 2 of the counters were worked through in the
same way. Each finding is a case worked
step by step through the plan that shows a fault. The tables give the failing
case, its severity, the fix that the plan now carries (or why there is none)
and the testbench run or script that covers it. The testbench runs are those
of the Design plan, section Verification and sign-off.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Four single-camera links send back-to-back 2,048-pixel lines in phase.
       With one bank a stream, the fourth record waits about 1,926 cycles,
       and its bank is overwritten by the next line 10 cycles after the end.
     - serious
     - The banks of a partition are pooled, max(2, STREAMS) of them. The
       descriptor and every command name the bank.
     - ``phase``, ``workload``
   * - DR-02
     - A bank that is drained while the next line is written gives reads four
       cycles in five, and a command sent only after the last word adds 32
       idle cycles a line period. At 25 pixels a record took 19 cycles of a
       38.75-cycle packet period.
     - serious
     - A bank is never written and drained at once, so drains run one word a
       cycle. Credits let the formatter command the next record before the
       current one ends.
     - ``short``, ``workload``
   * - DR-03
     - A retransmission of sequence 100 on the same link, while 100 still
       waits, becomes a marker equal in stream, sequence and CRC. The window
       dropped it as a copy and discarded line 100.
     - serious
     - The copy rule applies only between different links and never to
       descriptor-only records. Discards name the bank.
     - ``replay``
   * - DR-04
     - Stream 2 runs on links 1 and 3, and the arrival order flips at
       sequence 11. A discard by lane removed sequence 10's line, and 11's
       pixels were logged under 10's descriptor.
     - serious
     - Every drain and discard names its bank, as in DR-01.
     - ``alternate``
   * - DR-05
     - An entry waited for an older packet that had ended but was still
       queued, and left ahead of it. With the recorder stalled, 16 short
       entries from one link filled the window while all waited for a packet
       that could no longer enter.
     - serious
     - ``order_`` shows every packet not yet accepted, open or queued, until
       its descriptor handshake. One window slot is reserved for each
       partition. The age of entries comes from timestamp comparisons.
     - Murphi message model, ``order``
   * - DR-06
     - Link 2 is idle and gated with both FIFO pointers at 9. A link reset
       clears the write pointer, nothing opens the gate, and the reader later
       sees 24 stale words or waits for a clock that waits for a word.
     - serious
     - A link reset holds ``gate_wake`` until the core side has flushed, and
       the link side accepts no word before the acknowledgement.
     - ``link_reset``, ``resets``
   * - DR-07
     - Ungated flip-flops hung off the trunk see the clock at 1.8 ns while
       the regions see it at up to 4.3 ns, 2.5 ns of skew against 0.5 ns, and
       192 time-base bits need hold padding.
     - serious
     - Every ungated flip-flop sits on an ungated branch balanced to the
       regional trees. The enable path keeps about 4.5 ns.
     - Clock script (insertion delay, skew, trunk arrival) at both corners on
       the routed top
   * - DR-08
     - ``rec_ready`` falls for two cycles. Words in flight fill the
       single-port output SRAM, which then needs a write every cycle, and
       the stall costs about 300 cycles.
     - moderate
     - A flip-flop skid buffer at least as deep as the credit round trip
       stands ahead of the SRAM, which is written only while it is full.
     - ``phase``
   * - DR-09
     - The 784 um output SRAM in a 250 um strip covers at least 324 um of a
       partition's pin row, leaving about 190 tracks above it for more than
       500 signals.
     - moderate
     - Every pin to the top lies at one end of the spine's south edge, and
       ``u_link1`` to ``u_link3`` are mirrored. The first fix kept a stretch
       of the strip free of partition pins for the SRAM. The SRAM now stands
       at the strip's east end (DR-18), where ``u_link3``'s pin row lies
       above its west 158 um, and a band of 88.6 um between the SRAM's halo
       and the partitions' halo carries that row's nets west.
     - Floorplan check (pin sides, macro places and orientation, channels),
       top-level global and detailed routing with no overflow or marker
       (run record Floorplan at the specification's size, attempt 14)

Checked, no change
------------------

The ``rec_`` and ``reg_`` port budgets seemed to fail once the top's 4.3 ns
insertion delay was added to the output delays. The sign-off's port model
counts each budget from the mean clock arrival at the port registers, so the
insertion delay does not enter it. The port registers must still lie within
300 ps of their mean, which the sign-off's clocks check holds.

Also checked without a fault: the area and outline at the estimated cell
area, the 16-entry compare in one cycle, the SRAM read margin with the read
data registered beside the macro, the five-cycle wake path, the 16-word
crossing FIFO, forwarding in the replay filter, and a wrap of the sequence
number.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - Link 1 stops after 1,000 pixels of a 2,048-pixel line. Its ``order_``
       port keeps showing the open packet, so no later entry of any link
       leaves the window, and all four links back up until they overflow.
     - serious
     - An open packet that receives no word for TIMEOUT cycles (partition
       register, reset 4096) is logged as TRUNC, and link words are ignored
       until the next ``sop``. ``order_`` shows the packet until the window
       accepts its TRUNC descriptor.
     - ``order``
   * - DR-11
     - Three links finish 2,048-pixel lines just before link 0 starts a
       burst of 25-pixel packets. About 40 packets arrive in the 1,542
       cycles that the three records take, but link 0's share of the window
       (13) and its descriptor queue (8) hold about 21.
     - moderate
     - Each descriptor is kept in the line bank ahead of its payload, and
       the partition queues only its address, 64 deep. A partition then
       holds 79 packets, and a set-aside bank takes slots again when no
       other bank can (Design plan, chapter Descriptor storage, and section
       Traffic logged without loss).
     - ``short``: the 68 packets of this case and a burst of 79 at the
       derived edge, all logged in full
   * - DR-12
     - Sequence 7 finds every bank full and is logged as OVERFLOW, but its
       CRC is written to the filter. The retransmission matches it and
       becomes a marker, so line 7 is never stored.
     - serious
     - The CRC is written only when the packet was stored whole and its
       descriptor queued.
     - ``replay``
   * - DR-13
     - The top's 4.3 ns insertion delay and the 3.6 ns output delay of
       ``rec_data`` leave 0.1 ns of the 8 ns cycle, less than nothing after
       derate, unless the recorder's clock is assumed as late as the block's.
     - moderate
     - None in the design. The port budgets count from the mean clock arrival
       at the port registers, which is the sign-off's port model. The
       Interface chapter and the Integration notes state it, with the
       requirement that the recorder and the register bridge be clocked with
       the same insertion delay.
     - The sign-off's timing and clocks checks
   * - DR-14
     - A register access opens gate 2 two cycles before a word arrives on
       the quiet link 2. The word is read without the wake-up delay, and a
       fixed correction in the decoder would move its timestamp about four
       cycles too early.
     - serious
     - Each FIFO word carries a tag, and ``gate_control`` captures a wake
       stamp on the ungated clock only when the region was stopped. The
       decoder uses the stamp for the next tagged start word.
     - ``gating``

Storage change after the first synthesis
========================================

The first synthesis of the partition gave 5,970 flip-flops against a budget
of about 3,600, so control packets are now stored in the line banks and the
descriptor queue holds 8 entries instead of 16 (Design plan, section
Flip-flops of the partition). DR-15 and DR-16 work through the change.
DR-17 changes the rule by which the pool closes a bank, and DR-19 is a
finding of the bench work that followed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Link 0 sends 2,048-pixel lines at full rate, each followed by a
       control packet. Line N waits for an older line on another link and
       then behind three records, within the plan's budget. Each control
       packet starts in a free bank, so line N, its control packet, line N+1
       and its control packet hold all four banks when line N+2 starts about
       2,660 cycles after line N ended. Line N+2 is logged as OVERFLOW. With
       two banks (STREAMS below 3), one control packet between two lines
       takes the bank that the next line needs.
     - moderate
     - None. The change saves 1,093 flip-flops in ``control_lane``, which
       the outline needs. A control packet costs a line only while earlier
       lines are held back by the waits that the plan budgets.
     - ``gating`` (control packets through the banks, word by word),
       ``random``. No run yet sends control packets between full lines.
   * - DR-16
     - The burst of DR-11 behind three full lines: link 0's share of window
       and queue drops from about 29 to about 21 packets against about 40
       arriving, and a packet with payload finds only 7 of the 8 entries.
       In the ``order`` run the 24 short lines of link 1 exceed the 20 that
       window and queue then hold with payload.
     - moderate
     - The queue of 8 is replaced by descriptors in the line banks and an
       address queue of 64 entries of 12 bits, which costs about the same
       flip-flops (Design plan, chapter Descriptor storage).
     - ``short``, ``order`` (all 24 short lines in full)
   * - DR-17
     - A long line on link 0 and 24 short lines of its stream on link 1,
       with the recorder stalled. Lines 1 to 3 end while another bank is
       free, so each leaves its bank closed. Line 4 takes the last bank,
       which stays open, but the window accepts its descriptor while the
       long line is still open, and that handshake closes the bank, even
       when line 5 is already being written into it. Every later line finds
       neither an open bank nor a free one and is logged as OVERFLOW until
       the queue is full. The burst of DR-11 loses its payload in the same
       way.
     - serious
     - The pool closes a bank when a send command names it, no longer at
       the descriptor handshake. The partition raises ``drain_hold`` in the
       cycle after the registered command when that bank is being written,
       and the formatter sends the first credit of a send at least three
       cycles after its command. It takes the next entry in the cycle of the
       last slot of the current record, so records still follow without a
       gap. The output buffer's skid buffer holds 12 words, as many as the
       restart after an SRAM read-back takes, because with 10 words the
       read-back gap after a recorder stall fell between two records in the
       ``short`` run (2 idle cycles). Order and each-packet-once are kept:
       the window still commands records in (timestamp, link) order, a
       closed bank takes no packet until every packet in it has been sent or
       discarded, and a held send reads its own words after the write ends.
     - ``order`` (20 of 24 short lines in full, and a send that names the
       bank of a line still being written), ``short``
   * - DR-19
     - Link 3's region is stopped. A waking packet and then a run of
       single-word packets arrive while the region restarts. Only the first
       start word takes the wake stamp, so the later start words get the
       time of the restart, 2 cycles later than their running-clock time.
       Only packets shorter than their header (HDR_ERR records) can arrive
       that close together.
     - minor
     - Every start word that becomes visible at the same edge as the tagged
       word takes the stamp's offset (Design plan, section Regional gates,
       and Interface chapter, section Timestamps).
     - ``link_reset``, with single-word packets that follow the waking word
       on a stopped link and no other packet ahead of them

Output SRAM and strip height
----------------------------

The first placement of the top showed that the strip itself, not only the
partitions' pin rows, limits where the output SRAM can stand. This change to
the floorplan was worked through like the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The output SRAM blocks Metal1 to Metal4 over 784 um of a 253 um
       strip. The merge window is fed by both pairs of partitions, so 1,370
       to 1,520 of its nets cross the SRAM's span, against about 690
       horizontal tracks there (Metal5 over the SRAM and Metal3 and Metal5
       in the band above it). The placed top left 141,643 tracks of global
       routing overflow.
     - serious
     - The SRAM stands at the strip's east end beside the ``rec_`` pins, so
       the window's and the order logic's nets need not pass it, and two
       Metal5 supply pairs cross it in place of eight. The strip is sized
       for the cells at 60% of its rows and one row more (321.30 um), and
       the die is 6.587 mm² at 1.71:1 (Design plan, sections Top strip and
       Power grid). The partition's south-edge pins fall from 465 to 315, with the descriptor in two 64-bit words, 16-bit register
       data and an 8-bit wake stamp (Design plan, chapter Descriptor
       storage, section Partition pins).
     - Run records Top strip and output SRAM, Placement of the reworked
       partition and Floorplan at the specification's size (attempts 10 to
       14), floorplan check, top-level global and detailed routing

The bench runs on the RTL with control packets in the banks, a queue of 8
and banks closed by send commands gave these outcomes for the open
findings. The ``short`` and ``order`` runs
report them and pass, because the Interface chapter allows each of them.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - Case
     - Packets
     - In full
     - OVERFLOW
     - No record
   * - ``short``
     - DR-11, 25-pixel packets on link 0 behind three full lines
     - 68
     - 20
     - 1
     - 47
   * - ``order``
     - DR-16, 8-pixel lines on link 1 behind a long line on link 0, recorder
       stalled
     - 24
     - 20
     - 1
     - 3

Descriptor storage change
=========================

The change that keeps every descriptor in the line banks, with an address
queue of 64 entries, a landing register with one credit in the top and the
narrowed partition ports, was reviewed in the same way. These findings come
from that review, and the plan and the Interface chapter now carry the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Link 1 sends 14 descriptor-only packets behind a 2,048-pixel line on
       link 0 and goes quiet. The 14th waits in the landing register,
       partition 1 has nothing else, and its gate closes. When the window
       takes that descriptor, the ``desc_ready`` pulse reaches a stopped
       region and is lost, so link 1's head descriptor is never handed over
       and ``order_`` blocks every link.
     - serious
     - A partition's gate stays open while it waits for its descriptor credit,
       from the top's registered ``desc_valid`` to the ``desc_ready`` pulse at
       its pins (Design plan, section Regional gates). An assertion checks
       that the pulse meets an open gate.
     - ``gating``: descriptor-only records that wait in the window while their
       link goes quiet, and model
   * - DR-21
     - The address queue is full when good packet A ends. Its CRC is written
       to the filter by 5 cycles after its end, but the loss is decided at 7
       cycles, so A gets no record and its retransmission becomes a REPLAY
       marker (DR-12 again).
     - serious
     - The queue entry is reserved when the slot is placed at the header. A
       packet that finds the queue full gets no slot and no record and writes
       no CRC, so the CRC is written only for a packet stored whole with its
       descriptor queued (Design plan, section Address queue).
     - ``short``: an 80th packet at the edge, then its retransmission logged
       as a normal record, and model
   * - DR-22
     - 4-word packets cut short after a good header (TRUNC) or with a bad
       CRC-16 arrive every 5 cycles, and the partition hands over one
       descriptor every 6. The queue fills after about 1,920 cycles and one
       packet in six is lost, against a text that said the hand-over always
       keeps up.
     - moderate
     - None in the design, because a second credit costs 128 flip-flops a link
       in the top for fault traffic only. The text now states the limit of one
       descriptor in 6 cycles, that complete packets (7.5 cycles or more) keep
       up, and that such runs lose counted packets (Design plan, section
       Traffic logged without loss).
     - ``short``: a run of 4-word TRUNC packets until the queue is full, every
       lost packet counted in ``PACKETS_0`` and ``CUT_0``
   * - DR-23
     - Two packets with L = 2,048 are cut short on word 4, 5 cycles apart,
       while the descriptor register is still taken. The text made the second
       OVERFLOW (against TRUNC alone) and wrote its descriptor into a bank
       just freed.
     - moderate
     - A record without payload of a packet of more than 510 payload words
       writes its descriptor into words 0 and 1 of its own payload bank and
       keeps the bank until the read-back. The register serves only records
       with payload, which end at least 2,558 cycles apart (not 2,568).
     - ``short``: two long-header packets cut short 5 cycles apart, both TRUNC
   * - DR-24
     - The new boundary register adds a stage to ``time_base``, so either
       timestamps move by one cycle or an unstated correction applies, and a
       wake stamp from a source with fewer registers than the decoder's time
       extends to 255 cycles early.
     - moderate
     - ``time_base`` passes three registers, the first two on the ungated
       branch. The decoder's time is its register plus 2, the pin value of the
       same edge, and the stamp is taken from the time-base input register on
       the same scale (Design plan, section Regional gates).
     - ``gating``: timestamps against the free-running model, woken and
       running
   * - DR-25
     - Back-to-back 25-pixel packets: the next slot is placed 4 or 5 cycles
       after a packet's end, before the set-aside at the descriptor write 6
       cycles after it. The next packet lands in the bank about to be drained,
       and ``drain_hold`` idles the output for about 30 cycles.
     - moderate
     - The open bank is set aside in the cycle in which the decoder decides
       the packet's end, which always comes before the next placement. The
       write hold waits for the last packet placed in the bank.
     - ``short``: 25-pixel packets at full rate with no idle output cycle, and
       ``order``
   * - DR-26
     - A link reset of a stopped link captures a wake stamp, the flush carries
       no start word, and the next packet 70 cycles later takes that stale
       stamp, about 70 cycles early.
     - moderate
     - The partition drops a stamp that is valid while it answers a flush, or
       that no tagged start word uses within 16 cycles, and raises
       ``gate_stamp_taken`` for it. No stamp is captured while one is held.
     - ``gating``: a link reset of a stopped link followed by a packet within
       16 cycles of the flush's end, and ``link_reset``
   * - DR-27
     - After a DR-11 hold, 53 records of 2 words wait in partition 0 alone.
       They leave at one per 6 cycles, 4 idle cycles each, against a Handshake
       rule that allowed only two exceptions.
     - minor
     - The hand-over rate is named as a third exception: a record of n < 6
       words that waits in the only partition with records ready is followed
       by 6 - n idle cycles (Interface chapter, section Handshake).
     - ``short``: a burst of 0-pixel packets on link 0 behind three lines,
       idle cycles counted against the rule
   * - DR-28
     - At 10 pixels the output load is 20 words in 20 cycles, exactly one word
       a cycle, so any stall leaves a backlog, and 10 was missing from the
       list.
     - minor
     - 10 is added to the lengths at which the load reaches or exceeds one
       word a cycle.
     - No run, a figure of the plan
   * - DR-29
     - The Floorplan still gave 465 pins and 223 um for a partition's pin row,
       against 315 pins after the narrowed ports.
     - minor
     - The figures are 315 pins and 151 um. The 240 um stretch is kept until
       the narrowed ports are laid out.
     - Floorplan check on the next partition layout
   * - DR-30
     - The text said every partition port is registered on both sides, which
       clocks, link inputs, ``gate_wake`` and scan ports cannot be. A boundary
       register on ``core_rst_n`` would release the partitions one edge after
       the top.
     - minor
     - The registered ports are listed, with the reason for each that is not.
       The reset distribution register is the top's register for
       ``core_rst_n``, and the top's boundary registers leave reset at the
       same edge as the partitions.
     - ``resets``, and the flat timing across the hierarchy
   * - DR-31
     - In capture after ``core_rst_n`` rises, the link side leaves reset two
       link edges after the core side (fifth scan-clock edge), not at the
       second link edge that the Scan section gave.
     - minor
     - The Scan section gives the core reset and the link reset cases
       separately.
     - Scan shift simulation with a capture reset of each kind
   * - DR-32
     - The ``short`` run's burst of 79 passes whether the limit is 79 or 85,
       so the derived edge is never seen to fail, and no run covered DR-22 or
       DR-23.
     - minor
     - The run adds an 80th packet that must get no record while ``PACKETS_0``
       and ``CUT_0`` count it, the 4-word TRUNC run and the two cut
       long-header packets.
     - ``short``

Partition testbench
===================

The partition testbench's ``traffic`` run found the fault below in the RTL
at seeds other than its default (2, 9 and 20). The fix is in the bank pool,
and the run now carries the case at every seed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - A packet with a good header is cut by an ``eop`` or the next ``sop``
       one pixel after word 3, with the words in consecutive cycles. It ends
       in the cycle in which its slot is placed, and its lane writes the
       partial word in that cycle. The bank pool loaded the slot's bank and
       address only at the end of that cycle, so the word went to the bank
       and next address of the packet before. Behind a packet without
       payload this is a write outside any slot. Behind a record under drain
       the write takes the drain's cycle at that bank's port, and the record
       leaves with a wrong payload word.
     - serious
     - In the cycle of the placement the bank pool writes with the new slot's
       bank and first payload address and steps the address from there. The
       word goes to the packet's own slot, and the write never waits.
     - ``traffic`` of the partition testbench: cut packets of 1 to 3 pixels
       behind packets without payload, and cut packets placed in another
       bank while the 40-pixel record before them drains

Counters cleared by their read
==============================

In revision 1 a read of an RC counter leaves it, and only a write clears it.
Revision 2 (ID 0x504C4602) clears a counter at its read as well, and is
made as an ECO on the release 1.1 layouts. The change was reviewed against
the Interface chapter and the RTL of the counters and the register bridge.
Each access makes one request pulse at the top and at the partition, and the
partition clears at the edge at which it loads its read data, so no fault was
found in the change itself. The four findings ECO-1 to ECO-4 are faults of
the tests that were first planned for it, and the tests below carry their
fixes. The runs are those of the patched testbenches (testbench notes,
section Revision 2 counters).

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - In revision 1, software that takes counts during traffic reads a
       counter and then writes it to clear it. Every event between the read
       and the write is lost, and a saturated counter can't be differenced,
       so the accounting rule (the sum of PACKETS_s equals RECORDS plus
       COPIES) holds only for counts taken with the traffic stopped.
     - serious
     - Revision 2: a read returns the counter and clears it at the same
       edge, and an event in that cycle is counted after the clear.
     - ``workload`` and ``short`` of the top testbench, ``workload`` and
       ``traffic`` of the partition testbench: every counter read over and
       over during traffic, the reads added up against the model's events
   * - ECO-1
     - The ``short`` run loses packets by design (the 80th of the DR-32
       burst, and cut packets while the address queue is full), each counted
       in PACKETS_s with no record, so the accounting rule as first written
       fails on a correct design. Its single count checks after a clear also
       break once reads run in the background.
     - serious
     - The sum of PACKETS_s must equal RECORDS plus COPIES plus the packets
       that the model lost, and every count check adds up the reads since
       the clear.
     - ``short`` of the top testbench (1,075 = 1,030 + 0 + 45)
   * - ECO-2
     - A read "in the cycle of an event" can't be aimed or told apart. A
       RECORDS read clears at the edge after the request is seen, and the
       count is registered one cycle after the take, so takes at several
       edges give the same result. A partition counter clears four or more
       edges after the request, at a cycle that no bench can see.
     - serious
     - The Interface chapter defines the edge: a RECORDS read that starts at
       edge E counts the takes at edge E-1 or earlier. The bench places a
       take at E-2, E-1, E and E+1, and sweeps a partition read's start over
       16 cycles around an event, checking that each read plus the next
       equals the events.
     - ``gating`` of the top testbench; ``registers`` of the partition
       testbench (DROPPED and PACKETS_2 at 16 offsets, and inside a burst)
   * - ECO-3
     - The ``gating`` run reads a counter, writes it and expects 0 with no
       event between. In revision 2 the read has already cleared it, so a
       design that lost the write's clear passes.
     - serious
     - At least one event falls between the last read and the write, for a
       partition counter and for RECORDS.
     - ``gating`` of the top testbench; ``registers`` of the partition
       testbench
   * - ECO-4
     - A read in the first cycle after a core reset returns 0 and leaves 0
       whether or not it clears, because every counter is 0 after the reset.
     - serious
     - For each link reset alone, which keeps the partition's counters, a
       known count is held across the reset, read in the first cycle after
       it, and must read that count and then 0. The core reset keeps its
       existing access test.
     - ``link_reset`` of the top testbench (each of the four links);
       ``resets`` of the partition testbench

Release 2.0: power recovery
===========================

Release 2.0 gates the clocks of register groups below the regional gates,
removes the control stream's GAPS and REPLAYS counters and adds spare gates,
on the revision 2 function and the outline of release 1.1 (Design plan,
section Fine-grain gates). The review worked the plan through trial
syntheses of revision 2. The runs named below are in run record Power
recovery.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PWR-1
     - The top figure is the top's own power plus four partition figures
       (184.37 = 46.34 + 4 x 34.51). With the partition at 26.0 mW the
       top's own power must fall to 34.0 mW, but a trial synthesis of the
       top inferred no clock gate at all, while the window alone got 566.
     - serious
     - The top's own budget is 34.0 mW. The trials found the cause: the
       reset synchronizers' scan bypass puts ``scan_en`` on every top
       register's reset, and synthesis then gates nothing in the design.
       The bypass stays, and the window entries, landing words, arrival
       register, fresh row and skid entries get 38 gates through the
       ``clock_gate`` wrapper.
     - Gates and gated bits in each level's synthesis counts; the
       sign-off's ``power`` figures of both levels (Power recovery,
       sections Gating at the top and Power)
   * - PWR-2
     - The top's draw caught 25 of 30 at release 1.2 (bar 26), and a locked
       bench cannot take a better test. Removing the dead counters moves
       the partition's draw.
     - serious
     - The dead counters go with no compare left, and both levels' mutant
       checks ran at the new freeze before layout: 27 of 30 at both levels
       (bar 26), 16 of 20 control mutants (bar 14), so the bench needs no
       new case.
     - ``signoff run --only design,bench,coverage,mutants`` at the freeze
       (Power recovery, section Mutants)
   * - PWR-3
     - Synthesis ties every inferred gate's test enable to one tie cell, so
       in shift 2,744 of the partition's registers shift only when their
       load enable happens to be high.
     - moderate
     - The scan stage moves every test enable to ``scan_en`` (641 in the
       partition; the top's RTL gates are on it already), and the ECO
       netlist does the same. A check counts gates whose test enable is
       anything else and requires none.
     - ``make test-enable`` (fails on a tied gate, ``make
       test-enable-bad``) and ``make scan-shift`` through every chain
   * - PWR-4
     - The trunk script found each region's sinks through buffers and
       inverters only, so a gate's clock pin counted as a sink 0.3 to 0.5 ns
       ahead of its registers, and the wide rule followed every gate.
     - moderate
     - Region means are taken at the registers through the fine-grain
       gates, and the wide rule stops at the five regional gates. Building
       the top also showed that the tree builder gives a tree only to the
       nets that it is given, so the nets behind the top's gates are now
       built first and the region's tree is balanced against them.
     - Clock report (insertion, skew, trunk spread at both corners); the
       sign-off's ``clocks`` check; the strip's global-route overflow
   * - DC-1
     - GAPS_4 and REPLAYS_4 of each partition count events that cannot
       occur, since control packets have no sequence check and are never
       replays, so their 2 x 16 registers and incrementers serve nothing.
     - minor
     - They read 0 with no register, compare or clear, and the Interface
       chapter says why. ID stays 0x504C4602.
     - The partition bench's counter reads, which compare every counter,
       these two included, with the run's events; the partition's
       register count in its synthesis counts (4,225 against 4,257)

Release 2.1: revision 3 as a metal-only ECO
===========================================

Release 2.1 makes revision 3 (CTRL bit 1 clears every counter of its level,
ID 0x504C4603) on the layouts of release 2.0 with spare gates and wiring
alone (Design plan, section Release 2.1). The review read the plan against
the requirements, the Interface chapter, the RTL, the flow and the records
of ECO 1 and release 2.0. The runs named below are in run record ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - The ECO stage of ECO 1 takes out the fill, adds and sizes cells and
       fills again, and editing it would change a script that release
       2.0's own layouts depend on.
     - serious
     - A stage of its own (``flow/metal_eco.tcl``, ``ECO_KIND=metal``)
       starts from each level's ``8_final.odb``, moves spare pins and
       reroutes the touched nets, keeps the fill and places none, and stops
       on any changed cell. ``flow/eco.tcl`` and ``flow/finish.tcl`` are
       unchanged and stay usable as ``ECO_KIND=base``.
     - The ECO configurations' ``frozen`` check (base layers, ports, pins,
       pin order, outline, clock tree) and goals of 0 cells added, removed,
       moved and resized; the release 2.0 final DEFs rebuilt byte for byte;
       ``make metal-eco-bad``
   * - MO-2
     - After a clear of the top and then of a partition, a record whose
       packet was counted before the partition's clear can leave after the
       top's, so the sum relation fails under traffic.
     - moderate
     - The Interface chapter states that PACKETS_s relates to RECORDS plus
       COPIES after a clear of every level only with capture stopped in
       every partition and the last record taken.
     - The top bench's ``alternate`` run, which clears both levels with
       capture stopped and compares the sums
   * - MO-3
     - ID bit 0 becomes 1, so ``reg_rdata[0]`` gains a term with no sizing
       allowed, where ECO 1 lost 3.5 ns on the same path.
     - moderate
     - The patch generator changes the frozen net nearest the register
       that mends it with the fewest other registers behind it, and
       release 2.0's slack through every moved load is read before and
       after the change.
     - ``make eco-paths``; the ECO top's sign-off ``slack`` and flat timing
       (ECO 2, sections Feasibility and Timing)
   * - MO-4
     - A bench that reads with write data 0 cannot catch a strobe that
       leaves out the write, and only the partition bench counts for the
       partition at a release.
     - moderate
     - Both benches take revision 3 as patches, with a CTRL read with write
       data bit 1 set, a CTRL write of 0x1 with every counter nonzero and a
       TIMEOUT write with bit 1 set, none of which may clear.
     - The ECO configurations' ``bench`` and ``mutants`` checks with the
       release bars
   * - MO-5
     - With tie-low cells only, a group gives few ORs, and a clear that
       reaches a gate's enable and its next-state logic on separate nets
       doubles the gates.
     - moderate
     - The generator counts, for every changed net, the moved loads that
       lead to a gate enable and to next-state logic, maps each gate onto
       the spare kinds with tie-low as the only constant, and keeps every
       net within the fanout limit with spare buffers.
     - ``metal_patch.rpt`` of each level; the floorplan check's count of
       spares used and left (ECO 2, section Spares)
   * - Minor
     - The rows of ``runs/signoff.csv`` for the ECO configurations were ECO
       1's, so the ``record`` check fails on the new layouts.
     - minor
     - Both rows are recorded again from the release 2.1 layouts.
     - The ECO configurations' ``record`` check


Release 2.2: line bank repair
=============================

Release 2.2 repairs two faults of the line bank pool that the ``banks`` runs
of both benches show, in a new layout of both levels with revision 3 in the
RTL (Design plan, chapter Descriptor storage). The review read the repaired
rules of the Interface chapter, sections Line banks and Drains, against the
plan's limits of section Traffic logged without loss and the pool's RTL.
The runs named below are in run record Line bank repair.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LB-1
     - At STREAMS = 1, packet A (30 pixels) holds bank 1 unsent, a 0-pixel
       packet B takes bank 0 alone and releases it at its read-back, and
       packet C's slot is placed in bank 0 in that cycle at words 2 to 11.
       The fill restarts from 0, so packet D (1 to 4 pixels) lands at words
       10 to 12 over C's payload, and C's record carries D's descriptor
       word.
     - serious
     - A bank that lets its last packet go in the cycle in which it takes a
       slot keeps its fill and holds the slot.
     - ``banks`` of both benches (eight lengths each), and of the partition
       bench at two banks
   * - LB-2
     - Links 1 to 3 start 2,048-pixel lines and link 0 sends 80 packets of
       100 pixels behind them, within both limits. The set-aside rule puts
       the first packets in different banks, the first sends close each of
       them until it is empty, and packets 35 to 39 are cut or lost. At two
       banks the only bank with room is the one being drained when the next
       slot is due.
     - serious
     - A bank is under drain only while a send that names it is
       outstanding, and a bank under drain takes a slot when no other bank
       can.
     - ``banks`` of the top (80, 79 and 36 packets of 100, 92 and 200
       pixels) and of the partition bench at four and two banks
   * - LB-3
     - A slot placed in a bank under drain is written at once. Credits
       reach the partition 4 cycles after ``drain_hold`` rises, and a packet
       of 1 to 4 pixels writes its word in the cycle after its slot is
       placed, so the write meets a drain read. Holding the drain until the
       packet is written instead stalls it behind every packet of a full-rate
       burst, because the next header arrives before the hold ends, and the
       send in progress never finishes.
     - serious
     - Every word for a bank under drain is written 5 cycles late and
       raises ``drain_hold`` for one cycle, so exactly the credit of its
       write cycle is withheld. Later words take the same delay while any
       wait, so writes keep their order.
     - The pool's assertion that no bank is drained and written in one
       cycle, in every bench run; ``banks`` (two packets placed in a bank
       whose send is waiting)
   * - LB-4
     - A descriptor still in the delay has its place written into the
       address queue at the normal time, so its read-back would take the
       bank's old words.
     - serious
     - A read-back waits while a descriptor word of its bank is delayed.
     - ``banks``, every record checked word by word
   * - LB-5
     - A late write can take cycle 4 or 5 after a forced read-back's hold
       in the same bank.
     - minor
     - None. Writes come first, and the read-back takes the bank's next
       free cycle, as the Interface chapter, section Drains, states.
     - No run aims at it
   * - LB-6
     - The delay adds 394 flip-flops to the partition inside the held
       outline.
     - minor
     - The delay's stages load only behind a valid word, so they are clock
       gated while no word waits.
     - Floorplan check, sign-off ``power``, ``slack`` and ``routing``
   * - LB-7
     - A bank gives its space back only once it is empty, so sent packets
       of a bank that still holds a waiting one count against the bank
       limit when the output stops in the middle of a drain.
     - minor
     - None in release 2.2. Repaired in release 2.3 (LB-9).
     - ``banks`` sends at the output's pace; a stopped output in mid-drain
       is not tested in release 2.2

Release 2.3: line bank space and read-back
==========================================

Release 2.3 repairs two faults that release 2.2 left in the line bank pool,
in a new layout of both levels. The review read the rules of the Interface
chapter, sections Line banks and Drains, against the plan's section Traffic
logged without loss and the pool's RTL. The runs named below are in run
record Line bank space.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LB-8
     - At STREAMS = 1, 70 packets of 25 pixels arrive with the first 30
       held. Packet 29 is written late into bank 1 after a send names it,
       and packet 4's descriptor is read back from bank 1 with its second
       word in the cycle of a late payload write. The port arbitration let
       the read-back through against late descriptor words only, the macro
       wrote, and the read-back took the macro's output of the cycle before,
       so the descriptor carried word 0 twice. At the top such records were
       garbled or missing, and in some runs no record left for 400,000
       cycles.
     - serious
     - A read-back takes only a cycle in which its bank has no write, a
       late write included. An assertion checks that a read-back and a
       write never meet.
     - ``banks`` of the partition bench at two and four banks and of the
       top bench, and the assertion in every run
   * - LB-9
     - Held bursts within the plan's limits (60 packets of 100 pixels with
       35 held at two banks, 89 of 100 and 96 of 92 pixels behind three
       lines at the top, and a drain that stops for 3,000 cycles after 10
       records) got OVERFLOW with far fewer unsent packets than the limit.
       A bank gave its space back only when empty, and the set-aside rule
       puts the first packets of a burst into different banks.
     - serious
     - Each bank is a ring. A send gives back the words up to its last
       word when its last credit is registered, because sends end in
       packet order.
     - ``banks`` of the partition bench at two and four banks and of the
       top bench
   * - LB-10
     - The ring relies on the sends of a partition ending in the order of
       their packets, a rule that the formatter did not have to keep.
     - minor
     - The Interface chapter, section Drains, makes it a rule of the
       formatter. The window sends the records of one link oldest first,
       so the top keeps it.
     - Every record of both benches checked word by word
   * - LB-11
     - A record without payload and a discarded copy let their bank go at
       once, but their words came back only with the next send from the
       bank or when it emptied. At STREAMS = 1, 17 markers ahead of 19 new
       packets, or 17 copies dropped ahead of 43 held packets, left packets
       with OVERFLOW at 21 and 20 unsent packets against the limit of 36.
     - serious
     - Release 2.4. The first held word of a bank moves to the front when
       the bank holds no record read back and neither sent nor discarded,
       and to the newest held record when only that one is left (Interface
       chapter, section Line banks).
     - ``banks`` of the partition bench at two banks and of the top bench

Release 2.4: words of records without payload
=============================================

Release 2.4 gives back the words of markers, other records without payload
and dropped copies once no older slot of their bank is in use, and lets a
long packet whose record carries no payload keep only its 2-word slot. The
review read the Interface chapter's section Line banks against the plan's
section Traffic logged without loss and the pool's RTL. The runs named below
are in run record Words of records without payload.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LB-12
     - A packet of more than 510 payload words placed alone whose record
       carries no payload (a replayed 2,048-pixel line) kept its whole
       payload's words in use until its descriptor was read back, so 55
       packets of 25 pixels filled the other bank, 4 got OVERFLOW and one
       got no record while its bank held only the 2-word slot.
     - serious
     - From the first write of its descriptor words the bank's tail is word
       2 and the bank takes slots behind them.
     - ``banks`` of the partition bench at two banks and of the top bench
   * - LB-13
     - A discarded copy that is the oldest slot of its bank, or any
       released slot behind a held record, keeps its words while two or
       more younger records of the bank are held, until the next send of
       the bank that follows it ends. At the top, 9 copies dropped behind
       an older packet of their bank, which is sent while later packets of
       the bank wait, left 9 of 72 later packets with OVERFLOW.
     - serious
     - None in releases 2.4 and 2.5. The pool keeps no list of its held
       records, because such a list did not fit the partition's held
       outline: with 5 entries beside the rule for one younger record it
       passed every bench run and these cases, but the partition's timing
       views missed by 0.078 ns at the top (run records Words of records
       without payload and Slot sizes and releases). The plan, section Traffic logged without loss,
       counts such a slot as unsent until then.
     - Listed misses that fail on releases 2.4 and 2.5 and that
       ``make bench-misses`` runs: ``banks_behind`` and
       ``banks_markers_behind`` of the top bench, and the cases
       ``copies_behind_older`` and ``markers_behind_older`` of the
       partition bench's ``banks`` run at two and four banks

Release 2.5: slot sizes and releases
====================================

Release 2.5 repairs two counts of the line bank pool that release 2.4
introduced. The review read the Interface chapter's sections Line banks,
Drains and Requests that meet against the pool's and the drain's RTL. The
runs named below are in run record Slot sizes and releases.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LB-14
     - A packet that found no room took a 2-word slot, but when it was then
       cut short or was a replay, its record said TRUNC or REPLAY alone and
       the read-back counted the slot at its header's length. At STREAMS =
       1, a 1,200-pixel header behind a full bank set the bank's front 300
       words past its slot, and later slots were placed over unread
       records, whose descriptors came out as pixel data.
     - serious
     - The slot keeps the size with which it was placed. Such a record
       carries OVERFLOW in the bank's copy of word 1, which the read-back
       counts and clears.
     - ``overflow_trunc`` and ``overflow_replay`` of the partition bench's
       ``banks`` run, and ``overflow_cut_trunc``, ``overflow_cut_replay``
       and ``overflow_cut_reset`` of the top bench's
   * - LB-15
     - A last credit and a discard of the same bank in one cycle counted
       as one release, so the count of held records stayed one too high
       and the first held word moved only as sends ended. At STREAMS = 1,
       packet 40 got OVERFLOW while 24 packets were unsent against 36.
     - serious
     - Both count, and the first held word moves to the newest record only
       if neither names it.
     - ``credit_and_discard`` of the partition bench's ``banks`` run at two
       and four banks, which checks that the two meet at the pins, and the
       copy rounds of the top bench's ``banks`` run

