==================
Centaurus-BFD runs
==================

1 Run table
===========

The table lists every run of the flow that decided something. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the func constraints, scan
flops, clock gates, 5% OCV and 30 ps of setup uncertainty, with ideal
clocks and placement parasitics up to placement, the built tree and
global-route parasitics after it, and extracted parasitics after detailed
routing. Hold is at the fast corner with 8 ps of uncertainty. Every figure
is an estimate, because the SRAM models are typical-only. The engine's runs
from engine-place-4 and the top's from top-place-4 use the frozen RTL.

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
   * - engine-place-4
     - bfd_engine
     - detailed placement
     - +80.6
     - 0
     - not run
     - not run
     - not run
     - 19,409
   * - engine-cts-2
     - bfd_engine
     - clock tree and repair
     - +9.3
     - 0
     - +10.0 (fast)
     - not run
     - not run
     - 19,409
   * - engine-groute-2
     - bfd_engine
     - global route and repair
     - +5.9
     - 0
     - +5.6 (fast)
     - 0
     - not run
     - 19,409
   * - engine-route-2
     - bfd_engine
     - detailed route, stopped in pass 1
     - not reached
     - not reached
     - not reached
     - 0
     - 24,564 router violations after pass 0
     - 19,409
   * - engine-place-5
     - bfd_engine
     - detailed placement at density 0.50
     - +27.1
     - 0
     - not run
     - not run
     - not run
     - 19,409
   * - engine-cts-3
     - bfd_engine
     - clock tree and repair
     - +11.7
     - 0
     - +10.0 (fast)
     - not run
     - not run
     - 19,409
   * - engine-groute-3
     - bfd_engine
     - global route, stopped in congestion iterations
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 19,409
   * - engine-groute-4
     - bfd_engine
     - global route, stopped in hold repair
     - -9.4
     - -101.7
     - -144.4 (fast)
     - 20
     - not run
     - 19,409
   * - engine-place-6
     - bfd_engine
     - detailed placement at density 0.62
     - +80.6
     - 0
     - not run
     - not run
     - not run
     - 19,409
   * - engine-cts-4
     - bfd_engine
     - clock tree and repair
     - +12.6
     - 0
     - +10.0 (fast)
     - not run
     - not run
     - 19,409
   * - engine-groute-5
     - bfd_engine
     - global route and repair
     - -127.0
     - -1,210.3
     - -53.8 (fast)
     - 1
     - not run
     - 19,409
   * - engine-route-3
     - bfd_engine
     - detailed route, stopped in pass 1
     - not reached
     - not reached
     - not reached
     - 1
     - 24,427 router violations after pass 0
     - 19,409
   * - engine-groute-6
     - bfd_engine
     - global route and repair, slew repair after hold repair
     - -127.0
     - -1,210.3
     - -53.8 (fast)
     - 1
     - not run
     - 19,409
   * - top-place-3
     - bfd_top
     - detailed placement, trial engine views
     - +71.5
     - 0
     - not run
     - not run
     - not run
     - 100,792
   * - top-cts-1 to 3
     - bfd_top
     - clock tree, repair stopped (RSZ-0060) or stopped
     - -293 to -176
     - -25,977 to -4,635
     - -81 to -62 (slow)
     - not run
     - not run
     - 100,792
   * - top-place-4
     - bfd_top
     - detailed placement, trial engine views
     - +97.8
     - 0
     - not run
     - not run
     - not run
     - 100,792
   * - top-cts-4
     - bfd_top
     - clock tree and repair
     - +12.1
     - 0
     - +9.9 (fast)
     - not run
     - not run
     - 100,792
   * - top-groute-1
     - bfd_top
     - global route and repair
     - +25.8
     - 0
     - +5.2 (fast)
     - 0
     - not run
     - 100,792
   * - top-route-1
     - bfd_top
     - detailed route, extracted
     - +28.0
     - 0
     - -14.9 (fast, TNS -1,759), -19.6 (slow)
     - 0
     - 0 router violations after 7 passes
     - 100,792
   * - engine-groute-7
     - bfd_engine
     - global route and repair
     - +1.1
     - 0
     - -23.4 (fast)
     - 0
     - not run
     - 19,409
   * - engine-route-4
     - bfd_engine
     - detailed route, stopped after its first pass
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 23,383 router violations after pass 0
     - 19,409
   * - engine-place-7
     - bfd_engine
     - detailed placement
     - +27.1
     - 0
     - not run
     - not run
     - not run
     - 19,409
   * - engine-cts-5
     - bfd_engine
     - clock tree and repair
     - +13.2
     - 0
     - +9.2 (fast)
     - not run
     - not run
     - 19,409
   * - engine-groute-8
     - bfd_engine
     - global route and repair
     - +10.8
     - 0
     - +3.5 (fast)
     - 0
     - not run
     - 19,409
   * - engine-route-5
     - bfd_engine
     - detailed route, extracted
     - -3.7
     - -6.7
     - -3.1 (fast, TNS -4.6)
     - 0
     - 68 router violations after 6 passes
     - 19,409
   * - engine-eco-4
     - bfd_engine
     - hold ECO, routed again, extracted
     - -1.5
     - -2.4
     - -17.1 (fast, TNS -99.6)
     - 0
     - 0 router violations
     - 19,409
   * - engine-final-1
     - bfd_engine
     - fill and GDS
     - -1.5 (signoff-engine-1)
     - -2.4
     - -17.1 (fast), -24.3 in shift mode
     - 0
     - sign-off drc passes
     - 19,409
   * - top-place-5
     - bfd_top
     - detailed placement
     - +71.5
     - 0
     - not run
     - not run
     - not run
     - 100,792
   * - top-cts-5
     - bfd_top
     - clock tree and repair
     - +27.3
     - 0
     - +9.7 (fast)
     - not run
     - not run
     - 100,792
   * - top-groute-2
     - bfd_top
     - global route and repair
     - +30.0
     - 0
     - +9.9 (fast)
     - 0
     - not run
     - 100,792
   * - top-route-2
     - bfd_top
     - detailed route, extracted
     - +48.8
     - 0
     - -10.1 (fast, TNS -632.6)
     - 0
     - 0 router violations
     - 100,792
   * - top-eco-2
     - bfd_top
     - hold ECO, stopped in routing
     - not extracted
     - not extracted
     - not extracted
     - 0
     - stopped on DRT-1231 (a pin without access point) in pass 2
     - 100,792
   * - engine-eco-5
     - bfd_engine
     - three ECO rounds, extracted
     - -5.7
     - -9.5
     - -10.0 (fast, TNS -43.9)
     - 0
     - 0 router violations; sign-off finds 12,028 M2 minimum-area and 5,882 corner-spacing faults
     - 19,409
   * - engine-final-2
     - bfd_engine
     - fill and GDS
     - -5.7 (signoff-engine-2)
     - -9.5
     - -10.0 (fast, 9 endpoints)
     - 0
     - drc fails (see section 12)
     - 19,409
   * - top-eco-3
     - bfd_top
     - hold ECO on final engine views, stopped in routing
     - not extracted
     - not extracted
     - not extracted
     - 0
     - stopped on DRT-1231 in pass 2
     - 100,792
   * - top-eco-4
     - bfd_top
     - ECO round, stopped before routing
     - not extracted
     - not extracted
     - not extracted
     - 0
     - stopped to move a slew buffer to its driver's pin
     - 100,792
   * - top-eco-5
     - bfd_top
     - ECO round, stopped in routing
     - not extracted
     - not extracted
     - not extracted
     - 0
     - stopped on DRT-1231 in pass 2, twice
     - 100,792
   * - top-final-1
     - bfd_top
     - top-route-2 with no ECO round, fill and GDS with engine-final-2
     - +38.3 (signoff-top-4)
     - 0
     - -4.0 (fast, 26 endpoints; signoff-top-4)
     - 0
     - 0 router violations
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

