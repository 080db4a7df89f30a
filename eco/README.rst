====
ECOs
====

A change asked for after RTL freeze is made here as an ECO, so that the
frozen RTL, scripts and layouts stay as they are and ``make`` still rebuilds
them. Put the RTL or testbench change here as a patch for ``patch -p1`` from
the repository's root, named ``NN_what.patch`` (patches apply in name order).

``make eco`` copies the frozen sources to ``build/eco/src``, applies every
patch to the copy and synthesizes both levels from it, once for each
change of the patched RTL, so a patch of a testbench alone synthesizes
nothing. Each new netlist
gets the scan flops and chain order of the frozen layout
(``flow/eco_netlist.tcl``), so that only the logic of the change differs.
The ECO stage (``flow/eco.tcl``) then takes it on that level's final
database, keeps every cell and wire that still serves, repairs what the
change left of setup, hold and the limits on slew, capacitance and fanout,
routes the changed nets again and fills. The final stage follows, and
everything lands in ``build/eco/<level>/``. The partition goes first, and
the top is taken with the partition's new views. Without a patch here,
``make eco`` says so and builds nothing. ``make eco
ECO_PATCHES=tests/cases/eco_trial.patch`` tries the flow on a small change
of the partition's control register, which is never applied to the design.

Each level has its own sign-off configuration, ``signoff/eco/<level>.toml``
(names ``plf_link_eco`` and ``plf_top_eco``), with the same locked limits, a
``[frozen]`` table that holds ports, pins, pin order, outline and clock tree
to the frozen layout, and the ECO's own targets as goals: no kept cell
moves, no cell is removed, and the cells added and resized stay within the
change's cones and their repair. Both read the design files that ``make
eco`` writes into ``build/eco/src``, whose RTL, bench files and model are
the patched ones, so the testbench, coverage, mutants and the check against
the RTL judge the patched sources, and equivalence compares the ECO layout
with the patched RTL's netlist. ``make signoff`` runs them after the frozen
configurations, the partition first:

.. code-block:: sh

   signoff run signoff/eco/plf_link.toml
   signoff run signoff/eco/plf_top.toml

A register that a patch adds stays off the scan chains, which the run
reports, and changes the clock tree's sinks: list it under ``except`` in the
``[frozen]`` table, with the reason.

How the stage places new cells
==============================

The netlist take leaves each new cell unplaced. The stage moves it to the
median place of the other pins on its nets (``flow/eco_take.tcl``) and
legalizes the new cells with every kept cell locked. Where the rows around
that place are full, a new gate would land far away, so a gate legalized
more than 50 um from its place takes the site of a kept logic cell within
20 um of it, one at least as wide, off the clock and reset trees and with
more than 1.5 ns of setup slack on every pin. That cell is legalized
elsewhere and counts as moved. The change report ``7_eco_changes.rpt``
lists every cell added, resized, removed and moved.

Patches
=======

``eco/`` holds no patch. ECO 1 (revision 2: every RC counter cleared by its
read, ID 0x504C4602, and the testbench cases of that change) was taken on
the layouts of release 1.1 and is release 1.2; its three patches became the
RTL and testbench at release 2.0, and release 1.2's commit still builds
them as an ECO. With no patch, ``make eco`` builds nothing and ``make
signoff`` judges the frozen configurations alone.
