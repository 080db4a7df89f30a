===========
Design plan
===========

SANICLE-PLF is the camera-link logger front end of the capture chip. It taps
four serializer links, checks every packet, and sends each packet once to the
recorder as a record of 64-bit words, in timestamp order per stream. It is
built in IHP SG13G2 for 125 MHz at the slow corner (1.08 V, 125 C).

Each link carries 16-bit words at 100 MHz, so the four links bring 6.4 Gbit/s.
A packet holds a stream ID (up to four video streams and one control stream
per link), a sequence number, a header with its own CRC-16, up to 2,048
pixels and a CRC-32. A record is a two-word descriptor (link, stream,
sequence, timestamp, length, status) followed by the payload, four pixels a
word. The Interface chapter fixes both formats bit by bit, together with every
rule that you can observe at the ports and registers.

This plan is the specification of the implementation. Figures marked as
estimates rest on the first cell-area estimate or on the SRAM models, and are
replaced by measured ones at RTL freeze.

Data flow
=========

A link enters its partition at the north edge and leaves it as records at the
south edge.

#. ``link_capture`` registers the link words at the pins on ``lnk_clk`` and
   writes them with their ``sop`` and ``eop`` flags into the crossing FIFO.
#. ``link_fifo`` hands the words to ``core_clk`` through Gray pointers.
#. ``packet_decoder`` reads one word a cycle, checks the header and the
   CRC-32 at 16 bits a cycle, gives the packet its timestamp and routes it to
   the lane of its stream.
#. ``replay_filter`` looks up the CRC that was last stored for the packet's
   stream and sequence number, and turns a retransmitted copy into a marker.
#. A ``stream_lane`` packs the pixels into 64-bit words, checks the sequence
   window and writes the payload into a bank of the pool. Control packets
   take the same path through ``control_lane``, which has no sequence window
   and never writes the replay filter.
#. At the end of the packet, its two descriptor words are written into the
   bank ahead of its payload, and ``link_drain`` queues the bank address of
   that descriptor. It reads the oldest descriptor back from the bank, hands
   it to the top in two words, shows the oldest packet that the top does not
   yet hold on ``order_``, and reads payload from the banks on the
   formatter's commands.

In the top, ``merge_window`` takes one descriptor a cycle from the four
partitions, drops copies of a packet that arrived on two links, and releases
entries oldest first once no older packet can still arrive.
``record_formatter`` sends each record's descriptor words and pulls its payload
from the partition against credits. ``output_buffer`` absorbs stalls of the
recorder. ``reg_block`` serves the register port, and ``gate_control`` holds
the regional clock gates, the synchronizers and the time-base register.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``plf_top``
   * - Link partition, hardened, placed four times
     - ``plf_link``, instances ``u_link0`` to ``u_link3`` from west to east
   * - Sizing parameter
     - ``STREAMS``, video streams per link, 1 to 4, planned 4 (the default
       in ``plf_link``, never overridden)
   * - Top units
     - ``u_window``, ``u_formatter``, ``u_output``, ``u_regs``, ``u_gates``
   * - Modes
     - ``func``, and ``shift`` (scan shift, every regional gate open)
   * - Sign-off configurations
     - ``plf_top`` and ``plf_link``, each including its locked limits

Link partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - ``link_capture``
     - ``lnk_clk``
     - Input registers at the pins, FIFO write side, link reset synchronizer,
       flush handshake, ``gate_wake`` register
   * - ``link_fifo``
     - both
     - 16 words of 19 bits (data, ``sop``, ``eop``, wake tag) in flip-flops,
       Gray pointers through ``sync_cell``
   * - ``packet_decoder``
     - ``core_clk``
     - Framing, CRC-16 and CRC-32 checks, timestamp and wake stamp, open-packet
       timeout, routing to a lane
   * - ``replay_filter``
     - ``core_clk``
     - 256 x 32 SRAM of CRCs at {stream, sequence[5:0]}, 256 valid
       flip-flops, forwarding of a write that has not reached the SRAM
   * - ``stream_lane`` (one per video stream)
     - ``core_clk``
     - Realignment to 64 bits, sequence window, payload writes into the pool
   * - ``control_lane``
     - ``core_clk``
     - Realignment of control packets to 64 bits and payload writes into the
       pool, without sequence window or replay filter
   * - ``bank_pool``
     - ``core_clk``
     - max(2, STREAMS) banks of 512 x 64 shared by all lanes, holding each
       packet's descriptor and payload, open bank, tail, words in use,
       front, packet count and held records of each bank, the descriptor
       register, arbitration of each bank's port,
       ``drain_hold``
   * - ``link_drain``
     - ``core_clk``
     - Address queue of 64, descriptor read-back into the head register,
       ``desc_`` words, ``order_`` report, queue of 4 sends, bank reads,
       boundary registers
   * - ``link_status``
     - ``core_clk``
     - Partition registers and counters behind ``cfg_``

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``merge_window``
     - A landing register for each partition, in which the two words of a
       descriptor are joined. 16 entries with one slot reserved for each
       partition. One descriptor enters a cycle (round robin among the
       landing registers) and is compared with every entry in that cycle. Copies are dropped and their payload
       discarded. The age of each entry is set by timestamp comparisons at
       entry. Sent entries stay as history until their slot is needed.
   * - ``record_formatter``
     - Descriptor words and drain commands for the next entry, payload merge
       from the two pair buses, next command and credits issued before the
       current record ends
   * - ``output_buffer``
     - Flip-flop skid buffer of 13 words, as deep as the restart after an
       SRAM read-back (the formatter resumes 3 cycles after the last read,
       and a credit's word is on ``rec_data`` 10 cycles after the formatter
       issues it) and more than that credit round trip of 10 cycles, backed
       by a 512 x 64 SRAM that is written only while the skid buffer is full
   * - ``reg_block``
     - ``reg_`` port, top registers and counters, ``cfg_`` master to the
       partitions
   * - ``gate_control``
     - Five regional gates, wake synchronizers, wake stamps, core reset
       synchronizer and its distribution, time-base input register, register
       port input registers

Drain data from ``u_link0`` and ``u_link1``, and from ``u_link2`` and
``u_link3``, share one 64-bit bus for each pair. A partition drives zeros
while it sends nothing, so the pair's buses are ORed after one register stage
at each partition, and the formatter never lets the credits of two partitions
interleave on one bus.

Descriptor storage
==================

A partition keeps the descriptor of every packet in a line bank and holds in
flip-flops only the address at which each waiting descriptor lies. It reads
the oldest descriptor back from its bank into the head register, hands it to
the top as two 64-bit words, and shows its timestamp on ``order_``. The
formatter later names the payload by bank and first word, as before.

This replaces the descriptor queue of 8 entries of 129 bits (Design review,
DR-11 and DR-16). In the DR-11 case, 25-pixel packets on link 0 arrive behind
three full 2,048-pixel lines on links 1 to 3, at 83% output load. The open
lines hold back every later packet for about 2,570 cycles, and their three
records then take 1,542 cycles, while the 68 packets of the ``short`` run
arrive within 2,640 cycles. All 68 therefore wait at once. Link 0's share of
the window (13) and the queue of 8 held about 21 of them, and 47 got no
record. A flip-flop queue for the 53 that must wait in the partition would
take about 6,800 flip-flops, twice the partition's flip-flop budget, which
the outline cannot hold. In the banks, the 68 packets take 612 of the pool's
2,048 words.

Slots
-----

Every record, with payload or without, takes a slot: two descriptor words
followed by room for its payload, contiguous in one bank, in which word 0
follows word 511. The slot is placed
when the header has been checked, and the descriptor words are written once
the descriptor is final, at most 6 cycles after the decoder's end of packet.
Placing the slot also reserves the packet's entry in the address queue.
The Interface chapter gives the placement in section Line banks and the
layout of the two words, which ``desc_data`` carries too, in section
Descriptor words. Word 0 is already descriptor word 0 of the record. Word 1
differs from the record's word 1 because the partition does not know its
link number and the top needs the payload's place. The record's status bits
6 and 7 are always 0 and are not carried.