7 engine-route-2 and engine-place-5
===================================

With the wake path fixed in the RTL (the engine's busy term kept as a net of
its own, so that load_wake reaches the root gate through one OR3), the same
floorplan and placement settings gave +80.6 ps placed (engine-place-4), +9.3 ps
after the tree (engine-cts-2, 1,261 hold buffers) and +5.9 ps after global
route (engine-groute-2, flow constraints, func mode +11.3 ps, hold +5.6 ps
at FF), with no overflow. Detailed routing
(engine-route-2) then took 23 minutes and 15 GB for its first pass and left
24,564 violations:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0   1389      0    455      0    176      0     19      0     34
    Metal Spacing       25      0    724      0   2689      0    193      0     37      0     55
    Short                0      1   1990     91    957     20    273      9    113      9     65
    eolKeepOut           0      0   7665      0   1431      0    825      0     81      0      0

Its second pass was at 19,790 after 40%, so the run was stopped. The logic
fills only 36% of the core outside the memories (5,206 um2 of cells in
14,384 um2), but a placement density of 0.62 packed it into clusters, and the
violations sit on M2 and M3, where the cells' pins are reached. The next
placement (engine-place-5) spreads the cells at a density of 0.50 and keeps
one free site on each side of every cell through every legalization. The
placed slack fell from +80.6 to +27.1 ps, and the tree (engine-cts-3) met
+11.7 ps and hold +10.0 ps with 1,197 hold buffers. Global route was first
given adjustments of 0.5 on M2 and 0.35 on M3 (engine-groute-3), to keep more
of them for pin access. That took 52% of M2's tracks away, and the router was
still in its 48th of 50 extra congestion iterations after 27 minutes, taking
the non-default rule off clock nets to make room, so the run was stopped and
the stock 0.25 on every layer restored.

