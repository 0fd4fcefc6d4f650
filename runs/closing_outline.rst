Outline of the second freeze and the routed buses
=================================================

After release 1.0 two own checks stayed open on the closing layout of R13 and
R14: the floorplan check on utilization (51.4% on the L against 47% +-2) and
the bus report (4 misses). These runs closed both. Runs B1 to B3 and X1 to X3
were made on one machine from the working tree, R15 from commit e46a6c2.
Every flow figure below is the flow's own at the slow corner, unless it is
marked as the sign-off's.

Utilization
-----------

The label release, the clock gates and the fixes of LINE_BUSY came after the
first RTL freeze, and their cells took 1,272,838 um2 at global placement on
the freeze's outline, whose core was sized for 1,091,280 um2. The die of that
freeze is a locked goal, so the core could only grow into the pad ring. B1
rebuilt the layout of R14 from d18e591 and gave the same figures (setup
+0.223 ns in the bus report's timing, 51.4% in ``make check-floorplan``).

The pad ring kept 70 um between the die edge and the bond pads and 40 um
between the I/O cells and the core. The seal ring that the kit's script draws
ends 36.4 um inside the die edge (measured on its GDS), and the kit
recommends 25 um between a pad and the seal ring, so the bond pads now start
at 62 um. The core ring reaches 16.5 um from the core edge, so 20 um leaves it
3.5 um to the I/O cells. B2 took these with a core of 2,225.28 x 2,226.42 um
in the same 2,889.60 x 2,891.70 um die, and stood each SRAM's read register
beside its data-out pin (see below)::

    check: PASS utilization: 48.7% on the L of 4403918 um2 (cells 1272838, macros 872548 um2), target 47% +-2

Global routing overflow after repair fell from about 544 tracks to 33, and
the flow closed with setup +0.24 ns and hold +0.14 ns. The specification
records the second freeze (section RTL freeze). 47% itself would take a core
of about 2,266 um a side and a die of about 2,930 um, over the goal.

Long buses
----------

On B2 the bus report still had four misses against the plan of the first
freeze:

::

    bus: MISS stats word: mean routed length 1337.7 um exceeds the planned 900 um by more than 25%
    bus: MISS queue word write-back: 20747 um on Metal5 along the strips, more on Metal3; 0 um over the SRAMs off Metal5
    bus: MISS pixel data word: mean routed length 966.8 um exceeds the planned 280 um by more than 25%
    bus: MISS u_core.u_run_labeler.index_value: 8 of 8 bits span more than a quarter of the core (494 x 794 um), not in the plan

Three causes lay behind them:

- The placer had pulled the stats RAM's read register over the strips
  towards the word's far users, 759 um of wire from the pins on R14. The flow
  now stands every SRAM read register beside its data-out pin, as the plan
  has it, and that stage is 38 um.
- The plan gave centre-to-centre distances, while the report measures each
  bit's routed length to its farthest sink. The pixel data word fans out to
  the 128 FIFO entries, which no placement brings within 350 um of the pads.
  The plan of the second freeze gives each bus the length of its planned route
  to the farthest point of the sink's planned region, derived from the
  floorplan (Apurimac-EJS bus plan, section Buses), and lists the index value
  of the label release.
- The router was free to put the wide words on any layer, and it put more
  of the queue write-back word on Metal3 than on Metal5, the layer that the
  plan keeps for them. The outline and queue words are now routed on Metal4
  and Metal5 (``strip_word_nets``).

Fences tried and dropped
------------------------

To hold the plan's places, B3 fenced ``u_obj_decide`` and the stats word's
station into a 400 um band at the spine in CO, and ``u_pix_rx`` into a 560 um
band of the west column at the pixel data pads, together with the layer range.
Global routing then overflowed on 1,251 tracks, most of them under T3 at the
spine, and the routed setup slack fell to -0.74 ns before the ECO, so the run
was stopped there. X1 (the fences without the layer range) and X3 (the FIFO
fence and the layer range) overflowed as well, and X2 (the layer range without
fences) did not. The fences were taken out.

.. list-table::
   :header-rows: 1

   * - Run
     - Change on B2
     - Overflow after repair (tracks)
     - Setup at global route (ns)
     - Outcome
   * - B3
     - both fences and the layer range
     - 1,251
     - +0.02 (-0.74 after detailed routing)
     - stopped
   * - X1
     - both fences
     - 1,217
     - -0.27
     - stopped at routing
   * - X3
     - FIFO fence and the layer range
     - 1,514
     - -0.14
     - stopped at routing
   * - X2
     - the layer range
     - 42
     - +0.45
     - finished, setup +0.34 ns, hold +0.14 ns

On X2 the sign-off's timing group passed (setup +0.221 ns, hold +0.133 ns),
and the bus report passed with the plan of the second freeze. R15 rebuilt
X2's layout from commit e46a6c2 and gave the same DEF.

Whole sign-off of R15
---------------------

R15 ran the whole sign-off with ``--record`` on the layout of e46a6c2 and
wrote ``runs/signoff.csv``. Every check passed but two: the routing top
layer, the ``tool:`` row, and DRC, which found one window short of Metal2::

    FAIL  drc          3 of 4 items passed, 1125 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 800.00) in apurimac

