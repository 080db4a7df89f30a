==============
Model checking
==============

Two rules of SANICLE-PLF decide whether a packet is logged once and in
order: the merge window's copy and order rules between the partitions and
the top, and the replay filter's read, compare and write of its CRC table.
Both are checked with Murphi models before ``merge_window`` and
``replay_filter`` are written. The message model (``model/messages.m``)
follows every message between two partitions and the window. The filter
model (``model/filter.m``) follows the filter pipeline cycle by cycle with
its SRAM, valid bits and pending write. Each model is checked at the
smallest size at which requests collide.

Each model holds the rule set of the plan and, behind a ``VARIANT``
constant, the rules that review or the models rejected. The plan's rules
must pass, and every rejected rule must fail with its counterexample, so
that you can see that the checks still catch the fault. The rules that the
models settled are stated in the Interface chapter (sections Replays and
copies, Order of records, Descriptors and order), and the RTL follows them.

Running the models
==================

Run ``make model``. It calls ``model/run.sh``, which writes a copy of each
model with its constants set, generates the checker with ``rumur`` (Debian
package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with 2
threads. Builds and logs go to ``build/model/``, one ``NAME.log`` for each
run. The script prints each run as it goes and a table at the end, and it
fails when a plan run finds an error or leaves a ``cover`` unhit, when a
rejected rule passes or fails with another message, and when ``rumur`` is
missing. ``make model`` is not part of CI.

The whole script took 8 min 25 s on the project machine, most of it in the C
compiler. No single checker runs longer than 101 s. The plan runs gave
these figures:

.. list-table:: Plan runs
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Size
     - States
     - Time
   * - ``messages``
     - 2 links, 2 streams, 2 contents a stream, window of 3, 2 banks of 3
       units, address queue of 2, 1 send a partition, 3 packets, up to 2
       of them long, at most one with a CRC error or a stop
     - 1,424,603
     - 27 s
   * - ``messages_deep``
     - as ``messages`` with 4 packets, no long packet and no error
     - 1,110,983
     - 22 s
   * - ``filter``
     - 2 addresses, 2 CRC values, 6 packets, queue push 1 to 5 cycles
       after the compare
     - 37,118
     - 4 s
   * - ``filter_wide``
     - 3 addresses, 3 CRC values, 4 packets
     - 113,164
     - 36 s

The checker searches breadth first and stops at the first error, so most
rejected rules fail within seconds. A trace is in its log as a list of the
rules fired, each with the state variables that changed.

Message model
=============

What it covers
--------------

Each link starts packets of either stream, stamps them with the current
time, and ends them good, with a CRC error, or not at all. A link that stops
in mid-packet is cut by the open-packet timeout, which gives a TRUNC
descriptor. At its header a packet takes a slot in a line bank by the rule
of the Interface chapter, section Line banks (open bank, lowest free bank,
lowest other bank), or a free bank for a long payload alone. A packet that
finds no room for a slot with payload takes a descriptor-only slot as
OVERFLOW, and one that finds no room at all, or ends while the address
queue is full, gets no record and releases its space. The partition's
replay filter is kept as a table of the last CRC logged in full for each
stream and sequence, written only when the descriptor is queued.

A bank is modelled as 3 units, one for a descriptor and one for a payload,
with its packet count, fill and closed flag. Each unit records which packet
owns it. The address queue holds the place of each waiting descriptor (bank
and first unit, or the descriptor register). The partition reads the oldest
back into the head register, releases the slot of a descriptor-only record
there, and hands the descriptor over when it holds the credit. The landing
register, the window's grant and the ``desc_ready`` credit follow. ``order_``
is a register driven as the Interface chapter states it: the head register,
else its kept value while the queue is not empty, else the open packet. It
moves in the step that fills the landing register.

The window is the one of the Interface chapter, section Descriptors and
order, including the landing registers in the rule for leaving. A record
with payload is sent as a send command that names bank and first payload
unit. The formatter holds up to two such records, credits only the oldest,
issues no command that would give a partition more than its sends, and
sends no credit while ``drain_hold`` shows that the open packet writes the
named bank. A send closes its bank. The last credit and a discard release
the slot.

The checks are:

* every release finds its words still owned by the packet (space released
  exactly once), and no read-back, command or credit reads released space
  or space of another packet,
* each record's descriptor comes from its own slot and its payload from the
  place its descriptor names,
* records of a stream leave in (timestamp, link) order, so no older record
  of its stream may be open, queued, in a head or landing register or
  waiting when an entry is sent,
* a descriptor is dropped as a copy only when a good record of the same
  packet from another link is in the window, and a marker is sent only
  while its packet's full record is logged or waiting,
* a descriptor never reaches a full landing register, ``desc_ready`` never
  reaches a partition that holds its credit, and a command or credit never
  arrives that the partition cannot take,
* no state is stuck (``--deadlock-detection stuck``), and when nothing is
  in flight, every bank, the descriptor register and the send queue are
  free.

``cover`` statements prove that the plan runs reach a full window, an entry
held back only by a landing register, a bank shared by two packets, a slot
in a set-aside bank, a long payload in a bank of its own, a long packet's
descriptor in its own bank, a read-back from a bank under drain, a send to
the bank being written and the drain it holds, a command issued while
another record drains, copies dropped against waiting and history entries,
reuse of a history slot (``messages_deep``), a marker sent while its
original waits, a full address queue, and a timeout.

Size and what it leaves out
---------------------------

Sequence number and CRC are folded into one content value with two values a
stream. Time advances only after a packet has been stamped with the current
value, and all live times, the kept ``order_time`` included, are shifted so
that the oldest is 0. A run at 4 packets with long packets and errors had
explored 35 million states after 5 minutes without finishing, and 5 packets
without them 30 million, so the model was cut down to the two plan runs
above. Neither reaches a copy that arrives after its original's history
slot was reused, which the earlier model with 5 packets showed (Findings).

The model leaves out:

* cycle timing: the 4-cycle drain latency, the 5 cycles from command to
  first credit, the credits withheld 3 cycles after ``drain_hold``, the two
  free cycles of a forced read-back and the port conflicts of the bank.
  A credit is taken only after its command is registered, and a read-back
  may take any step,
* words within a slot, the 63-packet limit of a bank, and payload lengths,
  since a payload is one unit and a long payload fills its bank,
* the pair buses, the output buffer and the two-word descriptors as
  separate words, since the hand-over is one step,
* gating, so a ``desc_ready`` pulse is never lost to a stopped region,
* header errors, control packets, sequence gaps and resets,
* the window's arrival register, which is taken as part of the grant.

Decisions
---------

The plan leaves these rules open, and the model fixes them:

* Equal timestamps on two links are ordered by link number, both when the
  window decides whether an entry may leave and when it picks the oldest.
* The rule for leaving uses ``order_time`` of every other link whatever its
  ``order_stream``, and the time in every other full landing register.
* A link may place a descriptor when the slots not held by waiting entries
  outnumber the links other than itself that have no waiting entry.
* A new entry takes a free slot first, or else the history entry sent
  first. An entry that can never be a copy candidate frees its slot when it
  is sent. Only two good records are compared as copies.
* Whether a packet gets a record and whether its CRC is written are decided
  together, so the CRC of a packet without a record is never written.
* A long packet whose record carries no payload keeps its descriptor in
  words 0 and 1 of its own bank, and keeps the bank until the read-back
  (see the finding below). Only a record with payload uses the descriptor
  register. A long packet that ends while the register is taken becomes
  OVERFLOW in the same way.
* A packet ends at least one time step after it starts, so an open packet
  is always on ``order_`` before a packet stamped later on another link can
  be handed over.

Findings
--------

Each trace below is the shortest one, with t the time step of a packet's
timestamp. The checker searches for it with one thread, so it is the same in
every run. The deadlocks lie deep in the state space and are searched with
2 threads, so their traces can differ in detail from run to run.

Long bank released at the packet's end (``long_overflow_released``)
   Link 0 starts a packet of more than 510 payload words, which takes bank 0
   alone, and the timeout cuts it as TRUNC. The Line banks section released
   the payload bank at the end of a packet whose record carries no payload,
   but the descriptor has to be in that bank, so the read-back reads
   released space. Rule changed: the bank is held until the read-back, and
   only a record with payload uses the descriptor register.

``order_`` moved at word 0 (``order_at_word_0``)
   Links 0 and 1 end packets of one stream with equal timestamps. If
   ``order_`` of link 0 moved on at word 0 while the landing register shows
   the descriptor only after word 1, link 1's record is sent first. The
   plan's rule (``order_`` moves at word 1) passes.

Landing register not counted (``landing_not_counted``)
   Link 0's descriptor waits in its landing register and ``order_`` of link
   0 has moved on. A window that ignores the landing register sends link
   1's later record of the same stream first.

DR-03, marker dropped as a copy (``dr03_marker_copy``)
   Link 0 sends packet A at t0 and again at t1, and the second one becomes
   a marker. With the copy rule on any link and any record, the window
   drops the marker against A. The plan's rule (another link, good records
   only) passes.

