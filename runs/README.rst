==================
Centaurus-BFD runs
==================

1 Run table
===========

The table lists every run of the flow that decided something. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the func constraints, scan
flops, clock gates, 5% OCV and 30 ps of setup uncertainty, with ideal
clocks and placement parasitics up to placement, and the built tree and
global-route parasitics after it. Hold is at the fast corner with 8 ps of
uncertainty. No run has finished detailed routing, so no DRC count of a
routed layout exists yet. Every figure is an estimate, because the SRAM models are
typical-only.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Die area (um2)
   * - engine-place-1
     - bfd_engine
     - detailed placement
     - +63.0
     - 0
     - not run
     - not run
     - not run
     - 19,409
   * - engine-place-2
     - bfd_engine
     - detailed placement
     - -768.7
     - -638,000
     - not run
     - not run
     - not run
     - 19,409
   * - engine-place-3
     - bfd_engine
     - detailed placement
     - +76.5
     - 0
     - not run
     - not run
     - not run
     - 19,409
   * - engine-cts-1
     - bfd_engine
     - clock tree and repair
     - -8.0
     - -8.0
     - +10.0 (fast)
     - not run
     - not run
     - 19,409
   * - engine-groute-1
     - bfd_engine
     - global route and repair
     - -24.7
     - -24.7
     - +1.1 (fast)
     - 0
     - not run
     - 19,409
   * - engine-route-1
     - bfd_engine
     - detailed route, stopped in pass 3
     - not reached
     - not reached
     - not reached
     - 0
     - 5,570 router violations
     - 19,409
   * - top-place-1
     - bfd_top
     - detailed placement
     - +53.6
     - 0
     - not run
     - not run
     - not run
     - 100,792
   * - top-place-2
     - bfd_top
     - detailed placement
     - +63.4
     - 0
     - not run
     - not run
     - not run
     - 100,792

2 First synthesis and the bits per cycle
========================================

The first synthesis of each level (make engine-synth, make top-synth)
gave the counts below. The engine exceeds the plan's estimate of 24,000
cells by about a quarter, so the planned size is corrected to 30,000 and
the locked ceiling of 48,000 holds. BITS_PER_CYCLE stays at 64. The
throughput target needs at least 52 bits per cycle with this pipeline,
and 64 is the only value in the range of 32 to 64 that divides a block
column evenly and meets it, so a smaller engine is not available by that
parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without ABC buffers
     - Flops
     - Cell area (um2)
   * - bfd_engine
     - 34,059
     - 30,028
     - 3,888
     - 4,440 (plus 4,538 of SRAM)
   * - bfd_top
     - 11,756
     - not counted
     - 3,833
     - 1,762

The largest parts of the engine are the syndrome array (about 7,900
cells), the eight rotators (about 4,600) and the four row selects (about
1,900), all of which scale with the 1,024 syndrome flops and the 64-bit
column.

3 engine-place-1 and engine-place-3
===================================

The engine outline of 112.32 x 172.8 um comes from the first synthesis:
4,425 um2 of cells, 280 um2 of scan flop growth and 4,635 um2 of SRAM at
50% give 18,680 um2. The height is rounded up so that both channel
memories stack in one column and so that it is a multiple of 8.64 um,
the row height and the M4 and M6 pitches. The placed utilization is
49.8%. The worst paths of engine-place-3 are below, from
build/bfd_engine/place/timing.rpt.

::

    slack_ps stages startpoint -> endpoint
        76.5     14 u_slot_manager.decoding_q_reg/QN -> u_counters.iterations_q[30]_reg/D
        76.7     15 u_slot_manager.decoding_q_reg/QN -> u_counters.rollbacks_q[31]_reg/D
        81.6     16 u_slot_manager.finish_q[1]_reg/QN -> u_counters.codewords_q[30]_reg/D
        85.4     19 u_decoder.score_level_unreliable[3]_reg/QN -> u_decoder.syndrome_array.check_row[6].value[40]_reg/D

The syndrome loop (score, flip mask, inverse rotators, write-back) is the
first decoder path, at +85 ps.

4 engine-place-2
================

A placement of the engine with the RTL of the late afternoon missed by
768.7 ps on 2,612 endpoints, and repair did not move it. Every failing
path was the commit stage's undo into the syndrome flops, 22 to 26
stages from u_decoder.commit_flip through the undo rotator and the row
merge. The RTL differed from that of engine-place-1 only in how the base
matrix package stores its table, and the following placement
(engine-place-3) of the same decoder met timing at +76.5 ps. The cause
was not established. The undo path is the place to look first if it
comes back. A fix prepared for that case rotates the undo mask in W2 and
registers the rotated rows, so that stage C only gates and XORs them.

