=====================================
Centaurus-BFD engine mutant survivors
=====================================

1 Run
=====

The engine's mutant check was run on the frozen RTL and bench of commit
cd92572, on three cores beside other runs:

.. code-block:: sh

   nice -n 10 signoff run signoff/bfd_engine.toml \
       --only lock,design,bench,mutants -j 3 --out build/so_mut_before

It passes with the six survivors that signoff-engine-10 listed, under the
same numbers. The lines of the report are these.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 321 s
           note: all: set aside by rule, without proof, and redrawn: 14. ...
           note: survivor 8 (all): rtl/engine/bfd_memory_select.sv:142: 'egress_read && !egress_channel' stuck at 1 ...
           note: survivor 10 (all): rtl/engine/bfd_engine_counters.sv:82: bit 22 of the value after 'if (copy_start) begin' stuck at 0 ...
           note: survivor 13 (all): rtl/engine/bfd_engine.sv:163: u_load_writer.valid_q inverted in 'assign busy = !core_rst_n' ...
           note: survivor 20 (all): rtl/engine/bfd_column_table.sv:14: bit 13 of a constant inverted in 'H_SHIFT[24 * int'(column) +: 24]' ...
           note: survivor 95 (control): rtl/engine/bfd_engine_counters.sv:82: u_counters.copy_start stuck at 1 ... in the logic of u_counters.copy_rollbacks
           note: survivor 105 (control): rtl/engine/bfd_engine_counters.sv:42: bit 12 of the value after 'end else if (codeword_end) begin' stuck at 0 ... u_counters.failed_q

The eight bench runs take 8.2 s of simulation together (Verilator wall
time, 0.16 s for test=config to 3.24 s for test=reset). The bench check
takes 117 s with its build.

2 Survivors
===========

Each survivor was read against the interface and simulated with the
mutant switched on. None of them can be caught by a bench run that keeps to
the sign-off's rules, for the reasons in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no bench run catches it
   * - 8
     - Decision memory 1 (slot 0, odd columns) is read whenever slot 0 is
       not decoding, the egress slot is 0 and the egress address is odd
     - Egress takes data only after reads of its own, and the decoder
       reads only a slot that it owns, so no user takes the data of the
       extra reads and only power changes. The tool's spread analysis finds
       a difference in the macro's read register in the fourth cycle, so
       it does not set the mutant aside.
   * - 10
     - Bit 22 of the counters' iteration copy stuck at 0
     - It shows after 2^22 iterations in one engine. At 15 iterations of
       158 cycles that is about 700 million engine cycles. The engine
       registers are read only, and nothing presets them.
   * - 13
     - The load writer's valid term of busy inverted
     - Busy is high whenever no beat is written, so the root gate never
       closes and the engine is clocked while it idles. No run shows a
       difference at the ports, and the interface specifies none, so only
       power changes.
   * - 20
     - Sign bit of the 14-bit H_SHIFT index inverted
     - Yosys reads every column out of range (section 4). Verilator keeps
       the 12 index bits that a 3,456-bit vector needs, so the simulated
       mutant is the design and every run passes.
   * - 95
     - The rollback copy loads in every cycle instead of at copy_start
     - The copy then follows the counter. A node can hold the rollbacks
       of a later codeword beside the older codeword count only between
       the two loads that follow a ring reset, about six ring edges apart
       through the handshake's two synchronizers. A node decides at most
       one read in seven edges, so no pair of reads can see it, and a
       single read of either value is allowed (Centaurus-BFD Interface,
       section 7).
   * - 105
     - Bit 12 of the failed counter stuck at 0
     - It shows after 4,096 failures in one engine. With dispatch sharing
       codewords among the engines that is 16,384 failures of 289 egress
       beats, 4.7 million cycles, over 90 s of simulation against 40 s
       for all runs together.

No survivor is equivalent to the design. Mutants 8 and 13 change register
and macro pin values, mutants 10, 95 and 105 change counter values after
long or timed runs, and mutant 20 is disproved in section 4. No equivalence
is claimed.

3 Memory watcher
================

Mutants 8 and 13 were tried with a watcher bound to the three macro models.
It counted every macro's clock edges and the read enables of the decision
regfiles, and checked two rules whenever the block had rested (both resets
high, ``in_valid`` low, every codeword returned) for 128 cycles:

* no macro sees a clock edge, so every root gate is closed;
* the decision reads since the core reset add up to 144 per iteration and
  per replay, plus 129 at the egress of a corrected codeword and 1 (the
  status word) for a failed one or a framing error.

On the frozen RTL all eight runs pass, and the read counts match exactly
(36,384 in test=workload, 15,024 in test=framing). The latest clock edge
after the block came to rest was 121 cycles into the rest, in test=reset,
and 7 in test=ring; no other run saw one. Both mutants are caught:

