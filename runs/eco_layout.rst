=====================================
Centaurus-BFD zero-change undo layout
=====================================

1 Change
========

The zero-change undo of the Centaurus-BFD Specification, section 14, was
made on the frozen engine's final database by
``flow/bfd_engine/eco_zero_change.tcl``. It follows the RTL patch
``eco/zero_change_undo.patch`` register for register, so that the
patched RTL's synthesis is the equivalence reference. The patch adds
three registers and widens the undo decision of stage W2, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Register or net
     - Next state or value
   * - ``u_decoder.sequencer.zero_change_undo``
     - iteration >= 3
   * - ``u_decoder.first_any_flip``
     - OR of the flip mask of stage S (``score_any_flip``)
   * - ``u_decoder.second_zero_change``
     - ``first_any_flip`` and ``zero_change_undo``
   * - D of ``u_decoder.commit_undo``
     - the frozen decision (ITERATE and 2F > U), or ITERATE and
       ``second_zero_change`` and 2F = U

The stage runs in two OpenROAD sessions. The first (``make eco-place``)
finds the nets by the registers' pins, since synthesis left most of them
without names. The sums F and U are the D nets of the
``commit_flip_count`` and ``commit_unsatisfied_count`` registers, and the
operation and the iteration count are the QN nets of their scan flops. The
flip-mask OR that gates the syndrome rows' clocks has no name. It is
found among the nets shared by the enable cones of the sixteen row gates
by holding the 463 registers of the flip mask's cone at fixed values
through the timer's constant propagation: all zeros, all ones, and 24
vectors of all ones with one to three registers low, which flip only a
few bits. The net must equal the OR of the 64 ``first_flip`` inputs, or
its inverse, on every vector and read every one of the 463 registers.
On dense random values alone, one branch of the OR tree had passed.

The second session (``make eco-route``) clears the wires of the changed
nets and of the signal nets of every cell within 1 um of a new cell,
routes again with a global route of the whole engine and a detailed
route that keeps every other wire, writes the database and then extracts
it. ``make eco-final`` rebuilds the routed database from its DEF
(section 5) and runs the frozen final stage's fill, report and GDS steps
on it in a work folder of its own. ``make eco-abstract`` writes the
engine's views as ``make engine-abstract`` does.

2 Spare cells and new cells
===========================

The change is not metal-only. The test 2F = U needs seven bit compares
and an AND of nine terms on the latest nets of stage W2, which end
beside the undo register at (92.0, 42.7) um. The commit site's spares
stand at (61.0, 79.9) um, 68 um away, and hold two XOR2 among their
eighteen gates. Built from the spares of both sites, the function takes
nearly all 36 gates (AO21 gates with both A inputs joined serve as OR2),
crosses the engine to the spares and back, and passes the frozen
decision through three gates to the pin instead of one. The logic that
starts at registers is not timing-critical, so it takes the commit
site's spares. The three spare flops there become the new registers.
They keep their place and their clock net, so the clock tree is
unchanged. The compare is built from new cells beside the commit count
registers.

The cells of the change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Cell
     - Master
     - Function
   * - ``spare_commit_flop_0`` to ``_2``
     - DFFHQNx1
     - the three registers, renamed as synthesis names them
   * - ``spare_commit_gate_16``, ``_4``
     - OA21x2, NAND2x1
     - iteration >= 3 from the inverted counts
   * - ``spare_commit_gate_0``
     - INVx2
     - the flip-mask OR, whose net carries its inverse
   * - ``spare_commit_gate_6``
     - NOR2x1
     - ``first_any_flip`` and ``zero_change_undo``
   * - ``spare_commit_gate_7``, ``_8``, ``_9``
     - NOR2x1, AND2x2, AND2x2
     - operation ITERATE and ``second_zero_change``
   * - ``eco_zero_change_match_0`` to ``_6``
     - XNOR2x1
     - U[k+1] = F[k]
   * - ``eco_zero_change_outer_zero``
     - NOR2x1
     - U[0] = U[8] = 0
   * - ``eco_zero_change_match_low``, ``_high``
     - AND4x1
     - 2F = U
   * - ``eco_zero_change_undo``
     - AO31x2
     - the new D of ``commit_undo``; the frozen decision enters on B,
       one gate from the pin

