=================================================
Top mutant survivors and the ring timing values
=================================================

1 Runs
======

Four runs of the top's mutant check are recorded here, each with its own
output folder. The first three were ``signoff run signoff/bfd_top.toml
--only lock,design,bench,mutants -j 3`` (signoff 1.6d): on the frozen RTL
and bench of commit cd92572, on the bench of commit 4caa49f, and in CI on
commit f7255e1 after the ring master's reset race was mended
(Centaurus-BFD runs, section 22.2). The fourth ran on the RTL of commit
4fa675f, which brings the decision slot halves, the copy between decision
slots and the status words in the slot manager's entries, and changes the
return unit to match (Centaurus-BFD Specification, sections 6 and 7.1).
Its bench was that of the same commit with the tag FIFO depth set to 20,
so that ``test=idle`` expects 20 codewords while egress is stopped. It used
four cores beside other runs:

.. code-block:: sh

   signoff run signoff/bfd_top.toml -j 4 --only design,bench,coverage,mutants

The figures of the four runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants caught, all modules
     - Mutants caught, control logic
     - Survivors
   * - cd92572
     - 27 of 30
     - 19 of 20
     - 10, 17, 21, 93
   * - 4caa49f
     - 29 of 30
     - 19 of 20
     - 17, 93
   * - f7255e1 (CI)
     - 29 of 30
     - 18 of 20
     - 17, 93, 108
   * - 4fa675f
     - 28 of 30
     - 19 of 20
     - 4, 17, 109

The lines of the report on commit 4fa675f are these.

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        12 of 12 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 746 s
           note: all: set aside by rule, without proof, and redrawn: 29. ...
           note: survivor 4 (all): rtl/engine/bfd_slot_manager.sv:330: 'egress_ended_q && ended_corrected_q' stuck at 1 in '|| (egress_ended_q && ended_corrected_q', in the logic of u_engine2.u_slot_manager.half_clear
           note: survivor 17 (all): rtl/engine/bfd_engine_ring_node.sv:94: '!acknowledge_q' inverted in 'request_sync && !acknowledge_q', in the logic of u_engine3.u_ring_node.codewords_q
           note: survivor 109 (control): rtl/top/bfd_ring_master.sv:299: u_ring_master.write_decision stuck at 1 as the condition of 'if (write_decision) begin', in the logic of u_ring_master.request_select_q
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The eight bench runs take 7.8 s of simulation together (Verilator wall
time, 0.31 s for ``test=failures`` to 2.41 s for ``test=reset``), and
coverage reaches 99.5% of lines and 99.5% of branches.

