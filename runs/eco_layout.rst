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
it. ``make eco-final`` runs the frozen final stage's fill, report and GDS
steps in a work folder of its own, and ``make eco-abstract`` writes the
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

5 Not run
=========

``make eco-final`` failed. Its fill step placed 528 fill and decap cells
in the gaps and wrote a database that OpenROAD cannot read back: the
next step stopped in the database reader (signal 6 from odb::operator>>
of _dbBlock, an index past the end of a dbMTerm vector). The routed
database itself reads back. The same fault follows 600 instances created
by script in the ECO's placed or routed database. In the frozen final
database the same 600 read back, alone and after each of these edits of
the place session: a spare flop renamed, 517 fill cells removed (in the
same session as 11 new cells and in an earlier one), 20 new nets, a
spare's pin moved to a new net and its dont_touch cleared and set. The
legalization with padded new cells, or a combination of the edits,
remains, and the cause was not found before this record. Until it is,
the ECO has no final database, GDS or views, and the full sign-off run
of signoff/bfd_engine_eco.toml (routing, drc, lvs, slack and power on
the final layout, gatesim on the final netlist, frozen on the final
database, the goals and the record) was not made.

The route step, fill and GDS had first been tried on the clean run's
detailed route database, which still held the frozen flow's 89 router
violations. Its fill and GDS steps ran on the placed ECO in 3.5 minutes
and read back, and its route was stopped in the fourth pass with 238
violations, most of them the base's own. The make targets were run with
ECO_FROZEN=build/frozen, a link to a copy of the clean run's final
engine, its views and its flow constraints, so that make did not examine
the frozen stages. make eco-signoff needs the RTL patch's eco-tree and
eco-synth, and make signoff does not yet include the ECO's run. The lock
check is not applicable in the patched copy, which has no ../shared/lock
beside it. The top with the changed engine in its four placements, and a
DEF comparison beyond sign-off's frozen check, were not run.
