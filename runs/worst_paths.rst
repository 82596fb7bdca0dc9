====================================
Centaurus-BFD worst signed-off paths
====================================

1 Run
=====

``make worst-paths`` times each level in func mode from its final database
with the parasitics that ``make flat-timing`` extracts: setup at SS and hold
at FF, with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty and the
memories' doubled derate, as in the sign-off constraints. The engine is
timed alone. The top is timed flat with its four engines, and the paths
that stay inside one engine are left out, since they are the engine's. The
tables list the ten worst paths of each check and then the worst path of
each group, found by a search of its own. The tables in runs/worst_paths/
are copies of build/worst_paths/ from the layouts of release-3 (section
22.3 of the runs record), whose engine tables equal those of clean-1. Every figure rests on the kit's typical-only SRAM models
and is an estimate.

The groups are told apart by the path's ends: ``read`` starts at a memory,
``write`` ends at one, ``undo`` starts or ends at a stage W2 or C register
of the decoder (the undo decision and its landing), ``syndrome`` starts or
ends in the syndrome array, ``ports`` at a port, ``boundary`` on the other
side of an engine pin (top only), and ``logic`` is the rest.

2 Engine
========

The table below gives the worst path of each group at each check.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Group
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
   * - Syndrome loop
     - +6.9
     - +4.8
     - ``score_level_agree[0]`` to ``check_row[6].value[44]``
   * - Undo
     - +264.1
     - +5.0
     - weight tree stage 5 to ``commit_undo``
   * - Memory reads
     - +372.3
     - +218.6
     - channel memory 1 to the egress data register
   * - Memory writes
     - +155.2
     - +20.7
     - slot manager to decision memory 3
   * - Ports
     - +38.6
     - +8.1
     - ``rst_n`` to the root clock gate's enable

Syndrome loop. All ten worst setup paths run from the score level
registers of stage S through the threshold compare, the flip mask and the
three mux levels of an inverse rotator into a syndrome flop. The path
takes 926 ps of logic, and the syndrome flops are clocked 23 ps before the
score registers, because their gated clocks leave the tree earlier. Two
cells carry 171 ps of it: the OA211 that drives 13 rotator inputs (124 ps
of slew) and the OR2 after it (91 ps). Margin would come from
clocking the syndrome array's gated branches later by the same 23 ps,
which its hold (+4.8 ps at FF, on scan hops) does not allow without delay
cells on those hops, or from splitting that 13-load net.

Undo. The undo decision of stage W2 starts at the weight trees' last
pipeline register, so it has 264 ps to spare at SS, and the undo's landing
through its own inverse rotators into the syndrome (stage C) has at least
as much. The zero-change undo ECO adds an equality compare
beside the existing magnitude compare on the first of these; its routed
ECO database measured +172.2 ps there (Centaurus-BFD zero-change undo
layout record). Hold on the undo group is set by scan hops from the
commit select registers into syndrome flops (+5.0 ps), whose data path is
one flop's clock-to-output against the skew between two gated branches.

Memory reads and writes. The memories' reads are not critical at the
signed-off corners: the worst read path, from a channel memory to the
egress register, has 372 ps to spare, because the read data is registered
beside each memory before the scoring logic. The worst write path, from
the slot manager to a decision memory's data input, has 155 ps. Hold at
the memories' inputs is +20.7 ps at worst, from the pads that the global
route stage puts at memory inputs under 25 ps. A read's hold is +218.6 ps
at worst, since the memories' clock-to-output is long.

Ports. The reset input reaches the root clock gate's enable with 38.6 ps
to spare, against the port budget of 500 ps for inputs. Output hold is
+8.1 ps at ``ret_data[31]``, whose register sits at the pin.

3 Top
=====

The table below gives the worst path of each group that touches the top's
own logic.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Group
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - Ports
     - +37.6
     - +4.9
     - ``out_ready`` to the return unit's buffer count (setup),
       ``scan_in[23]`` to a scan input of engine 1's counters (hold)
   * - Boundary
     - +407.4
     - +2.4
     - engine 0's ``ret_last`` register to its return station

Ports. The top's setup is set by ``out_ready``, which reaches the return
unit's buffer count and reservation registers after the input delay of
its interface in the specification, with 37.6 ps and more to spare.
Margin would come from registering ``out_ready`` once more ahead of the
credit logic, which the five-cycle port latency allows. Hold at the ports
is +4.9 ps at a scan input in func mode.

Boundary. Nine of the ten worst hold paths cross an engine pin, most of
them from the egress registers of engines 0 and 1 into their return
stations. The worst, engine 0's ``ret_last`` register into its station,
ends 2.4 ps above the limit, which flat timing finds too (make
flat-timing of release-3). Setup across the boundary has 407 ps to
spare. Margin would come from a second hold pad on the return stations'
inputs, or from a tree that clocks those stations earlier, which the
boundary skew (-22.2 to +10.2 ps on ``clk``, make boundary) allows.
