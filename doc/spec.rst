Apurimac-EJS specification
==========================

Apurimac-EJS schedules the air valves of one 2,048-pixel section of a
belt-type optical sorter. Each camera line reaches the chip as 512 beats of
four 2-bit class codes. The chip cuts every line into runs of
non-background pixels, joins runs of consecutive lines into objects, and keeps
for each object its box, its class counts and an outline of first and last
lines per valve column. When an object ends, the chip decides whether to eject
it. An ejected object becomes one fire window (start line, end line) per valve
that it covers, and the window is put into that valve's queue. Once per line
the valve scan reads the head of all 256 queues and sends the resulting
256-bit valve state to the board on eight lanes.

The chip is one flat level, ``apurimac``, in IHP SG13G2, with its pad ring,
seal ring and fill. Ports, link formats and registers are given in the
interface description (Apurimac-EJS interface). Figures marked *estimate* rest on
library data and not on a run.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Instance
     - Function
     - Memories
   * - ``u_pix_rx``
     - Captures the pixel link on ``pix_clk``, numbers the beats and passes
       them to the core clock through a 128-entry FIFO of
       {beat index, data} with Gray pointers.
     -
   * - ``u_run_extract``
     - Turns beats into run and line-end tokens, four pixels per cycle.
       Detects lost beats and drops runs past 256.
     -
   * - ``u_run_labeler``
     - Overlaps each run with the previous line's runs, merges labels by
       union-find, allocates and releases labels, finds closes.
     - ``u_run_ram0``, ``u_run_ram1`` (256x32, ping-pong),
       ``u_parent_ram`` (256x16)
   * - ``u_obj_accum``
     - Keeps the stats record and outline of every label, folds merges,
       reads the record of a closed label.
     - ``u_stats_ram``, ``u_outline_ram0`` to ``u_outline_ram3`` (256x64)
   * - ``u_obj_decide``
     - Applies the size, aspect, class-share and oversize tests and turns
       the outline into per-valve windows.
     -
   * - ``u_win_queue``
     - Inserts windows into the per-valve queues with merge, serves the
       valve scan, clears the queues after reset.
     - ``u_queue_ram0`` to ``u_queue_ram2`` (256x64)
   * - ``u_valve_scan``
     - Keeps the line number, starts the scan on each ``sect_sync`` edge
       once the queues are cleared, holds the valve state and shifts it out
       on ``valve_div``.
     -
   * - ``u_ring_if``, ``u_reg_file``
     - Receive and forward register ring frames on ``ring_clk`` and carry
       out accesses on the register file in the core clock.
     -
   * - ``u_clk_rst``
     - Reset synchronizers, the divide-by-4 valve clock and the clock
       selection for shift mode.
     -

Every SRAM is a ``RM_IHPSG13_1P_256xW_c2_bm_bist`` behind a wrapper
(``sram_256x64``, ``sram_256x32``, ``sram_256x16``) with one access per
cycle. A read requested in cycle *c* gives data from cycle *c* + 2 on, because
the wrapper registers the SRAM output before any logic. Clock to output is
5.15 to 5.3 ns at the slow corner (estimate), which leaves no room for logic
in the same cycle at 6.998 ns.

The outline has ``OUTLINE_COLUMNS`` slots of 16 bits, held in
ceil(``OUTLINE_COLUMNS``/4) RAMs. The value is 16, so the chip has four
outline RAMs and 11 SRAMs in all. The first synthesis may set it anywhere
from 12 to 20 to bring the chip nearest 31,000 cells, and the outline RAM
count follows.

Planned size
------------

The planned size is 52,000 standard cells without buffers and ties. It comes
from the synthesis of the RTL as released, with the label release during the
walk and every register bank on a gated clock, which gives 51,014 such cells
(52,925 with buffers and ties) for 12,511 registers and 449 clock gates. The
requirements give about 31,000 cells. That figure was an estimate made before
any synthesis, for about 5,000 registers. The RTL holds two and a half times
as many: the beat-numbered 128-entry pixel FIFO alone holds 2,176, and the
last-run table of the label release 2,048.

The count by unit comes from synthesizing each unit alone with the chip's
library and settings (``make synth-units``, on the RTL of commit 2c032ec).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Cells
     - Cells without buffers and ties
   * - ``u_pix_rx``
     - 2,280
     - 131
     - 4,794
     - 4,392
   * - ``u_run_extract``
     - 220
     - 7
     - 905
     - 880
   * - ``u_run_labeler``
     - 5,335
     - 265
     - 26,929
     - 26,186
   * - ``u_obj_accum``
     - 1,676
     - 12
     - 8,101
     - 7,944
   * - ``u_obj_decide``
     - 747
     - 4
     - 2,909
     - 2,891
   * - ``u_win_queue``
     - 1,222
     - 6
     - 5,091
     - 4,778
   * - ``u_valve_scan``
     - 556
     - 3
     - 2,168
     - 2,001
   * - ``u_reg_file``
     - 265
     - 17
     - 1,330
     - 1,297
   * - ``u_ring_if``
     - 180
     - 4
     - 455
     - 426
   * - ``u_clk_rst``
     - 14
     - 0
     - 32
     - 31
   * - sum of the units
     - 12,495
     - 449
     - 52,714
     - 50,826
   * - chip, synthesized whole
     - 12,511
     - 449
     - 52,925
     - 51,014

The netlist of the second freeze, which the layouts from R19 on are built
from, holds 12,599 registers and 453 clock gates (``scripts/cell_classes.py``
on the synthesis netlist); the table above is that of commit 2c032ec.

The chip holds 188 cells more than its units without buffers and ties. The
core's own 16-bit cycle counter and the logic between the units account for
them, less what the whole synthesis saves across the unit borders.
``u_run_labeler`` grew from 16,998 cells and 2,676 registers at the freeze to
26,929 and 5,335 with the release, and the gates of the other units took
about 10,800 cells out of theirs (``runs/clock_gating.rst``).

After global placement with scan flops the cells take about 1,279,000 um2,
which was 51.4% of the first freeze's L against the 47.0% of that freeze.
The RTL was therefore frozen a second time, and the outline derived again
from its cells (section Floorplan).

A bank of eight or more registers that loads under one enable is clocked
through its own ``clk_gate`` instance (``u_gate_*``) in its unit. The
enable is the bank's load condition, and the test enable is ``scan_en``, so
that every scan flop shifts in shift mode while capture keeps the functional
enable. Gates of banks with a reset are also open while that reset is
asserted.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk_core``
     - pad ``clk_core``
     - 6.998 ns (142.9 MHz)
     - all not listed below
   * - ``pix_clk``
     - pad ``pix_clk``
     - 10.0 ns
     - pixel capture, FIFO write side
   * - ``ring_clk``
     - pad ``ring_clk``
     - 40.0 ns
     - ring receive, forward and handshake side
   * - ``valve_div``
     - ``clk_core``/4 at the output of ``u_clk_rst.u_valve_clk_mux``
     - 27.992 ns
     - valve lane and latch registers
   * - ``valve_clk``
     - ``valve_div`` forwarded on port ``valve_clk``
     - 27.992 ns
     - none (board reference)
   * - ``scan_clk``
     - pad ``clk_core`` in shift mode
     - 40.0 ns
     - every register

The three input clocks are asynchronous to each other. Data crosses between
them only through the pixel FIFO, the four-phase request and acknowledge
handshake between ``u_ring_if`` and ``u_reg_file``, the ``sect_sync``
synchronizer and the reset synchronizers. The lane and latch registers are
clocked by ``valve_div`` and ``valve_clk`` leaves on the same net, so the
board sees lanes and clock from one edge. The paths from ``clk_core`` into
the ``valve_div`` registers are ordinary synchronous paths.

A line of the sorter lasts 10 us, which is 1,428 core cycles. The link
delivers the 512 beats of a line in 5,120 ns, or 732 core cycles, so a line
is bound by the link and the core's own rate only decides how much of the line
period its work takes.

Clock trees
-----------

The clock trees are planned here and built by the layout flow
(``flow/cts.tcl``). ``make clock-trees``, which ``make signoff`` runs, holds
the routed and extracted layout to the bounds below (``doc/clock_plan.csv``).
It times each mode at the slow and the fast corner in a session of its own,
and measures the arrival of each clock's rising edge at every sink, from the
clock's pin, as the mean of the early and late arrival (the constraints'
derates of 0.95 and 1.05 make these differ). A sink is the clock pin of a
register, a lockup latch or an SRAM; clock gates and clock muxes are nodes
of the tree and not sinks. Insertion is the latest arrival and skew the
latest less the earliest, over one tree.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Tree
     - Root
     - Sinks and where they stand
   * - ``clk_core``
     - pad ``clk_core``, at the south edge
     - 10,242 registers and the 11 SRAMs' ``A_CLK`` in every region of the
       core; 5,770 of the registers lie behind 318 clock gates, mostly
       ``u_run_labeler`` in CL and the west column (269 gates in all) and
       ``u_obj_accum`` in CO (12 gates)
   * - ``pix_clk``
     - ``u_clk_rst.u_pix_clk_mux``: pad ``pix_clk`` in func, ``clk_core``
       in shift
     - 2,235 registers of ``u_pix_rx`` and the pixel reset synchronizer in
       the west column by the pixel pads, 2,204 of them behind the FIFO's 131
       entry and pointer gates
   * - ``ring_clk``
     - ``u_clk_rst.u_ring_clk_mux``: pad ``ring_clk`` in func, ``clk_core``
       in shift
     - 121 registers of ``u_ring_if`` and the ring reset synchronizer under
       the ring pads at the north edge, 98 of them behind 4 gates
   * - ``valve_div``
     - ``u_clk_rst.u_valve_clk_mux``: the divider register
       ``u_clk_rst.valve_div_q`` in func, ``clk_core`` in shift
     - 18 lane, latch and handshake registers of ``u_valve_scan`` and the
       valve reset synchronizer by the valve pads; the same net leaves as
       ``valve_clk``

The counts are those of the layouts of R24 and R25. ``scan_clk`` is ``clk_core`` in
shift mode and reaches every sink through the three muxes. ``valve_clk`` is
a forwarded copy of ``valve_div`` and has no sink.

The tree builder starts at the ``clk_core`` pad and follows the clock through
buffers, clock gates and the muxes' test inputs, so the whole chip is one
tree in shift mode and is balanced there: each gated branch against the
ungated registers and the SRAMs, and the branches below the three muxes
against the rest of ``clk_core``. The gates stand in their units among the
registers that they clock, and the builder makes up their branches' depth on
the ungated side. No sink is clocked early or late for a data path: the tree
is built without looking at the data paths; the two sinks that are moved
ahead of the rest afterwards are named below. Below each
mux, ``pix_clk``, ``ring_clk`` and ``valve_div`` are the same branches in
func mode, so each stays balanced in itself; in func mode ``pix_clk`` and
``ring_clk`` enter the mux from their own pads, and their insertion is that
of their pad's path to the mux and the branch. Each of these two pads drives
its mux directly: the builder put three buffers in a row on that net, which
added 0.42 ns to every ``pix_clk`` register (run R55).

The leaves are clusters of at most eight sinks within 90 um, the libraries'
fanout limit, each driven by an ``sg13g2_buf_2``, and every gated branch
starts at an ``sg13g2_buf_4``; the builder sizes the levels between from
``sg13g2_buf_2`` to ``sg13g2_buf_16``. The four trunks, below the ``clk_core``
pad and the three muxes, start at an ``sg13g2_buf_16``, because each drives
its whole clock: with an ``sg13g2_buf_4`` there ``clk_core`` reached 3.07 ns of
insertion against its bound of 3.0 ns (R55). Eight register clock pins
(2.9 fF each) and up to 90 um of wire load a leaf buffer with about 37 fF,
which an ``sg13g2_buf_2`` drives with a slew of about 0.1 ns at the typical
corner, against the sign-off's limit of 0.15 ns. Most of the clock's power is
in the branches that switch in every cycle of the workload, which reach
5,230 register clock pins and the 453 gates, so the leaf cell sets it. With leaves of
``sg13g2_buf_4`` in clusters of 60 um and a ``sg13g2_buf_16`` at the root of
every gated branch, the tree of R33 took 3,933 buffers on 63,511 um2 and
17.49 mW of the workload's 57.39 mW; the 440 gated roots alone took
19,958 um2, although each drives a few leaves. Clusters of 100 um saved
more, but crowded the routes between the west column and CL past the
global router's capacity (``runs/recovery.rst``).

Two skews are kept on purpose.

