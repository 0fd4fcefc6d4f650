Apurimac-EJS integration guide
==============================

Apurimac-EJS is the ejector scheduler of one 2,048-pixel section of a
belt-type optical sorter, in IHP SG13G2 and a QFN-64. It takes the camera's
pixel link, labels the objects, decides which to eject and sends the 256-bit
valve state to the valve drivers once per line. This guide is for you if you
place the chip on a board or build the next revision around it. Ports, link
formats and registers are in the interface description (Apurimac-EJS
interface), the package pins with their pads, bond-pad centres and board
timing in the pad list (Apurimac-EJS pad list), and every limit that is cited
here in the specification (Apurimac-EJS specification).

Figures taken from the layout come from the layout of run R65 (the RTL of
commit e68a2dd laid out by the flow of commit 1d78a9a, with the GDS fill of
commit c8e2290), and each names the command that prints it. The sign-off of
R65 ran the kit's main, full and density DRC decks on the whole die with no
marker counted outside the kit's pad and I/O cells, which it takes as black
boxes; there each bond-pad opening lies 8.14 um from the Activ of its I/O
cell, against the 11.2 um of the kit's recommended rule Pad.d1R
(``make drc-clips``).

Supplies
--------

The chip has two supplies, each brought in on its own pads around the ring.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Supply
     - Pads
     - Range
     - Pad cell
     - Feeds
   * - VDD / VSS
     - 6 pairs
     - 1.08 to 1.32 V (1.2 V typical)
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - the core ring, the grid, the cells and the SRAMs
   * - IOVDD / IOVSS
     - 4 pairs
     - 3.0 to 3.6 V (3.3 V typical)
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - the output drivers and input receivers of the pad ring

The ranges are the corners at which the chip is timed and signed off (slow,
typical and fast, from 1.08 V and 3.0 V at 125 C to 1.32 V and 3.6 V at
-40 C). Every side has at least one pair of each core supply, and the left,
bottom, right and top sides each have one I/O pair. The pins are listed in
the pad list, section Pins. Connect every supply pin.

The sign-off (``make signoff``) computes the static drop of the core
supplies with ideal sources on the six TopMetal2 pin shapes of each rail, at
its pads. On the layout of R65 it finds 0.67% on VDD
(8.06 mV) and 0.67% on VSS (8.02 mV), against a limit of 3%. The current of the pad cells is left
out. IOVDD and IOVSS are not analysed, because they feed no logic cell or
SRAM. Every pad was connected in this analysis, so it does not show what a
missing pad would cost.

Decouple each VDD/VSS pair and each IOVDD/IOVSS pair at its pins. The chip
holds no decap cells, so the board and the package carry all decoupling.

Power
-----

On the workload run of the sign-off testbench (825 us of traffic, every clock
at its functional period) the layout of R65 takes 53.7 mW at
the typical corner (1.2 V, 25 C). The groups below sum the sign-off's
instance power by kind of cell. The layout of run R7, before the register
banks were given clock gates, took 87.7 mW on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power (mW)
   * - clock trees and gates
     - 14.1
   * - registers and latches
     - 30.8
   * - combinational logic
     - 1.2
   * - SRAMs
     - 3.0
   * - pad cells
     - 4.5
   * - total
     - 53.7

Each group is rounded on its own, so the rows add to 53.6 mW. Leakage is
0.02 mW of the total. The switching activity comes from a
simulator run without cell delays, so glitch power is left out. No figure
exists for the shift mode, in which every clock gate is open and every
register is clocked at 25 MHz.

Power-up, clocks and reset
--------------------------

The design sets no order between VDD and IOVDD, and none was analysed for the
pad ring. Bring both up with ``rst_n`` held low, ``test_mode`` and ``scan_en``
held low and ``sect_sync`` low. Then follow this order.

1. Start ``clk_core`` (6.998 ns), ``pix_clk`` (10 ns) and ``ring_clk``
   (40 ns). All three are asynchronous to each other.
2. Keep ``rst_n`` low until all three clocks run, because each domain's
   reset is released through a synchronizer on its own clock.
3. Release ``rst_n``. Each domain leaves reset two to three of its own clock
   cycles later. ``valve_clk`` starts a few core cycles after the release.