With the stock adjustments (engine-groute-4) the spread placement still
needed all 50 extra congestion iterations, and it ended with 20 overflows and
580,698 um of wire, 40% more than the packed placement's routed length
(407,871 um), with M3 at 66.6% against 51.8%. On its parasitics the built
tree no longer held:

::

    groute setup slow  wns    -255.6 ps  tns    -72035.4 ps
    groute hold  fast  wns    -163.7 ps  tns    -25601.7 ps

Setup repair took 50 minutes to reach -9.4 ps, and hold repair was still at
-144 ps on a scan input of syndrome row 10 after 130 passes, so the run was
stopped. The cells go back to a density of 0.62 without padding, where
global route had no overflow and repair met timing, and the router is
limited to six passes, so that the layout reaches sign-off with its
violations counted.

The packed placement again (engine-place-6: +80.6 ps, the same as engine-place-4; engine-cts-4: +12.6 ps, hold
+10.0 ps) routed globally with no overflow at first (36.2% usage), but the
repair ended worse than engine-groute-2 (engine-groute-5, 33 minutes):

::

    func  setup slow  wns    -127.0 ps  tns     -1210.3 ps
    func  hold  fast  wns     -53.8 ps  tns      -357.1 ps

Setup repair met its 58 endpoints, and hold repair then stalled at -76.6 ps
for 300 passes on scan inputs of the commit stage's inverse digits before it
moved again. The worst setup path left behind runs from
u_decoder.commit_inverse_digits[10] through a BUFx2 that drives 57.8 fF with
a 279 ps slew, so the next AO22 takes 310 ps: the hold buffers loaded a net
that no slew repair saw afterwards. The only differences from
engine-groute-2 are the flow constraints' setup exception on scan_en and
test_mode, and one overflow left after repair. A repair_design pass after
hold repair is the next change to try.

Detailed routing of that database (engine-route-3) again left 24,427
violations after pass 0 (23 minutes, 15 GB), with the same distribution
as engine-route-2 (7,740 end-of-line keep-outs and 1,884 shorts on M2, 2,712
spacing faults on M3), and pass 1 was at 15,760 after 70% and 20 minutes.
Six passes would have ended after this session, so the run was stopped, and
no routed engine, engine GDS or final engine views exist yet. The same
router cleared the top in seven passes, so the engine's cell area itself is
the cause: the syndrome array's 1,024 flops, their rotators and row selects
sit in 14,400 um2 beside the memories with 1,200 hold buffers, and the
router cannot reach their M1 pins through M2. Spreading the cells
(engine-place-5) did not help global route, so the next attempt keeps the
packed placement and adds routing room where the pins are: cell padding in
the syndrome array alone, and a pass of repair_design after hold repair.

That second slew repair (engine-groute-6, 45 minutes) changed nothing: the
report equals engine-groute-5's to the tenth of a picosecond (-127.0 ps
setup, -53.8 ps hold), because the 279 ps slew lies within the library's
limit of 320 ps at SS, so no net was repaired. The step was taken out again.
The worst path needs the commit stage's inverse digits fanned out before
hold repair loads them, or a tighter slew target for that stage.

8 top-cts-1 to top-cts-4
========================

The engines' clock pins are taken off the tree builder, which would put them
on a macro tree clocked well ahead of the spine's registers. The top's own
registers get the stock tree, and each engine pin a branch of its own from a
trunk buffer at the clock port. The side that is early then gets delay
buffers until both corners balance: the top's registers against the engines'
pin arrival plus their mean register latency from the views.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine branches
     - Result
   * - top-cts-1
     - bare wire from the trunk buffer to a buffer at each pin
     - balanced at FF only, setup -293 ps and hold -81 ps at SS, the hold
       repair stopped at its buffer limit (RSZ-0060)
   * - top-cts-2
     - repeaters at most 60 um apart, balance on both corners
     - setup -176 ps, hold -62 ps at SS, RSZ-0060 again
   * - top-cts-3
     - each early engine pin delayed to the latest one first
     - setup -268 ps, hold -78 ps (SS) and -53 ps (FF) before repair
   * - top-cts-4
     - as top-cts-3, with the two fixes below
     - setup +12.1 ps, hold +9.9 ps (FF), 3,400 hold buffers