A 2,048-pixel line fills its bank, so its descriptor cannot stand beside
it. A packet of more than 510 payload words (more than 2,040 pixels)
therefore takes a free bank for its payload alone. If its record carries
payload, its descriptor goes at its end into the partition's one descriptor
register of 128 flip-flops. One register is enough because two complete
packets of this size end at least 2,558 cycles (2,047 link words) apart and
a descriptor is read back within a few cycles of its end while the top takes
descriptors. A record of such a packet without payload (TRUNC, REPLAY or
OVERFLOW) never uses the register. Its descriptor is written to words 0 and
1 of its own payload bank, as a slot of 2 words, so two long headers cut
short 5 cycles apart cannot meet at the register. When the register is
still taken at the end of a packet whose record would carry payload, the
packet gives up its payload, becomes OVERFLOW, and is written the same way.
Two banks thus
stay enough for a stream of full lines at STREAMS = 1 or 2, as without this
change.

The exact rules for placing a slot, draining a bank and releasing space are
in the Interface chapter, section Line banks. Two of them are new. First, a
bank holds up to 63 packets (6-bit count), because a slot of a short packet
takes only 9 words and a descriptor-only record 2. Second, the open bank is
set aside in the cycle in which the decoder decides a packet's end, if
another bank is free, so that in steady traffic the next packet is written
into another bank than the one about to be drained. The set-aside must not
wait for the descriptor write, because the next packet's slot can be placed
4 cycles after the end and the descriptor words may come 6 cycles after it.
A set-aside bank now takes further slots once
neither the open bank nor a free bank can. Without that, the first three
packets of the DR-11 burst would each hold a bank of their own, the fourth
bank would fill after 56 packets, and the remaining 12 would be cut by
OVERFLOW.

A bank is under drain only while a send that names it is outstanding, and
it takes a slot then only when no other bank can. Because the bank's single
port serves the drain at a fixed latency, such a slot is written 5 cycles
late, and each late word holds the drain for the one cycle that frees the
port at the write (section Bank port). The set-aside rule puts the first
packets of a held burst into different banks, so the first sends of its
drain name every bank that holds part of it, and with two banks the only
bank with room can be the one being drained when the next slot is due.

Address queue
-------------

The address queue holds 64 entries of 12 bits, each the place of one
waiting descriptor: a bank and the slot's first word, or the descriptor
register. An entry is reserved in the cycle in which the packet's slot is
placed, so the queue is in packet order and a packet that got a slot always
gets its record. The descriptor's place is written into the entry with the
second descriptor word, the read-back of the head entry waits for it, and
the entry leaves when its descriptor has been read into the head register.
A packet whose slot would be placed while all 64 entries are taken or
reserved gets no slot and no record. It is counted as an OVERFLOW record
would be, stores no payload and writes no CRC into the replay filter.
Because the loss is decided at the header, the filter rule of Design review
DR-12 holds without a late cancel: the CRC is written only for a packet that
is stored whole and whose descriptor is queued.

The depth follows from the DR-11 case. Of the 68 packets that wait at once,
13 are in link 0's share of the window, one in the top's landing register
and one in the partition's head register, so 53 wait in the queue. 64
entries are the next power of two and leave 11 for a longer burst (Budgets,
Traffic logged without loss).

Bank port
---------

Each bank has one port, which takes one read or one write a cycle. Four
kinds of request meet there.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Request
     - Rate and timing
     - Rule
   * - Payload write
     - At most one word in 4 cycles, from the lane of the packet being
       written
     - Always served in its cycle
   * - Descriptor write
     - Two words in consecutive cycles, into the slot of the packet that
       just ended, or into the descriptor register
     - Always served. A packet is pushed at the next packet's start at
       the latest, so the next packet's payload words come after both of
       its descriptor words and never meet them.
   * - Drain read
     - One word in each cycle in which a credit is registered at the
       partition's input, with the fixed latency of section Drains in the
       Interface chapter
     - Always served. It never meets a write. A send that names a bank being
       written is held by ``drain_hold`` until the write of that packet, its
       descriptor words included, has ended, and a word written late into a
       bank under drain withholds the credit of its own write cycle.
   * - Read-back
     - Two words, the head of the address queue, in any two cycles
     - Takes a cycle in which its bank has neither a write nor a drain read.
       After 16 cycles without both words, it forces two free cycles with
       ``drain_hold``.

Writes come first because they cannot wait. A packet's payload and
descriptor writes go to its own slot, which normally lies in a bank that is
not being drained. A read-back from the bank being written therefore waits
at most three cycles for a free cycle. A slot that had to be placed in a bank
under drain is written through a delay of 5 cycles: ``drain_hold`` is raised
for one cycle as each word enters the delay, the formatter withholds the
credit that would reach the partition's input register 4 cycles later, and
the word is written in that cycle. Writes that follow while the delay still
holds words take it too, so writes keep their order and never meet. The
delay costs 394 flip-flops, clock gated while no word waits. A read-back waits while a descriptor word
of its bank is still in the delay. A read-back from a bank under drain normally uses the two descriptor
slots that the formatter leaves at the start of every record, in which it
sends no credit. A drain of a long record has no such gap, so after 16
cycles the partition raises ``drain_hold`` for exactly two cycles. The
formatter then withholds the two credits that would reach the partition's
input register 4 and 5 cycles later, and the read-back takes those cycles.
A forced read-back costs two output cycles and occurs at most once per
record read back. The descriptor register has no port and is read in one
cycle.

Handing a descriptor to the top
-------------------------------

Every ``core_clk`` port of a partition other than its clock and reset now
has a register on both sides (section Boundary budgets), the top's beside
the partition's pin row with no logic between register and pin. The partition
therefore cannot use a ready signal in the cycle it arrives. The top keeps
a landing register for each partition, which takes the two words of one
descriptor, and ``desc_ready`` returns a credit when the window has taken
the landing register's descriptor. The partition holds at most one credit
and one after reset, and sends word 0 and word 1 in two consecutive cycles
when it holds a credit and its head register is full.

A descriptor leaves a partition every 6 cycles at most. With word 0 at the
partition's pins in cycle c, the landing register is full in c + 2, the
window grants it in c + 3 at the earliest, ``desc_ready`` is at the pins in
c + 4, and word 0 of the next descriptor follows in c + 6. The landing
register counts as full from the cycle in which the top's boundary register
holds word 1, takes word 1 from it in that cycle, and holds both words from
the next cycle until the window takes them. The head register is refilled
from the bank while the credit returns.

A complete packet takes at least 7.5 cycles on its link (6 words, no
pixels), so the hand-over keeps up with every packet that is not cut short.
A packet of 4 link words, cut short after its header (TRUNC) or with a bad
header (HDR_ERR), can follow every 5 cycles. Such fault traffic lies outside
the traffic logged without loss, and section Traffic logged without loss
gives what it loses.

While a partition waits for its credit, its gate stays open (section
Regional gates), so a ``desc_ready`` pulse never reaches a stopped region.
An assertion in the top checks that gate N is open in every cycle in which
the pulse for partition N is at the pins.

``order_`` moves past a descriptor in the cycle in which its word 1 is on
``desc_data``. ``desc_`` and ``order_`` pass one register each on the top's
side, so the window sees the landing register filled in the same cycle in
which ``order_`` no longer shows that packet. The window counts a full
landing register as a packet of its link, as it counts its arrival
register. While the head register is empty and the queue is not, ``order_``
keeps its last time, which is never later than the queue's oldest packet
because timestamps of one link do not decrease.

Partition pins
--------------

