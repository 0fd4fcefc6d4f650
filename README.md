# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves. It takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Layout of run R57](doc/layout.png)

## State of the design

Release 1.4 is commit c67375c, and it is **not signed off**. It recovers the
power and area that release 1.3 spent on hold delay cells, clock buffers,
repeaters and ties (`runs/recovery.rst`). Its release run R57 ran
`make signoff LAYOUT_RUN=R57` in a fresh clone with an empty `build/` and
`HOME` and built the same DEF as R56 byte for byte. The sign-off ended
SIGNOFF OPEN with 29 checks passing, the lock and the record (19 of 19
figures within 2% of R56's) among them, and only the routing top layer
open, a `tool:` row; `signoff run --release` on the same build fails on that
row alone (SIGNOFF FAIL, the same 29 passing). Two of the project's
own checks fail and stand in `signoff/pending` with their figures and three
attempts each: the bus report on the stats word, and the clock plan's skew
at the slow corner. The figures below come from R56, the layout of commit
b21f6d5 in the working checkout, whose sign-off with `--record` wrote
`runs/signoff.csv`, and from the checks of R57 on the same layout. The check
lines are in `runs/reports/` (`r56_signoff.txt`, `r56_clock_trees.txt`,
`r57_signoff.txt`, `r57_release.txt`), and `runs/releases.rst` records every
release so far. Later commits add the valve lead and lag of release 1.5, a
functional ECO, as patches in `eco/` that leave `rtl/` and the flow as they
are; its physical ECO and sign-off are not built yet (`eco/README.rst`).

## Targets and results

| Target (specification) | Limit | Release 1.4 (R56 and R57) |
|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), extracted, 5% OCV | 6.998 ns | setup slack +0.282 ns, hold slack +0.070 ns over both modes and all three corners |
| Pixel link, ring, valve divider and scan clocks | 10, 40, 27.992 and 40 ns | met in func and shift, shift setup slack +2.000 ns |
| Workload power at typical (goal) | at most 54.5 mW | 53.65 mW, 14.21 mW of it in the clock (release 1.3: 57.39 and 17.49) |
| Standard-cell area (goal) | at most 1,320,000 um2 | 1,318,100 um2 in 69,708 cells (release 1.3: 1,391,204 in 75,314) |
| Hold delay cells (`scripts/cell_classes.py`) | at most 1,500 | 526 (release 1.3: 3,808) |
| Clock trees against `doc/clock_plan.csv` (`make clock-trees`) | plan | **miss**: `clk_core` registers within 0.488 ns at the slow corner against 0.35, and `scan_clk` over all sinks 0.529 ns against 0.50; every insertion bound, the fast corner, the SRAMs 0.86 ns ahead and `valve_div` within 0.04 ns of `clk_core` pass |
| Pixel inputs at the pins | valid 0.5 to 4.5 ns after `pix_clk` | constrained as given, `sdc` passes |
| Ring inputs and outputs | 2 to 16 ns, 12 ns | constrained as given, `sdc` passes |
| Valve lanes against `valve_clk` at the pins, 10 pF | within 3 ns | met (`clocks` passes) |
| Line throughput, worst 256-run line | 519 busy cycles | 518, bench run workload |
| Close to last window written, 16-column object, from the close's issue | 43 cycles | **miss**: 102, bench run latency, judged by `make bench-misses` (43 for a close with no close ahead) |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5, bench run latency |
| Cells | about 31,000 (requirement's estimate before synthesis) | plan corrected to 52,000 by unit (`doc/spec.rst`, Planned size); 53,337 at synthesis; `size` passes against the locked 62,000 |
| SRAMs | 11 | 11 |
| Utilization on the L at RTL freeze | 47% | 47.1% at global placement (floorplan check, 47% +-0.5) |
| Die area | at most 8,650,000 um2 (locked goal) | 2,933.76 x 2,933.28 um, 8,605,540 um2 |
| Global-route overflow before detailed routing | none | 0 tracks (floorplan check, `route_overflow`) |
| Lower-right third of the core empty, supplies to its edge | no cell, wire or grid | empty, floorplan check passes on the routed DEF |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5 (floorplan check on the routed DEF); the sign-off's `routing` counts the 33 bond pads on TopMetal2, a `tool:` row |
| Static IR drop per rail, fed at the pads | 3% | 0.68% |
| DC electromigration of the grid | technology LEF | all 20 layer and via items pass (`make em`); rails inside pad cells and SRAMs not judged |
| DRC with density, and LVS | clean, no waiver | DRC clean, LVS clean |
| Scan, four chains through every flop | pass | four chains of 3,149 to 3,150 flops (12,599 in all, 7 lockup latches) ordered by the clock tree, four patterns with 0 mismatches (`make scan-shift`) |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist (`make xcheck`) |
| Long buses against the bus plan, longest bit | plan plus 25% | **miss**: the stats word runs 3,082.7 um against 2,209; the other ten pass (`runs/bus_report.rst`) |
| Coverage | 90% of lines and branches | `coverage` passes |
| Mutants | 85% of 30, 70% of 20 | `mutants` passes |
| Gate-level bench, equivalence, RTL match, crossings | pass | all pass |

## Open items

`signoff/pending` holds four rows:

- `apurimac:routing:top_layer`, a `tool:` row. The sign-off's routing check
  counts the 33 bond pads on TopMetal2 as wires above Metal5, and no setting
  of signoff 1.6d exempts a pad ring's terminals (tried again on R55 and
  R56). The floorplan check's item `routing_layers` on the routed DEF stands
  in for the signal-layer limit.
