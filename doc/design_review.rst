Design review
=============

The plan was reviewed twice before the RTL. In the first review, readers
without a part in the plan took the requirements, the plan and the locked
limits, and worked concrete cases through them in three areas (ordinary
operation, limits and errors and mode changes, budgets). The second review was
done by reading only, on the plan and the requirements. No flow was run for
either. Every finding below held against the plan as it then stood, and the
plan and the specification were changed as its fix says. The second table
also gives how each case stands on the current RTL: fixed (the RTL was changed
after its run failed), handled (the RTL met it as planned) or open (an open
item of the sign-off).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Scan shift resets. Every flop has an asynchronous reset, so a 0
       shifted into the second stage of a reset synchronizer, or into a reset
       bit of ``CONTROL``, clears a whole domain in mid-shift.
     - high
     - In shift mode every domain reset comes straight from the ``rst_n``
       pad and the two reset bits are masked. The reset crossing has its own
       entry for each mode.
     - Scan shift simulation through every chain with all-zero, all-one and
       alternating patterns. Sign-off ``crossings`` in ``func`` and
       ``shift``.
   * - 2
     - SRAM contents after reset. The SRAMs have no clear. After ``rst_n``
       the first scan reads unknown or random windows (a head from 0x3A1 to
       0xC02 fires its valve for 2,146 lines), and after the pipeline reset
       old windows keep firing.
     - high
     - After ``rst_n`` or the pipeline reset, ``u_win_queue`` writes the empty
       word to all 256 addresses and the label pool is rebuilt, in 256 cycles,
       with all-off frames and ``STATUS.pipe_clearing`` meanwhile.
     - Four-state reset simulation (no unknown lane, latch or ``fault`` after
       reset). Bench ``resets`` run (pipeline reset in mid-traffic, no stale
       window fires).
   * - 3
     - Valve lanes on the divided clock. Lanes launched by ``clk_core`` with a
       divide-by-4 enable fail the forwarded-clock check, because of four
       launches per ``valve_clk`` period the one at 21 ns is compared with
       the edge at 0 ns.
     - high
     - Lane and latch registers are clocked by ``valve_div`` and
       ``valve_clk`` is forwarded from the same net.
     - Sign-off ``timing`` of the valve ports in ``func``. Every bench run
       samples the lanes on the falling edge of ``valve_clk``, as the board
       does, the ``workload`` run among them.
   * - 4
     - Pixel FIFO overflow. 256 one-pixel runs packed two to a beat overflow a
       16-beat FIFO after about 56 beats, and the link has no ready signal.
     - high
     - The specification derives the run-density envelope and the FIFO
       depth. Beyond it, and past 256 runs, the excess is dropped and
       counted, a sticky bit is set and ``fault`` asserted.
     - Bench ``envelope`` run: lines at the envelope's edge (no loss) and
       beyond it (count, flag, ``fault``, other objects intact).
   * - 5
     - Line-end schedule. A line is bound by the link at 732 cycles, not 512.
       With a 256-entry close sweep and 16 objects of 16 columns closing
       together, the line ends near cycle 1,513, past 1,428, and the last
       object waits about 480 cycles.
     - high
     - Closes found by a continued-label register and a priority encoder,
       each issued as the insert path frees. The 43 cycles count from issue,
       the wait is reported apart. Busy cycles defined for ``line_cycles``.
     - Bench ``workload`` and ``latency`` runs, which print
       ``line_cycles``, ``close_to_window_cycles``, the close wait and the
       elapsed line cycles.
   * - 6
     - Two accesses per record. On single-port RAMs an update is a read and a
       write, and a union a find and a write. 256 continuing specks cost 512
       accumulator accesses, and a line of bridging runs 767 parent-table
       accesses with the sweep.
     - medium
     - Two accesses per label per line, merges folded in registers, finds of
       one link with the line's unions in registers, records in flight
       forwarded.
     - Bench ``workload`` run: 256 continuing specks, then 255 bridging runs,
       with ``line_cycles`` at or below 519.
   * - 7
     - Label exhaustion. Labels freed only at line end run out after a
       256-object line, and two disjoint 256-run lines need 512.
     - high
     - Labels released during the overlap walk. A last-run table flags each
       previous run that is the last of its label. At its pass an absorbed
       label returns and an object that no run continued closes, and a
       closed label returns at its close issue, before its record is read.
       A run that needs a label lets the walk pass the previous run left of
       it first. With none free, the reserved label 255, which is never
       ejected, a sticky bit, a counter and ``fault``. A line of 256
       separate objects still exhausts the pool by one (specification,
       section Labels).
     - Bench ``labels`` run: two and three interleaved disjoint 256-run
       lines, 256 separate runs after a line of merges, a 256-object line
       beside a 255-object line in both orders, and 16 dense random lines.
       Every run of label 255 is the one the model predicts and is counted,
       every other object closes and ejects, and no beat is lost.
   * - 8
     - Cell area and core box. The cell estimate implied 7 um2 a cell, less
       than one nand2. At 10 um2 the first core box gave 50 to 54%, not 47%.
     - medium
     - Core box 2,170 x 1,600 um, notch x >= 1,447 and y < 533, to be
       corrected by the first synthesis count.
     - Floorplan check script (utilization of the placed design at RTL
       freeze).
   * - 9
     - Rows that did not fit. Row B1 ran into the notch, ``u_queue_ram0``
       crossed the core edge by 0.48 um, and the 40 um spine lay entirely
       inside the halos.
     - high
     - ``u_parent_ram`` moved to the west column, every x taken from the LEF
       widths, an 80 um spine.
     - Sign-off ``macros`` check. Floorplan check script (notch keep-out,
       macro positions and orientations).
   * - 10
     - Metal5 over the rows. The outline and queue words leave their pins on
       Metal2, and over a macro neither Metal2 nor Metal4 leaves room for a
       via, so the planned over-row segments would carry nothing.
     - medium
     - Both words run in their channels on Metal3 and Metal5 with
       repeaters, with about 90 um of CQ and CO kept for them. Metal5 over a
       row carries only through traffic, one SRAM length a stage at most.
     - Routed bus report against the bus plan, with the global-route
       congestion map.

