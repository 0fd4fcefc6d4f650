Closes ahead of runs, stale objects and the close latency (R58)
===============================================================

The RTL of release 1.4 (commit c6c59a3) had three faults that the bench did
not show:

* A close waits in the operation path until ``u_obj_decide`` can take it,
  and every run behind it waits as long. The labeler issued closes whenever
  ``decide_wait`` was at most 7 and fewer than six were in flight, and the
  backlog bound held only the closes of the current walk, only while the free
  map was empty. Lines after a gap, lines of label waits and lines behind
  spilled closes lost beats although they lie within the run-density
  envelope.
* Line numbers are 11 bits and nothing recorded how long an open object had
  waited for its next line. After a pause of more than 1,024 line periods
  the signed late test at insert read a window 1,031 lines old as one 1,017
  lines ahead, and the valve fired 2,048 lines after the object. A pause of a
  multiple of 2,048 periods made a new line look consecutive to an old one.
* ``CLOSE_LATENCY`` was stamped at the record read, so it left out the time a
  close waited between the labeler's issue and the read (41 cycles read,
  about 134 from the issue on the latency case).

Mends
-----

The labeler counts the closes that may send windows from their issue until
``u_obj_accum`` reads them (``close_read``) and issues one only while fewer
than two are counted below a FIFO fill of 48 beats (``PIX_BACKLOG_NEAR``,
a second flag of ``u_pix_rx``), fewer than one from 48 to 63, and no close of
any kind from 64, whichever walk it belongs to. A close issued while the
window budget is spent is marked at its issue and not counted. A run that
needs a label while the fill is at 64 or more takes label 255 at once, since
no close goes out to return one. The old ``close_hold`` is gone.

Every line number held for the walk carries a stale mark, set when
``line_now`` reaches the number plus 1,024. The extractor marks its open line
and its tokens, the labeler its current and previous line and each close map,
and a close of a stale line carries the mark through ``u_obj_accum`` and
``u_obj_decide`` to ``u_win_queue``, which counts its windows late. A stale
previous line forces a line gap, and a line that arrives stale reads
``LINE_ELAPSED`` 4,095. Both marks of a close ride in fields that a close did
not use: the budget mark in ``op_new``, the stale mark in bit 0 of the third
class count.

A close carries its issue cycle in its first two class count fields, so
``CLOSE_LATENCY`` counts from the issue.

Tests before and after
----------------------

The new bench runs are ``backlog`` (cases a to d as specified, and case e,
eight 16-column objects followed by 100 new runs right of them) and
``stale``. ``make close-probes`` times every close of the latency case from
the labeler's operation port to the write-back of its last window.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - RTL of c6c59a3
     - RTL of R58
   * - backlog a, after a line gap
     - 134 beats lost
     - 0
   * - backlog b, label waits in one walk
     - 66 beats lost
     - 0
   * - backlog c, spilled closes with label waits
     - 213 beats lost
     - 0
   * - backlog d, spilled closes, no label waits
     - 182 beats lost, 34 of 50 objects ejected
     - 0, 50 of 50
   * - backlog e, eight 16-column objects, 100 new runs
     - 25 beats lost
     - 0
   * - stale, pause of 1,330 periods
     - ``LATE_WINDOWS`` 0, valve 150 fires 2,048 lines late
     - ``LATE_WINDOWS`` 1, no firing
   * - stale, pause of 2,049 periods, number reads consecutive
     - the old object continued
     - the old object closes late, the run opens a new object
   * - close probes, worst close to last window
     - 134 cycles measured, ``CLOSE_LATENCY_MAX`` 41
     - 101 measured, ``CLOSE_LATENCY_MAX`` 102
   * - labels run, line of 256 runs at *x* = 4 *k* + 2 after 256 at 4 *k*
     - 151 runs of label 255, 587 busy, 1,017 elapsed
     - 183 runs of label 255, 642 busy, 935 elapsed
   * - slivers run, ``LINE_ELAPSED`` and worst ``CLOSE_WAIT``
     - 1,420 and 62
     - 1,421 and 963

