Cells added after the clock tree
================================

The layout of commit ec18687 (flow run L3) missed the standard-cell area
goal with 1,330,900 um2. Its final report read setup +0.40 ns, but that
reading takes the nominal capacitance; the timing ECO, which reads the
extraction scaled by 1.12 as the sign-off does, read +0.252 ns, and the
sign-off of that layout (R60) +0.252 ns. So the layout was already at the
0.25 ns margin, and the area had to come from cells that the steps after
the clock tree added without need.

Causes
------

* The hold repair on the global routes put in 557 buffers for 14 short
  endpoints, and the extraction then read hold 0.063 ns over the margin.
* The design repair on the global routes put in 783 buffers for 4 nets over
  the slew limit and 126 over the repeater spacing, which the timing ECO
  breaks again once they are routed.
* The timing ECO broke routed wires from 650 um, below the bus plan's 800 um
  spacing: 478 of its 576 repeaters went on nets of 650 to 800 um, and setup
  then had to be repaired from -0.08 ns.
* The area recovery after the ECO is taken back whole when it ends under the
  margin (2,170 cells sized down, 0.248 ns reached, none kept, in run A2),
  and it ran once.
* Repair gives every tied SRAM input its own tie cell until ties are
  shared, and the sharing span of 30 um left 149 ties that a span of 60 um
  takes out.

Runs
----

All runs below take the RTL and netlist of ec18687 with the placement and
clock tree of L3. Area is by ``scripts/cell_classes.py`` on ``6_final.def``,
setup as the ECO reads it (capacitance scaled by 1.12) and as the final
report reads it (nominal), DRC from the router.

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 10 14 10

   * - Run
     - Change
     - Standard cells (um2)
     - Cells
     - Setup (ns)
     - DRC
   * - L3
     - flow of ec18687
     - 1,330,900
     - 71,391
     - 0.252 / 0.40
     - 0
   * - A1
     - ECO breaks wires from 800 um
     - 1,324,862
     - 70,917
     - 0.253 / 0.42
     - 0
   * - B1
     - A1, no hold repair on the global routes
     - 1,322,367
     - 70,524
     - 0.251 / 0.44
     - 0
   * - A2
     - A1, balanced trees for the resets and scan enable
     - 1,340,751
     - 71,951
     - 0.295 / 0.35
     - 0
   * - A3
     - B1, recovery tried again above the margin (ECO and clock tree)
     - 1,322,159
     - 70,479
     - 0.287 / 0.40
     - 0
   * - B2
     - A3, no design repair on the global routes
     - 1,319,243
     - 69,932
     - 0.278 / 0.46
     - 0
   * - A4
     - B2, setup repair on the global routes only where short
     - 1,322,101
     - 70,045
     - 0.320 / 0.40
     - 0
   * - B3
     - A4, placement density 0.65
     - 1,320,651
     - 70,121
     - 0.295 / 0.20
     - not checked
   * - A5
     - B2 without the second try at the clock tree
     - 1,320,081
     - 69,973
     - 0.258 / 0.45
     - 0
   * - B5
     - A5, tie span 60 um, two recovery passes
     - 1,315,438
     - 69,946
     - 0.259 / 0.41
     - 0
   * - B6
     - B5, hold repair in the ECO rounds only where short, three passes
     - 1,315,168
     - 69,936
     - 0.251 / 0.40
     - 0
   * - A7
     - B6, balanced tree for the scan enable
     - 1,317,075
     - 69,979
     - 0.242 / 0.42
     - 0
   * - B7
     - B6, clock clusters of 100 um
     - 1,315,344
     - 70,068
     - 0.258 / 0.34
     - 0
   * - F1
     - B6 as committed
     - 1,315,168
     - 69,936
     - 0.251 / 0.40
     - 0

B4 (trees on every net of more than 64 sinks) was stopped after the clock
tree, which it had grown by 9,700 um2. Changes ahead of the setup repair
after the clock tree (A2, A7, B3, B4, and that repair without pin swaps)
moved the area by several thousand um2 either way and were left out. F1
keeps the buses within their limits: queue word read 1,081.8 um, index value
1,142.9 um, stats word 2,576.3 um (``make bus-report``). Every run keeps hold
at +0.06 to +0.08 ns and the 84 pad and port items of the final design-rule
report that L3 has. The GDS, the sign-off and the own checks were not run on
these trials; the layout of the mended RTL with this flow is R61.

R61
---

The mended RTL of commit 9d6f707 with this flow (commit 475489b) gave
1,325,269 um2 in 70,534 cells. Its setup repair after the clock tree
started at -3.74 ns on the labeler's close map and operation paths and
added about 19,000 um2 besides the tree, against about 8,000 um2 on the
netlist of ec18687, and the recoveries after the ECO gave back 9,400 um2
against 15,300 um2. Its sign-off read setup +0.264 ns and hold +0.042 ns.
The own checks found three misses that the trials on ec18687 did not show or
did not run: the index value's 868 um between repeaters, the ``clk_core``
tree's latest register at 3.012 ns against the plan's 3.000 ns, and one
global-route track over capacity (``reports/r61_own_checks.txt``).

