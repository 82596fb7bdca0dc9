===========================
Centaurus-BFD Specification
===========================

1 Design
========

Centaurus-BFD is the bit-flipping LDPC decoder of an automotive NVMe
controller, built in ASAP7 for 1.0 GHz. It corrects most 1 KB codewords in
one or two iterations and passes the codewords that it cannot correct to the
min-sum decoder. Four identical engine partitions (``bfd_engine``) sit in
mirrored pairs on either side of a north-south spine. The top level
(``bfd_top``) holds dispatch, in-order return, the spine stations,
statistics, configuration and the ring master. Its ports, beats, registers
and reset behaviour are given in the Centaurus-BFD Interface.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - Ring clock
     - 125 MHz, asynchronous to the core clock
   * - Sustained rate
     - One codeword per 144 cycles, 7.11 GB/s, at a mean of two iterations
   * - Engines
     - 4, each decoding one block column (64 bits) per cycle
   * - Codewords held
     - At most 20, five per engine
   * - Memories
     - 28 macros, seven per engine
   * - Cells
     - 37,200 per engine and 12,100 at the top after synthesis (32,900 per
       engine without the synthesis buffers that placement removes)

The sizing parameter is BITS_PER_CYCLE, the bits that one engine scores in a
cycle, with a range of 32 to 64. It is 64, so that an engine takes one block
column per cycle. Section 5.3 shows why no smaller value in the range keeps
pace. The first synthesis landed about a quarter above the plan's 24,000
logic cells per engine, so the outline was sized from it and the parameter
stayed.

2 Code
======

2.1 Structure
-------------

The code is quasi-cyclic with circulant size Z = 64 and a base matrix of 16
block rows by 144 block columns. Every block column has exactly four nonzero
circulants, each in a different block row, so a codeword has 9,216 bits.
Bit j of block column c is codeword bit 64c + j. Columns 0 to 127 carry the
8,192 data bits and columns 128 to 143 the parity bits. The circulant
convention below holds in the model and the RTL alike.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Item
     - Definition
   * - Circulant of block (r, c)
     - P^s with shift s = s(r, c) from 0 to 63. Row k of the block has its one
       in column (k + s) mod 64.
   * - Syndrome row
     - S_r[k] is the XOR over the columns c of block row r of
       x_c[(k + s(r, c)) mod 64]
   * - Column view of row r
     - u_r[j] = S_r[(j - s(r, c)) mod 64]
   * - Flip mask f into row r
     - S_r[k] is XORed with f[(k + s(r, c)) mod 64]
   * - H table entry of a column
     - Four (row, shift) pairs with distinct rows in ascending order, slot 0
       holding the lowest row

Because every column has even weight, the rows of H sum to zero and H has a
rank of at most 1,023. The construction reaches rank 1,023 in the parity
part, and the model's encoder fixes the one parity bit that is left free.
Every syndrome weight W is even.

2.2 Base matrix rules
---------------------

The model generates the base matrix once and writes it into the RTL as a
constant table (``bfd_h_table``), marked as generated. The matrix meets three
rules, and the model checks each one.

1. No 4-cycles. For two block columns that share two block rows, the
   differences of their shifts in those rows differ modulo 64.
2. Block columns c and c + 1 share no block row, including the pair of
   columns 143 and 0. Column c + 1 is read before the flips of column c land
   in the syndrome (section 4), so this rule makes that read exact without a
   bypass.
3. Every block row holds 36 circulants, and the Tanner graph is connected.

3 Decoding
==========

3.1 Configuration
-----------------

Each codeword is decoded with a snapshot of the configuration below, taken by
dispatch when its first beat is accepted (Centaurus-BFD Interface, section
5.6). The values live in the top's core domain and are written over the ring.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Use
   * - THRESHOLD[0] to THRESHOLD[7]
     - 4 each
     - Iteration i (from 1) uses THRESHOLD[min(i, 8) - 1], so the last entry
       repeats
   * - WEIGHT_RELIABLE
     - 3
     - Disagreement weight of a reliable bit
   * - WEIGHT_UNRELIABLE
     - 3
     - Disagreement weight of an unreliable bit
   * - MAX_ITERATIONS
     - 4
     - 1 to 15, default 6

The model chooses the reset values of the thresholds and weights for a mean of
two iterations on the workload and generates them into the RTL package. The
values are THRESHOLD[0] to THRESHOLD[7] = 3, 2, 2, 2, 2, 1, 1, 1,
WEIGHT_RELIABLE = 2 and WEIGHT_UNRELIABLE = 1 (register values THRESHOLDS =
0x11122223, WEIGHTS = 0x00000012). On 10,000 codewords of the workload's
channel the model gives a mean of 2.17 iterations, 0.48% failures and 499
engine cycles per codeword.

The engine receives the snapshot on ``load_config`` with the first beat of
the codeword, in the layout below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - THRESHOLD[7] to THRESHOLD[0], THRESHOLD[0] in [3:0]
   * - [34:32]
     - WEIGHT_RELIABLE
   * - [37:35]
     - WEIGHT_UNRELIABLE
   * - [41:38]
     - MAX_ITERATIONS
   * - [42]
     - Configuration generation
   * - [50:43]
     - Sequence number

3.2 Init pass
-------------

The syndrome is cleared. In one pass over the 144 columns the hard bits are
written into the decision memory and XORed into the syndrome through the
write path of section 4. The weight W0 is then counted exactly. A codeword
with W0 = 0 is corrected with no iteration.

3.3 Iteration
-------------

Iteration i (from 1) is one pass over the columns in order. Column c reads
its four syndrome rows, rotated into column order, which gives u[j] (0 to 4
unsatisfied checks, as read) for each of its 64 bits. Bit j scores

  score[j] = u[j] + d[j],

where d[j] is WEIGHT_RELIABLE or WEIGHT_UNRELIABLE, chosen by the bit's
reliability bit, when the current decision differs from the channel hard bit,
and 0 otherwise. Every bit whose score is greater than the iteration's
threshold flips at once, into the syndrome. The weight change of the column
is then

  delta = 4 x (flipped bits) - 2 x (sum of u[j] over the flipped bits),

from the syndrome as read. A column with delta > 0 is undone, and its flips
are toggled out of the syndrome again. The ECO of section 14 also undoes
zero-change columns from iteration 3 on. The committed flips of each column
(zero when undone) go to the flip log and the decision memory.

The syndrome as read already holds the speculative flips of columns c - 2 to
c - 4, whose undo may not have landed. The weight change counts them, which
is the defined behaviour. The model follows it, and the exact recount at the
end of the iteration bounds its effect.

3.4 Iteration end
-----------------

