# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves. It takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Layout of run R65](doc/layout.png)

## State of the design

The design is **not signed off**. The figures below come from run R65: the
RTL of commit e68a2dd laid out by the flow of commit 1d78a9a (`make
finish`), with the GDS fill of commit c8e2290, signed off with `make signoff
LAYOUT_RUN=R65 LAYOUT_COMMIT=1d78a9a SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`
at commit 1d78a9a, which wrote `runs/signoff.csv`. The sign-off's drc runs
the kit's main deck, its full deck (`sg13g2_maximal.drc`, the extra rules,
with the fill rules) and its density deck on the whole die: 863 rules, no
marker counted outside the kit's pad and I/O cells, which the sign-off takes
as black boxes. The sign-off ended **SIGNOFF OPEN** with 27 checks passing,
slack (39 of 39), DRC, LVS, power, IR drop, gatesim, bench, coverage and
mutants among them (survivors 9, 23 and 25, argued in
`runs/mutants_overlap.rst`). Routing is open on the `tool:` row and the
goals on the close to window time (at most 105 cycles derived, 103
measured); the cell-area goal passes with 1,317,566 um2 against 1,320,000.
The own checks pass for electromigration, scan shift, the four-state reset
check, the clock trees and the floorplan check (no global-route overflow),
and miss on the stats word in `make bus-report` and on one recommended pad
rule in `make drc-clips`, both listed. The check lines are in
`runs/reports/r65_signoff.txt` and `runs/reports/r65_own_checks.txt`, and
the layouts of this RTL in `runs/exhaust_count.rst`.

The RTL sheds labels behind a late line: from a strobe at which a line is
still open until the line after it has ended, a run with no label takes label
255 while the pixel FIFO holds 64 beats or more, and its merges into label 255
send nothing to the accumulator. While it sheds, a run with label 255 that
also touches the next previous run finishes in the step that passes the
previous run before it, and the next step that meets the marked run merges
its root into label 255 (commit 6166561). Each run that takes label 255 so
counts in `LABEL_EXHAUST` and sets `STATUS.label_exhausted` (commit
e68a2dd). The late_tail and late_zigzag bench runs, which lose up to 74 and
66 beats on earlier RTL, lose none (`runs/mends_late_tail.rst`), and the
late_exhaust run counts every object that its late lines lose
(`runs/exhaust_count.rst`). The flow repairs setup to 0.05 ns on extracted
wires, a margin taken from R61 timed both ways, repairs setup on the global
routes only while the estimate is short, gives each long-wire sink the
repeater of its own branch (`runs/area_flow.rst`), and breaks the long wires
of the placement's fanout trees too (commit 1d78a9a).

Release 1.4 (commit c67375c, runs R56 and R57) is the last release;
`runs/releases.rst` records every release. The valve lead and lag of release
1.5 stand as patches in `eco/`, which apply to the RTL without fuzz; on the
RTL of e68a2dd `make eco-bench`, `make eco-trace` and `make eco-mutants`
(26 of 26 mutants caught) pass (`eco/README.rst`). The physical ECO and its sign-off are
not built.

## Targets and results

