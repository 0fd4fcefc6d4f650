# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves: it takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Layout of run R33](doc/layout.png)

## State of the design

Release 1.3 is commit d37c0d1. Its release run R34 cloned that commit into a
fresh folder with an empty `build/` and `HOME` and ran
`make signoff LAYOUT_RUN=R34`: synthesis, the layout from floorplan to the
filled GDS, the sign-off command and the project's own checks, and then
`signoff run --release` on the same build. **It is not signed off.** The
sign-off ended SIGNOFF OPEN with 29 checks passing, the lock and the record
of `runs/signoff.csv` (19 of 19 figures within 2% of R33's) among them, and
one open item, the routing top layer, whose row is a `tool:` row. Under the
release bars that open item fails, so the release run ended SIGNOFF FAIL
with the same 29 checks passing (`runs/reports/r34_release.txt`). Every own
check passed: the clock-tree check in both modes at both corners, the scan
shift simulation, the four-state check, the current-density check, the
floorplan check on the routed layout and the bus report, now with all
eleven buses within their plan. R34 built the same DEF as R33, byte for
byte.

Release 1.3 closes the last bus over its plan. The pixel data word, which
fans out from the pixel port registers to all 128 FIFO entries, ran 993 um
to its farthest entry against a bound of 815 um in release 1.2. The flow now
holds the pixel front end (`u_pix_rx` and the logic that only it feeds) in
its planned band of the west column during global placement, with the port
registers fixed beside their pads from the start, and builds each bit's
buffer tree from the driver down, each buffer at the point of its group's
box nearest to its parent, so that each bit's longest path runs within 7%
of the straight distance to its farthest entry. The bus plan's region for the front end was derived again for
the whole FIFO, centred on the port registers, which tightened the bound to
796 um; the word now runs 726 um (`runs/bus_front_end.rst`,
`runs/bus_report.rst`). Global routing ends with no overflow before and
after repair.

The figures below come from the layout of commit 354668d, built in the
working checkout as run R33, whose sign-off with `--record` wrote
`runs/signoff.csv`; R34 is the release run of the commit that records it.

| Target (specification) | Limit | Release 1.3 (R33 and R34) |
|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), extracted, 5% OCV | 6.998 ns | setup slack +0.295 ns, hold slack +0.136 ns over both modes and all three corners |
| Pixel link, ring, valve divider and scan clocks | 10, 40, 27.992 and 40 ns | met in func and shift (shift setup slack +2.050 ns) |
| Clock trees against their plan (`make clock-trees`) | `doc/clock_plan.csv` | pass in func and shift at both corners: `clk_core` registers within 0.302 ns (slow) and 0.126 ns (fast), insertion at most 2.763 ns; SRAMs 0.80 ns ahead; `valve_div` within 0.01 ns of `clk_core`; every `scan_clk` group within 0.363 ns |
| Pixel inputs at the pins | valid 0.5 to 4.5 ns after `pix_clk` | constrained as given; `sdc` passes |
| Ring inputs and outputs | 2 to 16 ns, 12 ns | constrained as given; `sdc` passes |
| Valve lanes against `valve_clk` at the pins, 10 pF | within 3 ns | met; port registers within 0.011 ns of their mean |
| Port registers near their clock's mean arrival | 0.5 ns (pixel), 1.2 ns (ring) | pixel 0.036 ns, ring 0.068 ns at the slow corner |
| Line throughput, worst 256-run line | 519 busy cycles | 518 (bench run workload) |
| Close to last window written, 16-column object | 43 cycles | 41 (bench run latency) |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5 (bench run latency) |
| Cells | about 31,000 (requirement's estimate before synthesis) | plan corrected to 52,000 by unit (`doc/spec.rst`, Planned size); 50,910 measured without buffers and ties, 53,337 with them; `size` passes against the locked 62,000 |
| SRAMs | 11 | 11 |
| Utilization on the L at RTL freeze | 47% | 47.1% at global placement (floorplan check, 47% +-0.5) |
| Die area | at most 8,650,000 um2 (locked goal) | 2,933.76 x 2,933.28 um, 8,605,540 um2 |
| Global-route overflow before detailed routing | none | 0 tracks (floorplan check, `route_overflow`) |
| Lower-right third of the core empty, with supplies to its edge | no cell, wire or grid | empty; floorplan check passes on the routed DEF |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5 (floorplan check on the routed DEF); the sign-off's `routing` counts the 33 bond pads on TopMetal2, a `tool:` row |
| Static IR drop per rail, fed at the pads | 3% | 0.71% on each rail |
| DC electromigration of the grid | technology LEF | worst 0.380 of 1.0 mA/um on Metal1 (`make em`); rails inside pad cells and SRAMs not judged |
| DRC with density, and LVS | clean, no waiver | DRC clean, LVS clean, 0 router markers |
| Scan: four chains through every flop | pass | four chains of 3,149 to 3,150 flops (12,599 in all, 7 lockup latches), four patterns with 0 mismatches (`make scan-shift`) |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist (`make xcheck`) |
| Long buses against the bus plan | plan | all 11 buses within their planned length; the pixel data word 726.0 um against 796 (`runs/bus_report.rst`) |
| Coverage | 90% of lines and branches | 99.3% of lines, 97.5% of branches |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%); 18 of 20 in control logic (90%) |
| Gate-level bench, equivalence, RTL match, crossings | pass | all pass: gate-level bench from four starts on both netlists, equivalence, RTL match, crossings, structure |
| Workload power | | 57.4 mW at typical, 17.5 mW of it in the clock (R27: 56.7 and 16.8) |

