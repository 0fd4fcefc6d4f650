The pixel front end in its region, and the pixel data word's trees
==================================================================

This record covers the last open bus of the outline of the second freeze:
the pixel data word, ``data_q`` of ``u_pix_rx``, which runs from the ten
pixel port registers at the core's west edge to all 128 entries of the pixel
FIFO. In the layout of release 1.2 (R27, R28) it ran 993.0 um on average from
each bit's driver to its farthest sink against the bus plan's 815 um. It
covers the experiment runs P1 to P10, judged at placement and global route,
and the flow runs R29 to R33, judged by ``make bus-report`` on the routed
layout. Commits aab7b74 (flow) and 354668d (bus plan) carry the result.

What the bus report measures
----------------------------

``scripts/bus_report.tcl`` follows each bit through its repeaters along the
routed wires of the DEF and takes the path to the bit's farthest sink. Its
planned length is the distance in x and y from the port registers to the far
corner of the front end's planned region (bus plan, section Buses). A path
can reach that figure only if it runs straight in x and y to an entry that
stands at the region's corner.

The cause in R27
----------------

Two things made the word long, and an analysis script (outside the
repository) printed each bit's farthest sink with its straight distance:

- The placer put the FIFO north of the port registers, from y 1,697 to 2,234
  at its 2nd and 98th percentiles, while the placement step moves the port
  registers to the mean height of their pads (y 1,789.9) only after global
  placement. The farthest entries lay 775 to 945 um from the drivers in a
  straight line.
- The repair's buffer trees of the eight nets (up to 5 levels of
  ``buf_1``, each net a few hundred um of wire to up to eight loads) add
  to that: a net with many spread loads is routed as a short tree, and the
  path from its driver to one load can run most of the tree's length.

Runs
----

P1 to P10 ran the flow's scripts from a copy, from the floorplan of R27 to
global routing after repair, with four threads. "Overflow" is the global
router's overflow after the first route and after repair, and "straight"
the mean over the bits of the straight distance from the driver to the
farthest sink after placement.

.. list-table::
   :header-rows: 1
   :widths: 7 40 12 12 29

   * - Run
     - Flow
     - Straight (um)
     - Overflow
     - What it decided
   * - R27
     - release 1.2
     - 862.5
     - 0, 0
     - The start.
   * - P1
     - port registers fixed beside their pads before global placement
     - 864.2
     - not routed
     - The FIFO stayed north (y 1,705 to 2,208): the registers alone do not
       draw it.
   * - P2
     - P1 and an inclusive region of ``u_pix_rx``'s named cells, y 1,534
       to 2,046 across the west column
     - 481 to 731 for six bits, 1,381 and 1,411 for two
     - 1,190, 2,451
     - Two bits reached a lockup latch 1,100 um away: the latch after a
       chain's head stood halfway to the next domain's first flop.
   * - P3
     - P2 and each lockup latch beside its launching flop
     - 530.3
     - 872, 2,597
     - Overflow at the region's upper and lower edges, on the vertical
       layers.
   * - P4
     - P3 with the plan's band of release 1.2 (y 1,620.5 to 2,089.7)
     - 432.4
     - 868, 1,544
     - The same edges overflowed. The region held the named cells only: the
       FIFO's read multiplexer and write decoder (about 2,000 unnamed cells
       at this stage) were pushed to its edges, and the wires between them
       crossed the edges.
   * - P5
     - P4 and, in the region, every combinational cell whose inputs all
       come from the region's cells
     - 729.4
     - 27, 26
     - The edge overflow was gone. The band was sized for the named cells
       only, and the FIFO now filled all of it.
   * - P6
     - P5 with a band centred on the port registers and sized for the named
       and unnamed cells at 0.60 (y 1,510.05 to 2,069.75)
     - 663.8
     - 6, 17
     - The remaining overflow lay at the column's east edge beside rows T5
       and T4 (x 835 to 893, y 943 to 1,058), where every route between CL
       and the column's north half passes the SRAMs' west edge. The placer
       had also swapped the last-run table and the labeler's other logic
       between the column and CL.
   * - P7
     - P6 and a region for the last-run table in its planned band
     - not measured
     - 28,387, 3,738
     - Dropped: the second region choked the column.
   * - P8
     - P6 and a density cap of 40% at x 780 to 867.84, y 900 to 1,100
     - 688.4
     - 3, 3
     - The overflow moved just north of the cap.
   * - P9
     - P7 and P8
     - not measured
     - 27,508, 4,200
     - Dropped, as P7.
   * - P10
     - P8 with the cap up to y 1,250
     - not measured
     - 0, 2
     - Two tracks in CL's centre after the incremental route of the
       repaired nets. A full global route of the same repaired placement
       ended with none.

R29 to R33 ran the committed flow's scripts (``make finish``, then
``make bus-report``) in the working checkout, from the floorplan to the
filled GDS. "Word" is the bus report's mean path to the farthest sink and
its longest bit, against the plan's 796 um.

