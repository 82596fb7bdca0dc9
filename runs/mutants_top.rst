=================================================
Top mutant survivors and the ring timing values
=================================================

1 Runs
======

Both runs are ``signoff run signoff/bfd_top.toml --only
lock,design,bench,mutants -j 3`` (signoff 1.6d) with their own output
folders. The first ran on the frozen RTL and the bench of commit cd92572,
the second on the bench of commit 4caa49f. The draw is the same in both
(the tool numbers three mutants in another order), so the figures compare
directly.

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

The tool's lines for the first run were these::

    survivor 10 (all): rtl/top/bfd_return_station.sv:65: u_return_south.status_q[0] stuck at 0
    survivor 17 (all): rtl/engine/bfd_engine_ring_node.sv:94: '!acknowledge_q' inverted in
        'request_sync && !acknowledge_q', in the logic of u_engine3.u_ring_node.codewords_q
    survivor 21 (all): rtl/top/bfd_return_merge.sv:83: u_return_middle.status_q[0] stuck at 0
    survivor 93 (control): rtl/engine/bfd_slot_manager.sv:153: u_engine3.u_slot_manager.decode_end
        stuck at 1 as the condition of 'entry_failed[finish_index] <= decoder_failed;'

2 Return stations, status bit 0
===============================

Bit 0 of the stations' status bus carries engine 0's status beats back to
dispatch, where they empty engine 0's count of held codewords. Stuck at 0,
engine 0 never counts as empty again after its first codeword, so dispatch
passes it over whenever another engine is empty. Which engine takes a
codeword is not visible at the data ports, but the engine nodes count
them. The specification's choice rule (an empty engine first, then round
robin) fixes one case, now written into the interface (section 5.5): a
codeword offered to a quiet block finds every engine empty, so four such
codewords in a row go one to each engine. ``test=idle`` offers eight of them
and reads every engine's CODEWORDS before and after. Both mutants now fail
there, for example::

    ERROR engine 0 took 0 of 8 codewords offered one at a time to a quiet block

3 Engine ring node, copy load
=============================

Mutant 17 loads engine 3's CODEWORDS copy while the acknowledge is already
high, one ring cycle later than the other three registers, with the same
value. The interface now fixes the copy time after a ring reset: with Q the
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
for an equivalence proof either.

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

The sign-off's own figures (29 of 30 over all modules, 19 of 20 in control
logic) do not change, because its mutant run uses the block bench alone.
The mutant still survives there and is caught by ``make unit``, one of the
project's own checks, which runs in ``make ci`` and ``make signoff``.

4 Slot manager, failed flag
===========================

Mutant 93 writes the decoder's failed flag into the entry under the finish
pointer in every cycle instead of only at decode end. That entry is always
written again, by its own decode end or framing end, before the finish
pointer passes it. The egress pipeline reads ``head_failed`` only under a
credit, and a credit comes only while the head is ready, when the head and
finish pointers differ. At most two finished codewords wait in an engine,
one per decision slot, so the finish entry is never the head entry while the
head is ready. The entry register itself changes, so this is not an
equivalence case either, and no proof was run.

The unit bench ``tb/unit/bfd_slot_manager_tb.sv`` of ``make unit`` catches
it. It drives the slot manager alone on Verilator, with the module's
assertions on, through loads, decodes that pass and fail, framing errors,
egress and four resets in mid-traffic. Each of these lasts only a few cycles,
so decode ends, framing ends and egress ends meet in many orders. After every
edge the bench compares each entry's failed flag with a reference of the
rule in the Centaurus-BFD Specification, section 7.1: a flag changes only at
its own codeword's end, to the decoder's result at a decode end and to 1 at
a framing end. The flags are read by hierarchical reference. With
``tests/cases/engine_mutants/mutant_top_93.sed`` applied, ``make
unit-fault`` gives::

    mutant top_93: UNIT ERROR bfd_slot_manager cycle 73: entry 0 failed flag changed
        from 1 to 0 outside its own end (finish entry 0, head entry 3)

