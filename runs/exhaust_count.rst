Runs given label 255 behind a late line, and layout R65
=======================================================

Count of the shedding runs
--------------------------

``LABEL_EXHAUST`` counts the runs given label 255, and its sticky bit
``STATUS.label_exhausted`` raises ``fault`` under the reset mask. The RTL of
commit 6166561 counted only a run that found no label to allocate. Behind a
late line a run with no label takes label 255 at once, but it counts as a run
that has a label, so the allocation step, the only source of the event, never
ran for it. Commit e68a2dd counts a run at its first step when it finds no
label or when it sheds. A run that takes label 255 from the previous run it
continues, by its first overlap or on a previous run that a shedding run
marked, is not counted.

The late_exhaust bench run (seed 4 entry) sends line A, then line B with 120
new runs and 132 runs on line A's, then line C on B's new runs and an empty
line D, at a 10 us strobe period:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input
     - Objects closed
     - ``LABEL_EXHAUST``, 6166561
     - ``LABEL_EXHAUST``, e68a2dd
   * - control: line B from 120 ns
     - 252 of 252
     - +0
     - +0
   * - line B from 4.65 us, line C from 120 ns
     - 113 of 252
     - +0, ``label_exhausted`` 0, ``fault`` low
     - +139, ``label_exhausted`` 1, ``fault`` high
   * - line B from 4.715 us with 124 labels held by A, line C from 50 ns
     - 99 of 256
     - +1
     - +158 (157 objects lost, one run that found no label)

``BEATS_LOST`` stays 0 in all three. In the third case the run of line B
that found no label counts, and so does the shedding run of line C on it,
so one object counts twice. The run checks that the count equals the objects
lost (up to one more in the third case), the sticky bit and the ``fault``
pin; on the RTL of 6166561 it fails three checks in the second case
and one in the third. The labeler's unit bench had required no count on its
30 shedding cases; it now requires one for each run of the shedding row.

Layouts of the mended RTL
-------------------------

Each layout ran ``make finish`` from synthesis with four threads. Area is by
``scripts/cell_classes.py`` on ``6_final.def``, skew is the ``clk_core``
registers' spread at the slow corner in func mode from
``scripts/check_clock_trees.tcl`` on the flow's last slow extraction (it
reads R63's 0.364 ns exactly), and the buses are ``make bus-report``.

.. list-table::
   :header-rows: 1
   :widths: 8 38 14 14 10 16

   * - Layout
     - Source
     - Overflow before detailed routing
     - Standard cells (um2)
     - Skew (ns)
     - Buses missed
   * - R63
     - RTL of 6166561, flow of 30cd6b2, built again on this machine
     - 2 tracks, 1 edge
     - 1,318,590
     - 0.364
     - stats word
   * - K1
     - an earlier form of the count, taken from the chosen label, flow of
       30cd6b2
     - 1 track, 1 edge
     - 1,322,678
     - 0.393
     - not run
   * - K2
     - RTL of e68a2dd, flow of 30cd6b2
     - none
     - 1,317,015
     - 0.304
     - stats word 2,723.3 um; index value 853 um between repeaters
   * - K3, R65
     - RTL of e68a2dd, flow of 1d78a9a
     - none
     - 1,317,561
     - 0.318
     - stats word 2,825.3 um

R63 came out of the flow again on this machine identical in area and
overflow, so the runs repeat. K1's count compared the chosen label with 255,
and its register was among the latest endpoints once the tree was built
(+0.32 ns); the setup repair after the tree ended at +0.274 ns against its
margin of 0.25 ns, the power recovery after it gave back nothing, and the
layout missed the area goal. The count of e68a2dd is taken from the step's
conditions.

