Releases
========

A release is a commit whose release run cloned it into a fresh folder with an
empty ``build/``, ran ``make signoff`` (synthesis, the layout to the filled
GDS, the sign-off and the own checks) and then ``signoff run --release`` on
the same build. No release is signed off yet. From release 1.1 on, the one
open item of the sign-off is the routing top layer, a ``tool:`` row, which the release bars
turn into a FAIL on that row alone.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 54

   * - Release
     - Commit
     - Layout run
     - Release run
     - Verdict
   * - 1.0
     - 4813e60
     - R9
     - R10
     - OPEN: mutants, routing top layer, pixel port clock spread
   * - 1.1
     - 777dd33
     - R19
     - R20
     - OPEN: routing top layer; FAIL on that row alone with ``--release``
   * - 1.2
     - 772a3cd
     - R27
     - R28
     - OPEN: routing top layer; FAIL on that row alone with ``--release``
   * - 1.3
     - d37c0d1
     - R33
     - R34
     - OPEN: routing top layer; FAIL on that row alone with ``--release``
   * - 1.4
     - c67375c
     - R56
     - R57
     - OPEN: routing top layer; FAIL on that row alone with ``--release``;
       own checks open: bus report (stats word), clock plan (slow skew)

The release run rebuilt the layout run's DEF each time. The table of runs is
in ``README.rst``, and each section below names the record that gives the
detail.

Release 1.0
-----------

Release 1.0 carried these changes (``release_1_0.rst``, ``closing_gated.rst``,
``clock_gating.rst``, ``signoff_bench.rst``):

- Labels are released during the overlap walk. Two disjoint 256-run lines,
  three in a row, a disjoint line after a line of merges and a 256-object
  line next to one of 255 all close and eject, except for the one label-255
  run of a 256-object line, whose object is never ejected, the stated
  outcome (bench run ``labels``).
- Every register bank of eight or more is clock gated, with 453 gates in the
  netlist (earlier documents counted 449). The cells fell by 10,800 in the
  gated units, and the workload power fell from 87.7 mW (R7) to 58.1 mW
  (R10). The plan is corrected to 52,000 cells by unit, beside the
  requirement's estimate of 31,000.
- Timing is closed by two scripted ECO stages on the routed database, one for
  each mode (``flow/eco.tcl``, ``flow/eco_shift.tcl``), timed with the open
  extractor at the sign-off's RC corners.
- The bench is legal for the sign-off, with no reference inside the design,
  and the collide run's cycle probes run in CI as ``make collide-probes``.
- Hand-off: ``make views``, the pad list from the routed DEF, the floorplan
  check against it, the integration notes and the collision table of the
  interface.

Closing runs after release 1.0
------------------------------

The runs R11 to R18 closed the open items of release 1.0 and the own checks'
misses (``closing_signoff.rst``, ``closing_outline.rst``,
``mutants_overlap.rst``, ``valve_phase.rst``):

- The pixel port registers take their clock within 0.1 ns of their clock's
  mean, because the ECO stage measures them against the mean of all the
  clock's registers, as the sign-off does (commit 79750f3, R11).
- Long routed wires get repeaters from the ECO along every routed path over
  650 um (commit 8a476d2, R12).
- Line reports: LINE_BUSY leaves close-side cycles out, an overtaken report
  no longer drops the next line's count, and a line's count ends with its own
  run work (commit 34ada2f, R13). All ten unit benches pass.
- Mutants are caught 27 of 30 and 18 of 20 (R16 to R18), with a cut line
  whose own report is overtaken and a check of the valve_clk phase after
  every reset. The five survivors left cannot be told apart from the design
  by any legal input.
- Metal2 fill keeps 0.45 um from Metal2 wires and ends with a smaller tile,
  so that every 800 um window holds 25% (R15 failed on one window, R16
  passed).
- LINE_ELAPSED runs from the strobe of each line's own period, also for a
  line cut short whose first run reaches the labeler after the next strobe
  (commit be73dfc, R17), so no listed bench miss remains.

Release 1.1
-----------

Release 1.1 derived the outline again from the second freeze's cells
(``closing_release_1_1.rst``):

- Utilization: the core is 2,269.44 x 2,268.00 um, so the L holds 47.0% in
  R19 against 48.8% in R18. The floorplan check holds it to 47% +-0.5 and
  fails on R18's outline.
- Global-route overflow: 74 tracks in R18, none in R19. The router's layer
  reserve is 0.4 on Metal2, 0.25 on Metal3 and 0.1 on Metal4 and Metal5. The
  old reserve of 0.65, 0.5 and 0.15 left 62 tracks on the new outline (E1),
  and ``make signoff`` judges the figure.
- Bus plan: derived again for this outline, with regions sized from the
  units' cells, and the stats and outline words ending at the close-record
  logic of ``u_obj_accum``. The stats word is within its bound.