Standard cells of the routed layout by class (`scripts/cell_classes.py` on
`build/pnr/6_final.def` of each run, and on the synthesis netlist):

| Class | Synthesis | R19 (release 1.1) | R27 (release 1.2) | R33 (release 1.3) |
|---|---|---|---|---|
| logic | 37,858 | 41,608 | 41,286 | 41,240 |
| registers and lockup latches | 12,599 | 12,606 | 12,606 | 12,606 |
| clock gates | 453 | 453 | 453 | 453 |
| clock buffers | 0 | 4,133 | 3,835 | 3,933 |
| repeaters | 2,392 | 10,907 | 11,433 | 10,967 |
| hold delay cells | 0 | 8,325 | 3,368 | 3,808 |
| ties | 2 | 2,306 | 2,306 | 2,307 |
| all standard cells | 53,304 | 80,338 | 75,287 | 75,314 |
| standard-cell area (um2) | 998,346 | 1,496,677 | 1,393,447 | 1,391,204 |

The sign-off's own cell figures count slightly differently (53,337 at
synthesis and 75,315 placed in R33, fill and taps aside). `runs/README.rst`
holds the table of runs, `runs/bus_front_end.rst` the record of this
release, and `runs/reports/r33_signoff.txt` and `runs/reports/r34_signoff.txt`
the check lines of R33 and R34. Later commits change documents only.

### Open

The one row of `signoff/pending`:

- `apurimac:routing:top_layer`: the sign-off's routing check counts the 33
  bond pads on TopMetal2 as wires above Metal5. This is a `tool:` row: no
  setting exempts a pad ring's terminals (signoff 1.6d, tried again on R15 to
  R19, R27, R28, R33 and R34), and the floorplan check's item `routing_layers` on
  the routed DEF stands in for the signal-layer limit (no signal wire above
  Metal5).

The router estimates the centre of CL at 106% of what detailed routing can
fill over 0.2% of the die; detailed routing clears it, but that crowding is
what limited the choice of the global-route reserve.

Weaknesses noted in this release and left as they are:

- Against R27 the layout uses 0.7 mW more on the workload (0.7 of it in the
  clock), 3% more wire and 440 more hold delay cells; the clock trees were
  built anew on the new placement and stay within their plan. The cause of
  the clock's share was not traced.
- The run token stream's longest bit runs 3,364.8 um against its bound of
  2,282 um, and the run extractor stands east of its planned region; the
  report judges a bus by its mean (414.6 um), and these bounds are loose.
- The index value has the shape of the pixel data word (8 bits to 255
  entries) and keeps the repair's trees: 937.2 um against its loose bound of
  1,298 um.