In top-cts-1 the engine branches were mostly wire, whose delay does not
follow the corners as the top's buffered tree does, so no count of delay
buffers could match both. The clock report of top-cts-2 showed the second
cause: the south engines' pins were clocked at 105 ps and the north ones at
248 ps (SS), so the engines' mean stood between them and every boundary path
of either pair missed hold. top-cts-3 equalizes the four pins (six delay
buffers on each south branch), and the balance then holds within 3 ps:

::

    clk      after    slow top  552.3 engines  554.9 ps  fast top  327.8 engines  331.3 ps  11 delay buffers ahead of the top
    ring_clk after    slow top  313.3 engines  300.1 ps  fast top  176.2 engines  181.6 ps  7 delay buffers ahead of the top

The endpoints that still missed in top-cts-3 were read by start and end:

::

    count  worst ps  path
      275    -261.7  port:scan_en -> u_ring_master.*/SE            (setup, SS)
       13    -118.0  port:out_ready -> u_return.*/ENA              (setup, SS)
      256     -46.7  port:in_data -> u_dispatch.*/D                (hold, FF)
      131     -20.2  u_return.* -> u_return.*/SI                   (hold, FF)
       83     -22.6  u_dispatch.* -> u_dispatch.*/SI               (hold, FF)

The scan_en paths into the ring clock's registers exist only in the flow
constraints, which leave scan_en free so that shift paths get hold repair.
The layout stages now drop the setup check of scan_en and test_mode at the
core period, since func mode holds both at 0 and shift mode times them at
its own period. out_ready reached the return unit's clock gates through four
levels, although the RTL's enable was a single and-or term, because synthesis
shared it with the egress logic. Each gate's enable is now one kit cell
(AO21 for the egress gate, OAI21 for the twelve buffer gates). The hold misses
come from the skew between gated and free leaves of a tree 550 ps long, with
5% OCV on a clock path that the engine branch does not share, so they are
repaired with buffers, up to 60% of the top's instances (3,400 were needed).
These runs used views written from a trial tree of the placed engine.

Global route of the top (top-groute-1) had no overflow and met +25.8 ps and
hold +5.2 ps after 961 more hold buffers. Detailed routing (top-route-1, four
threads) took 104 minutes and seven passes, from 4,978 violations through
678, 343, 3 and 2 to none. On the extracted parasitics setup holds (+28.0 ps)
but hold does not: -14.9 ps at FF (TNS -1,759 ps) and -19.6 ps at SS. These
runs used the flow of commit d5e739e, whose global route kept 0.5 of M2 and
0.35 of M3 and whose router had no pass limit, and the trial engine views
(make top-route ENGINE_VIEW_SOURCE=trial). Its session ended with a Tcl
error (invalid command name ":get_db_block]") after the extraction and the
timing report, so make kept no result, and the database is the one that the
script had written before extraction.

The boundary check (make boundary) on top-route-1 shows where the balance
went wrong. The engines were matched to the mean of all the top's registers
(552 ps at SS), but the stations at the engine pins are clocked 100 to 150 ps
before that mean, because the deep gated leaves of the dispatch and return
units pull it up:

::

    boundary    slow   clk      u_engine0   209.3        317.0      526.3    407.5    118.7
    boundary    fast   clk      u_engine2    86.0        186.4      272.4    224.3     48.1

(engine pin, engine latency, engine registers, top registers at the pins,
difference, in ps). The tree script now balances each engine against its
neighbour registers, those that drive its inputs or that its outputs drive
through buffers alone (about 255 per engine). A trial of that balance on the
placed top (tree only, no repair, placement parasitics) left each engine
within 23 ps (SS) and 5 ps (FF) of its neighbours on clk, and within 19 ps on
ring_clk. No routed top has been built with it yet, so make boundary has not
judged it.

9 signoff-top-1
===============