The first review also checked and found sound the pads per side (15, 14, 12
and 12 of 16), and by estimate the SRAM read stage slack (about 0.9 ns), the
ring clock-to-output (about 10.4 ns against 12) and the valve lane skew
(about 0.7 ns against 3).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 10 24

   * - #
     - Case
     - Settled
     - Now
     - Covered by
   * - 1
     - A label absorbed by a merge stops being a root, so the release rule
       for roots never frees it and the pool drains after about 255 merges.
       Treating it as closed would fire valves from its stale record, and
       freeing it at the merge would let stored runs join the next object
       that gets it.
     - An absorbed label is never closed. It returns to the pool at the line
       end of the next line, when no stored run refers to it.
     - handled
     - Bench ``labels`` run: a long series of merges with no exhaustion and
       no close of an absorbed label.
   * - 2
     - Windows reach a queue out of time order when an object closes late,
       and only the head is scanned, so a later window at the head hides an
       earlier one until it has expired. A ninth window had no outcome.
     - Windows are kept in order of start, and an insert merges every window
       it overlaps or touches. A ninth window, the one with the latest start,
       is dropped and counted.
     - handled
     - Bench ``queue`` run: an earlier window inserted behind a later one on
       one valve, and a ninth window.
   * - 3
     - A FIFO overflow shifted every later pixel, because an entry held no
       position and the read side counted beats. A 64-beat FIFO overflowed
       on a packed 256-run line.
     - Every entry holds its 9-bit beat index, so later pixels keep their
       place, and the FIFO has 128 entries. The specification derives the
       envelope this covers. A packed line of new runs peaks near 54
       entries, while a packed line of 256 continuing runs lies beyond it and
       loses beats, which are counted.
     - handled
     - Bench ``envelope`` run.
   * - 4
     - 16 columns of 8 pixels do not cover every 128-pixel object, since
       pixels 4 to 131 touch 17 columns, and an object taller than 255 lines
       wraps in 8-bit line numbers. Neither had a defined outcome.
     - 16 columns guarantee 121 pixels at any alignment. An object whose
       valve span passes 15 columns or whose height reaches 256 lines,
       merges included, is flagged oversize and not ejected.
     - handled
     - Bench ``decide`` run: objects of 121 pixels at all eight alignments,
       wider ones at their worst alignment, a 256-line object and one made
       oversize by a merge.
   * - 5
     - A pixel reset left a firing valve open while held, and on release in
       mid-line the cleared counter took pixel 1,200 as pixel 0. The
       pipeline reset's clearing usually ends in mid-line too.
     - After any reset reception waits for ``pix_sol``, and line numbers
       come from ``sect_sync``, so a pixel reset moves nothing. Frames are
       all-off while the pixel domain or the pipeline is in reset or
       clearing, and a frame is still sent every line.
     - fixed. With the pipeline reset held no frame was sent, so the board
       kept the last valve state. A 512-cycle stand-in for the scan now sends
       the all-off frame at the usual point of the line.
     - Bench ``resets`` run: each reset alone in mid-line, and an access in
       the first cycle after each.
   * - 6
     - 255 two-pixel slivers across valve borders, ending on one line, give
       510 windows, which with the scan's 256 reads need 1,532 cycles of
       1,428, and inserts before scan reads would leave about 52 valves
       unscanned.
     - At most 256 windows are accepted per line period. An object that
       would pass it is dropped whole and counted. Inserts and scan then need
       512 of the 714 read slots of a line, so every valve is scanned.
     - fixed. Every valve is scanned. A close that the budget drops took
       about four cycles, so the sliver line needed 1,809 cycles and spilled
       into the next line period. Such closes are now marked as sending no
       window and go at one a cycle once the budget is spent, and the sliver
       line takes 1,424 cycles.
     - Bench ``slivers`` run (elapsed cycles of the sliver line, drop
       count) and ``queue`` run (every valve scanned in every line under
       full inserts).

