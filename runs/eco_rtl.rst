==================================
Centaurus-BFD zero-change undo RTL
==================================

1 Runs
======

The zero-change undo ECO of the Centaurus-BFD Specification, section 14,
was applied as an RTL patch to a copy of the frozen sources, run on the
patched bench and synthesized. The commands below were run from the
repository root on three cores at low priority. Sections 1 to 6 cover the
first patch, which kept the frozen reset defaults, and section 7 the reset
value of MAX_ITERATIONS that the patch now lowers to 4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make eco-tree``
     - 46 files patched into ``build/eco/tree``, no fuzz, no reject
   * - ``make eco-bench``
     - 8 of 9 runs of the patched design pass, the workload fails on its
       rate (listed in ``signoff/pending``). The frozen design passes the
       zero-change run on the frozen cases and fails it on the ECO's.
   * - ``make eco-synth``
     - 34,504 cells against 34,522 for the frozen engine
   * - ``python3 model/figures.py`` and ``--eco``
     - model figures of 10,000 workload codewords, below
   * - ``eco/refresh_patch.sh``
     - rewrites the patch byte for byte

The patched RTL follows the model on all 56 decodes of the zero_change
case (seven codewords under eight configurations) and on every other case
with the ECO's expectations. The run lines of ``make eco-bench`` were:

.. code-block:: text

   OPEN build/eco/bench/eco test=workload, listed in signoff/pending
   PASS build/eco/bench/eco test=failures
   PASS build/eco/bench/eco test=config
   PASS build/eco/bench/eco test=ring
   PASS build/eco/bench/eco test=random
   PASS build/eco/bench/eco test=reset
   PASS build/eco/bench/eco test=framing
   PASS build/eco/bench/eco test=idle
   PASS build/eco/bench/eco test=zero_change
   PASS build/eco/bench/frozen test=zero_change
   PASS the frozen design fails the ECO's zero-change expectations
   PASS build/eco/bench/frozen test=workload

2 Figures
=========

The bench figures below come from the ``test=workload`` runs of the two
designs, each on its own expectations of the same 80 codewords, over the
window of 64 codewords after the first 16.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Frozen
     - ECO
   * - ``gbytes_per_s``
     - at least 7.1
     - 7.1111
     - 6.9380
   * - ``mean_iterations``
     - at least 2.0
     - 2.2812
     - 2.4219
   * - ``rollbacks_per_codeword``
     - reported
     - 0.0000
     - 0.0000
   * - ``engine_cycles_per_codeword``
     - at most 576
     - 516.44
     - 538.66
   * - Failed codewords in the window
     -
     - 0
     - 4

The model gives the figures below over 10,000 workload codewords, with
156 cycles for the init pass, 158 per iteration and 144 per replay.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Frozen
     - ECO
   * - Mean iterations
     - 2.172
     - 2.245
   * - Rollbacks per codeword
     - 0.0017
     - 0.0001
   * - Replays per codeword
     - 0
     - 0
   * - Failure rate
     - 0.48%
     - 3.61%
   * - Engine cycles per codeword
     - 499.2
     - 510.8

These cycle counts were measured first. A probe in a scratch copy of the
frozen bench printed the sequencer's start and decisions in
``test=failures``: 155 cycles from start to the init decision, 158 between
iteration decisions, 302 for a replay and its iteration, and one idle cycle
before the next start. The model had used 156 per iteration and 148 per
replay, and now uses the sequencer's figures.

3 Workload rate
===============

The patched design misses the rate on the bench's workload:

.. code-block:: text

   FIGURE gbytes_per_s 6.9380
   FIGURE engine_cycles_per_codeword 538.66
   [14278] window of 64 codewords over 9446 cycles
   ERROR throughput 6.9380 GB/s is under 7.1 (cycle 14278, ring edge 1784)

The frozen window spans 9,216 cycles. At the reset defaults the ECO fails
workload codewords 3, 22, 62, 65 and 66, which the frozen engine corrects in
three or four iterations, and each of them now runs six. A failed codeword
keeps its channel slot until its egress ends, and the failures' egress
follows one another in order. A probe of ``in_ready`` in a scratch copy of
the patched bench found two stalls of 115 cycles each, with codewords 73
and 76 waiting, each ending within three cycles of the status beat of
codeword 62 and of codeword 65. The engine figure stays under 576, so the
loss comes from the failures' slots and egress and not from decoding time.

