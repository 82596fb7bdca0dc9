=====================================
Centaurus-BFD engine mutant survivors
=====================================

1 Run
=====

The engine's mutant check was run again on the RTL of commit 4fa675f, which
brings the decision slot halves, the copy between decision slots and the
status words in the slot manager's entries (Centaurus-BFD Specification,
sections 6 and 7.1). The bench was that of the same commit with one change,
the tag FIFO depth of 20 entries, so that ``test=idle`` expects 20 codewords
while egress is stopped. The run used four cores beside other runs and its
own output folder:

.. code-block:: sh

   signoff run signoff/bfd_engine.toml -j 4 --only design,bench,coverage,mutants

It passes with six survivors. The lines of its report are these.

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        12 of 12 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 370 s
           note: all: set aside by rule, without proof, and redrawn: 14. ...
           note: survivor 9 (all): rtl/engine/bfd_engine_counters.sv:82: bit 22 of the value after 'if (copy_start) begin' stuck at 0, in the logic of u_counters.copy_iterations ...
           note: survivor 13 (all): rtl/engine/bfd_engine.sv:173: u_load_writer.valid_q inverted in 'assign busy = !core_rst_n', in the logic of busy
           note: survivor 20 (all): rtl/engine/bfd_column_table.sv:14: bit 13 of a constant inverted in 'H_SHIFT[24 * int'(column) +: 24]', ...
           note: survivor 92 (control): rtl/engine/bfd_egress_pipeline.sv:111: u_egress.egress_early stuck at 1
           note: survivor 94 (control): rtl/engine/bfd_egress_pipeline.sv:153: u_egress.read_last_q stuck at 0 in '!read_last_q', in the logic of u_egress.read
           note: survivor 98 (control): rtl/engine/bfd_engine_counters.sv:82: u_counters.copy_start stuck at 1 as the condition of 'if (copy_start) begin', in the logic of u_counters.copy_rollbacks
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The eight bench runs take 8.8 s of simulation together (Verilator wall
time, 0.23 s for ``test=workload`` to 3.17 s for ``test=reset``). Coverage
reaches 99.2% of lines and 99.2% of branches.

The draw follows the RTL, so the numbers differ from those of the earlier
run on commit cd92572. Old mutant 10 is now 9 and old 95 is now 98, each
with the same change on the same line. Mutants 13 and 20 keep their
numbers, and 13 now stands on line 173. The changes of old mutants 8 and
105 are not in the new draw. Mutants 92 and 94 are new, in lines of the
egress pipeline that the decision slot halves added.

2 Survivors
===========

Each survivor was read against the RTL and the specification. None of them
can be caught at the ports by a bench run that keeps to the sign-off's
rules, for the reasons in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no bench run catches it
   * - 9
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
     - Sign bit of the 14-bit ``H_SHIFT`` index inverted
     - Yosys reads every column out of range (section 3). Verilator keeps
       the 12 index bits that a 3,456-bit vector needs, so the simulated
       mutant is the design and every run passes.
   * - 92
     - ``egress_early`` stuck at 1, so a copy may start while the head
       codeword in the other decision slot has 48 or more of its 129
       beats out
     - The copied codeword's entry names its new half only at copy end, 66
       cycles after the start. Before then its egress would read the old
       slot, which the decode that started with the copy owns. That needs
       the head to have fewer than 66 beats left and the copied codeword
       to be next in the block's return order. The bench's streams start
       four such late copies (two each in ``test=workload`` and
       ``test=ring``, with the head at beat 53 to 112), but codewords of
       other engines lie between the two in the return order, and the
       copied codeword's first credit comes 253 to 671 cycles after its
       copy has ended.
   * - 94
     - The status beat's credit reads a decision memory as well, as it
       did while status words were kept there
     - The status beat takes its word from the slot manager's entry, so
       nothing uses the data read. A corrected codeword reads the even
       regfile at the first word of its own half. A failure names the
       slot that it left at decode end, and a framing error the slot of
       its entry's earlier codeword. While a decode owns that slot the
       decoder's enable and address drive the pins. Only power changes, by
       at most one read per codeword.
   * - 98
     - The rollback copy loads in every cycle instead of at ``copy_start``
     - The copy then follows the counter. A node can hold the rollbacks
       of a later codeword beside the older codeword count only between
       the two loads that follow a ring reset, about six ring edges apart
       through the handshake's two synchronizers. A node decides at most
       one read in seven edges, so no pair of reads can see it, and a
       single read of either value is allowed (Centaurus-BFD Interface,
       section 7).

