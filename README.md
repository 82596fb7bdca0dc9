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
is hold at FF, 2.9 ps on two channel RAM write data pins, listed. The top with the four engines
(signoff-top-6, on top-final-3) passes setup (+38.3 ps), routing, lvs,
drc in the windows that the deck ran (the engine's faults are gone), power,
bench and coverage. It fails static IR drop (1.26% against 1.2%, now with
the engines' power at their pins) and misses hold (-3.1 ps), clock and data
slew, the engine LEF comparison, levels, the scan ports' func budgets and
gate-level simulation. The top's ECO route has never
finished (DRT-1231 at scan pins, then 881 router violations), so the top
stands as routed. Every miss stands in `signoff/pending` with its figure,
and runs/README.rst gives the cause of each. The design is not signed off.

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
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | top +38.3 ps, engine +10.2 ps (estimates) | signoff-top-6, signoff-engine-7 |
| Hold at FF, 8 ps | met | top -3.1 ps on 18 endpoints, engine -2.9 ps on 2 endpoints (misses, estimates) | signoff-top-6, signoff-engine-7 |
| Ring clock, scan shift | 125 MHz, 100 MHz | met in both modes at both levels, apart from the hold misses above, which shift mode shares | signoff-top-6, signoff-engine-7 |
| Flips visible to the read | two cycles later | two cycles (pipeline, bench matches the model) | bench, all runs |
| Commit or undo after the read | within six cycles | four cycles | bench, all runs |
| Top port to any engine and back | five cycles each way | 1 to 5 register stages on every port and engine (in_ready 5 from ret_release) | make port-latency on top-final-3 and engine-final-5 |
| Boundary skew (specification, section 13) | 30 ps | -12.6 to +8.2 ps at SS and -3.0 to +26.6 ps at FF between the engines' registers and the top's registers at their pins | make boundary on top-final-3 with engine-final-5 |
| Engine utilization and aspect | 50%, near 1.5:1 | 51.7%, 1.53 | make floorplan-totals on engine-final-5 and top-final-3 |
| Channel between engines | at most 10 um | 8.64 um | make floorplan-totals on engine-final-5 and top-final-3 |
| SLVT share | at most 25% of cells | 0.5% over all levels (861 of 162,831 cells) | make floorplan-totals on engine-final-5 and top-final-3 |
| Standard-cell idle power | at most 15% of full load | 3.77% (2.28 against 60.57 mW at TT, extracted parasitics) | make idle-power on engine-final-5 and top-final-3 |
| Static IR drop | engine 1.8%, top 1.2% | engine 0.88% (VSS, 6.19 mV); top 1.26% (VDD, 8.79 mV at engine 1, with the engines' power at their pins; miss) | signoff-engine-7, signoff-top-6 |
| Engine cells | 48,000 | 34,323 synthesized | engine-synth |
| Top cells | 22,000 | 11,777 synthesized | top-synth |
| Scan chains | every chain shifts | 16 engine chains (3,885 flops) on engine-final-5; 80 top chains with the engines (19,365 flops) on top-final-3 | make scan-shift on engine-final-5 and top-final-3 |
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
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final` | the same stages for the top, its tree balanced to the engines |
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
one round, and from top-final-3, top-route-2 merged with that engine's GDS
(`make top-final` with the same `-o` options and
`-o build/bfd_top/eco/inputs.sha`). A plain `make` runs both ECO stages
again.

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
