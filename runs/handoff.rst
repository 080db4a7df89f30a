==============
Hand-off views
==============

``make handoff`` collects the views of both levels in
``build/handoff/<level>/`` from the final layouts of the ECO stage run
(ECO stage), each folder with a ``MANIFEST`` that names for every file its
corner or mode, its source and what it rests on. Integration notes, section
Views, lists the views with the run that last read each one. The views
themselves are never committed. The two small reports that the hand-off
asks for are, as ``runs/handoff/trunk.rpt`` and
``runs/handoff/idle_power.rpt``, copies of the files that ``make handoff``
wrote. The copies in the repository now come from the layouts of release
2.5 (``make handoff`` on the release run's checkout of ffb1c55), whose
figures the Integration notes give. The figures below are
those of this record's own run, on the layouts of the ECO stage run.

Every SPEF is extracted with the kit's one rule set and the technology LEF's
via resistances. The typical SPEF is that extraction, and the slow and fast
ones scale its capacitance by 1.12 and 0.88, so they and every figure on
them are estimates. The top's timing reads the partitions through their
Liberty views, which are estimates of the same kind.

Trunk report
============

Arrival of ``core_clk`` at the five regional gates, from the clock report
on the routed netlists of both levels with their SPEF:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Earliest gate
     - Latest gate
     - Spread (limit 0.3 ns)
   * - slow
     - 1.403 ns (gate 4)
     - 1.430 ns (gate 0)
     - 0.027 ns
   * - fast
     - 0.644 ns (gate 4)
     - 0.660 ns (gate 0)
     - 0.017 ns

Idle power
==========

With the links quiet and every regional gate closed, standard-cell power is
8.277 mW against 106.846 mW in the workload run, 7.75 % against the
limit of 15 % (typical corner, routed netlists, typical SPEF, SRAMs
excluded).

Port budgets of the recorder and register ports (DR-13)
=======================================================

The top's ``rec_`` and ``reg_`` budgets count from the mean clock arrival at
the top's registers, which is the sign-off's port model (Design review,
DR-13). ``make port-budget`` times the routed top, with its partitions by
their Liberty views, once with the budgets counted from that mean and once
counted from the ``core_clk`` pin, which is a recorder and register bridge
clocked with no insertion delay. The mean arrival at the top's registers is
2.694 ns at the slow corner and 1.192 ns at the fast one, and the
clock report gives 2.944 (2.78 ns before the
extraction took the LEF's via resistances) ns of insertion delay at the slow corner.
Worst slack in ns, with the port where it lies:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 33 33

   * - Corner
     - Reference
     - Ports
     - Setup
     - Hold
   * - slow
     - mean
     - ``rec_`` in
     - +1.366 (``rec_ready``)
     - +0.463 (``rec_ready``)
   * - slow
     - mean
     - ``rec_`` out
     - +3.102 (``rec_last``)
     - +0.479 (``rec_data[22]``)
   * - slow
     - mean
     - ``reg_`` in
     - +0.348 (``reg_addr[8]``)
     - +0.377 (``reg_addr[8]``)
   * - slow
     - mean
     - ``reg_`` out
     - +2.785 (``reg_rdata[7]``)
     - +0.487 (``reg_rdata[20]``)
   * - slow
     - pin
     - ``rec_`` in
     - +4.194 (``rec_ready``)
     - -2.096 (``rec_ready``)
   * - slow
     - pin
     - ``rec_`` out
     - +0.359 (``rec_last``)
     - +3.123 (``rec_data[22]``)
   * - slow
     - pin
     - ``reg_`` in
     - +3.177 (``reg_addr[8]``)
     - -2.181 (``reg_addr[8]``)
   * - slow
     - pin
     - ``reg_`` out
     - +0.042 (``reg_rdata[7]``)
     - +3.131 (``reg_rdata[20]``)
   * - fast
     - mean
     - ``rec_`` in
     - +2.796 (``rec_ready``)
     - +0.127 (``rec_ready``)
   * - fast
     - mean
     - ``rec_`` out
     - +3.759 (``rec_valid``)
     - +0.184 (``rec_data[30]``)
   * - fast
     - mean
     - ``reg_`` in
     - +2.436 (``reg_addr[8]``)
     - +0.103 (``reg_addr[8]``)
   * - fast
     - mean
     - ``reg_`` out
     - +3.661 (``reg_rdata[7]``)
     - +0.167 (``reg_rdata[20]``)
   * - fast
     - pin
     - ``rec_`` in
     - +4.048 (``rec_ready``)
     - -1.006 (``rec_ready``)
   * - fast
     - pin
     - ``rec_`` out
     - +2.520 (``rec_valid``)
     - +1.334 (``rec_data[30]``)
   * - fast
     - pin
     - ``reg_`` in
     - +3.688 (``reg_addr[8]``)
     - -1.029 (``reg_addr[8]``)
   * - fast
     - pin
     - ``reg_`` out
     - +2.427 (``reg_rdata[7]``)
     - +1.328 (``reg_rdata[20]``)

Under the sign-off's reference every port group keeps at least 0.103 ns.
Counted from the pin, the outputs keep their setup only narrowly at the
slow corner (+0.042 ns on ``reg_rdata``, +0.359 ns on ``rec_``), and every
input misses hold by about the mean arrival (2.10 to 2.18 ns at the slow
corner, 1.01 to 1.03 ns at the fast one), since the block's registers then
capture well after the recorder or bridge has launched its next word. A recorder or bridge clocked from the
``core_clk`` pin without the block's insertion delay therefore fails, and
the chip's clock tree must balance them with the block's port registers, as
the Integration notes require.

``make port-budget-bad`` applies ``tests/cases/port_budget_bad.tcl``, which
raises the ``rec_data`` budget to 7.5 ns and makes ``reg_rdata`` a false
path. The check fails on both::

   check: FAIL  slow rec_ out setup slack -0.678 ns at rec_data[44]
   check: FAIL  reg_ out: 33 ports, 64 checks without a timed path, such as {reg_rdata[31] max} {reg_rdata[31] min} {reg_rdata[30] max}
   port-budget-bad: the check failed the bad budgets, as it must

Read back
=========

The hand-off's own ``plf_top.func.sdc`` names the register nearest the mean
arrival as each port delay's reference pin. Read with the hand-off's netlist,
slow SPEF and the partition's slow Liberty by the port budget check, it gave
the same slack to the picosecond at every port group as the committed
constraints.

Not checked
===========

* No DRC or LVS ran on the new GDS, and the views of the top's LEF, the
  typical Liberty and the netlists with supply pins were not read back.
