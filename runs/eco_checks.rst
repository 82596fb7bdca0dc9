==========================================
Centaurus-BFD zero-change undo own checks
==========================================

1 Design and run
================

The ECO design is the frozen top (``build/bfd_top/final/bfd_top.odb``
with its SPEF ``build/bfd_top/eco/bfd_top.spef``) with the changed engine
in all four placements. The engine database is
``build/eco/layout/final/bfd_engine.odb`` of engine-zero-change-final-1
(Centaurus-BFD zero-change undo layout, section 5), the run that sign-off
judged in signoff-engine-eco-2, and the engine views are those that
``make eco-abstract`` wrote beside it in ``build/eco/layout/abstract``.
The top's own layout is unchanged by the ECO, so its frozen database and
SPEF serve both designs.

``make eco-checks`` runs each of the project's own checks that reads the
engine in a sub-make, with its databases, views and RTL aimed at the ECO
and its output under ``build/eco/checks/``. Each check's log is
``build/eco/checks/CHECK.log``, and ``build/eco_checks.log`` holds its
last PASS or FAIL line. A check whose log has no verdict, or whose make
stops after a PASS line, is written as a failure. The four-state run and
the idle power bench read the patched copy that ``make eco-tree`` makes
(``build/eco/tree``). Floorplan totals, the unit benches and the memory
activity check are left out, because the ECO keeps the outline, the
cells that they count and the RTL units that they test.

The run is eco-checks-1, at commit a30aa37, from the repository root on
four processors at low priority:

.. code-block:: text

   taskset -c 0-3 nice -n 10 make eco-checks

It ended with exit status 2 after 1,495 s, because idle power failed.
The ECO's database and views were stamped by content in
``build/eco/checks/inputs.sha`` and never made, and no stage of the flow
ran.

2 Results
=========

The table below sets each check's verdict and main figure on the ECO
design beside the frozen design's figure from clean-1c (Centaurus-BFD
runs, section 19). Every timing and power figure rests on the kit's
typical-only SRAM models and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 10 34 30 6

   * - Check
     - Verdict
     - ECO design
     - Frozen design (clean-1c)
     - Time (s)
   * - Flat timing
     - PASS
     - func setup +5.8 ps at SS, hold +0.7 ps at FF; shift setup
       +497.4 ps, hold +0.7 ps
     - func setup +6.8 ps at SS, hold +0.6 ps at FF; shift setup
       +497.4 ps, hold +0.6 ps
     - 234
   * - Boundary skew (limit 30 ps)
     - PASS
     - clk -12.4 to +27.8 ps, ring_clk -17.1 to +18.5 ps
     - clk -12.5 to +27.8 ps, ring_clk -17.8 to +17.8 ps
     - 20
   * - Port latency (limit 5 registers)
     - PASS
     - 32 figures, 1 to 5 registers, each as frozen
     - 32 figures, 1 to 5 registers
     - 14
   * - Idle power (limit 15%)
     - FAIL
     - no figure: the workload run gives 6.938 GB/s against 7.1
     - 3.93% (2.37 against 60.37 mW)
     - 1,011
   * - Scan shift
     - PASS
     - engine 16 chains, 3,885 flops; top 80 chains, 19,365 flops
     - the same
     - 210
   * - Four-state reset run
     - PASS
     - 2,852 clk and 348 ring_clk cycles, no unknown control output
     - the same
     - 2

3 Flat timing
=============

The setup figure at SS moves by 1.0 ps on the path that the ECO's route
touched, the syndrome loop from ``u_decoder.score_level_agree[0]_reg``
into ``syndrome_array.check_row[6].value[44]_reg``, in engines 0 and 1.
That is the move of the engine's own timing after the ECO (setup +6.9 to
+5.9 ps, Centaurus-BFD zero-change undo layout, section 3). Hold across
the boundary is timed in both orientations, and the worst path at FF is
still engine 1's egress into its return station (MY), with engine 2's
load data (R0) next:

.. code-block:: text

   func slow setup wns 5.8 tns 0.0 ps
   func fast hold wns 0.7 tns 0.0 ps
   func fast boundary u_engine1 MY out hold wns 0.7 ps at u_engine1/ret_data[59]
   func fast boundary u_engine2 R0 into hold wns 0.8 ps at u_engine2/load_data[77]
   PASS flat_timing

The drivers without parasitics, none of them loaded, fall from 1,928 to
1,888.
Every one of the 19,446 registers is clocked, as in the frozen design,
because the ECO's three registers per engine are spare flops that the
frozen engine already held.