The global-route overflow of R62 to R64 and of K1 lies at a bottom corner of
the stack of the stats RAM and outline RAM 2 (R61's one track was not
located in its records): the south-east corner in R62 and R63, where the
stats word turns north into the spine, and the south-west corner in K1, where nets from below the stack turn north into the
west channel (``5_1_congestion_repaired.rpt``: capacity 7, usage 8 at x 885.6
to 892.8 um, y 972.0 to 979.2 um, on Metal4; six nets, each from cells below
the stack to cells above it, one of them a clock net). The first global route
of R63 and of K1 had none; it appeared in the second, after the tie sharing
and the detailed placement that follows it (the setup repair on the global
routes did not run, the estimate being over its margin). Routed again in a session of its own, K1's placement
before that second route read none, and so did K1 run with the second route
in the flow's session but without the tie sharing, or without timing weights
(``-critical_nets_percentage 0``). K2 read none with the flow unchanged, and
K3 keeps K2's route. The route guides of K2's second route fill the gcells
beside both corners: 9 Metal2 wires in each of the three gcells west of the
stack, where 15 tracks less the reserve of 0.4 leave 9, and 12 and 13 Metal4
wires at the spine's west side, where the reserve of 0.1 leaves 13. The
margin at those corners is a track or two, so another placement of the same
floorplan can overflow there again; the flow was not changed for it.

K2 missed the index value's repeater spacing, which R63 met: one bit ran
853 um between two buffers of the tree that the placement builds, which the
long-wire ECO left alone as a dont_touch net. Commit 1d78a9a lets the ECO
break the nets of those trees too; on K2's routed database (K3) it put
repeaters on three index value nets of 802, 847 and 853 um, and the longest
run is 790 um.

Sign-off of R65
---------------

R65 is K3, built in ``build/`` by ``make finish`` at commit 1d78a9a (its
DEF is identical to the trial's), with the fill of commit c8e2290, and
signed off with ``make signoff LAYOUT_RUN=R65 LAYOUT_COMMIT=1d78a9a
SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` (``runs/reports/r65_signoff.txt``,
``runs/reports/r65_own_checks.txt``)::

    PASS  slack        39 of 39 items passed, 241 s
    PASS  drc          3 of 3 items passed, 6508 s
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF OPEN apurimac (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record
    clock trees: func   slow  clk_core   clk_core   sinks 10202 (ungated 4439, gated 5763, SRAM 0) insertion min 2.218 mean 2.379 max 2.536 skew 0.318: pass
    check: PASS route_overflow: global routing left 0 tracks over capacity on 0 gcell edges before detailed routing

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R63, R64
     - R65
   * - setup and hold slack (ns)
     - +0.053, +0.061
     - +0.050, +0.067
   * - workload power (mW)
     - 53.73
     - 53.69
   * - standard cells, sign-off (um2)
     - 1,318,606
     - 1,317,566
   * - ``clk_core`` registers at the slow corner (ns)
     - 2.402 to 2.766, skew 0.364
     - 2.218 to 2.536, skew 0.318
   * - global-route overflow
     - 2 tracks on 1 edge
     - none
   * - stats word (um)
     - 2,875.3
     - 2,825.3
   * - index value (um), longest run between repeaters
     - 1,355.2, 748
     - 1,413.2, 790
   * - queue word read (um)
     - 1,046.2
     - 1,119.0

The sign-off ends OPEN on the routing check's ``tool:`` row, tried again on
R65 with the same result, and on the close to window goal (102 cycles, 103
in close_worst). Its drc ran the kit's main, full and density decks, 863
rules, with no marker counted outside the kit's pad and I/O cells, which it
takes as black boxes (713 markers of Pad.fR inside them not counted). The
own checks pass for electromigration, scan shift (four chains, no
mismatch), the four-state reset check and the clock trees in both modes at
both corners. They miss on the stats word (listed) and on Pad.d1R in
``make drc-clips`` at the bond pad (listed). The floorplan check first
missed ``route_overflow`` because the item passed while its row was still
listed; it passed once the rows ``floorplan_route_overflow`` and
``clock_trees`` left ``signoff/pending``.

Not run or not checked: the funnel's margin was read from the route guides
of K2, not from the router's own usage; K1's later stages were not signed
off; the routed timing of the tree nets' new repeaters was judged only by
the ECO's and the sign-off's slack.
