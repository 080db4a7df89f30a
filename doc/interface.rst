=========
Interface
=========

You see SANICLE-PLF through four link inputs, the record output to the
recorder, the time base, the register port and the scan ports. This chapter
gives everything that you can observe there, in enough detail to build a
checking testbench. Port timing and the chip-level requirements on clocks and
resets are in the Integration notes.

Ports
=====

Every port of ``plf_top`` is declared on a line of its own. ``N`` runs from 0
to 3, and link N enters the partition ``u_linkN``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 14 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 125 MHz (25 MHz in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lnk_clkN``
     - in
     - 1
     -
     - Clock forwarded by link receiver N, 100 MHz, asynchronous to every
       other clock. A link clock may be absent from power-up. That link then
       logs nothing, and the other links are not affected.
   * - ``lnk_rst_nN``
     - in
     - 1
     - async
     - Reset of link N, active low
   * - ``lnkN_data``
     - in
     - 16
     - ``lnk_clkN``
     - Link word
   * - ``lnkN_valid``
     - in
     - 1
     - ``lnk_clkN``
     - A word is present at this edge
   * - ``lnkN_sop``, ``lnkN_eop``
     - in
     - 1
     - ``lnk_clkN``
     - First and last word of a packet, valid only with ``lnkN_valid``
   * - ``rec_data``
     - out
     - 64
     - ``core_clk``
     - Record word
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - A record word is offered
   * - ``rec_first``, ``rec_last``
     - out
     - 1
     - ``core_clk``
     - First and last word of a record
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - The recorder takes the word at this edge
   * - ``time_base``
     - in
     - 48
     - ``core_clk``
     - Time of the chip, one count a core cycle. It must not wrap while the
       block is out of reset.
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``core_clk``
     - Register request and its direction (1 for a write)
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - End of a register transfer, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - Read data, valid with ``reg_ack``, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - as chain
     - Scan chains, see Scan

The links have no back pressure. A word moves at every ``lnk_clkN`` edge at
which ``lnkN_valid`` is high, at most one a cycle.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The budgets of ``rec_`` and ``reg_`` are
referred to the mean arrival of ``core_clk`` at the flip-flops that drive or
sample those ports, which is the sign-off's port model, and they hold for the
recorder and the register bridge only when these are clocked with the same
insertion delay from the ``core_clk`` pin. The Integration notes give the
budgets in section Port timing, with that insertion delay and the slack that
remains when the ports are counted from the ``core_clk`` pin instead.

Link packets
============

Packet words
------------

A packet is four header words, L payload words (pixels) and two CRC words.
The word index i counts from the ``sop`` word, which has i = 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - 0 (``sop``)
     - [15:13] stream ID, [12] reserved, [11:0] payload length L in pixels
   * - 1
     - [15:0] sequence number
   * - 2
     - [15:0] reserved
   * - 3
     - CRC-16 over words 0 to 2
   * - 4 to 3+L
     - One 16-bit pixel each
   * - 4+L
     - CRC-32 bits [31:16]
   * - 5+L (``eop``)
     - CRC-32 bits [15:0]

Stream IDs 0 to 3 are video streams and 4 is the control stream. IDs 5 to 7
are invalid. A video packet carries 0 to 2,048 pixels and a control packet 0
to 32. The reserved bits are sent as 0, are covered by both CRCs, and are
otherwise ignored.

CRCs
----

Both CRCs work on the words as a bit stream, most significant bit first, 16
bits a step. That is the same as working on the bytes of each word high byte
first.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 12 12 20

   * - CRC
     - Polynomial
     - Initial
     - Reflected
     - Final XOR
     - Known as
   * - CRC-16
     - 0x1021
     - 0xFFFF
     - no
     - 0x0000
     - CRC-16/CCITT-FALSE
   * - CRC-32
     - 0x04C11DB7
     - 0xFFFFFFFF
     - no
     - 0xFFFFFFFF
     - CRC-32/BZIP2

The CRC-16 covers words 0 to 2. The CRC-32 covers words 0 to 3+L, that is the
header with its CRC-16 and the payload. Over the ASCII bytes "123456789" the
two give 0x29B1 and 0xFC891918. As a packet example, stream 1 with sequence
0x1234 and five pixels 0x0101 to 0x0505 is sent as::

   0x2005 0x1234 0x0000 0xF7E5 0x0101 0x0202 0x0303 0x0404 0x0505 0x7549 0xC8FE

Header errors
-------------

A packet has a header error when any of these holds:

* the CRC-16 does not match,
* the stream ID is 5, 6 or 7,
* it is a video stream at or above STREAMS,
* L is above 2,048,
* it is a control packet with L above 32.

The header is checked when word 3 is read. Such a packet is logged as a
descriptor-only record with status HDR_ERR, which holds the header fields as
received and a CRC field of 0. All further words up to its ``eop`` or the
next ``sop`` are dropped without being counted as DROPPED.

A packet that ends before its header is complete cannot be routed to a lane,
so it is logged as HDR_ERR too. Its record holds the stream and length of
word 0, the sequence number if word 1 arrived and 0 otherwise, and a CRC
field of 0. HDR_ERRORS counts both kinds.

Framing
-------

The end of a packet is taken from its length, so the packet is complete when
word 5+L carries ``eop``. Any other framing cuts the packet short. After a
good header the packet is logged as a descriptor-only record with status
TRUNC, and before it as HDR_ERR.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen on the link
     - Outcome
   * - ``eop`` on word 5+L
     - Complete packet, CRC-32 checked
   * - ``eop`` on a word 4 to 4+L, or on word 3 of a good header
     - TRUNC, the packet ends at that word
   * - ``eop`` on a word 1 to 3 otherwise
     - HDR_ERR, the packet ends at that word
   * - ``sop`` on a word 4 to 5+L
     - TRUNC for the open packet, and that word starts a new packet
   * - ``sop`` on a word 1 to 3
     - HDR_ERR for the open packet, and that word starts a new packet
   * - No ``eop`` on word 5+L
     - TRUNC. The words after it up to the next ``eop`` or ``sop`` are
       dropped without a count.
   * - A word outside any packet without ``sop``
     - Dropped and counted in DROPPED. Words before the first ``sop`` after a
       reset, or after a word that met a full crossing FIFO, are dropped on
       the link side without a count and do not wake the region.
   * - ``sop`` and ``eop`` on one word
     - HDR_ERR, a packet that ends before its header

A TRUNC record holds the header fields and a CRC field of 0.

Open-packet timeout
-------------------

An open packet that receives no word for TIMEOUT core cycles is cut short,
as TRUNC after its header and as HDR_ERR before it, and the partition ignores
link words until the next ``sop`` without counting them. The cut packet's
descriptor is queued like any other, and the top waits for it until the
window has accepted that descriptor (section Descriptors and order). The
region keeps its clock while a packet is open, so the timeout runs even when
nothing else does.

TIMEOUT is a partition register, and 0 turns the timeout off. With TIMEOUT
at 0, one link that stops in mid-packet stops logging on every stream of
every link. No window entry stamped after the open packet can leave, so the
output stops once the older records have left. The window, the banks and the
address queues then fill, and the packets that follow on every link are
cut by OVERFLOW or lost until that link sends its next word.

Capture enable
--------------

While CTRL bit 0 of a partition is 0, every packet whose ``sop`` the partition
reads is dropped whole up to its ``eop`` or the next ``sop``, without a record
and without a count. Words outside packets are not counted either. A packet
that is open when the bit is cleared ends normally.

Records
=======

Record words
------------

A record is a two-word descriptor followed by its payload.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Word
     - Bits
     - Content
   * - Descriptor 0 (``rec_first``)
     - [63:48]
     - Sequence number
   * -
     - [47:0]
     - Timestamp
   * - Descriptor 1
     - [63:62]
     - Link, 0 to 3
   * -
     - [61:59]
     - Stream ID
   * -
     - [58:56]
     - 0
   * -
     - [55:44]
     - Length L in pixels, as in the header
   * -
     - [43:36]
     - Status
   * -
     - [35:32]
     - 0
   * -
     - [31:0]
     - CRC-32 as received, 0 for HDR_ERR and TRUNC
   * - Payload k, k = 0 to ceil(L/4) - 1
     - [16j+15:16j]
     - Pixel 4k + j, j = 0 to 3, and 0 for a pixel past L

``rec_last`` marks the last word of a record: descriptor 1 for a
descriptor-only record or a packet without pixels, the last payload word
otherwise. The example packet above, received on link 2, gives this record,
with T the timestamp::

   0x1234_TTTT_TTTT_TTTT  0x8800_5000_7549_C8FE
   0x0404_0303_0202_0101  0x0000_0000_0000_0505

Status
------

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - Bit
     - Name
     - Set when
     - Record
   * - 0
     - HDR_ERR
     - The header check failed, or the packet ended before its header was
       complete
     - Descriptor only
   * - 1
     - CRC_ERR
     - The CRC-32 does not match
     - Payload
   * - 2
     - SEQ_GAP
     - The sequence number is not the one expected
     - Payload
   * - 3
     - REPLAY
     - The packet is a retransmitted copy (marker)
     - Descriptor only
   * - 4
     - OVERFLOW
     - No space was left for the payload in the line banks (section Line
       banks), or a packet of more than 2,040 pixels whose record would carry
       payload ended while the descriptor register was taken
     - Descriptor only
   * - 5
     - TRUNC
     - Framing, link reset, core reset of the link side or timeout cut the
       packet short after its header
     - Descriptor only
   * - 6, 7
     -
     - Always 0
     -

A record with any of HDR_ERR, REPLAY, OVERFLOW or TRUNC is descriptor-only and
has two words. Any other record carries ceil(L/4) payload words, so a
zero-length packet gives two words. HDR_ERR, TRUNC and REPLAY are always set
alone. OVERFLOW can come together with CRC_ERR or SEQ_GAP, which are decided
at the packet's end as for a stored packet.

Packets held in a partition
---------------------------

Each partition keeps the descriptor of every packet in its line banks until
the top takes it, with up to 64 waiting in its address queue (section Line
banks). A packet gets no record at all in two cases:

* at its header all 64 entries of the address queue are taken or reserved,
* at its header no bank could take even its two descriptor words.

Both are decided when the slot would be placed (section Line banks), before
any CRC of the packet is written to the replay filter.

It is still counted as its record would have been with OVERFLOW set: in
PACKETS_s and CUT_s, and in GAPS_s, REPLAYS_s, CRC_ERRORS or HDR_ERRORS as
its status gives.
A descriptor that has found its place is never lost, and descriptors leave
the partition in the order of their packets. Traffic that gives neither
case is derived in the Design plan, section Traffic logged without loss. A
partition hands over at most one descriptor every 6 cycles, so a run of
4-word packets that are cut short (TRUNC or HDR_ERR), one every 5 cycles,
fills the address queue after about 1,920 cycles and then loses about one
packet in six in the first case.

The crossing FIFO cannot fill at the link rate while the region runs, except
under a run of packets shorter than their header, which the decoder takes
several cycles each. A word that meets a full FIFO is dropped on the link
side with the rest of its packet. A start word that meets it drops its packet
whole, without a record and without a count, and any later word cuts its
packet, which ends as TRUNC.

Handshake
---------

A word moves at a ``core_clk`` edge at which ``rec_valid`` and ``rec_ready``
are both high. Once ``rec_valid`` is high, it stays high and ``rec_data``,
``rec_first`` and ``rec_last`` hold until the word moves. Only a core reset
breaks this rule. ``rec_valid`` never depends on ``rec_ready`` in the same
cycle. While the next record may leave, its payload is not held by a bank
still being written, and the recorder is ready, records follow each other
without idle cycles. Three exceptions remain. A record with payload that
follows a record of two words may start two cycles late. A descriptor read
back from a bank under drain may take two cycles from a record of more than
14 payload words (section Drains). A partition hands over one descriptor
every 6 cycles at most (section Descriptors and order), so while only one
link has records ready and they wait in its partition, a record of n < 6
words is followed by 6 - n idle cycles.

Timestamps
==========

The timestamp depends only on when the start word crossed. The design
compensates the registers that ``time_base`` passes inside the block
(Design plan, section Regional gates), so a testbench sees no offset.

The timestamp of a packet is the value on ``time_base`` at the core edge at
which the partition's synchronized write pointer first shows the packet's
start word, with the clock running. Measured at the ports, let t\ :sub:`w` be
the ``lnk_clkN`` edge after the one at which the ``sop`` word is present at the
pins (the edge that writes it into the crossing FIFO). Let E be the first
``core_clk`` edge after t\ :sub:`w`. The timestamp is the ``time_base`` value
at E + 1 cycle or at E + 2 cycles. The two synchronizer stages leave this one
cycle of uncertainty, and a testbench must accept either value.

The timestamp does not depend on whether the partition's clock was gated when
the word arrived. When the region was stopped, the wake stamp of the Design
plan supplies the same value within the same uncertainty.

One exception remains. A start word written into the crossing FIFO after the
word that woke a stopped region, but before the region's clock has restarted,
takes the wake stamp. Its timestamp lies from the time-base value at E + 1
cycle of the waking word to the value at E + 2 cycles of its own start word,
and a testbench must accept any value in that range. Only packets shorter
than their header can follow a waking word that closely.

Sequence window
===============

Each partition keeps an expected sequence number for each of its video
streams. A packet takes part in the check when its header and CRC-32 are good
and it is not a replay, whether or not its payload found space. The expected
number then becomes its sequence number plus 1, modulo 2\ :sup:`16`.

SEQ_GAP is set on such a packet whose sequence number differs from the
expected one. The first such packet of a stream after a core reset never
has SEQ_GAP. A link reset does not reset the window. Control packets have no
sequence check.

Replays and copies
==================

Replays on one link
-------------------

Each partition keeps, for each video stream, the CRC-32 of the last packet
stored under each value of sequence[5:0], with a valid bit that a core reset
clears. A video packet is a replay when its header and CRC-32 are good, the
entry for its stream and sequence[5:0] is valid, and the stored CRC equals its
own. A replay is logged as a descriptor-only marker (REPLAY), and its payload
is not sent. It is a marker whether or not it found space in a bank. Control
packets are never replays.

The CRC is written only for a packet that is good, not a replay, and whose
whole payload was stored and whose descriptor was queued. Packets with
OVERFLOW, TRUNC, CRC_ERR or HDR_ERR leave the entry as it was, so a later
retransmission of such a packet is stored as a normal record. A write that
has not reached the SRAM is forwarded to a following packet with the same
address, so a retransmission sent back to back with its original is still
caught.

Copies across links
-------------------

The top drops a copy. A copy is a record from another link with the same
stream, sequence number and CRC as a record in the merge window. Copies are
compared only between two good records, that is records that are not
descriptor-only and have no CRC_ERR. A marker, any other descriptor-only
record and a record with CRC_ERR is never dropped as a copy and never causes
one to be dropped, because its CRC field proves nothing about the payload.
The dropped copy's payload is discarded and COPIES counts it.

The window holds records that wait and, as history, records already sent,
until their slot is needed. A new record takes a free slot, or else the slot
of the history record that was sent first. A record that can never be a copy
frees its slot as soon as it is sent.

The copy whose descriptor the window accepts first is logged. Which link
that is, is free when both descriptors are ready in the same cycle. A copy
that arrives after its original's slot has been reused is logged as a record
of its own.

Order of records
================

Records with the same stream ID leave in timestamp order, records with
equal timestamps leave in link order, and records of one link with equal
timestamps (the restart window after a wake) leave in packet order. Descriptor-only records keep this order
too. The order of records of different streams is free. Every packet gives
one record, except copies dropped by the window, packets lost as section
Packets held in a partition states, and packets that the partition drops
whole as this chapter states.

Registers
=========

Register port
-------------

A transfer starts at a ``core_clk`` edge at which ``reg_req`` is high and was
low at the edge before. ``reg_addr``, ``reg_write`` and ``reg_wdata`` must be
stable from two cycles before that edge until ``reg_ack``. ``reg_ack`` is a
one-cycle pulse with ``reg_rdata`` valid in that cycle, and ``reg_rdata`` is 0
in every other cycle. The bridge lowers ``reg_req`` after the ack, and
``reg_req`` must be low for at least one edge before the next request. A rise
of ``reg_req`` before the ack of the last request is not allowed.

For a top register, ``reg_ack`` rises at the first edge after the starting
edge, so the bridge samples it high at the second. For a partition register
the bridge samples it high within 16 edges of the start, the wake-up of a
gated partition included. A write returns ``reg_rdata`` = 0.

Access types:

* RW is read and write.
* RO is read only, and writes are ignored.
* RC is a counter that saturates at all ones and is cleared by any write,
  whatever the data. Whether a read or a CTRL write of its level clears it
  depends on the revision (section Revisions).

Bits that the tables do not list read 0 and ignore writes. Addresses that the
map does not list read 0, ignore writes and are acknowledged like the others.

Revisions
---------

Three revisions of the block exist. They differ only in the RC counters, in
CTRL bit 1 and in the value of ID, so software tells them apart by reading ID
first.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Revision
     - ID
     - RC counters
   * - 1
     - 0x504C4601
     - A write clears the counter. A read returns its value and leaves it.
   * - 2
     - 0x504C4602
     - A read returns the counter's value and clears it at the same edge. A
       write clears it too. An event in the cycle of the clearing access is
       counted after the clear, so the counter then holds 1.
   * - 3
     - 0x504C4603
     - As in revision 2. A write to CTRL with bit 1 set also clears every
       counter of its level.

In revision 2 every read returns exactly the events counted since the last
access to that counter, so no event is lost between two reads. A top counter
clears at the edge after the starting edge, which is the edge that loads
``reg_rdata``. A read of RECORDS that starts at edge E therefore counts every
record whose last word the recorder took at edge E-1 or earlier, and a record
taken at edge E or later is counted after the clear and returned by the next
read. A partition counter clears at the edge at which the partition loads its
read data, no earlier than the fourth edge after the starting edge and later
while its gate wakes. You can't place that edge from the ports, but the value
read plus the value of the next read always equal the events of both
intervals.

In revision 3 one write clears every counter of a level. A write to the
top's CTRL with bit 1 set clears RECORDS and COPIES, and a write to a
partition's CTRL with bit 1 set clears all counters of that partition. Each
counter clears at the edge at which an access to that counter would clear
it, and an event in that cycle is counted after the clear, so the counter
then holds 1. Bit 0 is written by the same write, so you write 0x3 to clear
and keep gating or capture on, and 0x2 to clear and turn it off. Bit 1
reads 0. A CTRL read, whatever its write data, a CTRL write with bit 1 at 0
and a write with bit 1 set to any other register clear nothing. The top's
clear leaves the partitions' counters, and a partition's clear leaves the
top's and those of the other partitions. A clear of a partition whose gate
is closed opens the gate for the access, as any partition access does.

The top and each partition clear at different edges, and a record leaves
the top long after its partition counted the packet. The sum of PACKETS_s
over all partitions therefore relates to RECORDS plus COPIES after a clear
of every level only when capture is stopped in every partition (CTRL bit 0
at 0) and the last record has been taken before the clears. Capture is then
started again, and once the traffic that follows has stopped and its last
record has been taken, the relation of section Partition registers holds
for the counts since the clears.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x504C4601 in revision 1, 0x504C4602 in revision 2, 0x504C4603 in
       revision 3
   * - 0x001
     - CTRL
     - RW
     - [0] gating enable, reset 1. [1] revision 3 only: write 1 to clear
       RECORDS and COPIES, reads 0
   * - 0x002
     - IDLE
     - RW
     - [7:0] idle cycles before a gate closes, reset 16. It reads back as
       written, and values below 4 act as 4.
   * - 0x003
     - GATES
     - RO
     - [4:0] regional gate open, bit N for partition N, bit 4 for the top
   * - 0x010
     - RECORDS
     - RC
     - [31:0] records whose last word the recorder has taken
   * - 0x011
     - COPIES
     - RC
     - [15:0] copies dropped by the window
   * - 0x100 x (N+1) + a
     - link N
     -
     - Partition N register a, a = 0x00 to 0xFF

Partition registers
-------------------

The table gives the address a within a partition's block. Stream s is 0 to 3
for video and 4 for control, so the stream counters lie at 0x10 to 0x23.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - a
     - Name
     - Access
     - Content
   * - 0x00
     - CTRL
     - RW
     - [0] capture enable, reset 1. [1] revision 3 only: write 1 to clear
       every counter of the partition, reads 0
   * - 0x01
     - TIMEOUT
     - RW
     - [15:0] open-packet timeout in core cycles, reset 4096, 0 = off
   * - 0x02
     - HDR_ERRORS
     - RC
     - [15:0] packets with a header error
   * - 0x03
     - CRC_ERRORS
     - RC
     - [15:0] packets with a CRC-32 error
   * - 0x04
     - DROPPED
     - RC
     - [15:0] words outside packets
   * - 0x10 + 4s
     - PACKETS_s
     - RC
     - [15:0] packets of stream s that the partition logs, whatever their
       status
   * - 0x11 + 4s
     - GAPS_s
     - RC
     - [15:0] packets of stream s with SEQ_GAP
   * - 0x12 + 4s
     - REPLAYS_s
     - RC
     - [15:0] markers of stream s
   * - 0x13 + 4s
     - CUT_s
     - RC
     - [15:0] packets of stream s with OVERFLOW or TRUNC, one count a
       packet

Stream counters of a video stream at or above STREAMS read 0. GAPS_4 and
REPLAYS_4, the control stream's, always read 0, and a read or write of them
changes nothing: control packets have no sequence check, so none has
SEQ_GAP, and only video packets can be replays, so neither can count. From
release 2.0 they hold no register. Since no register-visible behaviour
changes, ID stays 0x504C4602. PACKETS_s also
counts a packet lost as section Packets held in a partition states, and a
packet that the window then drops as a copy. HDR_ERRORS counts every header
error, whatever stream the header names. Over all partitions the sum of PACKETS_s therefore equals
RECORDS plus COPIES once every record has left, as long as no packet was lost
and no header named a stream without counters. In revision 1 this holds for
counts taken with the traffic stopped. In revision 2 it holds for the sums
of every value read since a common clear, with the traffic running, once the
last read follows the last record. After a clear by CTRL bit 1 in revision 3
it holds only as section Revisions states.

Gating and wake-up
==================

Gating changes no record, timestamp or register value. It changes only when
things happen, within these bounds:

* After reset every gate is open, and it closes when IDLE cycles have passed
  without a reason to stay open.
* A word arriving on a quiet link wakes its partition, which reads the word
  within 5 core cycles of the synchronized wake flag. The first record of a
  woken link may therefore leave about 10 cycles later than on a running
  clock.
* A register access to partition N opens gate N for its duration, which is
  why partition registers take longer than top registers.
* A link reset opens its partition's gate until the flush is done.
* With CTRL bit 0 at 0, or with ``scan_en`` high, every gate is open.

GATES shows the gate enables. Its bit 4 always reads 1, because the read
itself keeps the top's gate open. With the links quiet, the recorder idle and
no register traffic, all five gates are closed IDLE cycles later, and only the
ungated branch keeps running.

Resets
======

Lengths and timing
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Minimum low time
     - Leaving reset
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, with ``core_clk`` running
     - The block leaves reset at the third ``core_clk`` edge after the pin
       rises, and its logic runs from the fourth edge on
   * - ``lnk_rst_nN``
     - 4 ``lnk_clkN`` cycles, with ``lnk_clkN`` running
     - The link side leaves reset at the second ``lnk_clkN`` edge after the
       pin rises, then flushes the crossing FIFO with the core side

Assertion is asynchronous for every reset. A reset may assert in any cycle,
also in the middle of a transfer between the clocks. Both may be asserted and
released in any order.

Link N is ready for packets when the flush is done. That takes at most 48
``lnk_clkN`` cycles from the later of the end of ``lnk_rst_nN`` and the moment
the block leaves a core reset, whether or not the region was gated. A packet
whose ``sop`` arrives before link N is ready is dropped whole, without a
record and without a count. A packet is never cut by the end of a reset, so
each is either dropped whole or logged whole.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - During the reset
     - After it
   * - ``lnkN_*``
     - Ignored. The link side is held in reset too.
     - Ignored until link N is ready
   * - ``rec_*``
     - ``rec_valid``, ``rec_first`` and ``rec_last`` are low. A record that was
       being sent is cut, and the recorder must drop a record whose
       ``rec_last`` it has not seen.
     - The first word sent is descriptor 0 of a new record
   * - ``time_base``
     - Ignored
     - Sampled every cycle
   * - ``reg_*``
     - No request is taken, ``reg_ack`` is low and ``reg_rdata`` is 0. A
       transfer in progress is abandoned without an ack.
     - A request whose ``reg_req`` is high when the logic starts to run is
       taken then, so a request raised in the first cycle after the pin
       rises is served
   * - Registers
     - Reset values, counters 0
     -
   * - Inside
     - Window, queues, banks, replay valid bits, sequence windows, drains and
       the output buffer are emptied. Every gate is open.
     - Gates close IDLE cycles after the logic starts to run

Link reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - During the reset
     - After it
   * - ``lnkN_*``
     - Ignored
     - Ignored until link N is ready
   * - Other links
     - Not affected
     - Not affected
   * - ``rec_*``
     - Records keep flowing. A packet of link N whose start word the decoder
       had read is cut (TRUNC, or HDR_ERR before its header was complete).
       Words still in the FIFO are dropped without a record.
     - Not affected
   * - ``reg_*``
     - Not affected, and the registers of partition N keep their values
     - Not affected
   * - Gates
     - Gate N opens for the flush
     - Gate N closes IDLE cycles after the flush

A core reset and a link reset together behave as a core reset. Link N is then
ready within 48 ``lnk_clkN`` cycles of the later release.

Scan
====

In shift mode ``scan_en`` is high, every clock pin carries the 25 MHz scan
clock, and ``core_rst_n`` and every ``lnk_rst_nN`` must stay high. Every
regional gate is open while ``scan_en`` is high. The chains shift at the rising
edge of their clock.

While ``scan_en`` is high, every reset synchronizer passes its reset pin
straight through, so the asynchronous reset of every flip-flop follows
``core_rst_n`` (and, on the link side of partition N, ``core_rst_n`` and
``lnk_rst_nN``) from the first shift cycle on. After at least 3 shift cycles
with the reset pins high, ``scan_en`` may fall for capture without resetting
anything. In capture the synchronizers work as in functional mode: a low
reset pin resets the flip-flops behind it at once. After ``core_rst_n``
rises, the core side leaves reset at the third ``core_clk`` edge and the link
side two ``lnk_clkN`` edges later, at the fifth scan-clock edge. After
``lnk_rst_nN`` alone rises, the link side of partition N leaves reset at the
second ``lnk_clkN`` edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chain
     - Clock
     - Flip-flops
   * - ``scan_in[4N+2:4N]``
     - ``core_clk``
     - Partition N, core domain
   * - ``scan_in[4N+3]``
     - ``lnk_clkN``
     - Partition N, link domain
   * - ``scan_in[20:16]``
     - ``core_clk``
     - Top

Each chain leaves on the ``scan_out`` bit of the same index. The chains are
stitched after placement, so their length and order come from the layout, and
``scan_out`` is tied to 0 in the RTL. Outside shift mode its value is not
fixed: in the layouts each bit shows the last flip-flop of its chain, so the
chip must not use it then.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write to a counter and an event that it counts, in the same cycle
     - The write clears the counter and the event is counted after it, so the
       counter reads 1
   * - A read of a counter and an event that it counts, in the same cycle
     - The read returns the value before the event. In revision 2 the read
       also clears the counter and the event is counted after it, so the
       counter then holds 1
   * - A CTRL write with bit 1 set and an event of a counter of that level,
       in the clearing cycle (revision 3)
     - The counter is cleared and the event is counted after the clear, so
       the counter then holds 1
   * - A write to TIMEOUT while a packet is open
     - The new value applies from the next cycle to the time already waited
   * - Writes to the top's CTRL or IDLE while a gate counts idle cycles
     - The new value applies at the next reason to open
   * - Two partitions with a descriptor ready in the same cycle
     - The window takes one a cycle, in turn. The record order stays as
       Order of records states.
   * - A copy arriving as its original leaves the window
     - The original stays as history, and the copy is dropped
   * - Two copies ready in the same cycle
     - The first accepted is logged, the second dropped. Which link is kept
       is free.
   * - A retransmission while its original waits in the window, is being
       sent or is history
     - A marker, and the original is logged unchanged. The marker follows the
       original, since its timestamp is later.
   * - A retransmission right behind its original, before the CRC reaches
       the SRAM
     - A marker, by forwarding
   * - A retransmission of a packet that was not stored (OVERFLOW, TRUNC,
       CRC_ERR)
     - Stored and logged as a normal record
   * - A send command names a bank while a later packet is still being
       written into it
     - The bank takes no further slot while another bank can take it, and
       ``drain_hold`` keeps the payload back until the last packet placed in
       the bank has written its last payload word and both its descriptor
       words. The record's descriptor words may already be out. The output
       then pauses, and no word of another packet enters the record. A packet
       whose slot was placed while the bank was under drain holds nothing
       back, and its words are written late.
   * - A send command is registered in the cycle in which a slot would be
       placed in the bank that it names
     - The bank is under drain from that cycle, so the slot goes there only
       if no bank that is not under drain can take it, and it is then
       written late
   * - A late write and a drain read of one bank would meet in one cycle
     - They never meet, because the write's own one-cycle hold withheld the
       credit of that cycle
   * - A discard of a bank that is being drained for another packet
     - Both complete. The discard lets the bank go at once, and its words
       come back as section Line banks gives
   * - A discard and the last credit of a send of the same bank in one
       cycle
     - Both records let the bank go in that cycle, and the first held word
       moves as section Line banks gives for the two together
   * - The last packet of a bank is released in the cycle in which a slot is
       placed in that bank
     - The bank keeps its tail and holds the new slot, so it is not free,
       and the next slot in the bank follows the new one
   * - A send's last credit, a discard or a read-back shortly before a slot
       is placed, or in the cycle of its placement
     - The slot is compared with the words in use in the cycle before its
       placement, so words that come back later than that (section Line
       banks) are not counted for it
   * - A descriptor read-back and a write in one bank in one cycle, a late
       write included
     - The write. The read-back takes the next cycle without a write or a
       drain read, and it waits while a descriptor word of its bank is still
       to be written late.
   * - A descriptor write and the next packet's payload write in one cycle
     - They never meet. The packet before is pushed at this packet's start
       at the latest, so its descriptor words are written before this
       packet's first payload word arrives.
   * - A descriptor read-back from a bank under drain
     - The drain reads first. The read-back takes two cycles in which no
       credit is registered, and after 16 cycles without them the partition
       raises ``drain_hold`` for two cycles (section Drains), which costs
       two output cycles
   * - A packet of more than 2,040 pixels whose record would carry payload
       ends in the cycle in which the descriptor register is read back
     - The register is taken in that cycle, so the packet becomes OVERFLOW
       and its descriptor goes to words 0 and 1 of its own bank
   * - A long-header packet cut short (TRUNC) or found to be a replay while
       the descriptor register is taken
     - The record keeps its status, and its descriptor goes to words 0 and 1
       of its own payload bank. The register is not involved.
   * - A slot would be placed in the cycle in which the head is read back
       from a full address queue
     - The entry freed by the read-back is free from the next cycle, so the
       packet gets no slot and no record, and writes no CRC
   * - A packet's end and the next packet's slot placement
     - Never in one cycle. The open bank is set aside at the end, before the
       next slot is placed.
   * - A link reset between the decoder's reading of a packet's last word
       and the write of its descriptor words
     - The packet is logged as it ended. The flush cuts only a packet whose
       end the decoder has not yet read.
   * - The window grants a partition's landing register while its region
       would close
     - Cannot happen. The gate stays open until the ``desc_ready`` pulse is
       at the partition's pins.
   * - A wake of a partition while a stamp for it is still held
     - No new stamp is taken, and the held one is used or dropped as section
       Register access and gating states
   * - A core reset during a register transfer
     - The transfer is abandoned without an ack. If ``reg_req`` is still high
       when the logic starts to run, the request is taken again as a new one.
   * - A link reset during a register transfer to its partition
     - The transfer completes normally
   * - A link reset while a packet of that link is being drained
     - The drain completes. Only the packet still arriving is cut.
   * - A ``sop`` in the cycle in which the timeout expires
     - The open packet is cut (TRUNC, or HDR_ERR before its header was
       complete), and the ``sop`` starts the next packet
   * - A wake of a partition while a register access already opened its gate
     - The timestamp is the running-clock value, since no stamp is taken
       when the gate was open in the four cycles before

Partition boundary
==================

The partition ``plf_link`` is hardened and placed four times. Its ports are
internal to ``plf_top``. Its ``core_clk`` is the gated region clock, and
its ``core_rst_n`` is the distributed core reset, which leaves reset at the
same edge as the top and the top's boundary registers. Every ``core_clk``
port other than these two is registered inside the partition and, on the
top's side, by a register beside the partition's pin row with no logic
between that register and the pin. The link ports, ``gate_wake`` and the
scan ports have no register on the top's side (Design plan, section
Boundary budgets).
Cycle counts in this chapter are counted at the partition's pins.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 60

   * - Port
     - Dir
     - Bits
     - Function
   * - ``lnk_clk``, ``lnk_rst_n``
     - in
     - 1
     - Link clock and reset
   * - ``lnk_data``, ``lnk_valid``, ``lnk_sop``, ``lnk_eop``
     - in
     - 16, 1
     - Link word, as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Region clock and reset
   * - ``time_base``
     - in
     - 48
     - Time from the top's time-base register
   * - ``desc_valid``
     - out
     - 1
     - A descriptor word is on ``desc_data``
   * - ``desc_data``
     - out
     - 64
     - Descriptor word 0 or 1, 0 while ``desc_valid`` is low
   * - ``desc_ready``
     - in
     - 1
     - One-cycle pulse that returns the descriptor credit
   * - ``drain_cmd_valid``
     - in
     - 1
     - A drain command, one cycle
   * - ``drain_cmd_discard``
     - in
     - 1
     - 1 releases the packet's space, 0 sends it
   * - ``drain_cmd_bank``, ``drain_cmd_addr``
     - in
     - 2, 9
     - Bank and first payload word, as in descriptor word 1
   * - ``drain_hold``
     - out
     - 1
     - The formatter must withhold credits (section Drains)
   * - ``drain_credit``, ``drain_credit_last``
     - in
     - 1
     - Read the next word of the oldest send, and mark it as the send's last
   * - ``drain_valid``, ``drain_first``, ``drain_last``
     - out
     - 1
     - A payload word is on ``drain_data``, and its place in the send
   * - ``drain_data``
     - out
     - 64
     - Payload word, 0 while ``drain_valid`` is low
   * - ``order_valid``, ``order_stream``, ``order_time``
     - out
     - 1, 3, 48
     - Oldest packet whose descriptor the partition has not handed over
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 16
     - Register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 16
     - Register acknowledge and read data
   * - ``gate_busy``
     - out
     - 1
     - The region has work, ``core_clk`` domain
   * - ``gate_wake``
     - out
     - 1
     - FIFO not empty or flush in progress, ``lnk_clk`` domain
   * - ``gate_stamp``, ``gate_stamp_valid``
     - in
     - 8, 1
     - Bits 7 to 0 of the wake time, held until taken
   * - ``gate_stamp_taken``
     - out
     - 1
     - The decoder has taken the stamp
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Chains 0 to 2 on ``core_clk``, chain 3 on ``lnk_clk``

