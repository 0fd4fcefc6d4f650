Clock trees balanced through the gates, and release 1.2
=======================================================

This record covers the change of the clock trees from one tree per gate and
mux output to one tree balanced through the gates and the muxes (the
specification's section Clock trees), the runs R21 to R27 that decided it, the release run R28,
and the figures before and after.

Before: the layout of R19
-------------------------

``flow/cts.tcl`` of release 1.1 gave the tree builder 457 root nets, one for
each clock-gate output and clock-mux output, and nothing balanced a gate's
branch against the tree that feeds the gate. On the layout of R19 (commit
580f297, the layout of release 1.1) a register behind a gate of
``u_obj_accum`` was clocked through 14 levels of the ``clk_core`` trunk, the
gate, and 14 more levels behind it, ten of them single buffers in a row. The
flow's report ``6_final_skew.rpt`` read 3.43 ns of setup skew for
``clk_core``, and the SRAMs, hung on the trunk, took the clock 1.5 ns ahead of
the registers' mean.

``make clock-trees`` (``scripts/check_clock_trees.tcl``) was written first and
run on R19's routed netlist with the sign-off run's slow and fast parasitics
of R19 (the hand-off views of R19 were not kept). Each of the four sessions
fails, as it must; ``reports/r19_clock_trees.txt`` holds its lines. That is
the check's run on a bad input.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Flow
     - What it decided
   * - trials
     - trees on R19's placement, tree stage only
     - Without ``-clk_nets`` the builder takes the whole chip from the
       ``clk_core`` pad through the gates and the muxes' test inputs:
       registers within 0.2 ns at the placement estimate. Built looking at
       the data paths, it clocked the SRAMs 0.1 to 0.9 ns early, unevenly;
       with ``-no_timing -max_skew 0.3`` all sinks lay within 0.23 ns. The
       valve registers came 2.4 ns after the ``clk_core`` registers, through
       the divider's clock-to-output (1.13 ns into 0.22 pF, most of it the
       scan wire to a flop 1.1 mm away) and the mux.
   * - R21
     - balanced tree, divider beside the mux and clocked early
     - valve_div mean within 0.1 ns of clk_core; 74,438 standard cells
       against 80,338, 4,229 hold delay cells against 8,325. The rst_n path
       still ran through 21 buffers (6.71 of 7.0 ns).
   * - R22
     - R21 with the rst_n repeaters rebuilt (6 ``buf_8``)
     - The repairs after the tree strung 13 buffers along the new chain
       again, although the path had 4 ns to spare at the placement
       estimate: the chain's cells and nets are kept as built.
   * - R23
     - R22 with the chain kept as built
     - Stopped in the ECO stage (RSZ-3017): the long-wire step tried to
       buffer a kept net. The ECO now leaves kept nets alone, and the
       repeaters stand 600 um apart.
   * - R24
     - R23 with those fixes
     - ``clocks`` failed: the divider's phase register, moved with the
       divider but left on its old leaf 1.1 mm away, had a clock slew of
       161 ps at the typical corner (limit 150). Own clock-tree check
       passed once the divider had a group of its own. rst_n to the valve
       reset mux: 5.37 ns (6 repeaters) against 6.71 ns.
   * - R25
     - commit e44bdca: the phase register moved with the divider and
       clocked from the divider's net
     - ``clocks`` passed. Of its 4,197 hold delay cells, 1,335 sat on the
       SRAMs' address, data and enable inputs, which ask up to 0.48 ns of
       hold at the fast corner; with SRAMs balanced, nothing else paid for
       it. Its sign-off run also found one net with partial parasitics
       (``parasitics`` failed on ``net14439`` of the scan-enable tree); the
       layout was not kept.
   * - R26
     - pixel port registers at the middle of the FIFO's height
     - Stopped after placement: the FIFO spans 1,172 to 2,259 um in height,
       and its middle lies 74 um from the pads' mean, so the move cannot
       bring the pixel data word within its bound (``signoff/pending``).
   * - R27
     - commit 5dddd6a: SRAMs clocked 0.7 ns ahead; the phase register left
       where the placer put it, on its own leaf, so that only the divider
       register is early
     - Whole sign-off with ``--record`` and every own check; the figures
       below.

