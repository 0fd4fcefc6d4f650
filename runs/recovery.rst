Power and area recovery, release 1.4
====================================

Release 1.3 (layout of R33) used 57.39 mW on the workload and
1,391,204 um2 of standard cells, against 53,304 cells and 998,346 um2 at
synthesis. This record says where the cells and the power went, what the
flow changes, and what the runs R35 to R57 and the trials T20 to T25 gave. The goals are at most
54.5 mW and at most 1,320,000 um2 (``signoff/apurimac.toml``), with hold
delay cells at most 1,500.

Where the cells and the power went in R33
-----------------------------------------

Power comes from the sign-off's instance table of R33 (typical corner,
simulated workload), split by the classes of ``scripts/cell_classes.py``:

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - registers
     - 12,606
     - 800,499
     - 31.25
   * - clock buffers
     - 3,933
     - 63,511
     - 16.54
   * - clock gates
     - 453
     - 13,973
     - 0.94
   * - logic
     - 41,240
     - 373,844
     - 0.52
   * - repeaters
     - 10,967
     - 91,538
     - 0.62
   * - hold delay cells
     - 3,808
     - 31,095
     - 0.03
   * - ties
     - 2,307
     - 16,743
     - 0.00
   * - pads and SRAMs
     -
     -
     - 7.48

Nearly all of the registers' power is their clock pins', fixed by the
netlist and its gates: 5,230 register clock pins switch in every cycle of the
workload. The clock buffers that switch in every cycle (1,246 of them) took
15.46 of their 16.54 mW, and the 813 ``sg13g2_buf_4`` leaves among them
9.22 mW. The 440 gated branches each started at an ``sg13g2_buf_16``
(19,958 um2) that switches only when its gate is open. The instance power of
R27 was not kept, so the 0.70 mW that the clock of R33 used over R27's was
not traced cell by cell; the tree below replaces both.

The 3,808 hold delay cells came from five repairs with the margin of
0.1 ns: 768 after the clock tree, 272 on the global routes, 1,890 after
detailed routing, 843 in the timing ECO and 8 in shift mode. The one after
detailed routing found 46 endpoints under the margin, the worst at
0.072 ns, and padded every endpoint under 0.1 ns. Of the 2,307 ties, 1,952
each held one SRAM input (the BIST and mask pins), which the placement's
design repair gives a tie of its own.

What changed
------------

- Hold margin 0.01 ns in every repair, derived in the specification (Timing
  margins): on the routed layout of R33 the flow's extraction, scaled for
  each corner, read hold at most 0.005 ns better than the sign-off at the
  fast corner in func and 0.001 ns in shift, over 21,038 and 21,013
  endpoints within 0.4 ns. The nominal extraction at both corners, which the
  repair after detailed routing used, read up to 0.041 ns too well; that
  repair now reads each corner's scaled extraction.
- Clock tree: leaves of ``sg13g2_buf_2`` in clusters of at most 90 um and
  roots of ``sg13g2_buf_4``, from ``sg13g2_buf_4`` leaves in 60 um and
  ``sg13g2_buf_16`` roots. On the placement of R33 the tree stage alone,
  with the workload's activity and estimated wires, put the clock at
  18.1 mW as built before, 15.7 mW with the new cells and 14.5 mW with
  clusters of 100 um.
- Scan chains ordered by the tree after it is built (specification, Resets
  and modes): leaf changes between neighbours fell from 8,634 to 2,911 over
  the four chains in R44 and the scan wire from 333,943 to 309,291 um. An
  earlier order that walked the tree depth first (R38) left long hops on
  bus nets, where a subtree ended far from the next.
- Neighbouring tied inputs of one SRAM share a tie, after the last repair of
  the design: 1,511 ties fewer.
- Setup slack beyond the margin is given back as smaller cells after the
  tree's repair and on the extracted routed layout (2,780 cells in R52).
- The SRAM clock balance hangs no buffer on a net that already drives eight
  pins: in R38 it hung three on one and left nine loads.