Legalization placed the new cells with every frozen cell locked, after
517 fill and decap cells within 2 um of their first places had been
removed. No frozen cell moved. The route step cleared 396 nets (those of
the 21 changed cells and of 269 cells beside the new ones, with 36 clock
and large nets kept), and the detailed route kept every other wire. It
went from 440 violations after its first pass to none after its sixth,
in 3,092 s on four threads:

.. code-block:: text

   eco_zero_change.tcl: 11 new cells and 10 spares, 269 cells beside the new ones, 396 nets of theirs to route again, 36 clock and large nets kept
   eco_zero_change.tcl: detailed route in 3092 s
   eco_zero_change.tcl: 0 router violations

The place step now also swaps each frozen cell that drives an input of
the change from more than 25 um to its SLVT twin, which keeps footprint,
pins and wires, unless a hold path through the cell's output would fall
under the ECO's hold margin of 5 ps at SS or FF; it lists the swaps in
``driver_swaps.txt`` beside ``cells.txt``. The runs in this record were
made before that step existed, and none of their figures include it; its
first layout, engine-zero-change-final-6, is in Centaurus-BFD runs,
section 26.

3 Timing
========

The table below gives the slack into the undo register and the new
registers, at SS for setup and at FF for hold, in the flow constraints
that the frozen ECO stage uses, and the whole engine's worst slack in
func mode. The frozen figures come from the frozen final database with
its own extraction (``build/bfd_engine/abstract/bfd_engine.spef``). The
placed figures estimate the new and changed nets from placement and
keep the frozen extraction for every other net. The routed figures come
from the ECO's own extraction after its detailed route.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint (setup at SS / hold at FF, ps)
     - Frozen
     - ECO placed
     - ECO routed
   * - ``u_decoder.commit_undo_reg/D``
     - +264.1 / +60.2
     - +212.9 / +22.4
     - +172.2 / +56.6
   * - ``u_decoder.sequencer.zero_change_undo_reg/D``
     - not present
     - +768.0 / +25.7
     - +690.4 / +63.9
   * - ``u_decoder.first_any_flip_reg/D``
     - not present
     - +354.1 / +125.3
     - +325.5 / +149.7
   * - ``u_decoder.second_zero_change_reg/D``
     - not present
     - +884.8 / +14.8
     - +881.0 / +15.9
   * - Whole engine, func mode (stage report)
     - +6.9 / +4.8
     - +6.9 / +4.8
     - +5.9 / +4.8

The frozen worst path into the undo register runs from the last
register stage of the 256-input weight tree through its final adder and
the comparator to the pin:

.. code-block:: text

   u_decoder.unsatisfied_tree.stage[5].numbers[25]_reg/QN   376.7
   _37377_/Y (AOI221x1)                                     752.3
   _36482_/Y (OA211x2)                                      943.8
   u_decoder.commit_undo_reg/D                              945.4   required 1209.5, slack 264.1