- The floorplan check judges the notch wires and the signal layers on the
  routed DEF under ``make signoff``. Before, it read only the placed DEF,
  where no wire exists.
- The pad list, the integration guide and the layout picture describe the
  new outline.

Release 1.2
-----------

Release 1.2 built the clock trees to a plan (``clock_trees.rst``):

- The clock trees are planned in the specification and built to the plan.
  The gated branches, ungated registers and SRAMs of each domain are
  balanced in func and shift mode, and the SRAMs and the valve divider are
  clocked early on purpose, with the paths that need it stated.
  ``make clock-trees``, run by ``make signoff``, measures insertion and skew
  of every clock at both corners in both modes and fails on R19.
- The cost of the old skew was recovered from R19 to R27: hold delay cells
  from 8,325 to 3,368, clock buffers from 4,133 to 3,835, standard cells
  from 80,338 to 75,287, and workload power from 58.55 to 56.69 mW (clock
  18.49 to 16.79).
- The ``rst_n`` path to the valve reset mux has six ``buf_8`` repeaters
  600 um apart, kept as built, in place of 23 buffers. It takes 5.35 ns of
  its 7.0 ns bound in the flow's report (R27) against 7.28 (R19).

Release 1.3
-----------

Release 1.3 closed the last bus over its plan (``bus_front_end.rst``,
``bus_report.rst``). The pixel data word fans out from the pixel port
registers to all 128 FIFO entries, and it ran 993 um to its farthest entry
against a bound of 815 um in release 1.2 (R27). It now runs 726.0 um against
796 (R33):

- The flow holds the pixel front end (``u_pix_rx`` and the logic that only
  it feeds, which synthesis left unnamed) in its planned band of the west
  column during global placement. The region is then dropped, so that later
  buffers stand among its cells.
- The port registers stand fixed beside their pads from the first
  placement, and the lockup latches beside their launching flops.
- Each bit's buffer tree is built from the driver down, each buffer at the
  point of its group's box nearest to its parent, and kept as built above
  its leaves. Each bit's longest path runs within 7% of the straight
  distance to its farthest entry (R33).
- The bus plan's region for the front end was derived again for the whole
  FIFO and centred on the port registers (``doc/bus_plan.rst``, section
  Planned regions), which tightened the bound from 815 to 796 um.
- A density cap beside rows T5 and T4, where routes pass the SRAMs' west
  edge, a full global route of the repaired placement and 50 router rounds
  leave no overflow before and after repair.

Release 1.4
-----------

Release 1.4 recovered power and area on the layout of release 1.3
(``recovery.rst``): 53.65 mW on the workload against 57.39, 1,318,100 um2 of
standard cells against 1,391,204, and 526 hold delay cells against 3,808,
which meets the two new goals of ``signoff/apurimac.toml`` and the hold cell
target. The flow derives its hold margin (0.01 ns) from the measured
difference between its extraction and the sign-off's, builds the clock
leaves of ``sg13g2_buf_2`` in clusters of 90 um, orders the scan chains by
the clock tree, shares ties between an SRAM's inputs and gives slack beyond
the margins back as smaller cells. The bus report now judges every bus by
its longest bit, and the clock plan is checked on the sign-off's parasitics.
Two own checks stay open, listed in ``signoff/pending``: the stats word runs
3,082.7 um against 2,209, and the ``clk_core`` skew at the slow corner is
0.488 ns against 0.35.

Standard cells by release
-------------------------

The standard cells of the routed layout by class come from
``scripts/cell_classes.py`` on ``build/pnr/6_final.def`` of each run, and on
the synthesis netlist:

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - R19 (release 1.1)
     - R27 (release 1.2)
     - R33 (release 1.3)
     - R56 (release 1.4)
   * - logic
     - 37,858
     - 41,608
     - 41,286
     - 41,240
     - 40,806
   * - registers and lockup latches
     - 12,599
     - 12,606
     - 12,606
     - 12,606
     - 12,606
   * - clock gates
     - 453
     - 453
     - 453
     - 453
     - 453
   * - clock buffers
     - 0
     - 4,133
     - 3,835
     - 3,933
     - 4,083
   * - repeaters
     - 2,392
     - 10,907
     - 11,433
     - 10,967
     - 10,438
   * - hold delay cells
     - 0
     - 8,325
     - 3,368
     - 3,808
     - 526
   * - ties
     - 2
     - 2,306
     - 2,306
     - 2,307
     - 796
   * - all standard cells
     - 53,304
     - 80,338
     - 75,287
     - 75,314
     - 69,708
   * - standard-cell area (um2)
     - 998,346
     - 1,496,677
     - 1,393,447
     - 1,391,204
     - 1,318,100

The sign-off counts cells slightly differently, with 53,337 at synthesis and
75,315 placed in R33, fill and taps aside.