The figures of c6c59a3 are those of the new runs on that commit's RTL, each
seen to fail there. All 12 bench runs, the collide and close probes and the
ten unit benches pass on the RTL of R58.

Layout
------

The mended RTL was laid out anew with the flow of release 1.4 (run R58,
working checkout of commit 3935524, ``signoff run --record``). The global
route that detailed routing starts from had no overflow, but the floorplan
check read 1 track: the router keeps an earlier route's congestion markers
when the new route stores none. The flow now clears them before the full
route (commit a78c247), which rebuilt the same DEF byte for byte and
reads 0 tracks. Run R59, ``make signoff`` in a fresh clone of commit 4c56a51
with an empty ``build/`` and ``HOME``, built the same DEF again and ended
SIGNOFF OPEN with the two goals and the routing row listed and the record
19 of 19 (``reports/r59_signoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R56 (release 1.4)
     - R58
   * - cells at synthesis
     - 53,337
     - 54,047
   * - standard cells, area
     - 69,708, 1,318,100 um2
     - 70,518, 1,321,536 um2 (goal 1,320,000)
   * - logic, clock buffers, repeaters, hold delay cells
     - 366,678, 44,930, 81,574 and 4,788 um2 (526 cells)
     - 376,196, 41,800, 79,792 and 4,106 um2 (447 cells)
   * - workload power (typical), clock part
     - 53.65 mW, 14.21 mW
     - 54.01 mW, 14.52 mW
   * - setup slack, func and shift (slow)
     - +0.282 ns, +2.000 ns
     - +0.255 ns, +1.872 ns
   * - hold slack (fast)
     - +0.070 ns
     - +0.058 ns
   * - wire length
     - 4,804,691 um
     - 4,833,771 um
   * - static IR drop
     - 0.68%
     - 0.56%
   * - ``clk_core`` skew (slow), ``scan_clk`` over all sinks
     - 0.488 ns, 0.529 ns (bounds 0.35 and 0.50)
     - 0.265 ns, 0.320 ns
   * - long buses over their limit
     - stats word 3,082.7 um
     - stats word 3,915.4 um, queue word read 1,490.7 um (limit 1,366),
       index value 1,670.6 um (limit 1,622)
   * - sign-off
     - OPEN, routing ``tool:`` row
     - FAIL on two goals (close to window 102 cycles, cell area), routing
       ``tool:`` row open

The logic grew by 1,463 cells and 9,518 um2 with the same flow, and
synthesis gives 710 more cells than for R56. Unit syntheses of the mended
units moved by up to 4,000 um2 either way between edits that changed no
logic, so this run does not separate the mends' own gates from the
synthesizer's timing-driven mapping. The clock tree, the repeaters and the
hold cells came out 6,100 um2 smaller. The clock plan passes in every group
(``make clock-trees`` on the sign-off's parasitics).

Left open
---------

* The 43-cycle close to window limit is missed: 102 cycles on the latency
  case. The labeler cannot tell a close's window count at issue, and a line
  of 1-window objects needs two closes in flight to close at 2 cycles each,
  so a 16-column object waits for the windows of those ahead. One close in
  flight until it is taken would meet 43 at about 6 cycles per 1-window
  object, which the worst line cannot afford (derived, not run).
* The cell area is 1,536 um2 over its goal. No recovery was tried in this
  run.
* Two buses passed in R56 and miss in R58, with the flow unchanged: the
  queue word read by 125 um and the index value by 49 um. No fix was tried.
* A walk that waits for room in the close maps lets the older map's closes
  go whatever the FIFO fill, one unread close that may send windows at a
  time. Both maps hold earlier walks only when a line's closes run past the
  end of the next line. Beats can then be lost, and the specification says
  so. The backlog run never reached that case.
* The sign-off's mutant check passed its bars with five survivors (9, 23,
  25, 95 and 104), listed in ``reports/r58_signoff.txt``. Four change
  nothing at the pins, and 25 changes the scan's valve order, which no
  document fixes (``mutants_overlap.rst``). The arguments were reasoned from
  the RTL and the mutated netlist, and no mutant was simulated again.