The SRAMs are clocked about 0.7 ns (slow corner) ahead of the registers,
because their address, data and enable inputs ask up to 0.48 ns of hold at
the fast corner (the kit's views). With the SRAMs balanced against the
registers, hold repair put 1,335 delay cells on those inputs (run R25). The
flow (``flow/clock_balance.tcl``) gives each SRAM a clock buffer of its own
on the net of the ``clk_core`` tree, within 1 mm of the SRAM, whose arrival
comes nearest to the registers' mean less 0.7 ns, and moves a buffer that
lands late one net further up. A net that already drives eight pins takes no
such buffer.

The lead was derived again from the paths that need it, on the routed layout
of R33 with its SRAMs 0.43 to 0.81 ns ahead (``runs/recovery.rst``). The read
paths out of the SRAMs kept at least 0.97 ns of setup slack at the slow
corner, so a lead of 0.06 ns is enough for them to keep the flow's setup
margin of 0.25 ns. The paths into the SRAMs kept at least 0.57 ns, so they
allow a lead of up to 1.09 ns. The inputs' hold at the fast corner, counted
without the delay cells on them and scaled by the tree's fast-to-slow ratio
of 0.43, asks 0.62 to 0.82 ns of lead for the outline and queue RAMs and
0.15 to 0.24 ns for the run, parent and stats RAMs. Hold is therefore what
sets the lead, and 0.7 ns is what seven of the eleven SRAMs need. A layout
with 0.25 ns for the other four (run R39) had the same cell area within
0.03% and 417 delay cells against 425 (R38), and the balance, which can only
choose among the tree's nets, put one of those SRAMs 0.12 ns after the
registers' mean instead of ahead of it. Every SRAM therefore keeps the one
lead.

The valve divider register is clocked about one clock-to-output ahead of
the other ``clk_core`` registers. In func mode ``valve_div`` starts at this
register, whose clock-to-output would otherwise put the valve registers
after the ``clk_core`` registers (2.4 ns at the slow corner in a trial tree
on the placement of R19). The paths from ``clk_core`` registers into the
valve registers (the lane data and the frame handshake of ``u_valve_scan``)
would then need that much hold delay. The flow moves the divider register
and the exclusive-or before it beside the mux and hangs its clock pin on the
net of the ``clk_core`` tree that brings the two means together, chosen by
measuring them. Its data paths are its own loop, the path from the phase
register ``divide_phase_q`` (which gains setup time and loses no hold) and
the scan chain through it, whose shift hold the shift-mode repairs cover.

Bounds
~~~~~~

The bounds are derived as follows.

- Skew within a tree, slow corner: at most 0.35 ns, 5% of the ``clk_core``
  period. The setup uncertainty of 0.2 ns covers jitter; skew is spent on
  top of it by every path of the domain, so it is held to a share of the
  period that the worst paths can carry (the layout's setup slack is about
  a quarter of a nanosecond), and under the 0.5 ns that the sign-off allows
  the port registers of a clock around its mean.
- Skew within a tree, fast corner: at most 0.20 ns. The tree's cell delays
  at the fast corner are 0.43 of the slow corner's (mean ``clk_core``
  insertion 1.132 against 2.639 ns in R24), which takes 0.35 ns to 0.15 ns;
  the wires do not scale alike, and the bound keeps 0.05 ns for them. Hold
  is decided at this corner, and each 0.1 ns of skew there is hold delay on
  the short paths of the domain.
- ``clk_core`` insertion: at most 3.0 ns at the slow corner and 1.4 ns at the
  fast one. The derates of 5% either way act on the part of the launch and
  capture branches that they do not share; with 3.0 ns of insertion that is
  at most 0.3 ns, inside the skew bound. No port budget counts from the
  ``clk_core`` registers: its inputs and ``fault`` are bounded with
  ``set_max_delay -ignore_clock_latency``.
- ``pix_clk`` and ``ring_clk`` insertion: at most 2.2 ns at the slow corner
  and 1.0 ns at the fast one. Their port budgets count from the clock pins
  (section Clocks), so insertion at the port registers is delay that the
  input paths must make up for hold at the fast corner (the pixel inputs may
  change 0.5 ns after the pin's edge) and that the ring outputs lose for
  setup. The bounds are those of a balanced branch from the pad through the
  mux, with no cell added for delay; the sign-off also holds the port
  registers within 0.5 ns (``pix_clk``) and 1.2 ns (``ring_clk``) of their
  clock's mean.
- ``valve_div``: the ``clk_core`` bounds, and its mean within 0.15 ns of the
  ``clk_core`` mean at the slow corner and 0.10 ns at the fast one, so that
  the synchronous paths between the two need no more hold delay than those
  inside ``clk_core``. Its outputs and ``valve_clk`` leave from one net and
  are checked against each other at the pins within 3 ns.
- SRAMs: their mean 0.70 ns +-0.30 ahead of the ``clk_core`` registers'
  mean at the slow corner and 0.30 ns +-0.15 at the fast one (the tree's
  fast-to-slow ratio of 0.43), and within 0.50 ns (slow) and 0.25 ns (fast)
  of each other. The lead is set to cover most of the inputs' hold at the
  fast corner (0.30 ns there, against up to 0.48 ns that the pins ask); the
  write and address paths into the SRAMs give that time up at the slow
  corner, and the sign-off's setup slack is the test that they can. Each
  SRAM's read and write paths go to its own registers, so the SRAMs'
  spread counts only against those.
- Divider register: insertion at most 2.0 ns at the slow corner and 0.9 ns
  at the fast one, which keeps it ahead of the ``clk_core`` registers by
  about its clock-to-output.
- Shift mode: every tree of ``scan_clk`` meets the bounds of ``clk_core``
  and the SRAMs and the divider those of func mode,
  and the means of the ``pix_clk``, ``ring_clk`` and ``valve_div`` trees lie
  within 0.30 ns (slow) and 0.15 ns (fast) of the ``clk_core`` mean. Over
  all sinks but the SRAMs and the divider the skew is at most 0.50 ns (slow)
  and 0.25 ns (fast). The
  lockup latches between the chains' domains stay, so a chain does not rely
  on that balance for hold.

The figures of each layout, both modes and both corners, with the layout of
R19 before the change, are in ``runs/clock_trees.rst``.

Timing margins
--------------

The layout flow repairs setup and hold with margins over what the sign-off
asks, because it times the layout with its own estimates or extraction and
not with the sign-off's.

Setup is repaired to 0.25 ns on the estimates before detailed routing and to
0.05 ns on the extracted wires. The estimates read setup about 0.6 ns worse
at global routing than after the clock tree and better again once the wires
are extracted, so the first margin leaves the routed layout room. The second
comes from timing one layout both ways. On the routed layout of R61,
``scripts/setup_correlation.tcl`` timed every endpoint as the timing ECO does
(the open extractor, its capacitance scaled by 1.12 for the slow corner), and
``scripts/setup_correlation.py`` compared the result with the sign-off's setup
slack of R61 at the slow corner in func mode. Over the 1,318 endpoints within
0.6 ns at sign-off, the flow read at most 0.0013 ns more and 0.0022 ns less
than the sign-off, and the worst endpoint 0.2646 ns against 0.2641 ns. An
earlier flow, which read the extraction at nominal, had read +0.17 ns where
the sign-off read -0.05 ns.

Hold is repaired to 0.01 ns. The figure comes from timing one layout both
ways. On the routed layout of R33, the flow's timing (the open extractor at
nominal, its capacitance scaled by 1.12 and 0.88 for the slow and fast
corners, both corners loaded in one session, as the flow's repairs on the
routed layout run) was compared endpoint by endpoint with the sign-off's hold
slack at the fast corner, over every endpoint within 0.4 ns at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 34 14 17 17 18

   * - Flow's timing of the routed layout of R33
     - Mode
     - Endpoints
     - Flow over sign-off, most
     - Flow under sign-off, most
   * - extraction scaled for each corner
     - func
     - 21,038
     - 0.005 ns
     - 0.037 ns
   * - extraction scaled for each corner
     - shift
     - 21,013
     - 0.001 ns
     - 0.026 ns
   * - nominal extraction at both corners
     - func
     - 21,038
     - 0.041 ns
     - 0.036 ns
   * - placement estimate
     - func
     - 21,038
     - 0.208 ns
     - 0.181 ns

A hold slack that the flow reads as 0.01 ns with the scaled extraction is
therefore at least 0.005 ns at sign-off. The repair on the routed layout
before the timing ECO used the nominal extraction at both corners, which
reads up to 0.041 ns too well on the SRAMs' data inputs; it now reads the
scaled extraction of each corner, as the ECO stages do. The repairs before
routing time placement or global-route estimates, which miss the sign-off by
up to 0.2 ns either way on the same layout, chiefly on the wires to the SRAM
pins, so no margin there stands for the sign-off. They aim at the same
0.01 ns, and the repairs on the extracted routed layout close what they
leave. The margin of 0.1 ns that the flow used before put 3,808 delay cells
into R33, of which 1,890 came from one repair of 46 endpoints on the routed
layout.

Resets and modes
----------------

All resets assert asynchronously and release synchronously in their own
domain, through a ``sync_2ff`` with input 1. A domain leaves reset two to
three of its own clock cycles after its source is released.

In func mode, a release of ``rst_n`` that meets the setup time of
``u_core_rst_sync`` raises ``core_rst_n`` at the second rising ``clk_core``
edge after the release. The divider starts at the next edge, so ``valve_div``
and ``valve_clk`` first rise at the fourth rising ``clk_core`` edge after the
release and then at every fourth edge, each time for two core cycles. A
tester that compares the outputs cycle by cycle can rely on this phase. A
release that misses the setup time moves it one core cycle later.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Source
     - Domain outputs
     - What it does alone
   * - pad ``rst_n``
     - ``core_rst_n``, ``pix_rst_n``, ``pix_core_rst_n``, ``pipe_rst_n``,
       ``ring_rst_n_sync``, ``valve_rst_n``
     - Resets every register of the chip. Registers take their reset values,
       ``line_now`` and ``cycle_now`` return to 0, the queues are cleared and
       the label pool is rebuilt as described below.
   * - pad ``ring_rst_n``
     - ``ring_rst_n_sync``
     - Resets the ring domain of ``u_ring_if`` alone. ``ring_out_frame`` is 0
       and ``ring_in_frame`` is ignored while it is asserted. A frame still
       arriving when the reset ends is ignored until ``ring_in_frame`` falls.
   * - ``CONTROL.pix_reset``
     - ``pix_rst_n``, ``pix_core_rst_n``
     - Resets ``u_pix_rx`` alone. Both FIFO sides are flushed together and
       no beat is taken. Valve frames are all-off while the bit is 1.
   * - ``CONTROL.pipe_reset``
     - ``pipe_rst_n``
     - Resets ``u_run_extract``, ``u_run_labeler``, ``u_obj_accum``,
       ``u_obj_decide``, ``u_win_queue`` and the scan control and valve state
       of ``u_valve_scan``. Every open object and every queued window is
       discarded. The register file, its counters and ``line_now`` are kept.

The SRAMs have no clear. When ``pipe_rst_n`` is released (after ``rst_n`` or
after ``CONTROL.pipe_reset``), ``u_win_queue`` writes the empty word to all 256
queue addresses and ``u_run_labeler`` rebuilds its label pool, in parallel,
in 256 cycles. ``pipe_ready`` is 0 from the assertion of the reset until both
are done, and ``STATUS.pipe_clearing`` shows it. While ``pipe_ready`` is 0,
``u_run_extract`` drops beats and then resumes at the next beat whose index is
0.

A scan starts only on a line strobe that finds ``pipe_ready`` at 1. A strobe
that comes while the pipeline is in reset or clearing starts no scan. It
starts a 512-cycle timer in ``u_valve_scan`` instead, which stands in for the
scan of the 256 heads, and the frame is sent when the timer ends, at the usual
point of the line. The frame handshake runs on ``core_rst_n``, so this works
while ``pipe_rst_n`` is held. ``frame_enable`` is ``CONTROL.valve_enable``
and ``pipe_ready`` and not ``CONTROL.pix_reset``. While it is 0 the valve
state and the frame register are held at 0, and no scan runs between the
strobe and the stand-in frame, so that frame is all-off. The board therefore
gets one frame every line period whatever the reset state.

After any reset the chip waits for a line start before it takes pixels:
``u_pix_rx`` drops beats until ``pix_sol``, and ``u_run_extract`` waits for
beat 0 once ``pipe_ready`` is 1. Line numbers come from ``line_now``, which
counts ``sect_sync`` edges and is reset by ``rst_n`` only. A pixel reset or a
pipeline reset therefore moves no pixel and no window in position or time.

The first cycle after each reset behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset ended
     - First cycle after release
   * - ``rst_n``
     - Registers read their reset values over the ring. ``pipe_ready`` is 0
       for the 256 clearing cycles. The first line taken is the first whose
       beat 0 reaches ``u_run_extract`` after ``pipe_ready`` has risen. The
       ``sect_sync`` synchronizer and its edge register reset to 0 (a
       ``sync_2ff`` with reset value 0, clocked by ``clk_core`` on
       ``core_rst_n``). A strobe that is high when the reset ends is
       therefore taken as a rising edge two to three cycles later. It gives
       a ``line_tick``, ``line_now`` becomes 1, and because the pipeline is
       still clearing the stand-in timer sends an all-off frame 512 cycles
       on. A strobe that is low at release gives its first ``line_tick`` at
       its first rising edge, with the same all-off frame if the clearing
       has not yet ended.
   * - ``ring_rst_n``
     - A frame whose first bit comes in the first ``ring_clk`` cycle after
       the ring domain leaves reset, two to three ``ring_clk`` cycles after
       ``ring_rst_n`` rises, is served. A frame that starts earlier is
       ignored to its end.
   * - ``CONTROL.pix_reset``
     - A beat in the first ``pix_clk`` cycle after release is kept only if
       it carries ``pix_sol``. The line that was cut by the reset ends when
       beat 0 of the next line reaches ``u_run_extract``, and its missing
       beats count as lost.
   * - ``CONTROL.pipe_reset``
     - ``pipe_ready`` stays 0 for 256 cycles. Beats still in the FIFO from
       the cut line are dropped without count. The first frame after
       ``pipe_ready`` rises comes from empty queues and is all-off.

Two modes exist, ``func`` and ``shift``. With ``test_mode`` = 1 the chip is in
shift mode: ``clk_mux`` cells put ``clk_core`` on the ``pix_clk``,
``ring_clk`` and ``valve_div`` trees, every domain reset comes straight from
the ``rst_n`` pad past its synchronizer, and ``ring_rst_n`` and the two reset
bits of ``CONTROL`` are masked from the resets. Shifting data through a
synchronizer or a reset bit then clears nothing. The mask acts on the resets
only: ``frame_enable`` still includes ``CONTROL.pix_reset``, so with that bit
at 1 every valve frame is all-off in shift mode too. ``scan_en`` = 1 opens every clock gate. Four scan chains
run from the pads ``pix_data[3:0]`` to the pads ``valve_data[3:0]`` at 25 MHz.
The flow replaces the flops by scan flops and stitches the chains, so the RTL
has no scan logic beyond ``test_mode`` and ``scan_en``. The chains are
stitched by place after global placement and ordered again once the clock
tree stands: within each clock domain a chain takes the tree's leaves in
columns 100 um wide, up one column and down the next, and the flops of each
leaf nearest first, so that neighbours share a leaf wherever they can and
the shift paths between them need little hold delay. The lockup latches stay
at the changes of domain. A latch whose launching flop changes joins that
flop's leaf, unless the leaf is full or the flop hangs on a net that is no
leaf, as the valve divider does (section Clock trees): it then keeps a leaf
of its own in the balanced tree.