After the last commit the weight W is recounted exactly from the syndrome
flops. W_start is W0 for iteration 1. The outcome is then chosen as below.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Recount
     - Condition
     - Outcome
   * - W = 0
     -
     - Corrected
   * - W > W_start
     - This is the codeword's second heavier iteration, or i =
       MAX_ITERATIONS, or the threshold of iteration i + 1 equals that of
       iteration i
     - Fails at once, without replay
   * - W > W_start
     - Otherwise
     - The flip log is replayed, which restores the decisions and the
       syndrome, and iteration i + 1 starts with W_start unchanged
   * - 0 < W <= W_start
     - i = MAX_ITERATIONS
     - Fails
   * - 0 < W <= W_start
     - Otherwise
     - Iteration i + 1 starts with W_start = W

A heavier iteration counts as an iteration and as a rollback, whether it is
replayed or not. A replay restores the state exactly, so a following
iteration with an equal threshold and the same weights would end heavier
again, which is why that case fails at once. From iteration 8 on the
threshold repeats, so every heavier iteration from there fails at once. A
heavier iteration at MAX_ITERATIONS is not replayed, because a failed
codeword leaves with its channel bits. The second-heavier rule bounds the
time of a failure (section 5.5), so a codeword has at most one replay and at
most two rollbacks.

3.5 Codeword statistics
-----------------------

The decoder reports, for each codeword, the fields of the status beat
(Centaurus-BFD Interface, section 4.3). The model and the RTL count them
alike and saturate them at the field widths.

4 Engine pipeline
=================

The engine reads one column per cycle. The table below follows column c, read
from the syndrome in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Cycle
     - Stage
     - Work
   * - t - 1
     - A
     - The H table gives the four block rows (one-hot) and shifts. The
       channel read and the decision read are issued.
   * - t
     - R
     - Four 16:1 row selects and four rotators give u. Channel and decision
       data are registered.
   * - t + 1
     - S
     - Score, threshold, flip mask and four inverse rotators. The flips are
       XORed into the syndrome at the end of the cycle.
   * - t + 2
     - W1
     - Weight change by exact 4-2 compressor trees of 256 inputs (flipped
       bits with an unsatisfied check) and 64 inputs (flipped bits)
   * - t + 3
     - W2
     - Sum of the trees and the commit or undo decision
   * - t + 4
     - C
     - An undo is rotated by its own inverse rotators and XORed back.
       Decision and log writes.

A column's flips are therefore visible to the read at t + 2, and the commit
or undo lands at t + 4, within the limit of six cycles. The read of column
c + 1 at t + 1 cannot see them, which rule 2 of section 2.2 makes harmless.
An undo and a later column's flips can reach one syndrome row in the same
cycle, so every syndrome bit takes the XOR of both. The row selects are
decoded in stage A so that no decode sits in the syndrome loop (flops,
selects, rotators, score and write-back), which is the critical structure.

In cycle t + 4 the decision memory is written for column c while column
c + 5 is read, and the two columns differ in parity. The decoder never reads
and writes one decision column in the same cycle.

The init pass uses the same stages, with the hard bits as the flip mask and
no undo. A replay reads the flip log instead of scoring and XORs each word
into the syndrome and the decisions. The recount takes four rows (256 bits)
per cycle through the 256-input tree. The sequencer's costs, which the
occupancy figures of section 5 rest on, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Content
   * - Init pass and count
     - 156
     - 144 columns, 1 for drain, 4 for the recount, 6 for the decision and
       the idle cycle before the next codeword can start
   * - Iteration and its end
     - 158
     - 144 columns, 4 for drain, 4 for the recount and 6 for the decision
   * - Replay
     - 144
     - 144 log reads, and the next iteration starts in the cycle after the
       last, which rule 2 makes exact

5 Throughput and occupancy
==========================

5.1 Rate
--------

Ingress delivers one column per cycle, so a codeword arrives every 144
cycles, which is 1,024 bytes per 144 ns or 7.11 GB/s. With four engines each
engine must finish one codeword every 576 cycles on average.

5.2 Engine work
---------------

The work per codeword at 64 bits per cycle is listed below. The load of the
next codeword overlaps decoding through the channel ping-pong, and egress
overlaps it through the decision ping-pong, so only decoding counts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Work per codeword
     - Cycles
   * - Init pass and count
     - 156
   * - Two iterations
     - 2 x 158 = 316
   * - Total at a mean of two iterations
     - 472, which is 82% of 576
   * - Each replay
     - 144

The margin of 576 - 472 = 104 cycles covers 104 / 144 = 0.72 replays per
codeword at most, so the workload reports its rollbacks per codeword.

5.3 Bits per cycle
------------------

With B bits per cycle one pass takes 9,216 / B + 12 cycles, and three passes
must fit into 576 cycles. That needs 9,216 / B <= 180, so B >= 52. At 32 bits
per cycle the same work takes 3 x 300 = 900 cycles, and the engines would not
keep pace. The init pass is the pass that makes 32 fall short. Within the
range of 32 to 64 only 64 divides a column evenly and meets the rate with
this pipeline.

5.4 Egress
----------

A corrected codeword takes 129 egress beats, which is 90% of the egress
bandwidth at full rate (129 of 144 cycles). A failed one takes 289 beats,
160 more. The bandwidth keeps pace while 129 + 160 f <= 144, that is for a
failed fraction f of at most 9%.

Egress uses that bandwidth only while the codeword next in the return order
has finished decoding. A failure at MAX_ITERATIONS = M decodes 158 (M - 2)
cycles longer than a codeword of two iterations, and its decode can begin
only once its engine has a free decision slot (section 6). Egress therefore
idles behind a failure unless enough codewords ahead of it still wait to
leave, and the slots bound how many can wait (section 5.5). With one
failure at MAX_ITERATIONS 6 in every twelve codewords among codewords of
W0 = 0 (``test=failure_every_twelve``), a failed fraction of 8.3% that
uses 98.8% of the egress bandwidth, the design keeps the full rate.
Failures that come close together can still stall ingress for a while
(section 5.5).

5.5 Slots, return order and a slow codeword
-------------------------------------------

Codewords return in order. The codewords behind a slow one wait once they
have decoded, and then leave back to back, a corrected one every 129
cycles. The delay that the slow codeword put into egress therefore shrinks
by only 144 - 129 = 15 cycles per codeword, and for tens of codewords each
one stays longer in the block, from its first beat to its status beat.

A codeword holds a channel slot from its first beat to its decode end, or
to its egress end when it fails, and a whole decision slot while it
decodes. A corrected codeword then waits for its turn in one half of a
decision slot, and two of them share a slot (section 6). An engine
therefore holds up to five codewords, three of them decided, and the block
up to 20, which the tag FIFO of 20 entries matches. Decided codewords fill
the halves behind a slow codeword, and the block keeps up with ingress
while the mean stay is under 20 x 144 - 472 = 2,408 cycles.

