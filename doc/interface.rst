=======================
Centaurus-BFD Interface
=======================

1 Overview
==========

Centaurus-BFD (``bfd_top``) takes 1 KB codewords of its quasi-cyclic LDPC
code at the ingress port, one block column of 64 bits per beat, decodes each
codeword in one of four engines and returns it at the egress port. Codewords
leave in the order in which they arrived. A corrected codeword leaves as its
decided bits. A codeword that fails leaves as the channel bits it arrived
with, so that the min-sum decoder can take it over. Every codeword ends with
a status beat. Configuration and statistics are reached over an 8-bit
register ring.

The block has two clock domains that are asynchronous to each other. The
core domain (``clk``, ``rst_n``) serves ingress, egress and decoding, and the
ring domain (``ring_clk``, ``ring_rst_n``) serves the ring. Every input is
sampled and every output changes at the rising edge of its clock. In this
document an edge is always a rising edge, and a count of cycles between two
events counts the edges of the named clock.

Which engine decodes a codeword is not visible at the ports. Values that the
RTL fixes carry names in capitals (for example RING_OPEN) and are listed in
section 9.

2 Ports
=======

The ports of ``bfd_top`` are listed below. Outputs marked as registered come
straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz in func mode and 100 MHz in shift mode
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 125 MHz and asynchronous to ``clk`` in func mode, 100 MHz
       in shift mode
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asserted asynchronously (section 6)
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - Ring reset, active low, asserted asynchronously (section 6)
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - The block takes a beat, registered
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - One block column (section 3.2)
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - Last beat of a codeword (section 3.3)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered, registered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes a beat
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - Data or status beat (section 4), registered
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - High on the status beat only, registered
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - Ring byte into node 0
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in`` carries a byte
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - Ring byte from the exit register, registered
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out`` carries a byte, registered
   * - ``test_mode``
     - in
     - 1
     - none
     - Test mode, held at 0 in func mode (section 8)
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable, held at 0 in func mode
   * - ``scan_in``
     - in
     - 80
     - chain clock
     - One input per scan chain
   * - ``scan_out``
     - out
     - 80
     - chain clock
     - One output per scan chain

3 Ingress
=========

3.1 Handshake
-------------