Pipeline
--------

Normal operation of one line runs as follows.

1. A ``sect_sync`` rising edge gives ``line_tick``. ``line_now`` increments
   and the valve scan of the new line starts.
2. The board sends the line's 512 beats after that edge. The line takes the
   value of ``line_now`` when ``u_run_extract`` accepts its first beat.
3. ``u_run_extract`` emits one token per run and a line-end token, at most
   one per cycle. A run carries its line, start, end and class counts.
4. ``u_run_labeler`` walks the previous line's runs (read from one run RAM)
   beside the incoming runs, stores the incoming runs in the other, and
   labels each run. While it has no run at hand, it passes the previous runs
   that the extraction has moved beyond. ``u_obj_accum`` updates the label's
   record.
5. A label of the previous line that no run of the line continues closes as
   the walk passes its last previous-line run. The closes are issued one by one,
   ``u_obj_accum`` reads each record when ``u_obj_decide`` can take it, and
   ``u_obj_decide`` sends the windows of an ejected object to
   ``u_win_queue`` at one per two cycles.
6. The scan of the next line uses the updated queues.

A run joins a run of the previous line when
``prev.start <= cur.end + 1`` and ``cur.start <= prev.end + 1`` (8-connected),
the two line numbers are consecutive and the previous line is not stale. A
line whose number is not the previous line's + 1, or whose previous line is
stale, starts with no previous runs, so every open object closes on it.

Line number age
~~~~~~~~~~~~~~~

Line numbers are 11 bits, and every comparison of two of them is made
modulo 2,048. It gives the true distance only while the two lie fewer than
1,024 lines apart. The pixel link may pause for any number of line periods,
and the objects of the last line before the pause then wait in the labeler
with their line numbers until the next line comes. A line number is
therefore marked stale once 1,024 strobes have passed since a line took it.

The mark is kept by comparing ``line_now`` with the held number plus 1,024
(the number with bit 10 inverted) in every cycle, which finds the one line
period in which the age is exactly 1,024.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Held number
     - Stale mark
   * - ``u_run_extract``, the open line
     - ``line_stale``, cleared when a line opens and sent with every token as
       ``tok_stale``. A line that stops short or is cut by a held
       ``CONTROL.pix_reset`` stays open here until the next beat 0.
   * - ``u_run_labeler``, the current line
     - ``cur_stale``, set at the line's first token from ``tok_stale`` or
       from an age of 1,024 or more read modulo 2,048
   * - ``u_run_labeler``, the previous line
     - ``prev_stale``, taken from ``cur_stale`` at the line end
   * - ``u_run_labeler``, the close maps
     - ``close_stale`` and ``queued_stale``, taken from ``prev_stale`` with
       each close that a map takes

A close found while ``prev_stale`` is set is stale. The labeler sends the
mark on the close operation in ``op_new``, which a close does not otherwise
use, and the mark passes with the close record (``close_stale``) and every
window of the object (``win_stale``) to ``u_win_queue``, whose late test
takes such a window as late whatever its lines. The object is decided and
counted as any other, so its windows take their part of the window budget
and their two cycles each on the window stream.

An object whose close is found 1,024 or more strobes after its last line
took its number thus sends no window, and a line after such a pause never
continues an object, even when its number reads as the next one. A window
ends at most ``EJECT_DELAY`` lines after its object's last line, so
with ``EJECT_DELAY`` at most 770 every window of such an object would end
before ``line_now`` anyway, and the mark changes no window that the 11-bit
comparison gets right. A close found before the mark is set is judged by the
11-bit late test at its insert, which is right while the object's last line
lies at most ``EJECT_DELAY`` + 770 lines back. The labeler also reads
``tok_stale`` for the elapsed figure (section Worst line).

Throughput
~~~~~~~~~~

A labeler step takes one cycle and advances over an incoming run, over a
previous-line run, or over both when the run ends left of the next previous
run or, while the labeler sheds labels, ends within it (section Pixel FIFO
depth and the run-density envelope, Lines behind a late line). A 256-run
line after a 256-run line therefore takes at most 512 steps. A run that needs a new label while the spare register is empty
and a previous run lies left of it takes two steps, one that passes the
previous run alone and one that gives the label (section Labels). The 512
steps are reached exactly on the interleaved disjoint lines of the labels
run, where every run of the second line takes the label of the previous run
passed just before it. The labels run prints that line's figures (section
Verification figures). The stats and outline RAMs share one address and one access per
cycle, and a label that continues costs one read and one write, so the
accumulator absorbs one run per two cycles at worst. A run that opens a new
object costs one write. ``u_run_labeler`` holds one waiting token, so
``u_run_extract`` takes run-free beats while earlier runs are still worked on.
A line opens in the labeler when ``u_run_extract`` opens it at its first beat,
not at its first token. ``u_run_extract`` reports the open line with
``front_open`` and ``front_line``, and with ``front_start`` the lowest pixel at
which any of its runs still to come can start (the start of the run being
built, or else the first pixel of the beat it holds or of the beat after its
last one). While the labeler has no token, and none is on its way, it passes
each previous-line run that ends more than one pixel left of ``front_start``,
one a cycle, since no run still to come can touch it. The walk over the
previous runs thus keeps pace with the beats, and a run late in a line finds
every previous run left of it already passed. Such a pass closes and releases
labels exactly as a pass at a run does. The frontier is registered, one cycle
old, which is safe because it only grows within a line. When the line-end
token reaches the labeler, the previous-line runs that the walk has not yet
passed can touch no run of the line, so the labeler drops them in one cycle
instead of stepping through them.

After a line's last beat, the labeler therefore has left only the runs and
beats that the FIFO and the extractor still hold, the previous runs that
touch them, and the previous runs that lie within four pixels of the
frontier of that moment. That work is bounded by the envelope's margin of
about 170 cycles, and a line that ends shortly before the next strobe leaves
it to the period of the next line, which may begin 50 ns after the strobe.
Section Pixel FIFO depth and the run-density envelope (Lines behind a late
line) gives how the two lines share the FIFO.

``LINE_BUSY`` counts the cycles from a line's first beat until the labeler
and the accumulator have finished its runs and merges. Until the line-end
token arrives, the cycles in which ``u_run_extract`` waits for a beat are left
out, because with the beats at hand that work would overlap extraction.
Closes are not counted. They wait on the decision side and count in
``LINE_ELAPSED`` and ``CLOSE_WAIT``. A cycle in which the labeler's token is
held by the close side alone (a close issue takes the cycle, the step's
operation waits behind a close in the operation register, or a close of the
step or of the walk-end detection waits for map room) is left out unless
``u_run_extract`` works on a beat of the line in it, that is, neither waits
for a beat nor holds one for the labeler. Such a counted close cycle still
delays the walk by one cycle, so it is made up later: the next cycle that
would count while ``u_run_extract`` holds a beat for the labeler, or after the
line-end token has left it, is left out in its place. Every close cycle is
thus left out of the figure, and every beat of the line stays in it. Once the
line-end token has left ``u_run_extract``, the extraction that follows belongs
to the next line, which counts it from its first beat while this line
finishes. The operations and the accumulator's steps carry their line number,
and from the line end on only the runs and merges of the line itself count,
so a line's count ends when the operation register and the accumulator hold
none of them, even while the next line's runs keep the accumulator busy.

The limit of 519 cycles applies to the worst 256-run line, 256 continuing
specks one to a valve column, followed by a line of 255 bridging runs. The
expected figure is 512 cycles of accumulator work plus the pipeline fill of
about 7 cycles (FIFO read 1, extraction 2, labeler 2, accumulator read 2). The
workload run prints the worst of these lines as ``FIGURE line_cycles N``
(section Verification figures). The run-free line that follows them is
reported apart. Its line end drops the 255 previous runs at once, so it counts
little more than its beats. A line whose runs crowd into part of the line can
exceed 519, because the run-free beats queued behind the runs then add one
cycle each.

The 519-cycle limit covers lines whose runs never wait for a label. A run
that waits for a label waits for the close that returns it, and that close
goes out only as the closes with windows ahead of it are read. A label wait
therefore costs the decision time of the closing objects, about 2 cycles per
window (section Close issue and rate), and a pair of a close and a new run
of 1-window objects was measured at 3 cycles. Those cycles are spent on the
close side, so they lengthen ``LINE_ELAPSED`` and not ``LINE_BUSY``. A line of
runs interleaved with a full previous line's runs therefore stays near 512
busy cycles while its elapsed time grows. The labels run reports such lines
apart (section Verification figures), and the pixel FIFO bound of section
Pixel FIFO depth and the run-density envelope keeps them from losing beats.

Close issue and rate
~~~~~~~~~~~~~~~~~~~~

Most closes of a line are found during the walk, when it passes the last
previous-line run of a root that no run of the line has continued (section
Labels). A close found at a step that sends no operation of its own goes
straight to the operation register if the issue rules below allow it. Every
other close is set in a 256-bit close map. The rest of the closes are found
in one step once the walk has passed every previous-line run (the walk-end
detection). They are the roots whose last run the tail skip dropped, label
255, and every root after a line gap, and they are set in a close map too.

There are two maps, pending and queued, each with the line number of its
closes and the time its first close was set. A close of the current walk
goes into pending when pending is empty or already holds the current walk,
else into queued under the same rule. If neither can take it, both maps
hold earlier walks, and the step waits while the FIFO fill is below
``PIX_BACKLOG_LIMIT``. Once the fill reaches that limit, the labeler gives
up the older walks' closes: the queued map is folded into the pending map,
every close of the pending map then goes out marked at its issue, as a close
issued while the window budget is spent, and the current walk takes the
queued map in the same cycle. Those objects are counted as closed and
dropped whole, and their windows count in ``WINDOWS_DROPPED``. The walk-end
detection needs no room when it finds nothing. When
pending is empty, queued moves into it. A priority encoder over pending
feeds the issue. The label being issued is masked at the encoder input, so
closes can go out in consecutive cycles. While a token waits for the walk, a
close from the map leaves the next cycle to the walk. A close goes straight
to the operation register only while no close of an earlier walk waits in a
map, so closes reach ``u_obj_decide`` in walk order.

A close in the operation path holds every run behind it until
``u_obj_accum`` reads its record, which takes the decision time of each
object ahead of it. The labeler therefore limits the closes that may send
windows and have not yet been read (``u_obj_accum`` reports each read on
``close_read``), by the pixel FIFO fill *F* that the core sees:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - FIFO fill *F*
     - Closes that may send windows, issued and not yet read
   * - below 48 beats (``PIX_BACKLOG_NEAR``)
     - at most 2
   * - 48 to 63 beats
     - at most 1
   * - from 64 beats (``PIX_BACKLOG_LIMIT``)
     - none, and no close of any kind is issued

The rule holds for the closes of every walk, whether they are sent straight
from the walk or from a map. A close issued while the window budget of the
line period is spent is marked at its issue (``op_new``), sends no window and
is not counted. A walk that waits for map room waits only below 64 beats,
while the closes of the older map go by the rule above, so the wait never
holds the runs past what the FIFO can absorb. Both maps hold earlier walks
only when a walk's closes still wait as the walk two lines later finds a
close, that is when the close stream of a line runs past the end of the next
line (section Worst line).

Between its issue and ``u_obj_decide``, a close passes the operation
register, the accumulator's two-entry queue, two read stages and the close
register, and at most six closes of any kind are in flight. ``u_obj_decide`` reports in
``decide_wait`` the number of cycles until its window output is free for the
next object, counting a held object as if it ejects. The labeler issues a
close while ``decide_wait`` is at most 7, and ``u_obj_accum`` reads a close's
record only when ``u_obj_decide`` can commit the object on its arrival, three
cycles after the read. An object with windows thus never waits inside
``u_obj_decide``, and the window output sets the pace.

An object that will send no window is marked (``close_no_window``) by
``u_obj_accum`` when its record arrives: the record of label 255, an
oversize object, or an object with more windows than the budget has left.
``u_obj_decide`` exports the budget left in the line period
(``decide_budget``). A close that is issued or read while the budget is
spent is marked before its record arrives. ``u_obj_decide`` decides a
marked object in the cycle after it takes it and stays ready meanwhile, so
``u_obj_accum`` reads the next close at once when every close ahead of it is
marked. A marked object is dropped even when a ``line_tick`` renews the
budget before its decision. This can happen only within a few cycles of the
tick, and it keeps the close behind it from waiting on the window output.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Closing object
     - Cycles per close
   * - ejected, 1 window
     - 2
   * - ejected, 2 windows
     - 4
   * - ejected, 16 windows
     - 32
   * - dropped whole by the window budget, issued or read while the budget
       is spent
     - 1
   * - dropped whole by the window budget, other, label 255 or oversize
     - 2
   * - rejected by area, aspect or class share
     - 2 to 4

Rejects by area, aspect or class share are paced as if they eject, because
that decision is too deep for the read and issue path. The sliver case of the
worst line (section Worst line) drops 127 closes at one a cycle.

Per-line RAM accesses
~~~~~~~~~~~~~~~~~~~~~

Each RAM group takes one access per cycle, and a line period has 1,428
cycles. The worst line of every group is the one that follows a full line.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - RAM group
     - Accesses in the worst line
     - Total
     - Spare cycles
   * - run RAMs (each)
     - 256 writes of the incoming runs to one RAM, 256 reads of the previous
       runs from the other. The two roles swap at each line end.
     - 256 per RAM
     - 1,172
   * - parent table
     - Roots are known from registers (labels with runs on the previous or
       current line), so a previous run costs a read only when its stored
       label has been absorbed, one read per link followed to the root, at
       most 256 when every find takes one link. One write per merge, the
       absorbed label's link to the survivor, at most 255.
     - 511
     - 917
   * - stats and outline
     - One read when a continued label first appears on the line, one write
       when its last run is done, merges folded in registers. A new label
       costs only the write. One read per issued close.
     - 511
     - 917
   * - queue RAMs
     - 2 per window inserted (at most 256 windows per line period), 256
       scan reads, one write per popped head (at most 256).
     - 1,024
     - 404