4 Boundary skew and port latency
================================

The clk figures equal the frozen ones within 0.1 ps. The ECO views put
the engine's mean ring_clk register latency 0.6 ps later (92.9 against
92.3 ps at SS, 59.4 against 58.8 ps at FF) and the top's ring_clk arrival
at the engine pin up to 0.3 ps later, which moves the ring_clk skew of
every engine by 0.6 to 0.9 ps. The worst figure stays the clk skew of
engine 2 at FF, 27.8 ps. The register stages between the top's ports and
the engines are the same 32 figures as in the frozen design.

5 Idle power
============

The check built the gate-level bench from the ECO's final netlist, the
frozen top netlist and the patched bench in 834 s, and the idle run
passed with an empty idle window. The workload run then missed its rate,
and the check stopped before its power sessions:

.. code-block:: text

   idle_window        run idle, cycles 3727 to 5775, settled 256 cycles
   FAIL idle_power: workload run: ERROR throughput 6.9380 GB/s is under 7.1 (cycle 14278, ring edge 1784)
   BENCH FAIL workload

Every beat of the workload matched the ECO's expectations on the netlist,
and its figures equal those of the patched RTL (6.9380 GB/s, 538.66 engine
cycles per codeword, 2.4219 mean iterations). The cause is therefore the
rule's own rate miss at the reset defaults (Centaurus-BFD Specification,
section 14.4), which also leaves sign-off's power and IR checks of the ECO
without a figure. No fix was made. The miss stands in ``signoff/pending``
as ``eco-checks-idle-power``, and the ECO has no idle power figure until
the specification settles the defaults or the rate for the changed engine.

6 Inputs read
=============

Each check names the ECO's files in its own report or command, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Evidence
   * - Flat timing
     - ``BFD_ODB=build/eco/layout/final/bfd_engine.odb`` in the extraction
       command, and 71 cells named ``eco_zero_change`` in the engine netlist
       it wrote, against none in clean-1c's
   * - Boundary skew
     - ``view build/eco/layout/abstract/bfd_engine_slow.lib`` and
       ``clocks build/eco/layout/abstract/bfd_engine_latency.txt`` in both
       corner reports
   * - Port latency
     - ``engine build/eco/layout/final/bfd_engine.odb`` in the report
   * - Idle power
     - ``engine_sha256 b56d4bfb4767a500`` (frozen 1603b92cfec0e451),
       ``engine_view`` and ``bench`` under ``build/eco/``
   * - Scan shift
     - ``engine database build/eco/layout/final/bfd_engine.odb`` in both
       reports, and the ECO's cells in the netlist it simulated
   * - Four-state
     - the RTL of ``build/eco/tree`` compiled, with the register
       ``zero_change_undo`` in the simulation

The scan figures equal the frozen ones because the ECO's three registers
per engine (``u_decoder.sequencer.zero_change_undo``,
``u_decoder.first_any_flip``, ``u_decoder.second_zero_change``) are plain
DFFHQNx1 spare flops outside the chains. The check shifts every chain, and
it does not judge flops that no chain holds.

7 Frozen checks
===============

The checks take their databases, views, sources and output folders as
variables whose defaults are the frozen paths. ``make boundary`` and ``make
flat-timing`` were run again at a30aa37 on the frozen build. The boundary
log repeated clean-1c's text line for line (22 s). Flat timing found its
stamps unchanged, so it extracted nothing, and its report matched
clean-1c's except for the run time line (230 s). ``make four-state`` also
passed with clean-1c's figures.

8 Checks seen failing
====================

Idle power above is the failure on a real input. The two bad inputs below
were run once, each with its own output folder and summary, and both
failed as they must.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - Bad input
     - Result
   * - ``make eco-checks``
     - ``ECO_ENGINE_ODB`` naming a database that does not exist
     - ``stamp.sh: missing input``, exit 2, before any check
   * - ``make eco-check-flat-timing``
     - the same
     - ``FAIL flat-timing: no verdict``, exit 2, since the views step
       fails before the check prints a line

9 Not run
=========

The ECO design has no idle power figure (section 5). Floorplan totals, the
unit benches and the memory activity check were not repeated. The
``-fault`` targets of the checks were not run with the ECO's settings,
since they plant their faults in the frozen inputs. The static IR drop of
the ECO design is sign-off's and was not run here. The top with the
changed engine's GDS merged, its sign-off and ``make signoff`` with the
ECO included were not run. Of the frozen checks only boundary, flat timing
and four-state were run again.