The mutant simulation runs a netlist that Yosys builds from the RTL with
the assertions left out (``--ignore-assertions`` and ``chformal
-remove``), so only the bench's own checks at the ports count. The RTL's
assertions, which the bench check and ``make memory-activity`` keep, stop
the bench on both new mutants. The eight runs of the same bench were
repeated on the RTL with each mutant in all four engines. With mutant 92
the slot manager's rule that no codeword reaches the egress head while it
is copied fails in ``test=workload`` and ``test=ring``. With mutant 94 the
memory select's rule that nothing else reads the decoder's slot fails in
``test=failures``, ``test=config``, ``test=random`` and ``test=framing``.
With the assertions switched off at run time every run passes, as in the
sign-off.

No survivor is equivalent to the design. Mutants 13 and 94 change register
and macro pin values, mutants 9 and 98 change counter values after long or
timed runs, mutant 92 changes when a copy starts, and mutant 20 is
disproved in section 3. No equivalence is claimed.

3 Column table index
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
because the mutant simulation runs on Verilator. The proof was run when
the mutant was numbered 20 in the run on commit cd92572, and the column
table has not changed since.

4 Own checks
============

Every survivor is caught by a check of the project's own, which runs beside
the sign-off in ``make ci`` and ``make signoff``. The rules that the checks
hold the design to stand in the Centaurus-BFD Specification: the decision
reads of a codeword and the copy rule in section 6, and the counters' copy
and the root gates in section 9.

``make unit`` runs the unit benches under ``tb/unit/``. Three of them
serve the engine's survivors. The counter bench drives
``bfd_engine_counters`` alone and checks each copy against the counts at
the request and its stillness until the next one. The column table bench
compares all 144 columns with the model's base matrix under Icarus. The
egress pipeline bench drives ``bfd_egress_pipeline`` alone with up to three
codewords queued, random credits and resets, and memory models whose words
carry the edge that read them. After every edge it requires
``egress_early`` to be low from 48 beats of the head on, one read of the
right memory and address for the credit of every data beat and none for a
status beat, and the right word at the return pins. On the tree of commit
3b618f7 it passes:

.. code-block:: text

   unit bfd_engine_counters: 9 s, 1752162 cycles 1459051 codewords 729853 failed 16780956 iterations 112836 copies
   unit bfd_column_table: 0 s, 144 columns, rows and shifts as in the model
   unit bfd_egress_pipeline: 10 s, 1445917 cycles 1366 corrected 1134 failed 514928 beats 512605 reads 1405 back-to-back 155164 gaps 114 resets (104 in a codeword, 175 beats cut, 12 credits at release)
   PASS unit: engine counters, column table, ring node, slot manager, egress pipeline and ring master

``make memory-activity`` builds the unchanged bench with
``tb/memory_activity/bfd_memory_activity.sv``, which binds a watcher to the
three macro models and a checker to the bench's own ports. At each rest of
more than 256 cycles it requires that no macro has been clocked and that
the decision reads since the core reset match the status beats and the
copies (section 6 of the specification). It passes on the same tree:

.. code-block:: text

   memory_activity test=workload       2 rests    80 codewords    1 copies   36432 decision reads    343042 edges
   memory_activity test=idle           9 rests   345 codewords   16 copies   74288 decision reads   1571710 edges
   PASS memory_activity: 8 bench runs, no engine memory clocked at rest and decision reads as the status beats and the copies give