- The SRAMs' lead stays 0.7 ns; its derivation from the read paths, the
  paths into the SRAMs and their inputs' hold is in the specification
  (Clock trees). Counted without their delay cells, the inputs' hold on R33
  asked:

  .. list-table::
     :header-rows: 1
     :widths: 22 18 20 20 20

     * - SRAM
       - Lead in R33 (ns)
       - Hold without delay cells (ns, fast)
       - Read setup (ns, slow)
       - Lead needed (ns)
     * - outline 0 to 3
       - 0.43 to 0.77
       - -0.14 to 0.04
       - 1.38 to 1.80
       - 0.62 to 0.82
     * - queue 0 to 2
       - 0.67 to 0.81
       - 0.01 to 0.16
       - 1.73 to 1.89
       - 0.46 to 0.70
     * - run 0 and 1, parent, stats
       - 0.60 to 0.78
       - 0.17 to 0.28
       - 0.97 to 1.65
       - 0.15 to 0.24

Runs
----

Every run starts from the netlist of R33 and the floorplan, in a folder of
its own; R35 to R53 were made from working copies of the flow and
``Q0`` to ``Q15`` are placements routed globally only. Power and the
sign-off slack come from ``signoff run --only power,slack,clocks,electrical``
where it was run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 10 18

   * - Run
     - Change against the run before it
     - Std cells (um2)
     - Power (mW)
     - Overflow
     - Outcome
   * - R35
     - hold margin 0.01 ns and per-corner extraction, ``sg13g2_buf_2``
       leaves and ``sg13g2_buf_4`` roots in 60 um, shared SRAM ties,
       smaller cells after the tree's repair
     - 1,339,715
     - 54.74
     - 0
     - 327 hold cells, setup +0.302 ns
   * - R36
     - clusters of 100 um, scan order walking the tree, regions for the
       run extractor below the front end, the token queue in CL and
       ``close_stats`` in the close-record band
     - 1,372,280
     - 
     - 1,169
     - setup -0.808 ns after the ECO
   * - R37
     - R36 with a lead of 0.25 ns for four SRAMs
     -
     -
     -
     - stopped when R36 missed
   * - R38
     - R36 without the run extractor's and token queue's regions
     - 1,332,581
     - 54.37
     - 36
     - a clock net with nine loads
   * - R39
     - R38 with a lead of 0.25 ns for four SRAMs
     - 1,332,876
     -
     - 47
     - 417 hold cells, no gain
   * - R40, R41
     - R38 with the density cap on the column widened west and south, and
       smaller cells on the extracted layout
     -
     -
     -
     - stopped: 534 routed nets over 650 um
   * - R42
     - R38 with the cap down to y 800, the fanout guard and smaller cells
       on the extracted layout
     - 1,331,761
     -
     - 1
     -
   * - R43
     - R42 with a cap of 40% at CL's north-west corner
     - 1,327,509
     -
     - 1
     -
   * - R44
     - R43 with the scan order in columns
     - 1,333,114
     -
     - 5
     - three buses over
   * - R45
     - R44 with the placement's slew limit at 1.5 ns
     - 1,348,687
     -
     - 0
     - setup -0.720 ns after the ECO
   * - R46, R47
     - R44 with caps of 30%
     -
     -
     - 1, 3
     -
   * - R48
     - R44 with clusters of 60 um
     -
     -
     - 29
     -
   * - R49
     - R44 with clusters of 80 um
     -
     -
     - 1
     -
   * - R50
     - R44 with clusters of 60 um, no region for ``close_stats`` and the
       first cap alone
     - 1,334,738
     - 54.74
     - 0
     - 238 hold cells
   * - R51
     - R50 with clusters of 100 um
     - 1,314,471
     -
     - 1
     - within the area goal, over on one edge in CL
   * - R52
     - R50 with clusters of 80 um
     - 1,326,455
     - 53.52
     - 0
     - 413 hold cells, setup +0.258 ns
   * - R53
     - R50 with clusters of 90 um
     - 1,317,870
     - 53.64
     - 0
     - setup +0.253 ns, hold +0.021 ns
   * - R54
     - R53 built in the working checkout (commit 280c21a), the same DEF,
       sign-off with ``--record``
     - 1,317,870
     - 53.64
     - 0
     - the bus report and the clock plan fail (below)
   * - R55
     - release run of commit c131d54 in a fresh clone, the same DEF again
     - 1,317,870
     - 53.64
     - 0
     - SIGNOFF OPEN on the ``tool:`` row, record 19 of 19; not released
   * - T20
     - R54 with two repeaters a bit of the stats word in the spine, and the
       long wires broken again after the ECO's recovery
     -
     -
     - 0
     - stats word 3,139.3 um, run token stream 3,506.7 um
   * - T21
     - T20 with the latch fix, the pads driving their muxes and the trunks'
       roots of ``sg13g2_buf_16``
     - 1,318,294
     -
     - 0
     - clock plan met but the SRAMs' spread, 0.511 ns; stats word 3,494.1 um
   * - T22
     - T21 with a region for ``u_obj_decide`` and ``close_stats`` in CO
     -
     -
     - 0
     - stats word 4,025.6 um, four misses
   * - T23
     - R54 with the latch fix, the pads, the trunks' roots, up to three
       rounds for a late SRAM and the long wires after the recovery
     - 1,318,096
     -
     - 0
     - ``clk_core`` skew 0.488 ns (slow), setup 0.188 ns in the flow
   * - T24
     - T23 with the builder's skew limit at 0.2 ns
     - 1,318,096
     -
     - 0
     - the same tree and layout as T23
   * - T25
     - T23 with ``sg13g2_buf_4`` for the small buffers above the leaves
       whose net spans over 90 um
     - 1,324,534
     -
     - 0
     - skew 0.415 ns, over the area goal, run token stream 3,509.6 um
   * - R56
     - T23 with a repair round after the long wires (commit b21f6d5),
       sign-off with ``--record``
     - 1,318,100
     - 53.65
     - 0
     - setup +0.282 ns, hold +0.070 ns; the stats word and the clock
       plan's slow skew fail
   * - R57
     - release run of commit c67375c in a fresh clone
     - 
     -
     -
     - release 1.4

