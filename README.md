# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves: it takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Placed chip](doc/layout.png)

**Not signed off.** The last whole run of the sign-off command, R7, ended
SIGNOFF OPEN: every check passed or is on the open list. Its open items, each with its figure, are in `signoff/pending`. The
figures below come from R7 on commit 5a8b440 (RTL frozen at 3fd8a2d) unless
the run column names another.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 6.998 ns | setup slack +0.52 ns, hold slack +0.13 ns over every mode and corner, extracted, 5% OCV | R7 |
| Pixel link, ring and valve link clocks | 10, 40 and 27.992 ns | met in func; shift at 40 ns met | R7 |
| Pixel input delay at the pins | 0.5 to 4.5 ns | constrained as given; sdc check passes | R7 |
| Ring inputs, ring clock-to-out | 2 to 16 ns, 12 ns | constrained as given; sdc check passes | R7 |
| Valve lanes against valve_clk at the pins, 10 pF | within 3 ns | met, port skew 0.82 ns | R7 |
| Line throughput, worst 256-run line | 519 busy cycles | 517 | R7, bench run workload |
| Close to last window written, 16-column object | 43 cycles | 41 | R7, bench run latency |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5 | R7, bench run latency |
| Every close of a line queued within it (255 slivers) | 1,428 cycles | 1,424 | R7, bench run slivers |
| Cells | about 31,000 | 53,684 at synthesis (50,305 logic cells) | R7; open |
| SRAMs | 11 | 11 | R7 |
| Utilization on the L at RTL freeze | 47% | 47.0% | floorplan check of R7's layout |
| Lower-right third of the core empty | no cell, wire or grid | empty | floorplan check of R7's layout |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5; the 33 ports are bond pads on TopMetal2 | R7; open, see below |
| Static IR drop per rail | 3% | 0.86% | R7 |
| DC electromigration of the grid | technology LEF | worst 0.38 of 1 mA/um on Metal1, 0.94 of 10 mA a cut on TopVia2 | R7, `make em` |
| DRC with density, and LVS | clean | DRC clean (the kit's bond-pad Pad.fR markers aside, which the sign-off notes and does not count), LVS clean | R7 |
| Scan: four chains through every flop, shift clears nothing | pass | chains of 2,462 to 2,463 flops, four patterns through | R7's layout, `make scan-shift` |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist | R7's layout, `make xcheck` |
| Long buses within their stations | plan | 10 misses once repeaters are followed: the outline and queue words cross no SRAM row on Metal5, five buses run 885 to 1,247 um between repeaters against 800, the stats and pixel data words are over length; every bus has positive slack (worst 0.52 ns, stats word) | R7's layout, `make bus-report`; open |
| Coverage | 90% of lines and branches | 98.3% lines, 95.3% branches | R7 |
| Mutants | 85% of 30, 70% of 20 | 87% and 85% (26 of 30, 17 of 20) | `signoff run signoff/apurimac.toml --only mutants` after R7 |
| Workload power | | 87.7 mW | R7 |

Open items, from `signoff/pending`:

- The chip has 53,684 cells against about 31,000. No outline width
  brings it near (`runs/synthesis_outline_columns.rst`); the registers are
  almost twice the plan's estimate. The locked planned size of 62,000 cells
  misstates the requirement's figure.
- The locked top layer of Metal5 counts the 33 signal ports, which are the
  bond pads of the pad ring on TopMetal2. No signal wire lies above Metal5.
- A line report that the next line's end overtakes (closes of a late line
  still being issued when the next line ends its walk) understates that
  line's LINE_ELAPSED, and every later line is then reported one line end
  late, so run-free lines read 2,204 cycles instead of 777 until a pipeline
  reset. The testbench run `make overtaken` shows it and stays out of the
  sign-off bench.

The hold and setup figures of R5 and R6, the first whole run R4 and what each
led to are in `runs/`.

## Using the repository

The project needs the installed tools that `tools/README.rst` lists
(synthesis, place and route, simulation and equivalence), the open tools on
the machine (OpenROAD, KLayout, Verilator) and the `signoff` command, which is
the project's sign-off. Nothing outside this checkout is read besides the
installed tools and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed design, and
the floorplan check.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make finish` | routed layout, DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (see `doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R8` | the whole sign-off run, then the project's own checks below |
| `make em` | current density of the power grid against the technology LEF |
| `make scan-shift` | patterns shifted through the four scan chains of the routed netlist |
| `make xcheck` | four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R8` | the routed long buses against the bus plan, naming the run and commit |
| `make pad-list LAYOUT_RUN=R8` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
| `make check-floorplan` | utilization, notch and its supplies, pads against the pad list, macros, layers and scan chains of the placed design |
| `bash tests/units/run.sh` | unit testbenches |

Make `build/` a link to a folder of your own under `/var/cache` before the
first run; it is not part of the repository.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets, the
  RTL freeze and the outcome of every overflow.
- `doc/interface.rst`: ports, link formats and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/bus_plan.rst`: the long-bus plan and its routed report.
- `doc/pad_list.rst`: the package pins with their pads, bond-pad centres and board timing,
  generated by `make pad-list` with `doc/pad_list.csv` beside it.
- `doc/integration.rst`: supplies, clocks, resets, modes, scan, the reserved
  notch and the hand-off views, for placing the chip on a board.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: tool versions and which tool runs each step.