A beat is transferred at an edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` comes from a register and never
depends on ``in_valid``, ``in_data`` or ``in_last`` in the same cycle. The
block samples ``in_data`` and ``in_last`` only at a transfer, so the source
may raise or drop ``in_valid`` and change the data in any cycle. ``in_ready``
can be low in any cycle, for example while a short codeword is padded, while
every slot of the block is taken or while egress is stopped. Apart from the
throughput of the workload (Centaurus-BFD Specification, section 5) and the
reset rules of section 6, nothing is promised about it.

3.2 Beat format
---------------

Beat c of a codeword, counted from 0, carries block column c. The bits of one
beat are assigned as follows, for j from 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``in_data[j]``
     - Hard bit of codeword bit 64c + j
   * - ``in_data[64+j]``
     - Reliability bit of codeword bit 64c + j (1 = reliable)

Columns 0 to 127 carry the 8,192 data bits and columns 128 to 143 the parity
bits.

3.3 Framing
-----------

A codeword begins with the first beat transferred after the core reset ends
or after a beat with ``in_last`` high. A well-formed codeword has 144 beats
and ``in_last`` high on beat 143 alone. Two framing errors are handled as
follows.

* Short codeword: ``in_last`` is high on beat n, with n below 143. The block
  fills columns n + 1 to 143 with zero hard bits and zero reliability bits,
  and keeps ``in_ready`` low while it does so.
* Long codeword: beat 143 has ``in_last`` low. The block transfers and
  discards every later beat up to and including the next beat with
  ``in_last`` high. The codeword may be returned before that beat arrives.

A codeword with a framing error is not decoded. It is returned as failed,
with its 288 data beats made from the 144 columns as stored (the columns
received, then the zero columns of the padding). Its status beat has result
0 and iterations 0, and every other field 0 except the sequence number and
the configuration generation. The counter FRAMING_ERRORS increments. It takes
a sequence number like any other codeword. Because MAX_ITERATIONS is at least
1, a failed status beat with iterations 0 always marks a framing error.

4 Egress
========

4.1 Handshake
-------------

A beat is transferred at an edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. ``out_valid``, ``out_data`` and ``out_last`` come
from registers and never depend on ``out_ready`` in the same cycle. Once
``out_valid`` is high it stays high, with ``out_data`` and ``out_last``
unchanged, until the beat is transferred. A core reset is the only exception
(section 6.2). ``out_ready`` may change in any cycle. Holding it low stops
egress and, once the block is full, ingress, but loses nothing.

4.2 Data beats
--------------

A corrected codeword leaves as 129 beats, and a failed one as 289 beats, as
listed below. ``out_last`` is high on the status beat alone.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Result
     - Beat
     - ``out_data[j]``, j from 0 to 63
   * - Corrected
     - c, 0 to 127
     - Decided value of codeword bit 64c + j
   * - Corrected
     - 128
     - Status beat (section 4.3)
   * - Failed
     - 2c, c 0 to 143
     - Hard bit of codeword bit 64c + j as received
   * - Failed
     - 2c + 1
     - Reliability bit of codeword bit 64c + j as received
   * - Failed
     - 288
     - Status beat

4.3 Status beat
---------------

The status beat has the fields below. Every count saturates at its largest
value. The weights are even (Centaurus-BFD Specification, section 3), so
they are stored halved.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Content
   * - [0]
     - Result
     - 1 = corrected, 0 = failed or framing error
   * - [4:1]
     - Iterations
     - Iterations run, heavier ones included, 0 when W0 = 0 or on a framing
       error
   * - [8:5]
     - Rollbacks
     - Iterations that ended heavier than they began, replayed or not (at
       most 2 under the decoding rules)
   * - [18:9]
     - W0 / 2
     - Syndrome weight after the init pass, halved
   * - [28:19]
     - Final W / 2
     - Syndrome weight of the state that was kept at the last recount, after
       any replay, halved. For a codeword that fails at a heavier iteration,
       the heavier weight.
   * - [42:29]
     - Flipped bits
     - Committed flips summed over the iterations that were kept (not
       replayed away)
   * - [54:43]
     - Undone columns
     - Undone columns summed over every iteration, replayed ones included
   * - [62:55]
     - Sequence number
     - Codewords whose first beat was transferred since the core reset,
       modulo 256, the first being 0
   * - [63]
     - Generation
     - CONFIG_GENERATION when the codeword's first beat was transferred

4.4 Order
---------

Codewords leave in the order of their sequence numbers. The beats of one
codeword leave together, so no beat of another codeword comes between its
first data beat and its status beat. ``out_valid`` may drop between any two
beats. The first beat of the next codeword may follow a status beat in the
next cycle.

5 Register ring
===============

5.1 Frames
----------

A byte is transferred at every edge of ``ring_clk`` at which
``ring_in_valid`` is high. The ring has no ready signal, and every byte is
taken. An access is one frame of seven bytes on seven consecutive cycles, laid
out as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Command (section 5.2)
   * - 1
     - Register address
   * - 2 to 5
     - Data, least significant byte first (byte 2 holds bits [7:0])
   * - 6
     - Response (section 5.3), sent as 0x00

For a read the host sends the data bytes as 0x00. Each node counts the bytes
that reach it. The first valid byte after a cycle with valid low, and the
first valid byte after the seventh byte of a frame, is a command byte, so
frames may follow each other with no gap. A frame in which valid goes low
before its seventh byte is cut. No node acts on a cut frame, and the next
valid byte starts a new frame.

5.2 Command byte and hop count
------------------------------

The command byte holds the fields below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [7]
     - 1 = write, 0 = read
   * - [6:4]
     - Hop count
   * - [3:0]
     - Sent as zero, passed on unchanged and otherwise ignored

The ring passes node 0 (the top), then nodes 1 to 4 (engines 0 to 3), then the
exit register, which drives ``ring_out``. Every node decrements the hop count
modulo 8 as the command byte passes, and takes the frame when the count was 0
on arrival. A frame with hop count h is therefore taken by node h for h from 0
to 4, and by no node for h from 5 to 7. Its command byte leaves ``ring_out``
with hop count (h - 5) modulo 8.

A node that takes a read puts the register value into bytes 2 to 5 if the read
is done, and zeros if not. A node that takes a write passes the data bytes on
unchanged. The taking node writes the response byte. Every other byte passes
every node unchanged, apart from the hop count.

Every node is one register stage, and the wiring between nodes has none. A
byte transferred on ``ring_in`` at edge e is driven on ``ring_out`` from edge
e + 5 and taken by the host at edge e + 6. ``ring_out_valid`` repeats
``ring_in_valid`` six edges later, so gaps and cut frames keep their shape,
apart from the bytes that a ring reset removes (section 6.3). A byte reaches
node n at edge e + n.

5.3 Response and outcome
------------------------

Each access is decided once, in its decision cycle at the taking node. A read
is decided when its address byte reaches the node, and its value is taken
whole in that cycle. A write is decided when its response byte reaches the
node. For a frame whose command byte enters ``ring_in`` at edge e, taken by
node n, the read decision is at edge e + 1 + n and the write decision at
edge e + 6 + n. A cut write therefore never reaches its decision. The
response codes are these.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Meaning
     - When
   * - 0x00
     - Not taken
     - No node took the frame (hop count 5 to 7). The host's byte passes
       unchanged.
   * - 0x01
     - Done
     - The read returned its value, or the write will be applied (section 5.6)
   * - 0x02
     - Refused
     - The logic behind the register is in reset (section 6), or the access
       goes to node 0 registers 0x01 to 0x04 while a configuration write is
       pending (section 5.6)
   * - 0x03
     - Bad access
     - Unknown address, a write to a read-only register, or a write of
       MAX_ITERATIONS with bits [3:0] equal to 0

A bad access is reported as 0x03 even where it would also be refused. A
refused or bad access has no effect, and a read that is not done returns data
0. Reads of an ID register are never refused.

5.4 Node 0 registers
--------------------

Node 0 holds the registers below. Counters are 32 bits wide and wrap. Bits
that a register does not define read as 0 and are ignored on a write. The
reset value applies after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 22 40

   * - Addr
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ID
     - RO
     - 0x42464401
     - Identifies node 0
   * - 0x01
     - THRESHOLDS
     - RW
     - CONFIG_DEFAULTS
     - THRESHOLD[k] in bits [4k+3:4k], k from 0 to 7
   * - 0x02
     - WEIGHTS
     - RW
     - CONFIG_DEFAULTS
     - WEIGHT_RELIABLE in [2:0], WEIGHT_UNRELIABLE in [6:4]
   * - 0x03
     - MAX_ITERATIONS
     - RW
     - 6, and 4 with the zero-change undo ECO
     - MAX_ITERATIONS in [3:0], 1 to 15. With the ECO the sustained rate
       holds only for 4 or less.
   * - 0x04
     - CONFIG_GENERATION
     - RO
     - 0
     - Bit [0] toggles with every configuration write that is applied
   * - 0x08
     - CODEWORDS_IN
     - RO
     - 0
     - Codewords whose first beat was transferred at ingress
   * - 0x09
     - CODEWORDS_OUT
     - RO
     - 0
     - Status beats transferred at egress
   * - 0x0A
     - CODEWORDS_FAILED
     - RO
     - 0
     - Status beats transferred with result 0
   * - 0x0B
     - ITERATIONS
     - RO
     - 0
     - Sum of the iteration fields of transferred status beats
   * - 0x0C
     - ROLLBACKS
     - RO
     - 0
     - Sum of the rollback fields of transferred status beats
   * - 0x0D
     - UNDONE_COLUMNS
     - RO
     - 0
     - Sum of the undone column fields of transferred status beats
   * - 0x0E
     - FRAMING_ERRORS
     - RO
     - 0
     - Codewords with a framing error

Every other address of node 0 is unknown. The meaning of the configuration
fields is given in the Centaurus-BFD Specification, section 3.1.

Reads of 0x01 to 0x04 return the values in force in the core domain. The
statistics at 0x08 to 0x0E are copied from the core domain every six ring
cycles. A read decided at ring edge d returns a whole value, the count as it
stood at the first ``clk`` edge after ring edge d - m, including the status
beats transferred at that edge. Here m lies in the range STATISTICS_DELAY
and depends on the phase of the copy. Against traffic its order is therefore
free, and a read decided more than STATISTICS_DELAY ring cycles after the
block has gone quiet returns the exact count. Section 6.3 gives the
exception after a ring reset.

CODEWORDS_IN and FRAMING_ERRORS count a codeword when dispatch passes its
first beat, or the beat that shows the framing error, on to an engine. While
no engine has a free channel slot this can be later than the transfer at
ingress, and for these two counters the window runs from that point.

5.5 Engine node registers
-------------------------

Nodes 1 to 4 each hold the registers below, and every one of them is read
only. Counters are 32 bits wide and wrap. An engine copies its counters into
its node when each of its codewords ends, framing errors included. Which
engine holds a codeword is not visible at the data ports, so in general only
the sums over the four engines can be predicted. Once the block is quiet,
those sums equal CODEWORDS_OUT, CODEWORDS_FAILED, ITERATIONS and ROLLBACKS of
node 0, except after a ring reset until every engine has ended a codeword
(section 6.3).

Dispatch chooses an empty engine first and otherwise goes round robin
(Centaurus-BFD Specification, section 8.1), and both choices start from the
engine after the last one chosen. A codeword offered to a quiet block
therefore finds every engine empty, and of four such codewords in a row each
engine takes exactly one.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Addr
     - Name
     - Content
   * - 0x00
     - ID
     - 0x42464445
   * - 0x01
     - CODEWORDS
     - Codewords that ended in this engine
   * - 0x02
     - FAILED
     - Those of them with result 0
   * - 0x03
     - ITERATIONS
     - Sum of their iteration fields
   * - 0x04
     - ROLLBACKS
     - Sum of their rollback fields

Every other address is unknown, and every write is a bad access. A ring access
never wakes an engine, and a read of a sleeping engine returns the copy from
its last codeword end.

5.6 Configuration writes
------------------------

A write to THRESHOLDS, WEIGHTS or MAX_ITERATIONS that is done is carried to the
core domain by a handshake. The core applies it and toggles
CONFIG_GENERATION, also when the value written equals the old one. The write
is pending from its decision edge D until the handshake has completed and
node 0 has reloaded its copy of the configuration. Every access to node 0
registers 0x01 to 0x04 decided from D + 1 to D + CONFIG_PENDING - 1 is
refused, and one decided at D + CONFIG_PENDING or later is served. Reads of
those registers after the write return the new value.

Dispatch takes the configuration of a codeword, with CONFIG_GENERATION, at
the edge at which its first beat is transferred. A codeword whose first beat
is transferred before the write's decision cycle uses the old values, and one
whose first beat is transferred more than CONFIG_PENDING ring cycles after it
uses the new ones. For a first beat in between, either is correct, and the
generation field of the status beat tells which was used. Because a second
write is refused while the first is pending, at most two configurations can
apply to any codeword.

6 Resets
========

6.1 Minimum lengths and clocks
------------------------------

Both resets are asserted asynchronously and released internally through
synchronizers, so either pin may fall and rise at any time. Both clocks must
run during every reset. The minimum lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - The larger of 32 ``clk`` cycles and four ``ring_clk`` cycles
     - The reset synchronizer and the reset pipeline to the engines (at most
       five cycles), and four ``ring_clk`` cycles so that the ring domain
       sees every core reset through its own synchronizer
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The reset synchronizer, the reset pipeline stage to the nodes and the
       return to idle of a configuration handshake that the reset cuts

A port is closed from the first edge of its clock at which its reset pin is
low, called E0 below. No transfer at E0 or later has any effect, even where
the handshake signals were both high at E0. For a pin that falls within the
setup window of an edge, either that edge or the next one can be E0, and a
configuration write decided at that edge is then applied or lost whole
(section 6.3).

6.2 Core reset alone
--------------------

A core reset clears the core domain and leaves the ring domain running. Its
effects are these.

* ``in_ready`` and ``out_valid`` are low after E0 of ``clk``.
* Every codeword in the block is discarded. A codeword partly received is
  lost, and a codeword partly returned is cut short without its status beat.
  The receiver must drop such a partial codeword.
* The configuration returns to its reset values and CONFIG_GENERATION to 0,
  whatever writes were done before or during the reset. A write pending when
  the reset asserts is discarded.
* The sequence number and the statistics of node 0 and of the engines return
  to 0.
* The ring keeps passing frames. Let F be the first ``ring_clk`` edge at which
  ``rst_n`` is low and G the first at which it is high again. An access
  decided at F + k is never refused on account of the reset while k is below
  the low end of RING_SEES_CORE_RESET, and every access except reads of ID is
  refused once k reaches its high end. An access decided at G + k is refused
  while k is below the low end of RING_SEES_CORE_READY and served again once k
  reaches its high end. In between, either outcome is correct. One done
  before the fall is seen acts on the state before the reset, so a write done
  then has no lasting effect. One done after the rise acts on the state after
  the reset.
* ``in_ready`` is first high no later than CORE_OPEN ``clk`` cycles after
  ``rst_n`` rises. The first beat transferred after the reset is beat 0 of a
  codeword with sequence number 0. ``out_valid`` stays low until the first
  codeword is returned.

6.3 Ring reset alone
--------------------

A ring reset clears the ring nodes, the exit register and the engines' copies
of their counters. Decoding, ingress, egress, the configuration and the
statistics in the core domain go on untouched. Its effects are these.

* ``ring_out_valid`` is low after E0 of ``ring_clk``. Bytes transferred at E0
  or later are not taken, and frames inside the ring are lost without a
  response.
* A configuration write whose frame was inside the ring, or whose handshake
  was under way, may or may not be applied, and its order is free.
  CONFIG_GENERATION and the register, read after the ring reopens, tell which.
  This holds also for a write whose decision edge is E0. Node 0 either takes
  it whole, and the core applies it and toggles CONFIG_GENERATION, or drops
  it whole, and after the ring reopens node 0 serves the core's values.
* The engine counters read 0 until each engine's next codeword end, and then
  the full counts. A codeword that ends while the ring is still in reset is
  copied once the ring reopens, in time for the first frame that node 0 can
  take. With Q the first ``ring_clk`` edge at which ``ring_rst_n`` is high,
  every engine node serves the copy from decision edge Q + 6. Node 0 reads
  return the core's values. Node 0 loads a fresh statistics copy at Q + 6.
  A statistics read decided before Q + 7 returns the last copy from before
  the ring reset, or is refused when a core reset has asserted since that
  copy.
* Node 0 samples ``ring_in`` again from RING_OPEN ring cycles after
  ``ring_rst_n`` rises. It starts framing at the first valid byte that follows
  a cycle with ``ring_in_valid`` low that it has sampled, and passes no byte
  on before that. Every frame from there on is handled normally. A frame that
  begins earlier is lost whole, and none of its bytes is taken as a command
  byte by any node.

6.4 Reset of both domains
-------------------------

With both pins low every rule of sections 6.2 and 6.3 applies. The two resets
may overlap in any way and end in either order. Node 0 statistics are served
from the later of G + 5 and Q + 7.

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
register or resource. Where it says that the order is free, both outcomes
are correct and the ports show which one occurred.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Configuration write and the first beat of a codeword
     - The snapshot is taken at the first transferred beat. Old values before
       the write's decision cycle, new values after CONFIG_PENDING, either
       in between, and the generation field tells which (section 5.6).
   * - Second configuration write while one is pending
     - Refused, no effect
   * - Read of 0x01 to 0x04 while a write is pending
     - Refused, data 0. Reads of ID and of the statistics are done.
   * - Ring access while the core is in reset
     - Refused except reads of ID, with free order at the edges of the reset
       (section 6.2)
   * - Ring access while the ring is in reset
     - Lost, no response (section 6.3)
   * - Write pending when the core reset asserts
     - Discarded. The configuration is the reset default afterwards.
   * - Write cut by a ring reset
     - Applied or lost whole, order free, also when the ring reset falls at
       the write's decision edge. CONFIG_GENERATION and the register tell
       which.
   * - Ring read of a sleeping engine
     - Done, with the copy from its last codeword end. The engine is not
       woken.
   * - Ring read of a counter while it changes
     - The value is taken whole in the decision cycle. Old or new, order
       free.
   * - Cut ring frame
     - No node acts on it. It leaves ``ring_out`` with the same number of
       bytes, and the host discards it.
   * - Two codewords finished in one engine behind a long one in another
     - They wait, and every codeword leaves in sequence order (section 4.4).
   * - Head change of the return order
     - The next codeword's first beat never precedes the previous status
       beat, and it may follow it in the next cycle. No beat is lost or
       repeated.
   * - Core reset during an ingress transfer
     - The partial codeword is lost. The first beat after the reset is
       beat 0 of a new codeword.
   * - Core reset during an egress transfer
     - The codeword is cut short without its status beat, and every
       codeword behind it is discarded.
   * - ``in_last`` misplaced
     - Framing error, handled as in section 3.3
   * - Core reset and ring reset together
     - The rules of both apply (section 6.4)

8 Test ports
============

In func mode ``test_mode`` and ``scan_en`` are held at 0, ``scan_in`` is
ignored and ``scan_out`` carries no information. In shift mode both are held
at 1, and ``clk`` and ``ring_clk`` both run at 100 MHz. Each chain holds
flops of one clock domain and one partition, at most 320 of them. The chains
are assigned as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Chains
     - Partition
     - Clock
   * - 16e to 16e + 14
     - Engine e, e from 0 to 3
     - ``clk``
   * - 16e + 15
     - Engine e
     - ``ring_clk``
   * - 64 to 79
     - Top
     - ``clk``, except the top's ring chains, which take the highest numbers
       (TOP_RING_CHAINS)

The reset synchronizers are not in any chain.

9 Named values
==============

The values below are fixed by the RTL or by the model. The ring timing is
counted from the first ``ring_clk`` edge at which the pin or event has its new
level, as RING_OPEN is, and section 9.1 derives it. Where the phase between
the clocks or their ratio matters, the value is a range, and either end can
occur.

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Name
     - Meaning
     - Fixed by
     - Value
   * - CORE_OPEN
     - ``clk`` cycles after ``rst_n`` rises by which ``in_ready`` is first
       high
     - Reset unit and dispatch
     - 6. ``in_ready`` is high from edge R + 6 (R the first ``clk`` edge at
       which ``rst_n`` is high), so the first beat can be transferred at
       R + 7.
   * - RING_OPEN
     - ``ring_clk`` cycles after ``ring_rst_n`` rises from which node 0
       samples ``ring_in``
     - Reset unit and ring nodes
     - 3
   * - RING_SEES_CORE_RESET
     - ``ring_clk`` cycles after F (``rst_n`` low) from which accesses are
       refused
     - Reset unit and ring nodes
     - 2 to 3
   * - RING_SEES_CORE_READY
     - ``ring_clk`` cycles after G (``rst_n`` high) from which accesses are
       served again
     - Reset unit and ring nodes
     - 2 to 5 (engine nodes 2 to 3, node 0 configuration 3 to 4, node 0
       statistics 3 to 5). With a ring reset as well, node 0 statistics are
       served from the later of G + 5 and Q + 7 (section 6.4).
   * - CONFIG_PENDING
     - ``ring_clk`` cycles from a configuration write's decision edge to the
       first decision at which 0x01 to 0x04 are served again
     - Configuration unit and node 0
     - 8
   * - STATISTICS_DELAY
     - ``ring_clk`` cycles m by which the count that a node 0 statistics read
       returns is older than its decision edge (section 5.4)
     - Statistics unit and node 0
     - 4 to 9
   * - CONFIG_DEFAULTS
     - Reset values of THRESHOLD[0] to THRESHOLD[7], WEIGHT_RELIABLE and
       WEIGHT_UNRELIABLE
     - Model
     - THRESHOLD[0] to [7] = 3, 2, 2, 2, 2, 1, 1, 1, WEIGHT_RELIABLE 2, WEIGHT_UNRELIABLE 1
   * - TOP_RING_CHAINS
     - Number of the top's scan chains on ``ring_clk``
     - Scan insertion
     - 2 (chains 78 and 79)

9.1 Derivation of the ring timing
---------------------------------

The ring timing is derived for the func-mode clocks, ``clk`` at 1.0 GHz and
``ring_clk`` at 125 MHz, at any phase between them. It holds for any ratio of
the ``ring_clk`` period to the ``clk`` period above six, and it does not apply
in shift mode, where both clocks run at 100 MHz.

The core reset reaches the ring through the core reset synchronizer, four
``clk`` stages and a two-flop synchronizer on ``ring_clk`` in every node. The
fourth stage (the top's ``core_south_rst_n`` at node 0, the engine's own reset
register at nodes 1 to 4) falls within four ``clk`` cycles of the pin, so
inside the ring cycle that follows it. The first synchronizer stage samples it
low at F or F + 1, depending on the phase, and the second stage follows one
edge later. A decision reads the synchronizer output from before its edge, so
the first refused decision is at F + 2 or F + 3.

On the rise the core synchronizer releases two ``clk`` edges after the pin,
and the fourth stage rises within six ``clk`` cycles of it. The ring
synchronizers sample it at G or G + 1, so an engine node serves its counters
from G + 2 or G + 3. Node 0 first reloads its copy of the configuration, one
edge later (G + 3 or G + 4). Its statistics wait for a fresh snapshot. The
core side of the snapshot handshake leaves reset with the core and
acknowledges eight to nine ``clk`` cycles after the pin. The ring samples the
acknowledge at the first edge that follows it and loads the counters two
edges later, so they are served three edges after that sample. The pin rises
less than one ring cycle before G. Up to a ratio of eight the acknowledge
therefore comes after G and is sampled at G + 1 or G + 2, which gives G + 4
or G + 5. At a slower ring clock it can come before G and be sampled at G,
which gives G + 3, and from a ratio of nine it is sampled by G + 1. For
node 0 statistics RING_SEES_CORE_READY is therefore 3 to 5.

A configuration write raises its request at its decision edge D. The core's
synchronizer, the register write and the acknowledge take three ``clk``
cycles, so the ring samples the acknowledge at D + 1, passes it at D + 2 and
drops the request at D + 3. The acknowledge falls three ``clk`` cycles later,
the ring passes that at D + 5, its handshake is idle from D + 6 and node 0
reloads its copy of the configuration at D + 7. Each crossing lands well
inside one ring cycle, so no phase enters and CONFIG_PENDING is exact.

The statistics snapshot runs a four-phase handshake without a pause. Its
request rises at a ring edge P, the core copies its counters at the second
``clk`` edge after the first one that follows P, and node 0 loads the copy at
P + 3. The next request rises at P + 6. A read decided at d takes the last
copy loaded before d, whose P lies from d - 9 to d - 4. A status beat reaches
the counters two ``clk`` cycles after its transfer, so a copy counts exactly
the beats transferred up to the first ``clk`` edge after its P, including
the status beats transferred at that edge.
