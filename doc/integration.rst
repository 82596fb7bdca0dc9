===============================
Centaurus-BFD Integration Notes
===============================

1 Block
=======

Centaurus-BFD is delivered as one hard block, ``bfd_top``, which contains
four placements of the hard partition ``bfd_engine``. The chip sees only
``bfd_top``. Its ports, beats, registers and reset behaviour are specified in
the Centaurus-BFD Interface, and its design in the Centaurus-BFD
Specification. Every port enters at the south end of the spine, beside the
flash channel datapath. The die is estimated at about 230 um by 320 um
(Centaurus-BFD Specification, section 12.3), and the figure is replaced by
the outline of the first floorplan.

2 Clocks
========

The block takes two clocks, listed below. Neither is generated or divided
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Func mode
     - Shift mode
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Core clock of ingress, egress and decoding
   * - ``ring_clk``
     - 125 MHz
     - 100 MHz
     - Asynchronous to ``clk``. No phase relation is needed.

The block is timed with 30 ps of setup and 8 ps of hold uncertainty on each
clock. Every port is timed against the clock of its own interface as it
arrives at the block's pin. If the chip derives ``ring_clk`` by division, the
ring's host must launch ``ring_in`` from that divided clock or from a clock
in phase with it at the pin, and capture ``ring_out`` with it. The clock
insertion delay from each clock pin to the port registers is given in the
Liberty view after the clock tree is built, and the chip balances its own
tree against it.

3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted and released at any time, because the block
synchronizes them itself. Both clocks must run while either reset is low.
The minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk``
cycles for ``ring_rst_n`` (Centaurus-BFD Interface, section 6.1). Either
reset may be used alone. A ring reset leaves decoding running, and a core
reset leaves the ring running, with the effects given in the Centaurus-BFD
Interface, section 6.

4 Ports and budgets
===================

The block is timed against the outside budgets below. An input budget is the
latest arrival after the clock edge at the pin, and an output budget is the
time that the receiver outside needs before the next edge. The earliest
arrival of an input, and the hold need of a receiver, are both taken as 0 ps.
Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
   * - Ingress
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_last``
     - ``clk``
     - 400 ps
   * - Egress
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_last``
     - ``clk``
     - 500 ps, because the min-sum decoder is across the die
   * - Ring
     - ``ring_in[7:0]``, ``ring_in_valid``, ``ring_out[7:0]``,
       ``ring_out_valid``
     - ``ring_clk``
     - 4 ns
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[79:0]``, ``scan_out[79:0]``
     - shift clocks
     - 4 ns in shift mode

``test_mode`` and ``scan_en`` are static in func mode and must be tied or
driven to 0 there. ``in_ready``, ``out_valid``, ``out_data``, ``out_last``,
``ring_out`` and ``ring_out_valid`` come straight from flip-flops.

5 Register ring
===============

The ring has one host, which sends frames of seven bytes into ``ring_in`` and
receives each of them back on ``ring_out`` six ``ring_clk`` cycles later,
with the response byte filled in by the node that took it. The ring has no
flow control, so the host may send frames back to back. After a ring reset
the first frame must follow a cycle with ``ring_in_valid`` low. The frame
format, the hop count, the responses and both register maps are in the
Centaurus-BFD Interface, section 5.

6 Scan and modes
================

The block has two modes. The func mode holds ``test_mode`` and ``scan_en`` at
0. The shift mode holds both at 1 and runs both clocks at 100 MHz. There are
80 chains, each with its own ``scan_in`` and ``scan_out`` pin. Every chain
holds flops of one clock domain and one partition, at most 320 of them, and
the reset synchronizers are in no chain. Chains 0 to 63 belong to the
engines (16 each, the last of each engine's group on ``ring_clk``) and chains
64 to 79 to the top. The chain map is in the Centaurus-BFD Interface,
section 8, and the length of every chain is listed after scan insertion.

7 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
gating. M8 and M9 carry only the block's power mesh, and the chip connects
its grid to the block's supply pins on that mesh. Signals inside the block
use M1 to M7, so no layer over the block is free for chip routing. The
specification's static IR limit of 3% per rail is shared between the
engines (1.8%) and the top (1.2%), measured from the block's supply pins.
Any drop in the chip's grid to those pins comes on top and is the chip's own
budget. The SRAMs are estimated at 92 mW in all. The standard-cell power at
full load and at idle comes from the workload run and is not yet measured.

8 Hand-off views
================

The Makefile builds the views below for each level from a clean checkout.
None has been built yet. Figures that rest on the SRAMs' typical-only models
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - Levels
     - Use
   * - GDS
     - ``bfd_engine``, ``bfd_top``
     - Layout for the chip's assembly and checks
   * - LEF
     - ``bfd_engine``, ``bfd_top``
     - Abstract with pins, blockages and supply pins for chip placement and
       routing
   * - Liberty
     - ``bfd_top``
     - Timing model of the ports with the clock insertion delay
   * - Netlist
     - ``bfd_engine``, ``bfd_top``
     - Routed Verilog netlist for chip simulation and equivalence
   * - SPEF
     - ``bfd_engine``, ``bfd_top``
     - Extracted parasitics for flat timing across the levels
   * - SDC
     - ``bfd_engine``, ``bfd_top``
     - Constraints of the func and shift modes
   * - Budgets
     - both
     - The budgets of the Centaurus-BFD Specification, section 13
   * - ECO
     - ``bfd_engine``
     - The change of the Centaurus-BFD Specification, section 14, as a
       script and a patch, with its own sign-off
   * - Idle power
     - ``bfd_top``
     - Standard-cell idle power against full load
