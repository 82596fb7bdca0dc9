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

The watcher is therefore not in the bench, and the two rules are not added
to the specification, because nothing in CI could check them. The root
gate's effect is still measured on the final netlists by make idle-power.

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
