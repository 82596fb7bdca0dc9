# Centaurus-BFD

Centaurus-BFD is the bit-flipping LDPC decoder of an automotive NVMe
controller, in ASAP7 at 1.0 GHz. It decodes 1 KB codewords of a
quasi-cyclic code (circulant 64, column weight 4, 16 by 144 block matrix)
in four mirrored engine partitions (`bfd_engine`) around a spine
(`bfd_top`), and passes the codewords that it cannot correct to the
min-sum decoder with their channel bits. Each engine holds seven SRAM
macros, 28 in the design.

![bfd_top routed](runs/pictures/bfd_top_routed.png)

## Release 1.2, RTL

Release 1.2 mends the sustained rate behind failures in the RTL. A
corrected codeword keeps only the half of a decision slot that holds its
data columns, two decided codewords share a slot, and the younger of two
single ones is copied into the other slot's free half when a decode needs
a slot, while that decode starts in the slot that the copy leaves. Status
words live in the slot manager's entries, a failure frees its decision
slot at decode end, an engine holds five codewords and the tag FIFO 20
(Centaurus-BFD Specification, sections 5.5, 6 and 7.1; Centaurus-BFD
Design Review, rows 53 and 56 to 58).

- Every bench run and every run of `make rate-check` passes. The
  sustained rate, at least 7.1 GB/s over a run of 4,000 workload
  codewords with their failures (section 5.6), is 7.110 GB/s on the
  design and with the ECO (`test=long_run`). A failure at
  MAX_ITERATIONS 8 among two-iteration codewords no longer stalls
  ingress (171 cycles before), 400 workload codewords with one failure
  run at 7.111 GB/s (7.067 before), 700 workload codewords at a hard-bit
  error rate of 0.0016 with three failures at 7.111 GB/s (7.095 before),
  and one failure in twelve among W0 = 0 codewords at 7.111 GB/s (5.918
  before).
- Failures that come close together can still stall ingress for a
  while, and `in_ready` then holds the beats back (section 5.5): two
  adjacent failures at the reset MAX_ITERATIONS 6 among two-iteration
  codewords stall it 50 cycles (`test=two_failures`, 7.073 GB/s over its
  64 codewords), and the 18 failures of `test=long_run` 50 cycles in
  4,000 codewords (64 with the ECO).
- The unit benches, the memory activity check and the four-state run
  pass, and CI's sign-off runs of both levels (lock, design, bench,
  coverage, mutants) pass on the new RTL (Centaurus-BFD runs, section
  23).

## Release 1.2, layout

release-5's layouts of release 1.2 (make signoff at 10a05ce, and for the
ECO at 1fc917f, in one build folder; excerpts in
`runs/excerpts/release-5.txt`; Centaurus-BFD runs, section 25):
engine-final-13 passes the engine's release sign-off
(SIGNOFF PASS, setup +8.8 ps, hold +3.4 ps, 58.34 mW) and top-final-15 the
top's (SIGNOFF PASS, setup +13.5 ps, hold +5.3 ps, 238.6 mW, IR drop
0.96%). Flat timing through both netlists passes (setup +8.8 ps, hold
+5.5 ps at SS and +3.4 ps at FF), as do boundary skew, port latency,
floorplan totals, idle power and scan shift. The engine's timing views
are written without the output load of its constraints, and the top's
constraints derate their early delays by 0.90, since a view's single arc
comes from the late analysis (Centaurus-BFD Design Review, row 59).

release-6 laid both levels and the ECO out again from an empty build
folder (`make eco-signoff` at bb5167b, then `make signoff` at 91225e4;
excerpts in `runs/excerpts/release-6.txt`; Centaurus-BFD runs, section
26). engine-final-14 and top-final-16 repeat engine-final-13 and
top-final-15: the same sign-off figures and layout pictures. The ECO
engine, engine-zero-change-final-6, passes its release sign-off (SIGNOFF
PASS, 29 checks: setup +8.5 ps, hold +3.4 ps, 57.29 mW, worst slew at SS
0.296 ns against 0.32 ns), as does engine-final-14 (28 checks), and the
own checks and the ECO's checks all pass. The ECO's place step
(`flow/bfd_engine/eco_zero_change.tcl`) swaps each frozen cell that
drives an input of the ECO from more than 25 um to its SLVT twin, which
keeps footprint, pins and wires, unless hold through its output would
fall under the ECO's margin of 5 ps (design review row 60); on release-6
it swapped `u_decoder.sequencer.iteration[1]_reg`, whose net had read
0.323 ns of slew at SS at `spare_commit_gate_16/A1` on release-5, and
`u_decoder.second_operation[0]` to `[2]_reg`. Both top sign-offs
of release-6 pass too (top-final-16: setup +13.5 ps, hold +5.3 ps;
the ECO top, top-zero-change-7: setup +11.8 ps, hold +5.5 ps), and
`make signoff` ended with every verdict PASS after 9,924 s. The
hand-off views of release 1.2 have not been written.

