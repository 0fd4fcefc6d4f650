Walk ahead of the tokens, closes given up at the backlog limit, aged stamps
==========================================================================

Three faults of the labeler on R58's RTL (commit 96dde7a), each shown by a
bench run that fails there and passes from commit 5303302 on:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Run
     - Input
     - 96dde7a
     - 5303302
   * - map_room
     - 113 staircase objects of 16 columns, rejected by area, then lines
       whose walk needs close-map room while both maps hold earlier walks
     - ``BEATS_LOST`` 474
     - 0
   * - late_line
     - one run in the last beats of a late line, right of 254 previous runs,
       then a line of 255 runs
     - ``BEATS_LOST`` 41
     - 0
   * - elapsed_wrap
     - a 100-beat line that ends 48 periods after its strobe
     - ``LINE_ELAPSED_MAX`` 3,080
     - 4,095

Causes and mends
----------------

A walk that needed map room while both close maps held earlier walks stood
until the older map was empty, at the decision pace of 32 cycles for each
object paced as a 16-column one, and the FIFO overflowed. The walk now
waits only below 64 beats; at 64 the queued map is folded into the pending
map, whose closes go out marked as by the window budget, and the walk takes
the queued map. The need is registered, which keeps the fold off the step
logic.

The walk passed the previous line's runs only at tokens, so a run late in a
line first passed every previous run left of it, one a cycle, after the
line's last beat. The extractor now reports its open line and the lowest
pixel at which any of its runs to come can start (``front_start``), and the
labeler opens the line at its first beat and passes each previous run left
of that frontier while no token waits.

The figures' 16-bit stamps wrapped after 65,536 cycles. They now keep 12
bits and a flag set when their age reaches 4,095.

Written first as a third choice of the 256-bit map registers, the fold cost
1,350 cells in unit synthesis; as an OR under the promote and fold
conditions it costs none. A close straight from the walk could pass the
window limits on the fold's flag in the cycle after the map emptied (commit
659bd3c takes the flag only while the map holds closes).

The new walk finds the closes of a run-free line as the beats pass, so the
latency, slivers and collide runs were retimed to reach their paths again
(commit 53fbd56): the latency run's 16 objects now close after a period
without a line (close to window 102 cycles), and the slivers line reads
``LINE_ELAPSED`` 778 cycles where it read 1,421. The close_worst run measures
103 cycles against a derived bound of 105 (specification, Close to window
schedule).

Layouts
-------

Flow runs of the final RTL, figures by ``scripts/cell_classes.py`` on the
routed DEF, the flow's own slack, and ``make bus-report``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R58
     - L1 (release 1.4 flow, RTL of 1e1baa5)
     - L1 (5303302)
     - L3 (ec18687)
   * - Standard cells, um2
     - 1,321,536
     - 1,332,158
     - 1,335,774
     - 1,330,900
   * - Repeaters, um2
     - 79,792
     - 86,131
     - 86,812
     - 87,262
   * - Setup / hold slack, ns
     - +0.255 / +0.058
     - +0.35 / +0.07
     - +0.45 / +0.07
     - +0.40 / +0.08
   * - Stats word, um
     - 3,915.4
     - not run
     - 2,614.5
     - 2,443.7
   * - Queue word read, um
     - 1,490.7
     - not run
     - 1,995.6
     - within 1,366
   * - Index value, um
     - 1,670.6
     - not run
     - within 1,622
     - 1,141.9

A fourth layout that also held the fanout trees' leaves out of the
placement's repair gave 1,349,322 um2. Synthesis of 5303302 gives 1,000,611
um2 against 1,001,696 for 96dde7a; the setup repair after the clock tree
starts from -3.4 ns on the labeler's step and close-map paths and resizes
about 28,000 cells, and its area varies by several thousand um2 from run to
run. The area goal stays open. The sign-off of L3 is run R60.