Review of the label release
---------------------------

A review of the change plan for the label release during the walk, made by
reading the plan and the RTL and by a short simulation of the operation
stream, found the faults below. The RTL, the specification and the model
were changed as the fix says.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The label supply is paced by the decision side. A run that waits for
       a label waits for the close that returns it, and that close waits in
       ``u_obj_accum`` for ``u_obj_decide``, so a pair costs about 3 cycles
       for 1-window objects. A run per beat (*x* = 4 *j* + 2) after a full
       line at *x* = 4 *j* needs a pair every 1.43 cycles and lost beats.
     - high
     - ``u_pix_rx`` flags a core-side FIFO fill of 64 beats or more
       (``backlog_high``, registered). While it is set, a run that finds no
       spare takes label 255 at once, and the closes of the current walk
       are held while the free map is empty. The pace and the scope of the
       519-cycle figure are stated in sections Throughput and Pixel FIFO
       depth and the run-density envelope. The model gives the number of
       label-255 runs as a range on lines where the bound can act.
     - Bench ``labels`` run, 256 runs one per beat after a full line:
       ``BEATS_LOST`` stays 0 and every object is ejected or counted in
       ``LABEL_EXHAUST``. Without the close hold the same case lost 138
       beats, and with the hold tied to an empty spare it lost 141 in one
       phase of the bench.
   * - 2
     - Label 255 as survivor. When label 255 absorbs the run's own label X,
       the run is stored with 255, so ``last_index[X]`` stays at an earlier
       run while a label merged into X has a later stored run. X returned
       early and was given to a new run while a find still went through it.
     - high
     - At the run's final step ``has_run[X]`` sets and ``last_index[X]``
       takes the run's index (one pin register per run). X is then held to
       the line-end release of the next line.
     - Bench ``labels`` run, a label absorbed into label 255 with a linked
       run after its own. Without the fix, valves 0 and 5 fired for an
       object that holds a run of label 255.
   * - 3
     - Gating of the labeler's banks. ``p_root`` in the resolved queue
       follows merges in every cycle, and the head of the token buffer
       loads on a read as well as on a write, so neither bank may be gated
       on its push, pop or write alone.
     - high
     - The enable of each resolved queue entry includes a merge that moves
       its root, and the enable of the token head includes the read.
     - Checked in the RTL. Bench ``labels`` and ``workload`` runs, and the
       assertion that the live flags of the resolved queue follow
       ``live_cur``.
   * - 4
     - A close found by the walk in the cycle that pending empties and the
       queued map moves into it could be dropped or take the wrong line.
     - high
     - Pending counts as free only when both maps are empty, and the bit
       goes into the map that holds the previous line, whose line number
       each map carries. A close that goes straight out carries
       ``prev_line`` on ``op_line``.
     - Bench ``labels`` run, closes of a walk behind the closes of the walk
       before: 250 rejects keep pending busy while the next walk records
       closes into queued, which then moves into pending. The case checks
       its count of closed objects, which a queued map that drops its closes
       fails. The same cycle of promotion and record is not forced.
   * - 5, 6
     - ``last_index`` adds area, and its write and the pass-side lookups of
       ``live_cur`` sat on the labeler's worst paths.
     - high, medium
     - The ``last_index`` write is registered and each entry is gated. The
       resolved queue carries the live flag of its root besides the absorbed
       flag, so the pass needs no 256-bit lookup. An assertion checks the
       flag against ``live_cur``.
     - Synthesis estimate: the worst path went from +0.005 ns
       (``p_root[0]`` to ``free_map``) to +0.02 ns (``token_end[0]`` to
       ``live_cur``). Cells grew from 52,153 to 52,989 and area by 0.3%. The
       floorplan check was not run.
   * - 8
     - RTL details. A term for closes in flight in ``release_expected``, a
       second free at ``release_valid``, the choice of label for the spare
       and the model's line gap.
     - medium
     - ``release_expected`` has no term for closes in flight and
       ``release_valid`` only clears ``close_flight``. A returning label
       enters the spare before a label from the encoder. The model treats a
       line gap as a line with no previous runs.
     - Bench ``labels`` and ``resets`` runs.