The first full sign-off of the top (signoff run signoff/bfd_top.toml, both
modes) read top-route-1 after fill, with a GDS in which the engines are empty
cells, because no routed engine exists. It passed 19 checks (lock, design,
bench, coverage, mutants at 27 of 30, size, equiv, rtl, structure,
placement, macros, grid, routing with no violation and no open, parasitics,
corners, electrical, constrained, exceptions, goals) and failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - gatesim
     - all 16 runs stop at the first edge on an engine assertion
     - the engine's reset pin comes from the top's reset pipeline, which a
       random start leaves released for a few cycles, so the engine's
       assertions are armed while its state is random
   * - crossings
     - 398 crossings between clk and ring_clk without an entry
     - the handshakes were not listed; with the entries now in
       signoff/bfd_top.toml, signoff run --only crossings passes 8 of 8
   * - slack
     - hold -14.9 ps at FF (267 endpoints), -7.5 ps at SS (one)
     - the engines were balanced to the top's mean register latency
       (section 8)
   * - clocks
     - 71.5 ps slew at TT against 60 ps on the core reset synchronizer
     - not diagnosed yet
   * - sdc
     - zero func-mode budgets on the scan ports
     - as listed since top-place-1
   * - power, ir, drc, lvs, levels
     - not run
     - no engine GDS
   * - record
     - no row in runs/signoff.csv
     - first run

Setup met +19.5 ps at SS (out_ready into the statistics capture gate). The
second full run (signoff-top-2, with --record, which wrote runs/signoff.csv)
passed 20 checks, crossings now among them, and failed the same gatesim,
slack, clocks, sdc, power, ir, drc, lvs and levels items. Every miss stands in
signoff/pending, and a third run (signoff-top-3) with those rows ends in
SIGNOFF OPEN: 21 checks pass, record among them, and nothing fails outside
the list. The engine has had no full run, since it has
no routed database.

10 Clock layers, the engine grid and the top on routed-engine views
===================================================================

The engine's worst paths after global route (engine-groute-5) were clock
skew, not logic. The tree is estimated with M5's resistance, but global
route was free to lay clock nets on M2 and M3, and some leaf buffers then
took 120 to 170 ps of wire delay from the branch above them:

::

    clkbuf_5_21_0_core_clk_regs/Y (BUFx12)   6 loads  37.9 fF   257.6 ps
    clkbuf_leaf_24_core_clk_regs/Y (BUFx8)   7 loads   5.2 fF   426.3 ps
    u_decoder.commit_inverse_digits[10]_reg/CLK                 426.5 ps
    u_decoder.syndrome_array.check_row[10].value[33]_reg/CLK    266.6 ps (capture)

Clock nets are now routed on M4 and above at both levels (M4-M6 in the
engine, M4-M7 at the top). On the same tree (engine-groute-7) setup repair
reached +10.4 ps and hold repair ended at -23.4 ps (FF), against -127.0 and
-53.8 ps before.

Detailed routing of engine-groute-7 (engine-route-4) still left 23,383
violations after its first pass (19 minutes), and its second pass was at
14,854 after 70%, so it was stopped. The first pass's table pointed at the
power grid rather than the cells:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    294      0    153      0     42      0
    EOL                  0      0   1437      0    385      0    154      0     12      0     34
    Metal Spacing       27      0    522      0   2352      0    257      0     76      0     43
    Recheck              4      0   2388      0   1719      0    548      0     94      0      8
    Short                0      1   1740     87    803     22    305     16    160      5     46
    eolKeepOut           0      0   7668      0   1204      0    732      0     45      0      0

The engine's M5 straps stood 2.16 um apart, and each drops a via stack to
every M1/M2 rail that it crosses, so every rail had a V2 enclosure and an
M3 and M4 landing every 2.16 um, next to the cells' pins. The straps now take
the kit's 5.4 um pitch, and the M6 straps, which are the partition's supply
pins, are unchanged, so the engine's LEF stays the same. The new engine
(engine-place-7, engine-cts-5, engine-groute-8) met timing at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (SS)
     - Hold (FF)
     - Overflow
     - Repair time
   * - engine-groute-5
     - -127.0 ps
     - -53.8 ps
     - 1
     - 33 min
   * - engine-groute-7 (clock on M4-M6)
     - +1.1 ps
     - -23.4 ps
     - 0
     - 21 min
   * - engine-groute-8 (and M5 at 5.4 um)
     - +10.8 ps
     - +3.5 ps
     - 0
     - 8 min

The top is now laid out against views written from the globally routed
engine with its built tree (make engine-layout-views), so that it runs beside
the engine's detailed route, while sign-off and the boundary checks read the
views of the final engine. top-place-5 to top-route-2 used the views of
engine-groute-7, whose outline and pins equal the final engine's. The new
neighbour balance put every engine within 10 ps of the registers that it talks
to on clk, at both corners, before repair (build/bfd_top/cts/balance.rpt):