The wide ports were narrowed where the function allows it.

* ``desc_`` carries a descriptor in two 64-bit words (section Handing a
  descriptor to the top).
* A drain command names only bank and first word. The formatter marks the
  last credit of a send with ``drain_credit_last``, so the word count is no
  longer sent, and it counts its own outstanding sends, so
  ``drain_cmd_ready`` is dropped. ``drain_first`` and ``drain_last`` still
  mark the first and last payload word of a send, the last taken from the
  credit that ``drain_credit_last`` marks.
* ``cfg_wdata`` and ``cfg_rdata`` are 16 bits, the width of every partition
  register. The top extends read data with zeros to 32 bits.
* ``gate_stamp`` carries bits 7 to 0 of the wake time. The decoder extends
  them from its own time (section Regional gates).
* ``desc_time`` (now in word 0) and ``order_time`` keep 48 bits. The window
  compares them with entries that may wait without bound, for example
  behind an open packet with TIMEOUT at 0 or a stalled recorder, so a
  shorter time could wrap between two compared values. ``time_base`` keeps
  48 bits too, because a gated region cannot extend a shorter time across a
  stop of unbounded length.

.. list-table:: Signal pins of a partition's south edge
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Before
     - After
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 2
   * - ``time_base``
     - 48
     - 48
   * - ``desc_``
     - 133
     - 66
   * - ``drain_``
     - 94
     - 83
   * - ``order_``
     - 52
     - 52
   * - ``cfg_``
     - 75
     - 43
   * - ``gate_``
     - 52
     - 12
   * - ``scan_``
     - 9
     - 9
   * - Partition
     - 465
     - 315
   * - Four partitions
     - 1,860
     - 1,260

These pins are the nets that cross the top's strip to the window, the
formatter and the register block, and the strip's height is set by the nets
that pass the output SRAM (Design review, DR-18). The 48-bit time now
crosses the strip three times (``time_base``, ``order_time`` and word 0 on
``desc_data``) instead of four, and the register data of 16-bit registers
in 16 bits.

In flip-flops, the address queue (768), the head register (128), the
descriptor register (128) and the ``desc_data`` register (65) take 1,089,
against 1,032 for the queue of 8 that they replace. The narrower send
queue, register data and stamp save about 110, so the partition keeps about
its present count.

Drains across the registered boundary
-------------------------------------

A partition still returns each payload word exactly 4 cycles after it
registers the word's credit. The registers on the top's side lengthen the
loop from a send command to ``drain_hold`` and back to the first credit, so
the first credit of a send now reaches the partition's pins at least 5
cycles after its command, against 3 before. To keep records back to back,
the formatter takes the next entry two slots before the last slot of the
current record, so that the command leaves three cycles ahead of the first
descriptor word. A record of two words (no payload) cannot give that lead,
so a record with payload that follows it may start up to two cycles late.

The partition keeps up to 4 sends. The formatter counts them itself, a send
from its command to its last credit, and sends no command that would make
5, so no ready signal is needed.

Clocks, gates and resets
========================

Clock tree
----------

``core_clk`` enters at the southwest corner of the die. Its trunk runs east
along the top's strip to the strip's centre and splits there into a balanced
tree, with equal wire length and buffer count, to the five regional gates.
Four gates stand in the strip directly below the ``core_clk`` pins of the
partitions, and the fifth serves the top's own region. Each gate drives the
regional tree of its partition or of the top.

The flip-flops that must see the clock while the regions are stopped (gate
enable registers, wake synchronizers, wake stamp registers, the reset
synchronizer and its distribution stages, and the time-base input register)
sit on an ungated branch. The skew limits hold for them as for every other
``core_clk`` flip-flop, so the ungated branch is balanced to the mean latency
of the regional trees rather than hung off the trunk.

A register behind a fine-grain gate counts at its own clock pin, in the
regional means that the trunk is balanced to as in every clock target,
because its gate sees the clock earlier (section Fine-grain gates). The
tree behind each such gate at the top is built before its regional tree,
which is balanced against it. The double-width clock rule covers the trunk,
the five regional gates and the top's regional trees, and stops at the
fine-grain gates.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 52 16 16

   * - Item
     - Budget
     - Limit
   * - Trunk, ``core_clk`` pin to gate input
     - 1.8 ns
     -
   * - Regional gate
     - 0.2 ns
     -
   * - Regional tree
     - 2.3 ns
     -
   * - Insertion delay to any flip-flop or bank
     - 4.3 ns
     - 5.1 ns
   * - Spread of the trunk arrival at the five gates, both corners
     - 0.15 ns
     - 0.3 ns
   * - Skew within a region
     - 0.35 ns
     - 0.5 ns
   * - Mean latencies of the regions and the ungated branch
     - within 0.1 ns
     -
   * - Skew across ``core_clk``
     - 0.8 ns at worst
     - 0.8 ns
   * - Link clock tree, ``lnk_clkN`` pin to any flip-flop
     - 1.5 ns
     - 2.7 ns

The skew across ``core_clk`` is at most the difference of two regional means
plus the distance of each region's extreme leaves from its mean. With leaves
spread evenly about the mean that is 0.1 + 0.35 = 0.45 ns, and even two trees
whose leaves all lie on opposite sides of their means stay at 0.8 ns.

Regional gates
--------------

Each gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1``. Its enable
register sits beside the gate on the ungated branch, so the enable is launched
at about 4.3 ns while the gate sees the clock at 1.8 ns. The enable path is one
cycle. Of the 8 ns, about 4.5 ns are left for the enable logic and the gate's
setup after the 2.5 ns offset, derate and uncertainty.

A partition's gate is open while any of these holds:

* its wake flag is set (``gate_wake`` after two synchronizer stages),
* the partition reports ``gate_busy``,
* a register access to it runs, or the formatter serves it,
* it waits for its descriptor credit, from the cycle in which the top's
  boundary register shows its ``desc_valid`` to the cycle in which its
  ``desc_ready`` pulse is at its pins, which covers the landing register,
  the window's grant and the credit's registers,
* a wake stamp for it waits to be taken,
* the region is in reset,
* gating is disabled by the top's CTRL register,
* ``scan_en`` is high (on the gate's test enable).

It closes after IDLE cycles in which none of them holds. The top's gate is
open while any partition gate is open, while ``reg_req`` is high or a register
transfer runs, and while the window, the formatter or the output buffer holds
data. Because the top's gate may be closed when ``reg_req`` rises, the request
is registered on the ungated branch, and so are address, direction and the 16
data bits that registers use, beside the port. The register block reads these
port registers in the first cycle of its clock, never the pins: the pins are
stable two cycles before the starting edge, so the port registers hold them
from the edge before it, and no path runs from the pins across the strip to
the partitions' copies (run record Descriptor storage in the line banks,
section Top layout). From the rise of the synchronized wake flag, the region must read its FIFO within 5 core cycles,
and an assertion checks it. The FIFO's 16 words leave room
for the 8 words or so that arrive meanwhile.

