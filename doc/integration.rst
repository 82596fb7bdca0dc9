===============================
Centaurus-BFD Integration Notes
===============================

1 Block
=======

Centaurus-BFD is delivered as one hard block, ``bfd_top``, which contains
four placements of the hard partition ``bfd_engine``. The chip sees only
``bfd_top``, whose GDS holds the engines' layout. Its ports, beats, registers
and reset behaviour are specified in the Centaurus-BFD Interface, and its
design in the Centaurus-BFD Specification. Every port enters at the south end
of the spine, beside the flash channel datapath.

Release 1.2 mends the sustained rate of release 1.1 with decision slot
halves (Centaurus-BFD Specification, sections 5.5 and 6). Its frozen
design is laid out and signed off at both levels in release-5
(Centaurus-BFD runs, section 25), but the zero-change undo ECO's engine
fails one check of its sign-off (section 10), so release 1.2 is not
handed off yet. Release 1.1 (release-3, RTL of ef5abde) misses the
sustained rate and is not handed off either. The databases of release
1.2 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Database
     - Outline
     - Sign-off
   * - ``bfd_engine``
     - engine-final-13 (release-4, kept in release-5)
     - 112.32 um by 172.8 um
     - release-5, SIGNOFF PASS with ``--release``
   * - ``bfd_top``
     - top-final-15 (release-5)
     - 271.296 um by 371.52 um
     - release-5, SIGNOFF PASS with ``--release``