No fix was made. The RTL follows section 14 exactly, and the reset defaults
were chosen for the frozen rule, which the specification keeps for the ECO.
The miss stands in ``signoff/pending`` as ``eco-bench-eco-test_workload``,
and section 14.4 of the specification states it.

4 Synthesis
===========

The patched engine was synthesized with the frozen engine's script and
settings into ``build/eco/synth/bfd_engine.v``, the ECO's equivalence
reference.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - ECO
   * - Cells
     - 34,522
     - 34,504
   * - Flops (DFFHQNx1)
     - 3,888
     - 3,891
   * - Area (um2)
     - 9,029.86
     - 9,036.35

The three flops are the registered i >= 3, the any-flip bit in stage W1
and the armed flag in stage W2. The cell count falls by 18 because the
logic mapping of the weight trees and compares moved, while the area grows
by 6.5 um2.

5 Checks seen failing
=====================

Each target was run once on a bad input with ``ECO=build/eco_fault``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Bad input
     - Result
   * - ``make eco-tree``
     - a patch whose decoder hunk does not match the frozen RTL
     - ``Hunk #5 FAILED at 396``, "does not apply", exit 2
   * - ``make eco-synth``
     - a patch that applies but uses an undeclared signal
     - ``use of undeclared identifier 'second_unchanged_bit'``, exit 2
   * - ``make eco-bench``
     - the frozen design on the ECO's zero-change cases, in every run
     - codeword 1 leaves after 8 iterations where the ECO's expectation
       has 3, and the run fails as it must
   * - ``make eco-bench``
     - the patch without its RTL hunks, so the frozen RTL meets the ECO's
       expectations
     - 8 runs FAIL (failures, config, ring, random, reset, framing, idle,
       zero_change), exit 2

The first try of the last row stopped after four runs with status 141,
because ``grep | head`` under ``pipefail`` took a broken pipe when a log
held more than five error lines. The error lines are now taken with
``grep -m 5``, and the second try ran every run. A run listed in
``signoff/pending`` is reported as OPEN whatever its error, so the
workload run of this bad input read OPEN too, with its data errors
printed above that line.

6 Reset defaults
================

The reference model was run with the ECO's rule on 10,000 codewords of its
channel and on the 80 workload codewords, with reset defaults chosen from
the mechanism rather than swept. Each workload codeword that the ECO fails
(22, 62, 65 and 66) ends its second iteration in a small trapping set at
W = 6: three wrong bits on shared checks, each with two unsatisfied
checks. The frozen rule leaves it in iteration 3 by flipping one of them
back, a column with one flipped bit and no change of weight, which the
ECO's rule undoes. The weights do not enter the change of weight, so they
cannot help, and every threshold table leaves some wrong flip whose
revert is such a column. The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Rule and defaults
     - Failure rate
     - Mean iterations
     - Window failures
   * - Frozen rule, frozen defaults
     - 0.48%
     - 2.172
     - none
   * - ECO rule, frozen defaults
     - 3.61%
     - 2.245
     - 22, 62, 65, 66
   * - ECO rule, thresholds 3,2,2,1,1,1,1,1
     - 3.49%
     - not kept
     - the same four
   * - ECO rule, MAX_ITERATIONS 8
     - 3.45%
     - not kept
     - the same four
   * - ECO rule, MAX_ITERATIONS 4
     - 3.66%
     - 2.173
     - the same four

No default in range brings the failure rate near the frozen 0.48%. With
MAX_ITERATIONS = 4 the four failures leave after 788 decode cycles instead
of 1,104, and an event model of the workload window, which matches the
bench at both the frozen design's and the ECO's defaults (9,216 and 9,443
cycles against 9,446), puts the rate back at 7.111 GB/s with 518.9 engine
cycles per codeword. That is an estimate, not a bench run. It would change
the reset value of MAX_ITERATIONS in the top's configuration register (bit
1 of ``max_iterations_q``), so the ECO would reach both levels, and the
min-sum decoder's load would stay about 7.6 times the frozen design's. The
decision is left open, and the ECO keeps the frozen defaults.