While their valid signal is low, ``desc_data``, ``drain_data``,
``drain_first``, ``drain_last`` and ``cfg_rdata`` are 0, ``order_stream``
and ``order_time`` keep their last
values (0 after a core reset), and the partition ignores ``drain_cmd_discard``,
``drain_cmd_bank``, ``drain_cmd_addr`` and ``gate_stamp``, which the top
drives to 0.

Descriptor words
----------------

A descriptor crosses the boundary as two 64-bit words. The partition stores
the same two words in the line bank, ahead of the packet's payload.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Word
     - Bits
     - Content
   * - 0
     - [63:48]
     - Sequence number
   * -
     - [47:0]
     - Timestamp
   * - 1
     - [63:61]
     - Stream ID
   * -
     - [60:49]
     - Length L in pixels, as in the header
   * -
     - [48:43]
     - Status bits 5 to 0
   * -
     - [42:41]
     - Bank of the payload
   * -
     - [40:32]
     - First payload word in that bank
   * -
     - [31:0]
     - CRC-32 as received, 0 for HDR_ERR and TRUNC

Bank and first word are 0 in a record without payload, which the top
recognizes by its status and length.

Descriptors and order
---------------------

A descriptor moves as word 0 and word 1 on ``desc_data`` in two consecutive
cycles with ``desc_valid`` high. Descriptors leave a partition in the order
of their packets. The partition holds one credit after a core reset, spends
it on word 0 of a descriptor, and holds it again from the cycle after a
``desc_ready`` pulse, so word 0 of the next descriptor appears 2 cycles after
the pulse at the earliest. It starts a descriptor only while it holds the
credit. The top sends one ``desc_ready`` pulse for each descriptor, once the
window has taken that descriptor from the top's landing register, so the
landing register never receives a descriptor while it is full. With word 0
on ``desc_data`` in cycle c, the landing register is full from c + 2 (the
cycle in which the top's boundary register holds word 1), and the earliest
``desc_ready`` pulse is at the pins in c + 4. The partition's gate stays
open from the cycle after word 0 until its ``desc_ready`` pulse is at its
pins, so the pulse always meets a running region, which an assertion
checks.

``order_valid`` is high while the partition holds a packet whose word 1 has
not yet been on ``desc_data``: open, ended, in the address queue or in the
head register. ``order_stream`` and ``order_time`` then describe the oldest
of them, except while that packet's descriptor is being read back from its
bank, when they keep the values of the packet before it. ``order_time`` is
never later than the oldest such packet's final timestamp. In the cycle in
which word 1 of a descriptor is on ``desc_data``, ``order_`` already shows
the next packet, or ``order_valid`` is low. A packet cut by the timeout or a
flush is queued as a descriptor-only record (TRUNC, or HDR_ERR before its
header was complete) like any other, and ``order_`` keeps showing it until
then. A packet that gets no record (section Packets held in a partition)
leaves ``order_`` when that is decided.

The top registers ``desc_`` and ``order_`` once each beside the pins, so the
window sees a descriptor's landing register filled in the same cycle in
which the registered ``order_`` stops showing that packet. An entry of the
window may leave when, for every other link L, the registered
``order_valid`` of L is low or (``order_time``, L) is later than the entry's
(timestamp, link), whatever ``order_stream`` of L shows, and the same holds
for the (timestamp, L) of a descriptor of L in the top's landing register or
the window's arrival register.
``order_`` names only the oldest packet of a link, so it cannot tell whether
a younger packet of the entry's stream waits behind it. Of the entries that
may leave, the oldest by (timestamp, link) leaves first, and of two entries
of one link with equal timestamps the one from the earlier packet.

The window reserves one slot for each link that has no waiting entry. A
link may move a descriptor from its landing register into the window when
the slots not held by waiting entries outnumber the other links that have
no waiting entry. The window takes one descriptor a cycle, turning round the
links whose landing register is full and that may move one.

Line banks
----------

A partition stores descriptors and payload in max(2, STREAMS) banks of 512
words, four at STREAMS = 4. Video and control packets share them, and one
packet is written at a time. Every record, except a packet of more than 510
payload words, takes a slot of S = 2 + W contiguous words in one bank: its two descriptor words, then its W payload
words. W is ceil(L/4) for a packet with a good header and 0 for a header
error. The slot is placed when the header is checked (word 3), or at the
packet's end if it ends before that, and it reserves the packet's entry in
the address queue of 64 entries in the same cycle. A packet that later
becomes a marker or TRUNC keeps its slot, payload words unused.

Each bank is used as a ring. A slot is placed at the bank's tail and runs
upwards from it, from word 511 on to word 0, and the tail then moves to the
word after the slot. The words from the oldest slot that still holds them
(see below) up to the tail are in use. A bank is free while it holds no
packet, and its tail and its words in use are then 0. A bank whose last
packet lets it go in the cycle in which a slot is placed in it keeps its
tail and holds the new slot, so it is not free. A bank is under drain from
the cycle in which a send command that names it is registered at the
partition's input to the cycle in which the last credit of the last such
send is registered. A bank can take a slot of S words if it holds fewer
than 63 packets and its words in use plus S are at most 512, counting the
words in use as they stand in the cycle before the slot is placed. A slot is
placed, and its bank becomes the open bank, in the first of these that can
take it:

#. the open bank, if it is not under drain,
#. the lowest-numbered free bank,
#. the lowest-numbered other bank that is not under drain, which is then a
   set-aside bank,
#. the open bank, if it is under drain,
#. the lowest-numbered bank under drain.

A slot placed in a bank under drain is written late. Each of its payload and
descriptor words, and every word that follows while late words are still
waiting, is written 5 cycles after it would be otherwise. For each such
word whose bank is under drain when the word arrives, ``drain_hold`` is high
for one cycle, 4 cycles before the write, so that no credit reads the bank
in the cycle of the write (section Drains). A slot in a bank that is not
under drain is written at once.

In the cycle in which the decoder decides a packet's end (its ``eop`` word,
the next ``sop``, the timeout or a flush), the open bank is set aside if
another bank is free. A packet that ends before its header has its slot
placed first and its bank then set aside, in that cycle. Any other slot is
placed at least one cycle after the end of the packet before it, so a
set-aside always comes before the next packet's placement. The window's
acceptance of a descriptor puts no bank under drain.