| Target (specification) | Limit | R65 |
|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), extracted, 5% OCV | 6.998 ns | setup slack +0.050 ns, hold slack +0.067 ns over both modes and all three corners (R61 +0.264 and +0.042; the flow repairs setup to 0.05 ns on extracted wires) |
| Pixel link, ring, valve divider and scan clocks | 10, 40, 27.992 and 40 ns | met in func and shift (`slack` 39 of 39) |
| Workload power at typical (goal) | at most 54.5 mW | 53.69 mW (R63 53.73, release 1.4 53.65) |
| Standard-cell area (goal) | at most 1,320,000 um2 | met: 1,317,566 um2 (sign-off's figure; 1,317,561 in 69,960 cells by `scripts/cell_classes.py`; R63 1,318,606) |
| Hold delay cells (`scripts/cell_classes.py`) | at most 1,500 | 231 (R63 340) |
| Clock trees against `doc/clock_plan.csv` (`make clock-trees`) | plan | met: `clk_core` registers 2.218 to 2.536 ns at the slow corner, skew 0.318 against 0.350, in func and shift; every group passes at both corners (R63 missed with 0.364) |
| Pixel inputs at the pins | valid 0.5 to 4.5 ns after `pix_clk` | constrained as given, `sdc` passes |
| Ring inputs and outputs | 2 to 16 ns, 12 ns | constrained as given, `sdc` passes |
| Valve lanes against `valve_clk` at the pins, 10 pF | within 3 ns | met (`clocks` passes) |
| Line throughput, worst 256-run line | 519 busy cycles | 518, bench run workload |
| Close to last window written, 16-column object, from the close's issue | 43 cycles | **miss**: at most 105 by derivation, 102 in the latency run and 103 in the close_worst run, also in `make bench-misses`; 43 for a close with no close ahead |
| Queue read to write-back, back-to-back inserts | 5 cycles | 5, bench run latency |
| Cells | about 31,000 (requirement's estimate before synthesis) | plan corrected to 52,000 by unit (`doc/spec.rst`, Planned size); 53,556 at synthesis; `size` passes against the locked 62,000 |
| SRAMs | 11 | 11 |
| Utilization on the L at RTL freeze | 47% | 47.1% at global placement (floorplan check, 47% +-0.5) |
| Die area | at most 8,650,000 um2 (locked goal) | 2,933.76 x 2,933.28 um, 8,605,540 um2 |
| Global-route overflow before detailed routing | none | none (floorplan check, `route_overflow`; R63 and R64 2 tracks on 1 gcell edge at the stats RAM's south-east corner) |
| Lower-right third of the core empty, supplies to its edge | no cell, wire or grid | empty, floorplan check passes on the routed DEF |
| Signals on Metal1 to Metal5 | top layer Metal5 | no signal wire above Metal5 (floorplan check on the routed DEF); the sign-off's `routing` counts the 33 bond pads on TopMetal2, a `tool:` row |
| Static IR drop per rail, fed at the pads | 3% | 0.67% (VDD), 0.67% (VSS) |
| DC electromigration of the grid | technology LEF | all 20 layer and via items pass (`make em`); rails inside pad cells and SRAMs not judged |
| DRC with density, and LVS | clean, no waiver | DRC clean with the kit's main, full and density decks on the whole die (863 rules, no marker counted outside the kit's pad and I/O cells, which the sign-off takes as black boxes), LVS clean; `make drc-clips` runs the main and full decks on nine clips and finds one recommended pad rule, Pad.d1R, at the bond pad (listed below) |
| Scan, four chains through every flop | pass | four chains of 3,142 and 3,143 flops (12,569 in all) ordered by the clock tree, four patterns with 0 mismatches (`make scan-shift`) |
| No unknown output after reset (four-state) | none | none on the RTL and the routed netlist (`make xcheck`) |
| Long buses against the bus plan, longest bit | plan plus 25% | **miss**: the stats word runs 2,825.3 um against 2,209, within its listed 3,082.7 (R63 2,875.3); the other ten pass, the queue word read with 1,119.0 um against 1,366 and the index value with 1,413.2 um against 1,622 and 790 um between repeaters (`make bus-report`, `runs/bus_report.rst`) |
| Coverage | 90% of lines and branches | `coverage` passes |
| Mutants | 85% of 30, 70% of 20 | `mutants` passes; survivors 9, 23 and 25 (and three of the control set) are argued in `runs/mutants_overlap.rst` |
| Gate-level bench, equivalence, RTL match, crossings | pass | all pass |

## Open items

`signoff/pending` holds four rows:

- `apurimac:routing:top_layer`, a `tool:` row. The sign-off's routing check
  counts the 33 bond pads on TopMetal2 as wires above Metal5, and no setting
  of signoff 1.6d exempts a pad ring's terminals; tried again on R61 alone
  and on R62, R63, R64 and R65. The floorplan check's item `routing_layers` on the
  routed DEF stands in for the signal-layer limit.
- `apurimac:goals:bench_close_to_window_cycles`: at most 105 cycles from a
  close's issue to its last window by derivation from the issue rule, 103
  measured (close_worst run), against 43. The labeler cannot tell a close's
  window count at issue and keeps up to two closes that may send windows in
  flight before their read, so that 1-window objects close at 2 cycles each.
- `bus_report`: the stats word, 2,825.3 um against 2,209 (within its listed
  3,082.7 um).
- `drc_clips`: the kit's full deck finds Pad.d1R, a recommended rule, at
  the bond pad in its clip: the opening of the kit's bond pad lies 8.14 um
  from the Activ of its I/O cell, against 11.2 um. Every bond pad abuts its
  I/O cell the same way. The sign-off takes both cells as black boxes and
  does not see it. Moving the pads out would break the 25 um to the seal
  ring of Pad.dR; meeting both needs a deeper pad ring and a new layout.

Functional misses of `make bench-misses`: the latency and close_worst runs
against 43 cycles.

## Weaknesses left as they are

- Closes of earlier walks given up at the backlog limit drop their objects
  whole, as the window budget does. The map_room run reaches it; no run
  judges which objects it drops beyond the counters.
- The labeler's unit bench leaves the extractor's frontier inputs
  unconnected, so only the chip bench runs the pass ahead of the tokens. The
  label shedding behind a late line reaches the chip bench only in the
  late_tail, late_zigzag and late_exhaust runs; the unit bench forces the shedding flag on
  one row of each of its 30 shedding cases. No bound is derived for the FIFO
  peak behind a late line, and the figures of the specification are
  measured on those runs alone.
- Of four copies of the labeler with one part of the one-step pass taken
  out, the unit bench's shedding cases fail three. The fourth, without the
  hold of the tail skip while a previous run is marked, passes, since the
  step and the skip then share the cycle and the merge still happens; the
  hold stays, as it keeps the two apart.
- `LABEL_EXHAUST` can exceed the objects lost behind a late line: a run
  that finds no label counts, and so does a shedding run on it, as in the
  late_exhaust run's second set (158 for 157 objects).
- `make backlog-probes` runs only the late_tail case, with seed 1: the comma
  in its test list splits the argument of the simulate call, so the
  late_zigzag peaks that the specification gives are not printed by it.
- The mouths of the west channel and the spine at the bottom corners of the
  stack of the stats RAM and outline RAM 2 run at their global-route
  capacity on Metal2 and Metal4. R65 reads no overflow, but R62 to R64 and
  the trial K1 overflowed there by one or two tracks, so another placement
  can again (`runs/exhaust_count.rst`).
- The run token stream passes in R56 and R58 (2,356.9 and 2,636.5 um against
  2,852), but trials of the same flow with other placements gave it 3,275 to
  3,510 um.
- The router estimates the centre of CL at 106% of what detailed routing can
  fill, over 0.2% of the die. Detailed routing clears it, but that crowding
  limited the choice of the global-route reserve and of regions in CO.
- The 0.70 mW that R27's clock used less than R33's was not traced cell by
  cell, since R27's instance power was not kept.
- `duplicates` reports two walks up the clock tree in `flow/clock_balance.tcl`
  (13 lines alike), the search for each pad's port registers in
  `flow/place.tcl` and `flow/eco.tcl` (8 lines), and the walk below a net
  through its buffers in `flow/cts.tcl` and `flow/place.tcl` (8 lines by
  shape), left as the release layout was built with them. In the testbench
  the stale run's fast strobes repeat 11 lines of the wrap run's, and
  `scripts/setup_correlation.py` reads its report with the same shape of
  loop (7 lines) as `scripts/cell_classes.py` reads a netlist. The late
  exhaust case ends with the same 7 lines of counter and status checks as
  the late tail case.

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
clean clone of commit ac2d347 inside the project's parent folder, with an
empty `HOME`, passed 7 of 7 steps in 1,656 s (the steps' own times) with
nothing else running.

| Command | Result |
|---|---|
| `make synth`, `make synth-units` | synthesized netlist in `build/synth/`, and each unit synthesized alone with cells, flops, gates and area by unit |
| `make finish` | routed layout after both ECO stages, with DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views in `build/views/`, each read back by the tool that takes it (`doc/integration.rst`) |
| `make signoff LAYOUT_RUN=R65` | the whole sign-off, then every own check below, each run even when another fails; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make em` | current density of the power grid against the technology LEF |
| `make drc-clips` | the kit's main and full DRC decks on the clips of `tests/cases/drc_clips.csv` (die corners, a bond pad, the core ring, an SRAM corner, the notch, core areas), under two minutes; markers on a clip's cut line or wholly inside the kit's black-box cells on rules other than fill are printed and not counted |
| `make scan-shift`, `make xcheck` | patterns shifted through the four scan chains of the routed netlist, and the four-state check that no output is unknown after reset |
| `make bus-report LAYOUT_RUN=R65` | routed long buses against the bus plan, naming the run and commit |
| `make clock-trees` | insertion and skew at every register, latch and SRAM clock pin, in func and shift at the slow and fast corners, against `doc/clock_plan.csv` |
| `make pad-list LAYOUT_RUN=R65` | `doc/pad_list.rst` and `doc/pad_list.csv` from the routed DEF and the sign-off timing |
| `make check-floorplan` | utilization, notch and its supplies, pads, macros, clock gates and scan chains of the placed design; with `ROUTE_CHECK=1 ROUTED_DEF=build/pnr/6_final.def`, as `make signoff` runs it, also the notch wires, signal layers and global-route overflow of the routed layout |
| `make bench`, `make bench-misses` | every bench run in the simulator, and the runs that hold a listed miss (the latency and close_worst runs against the 43-cycle close to window limit) |
| `make backlog-probes` | the late_tail run, with seed 1, with a probe of the pixel FIFO's fill inside the core, printing each stretch's peak (the late_zigzag run that its test list names does not run, see Weaknesses left as they are) |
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