The zero-change undo ECO of the Centaurus-BFD Specification, section 14,
changes the engine in all four placements and the reset value of
MAX_ITERATIONS at the top. Its engine keeps the frozen outline, pins,
abstract and cell places; the frozen cells that drive its inputs from
more than 25 um take their SLVT twins. The top keeps every frozen cell, its clock tree, pins and
outline, and gains one AND gate before the register of MAX_ITERATIONS bit
1, so that register resets to 0 and MAX_ITERATIONS reads 4 after a core
reset. Software that restores the frozen value 6 loses the sustained
rate with the ECO (Centaurus-BFD Specification, section 14.5). Its
databases are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Database
     - Outline
     - Sign-off
   * - ``bfd_engine``
     - engine-zero-change-final-6 (release-6)
     - 112.32 um by 172.8 um
     - release-6, SIGNOFF PASS with ``--release``
   * - ``bfd_top``
     - top-zero-change-7 (top-final-16 with the reset value gate and the
       changed engine's GDS, release-6)
     - 271.296 um by 371.52 um
     - release-6, SIGNOFF PASS with ``--release``

2 Hand-off views
================

2.1 Target
----------

``make handoff`` writes the views of both levels into one folder and ends
with a manifest. It reads the final databases and GDS as they stand and never
starts the flow. The variables below select the sources. ``make
handoff-eco`` runs the same target with ``HANDOFF_VARIANT=eco`` and the
ECO's databases and GDS, into ``build/handoff/eco``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Variable
     - Default
   * - ``HANDOFF_VARIANT``
     - ``frozen``
   * - ``HANDOFF_ENGINE_ODB``
     - ``build/bfd_engine/final/bfd_engine.odb``
   * - ``HANDOFF_ENGINE_GDS``
     - ``build/bfd_engine/final/bfd_engine.gds``
   * - ``HANDOFF_TOP_ODB``
     - ``build/bfd_top/final/bfd_top.odb``
   * - ``HANDOFF_TOP_GDS``
     - ``build/bfd_top/final/bfd_top.gds``
   * - ``HANDOFF_DIR``
     - ``build/handoff/$(HANDOFF_VARIANT)``, with the session logs in
       ``$(HANDOFF_DIR).work``

Each level takes four OpenROAD sessions on three threads, one after the
other: one for the abstract, netlist and parasitics, and one for each timing
corner. The top's sessions read the engine's models of the same hand-off. The
target fails when a database is missing, when a session stops or runs past
an hour, when a cell has no timing view at a corner, or when any view is
missing or empty. ``make handoff-fault`` shows it failing on a missing
database and the manifest failing on an empty and a missing view.

2.2 Views
---------

Each level's folder holds the files below (``LEVEL`` is ``bfd_engine`` or
``bfd_top``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and how it is made
   * - ``LEVEL.gds``
     - Copy of the final GDS
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
       Every layer that the level uses is blocked outside its pins.
   * - ``LEVEL_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - ``write_timing_model`` at SS, FF and TT, each in a session with only
       that corner's libraries, the extracted SPEF and propagated clocks. With
       several corners loaded, the fast model takes the slow clock-to-output,
       which hides hold at the next level. The constraints are the func SDC
       without case analysis, driving cell or output load, because the model
       would otherwise carry the clock port's driving cell and the 10 fF
       output load in every arc. Without case analysis the models hold the
       arcs of both modes. Each model holds one arc for each output, from
       the level's late analysis, and serves the early analysis too. Inside
       the level the early analysis reads about 5% less at the same corner,
       since it takes the cells' smallest input capacitances, so a reader of
       the model derates its early delays by 0.90 in place of the 0.95 of
       the constraints, as the top's constraints do for the engine's
       models.
   * - ``LEVEL_latency.txt``
     - Mean register latency of each clock at each corner (section 3.2)
   * - ``LEVEL.v``
     - ``write_verilog`` of the final database, without supply pins, with
       taps, fill, decaps and end caps removed
   * - ``LEVEL.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Copies of the level's constraints of each mode. They source the
       sign-off command's SDC procedures (``at_mean_arrival``), which the
       reader must have installed.

The kit's extraction rules hold a single RC model, so each level has one
SPEF, which serves all three corners, as at sign-off. A max-RC SPEF for the
slow corner and a min-RC SPEF for the fast corner cannot be made from this
kit. The engine's LEF and Liberty models are equal, byte for byte, to those
of ``make engine-abstract`` that the top was laid out and signed off against.

2.3 Manifest and run
--------------------

``MANIFEST`` lists the sha256 and size of both source databases and of every
view, and the commit of the checkout. It is written afresh on every run and
only when every view is present and not empty. For release 1.1 both were
made on release-3's databases at 1f0a126: ``make handoff`` on
engine-final-11 and top-final-13 in 146 s and ``make handoff-eco`` on
engine-zero-change-final-4 and top-zero-change-4 in 149 s, 20 views each,
manifests checked. The views were not read back into a chip-level flow,
and the top's models were not compared with flat timing of its netlist.

The ECO's engine LEF holds the same lines as the frozen one in a
different order, and the ECO's top LEF equals the frozen top's, so the
chip's floorplan and routing need no change. The Liberty models differ
inside the engine's arcs. The engine's ``ring_clk`` latency is 0.6 ps
longer at every corner (92.9, 59.4 and 71.3 ps at SS, FF and TT), its
``clk`` latency is unchanged within 0.1 ps, and the top's latencies are
unchanged within 0.1 ps.

3 Clocks
========

3.1 Clocks and modes
--------------------

The block takes two clocks, listed below. Neither is generated or divided
inside the block. Both are timed with 30 ps of setup and 8 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Func mode
     - Shift mode
     - Use
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Ingress, egress and decoding
   * - ``ring_clk``
     - 125 MHz
     - 100 MHz
     - Register ring, asynchronous to ``clk``

If the chip derives ``ring_clk`` by division, the ring's host must launch
``ring_in`` from that divided clock or from a clock in phase with it at the
pin, and capture ``ring_out`` with it.

3.2 Insertion delay
-------------------

The mean register latency from each clock pin is given below in ps. It is
also carried in the Liberty models' arcs, and the chip balances its own tree
against the top's figures. The engine's figures come from ``make
engine-abstract`` on engine-final-13 (release-5) and the top's, which
count only the top's own registers, from ``make handoff`` on top-final-13
(release-3).

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Level
     - Clock
     - SS
     - FF
     - TT
   * - ``bfd_engine``
     - ``clk``
     - 243.7
     - 149.0
     - 183.4
   * - ``bfd_engine``
     - ``ring_clk``
     - 76.0
     - 48.1
     - 58.0
   * - ``bfd_top``
     - ``clk``
     - 473.6
     - 286.1
     - 354.8
   * - ``bfd_top``
     - ``ring_clk``
     - 300.3
     - 169.6
     - 217.0

3.3 Boundary skew
-----------------

The top's tree is balanced to the engines' latency. The skew between the
engines' port registers and the top's registers at the engine pins, over SS
and FF and all four engines, is given below (``make boundary`` on
top-final-13 with engine-final-11).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Skew
     - Limit
   * - ``clk``
     - -22.2 ps to +10.2 ps
     - 30 ps
   * - ``ring_clk``
     - -5.0 ps to +21.5 ps
     - 30 ps

4 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through the block's own
synchronizers, so either may fall and rise at any time. Both clocks must run
during either reset. The minimum lengths are listed below (Centaurus-BFD
Interface, section 6.1).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum low time
     - Port closed
   * - ``rst_n``
     - The larger of 32 ``clk`` cycles and four ``ring_clk`` cycles
     - Ingress and egress, from the first ``clk`` edge with the pin low
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Ring, from the first ``ring_clk`` edge with the pin low

Either reset may be used alone. A ring reset leaves decoding running, and a
core reset leaves the ring running, with the effects given in the
Centaurus-BFD Interface, section 6. Both pins are timed by a maximum delay
of 1,000 ps to the synchronizers, with no hold or removal check.

5 Ports and budgets
===================

5.1 Block ports
---------------

The chip-level budgets of ``bfd_top`` are given below as the outside delay,
maximum and minimum, in ps. Each counts from the mean arrival of its clock at
the block's registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and
every output drives 10 fF. In shift mode both clocks have a 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Port group
     - Clock
     - Func max
     - Func min
     - Shift max
     - Shift min
   * - Ingress (``in_valid``, ``in_data``, ``in_last``, ``in_ready``)
     - ``clk``
     - 400
     - 0
     - 4,000
     - 0
   * - Egress (``out_ready``, ``out_valid``, ``out_data``, ``out_last``)
     - ``clk``
     - 500
     - 0
     - 4,000
     - 0
   * - Ring (``ring_in``, ``ring_in_valid``, ``ring_out``,
       ``ring_out_valid``)
     - ``ring_clk``
     - 4,000
     - 0
     - 4,000
     - 0
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - chain's clock
     - 250
     - 0
     - 4,000
     - 0

Chains 15, 31, 47, 63, 78 and 79 count from ``ring_clk``, and every other
chain, ``test_mode`` and ``scan_en`` from ``clk``. ``test_mode`` and
``scan_en`` must be held at 0 in func mode and at 1 in shift mode. The egress
budget is larger because the min-sum decoder is across the die. ``in_ready``,
``out_valid``, ``out_data``, ``out_last``, ``ring_out`` and
``ring_out_valid`` come straight from flip-flops.

5.2 Engine partition
--------------------

Inside the block, the top and each engine register next to the engine pins
and share the cycle evenly. The partition budgets, counted from the mean
clock at the registers, are given below in ps. A negative minimum output
delay is the hold agreement of the Centaurus-BFD Specification, section 13:
data changes no earlier than 40 ps after its mean clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Port group
     - Clock
     - Func max
     - Func min
     - Shift max
     - Shift min
   * - Load inputs (``load_*``, ``ret_credit``), ``rst_n``
     - ``clk``
     - 500
     - 40
     - 4,000
     - 40
   * - Return outputs (``ret_*`` but ``ret_credit``)
     - ``clk``
     - 500
     - -40
     - 4,000
     - 0
   * - ``scan_in[14:0]``, ``test_mode``, ``scan_en``
     - ``clk``
     - 500
     - 40
     - 4,000
     - 40
   * - ``scan_out[14:0]``
     - ``clk``
     - 500
     - -40
     - 4,000
     - 0
   * - ``ring_in``, ``ring_in_valid``, ``ring_rst_n``, ``scan_in[15]``
     - ``ring_clk``
     - 500
     - 40
     - 4,000
     - 40
   * - ``ring_out``, ``ring_out_valid``, ``scan_out[15]``
     - ``ring_clk``
     - 500
     - -40
     - 4,000
     - 0

``load_wake`` and ``rst_n`` drive the engine's root clock gate with no
register, under the same budget. Crossings between the clocks, at both
levels, are bounded by a maximum delay of 1,000 ps with no hold check.

6 Register ring
===============

The ring has one host, which sends frames of seven bytes into ``ring_in`` and
receives each of them back on ``ring_out`` six ``ring_clk`` cycles later,
with the response byte filled in by the node that took it. The ring has no
flow control, so the host may send frames back to back. After a ring reset
the first frame must follow a cycle with ``ring_in_valid`` low. The frame
format, the hop count, the responses and both register maps are in the
Centaurus-BFD Interface, section 5.

7 Scan
======

The block has 80 chains, each with its own ``scan_in`` and ``scan_out`` pin.
Every chain holds flops of one clock domain and one partition, at most 320 of
them, and the reset synchronizers are in no chain. The chain map is in the
Centaurus-BFD Interface, section 8. The chains as built are summarized below
(``make scan-shift`` on engine-final-11 and top-final-13, every chain
shifted).

.. list-table::
   :header-rows: 1
   :widths: 24 24 24 28

   * - Chains
     - Partition
     - Flops
     - Clock
   * - 16e to 16e + 15
     - Engine e, 16 chains each
     - 3,885 per engine
     - ``clk``, chain 16e + 15 ``ring_clk``
   * - 64 to 79
     - Top
     - 3,825
     - ``clk``, chains 78 and 79 ``ring_clk``
   * - 0 to 79
     - Block
     - 19,365
     -

8 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
gating. M8 and M9 carry only the block's power mesh, and the chip connects
its grid to the block's supply pins on that mesh. Signals inside the block
use M1 to M7, so no layer over the block is free for chip routing.

The static IR limit of 3% per rail is shared between the levels, measured
from each level's supply pins. Any drop in the chip's grid to the block's
pins comes on top and is the chip's own budget. The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Budget
     - Static IR drop (VDD)
     - Run
   * - ``bfd_engine``
     - 1.8%
     - 0.56% (3.92 mV)
     - engine sign-off of release-5
   * - ``bfd_top``
     - 1.2%
     - 0.96% (6.75 mV), with the engines' power at their pins
     - top sign-off of release-5

Standard-cell idle power, with the engines empty and the top's control
clocked, is 3.88% of full load (2.57 mW against 66.39 mW at TT, with
extracted parasitics) against a limit of 15%, from ``make idle-power`` on
engine-final-13 and top-final-15. The SRAMs add an estimated 92 mW at full
load (Centaurus-BFD Specification, section 13).

9 Estimates
===========

The SRAM macros have a typical view only. Every session reads it at every
corner with the 10% derate of the constraints, so every timing figure through
an SRAM, in the levels' sign-off, in flat timing and in the timing models,
and every SRAM power figure, is an estimate.

10 Open items
=============

The zero-change undo ECO's engine of release 1.2 (engine-zero-change-
final-6 of release-6) is signed off. Its place step swaps each frozen cell
that drives an input of the ECO from more than 25 um to its SLVT twin,
unless hold through its output would fall under 5 ps (Centaurus-BFD
Design Review, row 60). Its top, top-zero-change-7, is signed off too;
the hand-off views of release 1.2 have not been written. Release 1.1 misses the sustained
rate of the Centaurus-BFD Specification, section 5.6 (7.086 GB/s over the
4,000 workload codewords of ``test=long_run``, with 2,004 stall cycles);
release 1.2 keeps it, at 7.110 GB/s on the design and with the ECO.

With either release, failures that come close together stall ingress for
a while (Centaurus-BFD Specification, section 5.5). ``in_ready`` is then
low, and the flash channel side must hold the beats that it cannot hand
over.