With the ECO the worst path leaves the same adder through one XNOR2 and
one AND4 into the AO31, and the frozen decision reaches the pin through
the AO31's B input. On the routed layout the change costs 91.9 ps of the
264.1 ps that the path had, so no cell needed its SLVT twin (the script
swaps the new cells of the path when the undo register's setup slack
falls under the ECO's 5 ps margin). The shortest new path into the undo
register starts at ``second_zero_change`` three gates from the pin, and
its hold stays at +56.6 ps. The whole engine moves by 1.0 ps of setup,
on a path that the route near the new cells touched, and keeps its hold.

4 Sign-off
==========

The sign-off configuration ``signoff/bfd_engine_eco.toml`` includes the
engine's locked limits and runs in the patched copy
(``build/eco/tree``), whose design file, bench and cases carry the
change. Its ``[frozen]`` table starts from the frozen final database and
keeps the outline, the pins, their order and the placement. The three
spare flops that take the new registers' names are its only exceptions.
Its goals bound the change at 14 cells added and 600 nets routed again.

The checks below were run on the placed ECO and on the patched RTL. The
frozen check passes with no start cell moved or removed beyond the three
renamed spare flops, and fill is not counted. The placed ECO is proved
equal to the patched RTL's synthesis register by register (3,892
registers, 78 outputs, 937 macro inputs, with scan_en and test_mode held
at 0).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``--only frozen`` on ``build/eco/layout/place``
     - PASS: outline, pins, pin_order and placement unchanged;
       cells_added 14, cells_removed 3, cells_moved 0
   * - ``--only equiv,structure`` on ``build/eco/layout/place``
     - PASS, both
   * - ``--only design,bench,coverage,mutants``
     - PARTIAL: design passes; bench passes 12 of 13 runs, the
       zero_change run among them; the workload run fails its rate
       (6.9380 GB/s against 7.1), which also stops coverage and the
       mutants' base runs. All three are OPEN under their rows in
       ``signoff/pending``.

The lines are kept in ``runs/excerpts/signoff-engine-eco-1.txt``. The
first RTL run had named the rows differently from the items that it
printed (``run/test=workload``) and failed the design check on the
patched copy's missing ``doc/``; both were mended before the run above.

The workload miss is the rule's own, not the layout's. At the reset
defaults the rule fails codewords that the frozen engine corrects, and
their egress holds ingress (Centaurus-BFD Specification, section 14.4).
The ECO is therefore not signed off until the specification settles the
defaults or the rate for the changed engine.

5 Fill step
===========

``make eco-final`` first stopped in the step after fill, when OpenROAD
read back the database that fill had written (528 fill and decap cells
placed):

.. code-block:: text

   read_db build/eco/layout/orfs/results/asap7/bfd_engine/base/5_route.odb
   stl_vector.h:1130: ... [with _Tp = odb::dbId<odb::_dbMTerm>; ...]: Assertion '__n < this->size()' failed.
   Signal 6 received
    7# odb::operator>>(odb::dbIStream&, odb::_dbBlock&) in /usr/local/bin/openroad.bin

The libraries and cells of the routed ECO database were checked first.
Its five libraries hold no master name or master number twice, each of
its 98,894 cells has exactly as many pins as its master has terminals,
and XNOR2x1_ASAP7_75t_L (the seven compare cells) is the only master
that the frozen engine does not use. No LEF is read in the ECO sessions.
The routed database reads back when it is written again unchanged, and
its DEF reads into a new database. The fault comes with cells created
after the database is read. One new cell reads back. With more, the
database read back lacks some of them (one of two, five of ten) or stops
the reader as above (five fill cells and more).

The numbers that OpenROAD gave the new cells show the cause. The routed
database holds 517 free cell slots, those of the fill cells that the
place session removed. The first new cell took slot 54292, one of them,
but the next ones took slots 54323, 18486, 54 and 48, which belong to
live cells (FILLER_143_2015, _50406_, _31974_ and a tap cell). The free
list of the instance table therefore runs from a free slot into live
cells, and every cell created after the first overwrites one of them.

The place session damages that list. Before legalization it marks every
placed cell LOCKED and keeps their handles. It then destroys the fill
cells near the new cells, and after legalization it sets every kept
handle back to PLACED, the 517 destroyed cells among them. Those writes
land in free slots, where the table keeps its free list. Both steps
repeated on the frozen final database give the same result, as the
table below shows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Edit of the frozen final database, in one session
     - 10 cells created in a later session
   * - the 517 fill cells of ``removed_fill.txt`` destroyed
     - slots 54292, 54291, 54207 and on, all free; 98,893 cells read
       back
   * - the same, then PLACED set through the 517 old handles
     - slots 54292, 18486, 54 and 48 among them; the reader stops with
       signal 6

The place session was not changed, because a change to it runs the
place and route steps again (about 55 minutes on four threads), and the
routed database is sound apart from the free list. ``make eco-final``
instead writes the routed database as DEF and reads it into a new
database (``flow/bfd_engine/eco_rebuild.tcl``), whose tables have no
free slots. DEF drops the supply connection rules, the routing layers
and the dont_touch marks of the 36 spare and ECO cells, so the script
sets them again. Without the rules, the final report's global_connect
warned that none were set (ODB-0378) and joined nothing.

