Labels shed behind a late line
==============================

A line whose last beats carry work up to the envelope's margin and that ends
shortly before the next strobe left that work to the next line's period. The
next line may begin 50 ns after the strobe, and its beats filled the FIFO
while the labeler finished the late line at two accumulator cycles for each
continuing run. The RTL of commit b65a15b lost beats on lines that each lie
inside the envelope:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Input (late_tail run): line B from 4.65 us with 132 runs continuing
       line A's in its last 66 beats, then line C
     - b65a15b, beats lost
     - 89c1c91, beats lost
     - 89c1c91, FIFO peak
   * - C: 120 runs continuing B's, beats 0 to 59, from 120 ns
     - 64
     - 0
     - 97
   * - C as above, from 300 ns
     - 46
     - 0
     - 92
   * - C: 132 runs continuing B's, beats 0 to 65, from 50 ns
     - 74
     - 0
     - 102

The labeler now notes a line that is still open at a strobe. From that
strobe until the line after it has ended, a run that has no label yet takes
label 255 at once while the FIFO holds 64 beats or more, and its merges into
label 255 send nothing to the accumulator. The peaks come from ``make
backlog-probes``, which reads the fill that the core side of the FIFO sees.

Zigzag behind the late line
---------------------------

The labeler passed one previous run a cycle, so a run that lies between two
runs of the line before cost two steps whether it shed or not. The
late_zigzag run sends line A and the late line B as above and then such
runs, two in each beat of line C from 50 ns. On commit 89c1c91 it was a
listed miss of ``make bench-misses``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Zigzag beats of line C (``+zigzag_beats``)
     - Beats lost, 89c1c91
     - FIFO peak, 89c1c91
     - Beats lost, 6166561
     - FIFO peak, 6166561
   * - 20
     - 0
     - 107
     - 0
     - 82
   * - 26
     - 0
     - 118
     - 0
     - 85
   * - 30
     - 1
     - 125
     - 0
     - 86
   * - 40, 50, 60
     - not run
     - not run
     - 0
     - 90, 94, 98
   * - 66, the envelope's edge
     - 66 (67 on b65a15b)
     - 127
     - 0
     - 101

Commit 6166561 lets a run with label 255 finish, while the labeler sheds, in
the step that passes the previous run before it when it also touches the
next previous run and ends within it. That run is marked, and the step that
meets it first merges its root into label 255: the next run's overlap, which
then takes label 255 whatever the shedding, or the marked run's own pass,
which then finishes no run. Such a merge sends nothing to the accumulator.
A zigzag run then costs one step while the labeler sheds, and two below the
backlog limit as before. The peaks of 6166561 come from ``make
backlog-probes`` style runs (the bench with ``tests/probes/backlog_probes.sv``
bound, seed 4), one for each length. The late_zigzag run joined the bench's
seed 4 entry and left the listed misses.

The labeler unit bench gained 30 cases of bars under a row whose runs shed
labels left of a random cut (the bench forces the labeler's shedding flag for
those runs), mostly lying between two bars. Objects that touch a shedding run
must not close, and every other object must close with its exact record.
Making that check work needed a fix of the bench: its close check kept the
index of the previous match in a static variable, so once the list of
expected objects was empty, any close passed. Three copies of the RTL
outside the repository fail the new cases: without the merge at a marked
run's pass (222 errors), without the forced label 255 at a marked run's
overlap (12), and without the hold of the close at a marked run's pass
(247). A fourth, without the hold of the tail skip while a run is marked,
passes, because the step and the skip then share the cycle and the merge
still happens.

Checks run on commit 89c1c91: the bench (12 of 12), the unit benches, the
close and collide probes, ``make bench-misses`` (the three listed misses
fail as listed) and ``make eco-bench``. On commit 6166561: the bench (12 of
12, with late_zigzag in the seed 4 entry), the unit benches, the close and
collide probes and ``make bench-misses`` (the two close-to-window misses fail
as listed). The late_tail run passes with seeds 1 to 4 and fails in all
three cases on b65a15b with each of them.
