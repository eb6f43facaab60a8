# toadfish-crd: Chase re-decoder

`crd_top` is the Chase re-decoder on the residual-frame path of an 800G coherent
DSP's LDPC decoder. It takes the frames that the main decoder gives up on (a
quasi-cyclic code of 1,280 bits, circulant 64, four layers), ranks their bits,
picks the three least reliable, and continues the layered min-sum decode in
eight engine partitions (`crd_engine`, one per test pattern) for at most four
iterations. The first engine to reach a zero syndrome wins, and its hard
decisions return to the frame merger. It runs at 1.0625 GHz in ASAP7, with 80
register-file macros, an AHB-Lite port for configuration and counters, and a
TAP for memory BIST and scan setup.

![crd_top routed: west hub, spine and two rows of four engines](doc/images/crd_top_eco15.png)

The picture is the routed top with its fillers and the eight engine abstracts (run
`top-eco-15` in `runs/`), drawn by `scripts/layout_picture.py` from its DEF: the
50.76 um hub on the west, the spine and two rows of four engines.

## Status

This release has the specification, the reference model, the full RTL, the
self-checking testbench, constraints for the three modes at both levels, and a
Tcl flow that takes both levels from synthesis through scan, clock trees,
routing, an ECO stage and GDS, with the project's own checks beside the sign-off
command. It is **not signed off**.

The engine of record is `engine-eco-10` (the layout of `engine-route-9` after its ECO
stage): **SIGNOFF PASS crd_engine**, 28 checks passed, among them equivalence, gate-level
runs, DRC, LVS, routing, crossings, clocks, electrical, power, static drop, mutants and
coverage, with timing met at every mode and corner (setup +0.127 ps at the slow corner,
hold +3.9 ps at the fast corner, extracted; the setup margin is a fraction of a
picosecond). Its ECO stage moves the register-file clock buffers onto a VSS and VDD
strap pair and buffers flop clock pins that read over 57 ps at the typical corner.
This release rebuilt the engine from the committed flow in an empty build folder
(`engine-route-12`). Every stage repeated the counts of `engine-route-9` and
`engine-eco-10`, and `signoff run` gives **SIGNOFF PASS crd_engine** again, 28 checks,
with the same figures (setup +0.127 ps, hold +3.9 ps, power 48.0 mW, static drop 0.282%).