The global-route trials showed the cause of each overflow. Holding the run
extractor in its band below the front end overflowed the spine's south mouth
by 814 to 2,215 tracks (Q1 to Q4, with and without the token queue's or
``close_stats``'s region); holding it in a band at CO's west end overflowed
by 44 to 149 (Q8, Q15). Without those regions, clusters of 100 um crowded the
corridor between the west column and CL (38 tracks in Q5, 47 in Q10 without
the new scan order, 3 in Q11 with clusters of 60 um). The region for
``close_stats`` lengthened the stats word rather than shortening it (4,089.6
against 2,769.4 um in R44 and R35), so the flow holds no unit but the pixel
front end.

What R54 and R55 showed
-----------------------

The own checks of R54's layout, run for the first time on R55, failed in two
places. The bus report found the stats word at 3,585.2 um against 2,209 and
822 um of the line number's wire between two repeaters, which the ECO's
recovery had taken out after the long wires were broken. The clock plan
failed at the slow corner in both modes:

::

    clock trees: func   slow  clk_core   clk_core   sinks 10232 (ungated 4461, gated 5771, SRAM 0) insertion min 1.864 mean 2.806 max 3.066 skew 1.202: MISS (insertion 3.066 ns over 3.000; skew 1.202 ns over 0.350)
    clock trees: func   slow  pix_clk    pix_clk    sinks  2235 (ungated 31, gated 2204, SRAM 0) insertion min 2.211 mean 2.312 max 2.407 skew 0.196: MISS (insertion 2.407 ns over 2.200)

The earliest sink was the lockup latch after the valve divider. The scan
order had hung it on the divider's clock net, which is the clock mux's input
and runs about 0.9 ns ahead of the tree. The insertion came from the trunks:
the tree builder put three buffers in a row between the ``pix_clk`` and
``ring_clk`` pads and their muxes (0.42 ns), and started each trunk at an
``sg13g2_buf_4`` (0.27 ns at the ``clk_core`` root). The trials of the
sign-off's parasitics and of the flow's own scaled extraction gave the same
clock figures to the picosecond on R54, so T20 to T25 were judged on the
flow's.

The flow now keeps a latch off a net that is no leaf, drives the two muxes
from their pads, starts the four trunks at an ``sg13g2_buf_16``, moves a late
SRAM's clock buffer up the tree in up to three rounds, and breaks the long
wires again after the recovery, with a repair round when that leaves setup
short. In R56 every group meets its insertion bound and the SRAMs' lead
(1.803 ns against the registers' 2.663 ns, 0.86 ns ahead), but the
``clk_core`` skew at the slow corner is 0.488 ns against 0.35. The late
branch is that of the gate ``g_tick[1]``: its 16 registers stand on both
sides of row T3 and the gate in the spine, so the branch goes round the
SRAMs, which the builder's estimate does not see. Neither a tighter skew
limit for the builder (T24) nor larger buffers above the leaves (T25, over
the area goal) met the bound, and the miss is listed as ``clock_trees``.

The stats word kept missing its limit. Its read registers stand at the
SRAM's pins below rows T5 and T4, and its users in CO above them. Two
repeaters a bit in the spine (T20, T21) shortened the path from the read
registers but not the stage after ``close_stats``, because the placer puts
the close-record logic west of the spine and part of ``u_obj_decide`` north
of row T3; holding those in CO (T22) lengthened the word again, as a region
for ``close_stats`` had in R36 and R44. It is listed as ``bus_report``, and
the flow of R56 builds no spine repeaters. The run token stream passes in
R56 (2,356.9 um against 2,852) but ran 3,275 to 3,510 um in T20, T21 and T25,
so its margin rests on the placement.

Release 1.4 against release 1.3
-------------------------------

Both layouts were built again from their commits on this machine, d37c0d1
for R33 and b21f6d5 for R56, with the same DEFs as the recorded runs. Power,
slack and wire come from the sign-off runs with ``--record``, cells from
``scripts/cell_classes.py`` and clocks from ``make clock-trees``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R33 (release 1.3)
     - R56 (release 1.4)
   * - logic
     - 41,240 cells, 373,844 um2
     - 40,806 cells, 366,678 um2
   * - registers
     - 12,606 cells, 800,499 um2
     - 12,606 cells, 800,381 um2
   * - clock gates
     - 453 cells, 13,973 um2
     - 453 cells, 13,973 um2
   * - clock buffers
     - 3,933 cells, 63,511 um2
     - 4,083 cells, 44,930 um2
   * - repeaters
     - 10,967 cells, 91,538 um2
     - 10,438 cells, 81,574 um2
   * - hold delay cells
     - 3,808 cells, 31,095 um2
     - 526 cells, 4,788 um2
   * - ties
     - 2,307 cells, 16,743 um2
     - 796 cells, 5,777 um2
   * - standard cells
     - 75,314 cells, 1,391,204 um2
     - 69,708 cells, 1,318,100 um2 (goal 1,320,000)
   * - wire length
     - 4,818,228 um
     - 4,804,691 um
   * - workload power (typical)
     - 57.39 mW, 17.49 mW of it in the clock
     - 53.65 mW, 14.21 mW of it in the clock (goal 54.5)
   * - setup slack, func and shift (slow)
     - +0.295 ns, +2.050 ns
     - +0.282 ns, +2.000 ns
   * - hold slack, worst of both modes (fast)
     - +0.136 ns
     - +0.070 ns (func +0.072, shift +0.070)
   * - ``clk_core`` registers, slow: insertion, skew
     - 2.461 to 2.763 ns, 0.302 ns
     - 2.446 to 2.934 ns, 0.488 ns (bound 0.35)
   * - ``clk_core`` registers, fast
     - 1.055 to 1.181 ns, 0.126 ns
     - 1.052 to 1.245 ns, 0.193 ns
   * - SRAMs, slow: mean, ahead of the registers
     - 1.797 ns, 0.80 ns
     - 1.803 ns, 0.86 ns
   * - ``pix_clk``, slow
     - 1.915 to 2.075 ns, 0.160 ns
     - 1.796 to 2.004 ns, 0.208 ns
   * - ``ring_clk``, slow
     - 1.553 to 1.701 ns, 0.148 ns
     - 1.501 to 1.612 ns, 0.111 ns
   * - ``valve_div``, slow
     - 2.582 to 2.628 ns, 0.046 ns
     - 2.625 to 2.636 ns, 0.012 ns
   * - ``scan_clk`` over all sinks, slow and fast
     - 0.330 ns, 0.135 ns
     - 0.529 ns (bound 0.50), 0.225 ns

The scan order of R56 cut the changes of leaf between chain neighbours from
8,305 to 3,021 and the scan wire from 330,263 to 307,214 um, and the four
chains shift four patterns with no mismatch (``make scan-shift``). The
clock's 3.28 mW less goes with the tree's cells, ``sg13g2_buf_2`` leaves in
clusters of 90 um for ``sg13g2_buf_4`` in 60 um and gated branches started
at an ``sg13g2_buf_4`` for an ``sg13g2_buf_16``, as the tree-stage estimates
on R33's placement above foretold; it was not split cell by cell. The 0.70 mW of R27's clock was not
traced further, since R27's instance power was not kept and both trees are
gone.