4. Wait for ``STATUS.pipe_clearing`` to fall (256 core cycles, about
   1.8 us), while the queues and the label pool are cleared.
5. Set the registers over the ring and start ``sect_sync``. Note that
   ``CONTROL.valve_enable`` is 1 from reset (``CONTROL`` resets to 0x4), so
   clear it first if the valves must stay off until the registers are set.

If ``sect_sync`` is high when ``rst_n`` is released, the chip counts an extra
line (interface, section Line strobe). Send a line's first beat at least
50 ns after its ``sect_sync`` edge (interface, section Pixel link).

Every domain can also be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Source
     - Effect
   * - pad ``rst_n``
     - Resets the whole chip, including ``line_now``.
   * - pad ``ring_rst_n``
     - Resets the ring domain of ``u_ring_if`` alone. ``ring_out_frame`` stays
       0 and incoming frames are ignored while it is low.
   * - ``CONTROL.pix_reset``
     - Resets the pixel receiver and flushes its FIFO. Valve frames are
       all-off while the bit is 1.
   * - ``CONTROL.pipe_reset``
     - Resets the run, label, object, decision and queue pipeline. Open
       objects and queued windows are discarded, and the queues are cleared
       again for 256 cycles. The registers and ``line_now`` are kept.

Every reset asserts at once and is released through a two-stage synchronizer
in its own domain. The first cycle after each release is described in the
specification, section Resets and modes.

Modes
-----

The chip has a functional mode and a scan shift mode, selected by two static
pins.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - Normal operation. Tie both pins low on the board.
   * - shift
     - 1
     - 1
     - ``clk_core`` clocks every register as ``scan_clk`` (40 ns). Every
       domain's reset comes straight from ``rst_n``, past its synchronizer,
       and ``ring_rst_n`` and the two reset bits of ``CONTROL`` are masked.
       All 453 clock gates are open and the flops shift through their scan
       inputs. ``valve_data[3:0]`` carry the chain outputs.

``test_mode`` selects the clocks through plain multiplexer cells
(``sg13g2_mux2_2`` in ``clk_mux``), which do not guard against glitches. To
enter or leave shift mode, stop ``clk_core``, ``pix_clk`` and ``ring_clk``
low, change ``test_mode``, then set ``scan_en`` and start ``clk_core`` again.
Hold ``rst_n`` high while the chains shift, because in shift mode it clears
every register directly. ``test_mode`` at 1 with ``scan_en`` at 0 captures
the functional inputs of every flop in one ``scan_clk`` cycle, but no
capture mode is constrained or signed off, so treat such patterns as
untimed.

Every bank of eight or more registers that loads under one enable is clocked
through a clock gate of its own (``clk_gate``, instances ``u_gate_*``), 453 in
all. The gate's test enable is ``scan_en``. With ``scan_en`` at 1 every gate
is open, so every register takes a clock edge on every ``scan_clk`` cycle and
the chains shift whatever the functional enables are. The tester therefore
sees every register switch on each shift edge, which the gated functional
mode never does, and the power figures above do not cover it. With
``scan_en`` at 0 each gate follows its functional enable, also in a capture
cycle. The gates of banks with a reset are open while that reset is
asserted. ``scan_en`` must stay low in functional operation, because it also
selects the scan input of every flop.

Scan chains
-----------

The layout flow replaces every flop by its scan twin and stitches four
chains (``flow/scan.tcl``). Each chain starts at the pixel port register that
its scan input feeds (``u_pix_rx.data_q[N]`` behind ``pix_data[N]``). That
register stands at its pad and is timed against the pixel link's budget in
functional mode. A chain that started in another domain would take the scan
input across clocks, and the hold delay that shift mode needs there would
sit on the pad's net, which the pixel link shares. The other flops are split
into four bands by their height on the die, one band a chain, and each chain
runs through the clock domains in the order ``pix_clk``, ``ring_clk``,
``clk_core`` and ``valve_div``. In shift mode each of these domains is clocked by
``clk_core`` through its own multiplexer and clock tree, so a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_C_N``) stands wherever a chain
passes from one tree to the next. The latch is transparent while the clock
of the flop before it is low, which adds half a cycle of hold margin against
the skew between the trees. No chain ends on the first stage of a
synchronizer. A scan-out multiplexer (``scan_out_mux_C``, selected by
``test_mode``) puts the chain's last flop ahead of its output pad.

