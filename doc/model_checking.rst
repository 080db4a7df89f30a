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
package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with 4
threads. Builds and logs go to ``build/model/``, one ``NAME.log`` for each
run. The script prints each run as it goes and a table at the end, and it
fails when a plan run finds an error or leaves a ``cover`` unhit, when a
rejected rule passes or fails with another message, and when ``rumur`` is
missing. ``make model`` is not part of CI.

The whole script took 5 min 53 s on the project machine, of which the
checkers' own time is below. Most of the rest is the C compiler. The plan
runs gave these figures:

.. list-table:: Plan runs
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Size
     - States
     - Time
   * - ``messages``
     - 2 links, 2 streams, 2 contents a stream, window of 3, 2 banks and a
       descriptor queue of 3 a link, 5 packets, at most one of them with a
       CRC error or a stop
     - 21,029,272
     - 174 s
   * - ``filter``
     - 2 addresses, 2 CRC values, 6 packets, queue push 1 to 5 cycles
       after the compare
     - 37,118
     - 2 s
   * - ``filter_wide``
     - 3 addresses, 3 CRC values, 4 packets
     - 113,164
     - 17 s

The checker searches breadth first and stops at the first error, so most
rejected rules fail within a second. A trace is in its log as a
list of the rules fired, each with the state variables that changed.

Message model
=============

What it covers
--------------

Each link starts packets of either stream, stamps them with the current
time, and ends them good, with a CRC error, or not at all. A link that stops
in mid-packet is cut by the open-packet timeout, which gives a TRUNC
descriptor. A packet takes a free bank at its start word or becomes
OVERFLOW. A packet with payload that ends when only the last queue entry is
free gives up its payload as OVERFLOW, and a packet that ends while the
queue is full is lost and counted. The partition's replay filter is kept as
a table of the last CRC logged in full for each stream and sequence, so
that a retransmission on the same link becomes a marker, with or without a
bank. ``order_`` is computed from the partition's state exactly as the
Interface chapter states it.

The window accepts one descriptor at a step from any link. It drops a copy
and sends a discard to its partition, or else it places the descriptor in a
free slot or in the slot of the oldest history entry, keeping one slot for
each link that has no waiting entry. The recorder takes the oldest entry
that may leave at any step, or stalls. A send command or discard is a
message to the partition, which must find the named bank holding a queued
line of the named packet. Anything else is an error.

The checks are:

* records of a stream leave in (timestamp, link) order, so no older record
  of its stream may be open, queued or waiting when an entry is sent,
* a descriptor is dropped as a copy only when a good record of the same
  packet from another link is in the window,
* every discard and send finds its own line in the named bank,
* a marker is sent only while its packet's full record is logged or
  waiting,
* no state is stuck: from every state some step is possible, or nothing is
  left in flight (``--deadlock-detection stuck``),
* when nothing is in flight, every bank is free.

``cover`` statements prove that the plan run reaches a full window of
waiting entries, an entry held back by another link, copies dropped against
waiting and history entries, reuse of a history slot, a marker sent while
its original waits, OVERFLOW at a start word and at a nearly full queue, a
full descriptor queue, a timeout, and a late copy logged again.

Size and what it leaves out
---------------------------

Sequence number and CRC are folded into one content value with two values a
stream. A link never carries two contents under one stream and sequence, so
the filter table is never overwritten. Overwriting an entry is the filter
model's subject. Time advances only after a packet has been stamped with the
current value, and all live times are shifted so that the oldest is 0.
History entries keep no time, only their send order. At 5 packets a run
takes about 3 minutes. At 6 packets it had explored 44.4 million states
after 5 minutes without finishing, so the run was cut down to 5. A window of
4 at 5 packets also passes (22,317,369 states, 223 s, with ``WINDOW`` set to
4), but 5 packets then cannot push an original out of the history, so the
late copy below is not reached. The plan run keeps the window of 3, which
reaches every ``cover``.

The model leaves out:

* the sharing of a bank by several short packets and ``drain_hold``, since
  each packet takes a bank of its own, which the descriptor names,
* credits, drain data and the output buffer, since a send command stands for
  the whole drain,
* header errors, which behave as TRUNC records at this level,
* control packets, sequence gaps and resets,
* the correction of a timestamp by the wake stamp, since ``order_time`` is
  taken as the final timestamp,
* register stages between partition and window. The model accepts a
  descriptor and updates ``order_`` in one step (see the finding on
  descriptors in flight).

Decisions
---------

The plan leaves these rules open, and the model fixes them:

* Equal timestamps on two links are ordered by link number, both when the
  window decides whether an entry may leave and when it picks the oldest.
* The rule for leaving uses ``order_time`` of every other link whatever its
  ``order_stream``. ``order_`` shows only the oldest unaccepted packet, so
  it cannot tell whether a younger packet of the entry's stream still waits
  behind it.
* A link may place a descriptor when the slots not held by waiting entries
  outnumber the links other than itself that have no waiting entry.
* A new entry takes a free slot first, or else the history entry sent
  first. An entry that can never be a copy candidate (descriptor-only or
  CRC_ERR) frees its slot when it is sent, which keeps more history for
  good records.
* Only two good records are compared as copies. A record with CRC_ERR is
  neither dropped as a copy nor a reason to drop one.
