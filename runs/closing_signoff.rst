Closing the sign-off after release 1.0, runs R11 to R14
=======================================================

Release 1.0 (run R10) ended SIGNOFF OPEN with three open items: mutants
(25 of 30), the routing top layer (a ``tool:`` row) and the clock spread of the
pixel port registers. The project's own rows ``line_reports`` and
``bus_report`` were open beside them. This record gives the cause and the fix
of each, and the runs that decided them.

Pixel port registers
--------------------

The sign-off holds the registers on port paths within 0.5 ns of the mean
clock arrival of all the registers of their clock (``signoff help timing``,
clocks). The ECO stage compared the ten pixel port registers with their own
mean, so it found them within 0.05 ns of each other and added nothing, while
the sign-off measured them 0.540 ns ahead of the mean of the 2,100 ``pix_clk``
registers:

::

    port_skew/func/slow_1p08V_125C/pix_clk: 0.54047 ns (at most 0.5),
        u_core.u_pix_rx.data_q[5]$_DFF_PN0_/CLK at 1.364, mean 1.905;
        10 of 10 port registers over

The port registers stand beside their pads, close to the root of the tree.
``flow/eco.tcl`` now takes the mean from the sign-off's SDC helper at the slow
corner, reads each port register's arrival midway between early and late at
that corner, and finds the registers by following each pad net through hold
cells and inverter pairs (the first version followed only direct connections
and missed the seven registers behind hold cells). Each leaf net with early
registers gets one chain of ``sg13g2_buf_2``. Rerun on the routed database of
R10, the ECO put four buffers on each of three leaves and the sign-off read
0.123 ns at the slow corner, 0.090 typical and 0.060 fast. In R13 the pixel
port registers lie 0.12 ns from the mean (see the table below).

Long routed wires
-----------------

The repairs space repeaters by the placement's estimate of each net. The bus
report of R10 found four buses with 925 to 1,580 um of wire between
repeaters against the plan's 800 um. A scan of every routed net of the R10
layout found 184 nets whose path from the driver to a sink exceeded 800 um,
up to 1,737 um for a net whose pins lay 435 um apart. These nets cross an
SRAM strip from north to south. Over an SRAM, Metal1 to Metal4 are blocked
and Metal5 runs east to west, so no layer can carry such a net across, and
the router takes it round the end of the strip.

Each round of the ECO now reads every routed net whose pins spread over a
quarter of the limit, follows its wire from the driver, and puts repeaters at
even steps along the path to its farthest sink when that path exceeds 650 um,
each repeater driving the sinks beyond its step. The rounds go on while such
nets remain. The wire graph procedures moved from the bus report into
``flow/wire_paths.tcl``. In R13 the ECO added 561 repeaters in its first two
rounds and left no routed net over 650 um; the bus report's longest run
between repeaters fell from 1,580 to 648 um.

Line reports
------------

Three faults of the ``LINE_BUSY`` count in ``u_run_labeler`` were found and
fixed in this work:

- The count included the cycles in which the line-end token waited behind
  the issue of closes (825 cycles against 512 to 519 on the late line of the
  overtaken case). Close-side cycles are now left out, with the rule stated
  in the specification (section Throughput).
- When the next line's end overtook a pending report, the running count of
  the overtaking line was marked as reported and dropped, and every later
  line was reported one line late until a reset. Found by the overtaken case
  when it was extended with a line cut short by an early ``pix_sol``.
- The labeler unit bench, brought back to the RTL (its drives landed on the
  clock edge of the gated token buffer), showed that the busy credit dropped
  walk steps and that a line's count ran on into the next line's accumulator
  work. The count now ends with the line's own work, taken from a new
  ``accum_line`` output of ``u_obj_accum``. All ten unit benches pass.

One fault is left open as the row ``cut_line_elapsed``: a line cut short by an
early ``pix_sol`` whose first run reaches the labeler after the next strobe is
timed from that strobe (112 cycles against at least 193, ``make
bench-misses``). A fix that picks the strobe by the line number of the
tokens was tried on a branch. It passed that run, but the collide run's line
cut by a pixel reset then read 1,475 cycles against the bench's 1,428-cycle
bound for every line, and the specification gives no bound for a line cut by
a pixel reset, so the fix was not taken.

Mutants
-------

R11 took the score after the valve_clk phase check (``runs/valve_phase.rst``)
to 26 of 30. Its survivors were the SRAM wrapper's read register held at 1,
bit 3 of the always-5 ``QUEUE_RMW_MAX``, bit 4 of the valve scan counter and
bit 4 of an overtaken report. The extended overtaken case catches the last
one and, in control logic, ``report_pending`` stuck at 0. The sign-off allows
12 bench runs, so the overtaken case runs after the slivers case in one run.

Collide probes
--------------

``make collide-probes``, which CI runs, binds probes inside the core to the
collide run and fails when a collision does not fall in its cycle. After the
reset release moved to a quarter core period after a clock edge and the
labeler's timing changed, four of the ten kinds missed by one to three
cycles (CI on commit 3421b99). The probes now print the distance of each
aimed access from its event, and the run's LINE_COUNT reads and
configuration writes were retimed until all ten fall in their cycle again
(commit 1e0b056). Those offsets follow the design's cycle timing, so any
later change of it needs the probes run again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Source
     - What it decided
   * - R11
     - commit 79750f3, build with ``--record``
     - SIGNOFF FAIL on ``design`` (13 bench runs, 12 allowed) and on the
       mutant row, under which nothing failed any more (26 of 30); setup
       +0.269 ns, hold +0.126 ns, DRC and LVS clean
   * - R12
     - commit 8a476d2, sign-off checks of the layout only
     - the long-wire ECO on a whole flow: DRC, router markers, antennas,
       slack (+0.138 ns setup, +0.112 ns hold), clocks and electrical pass
   * - R13
     - commit 34ada2f, build with ``--record``
     - the closing layout; see below
   * - R14
     - the commit that records R13's figures, from a fresh clone with an
       empty ``build/``
     - the closing whole run; see below

