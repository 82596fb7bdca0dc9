=============================================
Centaurus-BFD zero-change undo at the top
=============================================

1 Change at the top
===================

The zero-change undo ECO changes only the engine (Centaurus-BFD
Specification, section 14). The changed engine keeps the frozen outline,
pins, pin order and abstract, so the top takes it in all four placements
(R0 and MY) without a change to its own database. The LEF abstract of the
changed engine holds the same lines as the frozen one. Only their order
differs, because the ECO's routed database was rebuilt from its DEF before
fill (Centaurus-BFD zero-change undo layout, section 5). The top's Liberty
and LEF views of the hand-off compare the same way.

``make eco-top`` (``scripts/mk/eco_top.mk``) copies the frozen top's final
database and DEF into a work folder of its own and runs the flow's GDS
step there with the changed engine's GDS as the merged layout. The top's
database is taken over byte for byte, and only its GDS is new. The step
took 11 s (top-zero-change-1, on a copy of clean-1c's build folder with
engine-zero-change-final-1). ``make signoff`` runs it, the top's ECO
sign-off and the own checks on the ECO design (Centaurus-BFD zero-change
undo own checks) after the frozen levels.

2 Sign-off configuration
========================

``signoff/bfd_top_eco.toml`` includes the top's locked limits and runs in
the patched copy (``build/eco/tree``), as the engine's ECO configuration
does. Its macro entry for ``bfd_engine`` names the changed engine's LEF,
GDS and Liberty views, and the report of the engine's ECO sign-off, which
the levels check reads. The top's RTL is unchanged, so the top's own
synthesis stays the equivalence reference. The table below lists the
settings that differ from the frozen top's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - Value
   * - ``[frozen] start``
     - the frozen top's DEF, written by its final stage from the same
       database
   * - ``[frozen] keep``
     - netlist, clock tree, placement, base layers, pins, pin order and
       outline, with every metal and via layer under ``layers``
   * - goals
     - at most 0 cells added and 0 nets routed again (1 and 600 since the
       reset value change, section 4)

3 Runs
======

signoff-top-eco-1 (from ``make eco-top-signoff`` at bc4aac2, four threads)
ended SIGNOFF FAIL. Timing, DRC, LVS, routing, grid, equivalence and the
other layout checks passed, with 36 of 36 slack items. The causes of the
failure are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Finding
     - Fix
   * - frozen
     - ``frozen.start is the final layout itself``, since the start was
       the frozen top's database, which the ECO takes over unchanged
     - The start is now the frozen top's DEF. A run of the frozen check
       alone then passed 24 of 24 items.
   * - levels
     - no run of the engine's own had judged the changed engine's GDS,
       since the engine's ECO run writes its report outside the patched
       copy
     - The macro entry names that report, and ``make signoff`` runs the
       top's ECO sign-off after the engine's
   * - goals, record
     - the bench's figures and the frozen check's counts were missing, and
       ``runs/signoff.csv`` had no row for ``bfd_top_eco``
     - Pending rows for the bench goals (below); a run with ``--record``
   * - bench, gatesim, coverage, mutants, power, ir
     - the workload run misses its rate, 6.938 GB/s against 7.1, on the
       RTL and on both netlists, which also leaves power and IR without a
       figure
     - Listed in ``signoff/pending``. The engine's ECO has the same rows.

The make rule had deleted the failed run's log, because the Makefile
deletes the target of a failed recipe. Each sign-off log rule of ``make
signoff`` now ends with the run's status ignored, and the ``signoff``
target judges each run by its log's last line: SIGNOFF PASS for the
frozen levels, and PASS or OPEN for the ECO's.

signoff-engine-eco-3 (``make eco-signoff`` at 9bb6838) ended SIGNOFF OPEN
with 23 checks passed, on the same database as signoff-engine-eco-2, with
setup +5.9 ps and hold +4.8 ps. signoff-top-eco-2 then ran the whole top
configuration with ``--record``. Placement, grid, LVS, electrical,
parasitics, corners, slack (36 of 36 items), routing, exceptions,
constraints, clocks, SDC, macros and RTL equivalence had passed, and bench,
coverage, power, IR, mutants and gate-level simulation were OPEN on the
workload miss, when the machine was replaced and the run stopped before
its DRC and the checks after it. It wrote no report and no row of
``runs/signoff.csv``, so the record item of ``bfd_top_eco`` is listed in
``signoff/pending`` until a whole run records it.

