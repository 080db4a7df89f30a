===========
SANICLE-PLF
===========

SANICLE-PLF is the camera-link logger front end of the capture chip, built in
IHP SG13G2 for 125 MHz. It logs four tapped serializer links and sends each
packet once to the recorder as a record of 64-bit words.

The documentation has five chapters:

Design plan
   The specification of the implementation: data flow, units, clocks, gates
   and resets, memories, floorplan, power grid, budgets, verification and
   sign-off.

Interface
   Everything seen at the ports and registers: packet and record formats,
   timestamps, replay, copy and order rules, registers, gating, resets, scan,
   and the outcome where requests meet.

Design review
   The faults found by review, with their fixes and the runs that cover
   them.

Model checking
   The Murphi models of the merge and replay rules, and what they settled.

Integration notes
   Clocks, port timing, reset sequencing, hand-off views, partition
   abstracts, expected figures and open limits.
