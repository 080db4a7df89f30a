==========================
First route of both levels
==========================

The first pass took both levels from placement through the clock trees,
routing, fill and GDS. Each layout that looked closed was judged by the
sign-off command's slack and electrical checks, and the flow was changed
where those disagreed with the flow's own timing or found a fault.

Partition
=========

The first routed partition had no global-route overflow, no router marker
and no antenna fault. The flow's repairs aimed at the router's estimate of
sign-off timing and read -0.786 ns, while the sign-off read -0.060 ns and
plain timing on the same SPEF -0.090 ns:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.059554 ns (at least 0),
         time_base[1] to u_decoder.word_time[25]$_DFFE_PP_/D; 2 of 8171 endpoints miss
   FAIL  electrical  port_buffers: 380 ports meet logic with no buffer or pad between

The repairs now use plain timing with a setup margin, every port gets a
buffer at placement, and every repair keeps a 15% slew and capacitance
margin, because the routed repair sees nominal capacitance while the slow
corner's extraction is about 12% higher. The tightest path is still the
time base into the decoder's word time (14 gates behind a 5.0 ns input
delay), followed by the decoder's start into the pool's packet count (30
gates) and ``desc_ready`` into the drain (fanout behind 5.0 ns).

Top
===

At a placement density of 0.66 the top's cells spread over the whole 3 mm
strip, and window, formatter and gate-control paths ran 2.2 to 3.8 mm, so
setup missed by 1.4 ns at the route. At 0.85 the slow SPEF still showed
-0.409 ns on 10 ends. A band that held the window and formatter around the
output SRAM overflowed Metal3 (106%) over ``u_link0``'s pins and was dropped.
With the slew and capacitance margins, detailed routing stalled at 350 to 600
markers, all on Metal5 and TopMetal1 over the output SRAM, where every net
between the SRAM's two sides passes. Global routing now holds back 60% of
Metal5 and 50% of TopMetal1 over the SRAM, and the route closes with no
marker.

``scan_en`` was under case analysis in the repair's constraints, so its nets
got no slew repair (35 pins at up to 4.7 ns at sign-off). Repairs now treat
it like any net, and wires are cut at 800 um, because the trunk moves the
gate-enable registers after ``scan_en`` has been buffered (one leaf had been
stretched 1.7 mm, 2.74 ns against 2.507 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Markers
     - Judged by
   * - Partition, first route
     - -0.060
     - +0.026
     - 0
     - sign-off slack, electrical (380 ports)
   * - Partition, plain timing, port buffers, margins (commit 5f37f2d)
     - +0.092
     - +0.092
     - 0
     - whole sign-off run
   * - Top, density 0.66
     - -1.4
     - met
     - 0
     - flow, slow corner
   * - Top, density 0.85
     - -0.409
     - +0.070
     - 0
     - flow, slow SPEF
   * - Top, margins
     - not reached
     - not reached
     - 350 to 600
     - detailed route stopped after 7 min
   * - Top, routing held back over the SRAM
     - +0.044
     - +0.112
     - 0
     - sign-off slack, electrical (1 pin)
   * - Top, scan_en repaired (commit 5f37f2d)
     - +0.490
     - +0.111
     - 0
     - flow, slow and fast SPEF

The flow's slow and fast SPEF files are the typical extraction with the
capacitance scaled by 1.12 and 0.88, the spread of the PDK's rule sets. The
flow's figures are therefore estimates, and the sign-off's own extraction
decides. From synthesis, both levels reach GDS in about 5 minutes on 6
threads (partition 2 minutes).