::

    clk      u_engine0  before    -65.7   -36.6  (261 neighbour registers)
    clk      u_engine2  before   -187.7  -112.6  (252 neighbour registers)
    clk      9 delay buffers ahead of the top's tree
    clk      u_engine0  after      -4.1    -4.1  6 delay buffers at the pin
    clk      u_engine2  after       5.6    -9.3  0 delay buffers at the pin
    ring_clk u_engine2  after      -6.1   -25.2  1 delay buffers at the pin

top-cts-5 met +27.3 ps and hold +9.7 ps (2,996 hold buffers) and top-groute-2
+30.0 ps and hold +9.9 ps, with no overflow. The top's RTL for these runs
includes the dispatch change that arms a codeword in the cycle of a slot
release (section 11).

The new engine routed: engine-route-5 went from 19,337 violations after the
first pass through 4,611 to 68 after the sixth (88 minutes), with -3.7 ps
setup and -3.1 ps hold (FF) on the extracted parasitics. The ECO stage
(engine-eco-4) inserted 24 hold buffers, made the guides again, and the
router cleared all 68 faults (0 router violations, 40 minutes); on its
extraction setup is -1.5 ps (SS) and hold -17.1 ps (FF, TNS -99.6 ps), so
the rerouted nets moved hold by more than the repair's placement estimate
saw. Setup repair on the routed engine crashed the resizer (segmentation
fault in RepairSetup), and an incremental global route stopped on RSZ-0074,
so the ECO repairs hold only and makes the guides anew. The top routed with
no violation in 81 minutes (top-route-2: +48.8 ps, hold -10.1 ps at FF) on the
views of engine-groute-7; its ECO (top-eco-2, an earlier form of the script
with an incremental global route) inserted 52 hold buffers and was still
routing (470 violations after its second pass) when this record was written.
make engine-final then filled the engine and wrote its GDS (engine-final-1,
picture in runs/pictures/bfd_engine_routed.png). No final engine views and
no full sign-off of either level were made from these databases.

11 Function
===========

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

With signoff 1.6d the engine's draw changed, and CI failed on it: 25 of 30
caught over all modules, against 85%. The survivors were read one by one.
None of the five can be caught by a bench run, and the figure moved to 26 of
30 on the RTL of commit d75f633 with no test change, because the tool then
proved the first of them equivalent and drew a caught replacement. The
engine's bar is therefore met with no margin.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no bench run catches it
   * - syndrome row 8's gate enable stuck at 1
     - with the enable low nothing is written to the row, so it reloads its
       own value; power only (proved equivalent by the tool in later runs)
   * - extra reads of decision memory 1
     - they fall only while the decoder does not own that slot, when nothing
       writes the memory, and both users take data only after reads of their own
   * - bit 22 of the counters' iteration copy stuck at 0
     - needs 2^22 iterations in one engine, far beyond a 40 s bench run
   * - load writer valid inverted in the busy term
     - only keeps the engine clocked while idle; the wake or the slot
       manager's active flag already holds the gate open whenever valid is high
   * - bit 13 of the H_SHIFT index inverted
     - the bit is the sign of the 14-bit index; Yosys reads out of range,
       but Verilator keeps the 12 bits that a 3,456-bit vector needs, so the
       simulated mutant equals the design. This is a limit of the mutant
       simulation, not of the bench

The reset run now holds ring_rst_n low while twelve codewords end, lets the
engines sleep, then reopens the ring and requires the engines' counters to
add up to the core's totals. It catches the control mutant that drops a
pending copy request from the counters' busy term (control group 18 of 20,
was 17). Both levels pass design, bench, coverage and mutants on commit
d75f633 with that test: engine 26 of 30 and 18 of 20, coverage 99.1% of
lines and 99.1% of branches; top 27 of 30 and 19 of 20, coverage 99.5% and
99.5%. The workload figures are unchanged.

The port-latency report on top-route-1 found in_ready seven register stages
after an engine's slot release. Dispatch now counts an engine as open in the
cycle in which its release leaves the south return station and chooses and
arms from that, without the registered choice, so the release reaches
in_ready through five stages (engine station, middle and south return
stations, arm, in_ready register). armed_q blocks the next arm until the
counts have taken the release. All eight bench runs pass with unchanged
figures, four-state passes, and the merged choice-and-arm path measured
256 ps at SS in a dispatch-only synthesis without wires.

Every top gate-level run from a random start stops in its first cycles on an
engine assertion, because random values come down the reset pipeline before
the reset itself. Arming the engine's checks after eight cycles in reset,
which only the reset (32 cycles at least) gives, passed all 16 runs
(gatesim-top-2). The unloaded counter changes the synthesized engine netlist
(34,092 against 34,323 cells) and with it the whole engine layout, and under
ifndef SYNTHESIS the design check rejects it as a tool switch, so the guard
was taken out again and the miss stays listed.