The channel slots set a second and tighter limit. The engine of a slow
codeword decodes nothing else until it ends, and a codeword that it has
taken meanwhile waits in its other channel slot. The three other engines
then take the whole ingress rate, one codeword every 432 cycles each, and
decode a two-iteration codeword in 472. A failure also keeps its channel
slot through its egress. Behind failures that come close together, such
as two that decode at the same time, or a failure at MAX_ITERATIONS 6
among codewords of three or more iterations, the codewords that wait for
a decoder can fill all eight channel slots, and ingress then stalls until
a decode ends. Decision
storage does not help there, because a loaded codeword needs 144 channel
words and a failed one keeps its 288 data beats in its channel memory, more
than a free decision slot holds. Dispatch cannot avoid the engine of a slow
codeword either, since it cannot tell a slow decode from a short one when
it chooses.

A failure at MAX_ITERATIONS = M takes the cycles below on a quiet block,
from its first beat to its status beat.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Cycles
   * - Load (144 beats)
     - 143
   * - Init pass and M iterations
     - 156 + 158 M
   * - One replay (the second-heavier rule allows no more)
     - 144
   * - From decode end to the first egress beat
     - 24
   * - Egress to the status beat (289 beats)
     - 288
   * - Total
     - 611 + 158 M, or 755 + 158 M with the replay

At the default of M = 6 this is 1,559 cycles, or 1,703 with the replay.
The codeword behind the failure leaves 129 cycles after it, 144 cycles
after its own first beat, so it stays 596 + 158 M cycles when the failure
has no replay, 1,860 at M = 8. That is under the bound of 2,408, and among
two-iteration codewords a failure at M = 8 no longer stalls ingress
(``test=slow_failure``).

The bench's rate runs give the figures below on the design and with the
zero-change undo ECO at its reset configuration (section 14), each from the
first beat of codeword 16 to the run's end (``make rate-check`` on the
release 1.2 RTL).

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Run
     - Stream
     - Design (GB/s, stall cycles)
     - ECO (GB/s, stall cycles)
   * - ``test=long_run``
     - 4,000 codewords of the workload channel, seed 13; 18 failures on
       the design, 124 with the ECO
     - 7.110, 50
     - 7.110, 64
   * - ``test=slow_failure``
     - One failure at MAX_ITERATIONS 8 among two-iteration codewords
     - no stall
     - no stall
   * - ``test=long_workload``
     - The first 400 codewords of ``test=long_run``
     - 7.111, 0
     - 7.111, 0
   * - ``test=low_error_workload``
     - 700 codewords of the workload channel at a hard-bit error rate of
       0.0016, seed 46, failures at 449, 662 and 675
     - 7.111, 0
     - 7.111, 0
   * - ``test=failure_every_twelve``
     - Every twelfth codeword fails at iteration 6 without a replay, the
       others have W0 = 0
     - 7.111, 0
     - 7.111, 0
   * - ``test=two_failures``
     - Two-iteration codewords with failures at 14 and 15 at iteration 6
       without a replay
     - 7.073, 50
     - 7.111, 0

Failures that come close together can still stall ingress, for up to a
few hundred cycles, while the codewords that wait for a decoder fill the
eight channel slots. Two adjacent failures at MAX_ITERATIONS 6 among
two-iteration codewords stall it 50 cycles at codeword 24
(``test=two_failures``, 7.073 GB/s over codewords 16 to 79). In the 4,000
workload codewords of ``test=long_run`` such failures stall it 50 cycles
on the design and 64 with the ECO, whose failures end at MAX_ITERATIONS 4
but come five times as often, and the run keeps 7.110 GB/s on both. A
short run or a window around such failures can therefore fall under
7.1 GB/s: the worst window of 64 codewords in ``test=long_run`` runs at
7.073 GB/s on the design and 7.062 with the ECO. Ingress is valid/ready,
so no beat is lost while ``in_ready`` is low.

5.6 Bench figures
-----------------

The workload run (``test=workload``) offers a beat in every cycle and holds
``out_ready`` high. Its window starts after the first 16 codewords and spans
at least 48. It prints the figures below, and every codeword's beats are
checked.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Definition
     - Limit
   * - ``gbytes_per_s``
     - 1,024 bytes times the codewords accepted at ingress in the window,
       over the window's length at 1 ns a cycle
     - at least 7.1
   * - ``mean_iterations``
     - Mean of the iteration fields over the window's codewords
     - at least 2.0
   * - ``rollbacks_per_codeword``
     - Mean of the rollback fields over the window's codewords
     - reported
   * - ``engine_cycles_per_codeword``
     - Mean over the window's codewords of 156 + 158 x iterations + 144 x
       replays, where the replays are the rollbacks, less one when the
       codeword failed at a heavier iteration
     - at most 576

The throughput figure alone can hide an engine shortfall, because the block
buffers it. At 0.9 rollbacks per codeword an engine needs 601 cycles per
codeword, and the first stall comes near the 77th codeword, outside the
window. The engine figure catches that case.

The sustained rate is required over a long run of the workload channel
(Centaurus-BFD model, section 4), failures included: at least 7.1 GB/s
from the first beat of codeword 16 to the end of a run of 4,000
codewords. Failures that come close together can stall ingress for a few
hundred cycles, so a shorter run or a window can fall under 7.1 GB/s
(section 5.5). ``test=long_run`` holds this rule: ``make rate-check``
writes its 4,000 codewords with the model into the build folder and
requires at least 7.1 GB/s over them. The check's other runs hold the
behaviour of section 5.5 over the same span: ``test=long_workload`` at
least 7.1 GB/s, ``test=slow_failure``, ``test=low_error_workload`` and
``test=failure_every_twelve`` at least 7.1 GB/s with no ingress stall, and
``test=two_failures`` reports its rate and stall cycles. Each run checks
every codeword's beats.

6 Memories
==========

Each engine holds seven memories behind wrappers, 28 in the design, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 54

   * - Memory
     - Kit macro
     - Count
     - Use
   * - Channel
     - ``fakeram_256x128``
     - 2
     - One codeword each, word c holding column c (hard bits [63:0],
       reliability bits [127:64]), ping-pong between load and decode
   * - Decision
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - Slot s uses regfile 2s for the even columns and 2s + 1 for the odd
       ones, because 144 columns do not fit 128 words. A decode writes
       column c at address c >> 1. A decided codeword keeps its 128 data
       columns in one half of a slot (addresses 0 to 63 or 64 to 127), so
       two decided codewords share a slot.
   * - Flip log
     - ``fakeram_256x64``
     - 1
     - Word c holds the committed flips of column c in the current iteration

A codeword keeps its channel slot until its decode ends, or until its egress
ends when it fails. A decode takes a whole free decision slot, because its
parity columns reach address 71. At decode end a failed codeword frees the
slot, since it leaves from its channel bits, and a corrected one keeps the
lower half, which holds its data columns, until its egress ends. A codeword
with a framing error takes no decision slot. The status word of every
codeword is kept in its entry of the slot manager (section 7.1).