The placement step prints the chains as it stitches them (the lines that
begin with ``scan: chain`` in ``build/pnr/3_place.log``), and ``make check-floorplan``
checks them on the placed layout. In R65 they read:

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - First flop
     - Scan out
     - Flops
     - Lockup latches
   * - 0
     - ``pix_data[0]`` (pin 11)
     - ``u_pix_rx.data_q[0]``
     - ``valve_data[0]`` (pin 37)
     - 3,142
     - 1
   * - 1
     - ``pix_data[1]`` (pin 10)
     - ``u_pix_rx.data_q[1]``
     - ``valve_data[1]`` (pin 38)
     - 3,142
     - 1
   * - 2
     - ``pix_data[2]`` (pin 9)
     - ``u_pix_rx.data_q[2]``
     - ``valve_data[2]`` (pin 39)
     - 3,142
     - 2
   * - 3
     - ``pix_data[3]`` (pin 8)
     - ``u_pix_rx.data_q[3]``
     - ``valve_data[3]`` (pin 40)
     - 3,143
     - 3

All 12,569 scan flops are on the chains. A latch passes its data on without
a shift cycle of its own, so a chain of *N* flops needs *N* shift cycles, and
3,143 cycles at 40 ns take 125.7 us to load or unload. ``make scan-shift``
shifts four patterns through every chain of the routed netlist in the
simulator and checks that each comes out whole.

Tester budgets in shift mode
----------------------------

The specification sets no budget for the scan pins. The shift mode's
constraints (``constraints/shift.sdc``) let the tester change its inputs from
5 to 10 ns after the scan clock's edge, and leave the outputs a quarter of
the 40 ns period before the next edge, as in earlier layouts. The inputs must
not change earlier. In shift mode
the pixel port registers take their clock from the ``clk_core`` pin through
the clock multiplexers and the gated pixel tree, some nanoseconds after the
edge at the pin. A hold margin of 0.5 ns there would need delay cells on the
pad nets, which the pixel link's setup shares in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Budget against ``clk_core`` (``scan_clk``) at the pins
   * - ``pix_sol``, ``pix_valid``, ``pix_data[7:0]``, ``ring_in_frame``,
       ``ring_in_data``
     - driven 5 to 10 ns after the rising edge
   * - ``valve_data[7:0]``, ``valve_clk``, ``valve_latch``,
       ``ring_out_frame``, ``ring_out_data``, ``fault``
     - valid 30 ns after the rising edge (output delay 10 ns), into 10 pF,
       and held to the next edge (output delay 0 ns)
   * - ``rst_n``, ``ring_rst_n``, ``sect_sync``
     - asynchronous, paths bounded by one scan period
   * - ``test_mode``, ``scan_en``
     - held at 1

The sign-off holds the constraints to these budgets (the shift entries under
``timing.port`` in ``signoff/apurimac.toml``) and times the shift mode at
every corner. The slack of each pin is in the pad list.

Timing at sign-off
------------------

The sign-off times both modes at the three corners on the extracted layout,
with the margins of the constraints. On the layout of R65 the
worst slacks over register and output paths are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - slow (1.08 V, 125 C)
     - 0.050
     - 0.228
   * - func
     - typical (1.2 V, 25 C)
     - 1.767
     - 0.133
   * - func
     - fast (1.32 V, -40 C)
     - 2.142
     - 0.067
   * - shift
     - slow
     - 2.268
     - 0.228
   * - shift
     - typical
     - 5.314
     - 0.133
   * - shift
     - fast
     - 6.815
     - 0.067