7 Reset value of MAX_ITERATIONS
===============================

The workload miss of section 3 comes from failures that hold their slots
for six iterations. Three changes that shorten them were tried on the
patched bench's workload run. The first two were trial patches in scratch
copies, built with the patch's bench command and not kept.

1. An exact skip in the engine's sequencer. From iteration 3 on, an
   iteration that commits no flip leaves the state as it found it, so a
   following iteration with the same threshold would repeat it exactly.
   The trial counted such an iteration without its pass. Codewords 62, 65
   and 66 commit flips in iteration 3 and skip only iteration 5, so they
   still decode for 947 cycles.
2. MAX_ITERATIONS reset to 5, which ends every failure after 946 cycles.
3. MAX_ITERATIONS reset to 4, which ends every failure after 788 cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Patched design
     - Rate (GB/s)
     - Window (cycles)
     - Engine cycles
   * - Rule, MAX_ITERATIONS 6 (section 3)
     - 6.9380
     - 9,446
     - 538.66
   * - Rule and skip, MAX_ITERATIONS 6
     - 7.0552
     - 9,289
     - 538.66
   * - Rule, MAX_ITERATIONS 5
     - 7.0560
     - 9,288
     - 528.78
   * - Rule and skip, MAX_ITERATIONS 5
     - 7.1111
     - 9,216
     - 528.78
   * - Rule, MAX_ITERATIONS 4
     - 7.1111
     - 9,216
     - 518.91

The bench counts engine cycles from the status beats, so the skip leaves
that figure unchanged. Only a failure time of 788 cycles, or the skip
together with MAX_ITERATIONS 5, keeps ingress running. The reset value 4
was kept, because it needs no change in the engine and the skip would add
sequencer logic to the engine's ECO. In the model it raises the failure
rate from 3.61% to 3.66% (Centaurus-BFD Specification, section 14.5).

The model takes the ECO's reset defaults as ``ECO_DEFAULT``, and
``generate.py --eco`` writes them into the patched package and into every
case that runs at the reset defaults. Codewords are still chosen by the
frozen engine's outcomes, so both sets of cases hold the same words, and
the frozen cases are unchanged byte for byte. Some roles of the failures
and rollback cases no longer hold at MAX_ITERATIONS 4 (a replay at the
reset defaults, for example). Their second configuration still covers
replays and second rollbacks. ``make eco-bench`` on the new patch (43a92b8)
gave:

.. code-block:: text

   PASS build/eco/bench/eco test=workload
   PASS build/eco/bench/eco test=failures
   PASS build/eco/bench/eco test=config
   PASS build/eco/bench/eco test=ring
   PASS build/eco/bench/eco test=random
   PASS build/eco/bench/eco test=reset
   PASS build/eco/bench/eco test=framing
   PASS build/eco/bench/eco test=idle
   PASS build/eco/bench/eco test=zero_change
   PASS build/eco/bench/frozen test=zero_change
   PASS the frozen design fails the ECO's zero-change expectations
   PASS build/eco/bench/frozen test=workload
   eco    FIGURE gbytes_per_s 7.1111
   eco    FIGURE mean_iterations 2.2969
   eco    FIGURE engine_cycles_per_codeword 518.91

The row ``eco-bench-eco-test_workload`` left ``signoff/pending``.

8 Not run
=========

The layout ECO on the routed engine, its DEF comparison, the top with the
four patched placements and the ECO's own sign-off configuration are
separate work and were not run, so the timing of the added logic on the
undo path is unchecked beyond synthesis. The patched design has had no
gate-level simulation, coverage, mutant, equivalence, four-state or scan
run. With the ECO's expectations the saturation case no longer saturates
the Flipped bits field (14,458 of 16,383), so the ECO's coverage run may
miss that branch. The frozen bench itself, as frozen, was not rerun beyond
the probe runs above.