The flag of an earlier failure is overwritten by the idle decoder's 0 as
soon as the finish pointer comes back to its entry. As for mutant 17, the
sign-off's figures do not change and the mutant is caught by ``make unit``.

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

7 Unit benches
==============

``make unit`` on the branch with both benches passes on the frozen RTL::

    unit bfd_engine_counters: 7 s, 1752162 cycles 1459051 codewords 729853 failed 16780956 iterations 112836 copies
    unit bfd_column_table: 0 s, 144 columns, rows and shifts as in the model
    unit bfd_engine_ring_node: 1 s, 4274 ring edges 400 copies 400 reads at and after the load
    unit bfd_slot_manager: 5 s, 103436 cycles 2219 corrected 2288 failed 1494 framing ends 4 resets,
        flags rise 344 and fall 344 times in each entry at least
    PASS unit: engine counters, column table, ring node and slot manager

``make unit-fault`` passes as well, with mutants 10, 95, 105 and 20 of the
engine still failing on their lines (Centaurus-BFD engine mutant survivors,
section 6) and the two new mutants on theirs. Both benches also passed with
seeds 2 to 9. A copy of the slot manager bench that ends egress with no
ready head stopped on the module's assertion at cycle 29 with no verdict,
which ``unit.sh`` counts as a failure. The bench fails unless it reaches
each of its cases at least 20 times, and with seed 1 it reached framing ends
behind a waiting codeword 1,336 times, framing ends right after a decode end
581 times, ends in the same cycle as an egress end 223 times and two
finished codewords waiting 2,743 times.

The times below are the shortest wall times of the targets on three cores
at ``nice -n 10`` (at least three runs of ``make unit`` and two of ``make
unit-fault`` each), on the shared machine with other runs going on. Before is an export
of commit 052a224, after is this branch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Before
     - After
     - Change
   * - ``make unit``
     - 5.9 s
     - 11.0 s
     - +5.1 s
   * - ``make unit-fault``
     - 23.7 s
     - 67.2 s
     - +43.5 s

Each mutant run of ``unit-fault`` runs all four benches, so it now builds
the Verilator bench of the slot manager six times. Both targets run in CI's
layout group beside the sign-off runs, and a whole ``make ci`` was not run.

8 Open and unchecked
====================

* Mutants 17 and 93 still survive the sign-off's mutant check, which runs
  the block bench alone (sections 3 and 4). ``make unit`` catches both.
  After the ring master's reset race was mended (Centaurus-BFD runs,
  section 22.2), the mutant check of CI at f7255e1 caught 29 of 30 and 18
  of 20, with survivors 17, 93 and a new one in the changed lines:

  .. code-block:: text

     survivor 108 (control): rtl/top/bfd_ring_master.sv:299: u_ring_master.write_decision stuck at 1 as the condition of 'if (write_decision) begin', in the logic of u_ring_master.request_select_q

  The core takes a write three ``clk`` edges after its decision edge,
  before a later frame can reach ``address_q``, so no run at the func
  clock ratio sees the mutant. The ring master's unit bench catches it
  with the core clock at half the ring clock, where a write followed at
  once by a second write lands in WEIGHTS with a shifted value (``make
  unit-fault``, mutant top_108).
  The sign-off's mutant check was not run again for the unit benches,
  because the RTL and the block bench are unchanged.
* CODEWORDS_IN and FRAMING_ERRORS are counted when dispatch passes the
  beat on to an engine, not at the ingress transfer. While no engine has a
  free channel slot a first beat can wait in the ingress buffer for
  hundreds of cycles, so the statistics window does not bound these two
  against the ports. The interface now says so (section 5.4). It was found
  by reading the dispatch RTL, and no bench run shows it.
* The ring timing values hold for the func-mode clocks and for any clock
  ratio above six. Shift mode was not derived or run.
* ``signoff run signoff/bfd_top.toml --only coverage -j 3`` on commit
  522b827 passes with 99.5% of lines and 99.5% of branches, as before.
  Gate-level simulation and the rest of the sign-off were not run. Commit
  e6ed285 changes only a comment of the bench after these runs.