The marker is the centre of the window from (800, 400) to (1,600, 1,200),
which holds part of CL, where the labeler's logic is densest, and the SRAMs
of rows B1, T5 and T4 beside it. Measured on the GDS with the SRAMs' own
shapes, it held 24.4% of Metal2, every other window at least 25.2%. Metal2
has the least drawn metal of the lower layers (12.4% of the die), and the fill
kept 0.6 um from its wires. The fill now keeps 0.45 um from Metal2 wires
(M2Fil.c asks 0.42) and ends with a 0.6 um tile on a 1.2 um pitch on Metal2;
the window then holds 25.8%, and the least window 25.8%. This changes the
GDS only. Trials with either change alone gave 25.4% (the margin) and 24.7%
(the tile).

The own checks on R15 passed: current density, the scan shift simulation
(four patterns, 0 mismatches), the four-state check, and the bus report with
11 buses within the plan. The floorplan check passed but for the pad list,
which ``make pad-list`` then wrote from R15 (every pad moved with the pad
ring).

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (first freeze's outline)
     - R15
   * - Utilization on the L at global placement
     - 51.4%
     - 48.7%
   * - Global routing overflow after repair
     - about 544 tracks
     - 42 tracks
   * - Setup, hold (sign-off)
     - +0.223, +0.121 ns
     - +0.221, +0.133 ns
   * - Standard-cell area after routing
     - 1,495,483 um2
     - 1,478,032 um2
   * - Wire length
     - 4,821,410 um
     - 4,768,170 um
   * - Workload power
     - 58.3 mW
     - 58.7 mW
   * - Worst static drop
     - 0.69% (VSS)
     - 0.81% (VDD)
   * - Bus report
     - 4 misses
     - pass

Mutant survivors
----------------

The control mutant that kept ``report_busy`` in the overtaken branch
(survivor 90 of R14) now meets a cut line whose own report is overtaken
(commit 4b003b7, specification, section Verification figures). A copy of the
RTL with that change reads ``LINE_BUSY_MAX`` 514 against 32 to 39 and fails
the slivers run. The other survivors were read against the RTL, the kit's
SRAM model and the specification, and no legal input can tell them apart
from the design:

- 9 and 104: the read register of an SRAM wrapper loads on every cycle, or
  also after a write. The kit's model changes ``A_DOUT`` only on a read
  (``A_REN`` with ``A_MEN``), and the wrapper never reads and writes at once,
  so the register loads the value it already holds.
- 23: bit 3 of ``QUEUE_RMW_MAX`` forced to 0 when the figure is cleared in
  the cycle of a sample. The queue engine's read to write-back is 5 cycles
  with no stall (section Queue read to write-back), so bit 3 is never 1.
- 25: bit 4 of the valve scan counter inverted. The scan still visits all 256
  valves once per line and ends on valve 255, in another order, and the
  interface leaves the order of an insert and the scan's read of one valve
  free (section Simultaneous requests).
- 95: bit 7 of the pool rebuild's index inverted. The rebuild then writes
  only the parent links of labels 128 to 255, but the walk reads a parent link
  only for a label that is not a root (``root_map``). By the labeler's own
  rule, which its comments state, a label that a stored run or a link
  reaches is a root or was absorbed, and every absorption since the reset
  wrote that label's link. ``pipe_ready``
  still waits for the queue clear's 256 cycles.

Closing run R16
---------------

R16 cloned commit cfb9ddf into a fresh folder and ran ``make signoff
LAYOUT_RUN=R16`` with an empty ``build/`` and ``HOME``. It rebuilt R15's DEF,
and refilled the GDS with the fill of commit 5ad882a::

    PASS  drc          3 of 3 items passed, 1127 s
    PASS  mutants      2 of 2 items passed, 878 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN apurimac (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The one open item is the routing top layer, a ``tool:`` row, which signoff
1.6d still fails on the 33 bond pads on TopMetal2. Every own check passed:
current density, the scan shift simulation, the four-state check, the bus
report (11 buses within the plan) and the floorplan check (48.7% on the L).
The mutants are caught 27 of 30 over all modules and 18 of 20 in control
logic; the check lines are in ``reports/r16_signoff.txt``.

Each line from its own strobe (R17, R18)
----------------------------------------

The one own row left after R16 was the listed miss of the bench run
``cut_elapsed``: the labeler took a line's start time from the last strobe
when its first token arrived, so a cut line whose first run reached it after
the next strobe read ``LINE_ELAPSED`` 112 against at least 193. Commit
be73dfc keeps the strobe times of the last four line periods and times each
line from its own; a line four or more strobes old reads the ceiling of
4,095. Two periods are not enough, because the collide run's line cut by a
pixel reset reaches the labeler four strobes after its own. The cut line
now reads 270 against 193 to 1,013, and the pixel-reset line, 5,752 cycles
from its strobe, reads 4,095 (specification, section Verification figures).
An earlier rule that took the strobe before the last one read 1,475 for that
line and fails the new check. The slivers run now holds the cut_elapsed pass,
so no listed miss remains.

The change adds 48 registers and four clock gates. R17 rebuilt the layout
from synthesis on the same outline and ran the whole sign-off with
``--record``; R18 cloned commit 000ba3d into a fresh folder and ran
``make signoff LAYOUT_RUN=R18`` with an empty ``build/`` and ``HOME``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - Cells at synthesis (without buffers and ties)
     - 51,362
     - 50,910
   * - Registers
     - 12,551
     - 12,599
   * - Utilization on the L at global placement
     - 48.7%
     - 48.8%
   * - Global routing overflow after repair
     - 42 tracks
     - 74 tracks
   * - Setup, hold (sign-off)
     - +0.221, +0.133 ns
     - +0.246, +0.117 ns
   * - Standard-cell area after routing
     - 1,478,032 um2
     - 1,484,270 um2
   * - Workload power
     - 58.7 mW
     - 58.2 mW
   * - Worst static drop
     - 0.81% (VDD)
     - 0.86% (VDD)
   * - Mutants (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The survivors are the same five as in R16, and the arguments above hold for
them unchanged. R18 rebuilt R17's DEF and ended SIGNOFF OPEN with 29 checks
passing, the lock and the record among them, and the routing top layer the
one open item; every own check passed, the bus report with 11 buses within
the plan (``reports/r18_signoff.txt``, ``bus_report.rst``).

What is left
------------

Two buses run longer than their planned bound, within the report's 25%: the
stats word (1,338.9 um against 1,251 on R16, 1,491.8 on R18) and the pixel
data word (970.0 against 939 on R16, 977.0 on R18). Both follow from where the placer puts ``u_obj_decide`` and the FIFO,
which spread beyond their planned regions, and the fences that would hold
them there cost the routing more than the wire that they save. The bounds
of the buses that end over a whole channel are loose, and for them the report
catches only a route off its planned path.