- 1,868 of the 3,368 hold delay cells of R27 served scan data inputs alone
  (not counted again on R33): shift hold between neighbouring flops with the
  flow's hold margin of 0.1 ns.
- The SRAM lead of 0.7 ns costs repeaters on the paths into the SRAMs (R27
  held 1,479 more repeaters than R25, where the SRAMs were balanced).
- The clock-tree check measures on the hand-off views' parasitics (the open
  extractor at nominal, scaled for the corners), not on the sign-off's.
- The clock-tree check's failing run is the layout of R19
  (`runs/reports/r19_clock_trees.txt`); no smaller case of its own is in
  `tests/`.
- `duplicates` reports the two walks up the clock tree in
  `flow/clock_balance.tcl` (13 lines alike), and the search for the port
  registers of each pad in `flow/place.tcl` and `flow/eco.tcl` (8 lines);
  left as built, since the release layout was made with those scripts.

### Closed in release 1.3

- The pixel data word within its plan: 726.0 um against 796 (993.0 against
  815 in release 1.2). The pixel front end is held in its planned region
  during global placement, with the logic that synthesis left unnamed in it;
  the region is then dropped so that later buffers stand among its cells.
  The port registers stand fixed beside their pads from the first placement,
  lockup latches beside their launching flops, and each bit's buffer tree is
  built from the driver down and kept as built above its leaves.
- The bus plan's region for the front end derived again for the whole FIFO
  and centred on the port registers (`doc/bus_plan.rst`, section Planned
  regions).
- Global routing: a density cap beside rows T5 and T4 where routes pass the
  SRAMs' west edge, a full global route of the repaired placement and 50
  router rounds leave no overflow before and after repair.

### Closed in release 1.2

- Clock trees planned in the specification and built to the plan: gated
  branches, ungated registers and SRAMs of each domain balanced in func and
  shift mode, the SRAMs and the valve divider clocked early on purpose with
  the paths that need it stated; `make clock-trees`, run by `make signoff`,
  measures insertion and skew of every clock at both corners in both modes
  and fails on R19.
- The cost of the old skew recovered: hold delay cells from 8,325 to 3,368,
  clock buffers from 4,133 to 3,835, standard cells from 80,338 to 75,287,
  workload power from 58.55 to 56.69 mW (clock 18.49 to 16.79).
- The `rst_n` path to the valve reset mux: six `buf_8` repeaters 600 um
  apart, kept as built, in place of 23 buffers; 5.35 ns of its 7.0 ns bound in
  the flow's report against 7.28.

### Closed in release 1.1

- Utilization: the core is 2,269.44 x 2,268.00 um, derived from the second
  freeze's cells, so the L holds 47.0% (48.8% in R18). The floorplan check
  holds it to 47% +-0.5 and fails on R18's outline.
- Global-route overflow: 74 tracks in R18, none now. The reserve of the
  router's layers is 0.4, 0.25 and 0.1 on Metal2 to Metal5 (0.65, 0.5 and 0.15
  left 62 tracks on the new outline), and `make signoff` judges the figure.
- Bus plan: derived again for this outline, with regions sized from the
  units' cells and the stats and outline words ending at the close-record
  logic of `u_obj_accum`. The stats word is within its bound.
- The floorplan check judges the notch wires and the signal layers on the
  routed DEF under `make signoff`; before, it read only the placed DEF, where
  no wire exists.
- The pad list, the integration guide and the layout picture describe the new
  outline.

### Closed in release 1.0 and after it

- Metal2 fill keeps 0.45 um from Metal2 wires and ends with a smaller tile, so
  that every 800 um window holds 25%.
- LINE_ELAPSED runs from the strobe of each line's own period, also for a
  line cut short whose first run reaches the labeler after the next strobe,
  so no listed bench miss remains.
- Mutants: 27 of 30 and 18 of 20, with a cut line whose own report is
  overtaken and a check of the valve_clk phase after every reset. The five
  survivors left cannot be told apart from the design by any legal input
  (`runs/closing_outline.rst`).
- The pixel port registers take their clock within 0.1 ns of their clock's
  mean: the ECO stage measures them against the mean of all the clock's
  registers, as the sign-off does.
