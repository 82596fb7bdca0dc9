# Centaurus-BFD

Centaurus-BFD is the bit-flipping LDPC decoder of an automotive NVMe
controller, in ASAP7 at 1.0 GHz. It decodes 1 KB codewords of a
quasi-cyclic code (circulant 64, column weight 4, 16 by 144 block matrix)
in four mirrored engine partitions (`bfd_engine`) around a spine
(`bfd_top`), and passes the codewords that it cannot correct to the
min-sum decoder with their channel bits. Each engine holds seven SRAM
macros, 28 in the design.

![bfd_top routed](runs/pictures/bfd_top_routed.png)

Both levels are routed, filled and streamed out, and both have had full
`signoff run`s in both modes. The engine (signoff-engine-7, on
engine-final-5, after two ECO rounds) ends in SIGNOFF OPEN with 27 checks
passed, drc, lvs, routing, gatesim, mutants, power, ir, equiv, crossings,
clock and data slew and its setup (+10.2 ps) among them. Its one open miss
is hold at FF, 2.9 ps on two channel RAM write data pins, listed. The top
with the four engines (signoff-top-8, on top-final-4, after two ECO rounds
and an M8 grid change) ends in SIGNOFF OPEN with 24 checks passed, among
them setup (+22.6 ps), hold (+4.7 ps), clock and
data slew, static IR drop (0.94%), drc in the windows that the deck ran,
routing, lvs, power, bench, coverage and mutants. It misses port skew
(53.6 ps against 50 ps at SS, brought by the ECO's clock leaf clone), and
gate-level simulation, the scan ports' func budgets, the engine LEF
comparison and levels stay open, each listed. Flat timing through the engines' netlists
still misses hold by 2.9 ps at FF inside the engines and by 2.7 ps at SS
out of engine 3, and ring_clk reaches engine 2 0.3 ps outside the boundary
skew limit at FF. Every miss stands in `signoff/pending` or below with its
figure, and runs/README.rst gives the cause of each. The design is not
signed off.

The RTL is frozen. From here an RTL change needs a reason from a report, a
review or a failing test. The frozen engine outline is 112.32 um by
172.8 um (19,409 um2, 50% utilization at synthesis), and the die is
271.296 um by 371.52 um (100,792 um2).

## Targets and results

The table holds each target of the requirements against the latest
measured figure and the run that gave it. Runs are recorded in
`runs/README.rst`. Every SRAM timing figure rests on the kit's
typical-only models, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 7.1 GB/s | 7.111 GB/s | bench test=workload |
| Mean iterations of the workload | at least 2.0 | 2.28 | bench test=workload |
| Engine cycles per codeword | at most 576 | 516.4 | bench test=workload |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | top +22.6 ps, engine +10.2 ps (estimates) | signoff-top-7, signoff-engine-7 |
| Hold at FF, 8 ps | met | top +4.7 ps; engine -2.9 ps on 2 endpoints (miss); flat through both netlists -2.9 ps at FF inside the engines and -2.7 ps at SS out of engine 3 (misses, estimates) | signoff-top-7, signoff-engine-7, make flat-timing on top-final-4 |
| Port register skew at SS (sign-off) | 50 ps | top 53.6 ps, 10 of 408 port registers over (miss) | signoff-top-7 |
| Ring clock, scan shift | 125 MHz, 100 MHz | met in both modes at both levels, apart from the engine's hold miss above, which shift mode shares | signoff-top-7, signoff-engine-7 |
| Flips visible to the read | two cycles later | two cycles (pipeline, bench matches the model) | bench, all runs |
| Commit or undo after the read | within six cycles | four cycles | bench, all runs |
| Top port to any engine and back | five cycles each way | 1 to 5 register stages on every port and engine (in_ready 5 from ret_release) | make port-latency on top-final-4 and engine-final-5 |
| Boundary skew (specification, section 13) | 30 ps | -16.2 to +12.1 ps at SS and -2.4 to +30.3 ps at FF between the engines' registers and the top's registers at their pins; ring_clk of engine 2 at FF 0.3 ps over (miss) | make boundary on top-final-4 with engine-final-5 |
| Engine utilization and aspect | 50%, near 1.5:1 | 51.7%, 1.53 | make floorplan-totals on engine-final-5 and top-final-4 |
| Channel between engines | at most 10 um | 8.64 um | make floorplan-totals on engine-final-5 and top-final-4 |
| SLVT share | at most 25% of cells | 0.5% over all levels (861 of 163,868 cells) | make floorplan-totals on engine-final-5 and top-final-4 |
| Standard-cell idle power | at most 15% of full load | 3.81% (2.31 against 60.67 mW at TT, extracted parasitics) | make idle-power on engine-final-5 and top-final-4 |
| Static IR drop | engine 1.8%, top 1.2% | engine 0.88% (VSS, 6.19 mV); top 0.94% (VDD, 6.61 mV, with the engines' power at their pins) | signoff-engine-7, signoff-top-7 |
| Engine cells | 48,000 | 34,323 synthesized | engine-synth |
| Top cells | 22,000 | 11,777 synthesized | top-synth |
| Scan chains | every chain shifts | 16 engine chains (3,885 flops) on engine-final-5; 80 top chains with the engines (19,365 flops) on top-final-4 | make scan-shift on engine-final-5 and top-final-4 |
| Reset | no unknown control output | pass | make four-state |
| Mutants | 26 of 30, 14 of 20 | pass, four survivors listed in runs/README.rst with the reason no port test can catch them | signoff mutants, bfd_top |
| Coverage | 90% of lines and branches | top 99.5% and 99.5%, engine 99.1% and 99.1% | signoff coverage at each level |

## Building

The required tools are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with the packages in `model/requirements.txt`. The layout
pictures come from `scripts/layout_picture.py` in KLayout.

| Command | Result |
|---|---|
| `make` (`make signoff`) | both levels to GDS, the engine's views, the layout pictures, the full `signoff run` of each level and the project's own checks; hours, outside CI |
| `make ci` | the test command: model self-test, four-state reset run, engine flow to global placement with its constraint checks, both levels placed against trial engine views, floorplan and SLVT checks with their fault inputs, `signoff run --only lock,design,bench,coverage,mutants` at both levels and `signoff run --early` at both levels |
| `make model` | base matrix package and bench vectors, from `model/generate.py` |
| `make engine-place`, `make top-place` | placed databases under `build/` |
| `make engine-cts`, `engine-groute`, `engine-route`, `engine-eco`, `engine-final` | the engine's clock tree, global and detailed route, timing ECO on the routed database, fill and GDS |
| `make engine-abstract` | LEF, Liberty per corner (one session each), netlist, SPEF, SDC and clock latency of the final engine, read by sign-off and the boundary checks |
| `make engine-layout-views` | the same views from the globally routed engine, which the top's layout reads; `ENGINE_LAYOUT_SOURCE=trial` writes them from the placed engine with a trial tree, as CI does |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final` | the same stages for the top, its tree balanced to the engines, with its M8 grid change on the routed database before fill |
| `make scan-shift`, `four-state`, `flat-timing`, `idle-power`, `boundary`, `port-latency`, `floorplan-totals` | the project's own checks, each with a `-fault` target that must fail on a damaged input |

Each stage reruns when the content of its inputs changes. The top's tree
and routes read the layout views of the globally routed engine, and its ECO
reads the final engine's views, so a new engine run starts the top again
from its floorplan or its ECO. To continue the top on the views that it was
laid out against, name the views' stamps as old, for example
`make top-final -o build/bfd_engine/layout_views/inputs.sha -o build/bfd_engine/abstract/inputs.sha`. The
figures in the table come from engine-final-5, the second ECO round on
engine-route-5, finished with `make engine-final -o build/bfd_engine/eco/inputs.sha`
because its two rounds were run by `flow/eco_rounds.sh` under the stamp of
one round, and from top-final-4, the two ECO rounds of top-eco-9 on
top-route-2 with the M8 grid change, made by `make top-eco` and
`make top-final` with `-o build/bfd_engine/eco/inputs.sha -o build/bfd_engine/layout_views/inputs.sha -o build/bfd_engine/abstract/inputs.sha`.
The first round of top-eco-9 ran before the rule that later rounds clear
only around their changes, which leaves a first round as it was, and was
kept under the new stamp. A plain `make` runs both ECO stages again, and
the top from its floorplan, since the engine's layout views have changed
since top-route-2.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (packages and wrappers), `engine/`, `top/`, `macros/` (SRAM models) |
| `model/` | Python reference model and vector generator |
| `tb/` | self-checking top-level bench |
| `tests/cases/` | generated bench vectors and fault inputs of the project's checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl library and make settings per level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, records, report excerpts and layout pictures |