Each check has a fault target that applies the mutant's change, as the
sign-off report gives it, to a copy of ``rtl/`` under
``build/engine_mutants/``, runs the check on the copy and requires it to
fail with the expected line. The scripts are in
``tests/cases/engine_mutants/``. ``make unit-fault`` and ``make
memory-activity-fault`` were run on the tree of commit 3b618f7, and the
first failing line of each mutant is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Mutant
     - Check
     - First failing line
   * - 9
     - unit
     - ``UNIT ERROR bfd_engine_counters cycle 438544: copy 28217 holds
       codewords 364732 failed 182069 iterations 61 rollbacks 365079,
       expected codewords 364732 failed 182069 iterations 4194365 rollbacks
       365079``
   * - 13
     - memory-activity
     - ``MEMORY_ACTIVITY ERROR engine memories clocked 28 times after the
       block had rested for 256 cycles (clk cycle 384)``, in
       test=workload. All eight runs fail.
   * - 20
     - unit
     - ``UNIT ERROR bfd_column_table column 0: rows a874 shifts xxxxxx,
       expected rows a874 shifts 27172a``. All 144 columns fail.
   * - 92
     - unit
     - ``UNIT ERROR bfd_egress_pipeline cycle 126: egress_early 1 at beat
       count 48``
   * - 94
     - unit
     - ``UNIT ERROR bfd_egress_pipeline cycle 207: memory read (channel 0,
       slot 0, address 0) for the status beat 128 of a corrected codeword
       (decision slot 0, half 0, entry 0)``
   * - 94
     - memory-activity
     - ``MEMORY_ACTIVITY ERROR decision memories read 36512 times since the
       core reset, expected 36432 to 36432 with 1 copies (clk cycle
       13859)``, in test=workload, one read more for each of its 80
       codewords. All eight runs fail, four on the read count and four on
       the memory select's assertion.
   * - 98
     - unit
     - ``UNIT ERROR bfd_engine_counters cycle 205: copy changed between
       copies, from codewords 2 failed 2 iterations 18 rollbacks 1 to
       codewords 2 failed 2 iterations 18 rollbacks 3``

The scripts of mutants 9 and 98 are those of old mutants 10 and 95 under
the new numbers, and those of 92 and 94 are new. Each makes exactly the
change of its report line.

``make ci`` runs ``unit``, ``unit-fault`` and ``memory-activity``, and
``memory-activity-fault`` stays outside CI because it builds the bench
twice. Its two builds took 75 s and 79 s, and their eight runs 17 s and
33 s, at two jobs on the shared machine.

5 Figures before and after
==========================

The table below compares the run on commit cd92572 with the run on commit
4fa675f of section 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cd92572
     - 4fa675f
   * - Caught over all modules (bar 85%)
     - 26 of 30 (1 equivalent, 1 set aside)
     - 27 of 30 (1 equivalent, 1 set aside)
   * - Caught in control logic (bar 70%)
     - 18 of 20
     - 17 of 20
   * - Survivors
     - 8, 10, 13, 20, 95, 105
     - 9, 13, 20, 92, 94, 98
   * - Bench, eight runs (simulation wall time)
     - 8.2 s
     - 8.8 s

Both bars are met. The margin over all modules grew to one mutant, and the
control logic keeps a margin of three. The bench times do not compare
closely, because the bench has changed since commit cd92572 and both runs
shared the machine with other work.

6 Open and unchecked
====================

* The figures of section 1 come from the run on commit 4fa675f with the
  bench change of section 1. The release sign-off has not yet been run on
  the new RTL, and its mutant figures are to be checked against these when
  it is.
* Gate-level simulation was not run.
* The own checks' lines come from the tree of commit 3b618f7, whose RTL is
  that of 4fa675f. Their run times were not measured again, apart from
  those of ``memory-activity-fault`` in section 4.
* The counters' wrap at 32 bits is not reached by the unit bench, which
  would need about 290 million codeword ends of 15 iterations.
* Mutant 92 was shown at the ports by no bench run, so the failure that
  it would cause, an egress read of a copied codeword from its old slot,
  rests on reading the RTL and on the slot manager's assertion.