The stats and outline total follows from the label count. Let *K* labels
continue, *N* be new and *C* close on the line. The accesses are
2 *K* + *N* + *C* = (*K* + *N*) + (*K* + *C*), where *K* + *N* is at most 256
runs and *K* + *C* is at most the 255 labels alive at the end of the previous
line, which gives 511.

The queue RAMs alternate reads and writes: reads on one cycle parity and
writes on the other. This gives 714 read slots and 714 write slots per line.
The inserts take at most 256 read slots and the scan needs 256, which is 512
of 714. The writes are at most 256 insert write-backs and 256 pops. Because
the window budget caps inserts at 256 per line period, the scan always gets
its 256 reads within the period, even though inserts take precedence over scan
reads. With the inserts first, the scan ends at most about 1,024 cycles after
``line_tick``, and its frame of 33 ``valve_clk`` cycles (132 core cycles)
ends by about cycle 1,160.

Pixel FIFO depth and the run-density envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link has no ready signal, so the FIFO must hold every beat that the run
pipeline has not yet taken. Beats arrive every 10 ns, which is 1.429 core
cycles. ``u_run_extract`` takes a beat in one cycle unless the run pipeline
behind it is still busy, and the run pipeline needs two cycles for a run that
continues an object and one for a run that opens one. A beat holds at most two
runs (pixels 0 and 2, or 1 and 3), and a line holds at most 256 runs.

Let the run pipeline start from idle at beat *i*. If it has work *W* cycles on
the *n* beats from *i*, counting the cycles in which its runs wait behind a
close in the operation path, it takes beat *i* + *n* at about 3 + *W* cycles after
beat *i* arrives (the read side sees a write about 3 core cycles late). By then
(3 + *W*)/1.429 + 1 beats have arrived, so the FIFO holds

    *B* = (3 + *W*)/1.429 + 1 - *n*

beats. The writer sees the read pointer up to 3 ``pix_clk`` cycles late,
during which up to 5 beats can leave, so 5 of the 128 entries are kept as
margin and *B* must stay at or below 123. This gives the envelope:

    for every stretch of *n* consecutive beats of a line, the run pipeline's
    work on it must satisfy *W* <= 1.429 *n* + 171 cycles.

Counting 2 cycles per continuing run, 1 per new run and 1 per run-free beat
that waits behind runs, with a run past the 256th of its line counted as a new
run, the service model gives these peaks:

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Line
     - Peak beats
     - Outcome with 128 entries
   * - 256 new one-pixel runs packed into beats 0 to 127 (two per beat)
     - 54
     - no loss
   * - 256 continuing runs, one per beat in beats 0 to 255
     - 105
     - no loss
   * - 256 continuing runs, one every other beat
     - 27
     - no loss
   * - 132 continuing runs packed into beats 0 to 65, then background
     - 121
     - edge of the envelope, no loss
   * - 256 continuing runs packed into beats 0 to 127
     - 233
     - over 100 beats lost

At the end of the packed stretch of the last line the FIFO holds only
about 83 beats, but the background beats that follow keep arriving at 0.7 per
cycle while the packed runs are still absorbed at 0.25 beats per cycle, so the
backlog peaks when the last packed run is taken, about 511 cycles into the
line. Such a line is outside the envelope. Its lost beats read as background,
are counted in ``BEATS_LOST`` and set ``STATUS.beat_lost``. Because every
FIFO entry carries its 9-bit beat index, the beats after the loss keep their
positions, and only objects in the lost pixels are affected.

The envelope run sends lines at the edge (no loss) and beyond it (loss
counted and flagged, objects left and right of the lost pixels intact).

Closes and label waits add to *W*. A close in the operation path holds the
runs behind it until its record is read, and a run that waits for a label
waits for the close that returns it (section Throughput). ``u_pix_rx``
therefore tells the labeler when the FIFO fill seen on the core side reaches
``PIX_BACKLOG_NEAR`` = 48 and ``PIX_BACKLOG_LIMIT`` = 64 beats. Both flags are
registered from the synchronized write pointer, so they are up to 4 core
cycles late, and up to 3 beats arrive in that time. The labeler issues closes
by the rule of section Close issue and rate, which bounds what they add to
*W*. When a close that may send windows is issued, the object in
``u_obj_decide`` and a close already read need at most about 40 more cycles
(the labeler issues while ``decide_wait`` is at most 7, and ``u_obj_accum``
reads a close only when ``u_obj_decide`` can commit it on arrival). Each
other such close ahead adds at most 32 cycles (16 windows), and the marked
closes at most 6. Two closes issued below 48 beats hold the runs for at most
about 78 cycles, which leaves at most 47 + 3 + 78/1.429 = 105 beats, and one
issued below 64 beats for at most about 46 cycles, which leaves at most
63 + 3 + 46/1.429 = 98 beats. The closes alone thus never fill the FIFO past
its 123 beats, and from 64 beats they add nothing more. A walk that waits
for map room gives up the older walks' closes at 64 beats (section Close
issue and rate), so that wait adds nothing beyond it either.

From 64 beats a line has 123 - 64 - 3 = 56 beats of room, which is 80 cycles
of beats. While the fill is at or above that limit, a run that needs a label
and finds no spare takes label 255 at once, because no close goes out to
return one. Below 64 beats the run waits as before. A line whose waits stay
under the limit therefore keeps its outcome by walk order, and one that
reaches it trades labels for beats.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Lines of one-pixel runs
     - Peak beats
     - Outcome with the bound
   * - 256 runs at *x* = 8 *k*, then 256 runs at *x* = 8 *k* + 4, every run
       of the second line waits (3 cycles a pair)
     - about 25
     - no loss, no bound, every object ejected
   * - 256 runs at *x* = 4 *k*, then 256 runs at *x* = 4 *k* + 2, one per
       beat, every run of the second line waits
     - near 64
     - no loss, 183 runs take label 255

The peaks of the first row are from the service model, and the outcome of the
second from the labels run, where the count moves by about ten with the
phase of the line. The second line counts 642 busy cycles and 906 elapsed
cycles, and is reported apart from the 519-cycle figure. Its walk passes the
256 previous runs as well as its own, so the figure lies above the line's 511
beat cycles.

Eight objects of 16 columns on one line, followed by a line of 100 new runs
right of them, lose no beat: the walk passes the eight objects at the first
run, and their closes go out two at a time as the fill allows. Closes that
spill from a late line into the next line's runs are bounded in the same
way. These outcomes come from runs of those cases that the bench does not
keep.

Lines behind a late line
^^^^^^^^^^^^^^^^^^^^^^^^

The envelope counts a line's work from an idle run pipeline. A line whose
last beats carry work up to the envelope's margin and that ends shortly
before the next strobe still has up to about 170 cycles of work after its
last beat, and the next line may begin 50 ns after that strobe. The labeler
therefore notes a line that is still open at a strobe, and from that strobe
until the line after it has ended, a run that has no label yet takes label
255 at once while the FIFO holds 64 beats or more. Its merges into label 255
send no operation to the accumulator, whose record of label 255 is discarded
at its close. A run that touches one previous run then costs one labeler
step instead of two accumulator cycles. The objects that such runs touch are
merged into label 255 and are not ejected, so the two lines trade those
objects for their beats. Each run that takes label 255 so counts once in
``LABEL_EXHAUST`` and sets ``STATUS.label_exhausted``, so every object lost
behind a late line counts at least once.

