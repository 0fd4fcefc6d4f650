# Apurimac-EJS

Apurimac-EJS is the ejector scheduler of a belt-type optical sorter. One chip
serves a 2,048-pixel camera section and 256 air valves: it takes the pixel
link at 100 MHz, labels connected objects across lines, decides for each
closed object whether to eject it, queues per-valve fire windows, and shifts
the 256-bit valve state out on eight lanes once per line. It is one flat level,
`apurimac`, in IHP SG13G2, with a core clock of 142.9 MHz at the slow corner,
11 SRAMs and a QFN-64 pad ring.

![Placed chip](doc/layout.png)

**Not signed off.** The figures below come from the runs named in the last
column. The open items are listed in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| FIGURES_TABLE | | | |

## Using the repository

The project needs the installed tools that `tools/README.rst` lists
(synthesis, place and route, simulation and equivalence), the open tools on
the machine (OpenROAD, KLayout, Verilator) and the `signoff` command, which is
the project's sign-off. Nothing outside this checkout is read besides the
installed tools and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing:

    bash .ci/run

It runs the sign-off command's lock, design and bench checks, the flow through
global placement, the equivalence proof of the placed netlist against the RTL,
the early sign-off of the placed design, and the floorplan check.

Other targets:

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make finish` | routed layout, DEF, netlist, SPEF and GDS with seal ring and fill in `build/pnr/` |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | the whole sign-off run on a fresh build |
| `make scan-shift` | shift patterns through the four scan chains of the routed netlist |
| `make xcheck` | four-state check that no output is unknown after reset |
| `make bus-report` | the routed long buses against the bus plan |
| `bash tests/units/run.sh` | unit testbenches |

Make `build/` a link to a folder of your own under `/var/cache` before the
first run; it is not part of the repository.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and
  the outcome of every overflow.
- `doc/interface.rst`: ports, link formats and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/bus_plan.rst`: the long-bus plan and its routed report.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: tool versions and which tool runs each step.