A packet of more than 510 payload words (more than 2,040 pixels) cannot
share a bank with its descriptor. It takes the lowest-numbered free bank for
its payload alone, from word 0, which does not change the open bank. If its
record carries payload, its descriptor goes into the partition's descriptor
register at its end. If its record carries none (TRUNC, REPLAY, or OVERFLOW
from the register below), its descriptor is written to words 0 and 1 of its
own payload bank as a slot of 2 words. From the cycle in which the first of
them is written, the bank's tail is word 2, so the bank holds only that
slot and takes further slots behind it. If the register still holds a
descriptor that has not been read back when a packet whose record would
carry payload ends, that packet gives up its payload, is logged as OVERFLOW
(keeping CRC_ERR and SEQ_GAP), and its descriptor goes to words 0 and 1 of
its own bank.

A packet that finds no place for its slot (or no free bank, with more than
510 payload words) is logged as OVERFLOW and takes a slot of 2 words by the
same rule. A slot keeps the size with which it was placed: if such a packet
is then cut short or found to be a replay, its record says TRUNC or REPLAY
alone (section Status), and its slot is still 2 words. If no bank can take that either, or if all 64 entries of the
address queue are taken or reserved when the slot would be placed, it gets
no slot and no record (section Packets held in a partition). Such a packet,
of any length, holds no bank and no entry and releases nothing.

