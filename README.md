# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves: it takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Release 1.0 layout](doc/layout.png)

## Release 1.0

Release 1.0 is commit 4813e60. Its release run, R10, ran `make signoff` once
from a fresh clone with an empty `build/`, and then `signoff run --release` on
the same build. **It is not signed off.** The whole run ended SIGNOFF OPEN, with 26 checks passing and three open:
mutants, the routing top layer (a `tool:` row) and the clock spread of the
pixel port registers. The `--release` run, in which an open item fails, ended
SIGNOFF FAIL on the same three (27 passed, the lock included).

| Target (specification) | Limit | Release run R10 |
|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), extracted, 5% OCV | 6.998 ns | setup slack +0.214 ns, hold slack +0.118 ns over both modes and all three corners |
| Pixel link, ring, valve divider and scan clocks | 10, 40, 27.992 and 40 ns | met in func and shift |
| Pixel inputs at the pins | valid 0.5 to 4.5 ns after `pix_clk` | constrained as given; `sdc` passes |
| Ring inputs and outputs | 2 to 16 ns, 12 ns | constrained as given; `sdc` passes |
| Valve lanes against `valve_clk` at the pins, 10 pF | within 3 ns | met; port registers within 0.003 ns of their mean |
| Port registers near their clock's mean arrival | 0.5 ns (pixel), 1.2 ns (ring) | ring 0.48 ns; pixel 0.540 ns at the slow corner, **open** (0.35 ns typical, 0.24 ns fast) |
| Line throughput, worst 256-run line | 519 busy cycles | 517 (bench run workload) |
| Close to last window written, 16-column object | 43 cycles | 41 (bench run latency) |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5 (bench run latency) |
| Cells | about 31,000 (requirement's estimate before synthesis) | plan corrected to 52,000 by unit (`doc/spec.rst`, Planned size); 51,014 measured without buffers and ties, 52,958 with them; `size` passes against the locked 62,000 |
| SRAMs | 11 | 11 |
| Utilization on the L at RTL freeze | 47% | 47.0% at the freeze (R7); 51.2% after the label release and clock gates on the same outline, **open** (the die is a locked goal) |
| Lower-right third of the core empty, with supplies to its edge | no cell, wire or grid | empty; floorplan check passes |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5 (floorplan check); the sign-off's `routing` counts the 33 bond pads on TopMetal2, a `tool:` row |
| Static IR drop per rail, fed at the pads | 3% | VDD 0.65%, VSS 0.68% |
| DC electromigration of the grid | technology LEF | worst 0.257 of 1.0 mA/um on Metal1, 0.587 of 10 mA a cut on TopVia2 (`make em`); rails inside pad cells and SRAMs not judged |
| DRC with density, and LVS | clean, no waiver | DRC clean (713 markers where the kit's bond pads meet their I/O cells lie inside black boxes and are not counted), LVS clean |
| Scan: four chains through every flop | pass | four chains of 3,127 to 3,128 flops (12,511 in all, 6 lockup latches), four patterns with 0 mismatches (`make scan-shift`) |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist (`make xcheck`) |
| Long buses against the bus plan | plan | positive slack on every bus (worst 0.267 ns) and every station in place; 8 misses of repeater spacing, length and one strip layer, **open** (`runs/bus_report.rst`) |
| Coverage | 90% of lines and branches | 99.1% of lines (1,987 of 2,006), 96.9% of branches (760 of 784) |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (83%), **open**; 17 of 20 in control logic (85%) |
| Gate-level bench, equivalence, RTL match, crossings | pass | all pass: gate-level bench from four starts on both netlists, equivalence, RTL match, crossings, structure |
| Workload power | | 58.1 mW at typical, 18.3 mW of it in the clock (87.7 mW in R7 before the gates) |

The figures in this table come from R10 (commit 4813e60) unless the row names
another run. `runs/README.rst` holds the table of runs, and
`runs/release_1_0.rst` the record of R10 with its report excerpts.

### Open

Each is a row of `signoff/pending`, with its figure:

- Mutants over all modules: 25 of 30 caught, 26 needed. The five survivors
  change nothing that the specification defines at the ports (an SRAM
  wrapper's read register held at 1, the valve divider's phase, bit 3 of the
  always-5 QUEUE_RMW figure, bit 4 of the scan counter), or lie in the report
  of a line that the next line's line end overtakes (bit 4 of an overtaken
  report), which the bench run `overtaken` now reaches and catches on a
  scratch copy. The sign-off mutant run has not been repeated since.
- A cut line whose first run reaches the labeler after the next strobe has
  its LINE_ELAPSED timed from that strobe instead of its own: 112 cycles
  against at least 193 (bench run `cut_elapsed`, `make bench-misses`, row
  `cut_line_elapsed`). Run-free lines shorter than 512 beats are timed the
  same way.
- The sign-off's routing check counts the 33 bond pads on TopMetal2 as wires
  above Metal5. This is a `tool:` row: no setting exempts a pad ring's
  terminals, and the floorplan check's item `routing_layers` stands in for the
  signal-layer limit (no signal wire above Metal5).
- One pixel port register reaches the clock 0.540 ns ahead of the mean of the
  ten at the slow corner, against 0.5 ns. The flow's own timing does not yet
  reproduce the spread that the sign-off measures.
- Utilization is 51.2% on the L after the label release and the clock gates,
  which came after the RTL freeze (47.0% in R7); the outline stays that of the
  freeze, whose die is a locked goal (row `floorplan_utilization`).
- The routed bus report misses the plan 8 times: four buses run 925 to
  1,580 um between repeaters against 800, the stats and pixel data words are
  longer than planned, and the queue read word carries more wire on Metal3
  than on its strip layer Metal5. Every bus has positive slack (row
  `bus_report`, `runs/bus_report.rst`).

### Closed in this release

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
- The bench is legal for the sign-off (no reference inside the design) and
  takes 85 s in Verilator; the collide run's cycle probes run in CI as
  `make collide-probes`. CI passes in about 10 minutes.
- Hand-off: `make views`, the pad list from the routed DEF, the floorplan
  check against it, the integration notes and the collision table of the
  interface.
- The line report of a late line whose walk closes 236 slivers leaves the
  close side's cycles out: LINE_BUSY reads 516 against 512 to 519 (825
  before), and the next line counts from its first beat (bench run
  `overtaken`, formerly row `line_reports`). The RTL changed after the
  layout of release 1.0, which was not run again.
