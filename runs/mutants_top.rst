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
delay free, so no port test can tell the late copy from a longer credit
loop. The mutant stays a survivor. It changes a register's load cycle, so it
is not a case for an equivalence proof.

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
equivalence case either, and no proof was run. The mutant stays a survivor.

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

7 Open and unchecked
====================

* Mutants 17 and 93 survive, for the reasons of sections 3 and 4.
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