A packet's timestamp must not depend on gating. Every FIFO word carries a tag
bit that is set when it was written into an empty FIFO, so exactly one tagged
word follows each rise of ``gate_wake``. When a synchronized wake flag rises
and the region's clock was stopped in any of the four cycles before,
``gate_control`` captures bits 7 to 0 of the ``time_base`` value sampled at
that edge (the time-base input register's content after it) into
``gate_stamp`` and holds them until the partition takes them. No stamp is
captured while ``gate_stamp_valid`` is high, so a held stamp is never
replaced. The decoder uses a valid stamp for the next tagged start word, and
its own time otherwise. The
wake flag and the write pointer change at the same link edge and pass
synchronizers of equal depth, so the stamp equals the running-clock timestamp
within the cycle of uncertainty that the crossing leaves.

``time_base`` passes three registers on its way to the decoder: the
time-base input register in ``gate_control``, the top's boundary register
beside the partition's pin row and the partition's input register. The first
two sit on the ungated branch, so the partition's register is current from
the first edge after a restart. The decoder's own time T is the partition's
register plus 2, which is the ``time_base`` value sampled at the same edge,
because the time base counts one a core cycle. The stamp is taken on the
same scale, so T is never earlier than the stamp's time.

The decoder extends the 8 stamp bits s with its own time T of the cycle in
which it applies them: the stamp is T - ((T[7:0] - s) mod 256). That is exact
while the stamp is at most 255 cycles old. A stamp reaches the partition's
input register 2 cycles after its capture. The partition drops a stamp that
no tagged start word has used 16 cycles after that, and a stamp that is
valid at its input while its core side answers a flush (from the
synchronized flush request until the request falls), raising
``gate_stamp_taken`` as if it had been used. A flush carries no start word,
so its stamp is never applied. A stamp is therefore at most 19 cycles old
when applied. After raising ``gate_stamp_taken``, the partition ignores
``gate_stamp_valid`` until it has seen it low.

While the region was stopped, every word written into the FIFO becomes
visible to the decoder at the same edge as the tagged word, when the
restarted synchronizer first shows the write pointer. The decoder keeps the
offset between the tagged start word's own time and its stamp, and every
start word that became visible at that edge (the restart window) takes its
own time less that offset, that is the stamp. A start word that becomes
visible at a later edge passed the running synchronizer and takes its own
time. Before this rule, only the tagged start word took the stamp, and later
start words in the restart window were stamped 2 cycles late (Design review,
DR-19).

A partition must show a packet on ``order_`` before a packet of another link
that started later can reach the head of the window, or that later packet
could leave first. The shortest packet takes 7.5 core cycles on its link, and
its descriptor needs at least five more through the decoder, the queue and
the window's arrival register. A partition therefore has about 12 cycles from
a packet's timestamp edge, wake-up included, to raise ``order_valid``. The
window also treats a descriptor in its arrival register as a packet still in
flight.

Fine-grain gates
----------------

From release 2.0 a register group that shares a load enable is clocked
through its own ``sg13g2_slgcp_1`` below the regional gate, and its hold
multiplexers go. In the partition, synthesis infers these gates. At the top
it infers none. The top's registers take their resets from reset
synchronizers whose scan bypass puts ``scan_en`` on the reset, and with that
bypass in the design synthesis gates no enable anywhere in it. The same RTL
with the bypass taken out gets 817 gates for 4,027 bits in a trial (run
record Power recovery, section Gating at the top), but the bypass is needed
for scan. The top's widest groups are therefore gated
in the RTL through the ``clock_gate`` wrapper: each window entry, each
landing word, the arrival register, the fresh entry's age row and each skid
entry of the output buffer.

.. list-table:: Fine-grain gates at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition ``plf_link``
     - Top ``plf_top``
   * - Gates
     - 641, inferred
     - 38, in the RTL
   * - Register bits behind them
     - 2,744 of 4,225
     - 3,520 of 5,774

The minimum group is four bits. A closed gate saves each of its registers
the clock pin's internal energy and its share of the clock net, about
0.030 pJ a cycle for ``sg13g2_sdfrbpq_1`` (typical corner, 1.2 V: 0.022 pJ
internal, 2.9 fF of pin and about 3 fF of wire). The gate itself takes
about 0.022 pJ every cycle, open or closed (0.015 pJ internal and 5.0 fF of
clock pin with its wire). A group of N bits that is closed for a share c of
the cycles therefore saves power once c x N x 0.030 exceeds 0.022 pJ, that
is N > 0.73 / c. With four bits the gate pays from c = 18%, which every
group of the workload reaches, while with two bits it would need 37%. In
area the gate (30.8 um²) replaces N multiplexers of 18.1 um², so four bits
save 41.6 um². Smaller groups keep their multiplexers (670 bits in the
partition).

These registers stay on the clock without a fine-grain gate:

* the regional gates' enable registers and the rest of the ungated branch,
  which must see every edge while the regions are stopped (Design review,
  DR-07),
* the synchronizer stages, which have no enable and must sample every edge,
* registers without a load enable, such as the boundary registers and the
  age matrix, whose bits each pick their own update.

An inferred gate sees the clock earlier than its registers by the gate and
its subtree, about 0.3 to 0.5 ns, so its enable has that much less time than
the registers' data. No group was left ungated for a late enable (synthesis
reports 0 bits with a late enable at both levels), and the sign-off's gating
slack is given in run record Power recovery. The gates open in scan shift,
because the scan stage puts every test enable on ``scan_en``.

Link clocks
-----------

Each ``lnk_clkN`` enters at the north edge above its partition, over the
spine, and feeds a local tree at the partition's north edge. Its loads are the
input registers, the FIFO array and write pointer, the reset synchronizer, the
flush handshake and the ``gate_wake`` register. Every signal that crosses
between ``lnk_clk`` and ``core_clk`` passes a ``sync_cell`` or is a FIFO word
that a synchronized Gray pointer qualifies.

Resets
------

``core_rst_n`` is synchronized once in ``gate_control`` by a two-stage
``sync_reset`` on the ungated branch, and reaches each of the five regions
through one distribution register, which also serves as the top's boundary
register for the partitions' ``core_rst_n``. The top's boundary registers
beside each pin row are reset by the top region's distribution register.
Assertion is asynchronous everywhere, and every region, the boundary
registers included, leaves reset at the same edge. Inside a partition, ``core_rst_n``
is the asynchronous reset of every core-domain flip-flop and also holds the
link side in reset through the link reset synchronizer.

Each reset net is laid out as a buffered tree from its source: the
partition's ``core_rst_n`` pin, a synchronizer or a distribution register.
Placement cuts the register resets into groups of at most eight pins and
800 um by place, level by level up to one top buffer, and hangs the
synchronizers, gates and partition pins on the tree's first buffer. The
trees are held from later repairs, and the top's are built again behind the
clock trunk, which moves the gate enable registers.

Each ``lnk_rst_nN`` is synchronized in ``link_capture``. A reset of either
domain alone flushes the crossing FIFO on both sides through a handshake.
The link side raises a flush request and holds ``gate_wake`` high, which opens
the region's gate even when it was closed. The core side drops any partial
packet, logs it as cut short if it had started, clears its read pointer and
acknowledges. The link side accepts no word until the acknowledgement has
come back, and then starts at the next ``sop``. The Interface chapter gives
each reset's minimum length and what every port does during and after it.

Scan
----

In shift mode, every clock pin carries the 25 MHz scan clock and ``scan_en``
opens every regional gate through its test enable. Each partition has three
``core_clk`` chains and one ``lnk_clk`` chain, and the top has five
``core_clk`` chains, 21 in all, so that each stays near 1,200 flip-flops.
The delay of late writes in the bank pool (chapter Descriptor storage)
made each of the partition's ``core_clk`` chains about 1,435 flip-flops,
which stays open: a fourth chain would need a scan port pair more in each
partition and four more scan ports at the top. The chains are stitched by
location after the
first global placement. The reset synchronizers and the distribution
registers are kept out of the chains, so that shifting never resets a
flip-flop.