5 top-place-1 and top-place-2
=============================

The die of 271.296 x 371.52 um holds the four engines in R0 (west) and MY
(east), a spine of 43.2 um and 8.64 um between the two engines of a
column. The engine views are written from a trial clock tree of the
placed engine (283 ps of insertion at the slow corner), so the top's
boundary timing is an estimate until the engine's real tree is built.
The first views, written before the tree, carried 6.2 ns of insertion and
failed every engine pin. The top's scan ports in func mode carry a zero
outside delay after top-place-1, where engine 2's scan_out[0] to the
top's scan_out[32] missed by 49 ps against the shift budget in func mode.
The worst paths of top-place-2:

::

    slack_ps stages startpoint -> endpoint
        63.4      9 out_ready -> u_return.buffer_write_q[2]_reg/D
        65.1      9 out_ready -> u_return.buffer_write_q[3]_reg/D
        74.0      8 out_ready -> u_return.reserved_q[3]_reg/D

6 engine-cts-1, engine-groute-1 and engine-route-1
==================================================

The tree (make engine-cts) takes the eleven SRAM clock pins off the
register tree before it is built, upsizes the root gate from ICGx1 to
ICGx4 and then hangs each SRAM on a BUFx8 of its own fed from the branch
above its nearest leaf. Each SRAM clock pin loads 25 fF, as much as about
25 registers, and plain leaf nets took 1,303 hold buffers where this took
1,007. Upsizing the root gate took the mean slow-corner latency from 306 to
268 ps, and setup after repair from -48 to -8 ps.

::

    clk      slow  mean register latency   267.9 ps   (231.5 to 344.4 ps with the SRAM pins)
    clk      fast  mean register latency   157.5 ps   (134.0 to 203.5 ps)
    [INFO RSZ-0032] Inserted 1007 hold buffers.

Global route (make engine-groute) has no overflow, with 36.7% usage
overall and 51.8% on M3, so congestion needed no change. After repair at
both corners one endpoint misses setup:

::

    func  setup slow  wns     -24.7 ps  tns       -24.7 ps
    func  hold  fast  wns       1.1 ps  tns         0.0 ps
      load_wake -> u_root_gate.u_cell/ENA  -24.7 ps (VIOLATED)

The input delay of load_wake counts from the registers' mean clock arrival
(303 ps), while the root gate is clocked at the root (22 ps), so the path
loses the whole insertion delay, and it then passes five levels of logic
(127 ps) before the enable pin. The fix is in the RTL: register the busy
term and OR the wake and reset inputs in at the last gate, so the pin sees
one gate. Two SRAMs share a branch 46 um away and are clocked about 75 ps
after the mean, which the next tree should correct.

Detailed routing (make engine-route) was stopped in its fourth pass with
24,400, 6,823 and 5,570 violations after passes 0 to 2, so no routed
database, DRC count or extracted timing exists yet. The flow constraints
leave scan_en free, so the global-route repair also worked on shift paths
at 1 GHz.

7 Function
==========

signoff run --only coverage reaches 99.5% of lines and 99.5% of branches
at bfd_top and 99.1% of both at bfd_engine. signoff run --only
lock,design,bench,mutants at bfd_top passes all eight
bench runs (7.111 GB/s, 2.28 mean iterations, 516.4 engine cycles per
codeword on the workload). The mutant bars pass. Of the five survivors of
the first draw, the failed flag of return report queue 0 stuck at 1
(bfd_return.sv) is now caught by test=framing, which mixes corrected and
failed codewords behind each other in one engine under a slow egress. The
other four change nothing that the interface specifies, so no port test
can catch them, and they stay listed:

* u_return_south.status_q[0] and u_return_middle.status_q[0] stuck at 0
  (bfd_return_station.sv, bfd_return_merge.sv). The bit only feeds the
  dispatch count that decides whether engine 0 is empty, so the mutant
  changes which engine takes a codeword, which the interface leaves free.
  The workload rate and the no-stall check still hold.
* the acknowledge term of engine 3's ring copy request inverted
  (bfd_engine_ring_node.sv). The copy loads one ring cycle later with the
  same value, and the interface bounds no copy delay.
* the decode-end condition of entry_failed stuck at 1
  (bfd_slot_manager.sv). The entry under the finish pointer is never the
  head while the head is ready, so the value written is never read.

The first mutant run found that Yosys read the ring master's variable
part-select of the write value as its low byte alone, so a configuration
write on the synthesized RTL kept only bits 7:0. The write value is now
shifted in byte by byte.

8 Not run
=========

Finished detailed routing, GDS, hand-off views, power,
idle power, IR drop, DRC, LVS, flat timing, scan shift simulation and a
full signoff run at either level have not been run.