The sign-off also gives the mean arrival of each clock at its registers,
counted from its pin. For ``clk_core`` the sign-off's mean equals the mean
that ``make clock-trees`` measures over the registers at the slow and the
fast corner, which leaves out the SRAMs and the valve divider, clocked early
on purpose. The port registers of each clock must take the clock near this
mean. The specification's section Clock trees gives the plan of the trees.
On R65 the means of ``clk_core`` are the sign-off's clock arrival figures
(``build/signoff/apurimac/report.json``), which ``make clock-trees`` reads
again at the slow and fast corners within a picosecond. The
other means are those of the sign-off's port skew items (``clocks``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``pix_clk``
     - func
     - 1.865
     - 1.170
     - 0.769
   * - ``ring_clk``
     - func
     - 1.652
     - 1.031
     - 0.670
   * - ``clk_core``
     - func
     - 2.379
     - 1.519
     - 1.023
   * - ``valve_div``
     - func
     - 2.385
     - 1.529
     - 1.036
   * - ``scan_clk``
     - shift
     - 2.372
     - 1.511
     - 1.017

The sign-off limits how far the port registers of one clock take their
clock from that mean: 0.5 ns for ``pix_clk``, 1.2 ns for
``ring_clk`` and ``scan_clk`` and 0.84 ns for ``valve_div``. On the layout of
R65 the ten pixel port registers lie up to 0.098 ns from the mean at the slow
corner (0.055 typical, 0.025 fast), with no clock buffer added ahead of them,
and the ring port registers 0.049 ns. In shift mode the port registers lie up
to 0.171 ns from the mean of ``scan_clk``.

Reserved notch for the valve-current monitor
--------------------------------------------

The core is an L. Its lower-right third in each direction is kept empty for
the next revision's valve-current monitor (specification, section
Floorplan). ``make check-floorplan`` prints the notch as the placement
blockage of the DEF keeps it and how the supplies reach it. The outline is
derived from the second freeze's cells (specification, section Floorplan).
In the final DEF of R65 the notch reads:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value (die coordinates, um)
   * - core box
     - (332.16, 332.64) to (2,601.60, 2,600.64), 2,269.44 x 2,268.00
   * - notch
     - (1,845.12, 332.64) to (2,601.60, 1,088.64), 756.48 x 756.00
   * - core ring below the notch, TopMetal2
     - VSS at y 323.14 to 328.14, VDD at y 316.14 to 321.14
   * - core ring right of the notch, TopMetal1
     - VSS at x 2,606.10 to 2,611.10, VDD at x 2,613.10 to 2,618.10
   * - TopMetal2 straps that end at the notch's left edge
     - VDD, the nearest 24.06 um short of it, and VSS, the nearest 61.86 um
       short
   * - TopMetal1 straps that end at the notch's top edge
     - 10 of VDD, the nearest 50.30 um short of it, and 10 of VSS, the
       nearest 12.50 um short

The floorplan check counts 23 VDD and 24 VSS shapes at the left edge, because
it also takes in the short TopMetal2 connections of the left side's supply
pads to the core ring.

The notch holds no cell, macro, signal or clock wire and no grid strap. The
layout keeps it so with a hard placement blockage and a routing blockage on
every layer from Metal1 to TopMetal2 over the whole notch, and the grid
script stops its straps short of it. The floorplan check fails on any
instance, wire or strap inside the notch and on a missing blockage.

The monitor can reach the chip as follows.

- Supply. The core ring runs along the notch's bottom and right edges, so
  the monitor's own ring can join it there. The TopMetal2 straps that end at
  the notch's left edge and the TopMetal1 straps that end at its top edge can
  be extended into it.
- Pads. The four supply pads on the right side (IOVSS, IOVDD, VSS and VDD,
  pins 33 to 36) stand beside the notch, and every signal pad of the right
  side stands above it. The pads beside the notch are 80 um wide and stand
  194 to 195 um apart with I/O fillers between them, so a monitor pad can take
  the place of fillers there without moving a pad. Pins 47 and 48 at the top
  of the right side and 29 to 32 at the right end of the bottom side are not
  bonded and can carry such pads.
- Signals. Signals into the monitor cross the notch's top or left edge once
  its routing blockage is taken out. ``u_outline_ram3`` (row T4) stands right
  above the notch and blocks Metal1 to Metal4, so a signal from above reaches
  the notch on Metal5 over that SRAM or past the end of the row. The channel
  CL with ``u_run_labeler`` lies along the notch's left edge.