Without a bypass, no asynchronous reset pin of a flip-flop is controllable
from a port in scan mode, because every one is driven by a synchronizer or
distribution register outside the chains, whose state is unknown after
power-up. ``sync_reset`` therefore takes ``scan_en`` as an input (a port of
the wrapper, not of any level) and drives its output from its own ``rst_n``
input while ``scan_en`` is high, and from its last stage otherwise. The
distribution registers become ``sync_reset`` instances of one stage, fed by
the synchronizer's output, so the same bypass covers them. In shift mode
every asynchronous reset in the design then follows ``core_rst_n`` or
``lnk_rst_nN`` at the pins, which must stay high. During the shift, the
stages behind the bypass clock in ones, so when ``scan_en`` falls for capture
each wrapper's output is already high and switching to the last stage makes
no pulse. In capture the wrapper works as in functional mode. A low
reset pin clears its stages and resets the flip-flops behind it at once, and
their release follows as many clock edges later as the chain has stages, so
a capture can also test the resets. In functional mode ``scan_en`` is 0
and the bypass is a constant select, which the constraints of mode ``func``
state. Nothing speaks against the bypass except one multiplexer on each
reset path, whose delay the reset recovery checks already cover. In mode
``shift`` the paths from the reset pins through the bypass are bounded by
one core period (8 ns, the most that an exception may allow) with hold not
timed, and ``core_rst_n`` of a partition takes no input delay in that mode,
because the top passes its own pin straight through.

Boundary budgets
----------------

Every ``core_clk`` port of a partition except ``core_clk`` and
``core_rst_n`` is registered inside the partition and by a register of the
top beside the partition's pin row, with no logic between that register and
the pin: ``time_base``, ``desc_``, ``drain_``, ``order_``, ``cfg_``,
``gate_busy``, ``gate_stamp``, ``gate_stamp_valid`` and
``gate_stamp_taken``. The other ports have no register on the top's side.
Clocks cannot take one. ``core_rst_n`` comes from the reset distribution
register, which is the top's register for it, because another stage would
release the partitions one edge after the top. The link inputs and
``lnk_rst_n`` come from the die's pins and are registered only by
``link_capture``. ``gate_wake`` goes straight to the top's first
synchronizer stage, because a register on ``core_clk`` ahead of it would be
a crossing without synchronizer. The scan ports run on the chain clock at
25 MHz with their own budgets. Minimum delays at the boundary are not
budgeted, and the hold of every boundary path is checked in the flat timing
across the hierarchy at both corners. The partition is timed with these
budgets, counted like the top's from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partition ports
     - Clock
     - Input delay
     - Output delay
   * - ``core_clk`` domain, ``core_rst_n`` included
     - ``core_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``lnk_data``, ``lnk_valid``, ``lnk_sop``, ``lnk_eop``
     - ``lnk_clk``
     - 5.0 ns
     -
   * - ``gate_wake``
     - ``lnk_clk``
     -
     - 5.0 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 2.0 ns
     - 2.0 ns

The top's side of a ``core_clk`` port holds a register, the channel wire and
the clock offset between two regions, so it takes 5 ns and the partition keeps
3 ns. The link inputs get 0.5 ns of wire beyond the die's 4.5 ns, because the
partition's link pins lie right below the die's. Every crossing between
``lnk_clk`` and ``core_clk``, and ``lnk_rst_n``, is bounded by a maximum delay
of one core cycle without clock latency, and its hold is not timed.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 12 22

   * - Macro
     - Size (um)
     - Per partition
     - Top
     - Read at slow corner
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - max(2, STREAMS)
     - 1
     - 6.42 ns (model)
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     -
     - 5.13 ns (model)

At STREAMS = 4 the design holds 21 SRAMs. The wrappers are ``sram_512x64``
and ``sram_256x32``, with instances ``u_bank0`` to ``u_bank3``,
``u_filter_ram`` and ``u_out_ram``. A 512 x 64 read leaves about 0.8 ns of the
cycle after derate and uncertainty, so every read goes straight into a
flip-flop beside the macro. BIST inputs are tied inactive, the bit mask is all
ones, and ``A_DLY`` is tied to 1. A bank's port takes one read or one write a
cycle, shared as section Bank port of chapter Descriptor storage states.

Floorplan
=========

The four partitions stand in a row along the north edge with 40 um channels
between them, and the top's strip runs along the south edge. The floorplan
scripts solve the equations below with the synthesized cell area of each
level that the settings give, so the figures here are those of the netlists
at RTL freeze. Utilization is standard-cell area (buffers included, fill
excluded) over the area left for cells after macros and their halos. The
target is 63% in a partition and 60% in the top. Macro halos are 18.66 um
wide, heights are rounded up to whole rows of 3.78 um and widths to sites of
0.48 um, and a 7.56 um margin lies inside the top's outline.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 598ca15. It stores descriptors in the line banks,
narrows the partition ports (Design review, DR-11 and DR-18) and registers
the register port's inputs beside the port. The die-area goals of the
sign-off limits are derived from that netlist's synthesized standard-cell
area at 63% in a partition and 60% in the top's strip, with 2% added for the
spread between synthesis runs.

.. list-table:: Area goals at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition ``plf_link``
     - Top ``plf_top``
   * - Synthesized standard-cell area at commit 598ca15
     - 355,133 um² (19,364 cells, 4,257 flip-flops)
     - 492,385 um² (27,034 cells, 5,774 flip-flops)
   * - Area for cells at the target
     - 355,133 / 0.63 = 563,703 um²
     - 492,385 / 0.60 = 820,642 um² in the strip
   * - Outline at the target
     - 815.04 x 1,621.62 um = 1,321,685 um²
     - strip 298.62 um, die 3,380.16 x 1,942.92 um = 6,567,380 um²
   * - Goal, 2% above
     - at most 1,350,000 um²
     - at most 6,700,000 um²

The partitions keep the outline of the earlier freeze at commit 1394488,
807.84 x 1,621.62 um (1,310,010 um²), which the frozen netlist fills to
64.3% of the area left for cells, within the 3 points that the floorplan
check allows. The partition's width follows from the cell area as section
Partition shows, and a width of 815.04 um would add 28.8 um to the die for no
routing or timing need. The top's strip is set by routing and not by its
cells, as section Top strip shows, and the die that results is given there.

Release 2.0 freezes the RTL again at commit 8a14b3d, with revision 2, the
fine-grain gates and without the control stream's GAPS and REPLAYS
counters. Chip integration holds the outline of release 1.1, so the
outline, the partition's outline, the pins and their order stay, and the
floorplan scripts still solve them from release 1.1's synthesized areas.
With the same definition the frozen netlists fill less of it:

.. list-table:: Utilization at the release 2.0 freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition ``plf_link``
     - Top ``plf_top``
   * - Synthesized standard-cell area at commit 8a14b3d
     - 327,215 um² (15,238 logic cells, 4,225 flip-flops)
     - 427,408 um² (19,354 logic cells, 5,774 flip-flops)
   * - Utilization in the held outline
     - 59.4% (target 63%)
     - 51.0% of the strip (target 60%)

The floorplan check accepts a netlist from 10 points below its target to 3
points above it, because the area that gating frees is room for later
changes (section Spare gates). Release 2.4 freezes the RTL at commit
d6c1ca1, with revision 3 and the bank pool's rings that give back the words
of records without payload. Its partition netlist (368,596 um², 17,160 logic
cells, 4,784 flip-flops) fills 67.0% of the held outline, 1 point above the
check's bound (run record Words of records without payload), and the top's
(19,280 logic cells) 50.8% of its strip.

Partition
---------

A 512 x 64 SRAM is 784 um long, about as wide as a partition. Metal1 to
Metal4 are blocked over an SRAM and Metal5 runs horizontally, so a bank lying
across the partition would stop every north-south signal. The banks
therefore stand in two columns along the partition's west and east edges,
rotated (R90 in the west column, R270 in the east) so that their pins face a
logic spine in the middle, and the two banks of a column are flush with the
core's north and south edges, two halos apart. The filter SRAM stands
rotated (R90) in the spine's north half.

The drain, the address queue, the head register and the boundary registers
stand at the south end of the spine, which has no band of its own below the
columns. The core grid stops at the banks and joins the columns only between
the two banks of a column, so one pair of Metal5 straps runs through that
gap.