R62
---

The RTL of commit 6166561 (the one-step pass of zigzag runs while shedding)
and two changes of the flow, each judged on a full layout of that RTL. R62
itself is the layout of commit ee153c3 built by ``make finish``, whose DEF is
identical to the trial's.
Trials ran in worktrees outside the repository; area by
``scripts/cell_classes.py`` on ``6_final.def``, setup as the ECO last read it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 18 12 10

   * - Layout
     - Change
     - Standard cells (um2)
     - Setup (ns)
     - Buses missed
   * - M1
     - RTL of 6166561, flow of 475489b
     - 1,322,968
     - 0.253
     - not run
   * - G1
     - M1 with the close maps' empty flags registered by group of 16 labels
     - 1,324,822
     - 0.262
     - not run
   * - G2
     - G1, setup repaired to 0.05 ns on extracted wires
     - 1,322,761
     - 0.052
     - not run
   * - M2
     - M1, setup repaired to 0.05 ns on extracted wires
     - 1,321,360
     - 0.054
     - outline word 1,945.8 um, stats word 2,468.3 um
   * - R62
     - M2, long-wire sinks on the repeaters of their own branch (ee153c3)
     - 1,321,339
     - 0.064
     - stats word 2,473.5 um

The margin of the extracted wires comes from R61, timed both ways
(specification, Timing margins). With it the recovery after the ECO made
2,874 cells smaller in one pass, and the routed database needed no setup
repair. The group flags took the 256-bit reductions of the close maps off the
head of the labeler's step paths, which cut the placement's total negative
slack from -7,109 ns to -2,020 ns and the logic by about 5,100 um2, but the
setup repair after the clock tree then added more repeaters and hold cells,
and the layout came out larger; they are not kept.

M2 missed the outline word, which R61 met: the long-wire ECO had put a
repeater on the path to a bit's scan input, the farthest sink behind a
detour, and hung the bit's functional sinks on it too, so that the bit ran
1,722.6 um from the RAM's output register. The ECO now gives each sink the last
repeater that its own path passes. R62 keeps every bus of R61 but the stats
word within its limit, and brings the index value's spacing to 743 um.

R62 misses the area goal by 1,339 um2. The standard cells are 798,592 um2 of
registers (12,576 scan flops), 380,462 um2 of logic, 76,335 um2 of
repeaters, 43,012 um2 of clock buffers and 13,973 um2 of clock gates; the
recovery after the ECO ends with no cell it can make smaller at the margin,
and the repeaters come from the placement's repairs for the libraries'
fanout limit of 8 on the labeler's 256-bit label maps.

R63
---

R62's setup repair on the global routes sized 1,707 cells, 1,260 of them
up, and added 0.1% of the area, although the estimate's worst slack of
+0.349 ns already met the 0.25 ns margin: the repair judges its rows by wires
taken a little worse than the estimate (``5_route.log``). Commit 30cd6b2 runs
that repair only while the estimate is short of the margin. The same RTL
then routes with +0.061 ns as the ECO first reads it, against +0.296 ns in
R62, and the recovery after the ECO makes 2,419, 1,203 and 218 cells smaller
in its three passes instead of 2,790 in one.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Standard cells (um2)
     - R62
     - R63
     - Change
   * - logic
     - 380,462
     - 378,257
     - -2,205
   * - registers
     - 798,592
     - 798,429
     - -163
   * - repeaters
     - 76,335
     - 75,949
     - -386
   * - hold delay cells
     - 4,248
     - 4,253
     - +5
   * - clock buffers, clock gates, ties
     - 61,702
     - 61,702
     - 0
   * - all standard cells
     - 1,321,339
     - 1,318,590
     - -2,749

R63 meets the area goal of 1,320,000 um2 (1,318,606 um2 in the sign-off).
Its clock tree is R62's, but the spread of ``clk_core`` at its registers
grew from 0.346 ns to 0.364 ns at the slow corner, against the plan's
0.350 ns (``make clock-trees``): the routed timing and the recovery's cells
around the leaves differ, and the change was not traced to single cells. It
is listed as ``clock_trees`` in ``signoff/pending``. The stats word runs 2,875.3 um,
against 2,473.5 um in R62, within the 3,082.7 um listed for it; every other
bus keeps its limit (``make bus-report``). The earlier trial A4, which also
repaired on the global routes only where short, but with the flow's margin
of 0.25 ns on the extracted wires, came out 2,858 um2 larger than B2; with
the margin of 0.05 ns the routed database needs no repair and the recovery
takes the slack back.

