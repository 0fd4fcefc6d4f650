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

   * - R11
     - commit 79750f3 (port balance against the clock's mean), with ``--record``
     - whole sign-off, FAIL (13 bench runs; a mutant row under which nothing failed)
     - +0.269 (sign-off)
     - 0
     - +0.126 (sign-off)
     - about 495 tracks at global route, 0 after detailed routing
     - 0
     - not recorded
     - 1,484,800
   * - R12
     - commit 8a476d2 (repeaters on long routed wires), checks of the layout only
     - sign-off of slack, clocks, electrical, routing, antenna, structure, placement and DRC, PARTIAL (routing top layer open)
     - +0.138 (sign-off)
     - 0
     - +0.112 (sign-off)
     - not recorded
     - 0
     - not recorded
     - 1,479,100
   * - R13
     - commit 34ada2f (line-report fixes), bench of d50ba8d, with ``--record``
     - whole sign-off, OPEN (routing top layer, a ``tool:`` row)
     - +0.223 (sign-off)
     - 0
     - +0.121 (sign-off)
     - about 544 tracks at global route, 0 after detailed routing
     - 0
     - 51.4%
     - 1,495,483
   * - R14
     - commit 3421b99, from a fresh clone
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row); the same DEF as R13
     - +0.223 (sign-off)
     - 0
     - +0.121 (sign-off)
     - about 544 tracks at global route, 0 after detailed routing
     - 0
     - 51.4%
     - 1,495,483
   * - B2
     - working tree after d18e591: outline of the second freeze, read registers at their pins
     - finished
     - +0.24 (flow)
     - 0
     - +0.14 (flow)
     - 33
     - 0
     - 48.7%
     - 1,493,199
   * - B3
     - B2 with unit fences and the wide words on Metal4 and Metal5
     - detailed routing, stopped
     - -0.74 (flow, before the ECO)
     - not recorded
     - +0.10 (flow)
     - 1,251
     - not recorded
     - 48.7%
     - not recorded
   * - X1
     - B2 with unit fences
     - detailed routing, stopped
     - -0.27 (global route)
     - -1.76
     - +0.10 (flow)
     - 1,217
     - not recorded
     - 48.7%
     - not recorded
   * - X3
     - B2 with the FIFO fence and the wide words on Metal4 and Metal5
     - detailed routing, stopped
     - -0.14 (global route)
     - -0.14
     - +0.10 (flow)
     - 1,514
     - not recorded
     - 48.7%
     - not recorded
   * - X2
     - B2 with the wide words on Metal4 and Metal5
     - finished, timing group of the sign-off
     - +0.221 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 42
     - 0
     - 48.7%
     - 1,478,032
   * - R15
     - commit e46a6c2, with ``--record``
     - whole sign-off and own checks, FAIL (one Metal2 density window in DRC, fixed in the fill); the same DEF as X2
     - +0.221 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 42
     - 0
     - 48.7%
     - 1,478,032
   * - R16
     - commit cfb9ddf, from a fresh clone
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row); every own check passes; the same DEF as R15
     - +0.221 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 42
     - 0
     - 48.7%
     - 1,478,032
   * - R17
     - commit be73dfc (each line from its own strobe), with ``--record``
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row); every own check passes
     - +0.246 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 74
     - 0
     - 48.8%
     - 1,484,270
   * - R18
     - commit 000ba3d, from a fresh clone
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row); every own check passes; the same DEF as R17
     - +0.246 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 74
     - 0
     - 48.8%
     - 1,484,270
   * - R19
     - commit 580f297, outline derived from the second freeze's cells
     - whole sign-off with ``--record`` and own checks, OPEN (routing top layer, a ``tool:`` row); the pad list of the old outline was the one own miss until it was regenerated
     - +0.245 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 47.0%
     - 1,496,690
   * - R20
     - commit 777dd33, from a fresh clone, release 1.1
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row), every own check passing, the same DEF as R19; then ``--release`` on the same build, FAIL on that row alone
     - +0.245 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 47.0%
     - 1,496,693
   * - R21
     - working tree after 367bc4f: one clock tree through gates and muxes, valve divider clocked early
     - routed and filled, flow figures
     - +0.256 (ECO)
     - 0
     - +0.128 (ECO)
     - 1
     - not recorded
     - 47.0%
     - 1,385,812
   * - R22
     - R21 with the rst_n repeaters rebuilt
     - routed and filled, flow figures; the repairs strung buffers along the reset chain again
     - +0.253 (ECO)
     - 0
     - +0.131 (ECO)
     - not recorded
     - not recorded
     - 47.0%
     - 1,387,269
   * - R23
     - R22 with the reset chain kept as built
     - stopped in the ECO stage (RSZ-3017 on a kept net)
     - -0.053 (before ECO)
     - not recorded
     - +0.112 (before ECO)
     - not recorded
     - not recorded
     - 47.0%
     - not recorded
   * - R24
     - R23, the ECO leaving kept nets alone
     - whole sign-off up to ``mutants``, stopped before DRC and LVS; ``clocks`` FAIL (phase register clock slew 161 ps at typical)
     - +0.266 (ECO)
     - 0
     - +0.128 (ECO)
     - 0
     - 0
     - 47.0%
     - 1,391,275
   * - R25
     - commit e44bdca: the phase register moved with the divider and clocked with it
     - whole sign-off up to DRC, stopped before LVS; ``parasitics`` FAIL on one net of the scan-enable tree; ``clocks`` pass
     - +0.299 (ECO)
     - 0
     - +0.128 (ECO)
     - 0
     - 0
     - 47.0%
     - 1,386,882
   * - R26
     - R25 with the pixel port registers at the middle of the FIFO's height
     - stopped after placement: the move is 74 um
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R27
     - commit 5dddd6a from a fresh clone: SRAMs clocked 0.7 ns ahead
     - whole sign-off with ``--record`` and every own check, OPEN (routing top layer, a ``tool:`` row)
     - +0.251 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 0
     - 0
     - 47.0%
     - 1,393,463
   * - R28
     - commit 772a3cd, from a fresh clone, release 1.2
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row), every own check passing, the new clock-tree check among them, the same DEF as R27; then ``--release`` on the same build, FAIL on that row alone
     - +0.251 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 0
     - 0
     - 47.0%
     - 1,393,463
   * - P1 to P10
     - working tree after 3317d56: the front end's region, the port registers fixed, lockup latches moved, density caps (``bus_front_end.rst``)
     - global route after repair, stopped
     - -0.87 to +0.66 (global route, flow)
     - not recorded
     - -0.07 to +0.10 (global route, flow)
     - 0 to 4,200
     - not recorded
     - not recorded
     - not recorded
   * - R29
     - working tree: P10 in the flow, with a full global route after repair
     - finished, bus report: pixel data word 853.4 um
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
   * - R30
     - R29 with eight-way buffer trees on the pixel data word
     - finished, bus report: 1,887.4 um (tree buffers outside the region)
     - not recorded
     - not recorded
     - not recorded
     - 1
     - not recorded
     - not recorded
     - not recorded
   * - R31
     - R30 with the region dropped after global placement and 50 router rounds
     - finished, bus report: 886.2 um
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
   * - R32
     - R31 with the trees built from the driver down
     - finished, bus report: 812.9 um (the setup repair rebuilt part of the trees)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
   * - R33
     - commit 354668d in the working checkout: the trees kept as built
     - whole sign-off with ``--record`` and every own check, OPEN (routing top layer, a ``tool:`` row); pixel data word 726.0 um against 796
     - +0.295 (sign-off)
     - 0
     - +0.136 (sign-off)
     - 0
     - 0
     - 47.1%
     - 1,391,204
   * - R34
     - commit d37c0d1, from a fresh clone, release 1.3
     - whole sign-off and own checks, OPEN (routing top layer, a ``tool:`` row), every own check passing, the same DEF as R33; then ``--release`` on the same build, FAIL on that row alone
     - +0.295 (sign-off)
     - 0
     - +0.136 (sign-off)
     - 0
     - 0
     - 47.1%
     - 1,391,204
   * - R35 to R53
     - working copies of the flow between commits e4d0e8f and d39468a, each from the netlist of R33: hold margin, clock tree cells and clusters, scan order, ties, regions and density caps (``recovery.rst``)
     - finished, with the sign-off's power, slack, clocks and electrical checks on R35, R38, R50, R52 and R53
     - +0.251 to +0.302 (sign-off) where the ECO closed; -0.808 (R36), -0.720 (R45)
     - 0
     - +0.023 to +0.073 (sign-off)
     - 0 to 1,169
     - 0
     - not recorded
     - 1,314,471 to 1,372,280
   * - R54
     - working checkout of commit 280c21a, sign-off with ``--record``
     - signed off (OPEN), the same DEF as R53
     - +0.253
     - 0
     - +0.021
     - 0
     - 0
     - 47.1%
     - 1,317,870
   * - R55
     - fresh clone of commit c131d54, release run
     - signed off (OPEN), the same DEF; bus report and clock plan fail
     - +0.253
     - 0
     - +0.021
     - 0
     - 0
     - 47.1%
     - 1,317,870
   * - T20 to T25
     - working copies between commits c131d54 and b21f6d5: spine repeaters, regions in CO, the clock trunks, SRAM rounds, long wires after the recovery (``recovery.rst``)
     - routed, judged by the bus report and the clock plan on the flow's extraction
     - +0.188 to +0.302 (flow)
     - 0
     - +0.067 to +0.077 (flow)
     - 0
     - 0
     - 47.1%
     - 1,318,096 to 1,324,534
   * - R56
     - working checkout of commit b21f6d5, sign-off with ``--record``
     - signed off (OPEN); stats word and slow clock skew listed
     - +0.282
     - 0
     - +0.070
     - 0
     - 0
     - 47.1%
     - 1,318,100
   * - R57
     - fresh clone of commit c67375c, release run of release 1.4
     - signed off (OPEN), the same DEF as R56
     - +0.282
     - 0
     - +0.070
     - 0
     - 0
     - 47.1%
     - 1,318,100
   * - R58
     - working checkout of commit 3935524 (mended close issue, line age and close stamp), sign-off with ``--record``
     - whole sign-off, FAIL on the close to window and area goals (both listed), routing ``tool:`` row open; three buses over their limit
     - +0.255
     - 0
     - +0.058
     - 0
     - 0
     - 47.2%
     - 1,321,536
   * - R59
     - fresh clone of commit 4c56a51, ``make signoff``
     - signed off (OPEN): the two goals and the routing ``tool:`` row listed, record 19 of 19; the same DEF as R58
     - +0.255
     - 0
     - +0.058
     - 0
     - 0
     - 47.2%
     - 1,321,536
   * - R60
     - layout of commit ec18687 (flow run L3), ``make signoff``
     - whole sign-off, FAIL on the record (R58's figures); routing ``tool:`` row and two goals open; own checks not run
     - +0.252
     - 0
     - +0.073
     - 0
     - 0
     - 47.2%
     - 1,330,900
   * - R61
     - RTL of 9d6f707, flow of 475489b, ``make signoff LAYOUT_RUN=R61 SIGNOFF_ARGS=--record`` at commit 4034ab0
     - whole sign-off with ``--record``, OPEN on the close to window and area goals (listed) and the routing ``tool:`` row; own checks miss on two buses, the ``clk_core`` tree (3.012 ns against 3.000) and one global-route track
     - +0.264
     - 0
     - +0.042
     - 1 track
     - 0
     - 47.1%
     - 1,325,269
   * - R62
     - RTL of 6166561, flow of ee153c3 (``make finish``), ``make signoff LAYOUT_RUN=R62 SIGNOFF_ARGS=--record`` started at commit 7f67e21
     - whole sign-off with ``--record``, OPEN on the close to window and area goals (listed) and the routing ``tool:`` row; own checks miss on the stats word (listed) and two global-route tracks (listed); ``clk_core`` tree at 2.753 ns passes
     - +0.064
     - 0
     - +0.068
     - 2 tracks
     - 0
     - 47.1%
     - 1,321,350
   * - R63
     - RTL of 6166561, flow of 30cd6b2 (``make finish``), ``make signoff LAYOUT_RUN=R63 LAYOUT_COMMIT=247a55f SIGNOFF_ARGS=--record`` at commit 247a55f
     - whole sign-off with ``--record``, OPEN on the close to window goal (listed) and the routing ``tool:`` row; area goal met; own checks miss on the stats word (listed), two global-route tracks (listed) and the ``clk_core`` skew (0.364 ns against 0.350)
     - +0.053
     - 0
     - +0.061
     - 2 tracks
     - 0
     - 47.1%
     - 1,318,606
   * - R64
     - R63's routed layout with the GDS fill of c8e2290 (Metal2 fill tiles of 1.0 um or more), ``make signoff LAYOUT_RUN=R64 LAYOUT_COMMIT=80c1d3f SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` at commit 80c1d3f
     - whole sign-off with ``--record`` and the kit's extra rules (863 rules, drc 6,034 s, no marker), OPEN as R63; own checks as R63, and ``make drc-clips`` misses on Pad.d1R at the bond pad (listed); on R63's GDS it finds 2,356 M2Fil.a1 markers in all nine clips
     - +0.053
     - 0
     - +0.061
     - 2 tracks
     - 0
     - 47.1%
     - 1,318,606
   * - R65
     - RTL of e68a2dd, flow of 1d78a9a (``make finish``, GDS fill of c8e2290), ``make signoff LAYOUT_RUN=R65 LAYOUT_COMMIT=1d78a9a SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at commit 1d78a9a
     - whole sign-off with ``--record`` and the kit's extra rules (863 rules, drc 6,508 s, no marker counted outside the kit's pad and I/O cells), OPEN on the close to window goal (listed) and the routing ``tool:`` row; area goal met; clock trees pass (``clk_core`` 0.318 ns); own checks miss on the stats word (listed) and Pad.d1R in ``make drc-clips`` (listed); no global-route overflow
     - +0.050
     - 0
     - +0.067
     - 0
     - 0
     - 47.1%
     - 1,317,566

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
- ``closing_release_1_1.rst``: the outline derived from the second freeze's
  cells, the global-route experiments on it, run R19 and the release run R20
  of release 1.1.
