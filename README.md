# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves: it takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Layout of run R13](doc/layout.png)

## State of the design

The closing run R14 cloned commit 3421b99 into a fresh folder with an empty
`build/` and ran `make signoff LAYOUT_RUN=R14`: synthesis, the layout from
floorplan to the filled GDS, the sign-off command and the project's own
checks. **It is not signed off.** The sign-off ended SIGNOFF OPEN with 29
checks passing, the lock and the record of `runs/signoff.csv` among them, and
one open item, the routing top layer, whose row is a `tool:` row. Of the own
checks, the scan shift simulation, the four-state check and the
current-density check pass, the floorplan check is open on utilization and
the bus report has 4 misses. R14 rebuilt the layout of run R13 (commit
34ada2f) to the same DEF, and R13's whole sign-off run recorded
`runs/signoff.csv`. Commit 1e0b056, after R14, retimed the collide run so
that its collisions fall in their cycles again; CI passed on it with the same
mutant score.

Release 1.0 (commit 4813e60, run R10) ended with three open items; what
closed them is in `runs/closing_signoff.rst`.

| Target (specification) | Limit | Closing run R14 |
|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), extracted, 5% OCV | 6.998 ns | setup slack +0.223 ns, hold slack +0.121 ns over both modes and all three corners |
| Pixel link, ring, valve divider and scan clocks | 10, 40, 27.992 and 40 ns | met in func and shift |
| Pixel inputs at the pins | valid 0.5 to 4.5 ns after `pix_clk` | constrained as given; `sdc` passes |
| Ring inputs and outputs | 2 to 16 ns, 12 ns | constrained as given; `sdc` passes |
| Valve lanes against `valve_clk` at the pins, 10 pF | within 3 ns | met; port registers within 0.004 ns of their mean |
| Port registers near their clock's mean arrival | 0.5 ns (pixel), 1.2 ns (ring) | pixel 0.105 ns, ring 0.496 ns at the slow corner |
| Line throughput, worst 256-run line | 519 busy cycles | 518 (bench run workload) |
| Close to last window written, 16-column object | 43 cycles | 41 (bench run latency) |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5 (bench run latency) |
| Cells | about 31,000 (requirement's estimate before synthesis) | plan corrected to 52,000 by unit (`doc/spec.rst`, Planned size); 51,362 measured without buffers and ties, 53,369 with them; `size` passes against the locked 62,000 |
| SRAMs | 11 | 11 |
| Utilization on the L at RTL freeze | 47% | 47.0% at the freeze (R7); 51.4% after the label release, the clock gates and the line-report fixes on the same outline, **open** (the die is a locked goal) |
| Lower-right third of the core empty, with supplies to its edge | no cell, wire or grid | empty; floorplan check passes |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5 (floorplan check); the sign-off's `routing` counts the 33 bond pads on TopMetal2, a `tool:` row |
| Static IR drop per rail, fed at the pads | 3% | worst rail 0.69% |
| DC electromigration of the grid | technology LEF | worst 0.311 of 1.0 mA/um on Metal1, 0.551 of 10 mA a cut on TopVia2 (`make em`); rails inside pad cells and SRAMs not judged |
| DRC with density, and LVS | clean, no waiver | DRC clean, LVS clean, 0 router markers |
| Scan: four chains through every flop | pass | four chains of 3,137 to 3,138 flops (12,551 in all, 6 lockup latches), four patterns with 0 mismatches (`make scan-shift`) |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist (`make xcheck`) |
| Long buses against the bus plan | plan | positive slack on every bus (worst 0.223 ns), every station in place, no run over 648 um between repeaters; 4 misses of length, strip layer and an unplanned bus, **open** (`runs/bus_report.rst`) |
| Coverage | 90% of lines and branches | 99.3% of lines, 97.4% of branches |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%); 17 of 20 in control logic (85%) |
| Gate-level bench, equivalence, RTL match, crossings | pass | all pass: gate-level bench from four starts on both netlists, equivalence, RTL match, crossings, structure |
| Workload power | | 58.3 mW at typical, 18.3 mW of it in the clock |

The figures in this table come from R14 (commit 3421b99) unless the row
names another run, and R13 gave the same. `runs/README.rst` holds the table
of runs, `runs/closing_signoff.rst` the record of R11 to R14, and
`runs/reports/r14_signoff.txt` the check lines of R14.

### Open

Each is a row of `signoff/pending`, with its figure:

- The sign-off's routing check counts the 33 bond pads on TopMetal2 as wires
  above Metal5. This is a `tool:` row: no setting exempts a pad ring's
  terminals (signoff 1.6d, tried again on R13), and the floorplan check's
  item `routing_layers` stands in for the signal-layer limit (no signal wire
  above Metal5).
- Utilization is 51.4% on the L after the label release, the clock gates and
  the line-report fixes, which came after the RTL freeze (47.0% in R7). The
  outline stays that of the freeze, whose die is a locked goal, and the 40 um
  between the I/O cells and the core holds the core ring (row
  `floorplan_utilization`).
- The routed bus report misses the plan 4 times: the stats and pixel data
  words are longer than planned, the queue read word carries 35% of its wire
  on Metal3 against 33% on its strip layer Metal5, and the 8-bit
  `index_value` of the label release has no row in the plan. Every bus has
  positive slack (row `bus_report`, `runs/bus_report.rst`).
- A line cut short by an early `pix_sol` whose first run reaches the labeler
  after the next strobe has its LINE_ELAPSED timed from that strobe: 112
  cycles against at least 193 (run `cut_elapsed`, `make bench-misses`, row
  `cut_line_elapsed`). Run-free lines shorter than 512 beats are timed the
  same way.

### Closed since release 1.0

- The pixel port registers take their clock within 0.105 ns of their clock's
  mean (0.540 ns in R10): the ECO stage now measures them against the mean of
  all the clock's registers, as the sign-off does.
- Mutants: 27 of 30, with a check of the valve_clk phase after every reset
  and a bench case whose line report the next line's end overtakes.
- Line reports: LINE_BUSY leaves close-side cycles out (516 against 825 on
  the late line of the overtaken case), an overtaken report no longer drops
  the next line's count, and a line's count ends with its own run work. The
  labeler unit bench passes again, with all ten unit benches.
- Long routed wires: the ECO puts repeaters along every routed path over
  650 um, so no bus runs more than 648 um between repeaters (1,580 um in R10).

### Closed in release 1.0

- Labels are released during the overlap walk: two disjoint 256-run lines,
  three in a row, a disjoint line after a line of merges and a 256-object line
  next to one of 255 all close and eject, but for the one label-255 run of a
  256-object line, the stated outcome (bench run `labels`).
- Every register bank of eight or more is clock gated (449 gates); the cells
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
a clean clone of commit 1e0b056 with an empty `HOME` it passed 6 of 6 steps in
8 minutes 12 seconds.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make synth-units` | each unit synthesized alone, with cells, flops, gates and area by unit |
| `make finish` | routed layout after both ECO stages, DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (see `doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R14` | the whole sign-off run, then every own check below, each run even when another fails |
| `make em` | current density of the power grid against the technology LEF |
| `make scan-shift` | patterns shifted through the four scan chains of the routed netlist |
| `make xcheck` | four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R14` | the routed long buses against the bus plan, naming the run and commit |
| `make pad-list LAYOUT_RUN=R14` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
| `make check-floorplan` | utilization, notch and its supplies, pads against the pad list, macros, clock gates, layers and scan chains of the placed design |
| `make bench` | every bench run in the simulator |
| `make bench-misses` | the bench runs that hold a listed miss; fails while the RTL misses them (run `cut_elapsed`) |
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
