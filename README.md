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
`signoff run`s in both modes. The engine (signoff-engine-8, on
engine-final-6, after three ECO rounds) is signed off: SIGNOFF PASS with 28
checks passed, setup +10.1 ps and hold +0.9 ps among them. The top with the
four engines (signoff-top-9, on top-final-5, laid out against the final
engine's views, with one ECO round and an M8 grid change) ends in
SIGNOFF OPEN with 28 checks passed, among them setup (+52.9 ps), hold (+1.7 ps), port skew (23.0 ps at SS), clock and data slew, static IR drop (0.94%), drc, lvs, routing, power, bench, coverage, mutants, the engine LEF comparison and levels. Its one open item is
gate-level simulation, which stops on an engine assertion that a random
start arms; the fix changes the engine's netlist and waits for its next
synthesis. Two of the project's own checks miss by less than 1.5 ps: flat
timing through the engines' netlists misses hold at FF by 0.5 ps into
engine 3 and 0.2 ps into engine 2, and engine 3's registers stand 30.6 ps
(SS) and 31.3 ps (FF) after the top's registers at its pins, against the
boundary skew limit of 30 ps. Every miss stands in `signoff/pending` or
below with its figure, and runs/README.rst gives the cause of each. The top
is not signed off.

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
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | top +52.9 ps, engine +10.1 ps (estimates); flat through both netlists +10.1 ps | signoff-top-9, signoff-engine-8, make flat-timing on top-final-5 |
| Hold at FF, 8 ps | met | top +1.7 ps, engine +0.9 ps; flat through both netlists -0.5 ps into engine 3 and -0.2 ps into engine 2 at FF (misses), +14.9 ps at SS (estimates) | signoff-top-9, signoff-engine-8, make flat-timing on top-final-5 |
| Port register skew at SS (sign-off) | 50 ps | top 23.0 ps | signoff-top-9 |
| Ring clock, scan shift | 125 MHz, 100 MHz | met in both modes at both levels | signoff-top-9, signoff-engine-8 |
| Flips visible to the read | two cycles later | two cycles (pipeline, bench matches the model) | bench, all runs |
| Commit or undo after the read | within six cycles | four cycles | bench, all runs |
| Top port to any engine and back | five cycles each way | 1 to 5 register stages on every port and engine (in_ready 5 from ret_release) | make port-latency on top-final-5 and engine-final-6 |
| Boundary skew (specification, section 13) | 30 ps | -23.1 to +30.6 ps at SS and -2.5 to +31.3 ps at FF between the engines' registers and the top's registers at their pins; clk of engine 3 0.6 ps (SS) and 1.3 ps (FF) over (miss) | make boundary on top-final-5 with engine-final-6 |
| Engine utilization and aspect | 50%, near 1.5:1 | 51.7%, 1.53 | make floorplan-totals on engine-final-6 and top-final-5 |
| Channel between engines | at most 10 um | 8.64 um | make floorplan-totals on engine-final-6 and top-final-5 |
| SLVT share | at most 25% of cells | 0.5% over all levels (820 of 164,509 cells) | make floorplan-totals on engine-final-6 and top-final-5 |
| Standard-cell idle power | at most 15% of full load | 3.78% (2.29 against 60.68 mW at TT, extracted parasitics) | make idle-power on engine-final-6 and top-final-5 |
| Static IR drop | engine 1.8%, top 1.2% | engine 0.88% (VSS, 6.19 mV); top 0.94% (VDD, 6.61 mV, with the engines' power at their pins) | signoff-engine-8, signoff-top-9 |
| Engine cells | 48,000 | 34,323 synthesized | engine-synth |
| Top cells | 22,000 | 11,777 synthesized | top-synth |
| Scan chains | every chain shifts | 16 engine chains (3,885 flops) on engine-final-6; 80 top chains with the engines (19,365 flops) on top-final-5 | make scan-shift on engine-final-6 and top-final-5 |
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
| `make engine-abstract` | LEF, Liberty per corner (one session each), netlist, SPEF, SDC and clock latency of the final engine, read by the top's layout, its ECO, sign-off and the boundary checks |
| `make engine-layout-views` | with `ENGINE_LAYOUT_SOURCE=groute`, the same views from the globally routed engine, so that the top can be laid out beside the engine's detailed route; `ENGINE_LAYOUT_SOURCE=trial` writes them from the placed engine with a trial tree, as CI does |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final` | the same stages for the top, its tree balanced to the engines, with its M8 grid change on the routed database before fill |
| `make scan-shift`, `four-state`, `flat-timing`, `idle-power`, `boundary`, `port-latency`, `floorplan-totals` | the project's own checks, each with a `-fault` target that must fail on a damaged input |

Each stage reruns when the content of its inputs changes, so a new engine
run starts the top again from its floorplan. Thread counts are fixed (eight
for each level's stages and ECO, four for CI's sign-off runs), so that a
run repeats exactly. The figures in the table come from engine-final-6 (the
engine's three ECO rounds, the third padding two memory inputs) and from
top-final-5, the top laid out against engine-final-6's views with one ECO
round and the M8 grid change, each made by the `make` targets of its
stages. The engine's first two rounds were kept from engine-eco-10, and the
top's first round from top-eco-10, under the ECO's new stamps, since the
changes leave them as they were.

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
