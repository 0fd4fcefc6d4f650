Runs
====

Each row is one run of the flow, with the RTL and flow commit it came from.
Slack is at the slow corner after extraction unless the stage column says
otherwise; hold is the worst of the timed corners. Overflow is global-route
overflow after repair, DRC the router's markers after detailed routing, and
utilization is cells and macros over the L-shaped core after placement.

.. list-table::
   :header-rows: 1
   :widths: 9 16 15 9 9 9 9 8 8 8

   * - Run
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Util.
     - Std-cell area (um2)
   * - R1
     - RTL before its first commit, first flow scripts
     - routed, no fill
     - +0.03
     - 0
     - +0.19
     - 0
     - 0
     - 48.7%
     - about 1.0 mm2
   * - R2
     - RTL of 76c2885 with one labeler edit, flow before 2d487b5
     - whole sign-off, FAIL
     - +0.88 (sign-off)
     - 0
     - -0.58 (shift)
     - 0
     - 0
     - 48.7%
     - not recorded
   * - R3
     - RTL a953b64, flow b23e6b5
     - routed, filled GDS
     - +0.37 (flow), +0.23 (sign-off)
     - 0
     - +0.12 (sign-off)
     - 0
     - 0
     - 48.7%
     - 1,073,742

   * - R4
     - RTL a953b64, flow b23e6b5, sign-off configuration 60be21c
     - whole sign-off, FAIL
     - +0.23 (sign-off)
     - 0
     - +0.12 (sign-off)
     - 0
     - 0
     - 48.7%
     - 1,112,851
   * - R5
     - RTL 3fd8a2d, flow 12a0034
     - sign-off stopped after timing
     - -0.05 (sign-off)
     - -0.10
     - +0.12
     - 0
     - 0
     - 49.1%
     - not recorded
   * - R6
     - RTL 3fd8a2d, flow c10f289 (0.25 ns setup margin)
     - sign-off stopped after timing
     - -0.09 (sign-off)
     - -0.30
     - +0.13
     - 0
     - 0
     - 49.1%
     - not recorded
   * - R7
     - RTL 3fd8a2d, flow 5a8b440 (core 2,166 um high, repair slew 1 ns)
     - whole sign-off
     - +0.52 (sign-off)
     - 0
     - +0.13 (sign-off)
     - 0
     - 0
     - 47.0%
     - 1,130,273
   * - R8
     - RTL 6fcaf3d with the gating of ffd4822, flow 719020c (timing ECO stage)
     - sign-off without the bench-driven checks, FAIL
     - +0.25 (sign-off)
     - 0
     - -2.27 (shift)
     - 213 tracks at global route
     - 0
     - 51.0%
     - 1,466,400
   * - R9
     - RTL 2c032ec, flow db7208c (shift-mode ECO, chain heads at the port registers, shift inputs from 5 ns)
     - recorded partial sign-off, FAIL (pixel port clock spread)
     - +0.256 (sign-off)
     - 0
     - +0.122 (sign-off)
     - 763 tracks at global route
     - 0
     - 51.3%
     - 1,482,000
   * - R10
     - release 1.0, commit 4813e60 (RTL 2c032ec), from a fresh clone
     - whole sign-off, OPEN (mutants, routing top layer, pixel port clock spread)
     - +0.214 (sign-off)
     - 0
     - +0.118 (sign-off)
     - about 760 tracks at global route, 0 after detailed routing
     - 0
     - 51.2%
     - 1,475,566

R1 was the first pass of the layout scripts, taken from a netlist of the RTL
as it stood before its first commit. Its figures are the flow's own, and no
sign-off check ran on it.

The records below describe the runs that decided something:

- ``synthesis_outline_columns.rst``: the cell count for each outline width.
- ``first_signoff.rst``: the first whole sign-off run (R2) and the fixes it led to.
- ``closing_timing.rst``: the setup misses of R5 and R6 and the fix that R7 carries.
- ``clock_gating.rst``: the register banks on gated clocks, with cells, area and
  estimated power by unit before and after.
- ``release_1_0.rst``: the release run R10 of release 1.0, its verdict, open
  rows and the project's own checks on its layout.
- ``bus_report.rst``: the routed long buses of the release layout against the
  bus plan.
- ``closing_gated.rst``: the runs R8 and R9 that closed the layout of the
  label release and the clock gates, and the flow changes they decided.
- ``mutants_overlap.rst``: the tests that answered the surviving mutants.
- ``signoff_bench.rst``: the sign-off bench made legal and faster.
- ``reports/``: the sign-off command's console output of R4 to R7 and of the release run R10.