The descriptor words are written at most 6 cycles after the packet's end
(11 when they are written late), and the place of the descriptor is then written into the packet's reserved
entry. The partition reads the entries back in packet order, and the
read-back of the head entry waits until its place is written. An entry is
free from the cycle after its descriptor has been read into the head
register.

A packet holds its bank until its record no longer needs the bank:

* a record without payload (marker, HDR_ERR, TRUNC, OVERFLOW, or no
  pixels) until its descriptor has been read back,
* a record with payload until its last credit, or its discard, is
  registered at the partition's input,
* the payload bank of a packet of more than 510 payload words until then
  as well, or until its descriptor has been read back from it if its
  record carries no payload, and the descriptor register until the
  descriptor has been read back.

A bank is free from the cycle after its last packet lets it go, unless it
takes a slot in the cycle in which its last packet lets it go.

A record with payload is held by its bank from the read-back of its
descriptor until its last credit or its discard is registered. A last credit
and a discard of the same bank in one cycle let two records go. The words
in use of a bank run from its first held word up to the tail, and the first
held word moves forward in three ways:

* When the last credit of a send is registered, to the word after the
  send's last word, from the next cycle. The partition's sends name its
  records in the order in which they were handed over and end in that order
  (section Drains), so an older record that is not yet sent can only be
  discarded, and its words are never read again.