On the new RTL the engine's six sign-off mutant survivors (9, 13, 20, 92,
94 and 98), which the sign-off bench cannot reach, are each caught by the
unit benches, among them the new one of the egress pipeline, or by the
memory activity check (Centaurus-BFD engine mutant survivors). The top's
three survivors (4, 17 and 109), which no port test of the block
reaches, are caught by the unit benches of the slot manager, the
engine's ring node and the ring master (Top mutant survivors and the
ring timing values). The worst paths of both levels are in the
Centaurus-BFD worst signed-off paths record, from release-3's databases.

The engine outline is 112.32 um by 172.8 um (19,409 um2, 50% utilization
at synthesis), and the die is 271.296 um by 371.52 um (100,792 um2).

The zero-change undo ECO is an RTL patch in `eco/` that make applies to a
copy (Centaurus-BFD zero-change undo RTL), laid out on the final engine
(Centaurus-BFD zero-change undo layout) and taken by the top in all four
placements (Centaurus-BFD zero-change undo at the top); `make
handoff-eco` writes its hand-off views (Centaurus-BFD Integration Notes,
section 2). With the frozen reset defaults the rule fails codewords that
hold their slots for six iterations, and the workload runs at 6.987 GB/s
on the new RTL (6.938 on release 1.1's).
A reset value of 4 for MAX_ITERATIONS gives 7.111 GB/s on the bench's
workload at a failure rate of 3.66% in the model (3.61% at 6, 0.48% for
the frozen design). At the top it is one AND gate before the register of
MAX_ITERATIONS bit 1, placed in free space on the frozen top's final
database with its nets routed again
(`flow/bfd_top/eco_reset_default.tcl`).

Open in release 1.2: the hand-off of release 1.2 (`make handoff` and
`make handoff-eco` were not run on release-5's databases); the worst path
record still holds release-3's paths; `runs/signoff.csv` keeps the top's
figures of top-final-14, which top-final-15's record check accepted
within its tolerance; the engine's worst register clock slew, 59.7 ps at
TT, is 0.3 ps under the limit of 60 ps; the ECO's bench no longer reaches
the saturating branch of the Flipped bits count (coverage passes); no
single uninterrupted `make signoff` from a fresh clone has been run at
the final commit; and every timing, power and IR figure rests on the
kit's typical-only SRAM models, so they are estimates.

## Targets and results

The table holds each target of the requirements against its figure, with
the check that gave it. Every row comes from release 1.2's RTL (03aa10d or
later); rows that name release-5 come from its layouts (Centaurus-BFD
runs, section 25). Runs are recorded in `runs/README.rst`. Every SRAM timing figure
rests on the kit's typical-only models, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, workload case | 7.1 GB/s | 7.111 GB/s (ECO 7.111 GB/s at the MAX_ITERATIONS reset value 4) | bench test=workload (CI sign-off runs on 03aa10d) |
| Sustained rate behind failures | 7.1 GB/s over a run of 4,000 workload codewords, failures included, from codeword 16 | 7.110 GB/s with 50 stall cycles (ECO 7.110 GB/s, 64 stall cycles) | make rate-check, test=long_run (RTL of 03aa10d) |
| Mean iterations of the workload | at least 2.0 | 2.28 (ECO 2.30) | bench test=workload |
| Engine cycles per codeword | at most 576 | 516.4 (ECO 518.9) | bench test=workload |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | top +13.5 ps, engine +8.8 ps; flat through both netlists +8.8 ps (estimates) | release-5 sign-off of both levels, make flat-timing |
| Hold at FF, 8 ps | met | top +5.3 ps, engine +3.4 ps; flat through both netlists +3.4 ps at FF and +5.5 ps at SS (estimates) | release-5 sign-off of both levels, make flat-timing |
| Core clock and hold with the ECO | as above | engine setup +8.5 ps, hold +3.4 ps; top setup +11.8 ps, hold +5.5 ps; both SIGNOFF PASS (release-6); flat through both netlists +8.5 ps at SS, hold +3.4 ps at FF and +4.6 ps at SS (release-5) (estimates) | release-6 ECO sign-offs, make eco-checks |
| Port register skew at SS (sign-off) | 50 ps | top 27.8 ps, engine 28.6 ps | release-5 sign-off of both levels |
| Ring clock, scan shift | 125 MHz, 100 MHz | met in both modes at both levels | release-5 sign-off of both levels |
| Flips visible to the read | two cycles later | two cycles (pipeline, bench matches the model) | bench, all runs |
| Commit or undo after the read | within six cycles | four cycles | bench, all runs |
| Top port to any engine and back | five cycles each way | 1 to 5 register stages on every port and engine | make port-latency (release-5) |
| Boundary skew (specification, section 13) | 30 ps | clk -8.8 to +9.0 ps, ring_clk -25.1 to +13.4 ps, over both corners, between the engines' registers and the top's registers at their pins | make boundary (release-5) |
| Engine utilization and aspect | 50%, near 1.5:1 | 54.6%, 1.53 | make floorplan-totals (release-5) |
| Channel between engines | at most 10 um | 8.64 um | make floorplan-totals (release-5) |
| SLVT share | at most 25% of cells | 2.3% over all levels (4,265 of 182,132 cells) | make floorplan-totals (release-5) |
| Standard-cell idle power | at most 15% of full load | 3.88% (2.57 against 66.39 mW at TT, extracted parasitics) | make idle-power (release-5) |
| Static IR drop | engine 1.8%, top 1.2% | engine 0.56% (VDD, 3.92 mV); top 0.96% (VDD, 6.75 mV, with the engines' power at their pins) | release-5 sign-off of both levels |
| Engine cells | 72,000 (48,000 planned) | 37,180 synthesized (34,515 for release 1.1) | release-5 engine sign-off of engine-final-13 |
| Top cells | 33,000 (22,000 planned) | 12,084 synthesized (11,821 for release 1.1) | release-5 top sign-off of top-final-15 |
| Scan chains | every chain shifts | 80 top chains with the engines (21,423 flops) | make scan-shift (release-5) |
| Reset | no unknown control output | pass | make four-state |
| Mutants | at least 85% of all, 70% of control logic | engine 27 of 30 and 17 of 20, its six survivors caught by make unit and make memory-activity; top 28 of 30 and 19 of 20, its three survivors caught by make unit | sign-off mutant runs on 4fa675f; the mutants check passed again in the release-5 sign-offs of both levels |
| Coverage | 90% of lines and branches | top 99.5% and 99.6%, engine 99.2% and 99.2% | release-5 sign-off of both levels |
| CI | about 20 minutes | 1,363 s on a clean clone of 91225e4 beside the top's layout run; 1,692 s on a clean clone of b1c3aa3 beside the engine's layout run; 1,175 s on a clean clone of 3ca7922 and 1,545 s on one of 81eff0c, each beside layout and sign-off runs; 924 s on a clean clone of d84a651 (release 1.1) with no other run on the machine | .ci/run |

## Building

The required tools are the installed `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with the packages in `model/requirements.txt`. The layout
pictures (`make pictures`) come from `scripts/layout_picture.py` in
KLayout, with the cells, macros and wires of each unit listed by
`scripts/layout_boxes.py` in OpenROAD.

| Command | Result |
|---|---|
| `make` (`make signoff`) | both levels to GDS, the engine's views, the layout pictures, the full `signoff run` of each level and the project's own checks; hours, outside CI |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, and beside it the model self-test, the four-state reset run, the unit benches with their fault run, the memory activity check (its fault run, two builds of the bench, stays outside CI), the engine flow to global placement with its constraint checks, the floorplan and scan check on the placed engine and on the top's settings and netlist, the SLVT count, the fault input of each of these checks, and `signoff run --early` on the placed engine and on the top's synthesized netlist |
| `make model` | base matrix package and bench vectors, from `model/generate.py` |
| `make engine-place`, `make top-place` | placed databases under `build/` |
| `make engine-cts`, `engine-groute`, `engine-route`, `engine-eco`, `engine-fix`, `engine-final` | the engine's clock tree, global and detailed route, timing ECO on the routed database, its last slew fixes and hold pads in two passes, fill and GDS |
| `make engine-abstract` | LEF, Liberty per corner (one session each), netlist, SPEF, SDC and clock latency of the final engine, read by the top's layout, its ECO, sign-off and the boundary checks |
| `make engine-layout-views` | with `ENGINE_LAYOUT_SOURCE=groute`, the same views from the globally routed engine, so that the top can be laid out beside the engine's detailed route; `ENGINE_LAYOUT_SOURCE=trial` writes them from the placed engine with a trial tree, as CI does |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-fix`, `top-final` | the same stages for the top, its tree balanced to the engines and balanced again on the routed ECO, with its last hold pads and clock repeaters and its M8 grid change on the routed database before fill |
| `make eco-place`, `eco-route`, `eco-final`, `eco-abstract`, `eco-signoff` | the zero-change undo ECO on the final engine (spare cells and new cells at the commit registers, the touched nets routed again), its fill, GDS and views, and its sign-off, run in the patched copy |
| `make scan-shift`, `four-state`, `flat-timing`, `idle-power`, `boundary`, `port-latency`, `floorplan-totals` | the project's own checks, each with a `-fault` target that must fail on a damaged input |
| `make eco-tree`, `eco-bench`, `eco-synth` | the zero-change undo ECO: a copy under `build/eco/tree` with `eco/zero_change_undo.patch` applied, every bench run of the patched design with the workload figures (and the frozen design on the zero-change run, which must pass on the frozen cases and fail on the ECO's), and the patched engine's synthesis as the ECO's equivalence reference |
| `make eco-top-place`, `eco-top-route`, `eco-top`, `eco-top-synth`, `eco-top-signoff` | the ECO at the top: one gate before the register of MAX_ITERATIONS bit 1 on the frozen top's final database, its nets routed again and the sites filled, the GDS with the changed engine's layout merged, the patched top's synthesis as equivalence reference, and the top's ECO sign-off (`signoff/bfd_top_eco.toml`) in the patched copy |
| `make eco-checks` | flat timing, boundary skew, port latency, floorplan totals, idle power, scan shift, the four-state run, the memory activity check and the rate check on the ECO's final engine in the ECO's top (the RTL and bench runs on the patched copy), each into `build/eco/checks/`, with one verdict line per check in `build/eco_checks.log`. The ECO's database and views are read and never made. |
| `make unit`, `make memory-activity` | the project's own checks for the sign-off mutant survivors of both levels: unit benches of the engine counters, the column table, the ring node, the slot manager, the egress pipeline and the ring master (with a delay model of a ring reset at a write's decision edge), and the bench's runs with a watcher on the engine memories; each `-fault` target runs its check on copies of the RTL with those mutants applied and must fail |
| `make rate-check` | the bench's rate runs: `test=long_run` (4,000 workload codewords that the model writes into the build folder, at least 7.1 GB/s), `test=long_workload` (at least 7.1 GB/s), `test=slow_failure`, `test=low_error_workload` and `test=failure_every_twelve` (no ingress stall), with two control runs, and `test=two_failures`, whose rate and stalls are reported |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF in func mode of each level's final database with extracted parasitics, and the worst of each group, in `build/worst_paths/` |
| `make handoff` | GDS, LEF, Liberty per corner (one session each), netlist, SPEF and SDC of both levels in `build/handoff/frozen/` with a checked manifest; `make handoff-eco` (`HANDOFF_VARIANT=eco`) the same from the ECO's databases into `build/handoff/eco/`; `handoff-fault` must fail on a missing database and an empty view |

Each stage reruns when the content of its inputs changes, so a new engine
run starts the top again from its floorplan. Thread counts are fixed
(fourteen for the engine's stages and ECO rounds, ten for the top's
stages, eight for the top's ECO round, four for the zero-change undo
ECO's layout and for every sign-off run), so that a run repeats exactly:
release-3 rebuilt engine-final-10 and engine-zero-change-final-3 with
equal sign-off figures and byte-equal layout pictures. In release-3 the
engine's stages took about two hours from an empty build folder, and
`make signoff` from the top's fix stage to the end took 5,665 s, on a
machine with only CI beside the first half hour (Centaurus-BFD runs,
section 22.3).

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
| `eco/` | the zero-change undo ECO's patch of the RTL, bench, designs and cases, and `refresh_patch.sh`, which writes it |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, records, report excerpts and layout pictures |