- `bus_report`: the stats word's longest bit, 3,082.7 um against 2,209. Its
  read registers stand below rows T5 and T4 and its users in CO above them,
  and the placer puts the close-record logic west of the spine. Repeaters
  through the spine and regions in CO each missed (`runs/recovery.rst`).
- `clock_trees`: the `clk_core` skew at the slow corner, 0.488 ns against
  0.35. The branch of the gate `g_tick[1]` goes round row T3, which the tree
  builder's estimate does not see.
- `close_latency`: 102 cycles from a close's issue to its last window in the
  latency run against 43. The labeler issues up to two closes that may send
  windows before their read, because it cannot tell their window count and
  1-window objects must close at 2 cycles each, so a 16-column object waits
  for the windows of those ahead.

## Weaknesses left as they are

- The run token stream passes in R56 (2,356.9 um against 2,852), but
  trials of the same flow with other placements gave it 3,275 to 3,510 um.
- The router estimates the centre of CL at 106% of what detailed routing can
  fill, over 0.2% of the die. Detailed routing clears it, but that crowding
  limited the choice of the global-route reserve and of regions in CO.
- The index value has the pixel data word's shape (8 bits to 255 entries)
  but keeps the repair's trees, at 1,048.9 um against its loose 1,298 um.
- The 0.70 mW that R27's clock used less than R33's was not traced cell by
  cell, since R27's instance power was not kept.
- `duplicates` reports two walks up the clock tree in `flow/clock_balance.tcl`
  (13 lines alike), the search for each pad's port registers in
  `flow/place.tcl` and `flow/eco.tcl` (8 lines), and the walk below a net
  through its buffers in `flow/cts.tcl` and `flow/place.tcl` (8 lines by
  shape), left as the release layout was built with them.

## Building and testing

The project needs the `signoff` command, which is its sign-off, the installed
tools for synthesis, the router, the simulator and the equivalence checker
that `tools/README.rst` lists, and the open tools on the machine (OpenROAD,
KLayout, Verilator). Nothing outside this checkout is read besides these and
the IHP SG13G2 kit under `$PDK_ROOT`. Before the first run, make `build/` a
link to a folder of your own under `/var/cache`.

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs the sign-off's lock, design, bench, coverage and mutant checks, the
collide and close probes, the flow through global placement, the equivalence of the
placed netlist with the RTL, the early sign-off and the floorplan check. A
clean clone of commit c67375c inside the project's parent folder, with an
empty `HOME`, passed 6 of 6 steps in 588 s, on cores shared with R57.

| Command | Result |
|---|---|
| `make synth`, `make synth-units` | synthesized netlist in `build/synth/`, and each unit synthesized alone with cells, flops, gates and area by unit |
| `make finish` | routed layout after both ECO stages, with DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (`doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R57` | the whole sign-off, then every own check below, each run even when another fails |
| `make em` | current density of the power grid against the technology LEF |
| `make scan-shift`, `make xcheck` | patterns shifted through the four scan chains of the routed netlist, and the four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R57` | routed long buses against the bus plan, naming the run and commit |
| `make clock-trees` | insertion and skew at every register, latch and SRAM clock pin, in func and shift at the slow and fast corners, against `doc/clock_plan.csv` |
| `make pad-list LAYOUT_RUN=R57` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
| `make check-floorplan` | utilization, notch and its supplies, pads, macros, clock gates and scan chains of the placed design; with `ROUTE_CHECK=1 ROUTED_DEF=build/pnr/6_final.def`, as `make signoff` runs it, also the notch wires, signal layers and global-route overflow of the routed layout |
| `make bench`, `make bench-misses` | every bench run in the simulator, and the runs that hold a listed miss (the latency run against the 43-cycle close to window limit) |
| `make collide-probes` | the collide run with probes inside the core that confirm each collision fell in one cycle |
| `make close-probes` | the latency run's 16-object case with probes inside the core that time each close from the labeler to its last window's write-back and check `CLOSE_LATENCY_MAX` against them |
| `make trace` | every output change of each bench run, to compare two trees with `diff -r` |
| `bash tests/units/run.sh` | unit testbenches |
| `make eco-src`, `make eco-bench`, `make eco-trace`, `make eco-mutants` | the valve lead and lag ECO of release 1.5 applied from `eco/` to a copy, its bench and probes, its output traces against the unpatched RTL, and its mutants |

## Documents

| File | Content |
|---|---|
| `doc/spec.rst` | specification, with floorplan, clocking, budgets, planned size by unit, RTL freeze and the outcome of every overflow |
| `doc/interface.rst` | ports, link formats, registers and the outcome of requests that meet on one register or resource |
| `doc/design_review.rst` | findings on the plan, the label release and the clock gating, and what covers each |
| `doc/bus_plan.rst` | long-bus plan, with its routed report in `runs/bus_report.rst` |
| `doc/pad_list.rst`, `doc/pad_list.csv` | package pins, pads, bond-pad centres and board timing, from `make pad-list` |
| `doc/integration.rst` | supplies, clocks, resets, modes, scan, the reserved notch, hand-off views and known limits, for placing the chip on a board |
| `runs/README.rst` | table of runs and a record of each run that decided something |
| `runs/releases.rst` | the releases, their release runs and what each closed |
| `tools/README.rst` | tool versions and which tool runs each step |
| `eco/README.rst` | the valve lead and lag ECO of release 1.5: its patches, targets and results |
