# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves. It takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Layout of run R33](doc/layout.png)

## State of the design

Release 1.3 is commit d37c0d1, and it is **not signed off**. Its release run
R34 ran `make signoff LAYOUT_RUN=R34` in a fresh clone with an empty `build/`
and `HOME`, built the same DEF as R33 byte for byte, and ended SIGNOFF OPEN
with 29 checks passing, the lock and the record (19 of 19 figures within 2% of
R33's) among them. The one open item is the routing top layer, a `tool:` row,
which fails under `signoff run --release` (SIGNOFF FAIL, the same 29 passing).
Every own check passed, and the bus report holds all eleven buses within their
plan, since release 1.3 brought the pixel data word within it. The figures
below come from R33, the layout of commit 354668d in the working checkout
whose sign-off with `--record` wrote `runs/signoff.csv`, and from the checks
of R34 on the same layout. Later commits change
documents only, besides adding the locked limits of a later functional ECO
and that ECO itself, the valve lead and lag of release 1.5, as patches in
`eco/` that leave `rtl/` as it is.
The check lines are in `runs/reports/` (`r33_signoff.txt`, `r34_signoff.txt`,
`r34_release.txt`), and `runs/releases.rst` records every release so far.

## Targets and results

| Target (specification) | Limit | Release 1.3 (R33 and R34) |
|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), extracted, 5% OCV | 6.998 ns | setup slack +0.295 ns, hold slack +0.136 ns over both modes and all three corners |
| Pixel link, ring, valve divider and scan clocks | 10, 40, 27.992 and 40 ns | met in func and shift, shift setup slack +2.050 ns |
| Clock trees against `doc/clock_plan.csv` (`make clock-trees`) | plan | pass in func and shift at both corners: `clk_core` registers within 0.302 ns (slow) and 0.126 ns (fast), insertion at most 2.763 ns, SRAMs 0.80 ns ahead, `valve_div` within 0.01 ns of `clk_core`, every `scan_clk` group within 0.363 ns |
| Pixel inputs at the pins | valid 0.5 to 4.5 ns after `pix_clk` | constrained as given, `sdc` passes |
| Ring inputs and outputs | 2 to 16 ns, 12 ns | constrained as given, `sdc` passes |
| Valve lanes against `valve_clk` at the pins, 10 pF | within 3 ns | met, port registers within 0.011 ns of their mean |
| Port registers near their clock's mean arrival | 0.5 ns (pixel), 1.2 ns (ring) | pixel 0.036 ns, ring 0.068 ns at the slow corner |
| Line throughput, worst 256-run line | 519 busy cycles | 518, bench run workload |
| Close to last window written, 16-column object | 43 cycles | 41, bench run latency |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5, bench run latency |
| Cells | about 31,000 (requirement's estimate before synthesis) | plan corrected to 52,000 by unit (`doc/spec.rst`, Planned size); 50,910 without buffers and ties, 53,337 with them; `size` passes against the locked 62,000 |
| SRAMs | 11 | 11 |
| Utilization on the L at RTL freeze | 47% | 47.1% at global placement (floorplan check, 47% +-0.5) |
| Die area | at most 8,650,000 um2 (locked goal) | 2,933.76 x 2,933.28 um, 8,605,540 um2 |
| Global-route overflow before detailed routing | none | 0 tracks (floorplan check, `route_overflow`) |
| Lower-right third of the core empty, supplies to its edge | no cell, wire or grid | empty, floorplan check passes on the routed DEF |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5 (floorplan check on the routed DEF); the sign-off's `routing` counts the 33 bond pads on TopMetal2, a `tool:` row |
| Static IR drop per rail, fed at the pads | 3% | 0.71% on each rail |
| DC electromigration of the grid | technology LEF | worst 0.380 of 1.0 mA/um on Metal1 (`make em`); rails inside pad cells and SRAMs not judged |
| DRC with density, and LVS | clean, no waiver | DRC clean, LVS clean, 0 router markers |
| Scan, four chains through every flop | pass | four chains of 3,149 to 3,150 flops (12,599 in all, 7 lockup latches), four patterns with 0 mismatches (`make scan-shift`) |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist (`make xcheck`) |
| Long buses against the bus plan | plan | all 11 within their planned length, pixel data word 726.0 um against 796 (`runs/bus_report.rst`) |
| Coverage | 90% of lines and branches | 99.3% of lines, 97.5% of branches |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 18 of 20 in control logic (90%) |
| Gate-level bench, equivalence, RTL match, crossings | pass | all pass, and structure too; the gate-level bench runs from four starts on both netlists |
| Workload power | | 57.4 mW at typical, 17.5 mW of it in the clock (R27: 56.7 and 16.8) |

## Open items

The one row of `signoff/pending` is `apurimac:routing:top_layer`, a `tool:`
row. The sign-off's routing check counts the 33 bond pads on TopMetal2 as
wires above Metal5, and no setting of signoff 1.6d exempts a pad ring's
terminals (tried again on the layouts of R10, R14 to R19, R27, R28, R33 and
R34). The floorplan check's item `routing_layers` on the routed DEF stands in
for the signal-layer limit (no signal wire above Metal5).

## Weaknesses left as they are

- Against R27 the layout uses 0.7 mW more on the workload (0.7 of it in the
  clock), 3% more wire and 440 more hold delay cells. The clock trees, built
  anew, stay within their plan; the cause of the clock's share was not traced.
- The router estimates the centre of CL at 106% of what detailed routing can
  fill, over 0.2% of the die. Detailed routing clears it, but that crowding
  limited the choice of the global-route reserve.
- The run token stream's longest bit runs 3,364.8 um against its loose bound
  of 2,282 um (the report judges its mean, 414.6 um), and the run extractor
  stands east of its planned region.
- The index value has the pixel data word's shape (8 bits to 255 entries)
  but keeps the repair's trees, at 937.2 um against its loose 1,298 um.
- In R27, 1,868 of the 3,368 hold delay cells served scan data inputs alone
  (not counted on R33), for shift hold with the flow's 0.1 ns hold margin.
- The SRAM lead of 0.7 ns costs repeaters on the paths into the SRAMs (R27
  held 1,479 more than R25, where the SRAMs were balanced).
- The clock-tree check measures on the hand-off views' parasitics (the open
  extractor at nominal, scaled for the corners), not on the sign-off's. Its
  failing case is the layout of R19 (`runs/reports/r19_clock_trees.txt`),
  and `tests/` holds none smaller.