DR-05, order by packets in progress only (``dr05_order_in_progress``)
   Link 0's packet P and link 1's Q of one stream, both stamped t0, have
   ended. P waits in link 0's address queue while Q is sent, because
   ``order_`` of link 0 shows no packet in progress.

DR-05, no reserved slot (``dr05_no_reserved_slot``)
   A packet of one link waits while the other link fills the window of 3
   with entries stamped later. None may leave, and the older packet finds
   no slot. The checker reports a deadlock.

DR-05, age by arrival (``dr05_age_by_arrival``)
   Link 0's P and link 1's Q of one stream, both stamped t0, wait in the
   window. Q was accepted first, so an arrival-order age sends it ahead of
   P.

``order_`` filtered by stream (``order_by_stream``)
   A rule that skips links whose ``order_stream`` differs lets a record
   leave ahead of a younger packet of its stream that waits behind another
   stream's packet on ``order_``.

CRC_ERR record as a copy (``crc_error_as_copy``)
   Comparing CRC_ERR records drops a good A against a corrupted A from
   another link. Rule changed: only good records are compared.

Stopped link without timeout (``stopped_link_no_timeout``)
   One link stops in mid-packet with TIMEOUT set to 0, and the other link's
   entries wait for it until nothing moves. A TIMEOUT of 0 therefore stops
   the logging of every stream when one link stops in mid-packet.