Review of the clock gating
--------------------------

The same review covered the plan for the clock gates of the register banks.
Its findings on the units other than the labeler are below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 3
     - Banks that load under more than one condition. ``close_valid`` and
       ``release_valid`` of ``u_obj_accum`` clear on a take, ``beat_valid``
       of ``u_pix_rx`` clears when its beat is taken, the frame register of
       ``u_valve_scan`` also clears when the frame enable falls, the valve
       state is written a bit at a time and the ring's send shifter loads
       some bits alone. Gated on the named enable, a close would be taken
       twice, a beat taken again or a frame kept for a line.
     - high
     - Each gate's enable is the bank's whole load condition, single-bit
       valid registers and bit maps stay on free clocks, and the gates of
       banks with a reset are also open while the reset is asserted.
     - ``make trace`` on the freeze RTL and on the gated RTL: every output
       change of all twelve bench runs is identical. Equivalence of the
       placed netlist with the RTL, which also fails once a gate's enable is
       moved to another net.
   * - 7
     - Gated subtrees add the gate's delay and a tree of their own, so
       gated and free flops, and the SRAMs, arrive at different times, and
       shift-mode hold between them needs repair.
     - medium
     - The tree is built below each gate, gates stand at the centre of
       their banks, port registers stand at their pads, and hold in shift
       mode is repaired last on the routed wires (runs R8 and R9 in
       ``runs/closing_gated.rst``).
     - Sign-off ``slack`` and ``clocks`` of the release run; floorplan check
       items ``clock_gates_notch`` and ``clock_gates_centred``.
   * - 9
     - The plan's list of banks did not match the RTL: ``u_win_queue`` has no
       per-valve or per-window registers, and 2,048 of the enabled flops are
       bit maps.
     - medium
     - The banks were taken from the RTL as written and are listed by unit
       in ``runs/clock_gating.rst``.
     - Per-unit synthesis before and after (``make synth-units``).
   * - 10
     - A gate on the valve lanes would add its delay to the lanes but not to
       the latch or the forwarded ``valve_clk``.
     - low
     - The eight lane registers stay on the free ``valve_div`` clock.
     - Sign-off port skew and output budgets of the valve link.
   * - 11
     - Every RTL simulation needs the gate cell's model, the scan enable's
       fanout grows by the gates, and equivalence and the structure check
       must accept the gates.
     - low
     - The simulator gets the kit's cell models and the unit benches the
       gate's model; the gates' test enables are part of the scan enable
       tree.
     - ``make bench``, the sign-off bench, ``tests/units/run.sh``, sign-off
       ``structure`` and ``equiv``, floorplan check ``scan_enable_fanout``.