release-1 and release-1b (Centaurus-BFD runs, section 20) ran the top's
ECO sign-off in ``make signoff``: SIGNOFF OPEN, 21 passed, with the frozen
check at 24 of 24 items and only the pending items open. signoff-top-eco-3
then recorded the row of ``bfd_top_eco`` in ``runs/signoff.csv`` on the
same databases, and its pending row was removed.

4 Reset value of MAX_ITERATIONS
===============================

Sections 1 to 3 describe the ECO before its reset value change, when the
top's database was taken over unchanged. The patch now also lowers the
reset value of MAX_ITERATIONS from 6 to 4 (Centaurus-BFD Specification,
section 14.5), which changes bit 1 of the top's configuration register.
In the frozen netlist that register's D input is a NAND of the core reset
and the next value, so it holds 1 in reset. ``flow/bfd_top/eco_reset_default.tcl``
makes the change on the frozen top's final database in two sessions.

- place: the script finds the register and the copy of the synchronized
  core reset that its D driver takes, traced back through buffers to
  ``core_middle_rst_n``. It stops unless the reset at 0 forces D to 1 and
  D follows the data with the reset at 1, by the timer's constant
  propagation. One AND2 of the old D net and that reset net then drives
  D, so the register takes 0 in reset and the written value otherwise. The
  gate starts midway between the D driver and the register, the fill and
  decap cells within 2 um are removed, every other cell is locked, and
  detailed placement legalizes the gate alone.
- route: the gate's nets and the small nets of the cells within 1 um lose
  their wires and are routed again, the freed sites are filled with the
  frozen top's fill and decap masters, and the database, DEF and SPEF are
  written.

The GDS step then merges the changed engine's GDS as before. The
sign-off configuration now takes the patched top's synthesis as the
equivalence reference, keeps the clock tree, placement, pins, pin order
and outline against the frozen top's DEF, and allows one added cell and
at most 600 nets routed again.

4.1 Trial and run
-----------------

The place session was first tried on the frozen top's routed database
before its ECO round (top-route of release-2), where synthesis had kept no
net named ``core_middle_rst_n``. The reset copy at the D driver is
``net2483``, a buffer of an inverter of the synchronizer flop
``u_reset.core_middle_fourth_q_reg``, so the script now traces buffers and
inverters back to that flop. The route session of the same trial stopped
on DRT-1231 at ``u_return_south.data_q[34]_reg/SE``, a frozen flop beside
the gate whose scan enable net kept its wires. Its second session cleared
467 nets within 4 um and went from 1,191 violations after the first pass
(21 minutes on three threads) to 392 after the second, and was stopped
when the frozen top's final database was ready.

top-zero-change-3 is ``make eco-top`` on the frozen top's final database
of release-2 (top-final-11), on eight threads. Its lines were:

.. code-block:: text

   eco_reset_default.tcl: frozen   u_config.max_iterations_q\[1\]_reg/D setup SS   640.4 ps  hold FF    35.7 ps
   eco_reset_default.tcl: D of u_config.max_iterations_q\[1\]_reg is 1 in reset and X out of it, reset from net net2483 of u_reset.core_middle_fourth_q_reg
   eco_reset_default.tcl: eco_reset_default_and placed at 123.660 113.670 um, 87 fill and decap cells removed within 2 um
   eco_reset_default.tcl: placed   u_config.max_iterations_q\[1\]_reg/D setup SS   621.6 ps  hold FF    46.1 ps
   eco_reset_default.tcl: 21 cells beside the gate, 39 nets to route again, 11 clock and large nets kept
   eco_reset_default.tcl: detailed route in 1710 s
   eco_reset_default.tcl: 0 router violations
   eco_reset_default.tcl: routed   u_config.max_iterations_q\[1\]_reg/D setup SS   619.8 ps  hold FF    46.0 ps

The route needed one session. The detailed router works over the whole
top even for 39 nets, which is why it took 1,710 s, and the top's ECO
sign-off counts 144 nets routed again, so it also reworked wires that the
script had not cleared. The stage report on
the extracted routes against the frozen engine's views gave setup +37.2
ps at SS and hold +4.3 ps at FF, the frozen top's figures. Place, route
and GDS took 31, 1,761 and 18 s.

5 Not run
=========

The lock check is not applicable in the patched copy, which has no lock
folder beside it.