Three findings of the earlier model, which kept descriptors in a flip-flop
queue, are not repeated by this one. Discard by lane (DR-04) has no
counterpart, because every command names bank and first word. The timeout
that released ``order_`` has none either, because ``order_`` now follows the
address queue, which holds a TRUNC descriptor like any other. The late copy
(a copy that arrives after its original's history slot was reused, logged
twice as the Interface chapter allows) needs 5 packets, beyond the present
size. The window rule that it rests on is unchanged.

Two rules that review questioned are decided here without a model run. The
loss for a full address queue is decided in the step that writes the CRC,
so a CRC is never stored for a packet without a record, and the
``desc_ready`` pulse is never lost, which requires the region to stay
ungated while its landing register is full.

Filter model
============

What it covers
--------------

The model follows one partition's decoder outputs and replay filter at every
core cycle. A packet is read at most one word a cycle: four header words, no
payload and two CRC words, the shortest packet, with any number of idle
cycles between words. A longer payload is the same to the filter as idle
cycles. The decoder's ``dec_start`` follows the fourth header word by one
cycle and ``dec_end`` follows the last CRC word by one cycle. A packet can
have a bad header, a CRC error, or be cut by a timeout or by a new start
word after its header.

.. list-table:: Filter pipeline as modelled
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Action
   * - ``dec_start`` (s)
     - SRAM read at {stream, sequence[5:0]}, unless the header is bad. The
       forward register takes the pending write if it has the same address.
   * - s + 1
     - Macro output.
   * - s + 2
     - Read data in the flip-flop beside the macro.
   * - ``dec_end`` (e, at least s + 2 for a good packet)
     - Compare. The packet is a replay when it is good, its valid bit is set
       and the forward register, if set, or else the read data equals its
       CRC.
   * - e + 1 to e + 5
     - Queue push in the lane. When the packet is good, not a replay and
       stored whole, the write request sets the valid bit, updates the
       forward register of a read of the same address in flight (from its
       read cycle to the cycle before its compare), and enters the pending
       write register.
   * - following cycles
     - The pending write goes to the SRAM in the first cycle in which no
       read uses the port.

The SRAM starts with arbitrary contents and all valid bits clear. The model
compares every packet's verdict at its queue push with a sequential model,
which processes packets one at a time and stores the CRC of the last packet
at each address that was logged in full. It checks that:

* a packet is a marker exactly when it is good and the last packet logged in
  full at its address had the same CRC,
* the valid bits equal the sequential model's, and the SRAM or the pending
  write holds its CRC at every address,
* a second write never arrives while one is pending.

``cover`` statements prove that the plan run reaches a pending write held by
a read, a pending write forwarded to a read, a request in the cycle of the
read and between read and compare, and replays found both through the
forward register and in the SRAM.

What it leaves out
------------------

The model holds one link. It leaves out core reset, which clears the valid
bits and the pipeline together, control packets, the lane's bank writes, and
the 64-bit CRC compare itself, which it takes as equality of two small
values. Two addresses stand for the 256, so aliasing of sequence numbers 64
apart is the same as a retransmission at one address.