The late_tail run sends a line from 4.65 us whose last 66 beats carry 132
one-pixel runs, each continuing a run of the line before, so that its last
beat comes about 230 ns before the next strobe. Each following line carries
two one-pixel runs in each of its first beats, continuing the late line's.
``make backlog-probes`` prints the FIFO peaks as the core sees them:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Next line
     - Beats lost without shedding
     - Beats lost
     - FIFO peak
   * - 120 runs in beats 0 to 59, from 120 ns
     - 64
     - 0
     - 97
   * - 120 runs in beats 0 to 59, from 300 ns
     - 46
     - 0
     - 92
   * - 132 runs in beats 0 to 65, from 50 ns (the envelope's edge)
     - 74
     - 0
     - 102

A run that touches two previous runs costs two labeler steps, one for each.
While the labeler sheds, a run with label 255 that also touches the next
previous run and ends within it finishes in the step that passes the
previous run before it. That next previous run is then marked, and the step
that meets it first merges its root into label 255: the overlap of the next
run, which then takes label 255 whether it sheds or not, or the pass of the
marked run, which finishes no run in that step. A line whose runs each lie
between two runs of the line before (a zigzag) then costs one step a run.
At the envelope's edge such a line needs the whole FIFO from an idle
pipeline. The late_zigzag run sends the same late line and then such runs,
two in each beat from 50 ns, and ``make backlog-probes`` prints its peak with
the default of 66 beats:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Zigzag runs behind the late line, from 50 ns
     - Beats lost with two steps a run
     - Beats lost
     - FIFO peak
   * - 40 runs in beats 0 to 19
     - 0
     - 0
     - 82
   * - 60 runs in beats 0 to 29
     - 1
     - 0
     - 86
   * - 132 runs in beats 0 to 65 (the envelope's edge)
     - 66
     - 0
     - 101

Close to window schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the labeler issues the close, directly from
the walk or from a close map. The close carries that cycle as its time stamp
through the operation path to ``close_issue_time``, and ``CLOSE_LATENCY``
counts from it. A close that ``u_obj_accum`` reads at once writes the last
window of a 16-column object at cycle 43:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Station
   * - 0
     - Close issued by the labeler, operation register loads
   * - 1
     - Operation register, the accumulator's queue takes the close
   * - 2
     - Read request at ``u_stats_ram`` and ``u_outline_ram0..3``
   * - 3
     - SRAM access, wrapper output register loads
   * - 4
     - Bus station (stats word through the west column, outline word along
       channel CO)
   * - 5
     - Close record register, ``close_valid`` to ``u_obj_decide``
   * - 6
     - Decision stage 1 (area, width, height, products)
   * - 7
     - Decision stage 2 (tests, first window)
   * - 8 + 2 *k*
     - Window *k* (0 to 15) transferred to ``u_win_queue``, its read requested
   * - 38
     - Last window transferred, read requested
   * - 39 to 42
     - RAM output register, read station, coalesce, write station
   * - 43
     - Write-back of the last window's valve

A close that finds closes with windows ahead of it waits in ``u_obj_accum``
until ``u_obj_decide`` can commit it, up to 32 cycles for each 16-column
object ahead, so the 43 cycles hold only for a close that finds none ahead.
Closes leave the labeler before the decision side is free because the
labeler cannot tell a close's window count at issue, and a line of 1-window
objects needs two closes in flight to close at 2 cycles each. The worst time
of a 16-column close follows from the issue rule of section Close issue and
rate:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Cycles
   * - The close is issued 2 to 4 cycles after the read of the close ahead
       of it (``close_read`` is registered, and ``decide_wait`` stops the
       issue once that close is loaded), whose first window can follow its
       read by up to 6 cycles when the window output waits for its slot
     - 4
   * - Two objects of 16 columns ahead, the one read and the one issued and
       not read that the rule allows
     - 64
   * - One marked close between them in the operation path, which holds two
       operations: its read cycle and a window slot
     - 2
   * - The close's own 15 more windows and the write-back of the last one
     - 35
   * - Worst time from the issue
     - 105

When 16 objects of 16 columns close together after a period without a line,
every close after the first waits for one or two objects ahead, and the
latency run measures 102 cycles. The close_worst run measures 103, with
closes in a row behind one committed on the wrong slot parity. No input of
the bench reaches 104 or 105, which need a marked close between two reads.
The runs print the figures as ``FIGURE close_to_window_cycles N`` and
``FIGURE close_worst_cycles N``. The time from the walk finding a close to
its issue by the labeler is counted apart, in ``CLOSE_WAIT``.

Queue read to write-back
~~~~~~~~~~~~~~~~~~~~~~~~

An insert or a scan reads one valve's 192-bit word and modifies it. An insert
that is not late writes the word back, and a scan writes it back only when it
pops the head. The write-back comes 5 cycles after the read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Station
   * - *r*
     - Address: read request at ``u_queue_ram0..2``
   * - *r* + 1
     - RAM output register loads
   * - *r* + 2
     - Read station (queue word along channel CQ to ``u_win_queue``)
   * - *r* + 3
     - Coalesce: merge, order, drop, or pop for the scan
   * - *r* + 4
     - Write station (word back along CQ)
   * - *r* + 5
     - Write request at the RAMs

Reads fall on one parity and *r* + 5 on the other, so a write never takes a
read slot. An operation whose read comes while an earlier operation on the
same valve has not yet written takes the earlier operation's new word by
forwarding at its coalesce step, without a stall. Each operation therefore
sees the result of every operation whose read came before its own. The
latency run prints the worst figure as ``FIGURE queue_rmw_cycles N``, with
back-to-back inserts on one valve.

Worst line
~~~~~~~~~~

Every close of a line must be issued and its windows queued within that
line. ``LINE_ELAPSED`` counts from the line's ``line_tick`` until the labeler
has finished the line, the closes that its walk found have been issued and
taken, and the decision and insert path is idle (section Release hazards for
the case where the next walk's closes are already on their way). On a
run-free line the walk passes each previous run as the extraction moves
beyond it (section Throughput), so the closes of the line before are found
over the line's 732 cycles of beats and decided as the line goes on. Closes
are found together only by the walk-end detection: at the start of a line
after a line gap or a stale previous line, and at the line end for the
previous runs within four pixels of the line's last pixel. Let *S* be the
cycles from ``line_tick`` to the line's first beat. The two worst cases of
the 1.4 release give these derived estimates. The latency run measures the
first case and the slivers run the second.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - 16 objects of 16 columns close on a run-free line after a period
       without a line
     - 255 two-pixel slivers across valve borders close on a run-free line
   * - Line start and detection: first close at about *S* + 5
     - One sliver passed every two beats: first close at about *S* + 10
   * - 15 objects at 32 cycles each: last read at about *S* + 485
     - 128 objects at 4 cycles each use the 256-window budget by about
       *S* + 525, and the other 127 are dropped at one a cycle as found
   * - Last object's 41 cycles from its read: about *S* + 526, before the
       line's own last beat at *S* + 732
     - Last sliver found with the last beats: about *S* + 740

The latency run measures a ``LINE_ELAPSED`` of 778 cycles for the line after
the gap and the slivers run 778 for the sliver line, both with *S* of about
38 cycles, so both lines end about 10 cycles after their last beat, as a
run-free line does. If the board starts a line's beats late, its closes
spill into the next line period. They are still issued, and their windows
count against the next period's budget.

A line whose closes are still being issued when the labeler takes the next
line's line-end token is reported at that line end. Its ``LINE_ELAPSED`` then
runs to that line end, and its ``LINE_BUSY`` is its busy count, as it stands
if the accumulator has not yet finished the line's runs. A full next line ends
at least 732 cycles after the line's last beat. The close streams above end
with their line, but objects rejected by area, aspect or class share are
paced as objects that eject and take none of the window budget, so a line of
many large rejected objects, a late line, or closes stopped while the FIFO
holds 64 beats or more can keep closes waiting past that time. The next line
also ends early when an early ``pix_sol`` cuts it short. A cut line ends when the first beat of the line after it reaches
``u_run_extract``, and its missing beats count as lost (section Overflow
outcomes).

Every line is still reported exactly once, in line order. The next line
keeps its own busy count and is reported by the same rule, with
``LINE_BUSY`` from its own first beat and ``LINE_ELAPSED`` from its own
``line_tick``. The lines after it are reported at their own ends again, with
no reset needed.

The labeler keeps the ``line_tick`` times of the last four line periods by
line number. When a line opens in the labeler, the line takes the time of
the period whose number it carries, however many strobes have passed since.
A line whose period lies four or more strobes back reads 4,095, the
figure's ceiling, because at the 10 us line period more than 4,095 cycles
have then passed since its strobe. A line that arrives stale (section Line
number age) reads 4,095 too, although its number modulo 2,048 may read as
recent. A line shorter than 512 beats ends only
at the next line's first beat, and a line cut by a pixel reset at the first
beat 0 after the release (section Resets and modes), so either reads more
than one line period.

Every time stamp of the figures (the four strobe times, the line's and the
reported line's, and each close map's first close) keeps 12 bits and a flag
that marks it old once its age reaches 4,095 cycles. The flag is set in the
cycle in which ``cycle_now``, one cycle ahead of the stamps' time, equals the
stamp, and a copy takes the flag with the stamp. A figure taken from an old
stamp reads 4,095, so a line or a close held over any pause of the link reads
the ceiling and never a wrapped difference. ``CLOSE_LATENCY`` keeps its
16-bit stamp, since a close reaches its last window within 105 cycles of its
issue (section Close to window schedule).

Labels
------

Labels 0 to 254 come from a pool, and label 255 is reserved. A label is held
while a stored run or a parent link can still reach it. The labeler returns
it as the walk passes the last previous-line run that refers to it, so the
labels of a dense line are back in the pool in time for the dense line that
follows it.

A run that overlaps no previous run gets a new label through the spare
register, which a priority encoder over the free map refills. A run that
overlaps previous runs takes the root of the first one, and every other root
that it touches is merged into it. Label 255 survives every merge it takes
part in, so the real label is the one absorbed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Content
   * - ``free_map``
     - 256
     - labels in the pool
   * - ``spare_label``
     - 8 and valid
     - the next label to give out
   * - ``live_prev``, ``live_cur``
     - 256 each
     - roots with runs on the previous and the current line
   * - ``absorbed_cur``
     - 256
     - labels absorbed on the current line
   * - ``has_run``
     - 256
     - labels with a run stored on the current line
   * - ``absorbed_prev``
     - 256
     - labels absorbed on the previous line whose last stored run the walk
       has not yet passed
   * - ``last_index``
     - 255 x 8
     - index in its line of the last run stored with each label
   * - ``close_pending``, ``close_queued``
     - 256 each
     - closes waiting for issue (section Close issue and rate)
   * - ``close_flight``
     - 256
     - closes issued and not yet read by ``u_obj_accum``

Last run of a label
~~~~~~~~~~~~~~~~~~~

When a run is stored with label *L*, ``last_index[L]`` takes the run's index
in the next cycle. A merge is always made by a run that carries the survivor
and is stored after every run of the absorbed label. At the end of a line,
the entry of each root is therefore the last run of the line that resolves
to it, and the entry of an absorbed label is its last stored run, after
which no run links to it. During the next line a label is written only while
it is live on that line, and its old entry is needed only while it is
neither continued nor closed, so one table serves both lines.

The raw queue carries each previous run's index. When its head is resolved,
the labeler compares ``last_index`` of the stored label with the index, and
reads ``absorbed_prev`` of the stored label. Both reads take registers only.
The resolved queue carries the stored label, the last-run flag, the
absorbed flag and whether its root is live on the current line. The live
flag is read at the resolve and follows every later continuation and merge,
so the pass needs no lookup. Label 255 is never flagged.

When a merge makes label 255 absorb the run's own label *X*, the run is
stored with label 255 and not with *X*. Labels merged into *X* may have
stored runs after the last one of *X*, so at the run's final step
``has_run[X]`` sets and ``last_index[X]`` takes the run's index. No run is
stored with *X* at that index, so *X* is held until the line-end release of
the next line. At most one such label exists per run, and one register
holds it.

Each 8-bit entry of ``last_index`` sits on a clock gate of its own that only
its write opens, and ``scan_en`` opens all of them. The token buffer entries,
the operation register and the raw and resolved queue entries of the labeler
are gated in the same way, one gate per entry, and load on every edge of
their gated clock.

Release at the pass
~~~~~~~~~~~~~~~~~~~

When the walk passes a previous run flagged as last, one of these holds:

* The stored label is in ``absorbed_prev``. It returns to the pool in that
  cycle, and its bit clears.
* The run's root equals its stored label, the root is not live on the
  current line and the step does not overlap the run. The object closes now,
  and ``live_prev`` of the root clears, so that the walk-end detection does
  not find it again.
* Otherwise the label is continued or was absorbed on the current line, and
  nothing is released.

A closed label returns to the pool in the cycle its close is issued, into the
spare register when that is empty and otherwise into the free map. This
needs the operation path to keep its order (section Release hazards).
``release_valid`` from ``u_obj_accum`` then only clears ``close_flight``.

When the current run needs a new label, no spare label is valid and the head
previous run lies left of the run, the step passes the previous run alone and
the run waits. When a run takes a label, every previous run left of it has
therefore been passed and its label returned or its close recorded.

At a line end a label absorbed on the line without a run stored on it has
no reference left and returns at once. One with a stored run moves to
``absorbed_prev`` and returns when the next walk passes its last stored run.
The line-end release returns every label that is not free, live on the
previous or the current line, absorbed on the current line with a stored
run, waiting to close, in flight or in the spare register. This covers the
labels of ``absorbed_prev`` whose last run the tail skip dropped.

Exhaustion
~~~~~~~~~~

A run that needs a new label gets label 255 when no label is free, the spare
register is empty, no close waits in either map and the walk-end detection is
not due. Otherwise it waits for the next return, unless the pixel FIFO
backlog is high, when it takes label 255 at once. ``LABEL_EXHAUST`` counts the
run and ``STATUS.label_exhausted`` sets. Behind a late line a run that has no
label yet takes label 255 at once and counts the same way (Lines behind a
late line). An object that includes a run of
label 255 is never ejected. Its close is issued and its record discarded
untested, so it counts in neither ``OBJECTS_CLOSED`` nor ``OVERSIZE_COUNT``.

Because of the step split, the outcome depends on walk order alone. At a
run *r* of line *N* that needs a new label, a label is free unless all 255
are held. These labels are held:

* the roots of line *N* - 1 that an earlier run of line *N* continued, or
  that have a run not left of *r*,
* the labels absorbed on line *N* - 1 whose last stored run is not left of
  *r*,
* every label given out on line *N* so far, absorbed ones included.

A previous run *p* is left of *r* when *p*.end + 1 < *r*.start. After a line
gap the labels absorbed on the line before are held to the end of the line.
The testbench model applies this rule and predicts every run of label 255
on lines where no run waits or the estimated backlog stays below 48 beats.
It estimates the backlog with the service model, counting 1 + 2 *w* cycles
for a waiting run, where *w* is the window count of the widest object that
closes on the line. On other lines it gives the number of label-255 runs as
a range, from the count by walk order up to the number of runs that may
wait, and their objects as possibly ejected. On a line that may shed labels
the range runs from 0 to the number of runs on the line.
A line of 256 separate objects exhausts the pool by one, and its last new
object gets label 255. These cases of the labels run show the outcome:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Lines, one-pixel runs
     - Runs of label 255
   * - 256 at *x* = 8 *k*, then 256 at *x* = 8 *k* + 4
     - 2, the last run of each line
   * - the same, then 256 at *x* = 8 *k* again
     - 3, the last of the first two lines and the first of the third
   * - 256 at *x* = 1,024 + 4 *k*, 255 runs from 1,025 + 4 *k* to
       1,027 + 4 *k* that join them, then 256 at *x* = 4 *k*
     - 3, the last speck and the last two runs of the third line
   * - 256 at 8 *k*, then 255 at 8 *k* + 4
     - 1
   * - 255 at 8 *k*, then 256 at 8 *k* + 4
     - 1

In the third case the joining runs merge every speck into the object of
the last speck, which has label 255. The 254 labels absorbed without a
stored run return at the end of the joining line. The label that the joining
runs carried until the last one merged it into label 255 has stored runs,
and the third line's runs all lie left of them, so it is held through the
third line.

Which label survives a merge, and the order of the pool, are internal and not
fixed. They change only which objects of a line come first at the window
budget.

Release hazards
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Settlement
   * - A close of label *X* followed at once by a new run of *X*
     - The operation path is in order, so the close reaches ``u_obj_accum``
       before every operation of the new object. The close reads the record
       from the RAM, or from ``cur`` when ``cur`` holds *X*, and a close
       that takes ``cur`` waits until the step before it has combined. A
       close that takes ``cur`` clears its dirty flag, so the old record of
       *X* is never written back after it. A read waits for a write-back of
       the same label in flight. The new object's run needs no read and
       builds its record in ``cur``, which reaches the RAM only when a later
       step moves ``cur`` away, after the close has read. No newer record of
       *X* can reach the close.
   * - An early close and the walk-end detection
     - Recording a close clears ``live_prev`` of the root, and the detection
       takes ``live_prev`` and not ``live_cur``, so no label closes twice.
       The close line of a map is the previous line of the walk that filled
       it. A walk never adds to a map that holds an earlier walk, and waits
       when both maps do.
   * - An absorbed label released while a find or a raw entry holds it
     - By the merge order above, every run that links to a label lies before
       the label's last stored run, so no raw entry, find or resolved entry
       behind the head can hold it. An assertion in the labeler checks the
       raw entries, the find and the resolved entries at every release.
   * - A real label *X* merged into label 255
     - The run that merges *X* into label 255 is stored with 255, not with
       *X*, so it does not end the references to *X*. A label that this run
       merged into *X* a step before has its stored runs left of the last
       stored run of *X*. Two objects of one line cannot interleave their
       runs (first of one, then of the other, then of the first again),
       because each is connected through the lines before and the runs left
       of the merging run. So *X* returns at the pass of its last stored run
       like any absorbed label.
   * - The reserved label
     - Label 255 has no ``last_index`` entry, is never flagged or released,
       and closes at the walk-end detection as before.
   * - A pipeline reset in mid-line
     - Every map, the last-run table and the queues reset, and the pool is
       rebuilt, so no label state survives the reset.
   * - The tail skip
     - The dropped runs are not flagged. Their roots close at the walk-end
       detection and their absorbed labels return at the line end.
   * - ``CLOSE_WAIT`` and ``LINE_ELAPSED``
     - ``CLOSE_WAIT`` counts from the time a map took its first close to the
       issue of each close from it, an upper bound for the closes set later.
       A close sent straight from the walk waits no cycle and is not
       counted. ``LINE_ELAPSED`` of a line ends once the closes found by its
       walk have been issued and taken by ``u_obj_decide`` and the decision
       and insert path is idle. Because closes reach ``u_obj_decide`` in
       walk order, a count of the earlier walk's closes in flight is exact.
       When closes of the next walk are already in flight, the decision side
       does not idle between the two walks, and the figure ends when the
       last close of the line's walk has been taken. The windows of that
       close then follow within the close-to-window figure.

The assertions of the labeler, which the simulator checks and synthesis
leaves out, also check that a label given to a new run is not in the free
map, has no close waiting, is no root of either line, is not absorbed on
either line and is held by no raw, find or resolved entry, and that no label
returns while it is free or in the spare register.

Object record and decision
--------------------------

The stats record holds ``x_min``, ``x_span`` (saturating at 127), the first
line mod 256, the oversize flag and the three class counts (saturating at
4,095). Outline slot *s* holds, for the valve column *v* with
*v* mod ``OUTLINE_COLUMNS`` = *s*, the first and last line (mod 256) in which
the object has a pixel in that column. A connected object touches every
column between ``x_min``>>3 and ``x_max``>>3, so exactly those slots are
valid. A merge folds both records by minimum and maximum in line order
relative to the first line.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Stats word (``u_stats_ram``, and ``close_stats`` of the close record)
   * - [10:0]
     - ``x_min``
   * - [17:11]
     - ``x_span`` = ``x_max`` - ``x_min``, saturating at 127
   * - [25:18]
     - ``y_first8``, the first line mod 256
   * - [26]
     - oversize
   * - [38:27], [50:39], [62:51]
     - ``count1``, ``count2``, ``count3``, each saturating at 4,095
   * - [63]
     - 0
   * - [16s+15:16s]
     - Outline slot *s*: {``first8``, ``last8``}, ``first8`` in the high byte

The close record also carries the full number of the object's last line, a
flag for label 255 and the issue time (``cycle_now``, a free-running 16-bit
count of core cycles).

An object is oversize when its valve span (``x_max``>>3) - (``x_min``>>3)
exceeds ``OUTLINE_COLUMNS`` - 1 or its height reaches 256 lines, also when the
span or height comes from a merge. With 16 columns, an object up to 121 pixels
wide fits at any alignment: the worst case starts on the last pixel of a
column (8 *a* + 7) and may end on the last pixel 15 columns on (8 *a* + 127).
Objects of 122 to 128 pixels fit only when aligned, and wider ones never. An
oversize object is not ejected. It counts in ``OVERSIZE_COUNT`` and sets
``STATUS.oversize``.

The decision tests area, aspect and class share with the register values at
the moment of the decision, and derives one window per covered valve, in
increasing valve order, with start and end offset by ``EJECT_DELAY`` as it
stood when the close record was loaded. The formulas are in the interface
description.

The window of a valve ends at most 254 lines after the object's first line,
and the object closes at most 255 lines after it. With ``EJECT_DELAY`` of at
least 256, every window therefore ends after the line in which it is
inserted. With ``EJECT_DELAY`` above 770, a window can lie more than 1,023
lines ahead, beyond the reach of the signed 11-bit line comparison. Keep
``EJECT_DELAY`` from 256 to 770 (reset value 300). From release 1.5 the valve
lead and lag narrow this range, as section Valve lead and lag (release 1.5)
gives.

Queues and the valve scan
-------------------------

Each valve has a queue of eight windows in one 192-bit word, packed from slot
0 and kept in order of start line relative to ``line_now``. An inserted window
is merged with every window it overlaps or touches, so windows that arrive out
of time order (an object that closes late adding an earlier window) still
reach the head in time. The scan reads every valve once per line. The head is
on when the line lies within it, and it is popped once its end line has been
reached.

The scan runs on every line strobe once the queues are cleared, also while
``CONTROL.valve_enable`` is 0 or ``CONTROL.pix_reset`` is 1, and a pipeline
reset empties the queues. A queued window's end therefore never falls behind
``line_now`` unseen, however long the pixel link pauses. A window of a stale
object (section Line number age) is late at its insert.

Valve lead and lag (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 serves valves that open and close more slowly than those of
release 1.4. Each fire window of an ejected object opens a few lines earlier
and closes a few lines later, by the lead and the lag held in
``VALVE_TIMING`` (0x0A, Interface, section Registers). Release 1.5 is a
functional ECO on the routed layout of the RTL in the tree, that of run R58
with the mended close issue rule, line age and close stamp. The RTL in the
tree stays as it is, and the change is carried as a patch on it.

An object takes the lead *a* (bits [2:0]) and the lag *b* (bits [10:8]) once,
in the cycle in which ``u_obj_decide`` loads its close record. This is the
cycle in which it also takes ``EJECT_DELAY``, cycle 3 of section Close to
window schedule for an object that does not wait. Each window (*s*, *e*) that
release 1.4 forms for the object is queued as

    (*s* - *a*) mod 2,048 and (*e* + *b*) mod 2,048

where each bound is formed in 11 bits by itself. The units change as
follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``u_reg_file``
     - ``VALVE_TIMING`` is two 3-bit fields in the ungated bank that holds
       ``CONTROL``, ``FAULT_MASK`` and ``ASPECT_MAX``, reset to 0 by ``rst_n``
       (``core_rst_n``). A write to 0x0A loads bits [2:0] and [10:8] and
       ignores the others, and a read returns the two fields with the other
       bits at 0. The fields go to ``u_obj_decide`` beside ``EJECT_DELAY``. A
       write takes effect on the clock edge that ends its access cycle, the
       edge on which the holding registers load an object whose record
       arrives in that cycle, so that object keeps the old value.
   * - ``u_obj_decide``
     - The holding registers take the lead and the lag with ``held_base``,
       on the clock edge that ends the cycle of the load. The generator takes
       them from the holding registers with the rest of the object, and the
       window output registers send them with each window as ``win_lead``
       and ``win_lag``. ``win_start`` and ``win_end`` keep the bounds of
       release 1.4. The three copies are reset by ``pipe_rst_n`` with their
       banks.
   * - ``u_win_queue``
     - Stage R loads ``win_start`` - ``win_lead`` into ``r_start`` and
       ``win_end`` + ``win_lag`` into ``r_end``, in the cycle in which it
       takes the window, and notes whether the window has a lead or a lag
       other than 0. The later stages work on these bounds. The late test
       reads the widened end, the coalesce step compares and merges with
       both bounds, and the queue word stores them. For a window with a
       lead or a lag, the coalesce step also holds a merged start that lies
       before ``line_now`` at ``line_now``, as described below.

Because the queue takes the widened bounds, the late test drops a window
only when its end plus the lag lies before ``line_now``. An inserted window
merges with each queued window that it overlaps or touches once both are
widened, each with the lead and lag of the object it came from. After
merging, the ninth window is the one with the latest widened start. The scan
fires the valve from line *s* - *a* to line *e* + *b*. The number of windows
of an object, their valve order and the window budget do not change.

The lead and the lag travel with each window, so the window stream from
``u_obj_decide`` to ``u_win_queue`` carries 6 bits more than in release
1.4. The adders stay in stage R of the queue and are not moved to the window
output of ``u_obj_decide``, because that output already forms the bounds
behind the outline column selection and two adders, while the stream's own
stage has slack to spare (see below). The width of the window stream in
section Floorplan and in the long-bus plan is still that of release 1.4. It
is brought up to date with the layout of the ECO, whose bus report measures
the new bits.

The widened window of one object ends at most 254 + 7 + 7 = 268 lines after
its start, so it covers at most 269 lines. A bound that passes line 2,047 or
falls below line 0 wraps (line 3 with a lead of 7 becomes line 2,044), and
the queue, which compares lines relative to ``line_now``, handles it as any
window across the wrap.

Merged windows can grow far longer. The lag lets windows of one valve touch
across gaps of up to *a* + *b* lines, so under ordinary dense product a
valve can keep one window whose end runs ahead of ``line_now`` while its
start falls further behind with every line. Once the start lies more than
1,024 lines behind, the signed 11-bit comparison takes it for a line ahead.
The valve then stops firing until newer windows reach the head, about
``EJECT_DELAY`` lines later, and nothing counts the objects that do not
fire.

The coalesce step therefore clamps the start. When the inserted window has a
lead or a lag other than 0 and the start of the window that the insert
writes, merged or not, lies before ``line_now``, the step writes
``line_now`` as its start. This changes no valve frame:

* The lines before ``line_now`` have been scanned already, and the scan
  fires a head whose start lies at or before the line, which holds for the
  clamped start as for the true one.
* A later insert merges a queued window whose start lies at or before its
  own end plus 1. That end lies at or after ``line_now`` for any window that
  is not late, so the clamped start merges exactly when the true one would.
* No queued window can start between the true and the clamped start, since
  it would overlap the merged window, so the order in the queue and the
  choice of the ninth window stay the same.

After the clamp the start lies behind ``line_now`` by at most the lines to
the window's end, which is at most ``EJECT_DELAY`` + *b* - 1 = 769 lines
within the range below. A window that stops merging is therefore popped
before its start can leave the comparison's reach.

With ``VALVE_TIMING`` at 0 the clamp is off, and the insert keeps release
1.4's behaviour whole, including its limit. A valve whose windows keep
merging for more than 1,024 lines stops firing, in both releases
(Interface, section Valve queues). At lead and lag 0 windows touch only when
unconnected objects follow each other under one valve with no free line
between them. An insert with lead and lag 0 is not clamped even when the
window it merges with came from objects with a lead or a lag.

Keep ``EJECT_DELAY`` - *a* at 256 or more, so that a widened window starts
after the line in which it is inserted and the valve fires on all of its
lines. Keep ``EJECT_DELAY`` + *b* at 770 or less, so that the widened end
stays within 1,023 lines of that line. ``EJECT_DELAY`` from 263 to 763 suits
any value of ``VALVE_TIMING``.

With ``VALVE_TIMING`` at 0 the new registers hold 0, the adders pass the
bounds through unchanged and the clamp is off, so at the ports in func mode
the chip behaves bit for bit as release 1.4. In shift mode it does not. The
scan chains run through every flop, and the change adds 40 in the RTL: 6 in
``u_reg_file``, three copies of 6 in ``u_obj_decide``, and in
``u_win_queue`` the flag of a lead or lag in stages R, S and C and the
13-bit bound of the clamp in stage C. The chains therefore grow, a release
1.4 pattern reaches ``valve_data[3:0]`` later by the flops added to its
chain, and the scan patterns must be generated again. The new chain lengths
depend on where the layout stitches the new flops, and the layout record of
the ECO gives them. The interface description gives the register's
behaviour across the resets and the outcome of a write in the cycle of a
record load or of a close (sections Decision and windows and Simultaneous
requests).

The change adds no cycle. The windows leave ``u_obj_decide`` in the same
cycles as before, and stage R takes the widened bounds in the cycle in which
the window is taken and its read is requested (cycle *r* of section Queue
read to write-back). The labeler, the accumulator, the issue of closes and
the number of windows of an object do not change. The figures of section
Verification figures therefore keep the values of the unpatched RTL for
any value of ``VALVE_TIMING``. The patched RTL gave these three figures
with ``VALVE_TIMING`` at 0x305 as well as at 0, in the workload and latency
runs of ``make eco-bench`` with the register written first.

The adders stand on the window stream, between the window output registers
of ``u_obj_decide`` and stage R of ``u_win_queue``. In release 1.4 the bounds
cross that stage as plain wire, since the stream has no station. The bus
report of R33, the layout of release 1.3 (Long buses of the release layout),
gives the window stream a worst stage slack of 1.961 ns at the slow corner.
The stats word, whose last stage runs from ``close_stats`` into the holding
registers, has 0.798 ns on the same layout, and the decision forms the window
bounds behind the outline column selection and two adders. The load and the
window output are therefore left as they are. An adder of a 3-bit lead or lag
into an 11-bit bound, synthesized alone for speed, took about 0.71 ns from
the register's output to the next register at the slow corner, without
wires, which leaves more than 1 ns of the stage's slack on R33. Release 1.4
gave setup slack beyond the flow's margin back as smaller cells, and no
record gives this stage's slack on its layout (R54). The timing of the patch
on that layout must therefore show the stage within the setup margin of
the extracted wires, 0.05 ns (section Timing margins).

The clamp adds logic to the coalesce step of ``u_win_queue``. Synthesized
alone with ideal clocks, the unit's worst path now runs through it, from
``c_wrap_line`` to ``k_window``, with 0.126 ns of slack at the slow corner
against 0.288 ns for its worst path before. The timing of the patch on the
layout must show that step within the margin too (Valve lead and lag ECO,
section Patches).

These tests verify the change. The bench's model must form each window with
the same rule and clamp with the same rule, so that the frames of these runs
are also judged against it. In each case an object of one pixel closes on
the blank line that follows it, unless the case says otherwise. The runs
``valve_timing``, ``valve_merge``, ``valve_resets`` and ``valve_collide`` of
the patched bench hold the tests, with the unit bench of the ring interface
and register file for the first-cycle write. ``make eco-bench`` runs them
and binds probes into the core for the ``valve_collide`` run.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Test
     - Case
     - Expected outcome
   * - Lead and lag at 0, 1 and 7
     - ``EJECT_DELAY`` 16. One object of one pixel on line *y*, under a
       separate valve, for each ``VALVE_TIMING`` value of 0x000, 0x101,
       0x707, 0x007 and 0x700. Then a write of 0xFFFFFFFF to 0x0A.
     - The valve fires on line *y* + 16 alone, on *y* + 15 to *y* + 17, on
       *y* + 9 to *y* + 23, on *y* + 9 to *y* + 16 and on *y* + 16 to
       *y* + 23. Each object adds 1 to ``WINDOWS_WRITTEN`` and none to
       ``LATE_WINDOWS``. ``VALVE_TIMING`` reads 0 after ``rst_n`` and
       0x00000707 after the write.
   * - Window widened past the late test
     - ``EJECT_DELAY`` 0. One object of one pixel on line *y*, inserted
       after the scan of line *y* + 1, for ``VALVE_TIMING`` of 0x000, 0x100,
       0x200, 0x700 and 0x007.
     - At 0x000 and 0x007 the window is late. ``LATE_WINDOWS`` rises by 1,
       ``STATUS.late_window`` is set and the valve does not fire. At 0x100
       the window ends on its insert line, so it is written (1 more in
       ``WINDOWS_WRITTEN``, none in ``LATE_WINDOWS``) and popped without
       firing at the scan of line *y* + 2. At 0x200 the valve fires on line
       *y* + 2 alone, and at 0x700 on *y* + 2 to *y* + 7.
   * - Two windows merged only because of the lag
     - ``EJECT_DELAY`` 40. Nine objects of one pixel under one valve, on
       lines *y*, *y* + 2, and so on to *y* + 16, with ``VALVE_TIMING`` at 0
       and then, on fresh lines, at 0x100.
     - At 0 the one-line windows keep one-line gaps and none merges. The
       valve fires on *y* + 40, *y* + 42, and so on to *y* + 54, and the
       ninth window, the latest, is dropped (``WINDOWS_DROPPED`` + 1,
       ``WINDOWS_WRITTEN`` + 8, ``STATUS.window_overflow``). At 0x100 each
       window touches the one before only through the lag, so all nine merge
       into (*y* + 40, *y* + 57). The valve fires on those 18 lines, with
       ``WINDOWS_WRITTEN`` + 9 and no drop.
   * - Widened window that wraps at 2,048
     - As the wrap run, with strobes close together up to line 1,990.
       ``EJECT_DELAY`` 40 and ``VALVE_TIMING`` 0x707. Objects of one pixel
       under three valves on lines 2,001, 2,007 and 2,011, whose windows of
       release 1.4 are (2,041, 2,041), (2,047, 2,047) and (3, 3).
     - The first valve fires on lines 2,034 to 2,047 and 0, the second on
       2,040 to 2,047 and 0 to 6, and the third on 2,044 to 2,047 and 0 to
       10. The first two wrap at their end and the third at its start. No
       window is late.
   * - Write in the first cycle after the register file's reset
     - In the unit bench of the ring interface and register file, a write of
       0xFFFFF305 to 0x0A in the first cycle in which ``rst_n`` of the
       register file is high.
     - The lead and lag outputs are 0 in the write's cycle and 5 and 3 from
       the next cycle, and a read of 0x0A in the next cycle returns
       0x00000305. No write is lost. A ring frame cannot reach the core that
       early, so the ``valve_resets`` run also writes ``VALVE_TIMING`` as its
       first ring access after a release of ``rst_n`` and expects the next
       object widened.
   * - Write in the cycle of a record load
     - As the ``EJECT_DELAY`` case of the collide run. ``EJECT_DELAY`` 4 and
       ``VALVE_TIMING`` 0, 16 objects of 16 columns on lines *y* and
       *y* + 1 close on one line, and a write of 0x201 to ``VALVE_TIMING``
       meets the record load of one of them. A second pass places the write
       in the cycle before a record load.
     - Each object fires whole with one value, on lines *y* + 4 and *y* + 5
       with the old value and on *y* + 3 to *y* + 7 with the new. The objects
       with the old value are the first decided. The object loaded in the
       write's cycle is among them, and the object loaded in the cycle after
       the write takes the new value. Probes bound into the core confirm the
       cycles and the lag that each object took. On the patched RTL the
       write met the record load of the sixth object, which fired with the
       five before it on *y* + 4 and *y* + 5, and in the second pass the
       cycle before the load of the fifth object, which fired with the
       eleven after it on *y* + 3 to *y* + 7.
   * - Write in the cycle of a close
     - As above, with the write of 0x201 in the cycle in which the labeler
       issues the close of one of the 16 objects.
     - That object and every object after it fire on *y* + 3 to *y* + 7, and
       the objects before it on *y* + 4 and *y* + 5, since its record load
       comes 3 or more cycles after the issue. The probes confirm the cycle
       and the lag that the object took. On the patched RTL each close was
       issued in the cycle before the record load of the object two ahead
       of it, so this collision came with the write of the second pass,
       which met the issue of the seventh object's close. The third pass's
       write came 1 cycle before the issue of the eighth object's close and
       2 cycles before the sixth object's record load, so the first five
       objects fired with the old value and the other eleven with the new.
   * - Write during the windows of an object, with objects taken past it
     - As above, with three specks right of the 16 objects on line *y* + 1.
       They close after the 16 objects, past the line's window budget, so
       they send no window. The two whose closes were issued before the
       budget ran out are taken while the 16th object still sends its
       windows, 5 and 6 cycles after its record load, and the third only
       after its last window. The write falls 2 to 5 cycles after the 16th
       object's record load.
     - All 16 objects fire whole with the old value, although the holding
       registers take the new value with the specks, and the specks' valve
       stays off with ``WINDOWS_DROPPED`` + 3. The probes confirm that a
       record load followed the write while the windows were sent. On the
       patched RTL the write came 4 cycles after the 16th object's record
       load, in the cycle before the first speck's load.
   * - Resets with a widened window queued
     - ``EJECT_DELAY`` 16 and ``VALVE_TIMING`` 0x707. An object closes and
       its widened window is queued, then ``CONTROL.pipe_reset`` is set and
       released before the window starts. The same follows with
       ``CONTROL.pix_reset``, held from before the window's start to a line
       within it, and with ``ring_rst_n``, each reset alone.
     - ``VALVE_TIMING`` reads 0x00000707 after each reset. After the
       pipeline reset the window never fires and the next object is
       widened. While ``CONTROL.pix_reset`` is 1 the frames are all-off, the
       scan still passes the window's lines, and after the release the valve
       fires on the rest of the window and the window is popped on its end
       line. After the ring reset the window fires whole and the next object
       is widened.
   * - Merge chain past 1,024 lines
     - ``EJECT_DELAY`` 16 and ``VALVE_TIMING`` 0x100, line periods of 6 us.
       Objects of one pixel at pixel 0 on every other line for 1,060 lines,
       531 in all.
     - Each window touches the one before through the lag, so all merge
       into one window of 1,062 lines. Valve 0 fires on every line of it,
       also after its first line lies more than 1,024 lines behind
       ``line_now``, and every insert counts in ``WINDOWS_WRITTEN`` with no
       drop and no late window.
   * - Merge chain at lead and lag 0
     - ``EJECT_DELAY`` 16 and ``VALVE_TIMING`` 0, line periods of 6 us.
       Objects of one pixel at pixels 8 and 10 in turn, unconnected, on
       every line for 1,061 lines.
     - Each window touches the one before, so one window grows from line
       *y* + 16, and valve 1 fires on *y* + 16 to *y* + 1,040. On line
       *y* + 1,041 its start lies 1,025 lines behind ``line_now``, and the
       valve stays off to *y* + 1,055. The window of the object of line
       *y* + 1,040 no longer merges, reaches the head on *y* + 1,056 and
       fires with those after it to *y* + 1,076. Nothing is counted as
       dropped or late. This is release 1.4's limit, kept at 0.
   * - Widened window that starts two lines after its insert line
     - ``EJECT_DELAY`` 3 and ``VALVE_TIMING`` 0x100.
     - The valve fires on *y* + 3 and *y* + 4 alone, since the clamp acts
       only on a start before ``line_now``.
   * - Existing bench with ``VALVE_TIMING`` at 0
     - The runs of the bench as they stand, and ``make trace``.
     - All runs pass with the figures of the unpatched RTL (section
       Verification figures), and each output trace is identical, byte for
       byte, to that of the unpatched RTL. On the patched RTL all 12 runs
       passed with these figures and all 12 traces were identical
       (``make eco-bench`` and ``make eco-trace``).

Floorplan
---------

The core is an L in a square die. Its lower-right third in each direction is
kept empty for the next revision's valve-current monitor, so the L is 8/9 of
the core box. The notch holds no cell, macro, signal or clock wire, nor any
grid strap. All coordinates below are die coordinates in um, with the origin
at the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As built
   * - die
     - 2,933.76 x 2,933.28 (8,605,617 um2)
   * - core box
     - 2,269.44 x 2,268.00 at (332.16, 332.64), up to (2,601.60, 2,600.64)
   * - notch
     - x 1,845.12 to 2,601.60, y 332.64 to 1,088.64
   * - L
     - 4,575,191 um2
   * - pad ring, from the die edge
     - seal ring to 36.4, bond pads 62 to 132, I/O cells 132 to 312,
       core ring in the 20 um between the I/O cells and the core

The outline comes from the cells at global placement with scan flops and the
SRAMs' 872,548 um2 at 47% of the L. The flow places the SRAMs, cuts the rows
at the notch and under the halos, and snaps every edge to the site and row
grid (0.48 and 3.78 um), so the script's figures are a width and a height,
and the positions below follow from the LEF sizes.

The pad ring keeps two clearances smaller than the first estimate, because
the die is otherwise over its goal. The bond pads start 25 um inside the
seal ring, which is the kit's recommended pad-to-seal space (Pad.dR), and
the core ring, which reaches 16.5 um from the core edge, keeps 3.5 um from
the I/O cells.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Contents
     - Extent
   * - row T1, N
     - ``u_queue_ram1`` (x 888.00), ``u_queue_ram0`` (x 1,796.64)
     - y 2,479.68 to 2,598.46, pins down
   * - channel CQ
     - ``u_win_queue`` at the spine, ``u_valve_scan`` towards the valve
       pads, the queue words
     - x 888.00 to 2,581.12, y 1,978.54 to 2,479.68
   * - row T2, FS
     - ``u_queue_ram2`` (x 1,796.64), CQ logic in the west half
     - y 1,859.76 to 1,978.54, pins up
   * - row T3, N
     - ``u_outline_ram0`` (x 888.00), ``u_outline_ram1`` (x 1,796.64)
     - y 1,731.24 to 1,850.02, pins down
   * - channel CO
     - outline logic and close-record logic of ``u_obj_accum``,
       ``u_obj_decide`` at the spine
     - x 888.00 to 2,581.12, y 1,230.10 to 1,731.24
   * - row T4, FS
     - ``u_outline_ram2`` (x 888.00), ``u_outline_ram3`` (x 1,796.64)
     - y 1,111.32 to 1,230.10, pins up
   * - row T5, N
     - ``u_stats_ram`` (x 888.00), back to back under T4
     - y 979.02 to 1,097.80, pins down
   * - channel CL
     - ``u_run_labeler`` and the read registers of ``u_stats_ram``
     - x 888.00 to 1,845.12, y 451.42 to 979.02
   * - row B1, FS
     - ``u_parent_ram`` (x 631.20), ``u_run_ram0`` (x 888.00),
       ``u_run_ram1`` (x 1,344.48)
     - y 332.64 to 451.42, pins up
   * - west column
     - ``u_pix_rx`` by the pixel pads, ``u_run_extract``, the last-run table
       of ``u_run_labeler``, ``u_ring_if`` and ``u_reg_file`` under the ring
       pads, the links between CL, CO and CQ
     - x 332.16 to 867.84
   * - spine
     - the gap through T1 to T5 between the two SRAM columns, for the
       window stream, the stats word and the run and label stream
     - x 1,672.48 to 1,796.64

The placement holds ``u_pix_rx`` and the logic that only it feeds in a band
of the west column centred on the pixel port registers, y 1,510.05 to
2,069.75, during global placement, so that the pixel data word reaches every
FIFO entry within its planned length (Apurimac-EJS bus plan, section Planned
regions). No other unit is held.

Every SRAM stands in orientation N (pins down) or FS (pins up) with a 20 um
halo, facing the channel that uses its words. The spine is 124.16 um wide.
It took the width that this outline gained over the one before it, because
the congestion map of the earlier outline was tightest at the spine and the
bus report found the stats word and the window stream longest there.

The RTL was frozen twice. At the first freeze (commit 3fd8a2d) the cells took
1,091,280 um2 at global placement, and the outline was a 2,169.6 x 2,165.9 um
core in a 2,889.6 x 2,891.7 um die, which the locked limits took as the goal
for the die. The second freeze (commit 654243d) added the label release, the
clock gates and the line-report fixes, and one later change timed each line
from its own strobe (section Worst line). Its cells take 1,278,624 um2 at
global placement (run R18), 48.8% of the first outline's L after that
outline had been stretched inside the same die. The die goal was then raised
to 8,650,000 um2, and the outline above is derived from the second freeze's
cells. ``make check-floorplan`` measures utilization on the L at global
placement and holds it to 47% +-0.5. A later change to the RTL needs a reason
from a report, a review or a failing test.

Signals and clocks use Metal1 to Metal5. TopMetal1 (vertical) and TopMetal2
(horizontal) carry the core ring, the grid and the pad ring. Metal5 straps
over the SRAM rows join the SRAMs' Metal4 supply pins and take at most a
quarter of the Metal5 tracks over a row. Static IR drop is limited to 3% per
rail.

The SRAMs block Metal1 to Metal4 and have all signal pins on Metal2 along one
edge, so a wide word runs in its own channel on Metal3 and Metal5 with
repeaters. About 90 um of CQ and of CO (about 430 tracks) is kept for the
queue and outline words. Metal5 over a row carries only traffic whose two ends
lie beyond that row, in stages of at most one SRAM length plus the halos,
because no repeater can stand over an SRAM.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Ends
     - Stations
     - Route
   * - outline word
     - 256
     - ``u_outline_ram0..3`` to ``u_obj_decide``
     - 1
     - along CO
   * - stats word
     - 64
     - ``u_stats_ram`` to ``u_obj_decide``
     - 1
     - west column, then Metal5 over T4 or along CO
   * - queue word, each way
     - 192
     - ``u_queue_ram0..2`` to ``u_win_queue``
     - 1
     - along CQ
   * - run and label stream
     - about 60
     - ``u_run_labeler`` (CL) to the outline logic (CO)
     - 1
     - west column
   * - window stream
     - about 40
     - ``u_obj_decide`` (CO) to ``u_win_queue`` (CQ)
     - 0 or 1
     - spine
   * - valve state
     - 256
     - scan results to the shifter
     - 0
     - along CQ

The lengths, layers and repeater spacing of each bus are fixed at RTL freeze
and reported against the routed design.

Pads
----

The package is a QFN-64 with 53 pads: 33 signal pads (``sg13g2_IOPadIn`` and
``sg13g2_IOPadOut16mA``), six core supply pairs and four I/O supply pairs.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Side
     - Pads in order
     - Used of 16
   * - left, top to bottom
     - ``pix_sol``, ``pix_valid``, ``pix_data[7:4]``, ``pix_clk``,
       ``pix_data[3:0]``, VDD/VSS, IOVDD/IOVSS
     - 15
   * - right, top to bottom
     - ``valve_data[7:4]``, ``valve_clk``, ``valve_latch``,
       ``valve_data[3:0]`` above the notch, then VDD/VSS and IOVDD/IOVSS
       beside it
     - 14
   * - top, left to right
     - VDD/VSS, ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``,
       ``ring_in_data``, ``ring_out_frame``, ``ring_out_data``,
       IOVDD/IOVSS, VDD/VSS
     - 12
   * - bottom, left to right
     - VDD/VSS, ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``sect_sync``, ``fault``, IOVDD/IOVSS, VDD/VSS
     - 12

Overflow outcomes
-----------------

Every overflow drops work in a defined way, counts it, and sets a sticky
``STATUS`` bit. ``fault`` is asserted for every such bit enabled in
``FAULT_MASK`` (all by default). No other object is changed.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Event
     - Outcome
     - Count and flag
   * - run past 256 in a line
     - The run and every later run of the line are dropped. Their pixels act
       as background for the next line. The extractor still spends a cycle
       on each dropped run, so such a line can lose beats after its 256th
       run. Those beats hold only dropped runs and count as lost beats.
     - ``RUNS_DROPPED`` (dropped runs of the beats taken), ``run_overflow``
   * - lost beats (FIFO full, index gap, line cut short by the next line)
     - The lost beats read as background. Later beats keep their position.
     - ``BEATS_LOST`` (by the number of beats), ``beat_lost``
   * - no free label, or a run that sheds its label behind a late line
     - The run takes label 255. Its object is never ejected.
     - ``LABEL_EXHAUST``, ``label_exhausted``
   * - ninth window of a valve
     - After merging, the window with the latest start is dropped, whether
       new or queued.
     - ``WINDOWS_DROPPED``, ``window_overflow``
   * - late window (end, with the lag, before ``line_now``, or of a stale
       object)
     - The window is dropped at insert.
     - ``LATE_WINDOWS``, ``late_window``
   * - window line budget (256 per line period)
     - An object whose windows would pass the budget is dropped whole.
     - ``WINDOWS_DROPPED`` (by its windows), ``window_overflow``
   * - close map room at the backlog limit (a walk needs room while both
       maps hold earlier walks and the FIFO holds 64 beats or more)
     - Every close of the earlier walks that still waits goes out marked,
       and its object is dropped whole as by the window budget.
     - ``WINDOWS_DROPPED`` (by its windows), ``window_overflow``
   * - oversize by width or height
     - The object is not ejected.
     - ``OVERSIZE_COUNT``, ``oversize``

A window whose end is the current line and that is inserted after this line's
scan has read its valve is popped without firing at the next scan, and is not
counted. ``EJECT_DELAY`` of 256 or more rules this out.

Verification figures
--------------------

The testbench reads the performance registers over the ring and prints the
three figures below. It also prints the worst ``LINE_ELAPSED`` and
``CLOSE_WAIT`` of each run.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 10 10

   * - Figure
     - Case
     - Run
     - Limit
     - RTL
   * - ``FIGURE line_cycles N``
     - worst 256-run line, ``LINE_BUSY``
     - workload
     - 519
     - 518
   * - ``FIGURE close_to_window_cycles N``
     - worst 16-column object, from the issue of its close
     - latency
     - 43
     - 102 (miss)
   * - ``FIGURE queue_rmw_cycles N``
     - back-to-back inserts on one valve
     - latency
     - 5
     - 5

The RTL misses the close to window limit, so the latency run judges it only
when it is given ``+latency_target=43``, and the close_worst run only with
``+close_target=43``, as ``make bench-misses`` runs them. The close_worst run
judges its figure against the derived 105 cycles in the sign-off bench, and
the latency run there prints its figure for the sign-off to judge and checks
only that it is at least the 43 cycles of a close read at once.

The slivers run measures its line time (``LINE_ELAPSED`` 778 cycles against
the 1,428-cycle line, section Worst line). The labels run prints the busy and
elapsed cycles of the second of two interleaved disjoint 256-run lines, 513
and 818. That line is bound by the link, since its 512 steps take less than
its 732 cycles of beats, and the label waits of its runs are close cycles,
which its busy count leaves out. It also prints those of a line of 256 runs
one per beat at *x* = 4 *k* + 2 after 256 runs at *x* = 4 *k*, 642 busy and
906 elapsed cycles, where 183 runs take label 255 under the FIFO bound. The
labels run starts with 250 two-window objects rejected by area, whose closes
take 4 cycles each and run on into the next line. It prints their
``LINE_ELAPSED`` of 1,781 cycles apart and then clears the maxima. The other
figures of this document are derived estimates unless a run is named.

The runs of the sign-off testbench reach the design only through its pins.
The collide run times its accesses from the strobes, beats and ring frames
that it sends, and ``make collide-probes`` confirms the cycles of its
collisions inside the core (Interface, section Simultaneous requests). The
wrap run strobes its empty lines 400 ns apart, closer than a scan. The scans
then queue behind each other, so the run expects at least one all-off frame
for every 4 us and ties none of them to a strobe. The lines around the wrap,
which carry windows, keep 5 us periods with every frame judged.

The sign-off holds at most twelve runs, so some entries run several cases
in turn, each after its own power-up: the latency and envelope runs, the
queue and wrap runs, the backlog run with the map room, late line, late
tail, late zigzag and late exhaust cases, and the stale run with the elapsed wrap case. The backlog run sends lines on
which closes in the operation path meet runs that need the FIFO's room, and
checks that no beat is lost. Where the documents leave open which runs take
label 255 under the FIFO bound, or which objects the window budget drops
when closes spill into the next period, the model gives ranges, and the run
checks the ejected objects, the runs of label 255 and the windows written and
dropped against each other and against the valves on in the frames.

The map room case (``+test=map_room``) ends 113 objects of 15 lines on a
line of one run. They are rejected by area but paced as objects of 15 or 16
windows, so their closes are still issued when the walks of the next two
lines, each of 255 one-pixel runs, find theirs and both close maps hold
earlier walks. The late line case (``+test=late_line``) closes 254 rejected
slivers at the last run of a line whose beats start 4.65 us after its
strobe, so their closes spill into a line of 255 runs that all need labels.
Both cases check that no beat is lost, and the map room case then checks
that a speck is still ejected. The late tail case (``+test=late_tail``) sends
the three pairs of lines of section Pixel FIFO depth and the run-density
envelope (Lines behind a late line) and checks that no beat is lost; which
of their runs take label 255 is left open. The late zigzag case
(``+test=late_zigzag``, with ``+zigzag_beats`` for the length of its zigzag,
66 beats by default) sends the zigzag line of that section behind the same
late line and checks the same. The late exhaust case
(``+test=late_exhaust``) sends line A, a late line B from 4.65 us with 120
new runs and 132 runs on line A's, and line C on B's new runs, and a second
such set with line B from 4.715 us and line C from 50 ns. It checks that
``LABEL_EXHAUST`` rises by the objects lost (by up to one more in the second
set, where a run finds no label and the run on it sheds), that
``STATUS.label_exhausted`` and ``fault`` rise, and that the same lines with
line B at 120 ns close all 252 objects with no count.

The stale run leaves an object open while 1,330 strobes pass, and its second
case 2,049 strobes, so that the line number comes back to the previous
line's + 1. It strobes the pauses 400 ns apart, as the wrap run does. The
elapsed wrap case (``+test=elapsed_wrap``) sends a line of 100 beats and then
no line for 47 periods of 10 us, so the short line ends more than 65,536
cycles after its strobe, and checks that its ``LINE_ELAPSED`` reads the
ceiling of 4,095.

``make close-probes`` binds probes on the labeler's operation port and the
queue RAMs into the core for the 16-object case of the latency run, prints
the time from each close leaving the labeler to the write-back of its last
window, and checks ``CLOSE_LATENCY_MAX`` against the worst of them.

Every run judges the worst ``LINE_ELAPSED`` at its end against the
1,428-cycle line. A line whose figure exceeds that by its definition, such as
a line shorter than 512 beats or one cut by a pixel reset (section Worst
line), is judged on its own or not at all, and the worst figures are cleared
after it by a write or by ``rst_n``.

In the collide run ``CONTROL.pix_reset`` cuts a blank line after beat 318 and
is released once the lines of the next three periods have been dropped
whole. The cut line ends at the first beat 0 sent after the release, 5,752
cycles after its strobe, and its walk finds no close, because the line before
it is blank. Its ``LINE_ELAPSED`` therefore lies between those 5,752 cycles
and 16 more for the FIFO crossing, the extractor, the labeler step and the
report, and the ceiling makes it read 4,095. The run judges the worst figures
before the case, clears them, reads the cut line's figure against that range
capped at 4,095, and clears them again. A copy of the RTL outside the
repository that took the strobe before the last one for every line not of
the last period read 1,475 and failed the check.

The slivers run goes on, after a power-up reset, with the overtaken case
(``+test=overtaken`` runs it alone). It sends 236 two-pixel slivers of two windows each that close
on a late line *A* of 15 specks, 128 pixels apart, whose beats start 4.4 us
after its strobe. Line *A* reads ``LINE_BUSY`` 517 against 512 to 519,
because the close issues and the runs' waits behind closes in the operation
register are left out. ``LINE_ELAPSED`` of the slivers' line reads 2,066. The
run sends these lines a second time with full lines after line *B*, and then
reads 518 and 2,067. The figures of the case are those that the slivers run
prints, and the case run alone reads some of them one cycle apart.

Its ``CLOSE_WAIT`` bound follows from section Close issue and rate. When a
speck's run reaches the labeler, the walk passes the 16 slivers that lie
between that speck and the one before. At most one of them goes straight to
the operation register, so at least 15 are set in the pending map together,
with the map's time taken at the first. Each close of two windows is issued
4 cycles after the one before it, so the last of the 15 waits at least
1 + 14 x 4 = 57 cycles. The run measures 963, because the issue rule keeps
line *A*'s closes in the map until those ahead are read, so the last of the
236 waits for nearly all the others. A map time that followed every set
close, tried on a copy of the RTL, gave 48 and failed the check. Since that
wait starts no earlier than line *A*'s first beat, line *A*'s
``LINE_ELAPSED`` must be at least the 629 cycles to that beat plus the worst
``CLOSE_WAIT``.

The run reads ``CLOSE_LATENCY`` 20 against 15 to 36 cycles. An ejected sliver
read at once writes its second window back at cycle 15 (section Close to
window schedule). A close that waits finds at most the object in
``u_obj_decide`` (7 cycles by ``decide_wait``), one close read and one not
yet read (4 cycles each) and the marked closes (6 cycles) ahead of it, which
gives the 36.

In this first part of the run line *B* is a full line that ends after line
*A*'s closes, so line *A* is reported on its own. The run then sends the
slivers and line *A* once more, followed by a line *B* with one run in 32
beats and a strobe for line *C* 1.1 us after line *B*'s. The first beat of
line *C* cuts line *B* short, about 200 ns before line *A*'s report would go
out on its own, so line *A* is reported at line *B*'s line end (section Worst
line). Line *A* reads ``LINE_BUSY`` 513 against 512 to 519. Its
``LINE_ELAPSED`` reads 1,631 against 1,622 to 1,638, which are the cycles from
line *A*'s strobe to line *C*'s first beat and up to 16 more for the FIFO
crossing, the extractor and the labeler step, less the strobe synchronizer.
``BEATS_LOST`` rises by 480, and the two frames of the strobes of lines *B*
and *C*, which queue behind each other, are all-off.

Line *B* is reported about 470 ns after line *A*, once the closes of line
*A*'s 15 specks that its walk found have been taken, and line *C* at its own
line end, 5.5 us after its strobe. The worst figures only show line *B* if
they are cleared between the two reports, so the run sends the whole case a
second time. It then clears the figures about 500 ns after line *C*'s strobe
and reads ``LINE_BUSY_MAX`` after the 16 idle ring cycles that the ring
needs, 2.6 us later. The figures below are read in this second pass, but
for line *B*'s ``LINE_ELAPSED``. The run sends the case a third time for it
and clears and reads ``LINE_ELAPSED_MAX`` in the same way
(``+test=cut_elapsed`` runs this pass alone). No pipeline reset is made in
these passes.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Line
     - ``LINE_BUSY``
     - ``LINE_ELAPSED``
     - Bounds
   * - *B*, cut after 32 beats
     - 37
     - 270
     - busy 32 to 39, elapsed 193 to 1,013
   * - *C*, full and run-free
     - 515
     - 787
     - busy 512 to 519, elapsed 766 to 793
   * - Full run-free lines after *C*
     - 517
     - 778
     - busy 512 to 519, elapsed 766 to 782

The busy bounds are the line's beats plus the pipeline fill of up to 7
cycles (section Throughput). A full run-free line's last
beat comes 766 cycles after its strobe, and its report follows within 16
cycles for the FIFO crossing, the extractor, the labeler step and the report
itself. Line *C*'s walk also closes line *B*'s one-window object, whose
decision and write-back take up to 11 more cycles (section Close to window
schedule). Line *C*'s figures are read as the worst since the clear, which
holds line *B*'s lower figures as well.

Line *B*'s ``LINE_ELAPSED`` runs from its own strobe to at least its line
end, so it reads at least the 193 cycles from that strobe to line *C*'s
first beat. Line *B* is reported before the read samples the figure, so it
reads at most the 1,013 cycles from its strobe to the read's reply, and a
figure timed from line *A*'s strobe fails. Line *B*'s first run reaches the
labeler only after line *A*'s walk has ended, about 60 ns after line *C*'s
strobe, and it takes the time of its own period (section Worst line). A
labeler that took the last strobe at that point read 112 and failed the
check. The 200-beat lines in the first part of the run are run-free, so
their first token is their line-end token, which follows the next line's
first beat. They read 1,475 cycles, and the run judges only line *A*'s
figure among them.

The case ends with a cut line whose own report is overtaken. The 236 slivers
close on a run-free line *X* of 32 beats, cut by the ``pix_sol`` of line *Y*
a full period after *X*'s strobe, so *X*'s walk finds all 236 closes at its
line end. Line *Y* is cut after 32 beats in turn by the first beat of a full
line strobed 5 us after *Y*'s, so *Y* ends about 5.15 us after *X* while
*X*'s last close is still at least 940 cycles (6.58 us) away, and *X* is
reported at *Y*'s line end. The worst figures are cleared after the slivers'
report and read 1.5 us after the full line's strobe. ``LINE_BUSY_MAX`` reads
38 against *X*'s 32 beats plus up to 7 cycles of fill. The report before
*X*'s is the slivers' line, of at least 512 cycles, so a report that kept the
figure already in place instead of *X*'s own count reads 514 and fails the
check, as a copy of the RTL outside the repository with that change did.

Copies of the RTL outside the repository with bit 4 of the overtaken report's
``LINE_BUSY`` inverted, or with no report at the next line's end, read
``LINE_BUSY`` 530, or 36 with ``LINE_ELAPSED`` 787, for line *A* and fail the
run. The labeler from before the cut line kept its own count read 0 for line
*B* and 2,204 for the full lines after it, and also fails the run.