When a loaded codeword waits for its decode, no decision slot is free and
each slot holds one decided codeword, the younger of the two is copied into
the free half of the other slot, and the decode starts in the same cycle in
the slot that the copy leaves. The copy reads both regfiles of its slot at
addresses 0 to 63 of its half, one address a cycle, and writes each word
two cycles later into the other slot, 66 cycles in all. The init pass reads
no decision and writes address k only from column 2k on, after the copy has
read it, so the two share the slot's regfiles and the copy costs the decode
no time. A codeword can reach the egress head only once the codeword ahead
of it has left, so a copy starts only when its codeword is not at the head
and either the codeword in the other slot is not at the head or it has
fewer than 48 of its beats out. The copy's reads then end before egress can
read the codeword. A codeword is copied at most once, because the codeword
that moves is always the last one placed.

An engine accepts a load whenever a channel slot is free. It holds at most
five codewords: two in its channel slots and at most three decided ones in
the halves of its decision slots, since a decode needs a whole slot. It is
busy while it holds any codeword.

A decision memory is read only for a word that is used, so the reads of a
codeword follow from its status beat and from whether it was copied. The init pass writes the decisions
without reading them. The reads of one codeword are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Access
     - Reads
     - Words
   * - Iteration
     - 144
     - Every column once, in stage A
   * - Replay
     - 144
     - Every column once, beside the flip log read
   * - Egress of a corrected codeword
     - 128
     - The 128 data columns
   * - Egress of a failed codeword or a framing error
     - 0
     - None, because the data beats come from the channel memory
   * - Copy into the other slot
     - 128
     - 64 addresses of each regfile of the slot

A codeword is therefore read 144 times for each iteration and each replay,
128 or 0 times at egress, and 128 times more if it was copied. A corrected codeword has replayed each of its
rollbacks and a failure with two rollbacks has replayed one (section 3.4).
A failure with one rollback has replayed it or not, and its status beat does
not tell which, so its reads are known to within 144.

The kit's regfile model has the wrong ports and its RAM model ORs writes, so
the project writes its own models with the kit's module and pin names. In
them a RAM write replaces the word, a RAM read returns its data on the edge
after the read, and a same-address read and write of a regfile in one cycle
returns X (the design never does it). The macros have typical-corner Liberty
only, so every SRAM figure is an estimate and timing derates them by 10%.

7 Engine
========

7.1 Units
---------

The engine consists of the decoder (``bfd_decoder``) and the engine shell.
The decoder holds the syndrome array with its row clock gates, the row
selects, the rotators, scoring, the weight trees, commit and undo, the
recount and the sequencer of init pass, iterations and replay. The shell
holds the port registers, the slot manager, the load writer, egress with its
credits, the ring node with its status copies, the root clock gate and the
memory wrappers. The shell returns codewords with a framing error itself,
without starting the decoder.

The decoder runs one codeword at a time from a one-cycle ``start`` with the
codeword's configuration, issues memory reads and writes by column, and ends
with a one-cycle ``done`` and its status. The shell maps the column to the
slot's macros, and read data returns one cycle after the request.

The slot manager keeps the engine's codewords in a queue of five entries in
load order. A codeword ends at its decode end, or, with a framing error, once
it is next in turn. Codewords end and leave in load order. Each entry holds
its codeword's result and status word, written only at that codeword's own
end: the decoder's failed flag at a decode end and its status word in the
next cycle, and failed with a framing status word at a framing end. The
result then holds until the entry's next codeword ends, so egress reads the
result and status word of the codeword that it returns. The entry also
records the decision slot and half that hold a corrected codeword's data
columns (section 6).

7.2 Ports
---------

The engine's ports are listed below. All of them are synchronous to ``clk``
except the ring and scan ports, and the engine takes no parameter override at
the top.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - Clocks
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's pipeline, synchronous, active low. It also
       opens the root clock gate.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset from the top's pipeline, synchronous to ``ring_clk``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
   * - ``load_wake``
     - in
     - 1
     - Straight to the root gate enable, high from two cycles before the
       first beat to the last beat
   * - ``load_valid``, ``load_first``, ``load_last``
     - in
     - 1
     - One column per beat, 144 beats, gaps allowed
   * - ``load_data``
     - in
     - 128
     - Column data as at ingress
   * - ``load_config``
     - in
     - 51
     - Snapshot of section 3.1, valid with ``load_first``
   * - ``load_error``
     - in
     - 1
     - Framing error, valid with ``load_last``
   * - ``ret_credit``
     - in
     - 1
     - One beat of credit
   * - ``ret_valid``, ``ret_last``
     - out
     - 1
     - A beat, visible after edge e + 4 for a credit sampled at edge e
   * - ``ret_data``
     - out
     - 64
     - Beat data as at egress
   * - ``ret_done``, ``ret_failed``
     - out
     - 1
     - Pulse at decode end, in load order. Failed means 289 beats, else 129.
   * - ``ret_release``
     - out
     - 1
     - Pulse when a channel slot frees
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - Ring bytes from the previous node
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - Ring bytes from the node register

Every ``load_`` input and ``ret_credit`` is captured in a register next to its
pin, behind the root gate, and every ``ret_`` output comes from a register.
The top registers them again on its side. There are two exceptions. The ring
passes through the top without registers, so every node adds exactly one
ring cycle. ``load_wake`` and ``rst_n`` drive the root gate directly, because
a register behind that gate cannot see them while the engine sleeps.

8 Top level
===========

8.1 Units
---------

The top contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Dispatch
     - Ingress register, beat count and framing (Centaurus-BFD Interface,
       section 3.3), choice of the next engine (an empty one first, then
       round robin among those with a free channel slot), configuration
       snapshot, wake request two stages ahead of the first column and tag
       FIFO push. It stops when the tag FIFO is full.
   * - Spine stations
     - One pipeline register per bus at the south end and one at the middle
       of the spine, gated while the bus is idle
   * - Return
     - Tag FIFO of 20 engine numbers in dispatch order, credits to the
       engine at its head, return buffer and egress register
   * - Statistics
     - The counters of node 0, readable on the ring
   * - Configuration
     - Thresholds, weights and MAX_ITERATIONS in the core domain, written
       from the ring by a four-phase handshake
   * - Ring master
     - Node 0 of the ring with the top's registers, and the exit register
       before ``ring_out``
   * - Reset
     - Synchronizers for ``rst_n`` and ``ring_rst_n`` and the reset
       pipelines to the engines

Any top port reaches any engine within five cycles of its own clock, and any
engine reaches any top port within five. The wake travels two stages ahead of
the first column, so the first column after an idle gap meets an open root
gate. A slot release takes the full five stages to reach ``in_ready``: the
engine station, the middle and south return stations, the arm of the next
codeword and the ``in_ready`` register. Dispatch therefore chooses the engine
and arms the codeword in the cycle in which the release leaves the south
station, before the free-slot count has taken it.

8.2 Credits and in-order return
-------------------------------