- ``closing_signoff.rst``: the runs R11 to R14 that closed the release's open items, and what each decided.
- ``closing_outline.rst``: the outline of the second freeze, the bus plan's lengths and layers, and the
  fences that were tried and dropped, the Metal2 fill, the line timing of the labeler and the closing runs (runs B1 to
  B3, X1 to X3 and R15 to R18).
- ``valve_phase.rst``: the valve_clk phase after reset and the check that answers the divider mutant.
- ``clock_trees.rst``: the clock trees balanced through the gates, the SRAMs and the valve divider
  clocked early on purpose, the reset repeaters, runs R21 to R28 and the figures before and after.
- ``bus_front_end.rst``: the pixel front end held in its region and the pixel data word's buffer trees, runs P1
  to P10 and R29 to R34, and release 1.3.
- ``recovery.rst``: where the power and the cells of release 1.3 went, the
  hold margin, clock tree, scan order, ties and recovery of release 1.4, the
  runs R35 to R57 and trials T20 to T25, and release 1.4 against release 1.3.
- ``mends_close_age.rst``: the mends of the close issue rule, the line-number
  age and the close time stamp, their tests before and after, and run R58
  against R56.
- ``mends_walk_ahead.rst``: the walk ahead of the tokens, the closes given up
  at the backlog limit and the aged stamps, and the layouts L1 to L3 of that
  RTL.
- ``mends_late_tail.rst``: labels shed behind a late line, the late_tail
  figures before and after, and the one-step pass of zigzag runs while
  shedding, with the late_zigzag figures before and after.
- ``area_flow.rst``: the cells added after the clock tree, the flow trials
  A1 to B7 and F1 on the netlist of ec18687, the flow of R61, and the
  trials M1, G1, G2 and M2 and the flows of R62 and R63.
- ``exhaust_count.rst``: the count of the runs given label 255 behind a late
  line, its late_exhaust figures before and after, the layouts K1 to K3 of
  that RTL, the global-route overflow at the stats RAM's corners and the
  sign-off of R65.
- ``releases.rst``: releases 1.0 to 1.3, their commits and release runs, what each
  closed, and the standard cells by class of each release.
- ``reports/``: the sign-off command's console output of R4 to R7, of the release run R10, of the closing runs R14, R16 and R18 and of the release run R20 with and without the release bars, of R27 and of the release run R28, of R33 and of the release run R34, of R56 and of the release run R57, of R58 and R59, of R60 to R65, with the clock-tree check's lines of R19, R27 and R56, the own checks' lines of R58 and R61 to R65, and ``make drc-clips`` on R63's GDS.