- Line reports: LINE_BUSY leaves close-side cycles out, an overtaken report
  no longer drops the next line's count, and a line's count ends with its own
  run work. All ten unit benches pass.
- Long routed wires: the ECO puts repeaters along every routed path over
  650 um.

- Labels are released during the overlap walk: two disjoint 256-run lines,
  three in a row, a disjoint line after a line of merges and a 256-object line
  next to one of 255 all close and eject, but for the one label-255 run of a
  256-object line, the stated outcome (bench run `labels`).
- Every register bank of eight or more is clock gated (453 gates in the
  netlist; earlier documents counted 449); the cells
  fell by 10,800 in the gated units and the workload power from 87.7 to
  58.1 mW. The plan is corrected to 52,000 cells by unit, beside the
  requirement's estimate of 31,000.
- Timing is closed by two scripted ECO stages on the routed database, one for
  each mode (`flow/eco.tcl`, `flow/eco_shift.tcl`), timed with the open
  extractor at the sign-off's RC corners.
- The bench is legal for the sign-off (no reference inside the design); the
  collide run's cycle probes run in CI as `make collide-probes`.
- Hand-off: `make views`, the pad list from the routed DEF, the floorplan
  check against it, the integration notes and the collision table of the
  interface.

## Using the repository

The project needs the installed tools that `tools/README.rst` lists
(synthesis, place and route, simulation and equivalence), the open tools on
the machine (OpenROAD, KLayout, Verilator) and the `signoff` command, which is
the project's sign-off. Nothing outside this checkout is read besides the
installed tools and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on every core, the probe-based check of the collide run, the flow
through global placement, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed design, and the floorplan check. On
a clean clone of commit d37c0d1 inside the project's parent folder, with an
empty `HOME`, it passed 6 of 6 steps, the lock comparison among them, in
about 13 minutes after the package install (the sign-off's checks took
676 s of it, on cores shared with the release run R34).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make synth-units` | each unit synthesized alone, with cells, flops, gates and area by unit |
| `make finish` | routed layout after both ECO stages, DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (see `doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R34` | the whole sign-off run, then every own check below, each run even when another fails |
| `make em` | current density of the power grid against the technology LEF |
| `make scan-shift` | patterns shifted through the four scan chains of the routed netlist |
| `make xcheck` | four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R34` | the routed long buses against the bus plan, naming the run and commit |
| `make clock-trees` | insertion and skew of every clock at every register, latch and SRAM clock pin, in func and shift at the slow and fast corners, against `doc/clock_plan.csv` |
| `make pad-list LAYOUT_RUN=R34` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
| `make check-floorplan` | utilization, notch and its supplies, pads against the pad list, macros, clock gates and scan chains of the placed design; with `ROUTE_CHECK=1 ROUTED_DEF=build/pnr/6_final.def`, as `make signoff` runs it, also the notch wires, the signal layers and the global-route overflow of the routed layout |
| `make bench` | every bench run in the simulator |
| `make bench-misses` | the bench runs that hold a listed miss, if any; no miss is listed now, and it says so |
| `make collide-probes` | the collide run with probes bound inside the core that confirm each collision fell in one cycle |
| `make trace` | every output change of each bench run, to compare two trees with `diff -r` |
| `bash tests/units/run.sh` | unit testbenches |

Make `build/` a link to a folder of your own under `/var/cache` before the
first run; it is not part of the repository.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, the
  planned size by unit, the RTL freeze and the outcome of every overflow.
- `doc/interface.rst`: ports, link formats, registers and the outcome of
  requests that meet on one register or resource.
- `doc/design_review.rst`: the review findings of the plan, of the label
  release and of the clock gating, and what covers each.
- `doc/bus_plan.rst`: the long-bus plan; `runs/bus_report.rst` holds its routed
  report on the closing layout.
- `doc/pad_list.rst`: the package pins with their pads, bond-pad centres and
  board timing, generated by `make pad-list` with `doc/pad_list.csv` beside it.
- `doc/integration.rst`: supplies, clocks, resets, modes, scan, the reserved
  notch, the hand-off views and the known limits, for placing the chip on a
  board.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: tool versions and which tool runs each step.