* When a read-back, a last credit, a discard or the shrinking of a long
  packet's slot to 2 words leaves the bank without a held record, to the
  first word of its oldest slot not yet read back, because every older slot
  has let the bank go. The move counts from the second cycle after a last
  credit, a discard or the shrinking, and from the third after a read-back.
* When a last credit or a discard, or both in one cycle, leave exactly one
  held record in the bank, and that record is younger than those let go, to
  that record's first word, from the second cycle after.

The words of a marker, of any other record without payload and of a
discarded copy therefore come back once no older slot of their bank is in
use and at most one younger record of the bank is held. While two or more
younger records are held, they come back at the latest when the next send of
the bank that follows them ends, or when the bank holds no record.

Drains
------

A drain command is valid for one cycle. A discard lets the packet's bank
go at once, and its words come back as section Line banks gives. A send is queued in order, and the partition holds up to 4.
The formatter counts the sends that it has commanded and whose last credit
it has not yet sent, and never lets that count exceed 4 for a partition.

Each ``drain_credit`` reads the next word of the oldest send, from
``drain_cmd_addr`` of ``drain_cmd_bank`` upwards. That word appears on
``drain_data`` with ``drain_valid`` exactly 4 cycles after the credit is
registered at the partition's input. ``drain_credit_last`` marks the send's
last credit, and the send then ends.