The top of the current RTL, whose link stops a cycle ahead of a BIST request
(`bench-top-2`), is laid out in `top-route-13` (built from its placement with the
engine of `engine-eco-10` inside, routed with 0 violations, through its ECO rounds and
GDS), taken through the ECO stage's hold cell rounds in `top-eco-14`, and through the
stage's last step in `top-eco-15`: threshold-voltage swaps of 12 cells on 6 result
registers, which keep every cell's size and every wire, and the clock trunk's M4 segments
drawn at M4's own width, whose wide rule had let the router lay other wires too close and
bought no resistance in the extraction. The top's `signoff run` on `top-eco-15` is
**SIGNOFF OPEN crd_top**, with 27 checks passed: timing is met in every mode and corner
(hold +3.5 ps, the worst register setup +1.25 ps in the stage's own sign-off-style timing;
sign-off's setup figure of 0 is a lockup latch that borrows), the router check finds no
marker, and what stays open are two
'tool:' rows: `ir` (each engine's current joined at one node) and `drc` (M4.W.3 markers
on the engine's via arrays over its register files, which the top's drc does not draw as
pins when they sit inside a block). `make engine-in-top` stands in for the second: the
engine inside the top's GDS is the signed-off engine GDS cell for cell, and passes.
The project's flat timing meets setup and hold in every mode at both corners, and `make
flat-timing` passes. `make port-clock-top` fails (link register skew and the spines'
offsets from their engines), as does `make scan-branches` (below). Scan view, flush, the
TAP sequences and the memory BIST from the TAP pass on this top's netlists.

The scan chains do not meet the requirement of a lockup latch wherever a chain crosses
clock branches: the engine's chains are reordered by clock arrival after the tree, and
the top's segments are latched only where the clock root changes. `make scan-branches`
counts 4,102 leaf-net changes without a latch in the engine's chains and 3,496 in the
top's segments of the routed top (`engine-route-12`, `top-eco-15`), and fails.

**RTL freeze** was declared at an earlier release and stands, with the one change above.
The die is 561.384 um wide and 270.54 um
high (0.1519 mm2), with two rows of four 120.96 x 120.96 um engines, a
50.76 um west hub, a 26.46 um spine and 8.208 um channels. Each engine's
standard cells fill 52.3% of its area outside the macros at the start of
placement (`scripts/check_targets.tcl`), and the top's own cells fill 17.3% of
the area outside the engines at global placement. Later RTL changes need a
reason from a report, a review or a failing test.

What is open is listed in `signoff/pending` with its figure and cause. Each figure
below names the run record in `runs/` that made it. The figures of `top-eco-11` and
earlier top runs are of the RTL before the BIST start change.

| target | limit | measured | run |
|---|---|---|---|
| frame interval at the iteration cap | 448 cycles | 428 | `bench-top-1` |
| result latency from the last snapshot beat | 512 cycles | 464 (470 by stage count) | `bench-top-1` |
| memory BIST from the TAP | 50,000 cycles | 5,206 mid-traffic (RTL bench); 7,162 from the hand-off sequence on the final netlists | `bench-top-1`, `top-eco-15` |
| bench runs passing (crd_top, crd_engine) | all | 12 of 12 at both levels, the `bist` run with the BIST start sweep | `bench-top-2` |
| mutants caught, all / control (crd_top) | 85% / 70% | 93.3% / 100% | `bench-top-2` |
| mutants caught, all / control (crd_engine) | 85% / 70% | 93.3% / 90% | `bench-top-2` |
| coverage of lines / branches (crd_top) | 90% / 90% | 99.2% / 98.9% | `bench-top-2` |
| four-state check, control outputs after reset | none unknown | none unknown | `xcheck-1` |
| engine cells | about 22,000 (limit 44,000 x 1.5) | 35,800 logic cells before the tree; 3,904 and 776 hold buffers after the tree and the global route | `engine-place-1`, `engine-route-4` |
| top cells, own logic | about 15,000 (limit 30,000 x 1.5) | 22,966 after synthesis | `top-route-13` |
| engine flops | 7,000 | 6,856 | `engine-place-2` |
| top flops | 6,000 | 6,071 after synthesis | `top-route-13` |
| scan chains | 64, at most 1,000 flops, within 10% | 64 of 950 to 951 flops, 67 latches, each ending on a core flop; flush of 79,993 bits passed on the final netlists | `top-route-7`, `top-eco-15` |
| engine routing | no overflow, no violations | 0 overflowed edges at global route; 0 violations after the ECO reroutes; sign-off routing, DRC and LVS pass | `engine-route-9`, `engine-eco-10` |
| engine utilization outside the macros | 54% at start | 52.3% at the floorplan | `power-estimate-1` |
| power at the workload, estimate at placement | (for the grid) | 463 mW at TT, 3.2 W/mm2 | `power-estimate-1` |
| static IR, top share / engine share | 2.0% / 0.4% | register files at 2 mW: top 1.22% VDD and 0.66% VSS over the engines with their current spread (own check, on the top of `top-eco-8`; sign-off's check joins each engine at one node and read 5.85% with the engines at 85.1 mW); engine 0.873% VDD, 0.901% VSS on `engine-eco-7`, 0.282% VDD, 0.535% VSS on `engine-route-9` with the new grid, and 0.282% VDD, 0.226% VSS (sign-off's ir, passed) on `engine-eco-10` | `engine-ir-9`, `engine-route-9`, `engine-eco-10` |
| lockup latch wherever a chain crosses clock branches | none missing | 4,102 leaf-net changes without a latch in the engine's chains, 3,496 in the top's segments (routed top) | `engine-route-12`, `top-eco-15` |
| top port register skew | 30 ps from the mean (sign-off's bar 47 ps) | core_clk 38.2 ps at the slow corner, 12.7 ps typical, 32.7 ps fast, 0 of 648 over (sign-off); the project's `port-clock-top` reads link register skew 27.9 ps against its 20 ps and spine columns up to 63.6 ps from their engines against 30 ps | `top-eco-15` |
| engine timing, sign-off, extracted | 0 | setup +0.127 ps, hold +3.9 ps, every mode and corner; SIGNOFF PASS | `engine-eco-10` |
| top routing | no overflow, no violations | 0 overflowed edges after each global route of the stage; 0 violations after every ECO reroute; sign-off's router check passes with no marker, the trunk's M4 drawn at M4's width; LVS passes; DRC 1,583 M4.W.3 markers on the engine's via arrays over its register files (a 'tool:' row; `make engine-in-top` passes) | `top-route-13`, `top-eco-15` |
| top timing, sign-off, extracted | 0 | met in every mode and corner: hold +3.5 ps (+4.9 ps slow, +5.8 ps typical and +5.1 ps fast in func and bist; +3.5 ps fast in shift); setup 0 at lockup latches that borrow, the worst register input +1.25 ps at the slow corner in the stage's own sign-off-style timing | `top-eco-15` |
| top flat timing, routed both levels | 0 ps | met in every mode at both corners: hold +3 ps slow and +4 ps fast in func and bist, +4 ps and +8 ps in shift; setup 0 at the borrowing lockup latches, +731 ps in shift; `make flat-timing` passes | `top-eco-15` |

Open items are listed in `signoff/pending` with their figures and causes, and
the run records in `runs/` say what was run and what was not.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
| `model/` | bit-exact reference model, main-decoder model and case generator, shift-table search, tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, engine unit bench, unit benches, register-file simulation models |
| `tests/cases/` | snapshots and expected results, generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | Tcl flow: `lib/` shared stages, `crd_engine/` and `crd_top/` block files |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and utilities |
| `runs/` | runs table and records |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. It also uses OpenROAD and OpenSTA,
Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (its cell layouts, views and KLayout
technology are read where they lie).

Two of the command's checks cannot serve this design at the top, and each stays open
as a 'tool:' row in `signoff/pending`, with the project's own check standing in:
`ir` joins each engine's current at one node (`make ir-top` spreads it over the
engine's supply pins), and `drc` does not draw the register files inside the engine as
their pins, so the engine's via arrays over their supply bars read as M4.W.3 markers
(`make engine-in-top` shows that the engine in the top's GDS is the signed-off engine
GDS cell for cell; `make engine-in-top-selftest` fails it on eight bad inputs).

## Use

The test command is `make -j4 ci` (called by `.ci/run`). It runs the model's
tests, `signoff run --only lock,design,bench`, coverage and the mutation check at
both levels, the engine flow through placement with its checks, the floorplan
check and the flat timing verdict with their self-tests, and `signoff run --early`
at both levels.

| command | does |
|---|---|
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 -m pytest model` | model tests (no 4-cycles, ranking, flips, message limit, regeneration) |
| `scripts/engine_bench.sh` | engine unit bench: every pattern of every case set against the model |
| `make timing-engine` | engine synthesis through detailed placement and placed timing |
| `make place-top` | top synthesis and placement with the engine abstracts |
| `make -j4 ci` | the CI set above |
| `make signoff` | both levels to GDS, `signoff run` at each, then the own checks (hours) |
| `make xcheck` | four-state Icarus simulation of crd_top after reset |
| `make flat-timing` | flat timing of both routed levels, every mode at the slow and fast corners; fails on any setup or hold miss |
| `make flat-timing-selftest` | the flat timing verdict against a met folder and four bad ones |
| `make scan-branches` | clock-tree branches crossed by each chain at both levels; fails on a crossing without a lockup latch |
| `make scan-view scan-flush handoff-tap` | scan hand-off view, flush of every chain on the netlist, TAP sequences |
| `make power-estimate check-targets` | power at placement, and the targets that sign-off does not measure |
| `make port-clock-top` | clock arrival and skew at the top's link port registers |
| `make engine-in-top` | the engine inside the top's GDS against the engine's own GDS, cell for cell |
| `make engine-in-top-selftest` | the same check against eight bad inputs |

The mutation check's Yosys proof of the top took 32.8 GB in one CI run; run nothing
large beside `make ci` on a 48 GB machine.

`build/` holds every result; nothing in it is committed. `NUM_THREADS` (default
4) pins the thread count of each tool.