.. list-table:: Partition outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Standard-cell area, synthesized
     - 347,579 um²
   * - Area for cells at 63%
     - 347,579 / 0.63 = 551,700 um²
   * - Core height, two banks and two halos
     - 2 x 784.48 + 2 x 18.66 = 1,606.28, 1,606.50 um in rows
   * - Bank columns with halos
     - 2 x 210.0 x 1,606.50 = 674,730 um²
   * - Filter SRAM with halo
     - 156.1 x 454.0 = 70,865 um²
   * - Width
     - (551,700 + 674,730 + 70,865) / 1,606.50 = 807.5 um, 807.84 um in sites
   * - Spine between the column halos
     - 807.84 - 2 x 210.0 = 387.84 um
   * - Outline with the 7.56 um margins north and south
     - 807.84 x 1,621.62 um
   * - Left for cells
     - 552,202 um², 62.9%

Every pin to the top lies at the east end of the spine's south edge,
alternating between Metal2 and Metal4. The 315 pins need about 151 um at
0.96 um a pin on each layer and take 157 um. The 21 link pins lie on the
north edge over the spine. At STREAMS below 3 the west column holds one
bank, and the outline is recomputed at RTL freeze.

Top strip
---------

``u_link0`` stands unturned (R0) and ``u_link1`` to ``u_link3`` mirrored
(MY). The pin rows then lie at x = 440 to 597, 1,059 to 1,216, 1,906 to
2,064 and 2,754 to 2,912 um. The output SRAM stands at the strip's east end
(x = 2,558.9 to 3,343.4 um) against the south edge, mirrored about its
horizontal axis (MX) so that its pins face north, and the ``rec_`` pins lie
on the east edge above it. The merge window and the order logic stay west of
it, so only the formatter's drain data, the output path and the nets of
``u_link3``'s pin row come near it. That pin row stands above the SRAM's west
end, and its nets run west in the band of 88.6 um between the SRAM's halo
and the partitions' halo. Mirroring ``u_link3`` keeps that run about 230 um
shorter than with the pin row at the east end of its spine.

The SRAM blocks Metal1 to Metal4, so a wire that passes it has Metal5 over it
or Metal3 and Metal5 in the band above it. With the SRAM between the pin rows
of ``u_link2`` and ``u_link3`` (centred on the widest pin-free stretch, as
before), 750 to 810 placed nets crossed its west edge, most of them the
window's and the order's, and Metal5 overflowed there at 298.62 um. At the
east end 580 nets reach its west edge and 90 to 110 pass its east end.

Rows stop a halo short of every macro, the partitions included, so the strip
loses 18.66 um of rows under the partitions. The strip is solved for the
synthesized cells at 60% of the rows that remain.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Die width
     - 4 x 807.84 + 3 x 40 = 3,351.36 um
   * - Strip height for the cells at 60%
     - (490,932 / 0.60 + 821.8 x 210.0) / 3,336.00 + 18.66 = 315.7 um,
       317.52 um in rows
   * - Strip height for the SRAM and a 40 um logic band
     - 191.34 + 18.66 + 40 = 250.0 um
   * - Strip height for the 383 passing nets at 80% of the tracks
     - 197.8 um
   * - Strip height that routes (minimum)
     - 321.30 um
   * - Left for cells in the strip
     - the synthesized cells at 58.5%
   * - Core height, strip, partitions, north band
     - 321.30 + 1,621.62 + 7.56 = 1,950.48 um
   * - Die height with the top's margins
     - 1,950.48 + 2 x 7.56 = 1,965.60 um
   * - Die
     - 3,351.36 x 1,965.60 um = 6.587 mm², 1.71:1

The strip is one row taller than the cells need, because at 317.52 um the
window's nets below ``u_link0`` overflowed the routing stage's global route
once the partition changed (run record Floorplan at the specification's
size, section Strip with the reset trees). The top's cells take 73.5% of the
strip's rows once scan flip-flops and buffers are added. The output path runs east along the strip through
register stages to the ``rec_`` pins, where the skid buffer answers
``rec_ready``.

The channels and the 7.56 um band along the north edge belong to the top but
are left out of its utilization. The band is fenced for the port buffers of
the link pins alone. Without the fence the strip's cells spilled into it,
and their nets crossed the partitions on TopMetal1, the only layer free over
a partition.

Spare gates
-----------

Both levels hold groups of spare gates for later ECOs, because ECO 1 found no
free site within 400 um of the top's register block and moved nine kept
cells, one of them by 608 um. Every group holds the same 13 gates and three tie
cells. The kinds and sizes are those that ECO 1 added or sized up, and an
and-or-invert, an or-and-invert and a multiplexer serve other small changes.
No flip-flop is kept spare, because the sign-off's check against the RTL
pairs every register.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - Count
     - ECO 1 used it
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 2, 1, 1
     - added, sized to
   * - ``sg13g2_buf_2``
     - 1
     - added, sized to
   * - ``sg13g2_nand2_1``
     - 2
     - added
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
     - 1, 1
     - added, sized to
   * - ``sg13g2_and2_1``
     - 1
     - added
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 1, 1, 1
     - no
   * - ``sg13g2_tielo``, each on at most 8 of the 24 inputs
     - 3
     - added

The gates are named ``spare_<group>_0`` to ``spare_<group>_12`` in the order
of the table, and the tie cells ``spare_<group>_tie0`` to ``tie2``.

Placement adds the groups after global placement. A grid is laid over the
rows of logic, which are the partition's spine and the top's strip below the
partitions, and a group stands at the centre of each grid cell, or at the
nearest row point of the cell where the centre falls under a macro or its
halo. Half the diagonal of a grid cell is at most 90 um, so every point of
the rows lies within the 100 um reach of a group, with 10 um left for
legalization and the group's extent. A grid cell with no row gets no group.
The spare cells are held from every repair, drive nothing and are legalized
with the rest.

.. list-table:: Spare groups at release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition ``plf_link``
     - Top ``plf_top``
   * - Grid over the rows of logic
     - 3 x 13 cells of 129.1 x 123.6 um
     - 23 x 3 cells of 145.0 x 102.1 um
   * - Groups (cells without a group)
     - 36 (3, under the filter SRAM)
     - 59 (10, under the output SRAM)
   * - Spare cells, area
     - 576, 4,964 um²
     - 944, 8,136 um²
   * - Farthest row point from a group, final layout
     - 79.3 um
     - 77.6 um

Beside the top's register block a room of 300 free sites (24 um by six rows)
is kept for the cells that an ECO adds there. The block's configuration
registers stand by the partitions along the whole strip, so the room is
placed against the registers that drive the register port (``reg_rdata``
and ``reg_ack``), north of them, by a placement blockage. The blockage
holds through the clock tree, routing and their repairs. The final stage
removes it and fills the room, and the ECO stage takes out all fill before
it places new cells, so an ECO finds the room free.

The floorplan check (``make check-floorplan``) lists each level's groups with
their cells and places, and fails where a point of the rows lies more than
100 um from every group, where a spare input is not on a tie cell, or where a
spare is a flip-flop. At the top it also fails where the read registers lie
more than 100 um from a group or have no free site within 100 um. A fill cell
counts as a free site. An ECO that needs a gate can connect a spare of the
group nearest its change in place of the gate's ties, and the report gives
each group's place. The ECO stage's netlist take keeps the spare cells,
which the new netlist lacks, where they stand.

Pins of the top
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 30

   * - Edge
     - Ports
     - Pins
     - Place
   * - North
     - ``lnkN_*``, ``lnk_clkN``, ``lnk_rst_nN``
     - 4 x 21
     - above the spine of partition N
   * - East
     - ``rec_*``
     - 68
     - along the strip
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - west corner
   * - South
     - ``time_base``, ``reg_*``, ``scan_*``
     - 170
     - along the edge

Power grid
==========