.. list-table::
   :header-rows: 1
   :widths: 7 43 12 10 28

   * - Run
     - Flow
     - Word (um)
     - Overflow before detailed routing
     - What it decided
   * - R29
     - P10, and a full global route of the repaired placement
     - 853.4, 1,071.5
     - 0
     - The region works, but the paths ran 1.2 times the straight distance
       (700.5 um) to the farthest entries, through the repair's trees.
   * - R30
     - R29 and, for each bit, a tree of eight-way groups with a buffer at
       each group's centre
     - 1,887.4, 2,406.2
     - 1
     - Legalization keeps cells that are in no group out of a region, so
       every new buffer stood outside the region's edges. The global router
       ended after 18 of its rounds with 1 track over, at the corner of row
       T3 and the column, while the overflow was still falling.
   * - R31
     - R30 with the region dropped after global placement and 50 rounds of
       global routing
     - 886.2, 1,009.4
     - 0
     - Paths still ran 1.7 to 2.5 times the straight distance to some
       entries: a group's buffer at its centre drove up to eight buffers
       spread over half the region, whose net the router built as a short
       tree with long paths through it.
   * - R32
     - R31 with each tree built from the driver down, halving the sinks,
       each buffer at the point of its group's box nearest to its parent
     - 812.9, 990.8
     - 0
     - Five bits ran within 1.05 of the straight distance. In the other
       three, the setup repair after the clock tree had rebuilt half of the
       tree (it took out 4,433 buffers across the chip and put in 4,324),
       with a net of 513 um to five inverters.
   * - R33
     - R32 with each tree's buffers and the nets above its leaves kept as
       built (dont_touch)
     - 726.0, 774.8
     - 0
     - Closed: every bit within its bound. Each bit's longest path (664 to
       775 um) is within 1.07 times the straight distance to its farthest
       sink (664 to 748 um).

Why the tree is built so
------------------------

A buffer placed at the point of its group's box nearest to its parent
(each coordinate clamped to the box) lies on a shortest path in x and y from
the parent to every point in the box, and a net of one driver and two loads
is routed along such paths, since its Steiner point is the median of the
three pins in each coordinate. Halving the sinks down to groups of eight
therefore gives every sink a path from the driver as long as its straight
distance, but for legalization and the leaf net's spread. Each tree has 32
buffers (16 leaves of ``buf_2`` and 16 of ``buf_4`` above them) for 129 sinks
(128 entries and the next flop of the scan chain). The leaves' nets stay
free, so that hold repair can still add delay ahead of an entry.

The front end's region serves global placement only. Legalization keeps
cells that are in no group out of a region, and the buffers that the tree,
the clock tree and the repairs add join none, so the flow removes the region
once global placement is done (R30).

What was not done, and what remains
-----------------------------------

- The region and the cap were judged at global route on the placement of
  R27's netlist; no other placement seed or outline was tried.
- The last-run table and the run extractor are not held in regions. In R33
  the last-run table stands in its planned band; the run extractor stands
  east of its planned region (bus plan, section Planned regions). The bounds
  of the buses that end there are loose.
- Only the pixel data word gets the tree. The index value (8 bits to the
  255 entries of the last-run table) has the same shape and runs 937.2 um
  against its loose bound of 1,298 in R33; it was left to the repair.

Release 1.3: R34
----------------

R33's sign-off ran with ``--record`` on the working checkout of commit
354668d and wrote ``runs/signoff.csv``, which commit d37c0d1 (release 1.3)
holds; its console lines are in ``reports/r33_signoff.txt``. It ended
SIGNOFF OPEN with 28 checks passing and the routing top layer open, a
``tool:`` row.

The release run R34 cloned commit d37c0d1 into a fresh folder beside the
locked limits, with an empty ``build/`` and ``HOME``, and ran
``make signoff LAYOUT_RUN=R34``. Synthesis and the layout from the floorplan
to the filled GDS gave the same DEF as R33, byte for byte. The sign-off
ended SIGNOFF OPEN with 29 checks passing, the record among them (19 of 19
figures within 2% of R33's), and the routing top layer open
(``reports/r34_signoff.txt``). Every own check passed on that layout: the
clock trees in both modes at both corners, the scan shift (four patterns
through the four chains, 0 mismatches), the four-state check (0 unknown
samples on the RTL and the routed netlist), the current density
(worst 0.380 of 1.0 mA/um, Metal1), the floorplan check on the routed
layout (40 items, utilization 47.1%, no global-route overflow) and the bus
report (all eleven buses within the plan). Then ``signoff run --release`` on the same build, under whose bars an open item fails, ended SIGNOFF FAIL on that row alone, with the same 29 checks passing (``reports/r34_release.txt``).

Figures of R33 and R34 against release 1.2 (R27), from the sign-off's
report and ``scripts/cell_classes.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - R27 (release 1.2)
     - R33, R34 (release 1.3)
   * - pixel data word, mean path to the farthest entry (um)
     - 993.0 (bound 815)
     - 726.0 (bound 796)
   * - setup slack, slow corner (ns)
     - +0.251
     - +0.295
   * - hold slack, all corners (ns)
     - +0.129
     - +0.136
   * - workload power, clock (mW)
     - 56.69, 16.79
     - 57.39, 17.49
   * - wire length (um)
     - 4,682,710
     - 4,818,228
   * - standard cells, area (um2)
     - 75,287, 1,393,447
     - 75,314, 1,391,204
   * - hold delay cells
     - 3,368
     - 3,808
   * - IR drop, VDD and VSS
     - 0.721%, 0.762%
     - 0.71%, 0.71%
