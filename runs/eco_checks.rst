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
stops after a PASS line, is written as a failure. The four-state run, the
idle power bench and the memory activity check read the patched copy that
``make eco-tree`` makes (``build/eco/tree``). The unit benches are left
out, because the patch changes neither of the units that they test.

Two runs were made from the repository root on four processors at low
priority, with this command:

.. code-block:: text

   taskset -c 0-3 nice -n 10 make eco-checks

eco-checks-1 at a30aa37 ran six checks (without floorplan totals and
memory activity) in 1,495 s, of which 834 s built the idle power check's
gate-level bench. eco-checks-2 at 63f7902 ran all eight in 763 s, since
that bench's inputs had not changed. Both ended with exit status 2. The
six checks common to both runs gave the same verdicts and figures. The
ECO's database and views were stamped by content in
``build/eco/checks/inputs.sha`` and never made, and no stage of the flow
ran.

2 Results
=========

The table below sets each check's verdict and main figure in eco-checks-2
beside the frozen design's figure from clean-1c (Centaurus-BFD runs,
section 19). Every timing and power figure rests on the kit's typical-only
SRAM models and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 32 8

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
     - 239
   * - Boundary skew (limit 30 ps)
     - PASS
     - clk -12.4 to +27.8 ps, ring_clk -17.1 to +18.5 ps
     - clk -12.5 to +27.8 ps, ring_clk -17.8 to +17.8 ps
     - 23
   * - Port latency (limit 5 registers)
     - PASS
     - 32 figures, 1 to 5 registers, each as frozen
     - 32 figures, 1 to 5 registers
     - 18
   * - Floorplan totals
     - PASS
     - engine 36,631 cells, 151 SLVT, 51.7%; all levels 163,968 cells,
       693 SLVT (0.4%)
     - engine 36,620 cells, 151 SLVT, 51.7%; all levels 163,924 cells,
       693 SLVT (0.4%)
     - 3
   * - Idle power (limit 15%)
     - FAIL
     - no figure: the workload run gives 6.938 GB/s against 7.1
     - 3.93% (2.37 against 60.37 mW)
     - 177
   * - Scan shift
     - PASS
     - engine 16 chains, 3,885 flops; top 80 chains, 19,365 flops
     - the same
     - 225
   * - Four-state reset run
     - PASS
     - 2,852 clk and 348 ring_clk cycles, no unknown control output
     - the same
     - 3
   * - Memory activity
     - FAIL
     - the watcher passes in all nine runs, and the workload run fails
       its rate
     - eight runs pass
     - 72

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
1,888. Every one of the 19,446 registers is clocked, as in the frozen
design, because the ECO's three registers per engine are spare flops that
the frozen engine already held.

4 Boundary, port latency and floorplan
======================================

The clk figures equal the frozen ones within 0.1 ps. The ECO views put
the engine's mean ring_clk register latency 0.6 ps later (92.9 against
92.3 ps at SS, 59.4 against 58.8 ps at FF) and the top's ring_clk arrival
at the engine pin up to 0.3 ps later, which moves the ring_clk skew of
every engine by 0.6 to 0.9 ps. The worst figure stays the clk skew of
engine 2 at FF, 27.8 ps. The register stages between the top's ports and
the engines are the same 32 figures as in the frozen design.

The engine gains the 11 new cells of the ECO, none of them SLVT, and its
outline, utilization, aspect (1.53) and channels (8.64 um) are unchanged.

5 Idle power and memory activity
================================

The idle power check built the gate-level bench from the ECO's final
netlist, the frozen top netlist and the patched bench, and the idle run
passed with an empty idle window. The workload run then missed its rate,
and the check stopped before its power sessions:

.. code-block:: text

   idle_window        run idle, cycles 3727 to 5775, settled 256 cycles
   FAIL idle_power: workload run: ERROR throughput 6.9380 GB/s is under 7.1 (cycle 14278, ring edge 1784)
   BENCH FAIL workload

Every beat of the workload matched the ECO's expectations on the netlist,
and its figures equal those of the patched RTL (6.9380 GB/s, 538.66 engine
cycles per codeword, 2.4219 mean iterations).

The memory activity check ran the patched RTL with the patched bench and
cases, whose runs now include ``test=zero_change``. Its watcher found no
engine memory clocked at rest and the decision reads within the counts of
the status beats in every run, the workload among them
(``MEMORY_ACTIVITY PASS 1 rests 80 codewords 37328 reads``). The check
fails because the workload run's bench failed on the same rate:

.. code-block:: text

   memory_activity test=workload: the bench itself failed
   memory_activity test=zero_change    2 rests    56 codewords   39880 decision reads    550312 edges
   FAIL memory_activity: see build/eco/checks/memory_activity/run.*.log

Both failures are the rule's own rate miss at the reset defaults
(Centaurus-BFD Specification, section 14.4), which also leaves sign-off's
power and IR checks of the ECO without a figure. No fix was made. They
stand in ``signoff/pending`` as ``eco-checks-idle-power`` and
``eco-checks-memory-activity``. The ECO has no idle power figure until the
specification settles the defaults or the rate for the changed engine.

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
   * - Floorplan totals
     - 11 engine cells more than the frozen count
   * - Idle power
     - ``engine_sha256 b56d4bfb4767a500`` (frozen 1603b92cfec0e451),
       ``engine_view`` and ``bench`` under ``build/eco/``
   * - Scan shift
     - ``engine database build/eco/layout/final/bfd_engine.odb`` in both
       reports, and the ECO's cells in the netlist it simulated
   * - Four-state
     - the RTL of ``build/eco/tree`` compiled, with the register
       ``zero_change_undo`` in the simulation
   * - Memory activity
     - nine runs, ``test=zero_change`` among them, with the ECO's figures

The scan figures equal the frozen ones because the ECO's three registers
per engine (``u_decoder.sequencer.zero_change_undo``,
``u_decoder.first_any_flip``, ``u_decoder.second_zero_change``) are plain
DFFHQNx1 spare flops outside the chains. The check shifts every chain, and
it does not judge flops that no chain holds.

7 Frozen checks
===============

The checks take their databases, views, sources and output folders as
variables whose defaults are the frozen paths. ``make boundary`` and
``make flat-timing`` were run again at a30aa37 on the frozen build. The
boundary log repeated clean-1c's text line for line (22 s). Flat timing
found its stamps unchanged, so it extracted nothing, and its report
matched clean-1c's except for the run time line (230 s). ``make
four-state`` passed with clean-1c's figures, and ``make memory-activity``
at 63f7902 repeated clean-1c's eight lines of figures (68 s).

8 Checks seen failing
=====================

Idle power and memory activity above are failures on a real input. The
two bad inputs below were run once, each with its own output folder and
summary, and both failed as they must.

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

The ECO design has no idle power figure (section 5). The unit benches were
not repeated. The ``-fault`` targets of the checks were not run with the
ECO's settings, since they plant their faults in the frozen inputs. The
static IR drop of the ECO design is sign-off's and was not run here. The
top with the changed engine's GDS merged, its sign-off and ``make
signoff`` with the ECO included were not run. Of the frozen checks only
boundary, flat timing, four-state and memory activity were run again.