12 Final engine views, ECO rounds and the first full sign-off of the engine
===========================================================================

The first views of the final engine (make engine-abstract on engine-final-1)
give a mean register latency on clk of 245.3 ps at SS and 150.0 ps at FF,
15.4 and 8.6 ps less than the views of engine-groute-8 that the top's tree
was balanced to. The top's ECO therefore reads the final engine's views,
while its tree and routes keep the layout views.

The first full sign-off of the engine (signoff-engine-1, engine-final-1,
both modes) passed 23 checks (lvs, drc, ir and power among them) and failed
these:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - crossings
     - 131 crossings between clk and ring_clk without an entry, and the reset
       entry failed on ring_rst_n
     - the counter copy handshake was not listed, and the entry named rst_n
       and ring_rst_n, which arrive from the top's pipelines in the domain
       that they clear and are timed as synchronous inputs. With the new
       entries, signoff run --only crossings passes
   * - gatesim
     - every seed2 run stops at the first edge: out_valid is 1 with the core
       reset one edge old
     - seed2 starts rst_n at 0, so it never falls and the reset
       synchronizer's model never sees its clear. The bench now raises both
       resets at time zero and drops them a quarter period later; signoff run
       --only bench,gatesim then passes 16 of 16
   * - electrical
     - 32 data pins up to 0.349 ns against 0.32 ns at SS; four scan ports
       (scan_in[0], scan_in[15], scan_out[13], scan_out[15]) without a buffer
     - nets of 12 to 18 loads behind BUFx2 to BUFx5, whose routes the
       placement estimate undercounts; the scan stitch joined four ports
       straight to their flops after the ports were buffered
   * - clocks
     - 16 register clock pins up to 98.2 ps at TT against 60 ps
     - leaf nets of eight syndrome rows' gated clocks, whose far registers
       sit about 30 um from the BUFx12 that drives them (row 10: 28 fF,
       104 ps at SS)
   * - slack
     - setup -1.5 ps; hold -17.1 ps at FF (SRAM write data); hold -24.3 ps in
       shift mode on 148 to 238 endpoints
     - the shift constraints gave the engine's inputs a 0 ps minimum delay,
       against 40 ps in func mode, which the flow repairs to
   * - record
     - no row for bfd_engine in runs/signoff.csv
     - first run

The shift constraints now keep the func mode's 40 ps minimum input delay,
because the top times every path into an engine pin against the engine's
views in shift mode too.

The ECO stage now repeats a round of repair and routing on the extracted
parasitics until a round finds nothing to repair, at most three times. A
round buffers any port that meets logic directly, clones a clock leaf buffer
whose far registers see more than 55 ps at SS (the clone takes every sink at
least half as far as the farthest, from the same input net), upsizes a buffer
whose loads see more than 300 ps at SS or puts a buffer behind a register or
gate that drives such a net, and then repairs hold. Resized cells are
legalized with the new ones, new cells keep a free site on each side, and
the clock nets of the cells beside a change keep their wires. A router stop
on DRT-1231 clears the wires within a wider reach and starts again.

The engine's ECO with these rounds (engine-eco-5, on engine-route-5) ran as
follows:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed again
     - Router
     - Setup (SS)
     - Hold (FF)
   * - 1
     - 4 port buffers, 8 clock leaf clones, 2 slew buffers, 8 buffers
       upsized, 36 hold buffers
     - 3,545
     - 18,582 after pass 0, 0 after pass 6 (81 min)
     - -3.1 ps
     - -10.7 ps (TNS -63.9)
   * - 2
     - 1 slew buffer, 3 buffers upsized, 34 hold buffers
     - 2,756
     - 12,964 after pass 0, 0 after pass 6 (67 min)
     - -5.0 ps
     - -11.6 ps (TNS -50.4)
   * - 3
     - 20 hold buffers
     - 925
     - 4,443 after pass 0, 0 after pass 6 (49 min)
     - -5.7 ps (TNS -9.5)
     - -10.0 ps (TNS -43.9)

The session wrote the database after the third round and then stopped in
the stage report's report_check_types with "invalid command name
--------------------", so the database was taken from its temporary name
by hand and engine-final-2 was made from it (make engine-final -o
build/bfd_engine/eco/inputs.sha, since the script had changed meanwhile).
engine-eco-5 ran eco.tcl as of the commit that added padding for new cells;
the later rules (slew buffers at the driver's pin, BUFx10 and BUFx12
upsizing, large nets kept) came after its start.