A DEF written from a rebuild of the routed database is the same as the
routed database's own DEF, except that VDD and VSS leave the NETS
section because the rebuild marks the supply pins of the spare and ECO
cells special. Every cell's name, master, library, place, orientation
and status, every net's pins and every port's shapes agree. 600 cells
created in that rebuild read back (99,494 cells). That check was made
before the script set the block settings again, which do not change the
DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``make eco-final``
     - Before
     - After
   * - Fill
     - 528 fill and decap cells; database not readable
     - 528 fill and decap cells; database reads back
   * - Final database
     - none
     - 99,422 cells (frozen 99,400), 58,544 of them fill
   * - GDS and views
     - none
     - GDS, LEF, Liberty (slow, fast, typical), SPEF, netlist

6 Full sign-off
===============

The whole configuration was run in the patched copy on the final
database, GDS and views, twice with four threads. The first run ended
SIGNOFF FAIL on three checks. The power and ir checks take their
activity from the workload run on the final netlist, which misses its
rate as the bench's workload run does, so they made no figure. Both are
now listed in ``signoff/pending`` with that cause. The record check
found no row for the ECO in ``runs/signoff.csv``, which the patched copy
did not hold. ``make eco-signoff`` now copies it in, and the second run
(``--record``) wrote the ECO's row, which is committed.

The second run ended SIGNOFF OPEN in 19 minutes. 22 checks pass, every
check of the layout among them, and the six open ones all rest on the
workload miss. The verdict lines are kept in
``runs/excerpts/signoff-engine-eco-2.txt``, with the frozen check's
items from a run of that check alone (``-v``). The results are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - frozen
     - PASS: outline, pins, pin_order and placement unchanged against
       the frozen final database; cells_added 14, cells_removed 3,
       cells_moved 0, nets_rerouted 407
   * - goals
     - PASS: 14 cells added (at most 14), 407 nets routed again (at
       most 600), die 112.32 by 172.8 um
   * - equiv, rtl, structure
     - PASS, with scan_en and test_mode held at 0
   * - slack, corners, parasitics, electrical
     - PASS: setup +5.9 ps (func, SS), hold +4.8 ps (FF)
   * - drc, lvs, routing
     - PASS: no violation in the 44 windows that the deck ran, beside
       16,270 markers of the rules that stock blocks break; the metal
       and vias traced to the cells' pins
   * - placement, grid, size, macros, crossings, clocks, sdc,
       constrained, exceptions, design
     - PASS
   * - bench, gatesim, coverage, mutants, power, ir
     - OPEN: the workload run misses its rate (6.938 GB/s against 7.1)
       on the RTL and on both netlists, and every other bench and
       gate-level run passes

The setup and hold figures equal those of the route step's own
extraction (section 3), so fill and the rebuild changed neither.

7 Not run
=========

The place session's writes through the handles of destroyed cells are
still in ``eco_zero_change.tcl``. After the rebuild before fill they no
longer matter, and mending them in the script costs a new place and
route.

The route step, fill and GDS had first been tried on the clean run's
detailed route database, which still held the frozen flow's 89 router
violations. Its fill and GDS steps ran on the placed ECO in 3.5 minutes
and read back, and its route was stopped in the fourth pass with 238
violations, most of them the base's own.

The make targets were run with ECO_FROZEN=build/frozen, a link to a copy
of the clean run's final engine, its views and its flow constraints, so
that make did not examine the frozen stages. The sign-off runs were
started by hand in the patched copy with the steps of ``make
eco-signoff``, the second with ``--record``, and ``make signoff`` does
not yet include the ECO's run. The lock check is not applicable in the
patched copy, which has no lock folder beside it. The ECO has no power
or IR figure while the workload run misses its rate. The top with the
changed engine in its four placements, and a DEF comparison beyond
sign-off's frozen check, were not run.