* The open-packet timeout ends the packet as a TRUNC descriptor in the
  queue, and ``order_`` keeps showing it until the window accepts it.
* A packet ends at least one time step after it starts, so that a packet
  that is open is always visible on ``order_`` before any packet stamped
  later on another link can be accepted. In the RTL this means that
  ``order_valid`` must reach the window no later than the shortest time in
  which a packet stamped after it (six words and the decoder, filter and
  queue stages) can place its descriptor. The model does not count cycles,
  so this margin is left to the ``gating`` and ``window_full`` runs.

Findings
--------

Each trace below is the shortest one, with t the time step of a packet's
timestamp. The checker searches for it with one thread, so it is the same in
every run. The two deadlocks and the late copy lie deep in the state space
and are searched with 4 threads, so their traces can differ in detail from
run to run.

DR-03, marker dropped as a copy (``dr03_marker_copy``)
   Link 0 sends packet A at t0 and again at t1, and the second one becomes
   a marker. With the copy rule on any link and any record, the window
   drops the marker against A, which still waits, and a discard by lane
   would take A's line. The plan's rule (another link, good records only)
   passes.

DR-04, discard by lane (``dr04_discard_by_lane``)
   Link 0 sends A with a CRC error at t0 and A again, good, at t1. Link 1
   sends A at t1. The window takes link 0's CRC_ERR record, link 1's A, and
   then link 0's good A, which is a copy. The discard by lane frees link 0's
   oldest line of the stream, which belongs to the CRC_ERR record. Naming
   the bank fixes it.

DR-05, order by packets in progress only (``dr05_order_in_progress``)
   Link 0's packet P and link 1's Q of one stream, both stamped t0, have
   ended. P waits in link 0's queue while Q is accepted and sent, because
   ``order_`` of link 0 shows no packet in progress. P, older by link
   number, leaves after Q.

DR-05, no reserved slot (``dr05_no_reserved_slot``)
   A packet of one link waits in its queue while the other link places
   three entries stamped later and fills the window of 3. None may leave
   while the older packet is unaccepted, and it finds no slot. The checker
   reports a deadlock.

DR-05, age by arrival (``dr05_age_by_arrival``)
   Link 0's P and link 1's Q of one stream, both stamped t0, wait in the
   window. Q was accepted first, so an arrival-order age matrix sends it
   ahead of P, which is older by link number.

Timeout releasing ``order_`` (``timeout_releases_order``)
   Link 0's P and link 1's Q of one stream start at t0. Q ends and P stops
   in mid-packet. The timeout cuts P, and if ``order_`` drops P at that
   moment, Q leaves while P's TRUNC descriptor, older by link number, still
   waits in link 0's queue. Rule changed: ``order_`` holds the TRUNC
   descriptor until its handshake.

``order_`` filtered by stream (``order_by_stream``)
   Link 0's P of stream 1 (t0) waits in its queue, and its R of stream 0
   (t1) is open. Link 1's Q of stream 0 (t1) ends. A rule that skips links
   whose ``order_stream`` differs lets Q leave ahead of R, which is older by
   link number. Rule fixed: the stream is not used.

CRC_ERR record as a copy (``crc_error_as_copy``)
   Link 0 receives A good and link 1 receives A with a CRC error, both at
   t0, and link 1's descriptor is accepted first. Comparing CRC_ERR records
   drops the good A and keeps only the corrupted one. Rule changed: only
   good records are compared.

Descriptor in flight (``descriptor_in_flight``)
   Link 0's P and link 1's Q of one stream, both stamped t0, end. Both
   handshakes clear ``order_``, Q's entry is written first, and Q is sent
   before P's entry reaches the window. The window must see a descriptor's
   entry no later than the change on ``order_`` that its handshake
   causes.

Late copy (``late_copy``, checked with each packet required once)
   One link's A is sent and becomes history. While the other two slots of
   the window of 3 hold waiting entries, the next descriptor takes A's
   slot, and the other link's copy of A, accepted after it, finds no
   original and is logged a second time. This is allowed: the Interface
   chapter states that a copy arriving after its original's slot has been
   reused is logged as a record of its own.

Stopped link without timeout (``stopped_link_no_timeout``)
   One link stops in mid-packet with TIMEOUT set to 0. The other link's
   later entries wait for it, the window and queues fill, and nothing
   moves. With
   the timeout on, the plan run has no such state. A TIMEOUT of 0 therefore
   stops the logging of every stream on every link when one link stops in
   mid-packet.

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
   * - ``dr04_discard_by_lane``
     - ``alternating_links``
     - Copy on one link behind a CRC_ERR record of the same stream on that
       link, checked word by word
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
   * - ``timeout_releases_order``
     - ``window_full``
     - Link that stops in mid-packet while a younger packet of its stream
       ends on another link
   * - ``order_by_stream``
     - ``window_full``
     - Queued packet of another stream ahead of an open packet of the
       entry's stream, with equal timestamps on two links
   * - ``crc_error_as_copy``
     - ``replays``
     - Copy with a CRC error accepted before the good copy
   * - ``descriptor_in_flight``
     - ``window_full``
     - Two links end packets of one stream in the same cycle
   * - ``late_copy``
     - ``replays``
     - Copy arriving after its original's history slot was reused, logged
       twice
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