Hand-off views
--------------

``make views`` writes every view that integration takes into
``build/views/``, from the routed layout and the installed tools alone, and
reads each back at once with the tool that consumes it. A view that does not
read back is deleted and make stops. From a clean checkout it runs synthesis
and the whole layout flow first.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Content
     - Read back by
   * - ``apurimac.gds``
     - the chip with seal ring and metal fill
     - KLayout (``scripts/read_gds.py``): one top cell ``apurimac``, its
       layer count and size
   * - ``apurimac.lef``
     - abstract of the chip, every used layer blocked over the die
     - OpenROAD: ``read_lef``, a board netlist with one instance,
       ``read_verilog``, ``link_design``, pin count against the netlist
   * - ``apurimac.v``
     - gate-level netlist without fill, pad fillers, taps or decap
     - OpenROAD: ``read_verilog`` and ``link_design`` on the kit's LEFs
   * - ``apurimac_physical.v``
     - gate-level netlist with every cell of the layout
     - as above
   * - ``apurimac_slow.spef``, ``_typ``, ``_fast``
     - parasitics at the sign-off's RC corners
     - OpenSTA: the corner's libraries, ``apurimac.v``, ``func.sdc``,
       ``read_spef`` without a warning, every loaded net annotated,
       ``report_checks``
   * - ``apurimac_slow.lib``, ``_typ``, ``_fast``
     - timing model of the functional mode, one corner each
     - OpenSTA: ``read_liberty`` without a warning, a board netlist with
       one instance, ``report_checks`` through the model
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode
     - OpenSTA: ``read_sdc`` on ``apurimac.v`` without a warning,
       ``report_checks``

Each read-back is ``scripts/read_views.tcl`` (or ``scripts/read_gds.py``),
with its log beside the view as ``VIEW.read.log``. You can run it on any
copy of a view:

.. code-block:: sh

   VIEWS_DIR=build/views READ_VIEW=liberty READ_FILE=build/views/apurimac_slow.lib \
       READ_CORNER=slow sta -no_splash -exit scripts/read_views.tcl