- After a line report that the next line's end overtakes, the cut line and
  every later line are reported once and in order, with no reset: the cut
  line reads LINE_BUSY 36 against 32 to 39, the full lines after it 516
  busy and 777 elapsed cycles against 512 to 519 and 766 to 782 (bench run
  `overtaken`).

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
a clean clone of commit 4813e60 with an empty `HOME` it passed 6 of 6 steps in
10 minutes 16 seconds.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make synth-units` | each unit synthesized alone, with cells, flops, gates and area by unit |
| `make finish` | routed layout after both ECO stages, DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (see `doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R10` | the whole sign-off run, then every own check below, each run even when another fails |
| `make em` | current density of the power grid against the technology LEF |
| `make scan-shift` | patterns shifted through the four scan chains of the routed netlist |
| `make xcheck` | four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R10` | the routed long buses against the bus plan, naming the run and commit |
| `make pad-list LAYOUT_RUN=R10` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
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
  report on the release layout.
- `doc/pad_list.rst`: the package pins with their pads, bond-pad centres and
  board timing, generated by `make pad-list` with `doc/pad_list.csv` beside it.
- `doc/integration.rst`: supplies, clocks, resets, modes, scan, the reserved
  notch, the hand-off views and the known limits, for placing the chip on a
  board.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: tool versions and which tool runs each step.