.. code-block:: text

   mutant 8, test=framing: ERROR decision memories read 28009 times since the core reset, expected 15024 to 15024
   mutant 8, test=config:  ERROR decision memories read 3113 times since the core reset, expected 2905 to 2905
   mutant 13, test=workload: ERROR engine memories clocked 28 times although the block has rested for 129 cycles

Mutant 8 fails six of the eight runs (not test=workload or test=idle), and
mutant 13 fails all eight. The sign-off refuses the bench with the watcher
bound:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 7 s
           fail bench/inside: 3 places where the bench reaches inside the design:
           tb/bfd_tb.sv:2214 bind fakeram_256x128, tb/bfd_tb.sv:2215 bind fakeram_256x64,
           tb/bfd_tb.sv:2216 bind fakeregfile_128x64

The watcher is therefore not in the bench. It runs as the project's own
check beside the sign-off instead (section 6), and the two rules now stand
in the Centaurus-BFD Specification, sections 6 and 9. The root gate's
effect on power is still measured on the final netlists by make idle-power.

4 Column table index
====================

The mutated column table was compared with the original by a Yosys miter,
with undefined values modelled:

.. code-block:: sh

   sed -e 's/module bfd_column_table/module column_table_mutant/' \
       -e "s/H_SHIFT\[24 \* int'(column) +: 24\]/H_SHIFT[\$signed({1'b1, 13'(24 * column)}) +: 24]/" \
       rtl/engine/bfd_column_table.sv > build/column_table_mutant.sv
   yosys -p "read_slang rtl/common/bfd_code_pkg.sv rtl/engine/bfd_column_table.sv \
       build/column_table_mutant.sv --top bfd_column_table --top column_table_mutant; \
       proc; miter -equiv -flatten -make_outputs bfd_column_table column_table_mutant miter; \
       hierarchy -top miter; sat -prove trigger 0 -set-def-inputs -enable_undef -show-inputs -show-outputs miter"

.. code-block:: text

   SAT proof finished - model found: FAIL!
     \gate_shifts               --        --    xxxxxxxxxxxxxxxxxxxxxxxx
     \gold_shifts          3362671    334f6f    001100110100111101101111
     \in_column                134        86                    10000110

Column 134 is a real column, so the mutant is a fault that a four-state
simulation of the mutant would show in every decode. It survives only
because the mutant simulation runs on Verilator.

5 Result
========

No bench or specification change was made, and the check was run again on
the same tree:

.. code-block:: sh

   nice -n 10 signoff run signoff/bfd_engine.toml \
       --only lock,design,bench,mutants -j 3 --out build/so_mut_after

The figures before and after are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Caught over all modules (bar 85%)
     - 26 of 30 (1 equivalent, 1 set aside)
     - 26 of 30 (1 equivalent, 1 set aside)
   * - Caught in control logic (bar 70%)
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 8, 10, 13, 20, 95, 105
     - 8, 10, 13, 20, 95, 105
   * - Bench, eight runs (simulation wall time)
     - 8.2 s
     - 6.2 s

The bench is the same in both runs, and its time differs only with the
load of the other runs on the machine. The engine still meets its bar over
all modules with no margin, so one more survivor there fails CI. Coverage
and gate-level simulation were not run.

6 Own checks
============

Every survivor is now caught by a check of the project's own, which runs
beside the sign-off in ``make ci`` and ``make signoff``, as four-state and
scan-shift do. The rules that the checks hold the design to were first
written into the Centaurus-BFD Specification: the decision reads of a
codeword in section 6, and the counters' copy and the rest of the root
gates and memories in section 9. The frozen RTL passes both checks:

.. code-block:: text

   memory_activity: built in 49 s
   memory_activity: 8 runs in 15 s
   memory_activity test=workload       2 rests    80 codewords   36384 decision reads    343042 edges
   memory_activity test=reset        591 rests    55 codewords   27971 decision reads    923447 edges
   PASS memory_activity: 8 bench runs, no engine memory clocked at rest and decision reads as the status beats give
   unit bfd_engine_counters: 8 s, 1752162 cycles 1459051 codewords 729853 failed 16780956 iterations 112836 copies
   unit bfd_column_table: 0 s, 144 columns, rows and shifts as in the model
   PASS unit: engine counters and column table

``make memory-activity`` builds the unchanged bench with
``tb/memory_activity/bfd_memory_activity.sv``, which binds a watcher to the
three macro models and a checker to the bench's own ports, and runs the
eight runs of the design file. The checker counts codewords in flight from
``in_last`` and the status beats, and at each rest of more than 256 cycles
it requires that no macro has been clocked and that the decision reads
since the core reset lie within the counts of section 6. The bench file
stays outside the sign-off's bench, so the sign-off's design check still
passes at both levels (``PASS design 14 of 14 items passed``). The rule
waits 256 cycles where the watcher of section 3 waited 128, because the
specification derives it from the copy handshake after a ring reset.
Verilator compiles the C++ without optimization. On the loaded machine that
cut the build from 268 s to 49 s, and the eight runs, three at a time, take
15 s where the optimized bench took 10 s one at a time.