The draw follows the RTL. Mutant 17 keeps its number and its change, and
old mutant 108 is now 109 with the same change on the same line. The change
of old mutant 93, the decode end as the condition of the failed flag's
write, is not in the new draw. Mutant 4 is new. Survivors 10 and 21 of the
first run (bit 0 of the return stations' status bus stuck at 0) have been
caught since commit 4caa49f by ``test=idle``, which offers eight codewords
one at a time to a quiet block and requires each engine to take two of
them (Centaurus-BFD Interface, section 5.5).

The table below gives each survivor of the run on commit 4fa675f with the
section that treats it and the check that catches it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Mutant
     - Change
     - Section
     - Caught by
   * - 4
     - Engine 2 frees the upper half of decision slot 1 in every cycle
       while its last egress end was from that half, instead of once
     - 2
     - The slot manager bench of ``make unit``
   * - 17
     - Engine 3's CODEWORDS copy loads one ring cycle late
     - 3
     - The ring node bench of ``make unit``
   * - 109
     - The ring master's write select and value load at every frame
       decision
     - 4
     - The ring master bench of ``make unit``

The mutant simulation runs a netlist that Yosys builds from the RTL with
the assertions left out (Centaurus-BFD engine mutant survivors, section 2),
so only the bench's own checks at the ports count.

2 Slot manager, decision half clear
===================================

A corrected codeword keeps one half of its decision slot until its egress
ends. The slot manager frees that half one cycle after the end, from three
registers loaded at every egress end with the codeword's slot, its half
and whether it was corrected (``ended_decision_slot_q``,
``ended_decision_half_q`` and ``ended_corrected_q``). Mutant 4 sets the
term ``egress_ended_q && ended_corrected_q`` of that clear to 1, so a half
is freed in every cycle in which the registers name it, and not only in the
cycle after a corrected codeword has left it.

The term stands once for each of the four halves. The mutated netlist shows
that the drawn mutant replaces only the one for the upper half of decision
slot 1 in engine 2 (``half_clear[1][1]``). The registers name that half
after a codeword that a copy had moved there has left, after a framing
error whose entry last held such a codeword, and from power-up until the
engine's first egress end, because they have no reset. A decode holds both
halves of its slot, frees the upper one at its end in any case, and lets no
other decode or copy start before then. The ports can therefore show the
mutant only if a decided codeword sits in that half while the registers
name it, and a later decode or copy writes the half before the codeword has
left.

The eight bench runs were repeated on the RTL with the change in that term
of engine 2 alone, with the sign-off's seed and random initial values. In
six runs the registers named the half, each time while a decode held slot
1, for 156 to 630 cycles, and the half was freed at the decode end as in
the design. No decided codeword sat in the half then, and every run
passed. The same
change in all four terms of engine 2 also frees the lower half that a
corrected codeword keeps, so that a later decode starts in a slot that
still holds a decided codeword. Every run then fails at the data ports, for
example::

    ERROR codeword 10 of case workload (sequence 10): data beat 0 is b268fee4c4f47bb9,
        expected 18ef06874a4631d4 (cycle 3424, ring edge 428)

With the RTL's assertions on, the drawn mutant stops six of the eight runs
on the slot manager's assertion that no half is set and cleared in the
same cycle.

The unit bench ``tb/unit/bfd_slot_manager_tb.sv`` of ``make unit``
catches it. It drives the slot manager alone on Verilator, with the
module's assertions on, through loads, decodes that pass and fail, framing
errors, copies, egress and resets in mid-traffic, and judges the ports
against its own model of the slots. ``tests/cases/engine_mutants/mutant_top_4.sed``
makes the change in all four terms, and ``make unit-fault`` gives::

    mutant top_4: [66000] %Error: bfd_slot_manager.sv:512: Assertion failed in bfd_slot_manager_tb.dut: 'assert' failed.

A copy of the RTL with the change in the term of slot 1's upper half alone
also fails the bench, on the same assertion in cycle 6,587. With the
assertions switched off at run time the bench's model catches it in cycle
80,368::

    UNIT ERROR bfd_slot_manager cycle 80368: decoder started on entry 2 in decision slot 1,
        which was not wholly free

3 Engine ring node, copy load
=============================

Mutant 17 loads engine 3's CODEWORDS copy while the acknowledge is already
high, one ring cycle later than the other three registers, with the same
value. The interface fixes the copy time after a ring reset: with Q the
first ``ring_clk`` edge at which ``ring_rst_n`` is high, every engine node
serves the copy from decision edge Q + 6. ``test=idle`` ends one codeword in
each engine while the ring is in reset and reads engine 0 in the first frame
that node 0 can take, decided at Q + 6. With the load condition inverted in
every engine (a copy of the ring node outside the repository), that read
returns the old count::

    ERROR engine 0 counted 5 codewords before the ring reset; the first read after it
    answered 01 with 0, a later one 6

The mutant drawn sits in engine 3, whose node decides the first frame after
a reset at Q + 9 at the earliest, when the late copy has landed. In traffic
the copy follows the engine's decode end, which the ports show only through
the credit loop before the first egress beat. The interface leaves that
delay free, so no port test of the block can tell the late copy from a
longer credit loop. It changes a register's load cycle, so it is not a case
for an equivalence proof either. The ring node has not changed since the
run on commit cd92572, and the mutant has the same number in every run.

The unit bench ``tb/unit/bfd_engine_ring_node_tb.sv`` of ``make unit``
catches it. The bench drives the node's copy handshake from the core side
with four new counter values at every request, and after every ``ring_clk``
edge it checks that all four copy registers change on the edge that raises
the acknowledge and on no other (Centaurus-BFD Specification, section 9).
The registers are read by hierarchical reference. In each handshake one
register is also read at the ring ports, by a frame decided on the load edge
or on the edge after it. ``make unit-fault`` applies the mutant to a copy of
the RTL with ``tests/cases/engine_mutants/mutant_top_17.sed`` and requires
the bench to fail on it. It fails on the first copy::

    mutant top_17: UNIT ERROR bfd_engine_ring_node ring edge 15: copy 1: CODEWORDS holds
        00000000 at the acknowledge edge, expected c3593986 (was 00000000)

The port reads alone also catch it. With the error limit raised, every one
of the 50 reads of CODEWORDS decided on the edge after the load fails, for
example::

    UNIT ERROR bfd_engine_ring_node ring edge 61: read of CODEWORDS decided at
        acknowledge edge + 1 returned 2fac205f, expected 33254c66

4 Ring master, write select load
================================

Mutant 109 loads the ring master's write select and value
(``request_select_q`` and ``request_data_q``) at every frame decision
instead of only at a write's decision. It appeared as mutant 108 in CI's
run on commit f7255e1, in the lines that mended the ring reset race, and
keeps its change under the new number. The core takes a write three
``clk`` edges after its decision edge, before a later frame can reach
``address_q``, so no run at the func clock ratio sees the mutant. The ring
master's unit bench catches it with the core clock at half the ring clock,
where a write followed at once by a second write lands in WEIGHTS with a
shifted value. ``tests/cases/engine_mutants/mutant_top_109.sed`` applies
it, and ``make unit-fault`` gives::

    mutant top_109: UNIT ERROR bfd_ring_master pending write at clk period 16.0 ns: the core holds
        generation 1 THRESHOLDS 11122223 WEIGHTS 00000055 MAX_ITERATIONS 6, the write gives
        generation 1 THRESHOLDS 66554433 WEIGHTS 00000012 MAX_ITERATIONS 6

5 Ring timing values
====================

The four open values of the interface were derived from the reset
synchronizers, the reset pipeline and the two handshakes of node 0
(Centaurus-BFD Interface, section 9.1) and entered there. The bench
constants and the new checks are listed below.

.. list-table::
   :header-rows: 1

   * - Value
     - RTL
     - Bench bound before
     - Check at the early end
     - Check at the late end
   * - RING_SEES_CORE_RESET
     - 2 to 3
     - 4
     - a read decided at F + 1 is served
     - a read decided at F + 3 is refused
   * - RING_SEES_CORE_READY
     - 2 to 5
     - 6
     - an engine read decided at G + 1 is refused
     - a statistics read decided at G + 5 is served
   * - CONFIG_PENDING
     - 8
     - 16
     - a THRESHOLDS read decided at D + 7 is refused
     - a THRESHOLDS read decided at D + 8 is served with the new value
   * - STATISTICS_DELAY
     - 4 to 9
     - 16
     - a CODEWORDS_OUT read decided three ring edges after a status beat
       does not count it
     - a CODEWORDS_OUT read decided nine ring edges after a status beat
       counts it

The reset probes (``test=ring``) put the pin at six leads before the ring
edge, from 0.3 to 7.4 ns, because only a pin late in the ring cycle reaches
the late end of each range. Each check was run once with its value one off,
from a copy of the bench that reads the constants from plusargs, and each
failed::

    RING_SEES_CORE_RESET_MIN=3  read of node 1 register 01 decided 2 ring edges after rst_n fell answered 02, expected 01
    RING_SEES_CORE_RESET=2      read of node 0 register 01 decided 2 ring edges after rst_n fell answered 01, expected 02
    RING_SEES_CORE_READY_MIN=3  read of node 2 register 01 decided 2 ring edges after rst_n rose answered 01 ..., expected 02
    RING_SEES_CORE_READY=4      read of node 0 register 08 decided 4 ring edges after rst_n rose answered 02 ..., expected 01
    CONFIG_PENDING=7            THRESHOLDS read decided 7 ring edges after a write of 11122223 answered 02 ..., expected 01
    CONFIG_PENDING=9            THRESHOLDS read decided 8 ring edges after a write of 11123332 answered 01 ..., expected 02
    STATISTICS_DELAY=8          CODEWORDS_OUT read decided at ring edge 5832 answered 01 with 4, expected between 5 and 5
    STATISTICS_DELAY_MIN=5      CODEWORDS_OUT read decided at ring edge 5799 answered 01 with 4, expected between 3 and 3

With the right values ``test=ring`` and ``test=idle`` also passed with
seeds 2 to 6.

6 Bench time
============

CONFIG_PENDING sets the length of the reset run's sweep, which covers eight
ring cycles before a write's decision and CONFIG_PENDING after it, so the
sweep fell from 192 to 128 offsets of each kind and still spans the whole
handshake. The table gives the simulated cycles of each run and the wall
time, the shortest of three runs on a shared, loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - workload
     - 16,553
     - 16,497
     - 0.25
     - 0.23
   * - failures
     - 28,955
     - 28,842
     - 0.33
     - 0.31
   * - config
     - 16,309
     - 16,253
     - 0.22
     - 0.17
   * - ring
     - 35,777
     - 52,537
     - 0.59
     - 0.45
   * - random
     - 52,266
     - 52,210
     - 0.86
     - 0.78
   * - reset
     - 464,040
     - 284,408
     - 3.06
     - 2.42
   * - framing
     - 58,636
     - 58,580
     - 1.32
     - 0.74
   * - idle
     - 75,790
     - 82,793
     - 1.28
     - 0.85
   * - total
     - 748,326
     - 592,120
     - 7.91
     - 5.95

Before is the bench of commit cd92572 and after that of commit 4caa49f. On
commit 4fa675f, with ``test=idle`` expecting 20 codewords, the eight runs
simulate 594,474 cycles (30,083 in ``test=failures``, 58,604 in
``test=framing`` and 83,882 in ``test=idle``, the others as after) and take
7.8 s in the sign-off's bench check.

7 Unit benches
==============

``make unit`` passes on the tree of commit 3b618f7, whose RTL is that of
4fa675f. The benches of the top's survivors give these lines:

.. code-block:: text

   unit bfd_engine_ring_node: 0 s, 4274 ring edges 400 copies 400 reads at and after the load
   unit bfd_slot_manager: 9 s, 722732 cycles, 2777 corrected, 1945 failed, 1278 framing ends,
       647 ends with an egress end, 1040 copies (322 into a lower half, 718 into an upper half,
       550 beside the early head), 1040 decodes started with a copy (327 failed), copies refused
       545 times at the head and 753 times late, five held 271 times, 142 double releases,
       1073 failures beside a decided codeword, 609887 status reads, 45 resets (19 in a copy,
       33 in a decode), flags rise 249 and fall 249 times in each entry at least
   unit bfd_ring_master: 2 s, 288 falls (18 times, 16 spread patterns), 144 applied, 144 lost,
       request_q split in 96, 2 of 2 pending writes kept
   PASS unit: engine counters, column table, ring node, slot manager, egress pipeline and ring master

``make unit-fault`` on the same tree applies engine mutants 9, 98, 20, 92
and 94 (Centaurus-BFD engine mutant survivors, section 4), the three top
mutants of section 1 and ``ring_race``, and every check fails on its line.
The line of ``ring_race``, the ring master's reset race that only the
bench's delay model shows, is this::

    mutant ring_race: UNIT ERROR bfd_ring_master fall at D-45 ps, late copy to request_q: node 0
        serves generation 1 THRESHOLDS 11111111 with Done, the core holds generation 0
        THRESHOLDS 11111111

The times of both targets were last measured on commit 6190028, at 11.0 s
for ``make unit`` and 67.2 s for ``make unit-fault`` on three cores. They
were not measured again after the egress pipeline and ring master benches
were added. Both targets run in CI's layout group beside the sign-off
runs.

8 Open and unchecked
====================

* The figures of section 1 come from the run on commit 4fa675f with the
  bench change given there. The release sign-off has not yet been run on
  the new RTL, and its mutant figures are to be checked against these when
  it is.
* Mutants 4, 17 and 109 still survive the sign-off's mutant check, which
  runs the block bench alone. ``make unit`` catches all three.
* CODEWORDS_IN and FRAMING_ERRORS are counted when dispatch passes the
  beat on to an engine, not at the ingress transfer. While no engine has a
  free channel slot a first beat can wait in the ingress buffer for
  hundreds of cycles, so the statistics window does not bound these two
  against the ports. The interface says so (section 5.4). It was found
  by reading the dispatch RTL, and no bench run shows it.
* The ring timing values hold for the func-mode clocks and for any clock
  ratio above six. Shift mode was not derived or run.
* Gate-level simulation was not run.