The parasitics come from the open extractor (OpenROAD's ``extract_parasitics``
with the kit's rules), because the flow's own extraction puts 1.62 pF of wire
on each bond-pad net, which the open extractor and the sign-off leave to the
pad's own pin capacitance (0.22 pF). The nominal extraction is the typical
corner. The slow and fast corners scale every capacitance by 1.12 and
0.88 through the SPEF unit, as the sign-off's max and min RC corners do, and
keep the resistances. The read-back of each SPEF view prints its worst setup
and hold slack in functional mode, which ``make views`` shows, so you can
compare them with the sign-off's slacks in the section Timing at sign-off.

Each timing model is written in an OpenROAD session of its own corner,
because with several corners loaded a model mixes their delays. It is written
from a copy of the functional constraints without their ``set_driving_cell``
lines, since a driver on a clock port would be counted into every arc. The
model leaves out path exceptions with ``-through`` or ``-to``, so it can be
tighter than the chip. No model of the shift mode is written.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - Described in
   * - A run that needs a new label finds none while all 255 labels are
       held by the objects of the line before that still have a run at or
       right of it, by the labels given out on its own line, and by the
       labels absorbed on the line before whose last run lies at or right of
       it. A line of *n* new objects left of *m* open objects of the line
       before therefore gives about *n* + *m* - 255 of them label 255, and
       those objects are not ejected. Two lines of 200 one-pixel objects, the
       first at *x* = 1,024 + 5 *k* and the second at *x* = 5 *k*, give 145.
     - specification, section Labels (Exhaustion)
   * - A line whose runs are packed into its start beyond the run-density
       envelope loses beats in the pixel FIFO, counted in ``BEATS_LOST``.
     - specification, section Pixel FIFO depth and the run-density envelope
   * - A line that is still open at the next strobe and the line after it
       shed labels while the pixel FIFO holds 64 beats or more: a run that
       has no label takes label 255, and the objects that it touches are
       not ejected.
     - specification, section Pixel FIFO depth and the run-density
       envelope (Lines behind a late line)
   * - While the pixel FIFO holds 64 beats or more (``PIX_BACKLOG_LIMIT``),
       a run that needs a new label and finds no spare one takes label 255
       at once instead of waiting for a label to return. The line keeps its
       beats and those objects are not ejected. A line of 256 one-pixel runs
       at *x* = 4 *k* + 2 after 256 one-pixel runs at *x* = 4 *k* gives 183 runs
       label 255
       in the simulator's labels run.
     - specification, sections Pixel FIFO depth and the run-density
       envelope, and Labels (Exhaustion)
   * - If the closes of a line still wait when the line after next finds
       a close, and the pixel FIFO then holds 64 beats or more, the closes
       of the earlier lines that still wait are dropped whole. They count as
       closed, their windows count in ``WINDOWS_DROPPED`` and set
       ``STATUS.window_overflow``, and the line keeps its beats.
     - specification, sections Close issue and rate, and Worst line
   * - A line whose own strobe lies four or more strobes back when its
       labeling starts reads ``LINE_ELAPSED`` 4,095. Only a pixel reset held
       over several lines, or a link that stops in mid-line, gives such a
       line.
     - specification, section Worst line
   * - A close waits for the windows of up to two closes ahead of it, so a
       16-column object closing behind others writes its last window up to
       105 cycles after its issue, against the 43 cycles of the
       requirements (derived from the issue rule; 103 measured in the
       close_worst run). A close that finds none ahead meets the 43 cycles.
     - specification, section Close to window schedule
   * - A line that starts late leaves its closes less of the period. Those
       that do not fit are issued in the next period and count against its
       window budget.
     - specification, section Worst line
   * - An object wider than 121 pixels fits its outline only when aligned,
       and one wider than 128 pixels never. An oversize object is not
       ejected.
     - specification, section Object record and decision
   * - ``EJECT_DELAY`` must stay from 256 to 770 lines.
     - specification, section Object record and decision
   * - Each valve queues eight windows.
     - specification, section Queues and the valve scan

Every overflow drops work in a defined way, counts it and sets a sticky
``STATUS`` bit, and ``fault`` rises for every such bit that ``FAULT_MASK``
enables (all by default).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Event
     - Outcome
     - Count and flag
   * - run past 256 in a line
     - that run and the rest of the line are dropped
     - ``RUNS_DROPPED``, ``run_overflow``
   * - lost beats
     - the beats read as background, later beats keep their place
     - ``BEATS_LOST``, ``beat_lost``
   * - no free label, or no spare one while the pixel FIFO holds 64 beats, or a run that sheds its label behind a late line
     - the run takes label 255, its object is never ejected
     - ``LABEL_EXHAUST``, ``label_exhausted``
   * - ninth window of a valve
     - the window with the latest start is dropped
     - ``WINDOWS_DROPPED``, ``window_overflow``
   * - late window
     - dropped at insert
     - ``LATE_WINDOWS``, ``late_window``
   * - window budget of 256 per line period
     - the object is dropped whole
     - ``WINDOWS_DROPPED``, ``window_overflow``
   * - oversize object
     - not ejected
     - ``OVERSIZE_COUNT``, ``oversize``

The table follows the specification, section Overflow outcomes, which also
covers the window that ends on the current line. The label taken under the
FIFO bound is described in its section Exhaustion.

What was not checked
--------------------

- No power-up order between VDD and IOVDD was analysed, and the pad ring's
  behaviour while one supply is missing is unknown.
- The static drop was computed with ideal sources at the pads and without
  the pad cells' own current. No case with a pad missing and no drop on
  IOVDD and IOVSS was computed.
- The power figure leaves out glitch power, and no power figure exists for
  the shift mode.
- No capture mode (``test_mode`` 1, ``scan_en`` 0) is constrained or timed,
  and no test patterns beyond the shift check exist.
- The timing models cover the functional mode only, and were read back
  under a board netlist with zero input and output delays, which proves that
  they load and time, not that their figures match the chip's.
- The views of the release layout were not built for this guide, so no
  read-back figure of them is quoted here. ``make views`` prints them.
- The read-back of each SPEF view prints the slacks of the view alone. It
  does not compare the files with the sign-off's own extraction.