- `duplicates` reports two walks up the clock tree in `flow/clock_balance.tcl`
  (13 lines alike) and the search for each pad's port registers in
  `flow/place.tcl` and `flow/eco.tcl` (8 lines), left as the release layout
  was built with them.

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
collide probes, the flow through global placement, the equivalence of the
placed netlist with the RTL, the early sign-off and the floorplan check. A
clean clone of commit d37c0d1 inside the project's parent folder, with an
empty `HOME`, passed 6 of 6 steps in about 13 minutes after the package
install (676 s in the sign-off's checks, on cores shared with R34).

| Command | Result |
|---|---|
| `make synth`, `make synth-units` | synthesized netlist in `build/synth/`, and each unit synthesized alone with cells, flops, gates and area by unit |
| `make finish` | routed layout after both ECO stages, with DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (`doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R34` | the whole sign-off, then every own check below, each run even when another fails |
| `make em` | current density of the power grid against the technology LEF |
| `make scan-shift`, `make xcheck` | patterns shifted through the four scan chains of the routed netlist, and the four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R34` | routed long buses against the bus plan, naming the run and commit |
| `make clock-trees` | insertion and skew at every register, latch and SRAM clock pin, in func and shift at the slow and fast corners, against `doc/clock_plan.csv` |
| `make pad-list LAYOUT_RUN=R34` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
| `make check-floorplan` | utilization, notch and its supplies, pads, macros, clock gates and scan chains of the placed design; with `ROUTE_CHECK=1 ROUTED_DEF=build/pnr/6_final.def`, as `make signoff` runs it, also the notch wires, signal layers and global-route overflow of the routed layout |
| `make bench`, `make bench-misses` | every bench run in the simulator, and the runs that hold a listed miss (none is listed now, and it says so) |
| `make collide-probes` | the collide run with probes inside the core that confirm each collision fell in one cycle |
| `make trace` | every output change of each bench run, to compare two trees with `diff -r` |
| `bash tests/units/run.sh` | unit testbenches |
| `make eco-src`, `make eco-bench`, `make eco-trace`, `make eco-mutants` | the valve lead and lag ECO of release 1.5 applied from `eco/` to a copy, its bench and probes, its output traces against release 1.4, and its mutants |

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