A partition routes signals on Metal1 to Metal5 and carries its grid on Metal5
(horizontal straps) and TopMetal1 (vertical straps), with its supply pins on
TopMetal1. The TopMetal1 straps cross the rotated banks and reach their Metal4
supply pins through stacked vias. The top routes signals up to TopMetal1 and
adds TopMetal2 straps, which carry power only and join the partitions'
TopMetal1 pins.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. A partition may lose 1.5% from its TopMetal1 pins to its
cells, and the top 1.5% from its supply sources to the partitions' pins and to
its own cells.

Top grid
--------

The top's supply pins are its TopMetal2 straps (5 um wide, 60 um apart), and
the partitions draw their current from them directly. The strip's Metal1
rails, its TopMetal1 straps and the Metal5 straps over the output SRAM
therefore carry the strip's own current alone. The release run drew
193.6 mW on the workload, 4 x 37.1 mW of it in the partitions, which leaves
45.1 mW, or 37.6 mA at the typical corner's 1.20 V, for the strip's cells
and the output SRAM. Over the strip's 3,336 x 298.6 um that is
0.038 uA/um², and a VDD rail, which serves two rows, carries 0.29 uA per um.

The drop from a TopMetal2 strap to a cell is taken with the technology LEF's
resistances (Metal1 0.135 Ω/sq, Metal5 0.103 Ω/sq, TopMetal1 0.021 Ω/sq,
20 Ω a cut of Via1 to Via4, 4 Ω a TopVia1 cut, 2.2 Ω a TopVia2 cut), for
TopMetal1 straps of one net P apart. In the table i is a rail's current per
um, J the strip's current density and r a rail's or a strap's resistance per
um, and every rail and strap is fed from both ends.

.. list-table:: Mean drop to a cell
   :header-rows: 1
   :widths: 40 30 15 15

   * - Part
     - Drop
     - P = 45.6 um
     - P = 182.4 um
   * - Metal1 rail, 0.44 um wide
     - i r P² / 8
     - 0.02 mV
     - 0.36 mV
   * - Via stack to TopMetal1, 18 Ω
     - 18 Ω x i P
     - 0.23 mV
     - 0.94 mV
   * - TopMetal1 strap, 60 um between feeds
     - J P r (60 um)² / 8
     - 0.01 mV
     - 0.03 mV
   * - TopVia2 array, 1.1 Ω
     - 1.1 Ω x J P 60 um
     - 0.11 mV
     - 0.45 mV
   * - Sum
     -
     - 0.38 mV
     - 1.78 mV

With straps every 45.6 um the sign-off measured 0.77 mV (0.064%) on VDD,
about twice the mean sum, because the current is denser than the mean in
places. The same factor gives 3.6 mV (0.30%) for straps every 182.4 um, a
fifth of the share, so the top keeps one TopMetal1 pair in four. The
sign-off measured 4.86 mV (0.41%) on VDD and 4.66 mV (0.39%) on VSS with
this grid (run record Floorplan at the specification's size, attempt 14).
The worst cells stand where a rail ends beyond the last strap, at the east
edge and beside the SRAM's halo, and are fed from one side.

The output SRAM uses at most 91.4 pJ a cycle (a write and a read), 9.5 mA if
it were accessed in every cycle at 125 MHz. Its supply pins are Metal4
stripes 11.24 um apart across its depth: VSS over the whole depth, VDD over
the 38.8 um next to its pin edge and VDDARRAY over the rest. Two Metal5
pairs, 10 and 110 um (VSS) and 60 and 160 um (VDD) above its south edge, join
every stripe, the VDD strap at 160 um those next to the pin edge. If one
strap of each net took the SRAM's whole current between TopMetal1 straps
182.4 um apart, the drop would be 2.4 mV along Metal5, 2.2 mV in TopVia1,
0.6 mV along TopMetal1, 2.4 mV in TopVia2 and 0.1 mV in Via4, 7.8 mV or 0.65%
in all, still within the share.

The grid's widths and pitches are the settings' power-grid section.
Against eight Metal5 pairs at 22.68 um and TopMetal1 pairs at 45.6 um, the
strip gains these tracks, at 7 Metal5 tracks and 3 TopMetal1 tracks a
strap:

.. list-table:: Tracks given to routing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Place
     - Layer
     - Before
     - Now
   * - Over the output SRAM (784 um by 191 um)
     - Metal5, free tracks
     - 336 of 455
     - 427 of 455
   * - Over the output SRAM
     - TopMetal1, free tracks
     - 242 of 344
     - 317 of 344
   * - Over the window (1,000 um of strip)
     - TopMetal1, free tracks
     - 307 of 439
     - 406 of 439
   * - Die with a 298.62 um strip, routing resource of the global router
     - Metal2 to Metal5
     - 1,353,997
     - 1,421,136

Over the window the grid has no Metal5 straps. There the gain on Metal2 to
Metal5 is the via stacks, one for each rail under each TopMetal1 strap,
which drop from 4,616 (in a 298.62 um strip) to 1,271 (in the 317.52 um
strip). Each blocks about six vertical tracks on Metal2 and Metal4 over its
2.2 um, and the rail's track on Metal3 and Metal5.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Budget
   * - Link words into the core
     - 100 M words/s a link against 125 M reads/s
   * - Output load, four links at full rate, 2,048-pixel lines
     - 4 x 514 words in 2,054 link cycles, 100.1 M words/s against 125 M (80%).
       Drains read one word a cycle from banks that are not being written.
   * - Output load, packets of 24 pixels or more
     - At most 116 M words/s (25 pixels, 4 x 9 words in 38.75 cycles, 93%),
       only if records follow each other without the command round trip
       between them. Shorter packets on all links at once can exceed the
       output and are absorbed only as bursts.
   * - Wait of a finished packet
     - Up to three records ahead (3 x 514 = 1,542 cycles) at the output, and
       up to one line time (2,054 link cycles, about 2,570 core cycles) for an
       older packet on another link
   * - Crossing FIFO
     - 16 words, against about 8 words written during a wake-up
   * - Packets waiting in a partition
     - 79 a link (64 in the address queue, the open packet's entry
       included, head register, landing register, 13 window slots while the
       other three links keep their reserved ones), and up to 63 a bank as
       far as the bank's 512 words allow
   * - Cells
     - 24,000 a partition and 24,000 in the top, counted at first synthesis.
       STREAMS is then set within 1 to 4.
   * - Flip-flops
     - About 15% of the cells (3,600 a partition), which the 17 um² a cell
       assumes (a scan flip-flop is 63.5 um², a NAND2 7.3 um²). Counters,
       queues and the window keep only the bits their function needs,
       because more flip-flops grow the outline past 7 mm².

Two banks are enough for a stream of full lines at full rate. A finished
2,048-pixel line waits at most 1,542 cycles at the output while the next line
fills the other bank for about 2,570 cycles. A control packet that follows a
line starts in a free bank of its own, so control packets between full lines
can leave a line without a bank (Design review, DR-15). For bursts of short
packets the limits are the packets that a partition can hold and the space
of its banks, which the next section derives.

Traffic logged without loss
---------------------------

A packet is logged in full when it finds a slot with its payload and an
address queue entry at its header. Both hold while the packets of a link
that have not yet been sent, the one being received included, stay within
two limits:

* 79 packets, the 64 entries of the address queue, the head register, the
  top's landing register and the link's 13 window slots while the other
  three links keep their reserved slots,
* the banks' space, max(2, STREAMS) banks each holding min(63, floor(512 /
  (2 + ceil(L/4)))) packets of L pixels, that is 56 of 25 pixels, 18 of 100
  pixels and one of more than 510 words.

With four banks the first limit binds for packets of up to 92 pixels (a
slot of 25 words or less, 4 x 20 = 80 packets), and bank space binds above
that.