Each round meets hold by its 5 ps margin on the estimate and loses 15 ps or
more once the touched nets are routed and extracted again, so the rounds
do not converge on hold. Hold repair on the routed engine will need the
repaired nets' routed parasitics, not their placement estimate, before
another round can close it.

The top's ECO failed three times in the same place. top-eco-3 (the script of
engine-eco-4, 150 hold buffers on the final engine views), top-eco-4 and
top-eco-5 (the rounds above, 154 new and 17 upsized cells) each stopped in
the router's third pass on DRT-1231, a pin without an access point, at
g_station[0].u_station.done_q_reg/SE. The pin is on a 43-pin scan enable
net. Clearing the wires of every net within 4 um of the changed cells and of
that flop, and keeping the wires of large nets, did not help, so the cause
is not yet known. The top's ECO stage now takes no round and passes
top-route-2 on to fill and GDS unchanged.

The second full sign-off of the engine (signoff-engine-2, engine-final-2,
with --record) confirms the ECO's repairs: electrical (slew and port
buffers), clocks, structure and crossings pass, and gatesim passes 16 of 16
with the bench's new reset start. It fails these:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -5.7 ps on 2 endpoints (score_level_reliable[4] into the
       syndrome rows); hold -10.0 ps at FF on 9 endpoints (load writer beat
       data into channel RAM 0), in both modes
   * - routing, drc
     - 12,028 M2 and 996 M3 minimum-area faults, 5,882 corner-spacing
       faults, 10,856 V1 enclosure faults in the GDS, and three M2 shapes of
       the database missing from the GDS, although the router reported no
       violation after each round
   * - lvs
     - the same three missing M2 shapes

engine-final-1, made after a single round, passed routing, drc and lvs, so
the faults come from the second and third detailed routes of one session.
The most likely cause is that a later detailed route in the same session
drops the patches that the first one added for minimum area and enclosure.
That is not yet shown. Until it is, the ECO should run one round a session.
The first engine's figures (signoff-engine-1) stay in the record above.

The top was finished from top-route-2 without an ECO round and merged with
the GDS of engine-final-2 (top-final-1). Its nets were checked for port
names (flow/common/port_nets.tcl, now part of the final stage at both levels,
which renamed two engine ports whose ECO buffer had taken the port net's
name). Its full sign-off (signoff-top-4, with --record) passes setup at
+38.3 ps, routing, lvs with the engine GDS, power and ir (0.23% on the
top's own grid), equiv, crossings, bench and coverage. It misses hold at FF
(-4.0 ps on 26 endpoints, engine 2's station data into load_data), the
clock slew of the core reset synchronizer's leaf (81.8 ps at TT against
60), data slew at FF (10 pins up to 0.3235 ns), the engine LEF comparison
(the top was laid out with the LEF of engine-groute-8), the scan ports' func
budgets and gatesim, and its drc finds the engine's ECO faults again
(16,203 V1 enclosure faults and more in the windows that the deck ran), so
levels fails too. The run ended in SIGNOFF FAIL with 18 checks passed;
power, ir and lvs failed only because their pending rows no longer had a
miss, and those rows are removed. Every other miss is listed in
signoff/pending.

The project's own checks on the final databases: make boundary fails (10.6
to 85.7 ps at SS, 15.1 to 53.8 ps at FF against 30 ps, largest at engines 0
and 1 on clk), because the top's tree was balanced to the layout views of
engine-groute-8 and to the mean of the top's registers. make port-latency
passes (32 figures within five registers, in_ready five after ret_release).
make floorplan-totals passes (engine 51.5% and 1.53, channels 8.64 um, SLVT
0.4% of 160,691 cells). make scan-shift passes on the final databases: 16
engine chains (3,885 flops) and 80 top chains through the engines (19,365
flops). make flat-timing ran on the two final databases in
both modes at SS and FF and fails: setup -5.7 ps at SS (inside the
engines) and hold -11.9 ps at FF out of engine 0 (R0), -5.1 ps out of
engine 1 (MY), -10.8 and -8.9 ps into engines 2 and 3. These are the
top's missing ECO and the boundary skew above, seen flat. make idle-power
passes: 2.28 mW idle against 60.21 mW of full load at TT, 3.78%, with 98.8%
of the nets annotated.

13 Not run
==========

The top has had no ECO round (section 12), so its hold, clock slew and data
slew misses stand as routed. The ECO's
parasitic mismatch on hold, the DRT-1231 stop at the top and the fault
increase after several ECO routes are open. No figure here comes from SRAM
models other than the kit's typical ones.