Review of the valve lead and lag
--------------------------------

The specification of ``VALVE_TIMING`` for release 1.5 was reviewed as a
change, by a reviewer who was given only the requirements, the specification
and the change itself, and who worked cases through them by reading. The
specification and the interface were changed as the fix says, and the patch
of the ECO and its tests follow the corrected text.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A merged window outgrows the signed line comparison. With
       ``EJECT_DELAY`` 300, a lag of 1 and one-pixel objects under one valve
       on every other line, the lag makes every window touch the one before,
       so one window stays queued with its end ahead of ``line_now``. About
       1,325 lines after the first object its start lies 1,025 lines
       behind, wraps to a line ahead, and the valve stays off for about 300
       lines. Some 149 ejected objects never fire, and nothing counts them.
     - high
     - For an inserted window with a lead or a lag, the coalesce step writes
       ``line_now`` as a merged start that lies before it. Those lines are
       scanned already, so no frame changes. At ``VALVE_TIMING`` 0 nothing
       changes, and the interface states release 1.4's own limit as a limit
       of both releases.
     - Bench ``valve_merge`` run of the patched RTL. With a lag of 1, 531
       objects merge into one window of 1,062 lines that fires on every
       line. At lead and lag 0 a chain of 1,061 objects stops firing on its
       1,026th line, as in release 1.4.
   * - 2
     - The moment of sampling was given two ways. The interface took the
       register values at the close, and the change at the record load. A
       write after the 16th of 16 objects closes but before its record load
       gives it a lag of 0 by one rule and 2 by the other. A write in the
       cycle of a close, which the requirements ask about, had no stated
       outcome.
     - medium
     - The interface takes the limits in the decision cycle and
       ``EJECT_DELAY`` and ``VALVE_TIMING`` at the record load. A write in
       the cycle in which a close is found or issued reaches that object,
       whose record is loaded 3 or more cycles later. The test of a write
       with a record load is named for it.
     - Bench ``valve_collide`` run of the patched RTL, with probes in the
       core: a write in the cycle of a record load, in the cycle before one,
       in the cycle of a close issue, and during an object's windows while
       objects without windows are taken past it.
   * - 3
     - The change claimed the behaviour of release 1.4 at ``VALVE_TIMING``
       0 without naming the mode. In shift mode the scan chains pass through
       the new flops, so a release 1.4 pattern leaves ``valve_data[3:0]``
       later, and no chain lengths were given.
     - medium
     - The equality is stated at the ports in func mode. The chains gain the
       40 new flops, the patterns must be generated again, and the layout
       record of the ECO gives the new chain lengths.
     - Not run yet. The scan shift of the ECO's routed netlist and the new
       patterns come with its layout.
   * - 4
     - The register's behaviour across the pipeline, pixel and ring resets
       was stated but not tested. RTL that resets the fields on
       ``pipe_rst_n`` passes every listed test.
     - medium
     - A test of each of the three resets alone, with ``VALVE_TIMING``
       0x707 and a widened window queued.
     - Bench ``valve_resets`` run of the patched RTL.
   * - 5
     - ``win_lead`` and ``win_lag`` add 6 bits to the window stream across
       the spine, the tightest place on the congestion map, and the bus plan
       was not updated.
     - low
     - None to the RTL. The adders stay in stage R of the queue, because
       the window output of ``u_obj_decide`` already forms the bounds behind
       the column selection and two adders. The specification says so, and
       the bus plan's width follows the ECO's layout.
     - Not run yet. The bus report of the ECO's routed layout.
   * - 6
     - The first-cycle test expected a read of 0x0A in the cycle of the
       write, which one access per cycle rules out.
     - low
     - The test expects the lead and lag outputs at 0 in the write's cycle
       and at 5 and 3 from the next, and 0x00000305 from a read in the next
       cycle.
     - Unit bench of the ring interface and register file, patched.
