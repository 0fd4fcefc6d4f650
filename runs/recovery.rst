Power and area recovery, release 1.4
====================================

Release 1.3 (layout of R33) used 57.39 mW on the workload and
1,391,204 um2 of standard cells, against 53,304 cells and 998,346 um2 at
synthesis. This record says where the cells and the power went, what the
flow changes, and what the runs R35 to R55 gave. The goals are at most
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
     -
     - 0
     - the flow of release 1.4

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