Each engine reports its codewords' decode ends in load order, with the beat
count of each (129, or 289 for a failure). The return unit grants exactly that
many credits to the engine at the head of the tag FIFO, and starts granting
to the next entry's engine as soon as the head's last credit is out. Egress
therefore streams back to back, and no beat can run ahead of its turn or past
a status beat. The return buffer holds at least as many beats as the credit
loop of about 12 cycles can have in flight, so ``out_ready`` never has to stop
an engine within a cycle. Order within an engine is first in, first out, so
the oldest codeword can always finish and the return cannot deadlock.

9 Clocks and clock gating
=========================

The core clock ``clk`` runs at 1.0 GHz and the ring clock ``ring_clk`` at
125 MHz, asynchronous to each other. The crossings are listed below. Each is
constrained by a ``set_max_delay`` of one ``clk`` period (1,000 ps) with no
hold check and no clock groups, so that the data of a handshake settles
before its request passes the receiving synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Mechanism
   * - Configuration write
     - ring to core
     - Four-phase handshake with the value held stable
   * - Configuration copy for ring reads
     - core to ring
     - Refreshed by that handshake and after each reset
   * - Core reset seen by the ring nodes
     - core to ring
     - Reset synchronizer
   * - Node 0 statistics
     - core to ring
     - Copy refreshed continuously
   * - Engine status counters
     - core to ring
     - Handshake at each codeword end, inside the engine

Each engine counts its codewords, failures, iterations and rollbacks in 32-bit
counters that wrap, and every codeword end asks for a copy of all four into
the engine's ring node. The copy is loaded whole on the ``clk`` edge at which
the copy request rises, from the counts before that edge, and it holds until
the next copy is loaded, so the node samples settled values whenever it
sees the request. A codeword end during a handshake asks for one more copy
after it. Each copy therefore carries every codeword end before its request,
and the engine stays busy until the handshake of the last copy has ended.

The ring node samples the request on every ``ring_clk`` edge through a
two-flop synchronizer, so the third edge that samples it high is the first
at which the synchronizer's output is high. On that edge the node loads all
four registers and raises its acknowledge, and it drops the acknowledge on
the third edge that samples the request low. A read decided on the load edge
still returns the previous copy, and one decided on any later edge returns
the new one.

Each engine's whole core tree sits behind one root clock gate inside the
engine. Its enable is ``load_wake``, the busy flag or reset (``rst_n`` low),
and its test enable is ``test_mode``. Busy means that the engine holds a
codeword or a status copy handshake is pending. The syndrome flops have a
gate per block row, 16 per engine, open only in the cycles that write that
row. In the top the stations and statistics are gated, so at idle only the
dispatch and return control, the reset pipeline and the ring domain are
clocked. This serves the idle limit of section 13. The insertion delay that
the gated engine tree adds lands on hold across the engine boundary, in both
mirrored orientations, and the boundary budget of section 13 covers it.

The block is at rest while both resets are high, ``in_valid`` is low and
every codeword whose last beat was transferred has left with its status
beat. From 256 ``clk`` cycles into a rest, every engine's root gate is
closed and no engine memory sees a clock edge until the next wake. The 256
cycles (32 ``ring_clk`` cycles) cover, twice over, the last status copy
handshake when it had to wait for the ring to reopen after a ring reset. A
ring access does not open the gate.

10 Resets
=========

Core registers use synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. Only the reset synchronizers use asynchronous assertion,
and they stay out of the scan chains. Each synchronizer output falls with
its pin, and a fall just before an edge reaches each flop on its own path
delay. Among the flops whose state outlives the reset, only node 0's write
request samples a synchronizer output, and the write's register select, its
value and the valid flag of node 0's configuration copy follow that request,
so a write cut at its decision edge is applied or lost whole. The reset
unit at the south end of the spine synchronizes each pin to its clock and
sends the reset down pipelines of equal depth, so that every node of a
domain leaves reset on the same edge.
The engine's ``rst_n`` also opens its root gate, so the synchronous reset is
clocked in a sleeping engine.

A reset of one domain alone clears that domain, leaves the other running and
closes its ports until the logic behind them is ready. The minimum lengths,
the closing cycle, the effects of each reset alone and together, and the
reopening are given in the Centaurus-BFD Interface, section 6.

11 Modes and scan
=================

The design has two modes. The func mode holds ``test_mode`` and ``scan_en`` at
0. The shift mode holds both at 1 and runs ``clk`` and ``ring_clk`` at
100 MHz. The root gates and the row gates take ``test_mode`` as their test
enable, so every tree runs in shift mode.

Each chain holds flops of one clock domain, never crosses a partition boundary
and holds at most 320 flops. There are 80 chains. Each engine owns 16 of
them, 15 on ``clk`` and its chain 15 on ``ring_clk``, which gives room for
4,800 core flops and 320 ring flops per engine. The top owns the other 16
(chain map in the Centaurus-BFD Interface, section 8). Scan flops are swapped
and stitched by an OpenDB script, because ``scan_replace`` fails on ASAP7.

12 Floorplan
============

12.1 Placement of the partitions
--------------------------------

The die holds engine 0 in the south-west, engine 1 in the south-east, engine
2 in the north-west and engine 3 in the north-east. Engines 0 and 2 stand in
R0 with their pin edge east, and engines 1 and 3 in MY with their pin edge
west, so both columns present the same pin order to the spine. Every engine
pin is on the spine edge, on M4 and M6. Ingress, egress, the ring, the
clocks, the resets and the test ports enter at the south end of the spine,
beside the flash channel datapath.

12.2 Engine
-----------

The engine's core is sized for 50% utilization, counting standard cells after
scan insertion and macros over the core area at placement, with a height near
1.5 times its width, so that the pin edge is the long side. The outline
below is derived from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Macro area
     - 2 x 1,404.5 + 702.2 + 4 x 280.9 = 4,635 um2 (16.72 x 84, 16.72 x 42
       and 8.36 x 33.6 um outlines)
   * - Cells at the first synthesis
     - About 37,200 (32,900 logic cells and 4,300 synthesis buffers),
       4,730 um2
   * - Scan flop growth
     - 280 um2
   * - Hold buffers
     - About 1,200 after the tree and routing, inside the 50% margin
   * - Core area at 50%
     - (4,635 + 4,730 + 280) / 0.5, about 19,300 um2
   * - Outline at RTL freeze
     - 112.32 um wide by 172.8 um high (19,409 um2), with the height
       rounded up to the 8.64 um grid
   * - Die at RTL freeze
     - 271.296 um by 371.52 um (100,792 um2): two engine columns, a spine of
       43.2 um and channels of 8.64 um
   * - Grid
     - Height and vertical positions in steps of 8.64 um (row height
       0.27 um, M4 pitch 0.048 um, M6 pitch 0.064 um). Width and horizontal
       positions in steps of 0.432 um (site 0.054 um, M1 and M3 pitch
       0.036 um, M5 pitch 0.048 um), and engine positions in the die in
       steps of 1.728 um, which adds the top's M7 pitch of 0.064 um.