Before and after
----------------

Clock trees, from ``make clock-trees`` (R27: the hand-off views'
parasitics; R19: the sign-off run's parasitics, as above). Insertion is
min / mean / max in ns from the clock's pin; skew is max less min over the
group. The ``clk_core`` group holds the registers; the SRAMs and the divider
have groups of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Group, mode, corner
     - Sinks
     - R19: insertion, skew
     - R27: insertion, skew
   * - ``clk_core``, func, slow
     - 10,231
     - 3.00 / 3.53 / 5.15, 2.155
     - 2.50 / 2.65 / 2.77, 0.278
   * - ``clk_core``, func, fast
     - 10,231
     - 1.28 / 1.50 / 2.20, 0.919
     - 1.07 / 1.14 / 1.20, 0.134
   * - SRAMs, func, slow
     - 11
     - 1.93 / 2.00 / 2.05 (1.53 ahead)
     - 1.73 / 1.85 / 1.98 (0.81 ahead)
   * - SRAMs, func, fast
     - 11
     - 0.85 / 0.86 / 0.88 (0.64 ahead)
     - 0.75 / 0.80 / 0.86 (0.34 ahead)
   * - divider, func, slow
     - 1
     - 3.04
     - 1.65
   * - ``pix_clk``, func, slow
     - 2,235
     - 1.36 / 1.94 / 2.23, 0.865
     - 1.78 / 1.95 / 2.00, 0.223
   * - ``pix_clk``, func, fast
     - 2,235
     - 0.58 / 0.81 / 0.92, 0.341
     - 0.76 / 0.83 / 0.85, 0.087
   * - ``ring_clk``, func, slow
     - 121
     - 1.13 / 1.65 / 1.78, 0.647
     - 1.50 / 1.57 / 1.65, 0.153
   * - ``ring_clk``, func, fast
     - 121
     - 0.45 / 0.68 / 0.74, 0.282
     - 0.61 / 0.65 / 0.68, 0.071
   * - ``valve_div``, func, slow
     - 18
     - 4.26 / 4.28 / 4.28 (0.75 after ``clk_core``)
     - 2.57 / 2.60 / 2.61 (0.06 ahead)
   * - ``valve_div``, func, fast
     - 18
     - 1.82 / 1.83 / 1.84 (0.33 after)
     - 1.10 / 1.11 / 1.12 (0.03 ahead)
   * - ``scan_clk`` all trees, shift, slow
     - 12,605
     - 3.00 / 3.71 / 5.15, 2.155
     - 2.40 / 2.64 / 2.77, 0.373
   * - ``scan_clk`` all trees, shift, fast
     - 12,605
     - 1.28 / 1.58 / 2.20, 0.919
     - 1.02 / 1.14 / 1.20, 0.183
   * - ``scan_clk`` ``pix_clk`` tree, shift, slow
     - 2,235
     - mean 4.51, 0.99 after ``clk_core``
     - mean 2.59, 0.07 ahead
   * - ``scan_clk`` ``ring_clk`` tree, shift, slow
     - 121
     - mean 4.13, 0.60 after
     - mean 2.48, 0.18 ahead

Cells of the routed layout (``scripts/cell_classes.py`` on ``6_final.def``;
clock buffers are the buffers that drive a net marked as clock, hold delay
cells the delay cells and the buffers that hold repair named ``hold*``), and
the synthesis netlist beside them:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - R19
     - R25
     - R27
   * - logic
     - 37,858
     - 41,608
     - 40,941
     - 41,286
   * - registers (and lockup latches)
     - 12,599
     - 12,606
     - 12,606
     - 12,606
   * - clock gates
     - 453
     - 453
     - 453
     - 453
   * - clock buffers
     - 0
     - 4,133
     - 3,835
     - 3,835
   * - repeaters
     - 2,392
     - 10,907
     - 9,954
     - 11,433
   * - hold delay cells
     - 0
     - 8,325
     - 4,197
     - 3,368
   * - ties
     - 2
     - 2,306
     - 2,306
     - 2,306
   * - standard cells
     - 53,304
     - 80,338
     - 74,292
     - 75,287
   * - standard-cell area (um2)
     - 998,346
     - 1,496,677
     - 1,386,882
     - 1,393,447

Where the hold delay cells serve, following each forward through buffers to
the pins that it feeds (``6_final.def``): in R27, 1,868 feed scan data inputs
alone, 781 register data inputs alone, 292 both, and 416 SRAM inputs (R25:
1,335 SRAM inputs, 1,934 scan data inputs; R19: 3,194 scan data inputs,
3,164 register data inputs, 1,157 logic and the rest shared). The scan data
cells pay for shift-mode hold between neighbouring flops with the flow's
hold margin of 0.1 ns, which stays.

Sign-off figures (``report.json`` of each run):

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R27
   * - setup slack, func, slow (ns)
     - +0.245
     - +0.251
   * - setup slack, shift, slow (ns)
     - +0.927
     - +2.114
   * - hold slack, func, fast (ns)
     - +0.124
     - +0.129
   * - hold slack, shift, fast (ns)
     - +0.124
     - +0.129
   * - workload power (mW)
     - 58.55
     - 56.69
   * - of it in the clock (mW)
     - 18.49
     - 16.79
   * - sign-off's clock_skew_ns (recorded by the sign-off, which sets no
       bar on it; its sinks include the SRAMs and the divider)
     - 2.267
     - 1.497
   * - sign-off's clock_latency_ns (the largest of the clocks' mean
       arrivals at the slow corner: valve_div in R19, clk_core in R27)
     - 4.276
     - 2.655
   * - rst_n to the valve reset mux, slow (the flow's final report, with
       its own extraction, arrival in ns of the 7.0 ns bound)
     - 7.28 through 23 buffers (R21: 6.71 through 21)
     - 5.35 through 6 repeaters

