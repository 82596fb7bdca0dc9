===========================
Centaurus-BFD Design Review
===========================

The table below holds every fault that the reviews of the plan found, each
with its failing case, its severity, the fix or the reason for none, and the
bench run or flow check that covers it. Rows 1 to 13 come from the review of
the first plan and rows 14 to 17 from the review of the plan as fixed. Rows
18 to 22 come from the review of section 14 of the specification, the
zero-change undo ECO, and rows 23 to 29 hold the hazards of that change.
Rows 30 to 41 come from the review of the signed-off frozen design. Rows 46
to 50 come from the review of section 14 after the ECO lowered the reset
value of MAX_ITERATIONS, and rows 51 and 52 from release-2. Rows 53 and 54
come from the review of the signed-off design's rate behind failures and
of its ring reset, and row 55 from release-3. Rows 56 to 58 come from the
review of the decision slot halves that mend row 53, and rows 59 and 60
from release-4. The specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After reset the root clock gate is closed and the wake, reset and
       credit registers sit behind it, so the first codeword's beats land on
       unclocked registers and the tag FIFO jams after eight dispatches.
     - High
     - Wake and reset drive the root gate's enable directly, and an engine is
       busy while it holds any codeword.
     - ``test=idle``
   * - 2
     - Credits in flight when an engine sends a status beat are spent on its
       next finished codeword, which then leaves ahead of the head codeword
       on another engine. Each hand-over also costs a full credit loop.
     - High
     - The engine reports each codeword's beat count (129 or 289), the return
       unit grants exactly that many and turns to the next entry's engine as
       soon as the last one is out, and no engine sends past a status beat.
     - ``test=random``, ``test=workload``
   * - 3
     - Registers on both sides of every engine boundary make the ring take 9
       to 11 ring cycles to engine 3, against a limit of five.
     - High
     - One register per node, no register in the top's ring wiring, and an
       exit register before ``ring_out``, so a byte takes six ring cycles
       end to end.
     - ``test=ring``
   * - 4
     - With 8 tags, a failure at eight iterations leaves 1,852 cycles after
       its first beat against a window of 1,152, so ingress stops for 700
       cycles. Dispatch checks only channel slots, so 13 codewords can be
       outstanding.
     - High
     - 16 tags with dispatch stopping when they are full, empty engines
       chosen first, and MAX_ITERATIONS 6 by default.
     - ``test=failures``
   * - 5
     - A replay restores the state exactly, so the next iteration with the
       same threshold and weights rolls back again, until MAX_ITERATIONS,
       wasting over 2,000 cycles on a codeword that must fail.
     - Medium
     - Fail at once when the next threshold equals the current one, and skip
       the replay in the last iteration.
     - ``test=failures``
   * - 6
     - Configuration taken at engine start reaches codeword 24 but not 25 to
       27, depending on synchronizer timing. With the ring side in reset the
       engines stop at their next codeword start.
     - Medium
     - Configuration lives in the top's core domain, is taken per codeword
       at its first beat and sent with the load, and the status beat carries
       the configuration generation.
     - ``test=config``, ``test=reset``
   * - 7
     - The weight change of column c counts the speculative flips of columns
       c - 2 to c - 4 before their undo lands, so a column that raises the
       weight can commit, and every column without flips has a change of
       exactly zero, which the expected ECO would undo.
     - Medium
     - The change is defined against the syndrome as read, the model follows
       it and the exact recount bounds it. The ECO condition requires at
       least one flipped bit.
     - ``test=workload``, ``test=failures``
   * - 8
     - The status beat needs 65 bits or more.
     - Medium
     - A field table of exactly 64 bits, weights stored halved because they
       are even, and saturating counts.
     - ``test=failures`` (saturation case)
   * - 9
     - The macros cannot face the logic from the north and south edges. A
       90 degree turn puts their M4 pins across the M4 tracks, and their pin
       edges add up to 344 um against a 150 um outer edge.
     - Medium
     - R0, MX, MY and R180 only, vertical columns toward the outer edge with
       at least 8 um of pin channel in front of each, and outer columns
       reaching the logic over inner ones on M5 and M6.
     - floorplan check
   * - 10
     - The occupancy table leaves out rollbacks. The margin of 108 cycles is
       less than one 148-cycle replay, and one replay per codeword gives
       6.65 GB/s.
     - Medium
     - A replay row and a stated limit of 0.73 replays per codeword, with
       the workload reporting its rollbacks per codeword.
     - ``test=workload``
   * - 11
     - The engine boundary has no hold budget. About 800 boundary bits face
       30 ps of skew, 8 ps of uncertainty and OCV with only clock-to-output
       between the registers.
     - Medium
     - Each side's data changes no earlier than 40 ps after its mean clock
       at the pin, and each side fixes its own hold against that.
     - flat timing (not built yet)
   * - 12a
     - The root clock gate has no test enable, so the engine trees do not run
       in shift mode.
     - Low
     - ``test_mode`` is the root gate's test enable.
     - scan shift simulation (not built yet)
   * - 12b
     - A port can accept a beat on the edge after its reset pin falls.
     - Low
     - Every port is closed from the first edge of its clock at which its
       reset pin is low.
     - ``test=reset``
   * - 12c
     - The first column after an idle gap arrives late unless the wake
       travels ahead of it.
     - Low
     - The wake travels two stages ahead of the first column.
     - ``test=idle``
   * - 12d
     - The hold buffers on the memory inputs, about 1,000 per engine, are
       outside the cell estimate.
     - Low
     - They are counted after the clock tree, and the utilization target
       includes them.
     - floorplan check
   * - 12e
     - An engine outline off the row and track grid puts mirrored copies off
       track.
     - Low
     - Outline and position are multiples of the row height and the M4 and
       M6 pitches.
     - floorplan check
   * - 12f
     - The beat order of a failed codeword is ambiguous.
     - Low
     - For each column in order, its hard bits and then its reliability
       bits.
     - ``test=failures``
   * - 13
     - The requirements expect 32 bits per cycle to keep pace just barely,
       but the init pass makes 32 fall short (900 cycles against 576).
     - Low
     - None. BITS_PER_CYCLE stays at 64, which meets the rate, and the
       specification states that at least 52 keep pace.
     - ``test=workload``
   * - 14
     - At default settings codeword 0 fails after six iterations and five
       replays while the others take two. Engine 0 then holds only codewords
       0 and 4, so the block holds 14 codewords rather than 16 and ingress
       loses at least 266 cycles.
     - High
     - A codeword fails at its second heavier iteration without replay, so
       its egress ends by about cycle 1,690, and the stall bound is derived
       from 14 codewords (2,016 cycles).
     - ``test=failures``
   * - 15
     - A misplaced ``in_last`` can hang the return or misalign the traffic
       behind it.
     - High
     - A codeword ends at ``in_last``. A short one is padded to 144 columns,
       beats beyond 144 are discarded until ``in_last``, and either case
       returns as failed with iteration count 0.
     - ``test=framing``
   * - 16
     - The throughput window hides an engine shortfall. At 0.9 rollbacks per
       codeword an engine needs 601 cycles per codeword, and the first stall
       comes near the 77th codeword, outside the window.
     - Medium
     - The bench also averages the engine cycles per codeword over the
       window (``engine_cycles_per_codeword``) and fails above 576.
     - ``test=workload``
   * - 17
     - The ring accepts configuration writes while the core is in reset, and
       they are lost without notice.
     - Medium
     - Every access gets a response byte, done or refused. Accesses are
       refused while the core is in reset or an earlier write is pending,
       and a refused write has no effect.
     - ``test=ring``, ``test=reset``
   * - 18
     - Section 14.4 counted engine cycles as 156 per iteration and 148 per
       replay, leaving out the 156-cycle init pass, while sections 4 and 5.6
       and the bench use 158 and 144.
     - Medium
     - The sequencer's counts are stated once: 156 for the init pass with
       the idle cycle before the next start, 158 per iteration and 144 per
       replay. The model uses them (499.2 cycles per codeword frozen, 510.8
       with the ECO).
     - ``test=workload`` of the patched bench (``make eco-bench``),
       ``figures.py``
   * - 19
     - The figures of section 14.4 show 0.0017 rollbacks per codeword and no
       replay without defining either, so the rows read as inconsistent.
     - Low
     - A rollback is a heavier iteration, counted whether replayed or not,
       and a replay is the restoring pass, made only when the codeword goes
       on. A heavier last iteration fails at once without replay, and every
       rollback at the reset defaults is in iteration 6, the last.
     - ``test=zero_change`` (configuration 4, a heavier iteration 3 at
       MAX_ITERATIONS)
   * - 20
     - Section 14.2 called the fail-at-once reason exact only from iteration
       3 on, but a heavier iteration 1 is followed by an iteration with the
       same undo rule, so only a heavier iteration 2 is inexact.
     - Low
     - The text says the reason is exact for every heavier iteration except
       iteration 2.
     - ``test=zero_change`` (configuration 6, a heavier iteration 2 before
       an equal threshold)
   * - 21
     - The example of section 14.3 promised correction in s + 1 iterations
       for any s, but at s = MAX_ITERATIONS the frozen engine fails with
       W = 4.
     - Low
     - The rows are bounded by MAX_ITERATIONS, and a row for s =
       MAX_ITERATIONS gives the failure.
     - ``test=zero_change`` (the example word under configurations 0 to 4,
       which include s = MAX_ITERATIONS = 3)
   * - 22
     - Section 14 did not cite the sections that define the undo timing, the
       fail-at-once conditions, stages W2 and C, MAX_ITERATIONS, the
       thresholds, the status fields and the 9% limit, and it said that only
       zero-change flips could move a codeword on.
     - Low
     - Each is cited by section number and title, and "only" reads
       "mostly", because a column can lower the weight with a mixture of
       bits.
     - None, a text fix
   * - 23
     - A column undone by the rule was tested against the change as read,
       which holds the speculative flips of columns c - 2 to c - 4, so its
       true change can be other than zero, and the recount must still see
       every such undo.
     - Medium
     - The recount follows the drain as before, and a column undone by the
       rule takes the same stage C undo, log word and counts as any undone
       column, so the recount stays exact.
     - ``test=zero_change``, ``test=failures`` (the neighbour_undo case with
       the ECO's expectations)
   * - 24
     - A rollback meets the rule. The replay must restore a state in which
       columns undone by the rule left no trace, and the iteration after
       a replay of iteration 2 must take the rule by its own number 3.
     - High
     - An undone column writes a zero log word. The sequencer counts the
       iteration up at the decision before the replay, and the rule's
       enable is registered from that count, so the iteration after the
       replay uses it.
     - ``test=zero_change`` (configuration 5, codewords 1 and 2), model
       self-test across rollbacks and replays
   * - 25
     - In the last iteration the rule could be skipped or a heavier last
       iteration replayed.
     - Medium
     - No exception: the rule acts in iteration MAX_ITERATIONS when it is 3
       or more, and a heavier last iteration fails at once.
     - ``test=zero_change`` (configuration 4, MAX_ITERATIONS 3)
   * - 26
     - A heavier iteration 2 followed by an equal threshold fails at once,
       although iteration 3 would have used the rule and might not end
       heavier.
     - Low
     - None. The sequencer stays as frozen, so the failure time bound of
       section 5.5 holds, and section 14.2 states the case.
     - ``test=zero_change`` (configuration 6, codeword 5)
   * - 27
     - The rule lands on the undo path. Stage W2 decides the undo that gates
       the undo selects, the decision write and the log write in stage C,
       and another compare after the weight trees could break the 1 GHz
       cycle.
     - Medium
     - i >= 3 is registered in the sequencer and combined with the column's
       registered any-flip bit in stage W1, so stage W2 adds only an
       equality compare beside the existing magnitude compare and one gate.
     - The ECO's sign-off on its routed engine (release-2: setup +5.9 ps,
       hold +4.8 ps)
   * - 28
     - With the ECO's expectations the saturation case's first codeword
       stops at 14,458 flipped bits, so no bench case saturates the Flipped
       bits field of the patched engine.
     - Low
     - None yet. The ECO's coverage run of release-2 leaves that branch
       (the saturating sum of the Flipped bits count) uncovered and passes
       at 98.7% of branches. A codeword that saturates with the rule is
       still to be drawn.
     - The ECO's sign-off coverage (release-2)
   * - 29
     - At the reset defaults the ECO fails more codewords (3.61% against
       0.48% in the model). A failure keeps its channel slot until its
       egress ends, so failures close together leave engines without a
       free slot. On the bench's workload the ECO fails codewords 22, 62,
       65 and 66 of the window, and ingress stops for 230 cycles.
     - High
     - The ECO lowers the reset value of MAX_ITERATIONS from 6 to 4, so a
       failure ends after 788 cycles instead of 1,104. The patched design's
       workload run gives 7.11 GB/s with 519 engine cycles per codeword
       (6.94 GB/s and 539 before). An exact skip of repeated iterations and
       a reset value of 5 each fell short (runs record, section 7).
     - ``test=workload`` of the patched bench (``make eco-bench``)
   * - 30
     - The sign-off limits did not hold the frozen outline or the engines'
       pace, so a larger die or a slower engine could still pass.
     - Medium
     - The locked limits now hold die_area_um2 goals (engine at most 19,409
       um2, top at most 100,792 um2) and a goal of at most 576 engine cycles
       per codeword at the top.
     - The lock and goals checks of both sign-off runs of clean-1
   * - 31
     - Both levels passed sign-off stage by stage, from build folders that
       earlier runs had filled, and no single run from committed files had
       reproduced the result.
     - High
     - One make signoff from a fresh clone with an empty build folder, at the
       pinned thread counts, recorded with its stage times and commit. It
       stopped in the top's fix stage, whose two faults were fixed, and the
       stages from there were run again on its build folder.
     - clean-1 and clean-1c
   * - 32
     - make signoff took about six hours. The engine's first two ECO rounds
       routed 6,435 and 2,288 nets again, largely because 223 memory input
       hold pads were found only after detailed routing.
     - Medium
     - Memory input hold pads are placed at global route, after its repair,
       to 25 ps at the fast corner. The idle-power model builds with eight
       jobs, and the engine's sign-off runs beside the top's layout.
     - Stage times of clean-1 against engine-eco-14 and the earlier stage
       runs
   * - 33
     - Survivors of the mutant checks: engine 8, 10, 13, 20, 95 and 105, top
       10, 17, 21 and 93.
     - Medium
     - Top 10 and 21 are caught by the engine counts of codewords offered one
       at a time to a quiet block, and top 17 and 93 by the unit benches of
       the ring node and the slot manager. The engine's survivors and the
       tests that stand for them are listed in its mutant record.
     - ``test=idle``, ``make unit`` and ``make unit-fault``, the mutant
       records of both levels
   * - 34
     - The README quoted mutant figures (26 of 30, 14 of 20) that no named
       run had reported.
     - Low
     - The README quotes the figures of the sign-off runs that it names.
     - The sign-off runs of clean-1
   * - 35
     - RING_SEES_CORE_RESET, RING_SEES_CORE_READY, CONFIG_PENDING and
       STATISTICS_DELAY were open in the interface, and the bench checked
       loose bounds.
     - Medium
     - Each value is derived from the reset pipeline and the handshakes and
       entered exactly or as the range that the synchronizer phase allows.
       The bench checks both ends of each range.
     - ``test=ring``, ``test=idle``, ``test=reset``
   * - 36
     - The specification planned 25,000 cells per engine against about 34,500
       at the first synthesis, so the outline's derivation did not follow
       from the stated size.
     - Low
     - The budgets and the outline's derivation use 30,000 logic cells and
       4,500 synthesis buffers per engine.
     - Engine synthesis of clean-1
   * - 37
     - No path of the signed-off databases was recorded, so the margin of the
       undo path, on which the ECO lands, was unknown.
     - Medium
     - make worst-paths lists the ten worst setup paths at SS and hold paths
       at FF of each level in func mode, with extracted parasitics, grouped
       by structure.
     - make worst-paths on clean-1
   * - 38
     - The layout pictures showed fill and the power grid over everything, so
       neither cells nor macros could be read.
     - Low
     - The pictures hide fill and the upper grid, shade standard cells by
       unit and name macros and engines with their orientation.
     - make pictures on clean-1
   * - 39
     - CI took 1,718 s and 2,056 s on clean clones against an aim of 20
       minutes.
     - Low
     - CI lays the engine out only through global placement and runs the
       top's early sign-off on its synthesized netlist, with the RTL sign-off
       runs beside the layout checks.
     - CI on a clean clone (1,183 s, section 19 of the runs record)
   * - 40
     - The top's ECO round logged every rebalance buffer as ahead of the
       top's tree.
     - Low
     - The rebalance returns both counts and the round logs each.
     - The top's ECO round of clean-1
   * - 41
     - The handling of cells that detailed routing cannot reach was repeated
       in the top's fix stage and the ECO rounds.
     - Low
     - One procedure file holds it, sourced by both.
     - The engine's ECO rounds and the top's fix stage of clean-1
   * - 42
     - The ECO sign-off at the top could not start from the frozen top's
       database, which the ECO takes over unchanged, because the frozen
       check refuses a start that is the final database itself.
     - Low
     - The frozen check starts from the frozen top's DEF, written by its
       final stage from that database, and keeps every layer.
     - signoff-top-eco-2
   * - 43
     - A sign-off run that failed lost its log, since the Makefile deletes
       the target of a failed recipe, and make signoff then printed the run
       as not run.
     - Medium
     - Each run writes its log whatever its status, and the signoff target
       judges the run by the log's last line.
     - The top's ECO sign-off after signoff-top-eco-1
   * - 44
     - With every layout stage up to date, make signoff started each level's
       engine and top sign-off together, and the top's levels check could
       read the engine's report while the engine's run had emptied it.
     - Medium
     - Each top run waits for its engine run, for the frozen design and for
       the ECO.
     - release-1 and release-1b (runs record, section 20)
   * - 45
     - Two make files defined the same variable, ``ECO_ENGINE_VIEWS``: the
       ECO top's list of the changed engine's view files overrode the ECO
       checks' folder of that name, so ``make eco-checks`` stopped at its
       input stamp and make signoff failed on the ECO's own checks.
     - Medium
     - The list has a name of its own, and no variable is defined in two
       make files.
     - release-1 (the failure) and release-1b (runs record, section 20)
   * - 46
     - With the ECO the sustained rate holds only at MAX_ITERATIONS 4 or
       less. Software that writes 5, or the frozen 6, gets 7.06 or 6.94
       GB/s on the workload, and the register still accepts 1 to 15.
     - High
     - Section 14.5 and the register table of the interface state the
       limit. The register keeps its range, since the frozen design's
       configurations must still decode as before.
     - ``test=workload`` of the patched bench at the reset value, and the
       trial runs at 5 and 6 (runs record, section 7)
   * - 47
     - One AND gate gives bit 1 a reset value of 0 only if the register
       resets synchronously on the core clock from the active-low
       synchronized core reset. An asynchronous set, the ring clock or the
       active-high reset would keep 6, cross clocks or lose every write.
     - Medium
     - The register is on the core clock, behind a gate that is open in
       reset, with a synchronous reset from the synchronized active-low core
       reset, and section 14.5 says so. The ECO script stops unless the
       reset forces the D input to 1 and D follows the data otherwise.
     - ``flow/bfd_top/eco_reset_default.tcl``, equivalence of the ECO's top
       against the patched top's synthesis, ``test=reset`` (reset values
       read after a core reset alone)
   * - 48
     - The reset value change was not asked for and changes what is seen at
       the defaults: 3.66% failures against 0.48%, 7.6 times the min-sum
       decoder's load, and a changed top with no DEF comparison.
     - Medium
     - Section 14.5 gives the reason and the figures at MAX_ITERATIONS 4 and
       6, and the top's ECO sign-off compares its layout with the frozen
       top's DEF (clock tree, placement, pins and outline).
     - The top's ECO sign-off, frozen check
   * - 49
     - The model's and the bench's engine cycles differ at the same
       settings (499.3 and 518.9 at MAX_ITERATIONS 4), so they cannot come
       from the same codewords.
     - Low
     - Section 14.5 names the bench's window of 64 codewords, in which the
       rule fails 4 (6.3%) against 3.66% in the model.
     - None, a text fix
   * - 50
     - From iteration 3 on an iteration whose flips are all undone is
       repeated exactly while the threshold stays equal, up to
       MAX_ITERATIONS, which costs engine time that the rate depends on.
     - Low
     - None. The sequencer stays as frozen, the failure time stays within
       section 5.5's bound, and section 14.2 states the case. A skip of such
       iterations was tried and not kept (runs record, section 7).
     - ``test=zero_change``, ``test=failures`` of the patched bench
   * - 51
     - The ECO's gate at the top is routed by a detailed route over the
       whole top, which also reworks wires that the ECO did not touch.
       The flat hold of engine 1's egress into its return station, +0.6 ps
       in the frozen design, fell to -0.0 ps, since the capture clock
       arrives 0.7 ps later.
     - Medium
     - None in the ECO stage. On release-3's layouts the frozen top keeps
       +2.4 ps of flat hold and the ECO +2.3 ps (row 55), so the row in
       signoff/pending is removed.
     - ``make eco-checks`` (flat timing) of release-2 and release-3
   * - 52
     - ``build/eco_checks.log`` and ``build/own_checks.log`` are the
       targets of recipes that fail when a check fails, so make deletes
       them, and make signoff then prints the checks as having no
       verdict.
     - Low
     - Both logs are kept on a failed recipe (``.PRECIOUS``).
     - release-2 (the failure)
   * - 53
     - A failure at MAX_ITERATIONS 8 among two-iteration codewords of the
       workload channel delays egress, which is in order and drains the
       delay by only 15 cycles a codeword. The slots, which hold each
       codeword for its whole stay and two of them while it decodes, fill,
       and ingress stalls 171 cycles at codeword 28. At the reset
       configuration a failure among codewords of three or four iterations
       stalls ingress too, and 400 workload codewords with one failure run
       at 7.067 GB/s.
     - High
     - A corrected codeword keeps only the half of a decision slot that
       holds its data columns, two decided codewords share a slot, and the
       younger of two single ones is copied into the other slot's free half
       when a decode needs a slot. Status words move into the slot
       manager's entries, and a failure frees its decision slot at decode
       end. An engine holds five codewords and the tag FIFO 20, so the
       bound of the mean stay rises to 2,408 cycles (sections 5.5 and 6).
     - ``test=slow_failure``, ``test=long_workload`` and
       ``test=low_error_workload`` (``make rate-check``)
   * - 54
     - A ring reset that falls just before a configuration write's
       decision edge reaches node 0's write request, its select and value
       and its copy's valid flag on different path delays. The core can
       then apply the write while node 0 keeps serving the old value and
       generation with Done, or apply the previous write again.
     - High
     - Only the write request samples the asynchronous hold. The select
       and value load at every decision and the copy's flag follows the
       request, so the write is applied or lost whole (section 10).
     - ``make unit`` (``bfd_ring_master`` with a 50 ps spread of the
       fall), ``make unit-fault`` (mutant ``ring_race``)
   * - 55
     - The top's sign-off and flat timing read the port budgets against
       the mean clock arrival, but flat timing takes that mean over both
       levels' registers, about 7 ps earlier at FF. Three dispatch inputs,
       clocked 43 ps after the mean, had +6.3 ps of hold at the top's
       sign-off and -0.9 ps flat (top-final-12).
     - Medium
     - The top's fix stage pads register inputs reached from an input port
       under 15 ps, 10 ps more than other register inputs.
     - ``make flat-timing`` of release-3 (+2.4 ps on top-final-13)
   * - 56
     - The eight channel slots still bound the codewords that wait for a
       decoder. In a cycle model of the plan's rules, a failure at
       MAX_ITERATIONS 6 among codewords of three and
       four iterations keeps its engine's decoder for its whole decode and
       its channel slot through its egress. The other engines each hold one
       codeword decoding and one waiting, all eight channel slots are full
       with 11 codewords in the block, and ingress stalls 36 cycles. Two
       failures four codewords apart on one engine stall 313 cycles (248
       with row 57's fix), and a single failure among two-iteration
       codewords stalls from MAX_ITERATIONS 10 on (129 cycles, 64 with row
       57's fix).
     - High
     - None within the memory plan, and none needed: the sustained rate
       is that of a run of 4,000 workload codewords (section 5.6), which
       the design keeps. A loaded codeword needs 144 channel words and a
       failure keeps its 288 data beats in its channel memory, more than a
       free decision slot holds, and dispatch cannot tell a slow decode
       from a short one when it chooses. Section 5.5 states the stall as
       behaviour.
     - ``test=long_run`` (``make rate-check``), 7.110 GB/s;
       ``test=two_failures`` reports the 50 stall cycles
   * - 57
     - Behind a slow codeword an engine holds three decided codewords, and
       every decode that follows waits 66 cycles for a copy. A
       two-iteration codeword then takes 538 engine cycles instead of 472,
       and the replay margin while the backlog drains falls from 0.72 to
       0.08 per codeword.
     - Medium
     - The decode starts with the copy in the slot that the copy leaves.
       Its init pass reads no decision and writes address k only from
       column 2k on, after the copy has read it (section 6).
     - ``make unit`` (``bfd_slot_manager``), the RTL's assertions in every
       bench run, ``make rate-check``
   * - 58
     - Whether a codeword was copied depends on timing and its status beat
       does not show it, so its decision reads no longer follow from the
       status beat alone.
     - Low
     - Section 6 gives 128 reads for each copy, and the memory activity
       check counts the copies at the slot manager.
     - ``make memory-activity``
   * - 59
     - The engine's timing views carried the 10 fF output load of its
       constraints in every clock-to-output arc, and their single arc,
       from the late analysis, served the early analysis too. The top
       read hold from engine 2's egress registers into
       ``g_station[2].u_station.beat_data_q`` at +31.8 ps at SS, flat
       timing at -3.1 ps (top-final-14).
     - Medium
     - The views are written without the output load, and the top's
       constraints derate the views' early delays by 0.90 in place of
       0.95, since the engine's early analysis reads about 5% less than
       its late one (the cells' smallest input capacitances). The top's
       view then reads -7.7 ps on that path before repair, 4.6 ps under
       flat timing.
     - ``make flat-timing`` of release-5 (hold +5.5 ps at SS, +3.4 ps at
       FF)
   * - 60
     - The ECO joins spares where they stand to the frozen nets that it
       reads: ``spare_commit_gate_16`` hangs 55 um from
       ``u_decoder.sequencer.iteration[1]_reg``, whose input saw 0.323 ns
       of slew at SS against 0.32 ns (engine-zero-change-final of
       release-5, sign-off's electrical check).
     - Low
     - The ECO's place step swaps each frozen cell that drives an input
       of the ECO from more than 25 um to its SLVT twin, which keeps
       footprint, pins and wires; the twin of SDFHx1 gives about 14%
       less rise transition at SS at that load (the kit's Liberty). A
       swap that would leave a hold path through the cell's output
       under the ECO's hold margin of 5 ps, at SS or FF, is taken back
       and reported. A buffer beside the driver would add cells beyond
       the ECO's goal of 14.
     - The ECO engine's release sign-off on engine-zero-change-final-6
       of release-6: electrical passes, worst slew at SS 0.296 ns
       against 0.32 ns; SIGNOFF PASS