The formatter keeps these rules, counted at the partition's pins:

* no credit arrives in a cycle unless ``drain_hold`` was low 3 cycles before,
* the first credit of a send arrives at least 5 cycles after its command,
* the credits of two partitions that share a pair bus never interleave,
* the sends of a partition name its records in the order in which their
  descriptors were handed over (a discard may come at any time),
* a partition's next command may arrive in the cycle of the last credit of
  the record before.

``drain_hold`` is high in three cases:

* A send command names the bank into which a later packet is still being
  written, and that packet's slot was not placed while the bank was under
  drain (section Line banks). ``drain_hold`` is then high from the cycle
  after the command is registered to the cycle in which the second
  descriptor word of the last packet placed in that bank is written. When
  two later packets lie in the bank, the hold therefore waits for the
  younger one.
* A word is written late into a bank under drain (section Line banks).
  ``drain_hold`` is then high for one cycle, 4 cycles before the write, and
  the credit that would be registered in the cycle of the write is withheld.
* The head descriptor waits in a bank under drain and has not found two
  cycles without a credit within 16 cycles. ``drain_hold`` is then high for
  exactly two cycles, and the partition reads the descriptor in the cycles 4
  and 5 after the first of them, which carry no credit. A late write into
  the same bank takes such a cycle first, and the read-back then waits for
  the bank's next cycle without a write or a credit. Each forced read-back
  costs the output two cycles.

