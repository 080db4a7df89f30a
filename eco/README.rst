====
ECOs
====

A change asked for after RTL freeze can be made as an ECO, so that the
frozen RTL, scripts and layouts stay as they are and ``make`` still rebuilds
them. Write the RTL, testbench or document change as patches for ``patch
-p1`` from the repository's root, named ``NN_what.patch`` (patches apply in
name order), and name them in ``ECO_PATCHES``.

Revision 3 was made so in release 2.1, with the patches now in
``eco/revision3``. Release 2.2 holds revision 3 in its RTL and is laid out
anew, so these patches no longer apply and no ECO is built by default. The
ECO flow and its checks run at commit 6d59902, where the patches stand in
``eco/``.

``make eco`` copies the frozen sources to ``build/eco/src``, applies every
patch to the copy and synthesizes both levels from it, once for each change
of the patched RTL, so a patch of a testbench alone synthesizes nothing. The
partition goes first, and the top is taken with the partition's new views.
Everything lands in ``build/eco/<level>/``. Without a patch here, ``make
eco`` says so and builds nothing.

Metal-only ECO
==============

By default (``ECO_KIND=metal``) the change is made on each level's release
layout with spare gates and wiring alone, as a chip takes a change after its
base masks are made.

``scripts/eco_patch.py`` compares the patched netlist with the frozen final
netlist. Both are simulated on the same random patterns from every register
output and input port (``scan_en`` held at 0), and every register's next
state, with its clock gates taken as enables, is compared. For each register
that differs, the generator finds the frozen net whose change mends it,
preferring the change with the fewest other registers behind the moved loads
and the fewest new gates. The new function is either a net of the patched
netlist or that frozen net combined with a new signal, and it is built from
frozen nets only. Each gate is then mapped onto spare kinds (the tie-low is
the only constant) and onto the nearest free spares, nets above the
library's fanout limit of 8 get spare buffers beside their loads, and the
patch is checked on a second set of patterns. The patch
(``metal_patch.tcl``) holds only ``eco_net`` and ``eco_pin`` commands, and
``metal_patch.rpt`` lists the nets changed, the loads moved, every spare
taken with its distance to its loads and the spares left.

``flow/metal_eco.tcl`` applies the patch to ``8_final.odb``, destroys the
wiring of every touched net and routes those nets again with global and
detailed routing in incremental mode. It stops without a database if any
cell is added, removed, moved, resized or turned (fill and tie cells
included), if the supply wiring or a layer above the level's routing layers
changes, or on any wiring, router or antenna fault, and it places no fill.
``8_final_metal.rpt`` gives the nets rerouted, the layers changed and the
slack of every scene before and after.

Random patterns can miss a rare condition, so the generator's match is
never taken as proof: ``make equiv-eco`` proves each ECO netlist equal to
the patched RTL, and the sign-off's ``equiv`` and ``rtl`` checks do the
same. ``make gds-layers`` compares each level's GDS with the release's layer
by layer, and ``make eco-paths`` times the paths through every moved load
on both layouts.

Base-layer ECO
==============

``ECO_KIND=base`` takes the new netlist onto the final database instead.
Each new netlist gets the scan flops and chain order of the frozen layout
(``flow/eco_netlist.tcl``), so that only the logic of the change differs.
The ECO stage (``flow/eco.tcl``) keeps every cell and wire that still
serves, places the new cells, repairs what the change left of setup, hold
and the limits on slew, capacitance and fanout, routes the changed nets
again and fills, and the final stage follows. New cells land at the median
place of the other pins on their nets. Where the rows there are full, a new
gate takes the site of a kept logic cell within 20 um that has more than
1.5 ns of setup slack on every pin, and that cell counts as moved. The
change report ``7_eco_changes.rpt`` lists every cell added, resized,
removed and moved. A register that a patch adds stays off the scan chains
and changes the clock tree's sinks: list it under ``except`` in the
``[frozen]`` table, with the reason. ECO 1 (release 1.2) was made this way.

Sign-off
========

Each level has its own sign-off configuration, ``signoff/eco/<level>.toml``
(names ``plf_link_eco`` and ``plf_top_eco``), with the same locked limits,
the patched design files from ``build/eco/src`` and a ``[frozen]`` table
against the release layout. ``make signoff`` runs them after the frozen
configurations, the partition first:

.. code-block:: sh

   signoff run signoff/eco/plf_link.toml
   signoff run signoff/eco/plf_top.toml

Patches
=======

The four patches here are revision 3 (CTRL bit 1 clears every counter of its
level, ID 0x504C4603), made as a metal-only ECO on the layouts of release
2.0: the RTL, the partition testbench, the top testbench with its
scoreboard, and the Interface chapter. Run record ECO 2 gives the spares
used, the nets rerouted and the masks made again.

ECO 1 (revision 2: every RC counter cleared by its read, ID 0x504C4602) was
taken on the layouts of release 1.1 as release 1.2, and its three patches
became the RTL and testbench at release 2.0.