Decisions
---------

* The read has priority over the write at the single SRAM port, because the
  compare of a shortest packet needs the read data two cycles after
  ``dec_start``. The write request is registered as the pending write and
  goes to the SRAM in the next cycle without a read.
* Forwarding uses one forward register for the packet whose read is in
  flight. It is loaded from the pending write at the read, and from every
  write request to the same address from the read cycle to the cycle before
  the compare.
* The valid bit is set at the write request, not at the SRAM write.
* The lane pushes a packet's descriptor, and so requests its write, at most
  5 cycles after ``dec_end``. The next good packet's compare can come 6
  cycles after the previous ``dec_end``.
* A packet that is a replay is a marker even when it had no bank (OVERFLOW),
  since the filter's verdict does not depend on the bank.

Findings
--------

In every trace two shortest packets of the same stream, sequence and CRC
follow back to back. Their words are read in cycles 1 to 6 and 7 to 12, the
first packet is compared in cycle 7, and the second is read in cycle 11 and
compared in cycle 13.

Pending write not forwarded (``pending_not_forwarded``)
   The first packet is pushed in cycle 10, so its write is pending in
   cycle 11, when the second packet's read takes the port. The read returns
   the old word, and without forwarding from the pending write the
   retransmission is logged in full.

Request between read and compare not forwarded (``request_after_read``)
   The first packet is pushed 5 cycles after its compare, in cycle 12,
   between the second packet's read and compare. The SRAM data read in
   cycle 11 is stale.

Request in the cycle of the read not forwarded (``request_at_read``)
   The first packet is pushed in cycle 11. The forward register loaded from
   the pending write at the read misses this request, so the request in
   the read cycle itself must also load it.

Write after OVERFLOW (``overflow_written``)
   The first packet is not stored whole. If its CRC is written anyway, the
   second packet becomes a marker although no copy of it was logged in
   full, and the packet is lost.

Queue push too late (``late_queue_push``, push up to 6 cycles)
   The first packet is pushed in cycle 13, the cycle of the second packet's
   compare, which cannot see it. A lane that pushes more than 5 cycles after
   ``dec_end`` needs another bypass or a stall, and the plan has neither.

Bench tests
===========

Each counterexample is repeated by a testbench case, named here within the
testbench runs of the Design plan, section Verification and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Counterexample
     - Run
     - Case
   * - ``dr03_marker_copy``
     - ``replays``
     - Retransmission while the original waits in the window
   * - ``dr05_order_in_progress``
     - ``window_full``
     - Long line on one link still queued while a younger short line of its
       stream ends on another
   * - ``dr05_no_reserved_slot``
     - ``window_full``
     - Recorder stall with short lines of one stream on one link filling
       the window behind an older queued packet on another
   * - ``dr05_age_by_arrival``
     - ``window_full``
     - Younger descriptor accepted before an older one of the same stream
   * - ``order_by_stream``
     - ``window_full``
     - Queued packet of another stream ahead of an open packet of the
       entry's stream, with equal timestamps on two links
   * - ``crc_error_as_copy``
     - ``replays``
     - Copy with a CRC error accepted before the good copy
   * - ``late_copy``
     - ``replays``
     - Copy arriving after its original's history slot was reused, logged
       twice
   * - ``long_overflow_released``
     - ``short``
     - Two headers with L = 2,048, each cut by a ``sop`` on word 4 while
       ``desc_ready`` is withheld, then short packets that reuse the banks
   * - ``order_at_word_0``
     - ``window_full``
     - Two links end packets of one stream with equal timestamps just after
       link 0's credit returns
   * - ``landing_not_counted``
     - ``window_full``
     - Descriptor held in its landing register by a full window, then a
       younger record of its stream on another link
   * - ``stopped_link_no_timeout``
     - ``window_full``
     - Link that stops in mid-packet with TIMEOUT 0, then with the default
   * - ``pending_not_forwarded``
     - ``replays``
     - Retransmission back to back with its original, queued 3 cycles after
       ``dec_end``
   * - ``request_after_read``
     - ``replays``
     - Retransmission back to back with its original, queued 5 cycles after
       ``dec_end``
   * - ``request_at_read``
     - ``replays``
     - Retransmission back to back with its original, queued 4 cycles after
       ``dec_end``
   * - ``overflow_written``
     - ``replays``
     - Retransmission after the original was cut short by OVERFLOW
   * - ``late_queue_push``
     - ``replays``
     - Assertion in ``replay_filter`` that the queue push follows
       ``dec_end`` within 5 cycles