The sign-off's setup slack of func mode rose by 6 ps and its hold slack by
5 ps, so no margin was given away. The workload power fell by 1.86 mW, 1.70
of it in the clock. The shift mode's setup slack rose from 0.93 to 2.11 ns,
since the three trees below the muxes now line up with ``clk_core`` in that
mode. The SRAM lead cost repeaters: R27 holds 1,479 more than R25 and 829
fewer hold delay cells, and 995 more cells in all. The lead was kept for
what the plan gives it, the read paths' time and 919 fewer delay cells on
the SRAMs' inputs; R25's sign-off was stopped before it wrote its report, so
the two layouts' power was not compared.


Release 1.2: run R28
--------------------

R28 cloned commit 772a3cd, which records R27's figures in
``runs/signoff.csv``, into a fresh folder with an empty ``build/`` and
``HOME``, and ran ``make signoff LAYOUT_RUN=R28``, then
``signoff run --release`` on the same build. Its final DEF is byte for byte
that of R27, and every figure of its sign-off report but the simulator's
time equals R27's.

- ``make signoff``: SIGNOFF OPEN, 29 checks passing, the lock and the record
  (19 of 19 figures) among them; open: ``routing``, the ``tool:`` row of the
  33 bond pads on TopMetal2 (``reports/r28_signoff.txt``).
- Own checks, all passing: ``make clock-trees`` in func and shift at the slow
  and fast corners (the figures above), ``make em`` (worst 0.305 of
  1.0 mA/um on Metal1), ``make scan-shift`` (four chains, four patterns,
  0 mismatches), ``make xcheck`` (0 unknown samples on the RTL and the
  routed netlist), ``make bus-report`` (11 buses within the plan's margin;
  the pixel data word 993.0 um against 815, 21.8% over, listed as open)
  and ``make check-floorplan`` on the routed layout (utilization 47.0%, no
  global-route overflow, nothing in the notch, no signal wire above
  Metal5).
- ``signoff run --release``: SIGNOFF FAIL with the same 29 checks passing;
  under the release bars the open ``routing`` row fails
  (``reports/r28_release.txt``).

The verdict: release 1.2 is not signed off. Its open rows are
``apurimac:routing:top_layer`` (a ``tool:`` row: 33 bond pads on TopMetal2
counted as wires above Metal5; no signal wire lies above Metal5) and
``bus_pixel_data_word`` (993.0 um against 815 um, three attempts missed).