``make unit`` runs two benches under ``tb/unit/``. The counter bench drives
``bfd_engine_counters`` alone, with a codeword end in seven cycles of eight,
8 to 15 iterations, 0 to 2 rollbacks and random failures, and answers the
copy request like the ring node with random delays of 1 to 12 cycles. It
checks each copy against the counts before the edge at which the request
rises, the copy's stillness until the next one, the value that the ring side
samples, a copy for every codeword end within 128 cycles, and ``active``
while a copy is owed. The column table bench reads
``tests/cases/column_table/columns.hex``, which ``python3 model/generate.py``
now writes from the model's base matrix, and compares all 144 columns under
Icarus. Regenerating with the changed script left the package and every
other case unchanged (``diff -r`` empty).

Each check has a fault target that applies the mutant's change, as the
sign-off report gives it, to a copy of ``rtl/`` under
``build/engine_mutants/``, runs the check on the copy and requires it to
fail with the expected line. The scripts are in
``tests/cases/engine_mutants/``. The first failing line of each mutant is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Mutant
     - Check
     - First failing line
   * - 8
     - memory-activity
     - ``MEMORY_ACTIVITY ERROR decision memories read 24844 times since the
       core reset, expected 22074 to 23082 (clk cycle 13603)``, in
       test=failures. Six of the eight runs fail, all but test=workload and
       test=idle.
   * - 13
     - memory-activity
     - ``MEMORY_ACTIVITY ERROR engine memories clocked 28 times after the
       block had rested for 256 cycles (clk cycle 384)``, in test=workload.
       All eight runs fail.
   * - 10
     - unit
     - ``UNIT ERROR bfd_engine_counters cycle 438544: copy 28217 holds
       codewords 364732 failed 182069 iterations 61 rollbacks 365079,
       expected codewords 364732 failed 182069 iterations 4194365 rollbacks
       365079``
   * - 95
     - unit
     - ``UNIT ERROR bfd_engine_counters cycle 205: copy changed between
       copies, from codewords 2 failed 2 iterations 18 rollbacks 1 to
       codewords 2 failed 2 iterations 18 rollbacks 3``
   * - 105
     - unit
     - ``UNIT ERROR bfd_engine_counters cycle 9952: copy 637 holds codewords
       8213 failed 0 iterations 94494 rollbacks 8170, expected codewords 8213
       failed 4096 iterations 94494 rollbacks 8170``
   * - 20
     - unit
     - ``UNIT ERROR bfd_column_table column 0: rows a874 shifts xxxxxx,
       expected rows a874 shifts 27172a``. All 144 columns fail.

The times of the checks, each run alone at ``nice -n 10`` on three cores of
the shared machine, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Wall time
     - Content
   * - ``make unit``
     - 7.7 s
     - Verilator build and run of the counter bench, Icarus run of the
       column table bench
   * - ``make unit-fault``
     - 25.5 s
     - The unit benches on mutants 10, 95, 105 and 20
   * - ``make memory-activity``
     - 64 s
     - Build 49 s, eight runs 15 s
   * - ``make memory-activity-fault``
     - 162 s
     - Two builds and runs, on mutants 8 and 13

7 Sign-off figure and CI
========================

The sign-off's mutant check was run again on the branch with the own checks
in place, with the same command as in section 5 (``--out
build/so_mut_own``). Its figures are unchanged, because the RTL and the
sign-off bench are unchanged, and the own checks cannot be part of that
bench (sections 2 and 3):

.. code-block:: text

   PASS  bench        12 of 12 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 316 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are still 8, 10, 13, 20, 95 and 105, each with the same
change as before.

``make ci`` now runs ``unit``, ``unit-fault`` and ``memory-activity`` in its
layout group, which runs at ``nice -n 10`` with three jobs beside the
sign-off runs. Those three targets alone, run in the same way, took 76 s of
wall time and 182 s of CPU time (``make -j 3 unit unit-fault
memory-activity``, on a machine that had quietened). ``make signoff`` runs
``unit`` and ``memory-activity`` among its own checks, and
``memory-activity-fault`` stays outside CI because it builds the bench twice.

A whole ``make ci`` was not run, because it needs the engine flow to global
placement and both sign-off runs, more than the three cores that this work
had. Whether the 76 s lengthen CI therefore depends on whether the layout
group or the sign-off runs end last, which was not measured. Gate-level
simulation and coverage were not run. The counters' wrap at 32 bits is not
reached by the unit bench, which would need about 290 million codeword ends
of 15 iterations.