The closing layout, R13
-----------------------

R13 built the layout of commit 34ada2f from synthesis in an empty build and
ran the whole sign-off with ``--record`` from a checkout of d50ba8d, whose
only change is the bench's forked wait (the bench of 34ada2f gave the
sign-off's Verilator build a 15 MB class that had not compiled after 20
minutes; see the commit). It ended:

::

    SIGNOFF OPEN apurimac (not signed off): 27 passed; open: routing;
        not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the ``tool:`` row of the routing top layer, tried again
with ``signoff`` 1.6d on the layouts of R10 and R12 with the same result
(the check counts the 33 bond pads on TopMetal2; ``[routing]`` notes that
ports count too). ``lock`` had no locked folder beside that checkout, and
``record`` wrote the figures instead of comparing them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R10
     - R13
     - Limit
   * - setup slack, func slow (ns)
     - +0.214
     - +0.223
     - 0
   * - hold slack, worst of both modes and corners (ns)
     - +0.118
     - +0.121
     - 0
   * - pixel port registers from the mean, slow / typical / fast (ns)
     - 0.540 / 0.350 / 0.237
     - 0.105 / 0.074 / 0.045
     - 0.5
   * - ring port registers from the mean, slow (ns)
     - 0.476
     - 0.496
     - 1.2
   * - mutants, all / control
     - 25 / 17 of 30 / 20
     - 27 / 17 of 30 / 20
     - 26 / 14
   * - coverage, lines / branches
     - 99.1% / 96.9%
     - 99.3% / 97.4%
     - 90%
   * - cells at synthesis, with buffers / without
     - 52,958 / 51,014
     - 53,369 / 51,362
     - 62,000
   * - cell area (um2), utilization of the core box
     - 1,475,566, 50.0%
     - 1,495,483, 50.4%
     - 
   * - workload power (mW)
     - 58.1
     - 58.3
     - 
   * - static IR drop, worst rail
     - 0.68%
     - 0.69%
     - 3%
   * - router and KLayout DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, clean
   * - bench line cycles / close to window / queue RMW
     - 517 / 41 / 5
     - 518 / 41 / 5
     - 519 / 43 / 5

The own checks on R13: the scan shift simulation passes four patterns
through four chains of 3,137 to 3,138 flops, the four-state check finds no
unknown output on the RTL or the routed netlist, the current-density check
passes (worst 0.311 of 1.0 mA/um on Metal1 and 0.551 of 10 mA a cut on
TopVia2), the floorplan check passes all items but utilization (51.4% on the
L, row ``floorplan_utilization``), and the bus report has 4 misses
(``runs/bus_report.rst``, row ``bus_report``).

The closing run, R14
--------------------

R14 cloned commit 3421b99, which records R13's figures in
``runs/signoff.csv``, into a fresh folder beside the locked limits, with an
empty ``build/`` and an empty ``HOME``, and ran ``make signoff
LAYOUT_RUN=R14``. Synthesis and the flow rebuilt the layout of R13: the
placed, clock-tree, routed, ECO and final DEFs have the same content. The
sign-off ended:

::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 33 nets above Metal5: clk_core on TopMetal2 at
            789.000 105.000 um, ... [open: tool: ...]
    SIGNOFF OPEN apurimac (not signed off): 29 passed; open: routing;
        not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` pass (all 19 figures within 2% of R13's). The own
checks that ``make signoff`` runs after it gave: ``em`` PASSED, scan shift 0
mismatches in four patterns, four-state check 0 unknown samples on both
netlists, floorplan check OPEN (utilization only, a pending row), bus report
FAIL with the 4 misses of R13 (a pending row). ``make signoff`` therefore
exits with an error, from the bus report. The check lines are in
``reports/r14_signoff.txt``.

The mutant survivors of R14 are the SRAM wrapper's read register held at 1,
bit 3 of the always-5 ``QUEUE_RMW_MAX`` and bit 4 of the valve scan counter
(all modules), and in control logic ``report_pending`` stuck at 0 as the
condition of ``report_busy`` alone, ``init_index[7]`` inverted and the read
enable of an outline SRAM wrapper stuck at 1. The ``report_pending`` mutant
changes only the value loaded into ``report_busy`` in the overtaken branch,
so the overtaken report goes out with whatever figure the register held
before. A scratch copy with the whole branch disabled fails the overtaken
case, but the sign-off's narrower mutant passes every run; the likely
reason, not traced, is that the figure held before also lies within the
512 to 519 cycles that the run accepts. The control draw passes with 17 of
20.

After R14, the collide probes of CI showed four collisions out of their
cycles (section Collide probes). Commit 1e0b056 retimed the collide run; CI
on a clean clone of it with an empty ``HOME`` passed all six steps in 8
minutes 12 seconds, with mutants 27 of 30 and 17 of 20, and ``make
collide-probes`` passing. The layout and every other bench run are
unchanged by it; no whole sign-off ran on that commit.