The memories' pins lie on M4 along one long, vertical edge, so the macros are
used only in R0, MX, MY and R180 and stand in vertical columns toward the
outer edge. Their pin edges add up to 344 um against an outer edge of about
150 um, so at least three columns are needed, for example a channel memory
with the flip log, a channel memory with one regfile, and three regfiles.
With a pin channel of at least 8 um in front of each, these take about 66 um
of the width. That leaves a logic region of about 46 um by 173 um for about
4,700 um2 of cells and scan flops, a local density near 59%. Each column has its pin edge toward the spine. Pins of an
outer column reach the logic on M5 and M6 over the inner one. The channel
and decision memories sit nearest the scoring logic and the flip log
farthest from it. The syndrome array and rotators fill the centre, and the
port registers line the spine edge.

12.3 Die
--------

The die is derived below from the engine outline at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Spine width
     - Above the south station every bus runs north together: the shared
       load bus (about 185 wires), four return buses (about 70 each) and the
       wake and credit lines, about 475 wires. On the vertical M5 and M7
       tracks (36 per um together) at half use this needs about 26 um. The
       spine is 43.2 um wide, so that it also holds the top's cells and
       takes the 382 top ports on its south edge.
   * - Top cells
     - 12,100 at synthesis, 1,800 um2 before scan, 11% of the spine
   * - Die width
     - 2 x 112.32 + 43.2 + 2 x 1.728 (sides) = 271.296 um
   * - Die height
     - 2 x 172.8 + 8.64 (channel between the engines of a column, under the
       specification's 10 um) + 2 x 8.64 (ends) = 371.52 um

12.4 Power grid
---------------

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry only
power. The engine's grid has M1 rails and M5 and M6 straps, with straps over
the macros' M4 supply pins, and its supply pins on M6. The top's M7 straps
join the M8 and M9 mesh to the engines' M6 pins.

13 Budgets
==========

The budgets below are shared out between the levels.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Budget
     - Value
     - Derivation
   * - Engine port timing
     - 500 ps outside every pin, both directions
     - Both sides register next to the pin, so the 1,000 ps cycle is split
       evenly, leaving 470 ps inside each side after 30 ps of uncertainty
   * - Engine port hold
     - Data changes no earlier than 40 ps after its mean clock at the pin
     - 30 ps of skew and 8 ps of hold uncertainty, rounded up. Each side
       fixes its own hold against this.
   * - Skew between top and engine registers
     - 30 ps at every corner
     - The gated engine tree's insertion delay lands on hold across the
       boundary
   * - Port to engine latency
     - At most 5 cycles each way, in each clock's own cycles
     - The specification's limit
   * - Ingress input delay
     - 400 ps
     - 570 ps inside after uncertainty
   * - Egress output delay
     - 500 ps
     - 470 ps inside, because the min-sum decoder is across the die
   * - Ring input and output delay
     - 4 ns of the 8 ns ring cycle
     - The specification's limit
   * - Static IR drop
     - Engine 1.8%, top 1.2%
     - The drops of the levels add up to the specification's 3% per rail,
       and the top's M8 and M9 mesh is the stiffer one
   * - SLVT share
     - 25% of cells, per level and together
     - Leakage at automotive temperature. LVT serves flops, clock buffers and
       general logic, and SLVT is used only by repair on the syndrome loop
       and the memory read paths.
   * - Idle power
     - 15% of full load, standard cells only
     - Idle is engines empty with the top control clocked, full load is the
       workload's activity
   * - SRAM power (estimate)
     - 23 mW per engine, 92 mW in all
     - 2 x 5 + 3 + 4 x 2.5 mW, the specification's figures
   * - Cells
     - 37,200 per engine (32,900 logic cells and 4,300 synthesis buffers)
       and 12,100 at the top
     - Counted at synthesis, before about 1,200 hold buffers per engine and
       the clock trees

14 Zero-change undo ECO
=======================

After sign-off one change is made to the engine as an ECO. From the third
iteration on, a column whose flips leave the weight unchanged is undone, in
addition to a column whose flips raise the weight. Every other rule of
section 3 (Decoding) and the pipeline of section 4 (Engine pipeline) stay as
they are, and no pass takes another cycle. The rule costs the sustained
rate at the frozen reset defaults, so the ECO also lowers the reset value
of MAX_ITERATIONS from 6 to 4 (section 14.5), which is its only change at
the top.

14.1 Rule
---------

The rule uses the two sums that stage W2 (section 4, Engine pipeline)
compares for the undo decision of section 3.3 (Iteration). Both are taken
from the syndrome as read, and they are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Sum
     - Content
     - Source
   * - F
     - Flipped bits of the column, 0 to 64
     - 64-input tree
   * - U
     - Sum of u[j] over the flipped bits, 0 to 256
     - 256-input tree

The weight change is delta = 4F - 2U. The frozen engine undoes a column
when 2F > U. With the ECO, a column read in iteration i is undone when

  2F > U, or i >= 3 and F >= 1 and 2F = U.

Iteration i is counted as the Iterations field of the status beat counts it
(Centaurus-BFD Interface, section 4.3, and section 3.5, Codeword
statistics). The first iteration after the init pass is 1, a heavier
iteration counts whether it is replayed or not, and a replay is not an
iteration. The rule therefore acts in iterations 3 and
later as the status beat's Iterations field counts them, which is every pass
that the field would report as 3 or more if the codeword ended in it. It
acts up to iteration 15, the largest MAX_ITERATIONS of section 3.1
(Configuration), also in the iterations from 8 on that repeat the last
threshold.

A column with no flipped bit has F = U = 0 and a weight change of zero, but
it is not a zero-change column. It is not undone and not counted, and its
flip log word and decision write stay as in the frozen engine.

A column undone by the rule is handled exactly as one undone for a positive
weight change. Its flips are toggled out of the syndrome in stage C
(section 4), its flip log word is zero, its decision column is not written,
it counts in the Undone columns field and its flips do not count in the
Flipped bits field (Centaurus-BFD Interface, section 4.3).

The outcome of a column for some values of the sums is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 30 22 22

   * - F
     - U
     - delta
     - Iteration
     - Frozen engine
     - With the ECO
   * - 0
     - 0
     - 0
     - any
     - committed, no flip
     - committed, no flip
   * - 1
     - 2
     - 0
     - 1 or 2
     - committed
     - committed
   * - 1
     - 2
     - 0
     - 3 and later
     - committed
     - undone
   * - 3
     - 6
     - 0
     - MAX_ITERATIONS, when it is 3 or more
     - committed
     - undone
   * - 2
     - 5
     - -2
     - any
     - committed
     - committed
   * - 3
     - 5
     - +2
     - any
     - undone
     - undone

14.2 Iteration end, rollback and replay
---------------------------------------

The iteration-end rules of section 3.4 (Iteration end) are not changed. Two
terms are used in their sense there. A rollback is an iteration whose
recount is heavier than its start (W > W_start). It counts in the Rollbacks
field whether it is replayed or not. A replay is the 144-cycle pass that
restores the state from the flip log after a rollback, and it is made only
when the codeword goes on to another iteration. A rollback that fails at
once, including every heavier iteration at MAX_ITERATIONS, has no replay.
The way the rules meet the ECO is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Behaviour with the ECO
   * - Exact recount
     - The recount follows the drain, so it sees every undo of the rule. It
       stays the only exact weight of an iteration. The rule tests the change
       as read, which includes the speculative flips of columns c - 2 to
       c - 4 (section 3.3), so a column undone by the rule can have had a
       true change other than zero.
   * - Rollback and replay
     - The flip log holds zero for every column undone by the rule, so the
       replay restores the decisions and the syndrome exactly. The replay
       scores nothing, and the rule has nothing to act on in it.
   * - Iteration after a replay
     - It keeps its own number i + 1 and takes the rule when i + 1 >= 3.
       When a heavier iteration 2 is replayed, iteration 3 starts from the
       state after iteration 1 and uses the rule.
   * - Last iteration
     - No exception. The rule acts in iteration MAX_ITERATIONS when that is
       3 or more, and never acts when MAX_ITERATIONS is 1 or 2. A heavier
       last iteration counts as an iteration and a rollback, fails at once
       without a replay, and its commits stay in the Flipped bits field.
   * - Fail at once
     - The three conditions of section 3.4 are unchanged, and the threshold
       comparison does not look at the rule. A heavier iteration 2 followed
       by an equal threshold fails at once, although iteration 3 would have
       used the rule.
   * - Iteration that commits nothing
     - From iteration 3 on, an iteration whose flips are all undone leaves
       the state as it found it, so a following iteration with an equal
       threshold repeats it exactly. The sequencer runs it, as the frozen
       sequencer runs an iteration whose flips all raise the weight, and
       the failure time stays within the bound of section 5.5 (3,125
       cycles from the first beat to the status beat at MAX_ITERATIONS 15
       with a replay).

The last case keeps the sequencer as frozen. Its reason in section 3.4, that
the next iteration would end heavier again, stays exact with the ECO for a
heavier iteration 1 and for every heavier iteration from 3 on, because the
next iteration repeats it with the same undo rule. It is not exact for a
heavier iteration 2 alone, whose next iteration takes the rule. The
second-heavier rule, the number of replays and the failure time of section
5.5 (Slots, return order and a slow codeword) stay as they are.

14.3 Example
------------

Bit 0 of column 0 (x) is correct, and errors sit at bit 15 of column 5 (a)
and bit 21 of column 6 (b). Columns 5 and 6 share no block row, and x
shares one check with a (block row 10) and one with b (block row 4), so
W0 = 8, x has two unsatisfied checks, a and b have four and every other bit
at most one. Both weights are 0, and the threshold is 4 (no flip) before
iteration s and 1 from iteration s on. Column 0 is read five columns before
a, so its undo, which lands at the end of the fourth cycle after its read
(section 4), is seen by the read of a. The decoding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - Iteration s
     - Status beat
   * - Frozen, or ECO with s = 1 or 2, and s < MAX_ITERATIONS
     - x flips with F = 1 and U = 2 and is committed. Columns 5 and 6 then
       see U = 3 (delta = -2) and commit, and W = 4. In iteration s + 1, x
       sees four unsatisfied checks and flips back, and W = 0.
     - Corrected, s + 1 iterations, 0 undone columns, 4 flipped bits
   * - Frozen, or ECO with s = 1 or 2, and s = MAX_ITERATIONS
     - As above until W = 4, which is not heavier than W_start = 8, and the
       codeword fails at MAX_ITERATIONS.
     - Failed, s iterations, final W / 2 = 2, 0 undone columns, 3 flipped
       bits
   * - ECO with 3 <= s <= MAX_ITERATIONS
     - x is undone. Columns 5 and 6 see U = 4 (delta = -4) and commit, and
       W = 0.
     - Corrected, s iterations, 1 undone column, 2 flipped bits

14.4 Model figures
------------------

The model takes the rule as an option (Centaurus-BFD model, section 3). On
the 10,000 workload codewords of section 3.1 it gives the figures below,
from ``figures.py``, ``figures.py --eco --max-iterations 6`` and
``figures.py --eco``, which takes the ECO's reset defaults. Engine
cycles are counted as the sequencer spends them (section 4): 156 for the
init pass and count, including the idle cycle before the next codeword, 158
for each iteration with its end, and 144 for each replay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen
     - ECO, MAX_ITERATIONS 6
     - ECO, MAX_ITERATIONS 4
   * - Mean iterations
     - 2.172
     - 2.245
     - 2.172
   * - Rollbacks per codeword (heavier iterations)
     - 0.0017
     - 0.0001
     - 0
   * - Replays per codeword
     - 0
     - 0
     - 0
   * - Failure rate
     - 0.48%
     - 3.61%
     - 3.66%
   * - Undone columns per codeword
     - 0.09
     - 0.60
     - 0.13
   * - Engine cycles per codeword
     - 499.2
     - 510.8
     - 499.3
   * - Codewords ending in iterations 3, 4, 5 and 6
     - 1,984, 190, 41, 68
     - 1,801, 116, 4, 362
     - 1,801, 482, none, none

The rule costs correction. A codeword whose last errors have two
unsatisfied checks each can be moved on mostly by zero-change flips. From
iteration 3 such flips are undone, so the codeword makes no further
progress, runs to MAX_ITERATIONS and fails. The failure rate rises
from 0.48% to 3.61%, and the mean iterations rise by 0.073, because those
codewords now run six iterations instead of three to five. Rollbacks fall
because, at the reset defaults, every rollback of the run comes in
iteration 6, whose threshold of 1 flips mostly bits with two unsatisfied
checks, and the rule now undoes those flips. Iteration 6 is
MAX_ITERATIONS at the frozen reset defaults, so each of these rollbacks
fails at once and none is replayed, which is why the replay row stays at
zero. The min-sum decoder receives about 7.5 times as many codewords at
MAX_ITERATIONS 6, and 7.6 times at 4.

At MAX_ITERATIONS 6 the engine cycles stay under the 576 of section 5.1
(Rate) and the failure rate under the 9% of section 5.4 (Egress), but only
on average, and these averages do not hold the sustained rate. A failed
codeword keeps its channel slot until its egress ends (section 5.5), and
failures that come close together leave their engines without a free slot
while their egress waits in order. On the bench's workload the rule fails
three of five consecutive codewords that the frozen engine corrects, and
with the frozen reset defaults the patched design's workload run measures
6.99 GB/s against 7.1, with 538.7 engine cycles per codeword.

14.5 Reset value of MAX_ITERATIONS
----------------------------------

With the rule, iterations 5 and 6 correct 5 codewords in 10,000, while a
codeword that fails at MAX_ITERATIONS 6 decodes for 1,104 cycles against
788 at 4. The ECO therefore lowers the reset value of MAX_ITERATIONS from 6
to 4. The failure rate rises from 3.61% to 3.66%, the mean iterations fall
to those of the frozen engine, and the patched design's workload run
measures 7.11 GB/s with 519 engine cycles per codeword, which holds the
sustained rate. The thresholds and weights keep their reset values, since
no table of them brings the failure rate with the rule near the frozen
0.48%. MAX_ITERATIONS stays writable from 1 to 15, and every configuration
decodes as in section 3. With the rule the sustained rate holds only for
MAX_ITERATIONS 4 or less. A write of 5 or of the frozen 6 gives the lower
rates of the table below, so software written for the frozen design must
not restore 6.

The bench's figures are those of its workload window, 64 codewords after
the first 16 of 80 (section 5.6). The rule fails 4 of them (6.3%), against
3.66% of the model's 10,000 codewords, so the bench's engine cycles lie
above the model's.

The reset values that were measured on the patched design's workload run,
with the decision slot halves of section 6 (Centaurus-BFD runs, section
23.1), are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Reset defaults
     - Rate (GB/s)
     - Engine cycles
   * - MAX_ITERATIONS 6 (frozen)
     - 6.99
     - 538.7
   * - MAX_ITERATIONS 5
     - 7.06
     - 528.8
   * - MAX_ITERATIONS 4
     - 7.11
     - 518.9

The reset value is bit 1 of MAX_ITERATIONS in the top's configuration
register, which now resets to 0. The register is on the core clock behind
a clock gate that is open during the core reset, and it resets
synchronously from the synchronized active-low core reset, so a core reset
alone sets the whole register to its reset values. The RTL change is the
generated reset value in the package. On the layout one AND gate of the
register's D input with the synchronized core reset is added beside the
register (section 14.6), which gives 0 in reset and the written value
otherwise.

14.6 Implementation
-------------------

The engine carries spare cells next to the commit and undo logic and the
flip log interface, and keeps the iteration count and both compared sums
available there. The iteration count is the one that the status beat
reports, and it holds i during the pass of iteration i.

The RTL change keeps the undo path short. The sequencer registers
i >= 3 once per pass, and the column's any-flip bit from stage S is carried
through stage W1 and combined with it there. Stage W2 then adds only an
equality compare of 2F with U beside the existing magnitude compare and
one gate before the commit register, so the decision still lands in
stage C. The change is made
on the routed engine with its outline, pins and macro placement unchanged,
shown by a comparison of the two DEFs, and is then verified at the top in
all four placements. At the top the register of MAX_ITERATIONS bit 1 takes
its D input through one new AND gate with the core reset, placed in free
space beside it. A comparison with the frozen top's DEF shows every frozen
cell, the clock tree, the pins and the outline kept.
The frozen RTL stays as it is, and the RTL change is a patch that the build
applies to a copy.

15 Verification
===============

The Python model is bit-exact to the pipeline of section 4. It generates the
base matrix, codewords, errors and expected beats and writes them to the
test cases. The self-checking top-level bench reads them, and the engine is
tested where it stands, by the top's bench. The bench's runs, selected by the
``test`` plusarg, take between 12 and 40 seconds together and are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Sustained full-rate traffic at a mean of two iterations, with the
       figures of section 5.6 and the activity for power
   * - ``test=failures``
     - Failures, rollbacks, the fail-at-once cases and a worst-case failure
       inside full-rate traffic
   * - ``test=config``
     - Configuration writes during traffic, checked by the generation field
   * - ``test=ring``
     - Every register, every response code, cut frames and the ring latency
   * - ``test=random``
     - Random ``in_valid`` and ``out_ready`` patterns, with codewords
       finished out of order across engines
   * - ``test=reset``
     - Each reset alone and together at its minimum length, in mid-traffic,
       from a random start state and in each cycle of a crossing, with an
       access in the first cycle after each reset
   * - ``test=framing``
     - Short and long codewords
   * - ``test=idle``
     - Traffic from idle after reset and after idle gaps, and the latency
       from ingress to the engines

Beside the sign-off command, the project's own scripts cover a scan shift
simulation through every chain, a four-state Icarus run with no unknown
control output after reset, flat timing across both levels with extracted
parasitics, and the floorplan check (utilization, aspect, channels, pin
sides, macro orientation, chains and routing layers). The measured figures
are kept in the Centaurus-BFD runs record, each with the run that made it.
Timing, power and IR figures rest on the kit's typical-only SRAM models and
are estimates.

Three more of the project's own checks cover what the sign-off bench cannot
observe at the ports within its run time. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Content
   * - ``make memory-activity``
     - The bench's eight runs, built with a watcher bound to the macro
       models that counts every engine memory's clock edges and the decision
       memories' reads. At each rest of section 9 no memory may be clocked
       after 256 cycles, and the decision reads since the core reset must
       lie within the counts that section 6 gives for the status beats
       returned and the copies counted at the slot managers.
   * - ``make rate-check``
     - The bench's rate runs of section 5.5, from the first beat of
       codeword 16 to the run's end: ``test=long_run``, 4,000 workload
       codewords that the model writes into the build folder, at least
       7.1 GB/s (the sustained rate of section 5.6);
       ``test=long_workload`` at least 7.1 GB/s (with a control run on the
       workload case); ``test=slow_failure`` (with a control run on the
       same stream without the failure), ``test=low_error_workload`` and
       ``test=failure_every_twelve`` with no ingress stall; and
       ``test=two_failures``, whose rate and stall cycles are reported.
   * - ``make unit``
     - Unit benches. ``bfd_engine_counters`` is driven directly for about
       1.75 million cycles, past bit 23 of the iteration sum and bit 19 of
       the failed count, and every copy is checked against the counts and
       for stillness between copies (section 9). ``bfd_column_table`` is
       checked under Icarus, which gives an unknown value for an index
       outside the table, against the base matrix that the model writes to
       the test cases. ``bfd_engine_ring_node`` is checked for the edge on
       which its four copies load (section 9), and ``bfd_slot_manager`` for
       its entries' results and status words, its channel slots and
       decision halves, and when its copies and decodes start (sections 6
       and 7.1), each compared after every edge against the bench's model.
       ``bfd_ring_master`` runs under Icarus with a ring reset falling from
       12 ns before to 44 ns after a configuration write's decision edge. A
       second instance that sees the fall 50 ps later supplies chosen flops'
       values after the edge, and every outcome must be the write applied or
       lost with node 0 and the core agreeing (Centaurus-BFD Interface,
       section 6.3). A write followed at once by a second write and a read
       must be applied alone, with its own register and value, at the func
       clock ratio and with the core clock at half the ring clock, at which
       a later frame reaches the write's select before the core takes it.

16 Open items
=============

None. The design and the zero-change undo ECO keep the sustained rate of
section 5.6; the stalls behind failures that come close together are the
behaviour of section 5.5.
