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

Still open
----------

The labeler passes one previous run a cycle, so a run that lies between two
runs of the line before costs two steps whether it sheds or not. The
late_zigzag run (a listed miss of ``make bench-misses``) sends line A and
the late line B as above and then such runs, two in each beat of line C from
50 ns:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Zigzag beats of line C (``+zigzag_beats``)
     - Beats lost
     - FIFO peak
   * - 20
     - 0
     - 107
   * - 26
     - 0
     - 118
   * - 30
     - 1
     - 125
   * - 66, the envelope's edge (the listed run)
     - 66 (67 on b65a15b)
     - 127

At the envelope's edge such a line needs the whole FIFO from an idle
pipeline, so any work that a late line leaves overflows it. Meeting it would
need a labeler that passes two previous runs in a cycle or about 70 more FIFO
entries; neither was tried.

Checks run on commit 89c1c91: the bench (12 of 12), the unit benches, the
close and collide probes, ``make bench-misses`` (the three listed misses
fail as listed) and ``make eco-bench``. The late_tail run passes with
seeds 1 to 4 and fails in all three cases on b65a15b with each of them.
