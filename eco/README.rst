====
ECOs
====

A change asked for after RTL freeze is made here as an ECO, so that the
frozen RTL, scripts and layouts stay as they are and ``make`` still rebuilds
them. Put the RTL or testbench change here as a patch for ``patch -p1`` from
the repository's root, named ``NN_what.patch`` (patches apply in name order).

``make eco`` copies the frozen sources to ``build/eco/src``, applies every
patch to the copy and synthesizes both levels from it. Each new netlist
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

Each level has its own sign-off configuration, ``signoff/eco/<level>.toml``,
with the same limits and a ``[frozen]`` table that holds ports, pins, pin
order, outline and clock tree to the frozen layout. Run it on the ECO's
build folder, with its own output folder:

.. code-block:: sh

   signoff run signoff/eco/plf_link.toml -D build=build/eco/plf_link --out build/signoff/eco/plf_link
   signoff run signoff/eco/plf_top.toml -D build=build/eco/plf_top -D link=build/eco/plf_link \
     --out build/signoff/eco/plf_top

A register that the patch adds stays off the scan chains, which the run
reports, and changes the clock tree's sinks: list it under ``except`` in the
``[frozen]`` table, with the reason. The design files of both configurations
name the frozen RTL, so after a functional patch the testbench and the check
against the RTL still judge the frozen sources, and only the equivalence
check compares the layout with the patched RTL's netlist.