Both limits also hold while a held burst is sent and more of its packets
still arrive, at any pace of the output. A bank under drain takes a slot
when no other bank can (Interface chapter, section Line banks), so the
space of every bank stays usable during the drain. Each bank is a ring, and
a send gives back the words of its packet, and of every older slot of its
bank, when its last credit is registered, because sends end in packet
order. A marker, any other record without payload and a dropped copy count
against the second limit while an older packet of their bank is unsent.
While two or more younger packets of the bank have been handed over and are
not yet sent, such a slot counts until the next of those is sent (Interface
chapter, section Line banks). A marker's record leaves the top only after
every older record of its link, so a marker is back by then unless that
case applies. With at most B x N
unsent packets of L pixels, the new one and such slots included, where B is
the number of banks and N the packets of L pixels that one bank holds, some
bank holds at most N - 1 of the others and has room for the new slot.

A link whose packets are all held back keeps every packet that arrives
while it is held. Packets of L pixels at full rate arrive every
1.25 x (L + 6) core cycles, 38.75 cycles at 25 pixels. In the DR-11 case
the three open lines hold back every later packet for about 2,570 cycles,
and their records then take 3 x 514 = 1,542 cycles. A burst of 25-pixel
packets on link 0 is therefore logged in full if it holds at most 79
packets, or lasts at most 79 x 38.75 = 3,061 cycles from the start of the
lines. The ``short`` run's 68 packets are within it with 11 to spare, and
its bank use is 612 words. An 80th packet reaches its header about 3,070
cycles after the start, long before link 0's first record leaves (about
4,110 cycles), and gets no record. Afterwards the output drains the burst at
9 words a record while the partition hands over one descriptor in 6 cycles
or less.

The hand-over limits a link to one descriptor every 6 cycles. Every complete
packet takes at least 7.5 cycles, but a run of 4-word packets cut short
(TRUNC, or HDR_ERR after a bad CRC-16) brings one every 5 cycles. The
address queue then grows by 1/30 of an entry a cycle and is full after about
1,920 cycles (384 packets), and from then on about one packet in six finds
no queue entry at its header and gets no record. Each such packet is still
counted as section Packets held in a partition of the Interface chapter
states, and no good packet is lost unless it arrives within such a run.

Sustained traffic on all four links at full rate is logged without loss
when the output keeps up. With packets of L pixels the output load is
4 x (2 + ceil(L/4)) words every 1.25 x (L + 6) cycles. It stays below one
word a cycle for every length except 0, 1, 2, 3, 5, 6, 9, 10 and 13 pixels,
at which it reaches or exceeds one word a cycle, and
for packets of 24 pixels or more it is at most 93% (25 pixels), as the table
above gives. A forced read-back costs two output cycles (chapter Descriptor
storage, section Bank port). Every record starts with two slots in which the
formatter sends no credit, so a read-back is forced only while a record of
more than 14 payload words is drained from the bank that holds the head
descriptor. Records of 25 pixels have 7.

A testbench checks the edge with 79 packets of 25 pixels on link 0 behind
the three lines, all of which must be logged in full, and an 80th that must
get no record while ``PACKETS_0`` and ``CUT_0`` count it.

Flip-flops of the partition
---------------------------

The first synthesis of ``plf_link`` gave 5,970 flip-flops against the budget
of about 3,600. That would have grown the die to about 7.3 mm² and each core
scan chain to about 1,870 flip-flops. Most of the excess sat in two units,
the 16-entry descriptor queue in ``link_drain`` (16 entries of 129 bits,
2,064 flip-flops) and the two 8-word control buffers in ``control_lane``.
Control packets are therefore stored in the line banks like video packets,
and the descriptor queue holds 8 entries.

.. list-table:: Partition flip-flops at STREAMS = 4
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Before
     - After
   * - ``link_drain`` (``u_drain``)
     - 2,443
     - 1,408
   * - ``control_lane`` (``u_control``)
     - 1,160
     - 67
   * - Other units
     - 2,367
     - 2,367
   * - Partition
     - 5,970
     - 3,842
   * - Each core scan chain
     - about 1,870
     - about 1,160

After the change the partition synthesizes to 16,640 logic cells and
309,450 um² of cell area, within the 24,000 cells and 408,000 um² that the
outline estimate assumes.

Verification and sign-off
=========================

The specification and a SystemVerilog reference model come before the RTL.
The merge and replay rules are model-checked in Murphi before ``merge_window``
and ``replay_filter`` are written. One self-checking top-level testbench,
written from the Interface chapter by an engineer other than the RTL's author,
tests the partitions where they stand.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives and checks
   * - ``workload``
     - All four links at full rate with four interleaved streams. Prints
       ``FIGURE link_gbps`` and gives the activity for power.
   * - ``phase``
     - One stream a link, 2,048-pixel lines in phase on all links, with
       ``rec_ready`` low one cycle in 16, no loss
   * - ``short``
     - 25-pixel packets at full rate on all links for a bounded burst, with
       no idle output cycle between records while data is ready, then the
       DR-11 burst of 68 packets behind three full lines and the burst of 79
       at the edge of section Traffic logged without loss, every packet of
       both logged in full, an 80th packet that gets no record and is
       counted, a forced read-back during a long drain, a run of 4-word
       TRUNC packets until the address queue is full (each lost packet
       counted), and two long-header packets cut short 5 cycles apart
   * - ``banks``
     - Link 0 bursts of 100, 92 and 200 pixels held behind three full lines
       and sent while they still arrive, each within the limits of section
       Traffic logged without loss and every packet logged in full, bursts
       drained with the recorder stalled for a while, a descriptor read back
       while a late write takes its bank, a slot placed in the cycle in
       which its bank empties, whose record must carry its own pixels, and
       markers, dropped copies and a replayed line ahead of packets that
       need their words
   * - ``replay``
     - Retransmissions while the original waits in the window, while it is
       history, and after the original was cut short
   * - ``alternate``
     - One stream on two links whose arrival order alternates, checked word
       by word
   * - ``order``
     - A long line on one link, short lines of its stream on another, a
       recorder stall that fills the window, and a link that stops in
       mid-packet
   * - ``link_reset``
     - Link resets alone at minimum length on an idle gated link, in
       mid-packet, and in each cycle of the flush handshake
   * - ``resets``
     - Core and link resets alone and together at minimum length from a
       random start state, and an access in the first cycle after each
   * - ``gating``
     - Timestamps against a free-running model with gates opening for wake,
       busy, register access and stamps, every register and counter, errors
       and control packets, descriptor-only records that wait in the window
       while their link goes quiet (the credit must reach an open region),
       and a link reset of a stopped link followed by a packet within 16
       cycles of the flush's end (no stale stamp)
   * - ``idle``
     - Quiet links and closed gates, for the idle-power figure
   * - ``random``
     - Mixed video and control traffic with faults, retransmissions and a
       randomly stalling recorder

The project's own scripts measure what the sign-off command does not:
insertion delay, skew, trunk arrival at the five gates at both corners, idle
power against workload power, utilization and channels, flat timing across
the hierarchy, a scan shift through every chain, and a four-state reset
simulation in which no control output is unknown. Both levels are signed off
with ``signoff`` against the locked limits, the partition first.

Model checking
--------------

The Model checking chapter describes the two Murphi models, the message model
of partitions and window and the cycle model of the replay filter, with
their sizes, what they leave out, and their counterexamples. The rules that
they settled stand in the Interface chapter. Two of them bind the partition's
pipeline and are not visible at the ports:

* a lane pushes a packet's descriptor, and with it the filter's CRC write, at
  most 5 cycles after the decoder's end of packet, because the next good
  packet's compare can follow 6 cycles after it. The address queue entry is
  reserved at the header, so the write never waits for the queue,
* the replay filter's read has priority at the SRAM port, and one forward
  register carries the pending write and every write request to the same
  address from the read to the compare.

``make model`` runs both models outside CI.