``drain_hold`` is high while any case holds. While a write hold is high,
no credit arrives and the read-back takes the free cycles without a forced
hold, so a forced hold starts only while no write hold is high. The
one-cycle hold of a late write is no write hold. A forced
hold that a write hold overlaps still lasts exactly two cycles for its own
count, and its read-back still uses cycles 4 and 5 after its first cycle.

Register access and gating
--------------------------

A ``cfg_req`` pulse of one cycle carries ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. ``cfg_ack`` pulses once, 1 to 4 cycles later, with
``cfg_rdata`` valid in that cycle and 0 otherwise. No request follows before
the ack. ``cfg_wdata`` carries bits 15 to 0 of ``reg_wdata``, and the top
returns ``cfg_rdata`` on ``reg_rdata`` with bits 31 to 16 at 0. Every
partition register fits in 16 bits.

``gate_wake`` is a register on ``lnk_clk``, and the top synchronizes it in two
stages. Each FIFO word carries a tag that is set when the word was written
into an empty FIFO, so one tagged word follows each rise of ``gate_wake``.
When a synchronized wake flag rises and the region's clock was stopped in any
of the four cycles before, the top captures bits 7 to 0 of the ``time_base`` value sampled at that
edge in ``gate_stamp`` and raises ``gate_stamp_valid`` until
``gate_stamp_taken``. No capture is made while ``gate_stamp_valid`` is high.
The decoder extends the stamp with its own time, as the Design plan states
in section Regional gates, and uses it for the next tagged start word and
every other start word that became visible at the same edge. It sees the
tagged word within 4 cycles of reading it, and uses its own time otherwise.
The partition drops a stamp that no tagged start word has used 16 cycles
after ``gate_stamp_valid`` was registered at its input, or that is valid
while its core side answers a flush, and raises ``gate_stamp_taken`` for it
as for a used one. After ``gate_stamp_taken`` it ignores
``gate_stamp_valid`` until it has seen it low.
