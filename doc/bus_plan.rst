Bus plan
========

The SRAMs of Apurimac-EJS block Metal1 to Metal4 and have every signal pin on
Metal2 along one edge, so the wide words between the SRAM rows and the logic
that uses them run in the channels between the rows. This section lists every
bus that crosses more than a quarter of the core, as the RTL stands at its
second freeze (commit 654243d, Apurimac-EJS specification, section RTL
freeze) and as the floorplan is built, with its register stations, route,
planned length and repeater spacing. It answers the Bus plan requirement
(Apurimac-EJS requirements, section 5) and follows the Long buses section of
the Apurimac-EJS architecture. After routing, ``make bus-report`` measures
every bus against this plan.

Floorplan as built
------------------

The floorplan script places the core at (332.16, 332.64) um on a die of
2,889.60 x 2,891.70 um, and the core is 2,225.28 x 2,226.42 um, so a quarter
of the core is 556.3 um in x and 556.6 um in y. The notch covers
x >= 1,815.36 um and y < 1,077.30 um. All figures below are die coordinates
in um. Every 256x64 SRAM is 784.48 um wide and 118.78 um high; its 64
data-out and 64 data-in pins are spread along one edge, the data-in pins from
3.42 to 781.06 um from its left edge, with their centre 392.24 um from it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Contents
     - Extent or pin edge
   * - row T1, N
     - ``u_queue_ram1`` (x 888.00), ``u_queue_ram0`` (x 1,752.48)
     - pins down at y 2,438.10
   * - channel CQ
     - ``u_win_queue``, ``u_valve_scan``
     - x 888.00 to 2,557.44, y 1,952.08 to 2,438.10, centre y 2,195.09
   * - row T2, FS
     - ``u_queue_ram2`` (x 1,752.48), CQ logic in the west half
     - pins up at y 1,952.08
   * - row T3, N
     - ``u_outline_ram0`` (x 888.00), ``u_outline_ram1`` (x 1,752.48)
     - pins down at y 1,704.78
   * - channel CO
     - outline logic of ``u_obj_accum``, ``u_obj_decide``
     - x 888.00 to 2,536.96, y 1,218.76 to 1,704.78, centre y 1,461.77
   * - row T4, FS
     - ``u_outline_ram2`` (x 888.00), ``u_outline_ram3`` (x 1,752.48)
     - pins up at y 1,218.76
   * - row T5, N
     - ``u_stats_ram`` (x 888.00)
     - pins down at y 967.68
   * - channel CL
     - ``u_run_labeler``, stats logic of ``u_obj_accum``
     - x 888.00 to 1,815.36, y 451.42 to 967.68, centre (1,351.68, 709.55)
   * - row B1, FS
     - ``u_parent_ram`` (x 631.20), ``u_run_ram0`` (x 888.00),
       ``u_run_ram1`` (x 1,344.48)
     - pins up at y 451.42
   * - west column
     - ``u_pix_rx``, ``u_run_extract``, the last-run table of
       ``u_run_labeler``, ``u_ring_if``, ``u_reg_file``
     - x 332.16 to 867.84
   * - spine
     - the gap through T1 to T5 between the two macro columns
     - x 1,672.48 to 1,752.48, centre 1,712.48

The spine also passes east of ``u_stats_ram`` and west of the notch, so a bus
from CL can reach CO through it without a detour. The pixel data pads stand
on the west edge from y 992 to 2,202, centred at 1,597, and the placement
step stands the ten port registers of the pixel link (``data_q``, valid and
start of line) together at the core's west edge, at the mean height of their
pads: (352.16, 1,763.30).

Where the plan puts a unit at one place rather than over a whole channel, it
gives it a planned region: its cell area at global placement (by unit, run
B1 of the second freeze's RTL) at the placement density of 0.60, as a band
across the channel or the column.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Planned region
     - Cells (um2)
     - Extent
   * - pixel front end: ``u_pix_rx`` and ``u_run_extract``, west column
       beside the pixel data pads
     - 164,991
     - x 332.16 to 867.84, y 1,340.3 to 1,853.7 (513.3 um high, centred
       on the pads)
   * - last-run table of ``u_run_labeler`` (``last_index`` and its gates),
       west column below the front end
     - 137,400
     - x 332.16 to 867.84, y 912.8 to 1,340.3 (427.5 um high)
   * - ``u_obj_decide`` at the spine in CO
     - 47,563
     - x 1,630.9 to 1,794.0 (163.1 um wide), CO's height
   * - ``u_win_queue`` at the spine in CQ
     - 82,461
     - x 1,571.1 to 1,853.9 (282.8 um wide), CQ's height
   * - ``u_valve_scan`` at the east end of CQ, by the valve pads
     - 35,401
     - x 2,436.0 to 2,557.44 (121.4 um wide), CQ's height

``u_run_labeler`` (but its last-run table) has all of CL, and the outline
logic of ``u_obj_accum`` all of CO.

Buses
-----

A station is a register between the two ends of a bus. The source end is the
driving unit's own register, which for a read word is the SRAM wrapper's
output register, standing at the macro's data-out pins, and the sink end is
the first register of the receiving logic. The planned length is the length
of the planned route from the centre of the source pins or of the source's
region to the farthest point of the sink's region, measured in x and y along
the route (through the spine where the route says so). It bounds the route
of every bit, which ends at its own farthest sink, and the report compares it
with the mean routed length of the bits to their farthest sinks. Where a bus
has several source groups (one per SRAM), the longest group is given.

The first freeze's plan gave the distance from the centre of the source pins
to the centre of the sink region, while the report measures to each bit's
farthest sink; a word that fans out over a region, such as the pixel data
word into 128 FIFO entries, could not meet such a figure however it was
placed. This plan gives both the same meaning.

.. list-table::
   :header-rows: 1
   :widths: 13 7 30 14 22 7 7

   * - Bus
     - Width
     - Ends
     - Stations
     - Route and layer
     - Length (um)
     - Repeaters
   * - outline word
     - 256
     - ``g_outline[0..3].u_outline_ram`` in T3 and T4 to ``u_obj_decide``
       (``held_outline``) at the spine in CO
     - 1 (``close_outline``)
     - along CO on Metal5, turning on Metal4
     - 1,000
     - 1, in CO
   * - stats word
     - 64 (63 used)
     - ``u_stats_ram`` pins in CL to ``u_obj_decide`` at the spine in CO
     - 1 (``close_stats``)
     - east along CL on Metal3 and Metal5, north through the spine on
       Metal4
     - 1,251
     - 1, at the spine
   * - queue word read
     - 192
     - ``u_queue_ram0..2`` pins in T1 and T2 to the coalesce step of
       ``u_win_queue`` at the spine in CQ
     - 1 (``c_word``)
     - along CQ on Metal5, turning on Metal4
     - 1,060
     - 1, at the spine
   * - queue word write-back
     - 192
     - coalesce step (``k_word``) to the ``A_DIN`` pins of
       ``u_queue_ram0..2``
     - 1 (``wb_word``)
     - along CQ on Metal5, turning on Metal4
     - 1,064
     - 1, at the spine
   * - run and label stream
     - 89
     - ``u_run_labeler`` in CL to the operation ring of ``u_obj_accum`` in
       CO
     - 1 (``op_*``)
     - through the spine beside ``u_stats_ram`` and T4 on Metal4
     - 2,181
     - 2, at the spine and in CO
   * - window stream
     - 48
     - ``u_obj_decide`` (``win_*``) in CO to ``u_win_queue`` in CQ, whose
       port multiplexer takes ``win_valve`` to the ``A_ADDR`` pins
     - 0
     - spine on Metal4
     - 1,118
     - 1, at the spine
   * - valve scan stream
     - 12
     - stage K of ``u_win_queue`` at the spine to ``valve_state`` in
       ``u_valve_scan`` at the east end of CQ
     - 0
     - along CQ on Metal3 and Metal5
     - 1,088
     - 1
   * - run token stream
     - 71
     - ``u_run_extract`` (``tok_*``) in the west column to the token queue
       of ``u_run_labeler`` in CL
     - 1 (``token_*``)
     - west column on Metal4, then CL on Metal3
     - 2,361
     - 2, at the west column edge and in CL
   * - pixel data word
     - 8
     - ``data_q`` of ``u_pix_rx`` by the pixel data pads to the 128 entries
       of the pixel FIFO in the front end
     - 0
     - west column on Metal2 to Metal4
     - 939
     - 1
   * - line number
     - 11
     - ``line_now`` of ``u_valve_scan`` at the east end of CQ to
       ``u_run_extract`` in the west column, passing ``u_win_queue``
     - 0
     - along CQ on Metal3 and Metal5, then the west column on Metal4
     - 3,019
     - 3
   * - index value
     - 8
     - ``index_value`` of ``u_run_labeler`` in CL to the 255 entries of
       its last-run table in the west column
     - 0
     - west along CL on Metal3, up the west column on Metal4, Metal2 to
       the flops
     - 1,650
     - 2

Each length, from the figures above:

- outline word: from the centre of ``u_outline_ram0``'s pins (1,280.20,
  1,704.78) to the far corner of ``u_obj_decide``'s region (1,794.0,
  1,218.76), 513.8 + 486.0 = 999.8; ``u_outline_ram1`` (2,144.72,
  1,704.78) to (1,630.9, 1,218.76) gives the same, and the T4 RAMs mirror
  them.
- stats word: from (1,280.20, 967.68) east along CL to the spine, 432.3,
  north to CO's lower edge, 251.1, and on to the far corner of
  ``u_obj_decide``'s region, 81.5 + 486.0; 1,250.9 in all.
- queue word read: from ``u_queue_ram1``'s pins (1,280.20, 2,438.10) to
  the far corner of ``u_win_queue``'s region (1,853.9, 1,952.08),
  573.7 + 486.0 = 1,059.7; the other two RAMs give the same.
- queue word write-back: from the centre of ``u_win_queue``'s region
  (1,712.48, 2,195.09) to the farthest ``A_DIN`` pin, at (891.42, 2,438.10)
  on ``u_queue_ram1``, 821.1 + 243.0 = 1,064.1.
- run and label stream: from CL's centre (1,351.68, 709.55) east to the
  spine, 360.8, north to CO's lower edge, 509.2, and on to CO's far corner,
  824.5 + 486.0; 2,180.5 in all.
- window stream: from the centre of ``u_obj_decide``'s region (1,712.48,
  1,461.77) north through the spine to CQ's lower edge, 490.3, and on to the
  far corner of ``u_win_queue``'s region, 141.4 + 486.0; 1,117.7 in all.
- valve scan stream: from the centre of ``u_win_queue``'s region to the far
  corner of ``u_valve_scan``'s (2,557.44, 1,952.08), 845.0 + 243.0 =
  1,088.0.
- run token stream: from the front end's centre (600.00, 1,597.00) down the
  west column and east along CL to CL's far corner (1,815.36, 451.42),
  1,215.4 + 1,145.6 = 2,361.0.
- pixel data word: from the port registers (352.16, 1,763.30) to the front
  end's far corner (867.84, 1,340.3), 515.7 + 423.0 = 938.7.
- line number: from the centre of ``u_valve_scan``'s region (2,496.7,
  2,195.09) west along CQ and down the west column to the front end's far
  corner (332.16, 1,340.3), 2,164.6 + 854.8 = 3,019.4.
- index value: from CL's centre west into the west column and up to the far
  corner of the last-run table (332.16, 1,340.3), 1,019.5 + 630.8 = 1,650.3.

The buses that start or end over a whole channel (run and label stream, run
token stream, line number, index value) have loose bounds: for them the
comparison catches only a route that leaves its planned path, such as one
round an SRAM row instead of through the spine.

The valve state does not cross the core as a 256-bit word. ``u_win_queue``
sends one valve per cycle as the valve scan stream (``scan_valid``,
``scan_valve``, ``scan_on``, ``scan_done``), and ``u_valve_scan`` collects the
256 bits in ``valve_state``, copies them into ``frame`` when the scan is done,
and each lane register selects its bit from ``frame``. All three sit at the east
end of CQ by the valve pads, so the 256-bit word is local and is not in the
table. The report's search for unplanned long buses covers it.

The outline and stats write word (``cur`` of ``u_obj_accum``, to the
``A_DIN`` pins of the outline and stats RAMs) spreads with the combine logic in
CO, and only a few of its bits reach beyond a quarter of the core, so it is
not listed as a bus either.

The index value came with the label release after the first freeze: each
stored run writes its run index into the last-run table of its label, 255
entries of eight bits, so the eight bits fan out to every entry.

Repeater spacing
----------------

The spacing is derived for minimum-width wires (0.20 um) from the technology
LEF and for ``sg13g2_buf_4`` at the slow corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1

   * - Layer
     - RPERSQ (ohm)
     - CPERSQDIST (pF/um2)
     - EDGECAPACITANCE (pF/um)
     - r (ohm/um)
     - c (fF/um)
   * - Metal3
     - 0.103
     - 1.20e-5
     - 4.48e-5
     - 0.515
     - 0.092
   * - Metal5
     - 0.103
     - 7.13e-6
     - 4.37e-5
     - 0.515
     - 0.089

Here r = RPERSQ / 0.20 and c = 0.20 CPERSQDIST + 2 EDGECAPACITANCE. The
buffer's slow-corner tables, at an input slew of 0.174 ns, give 0.193 ns rise
and 0.169 ns fall into 1 fF and 0.313 ns and 0.274 ns into 93.6 fF. The drive
is therefore k = 1.22 kohm (the mean of 1.29 and 1.14), the input capacitance
is 3.5 fF, and the delay into a copy of itself is d = 0.185 ns.

A stage of length L then takes D(L) = d + k c L + 0.38 r c L^2, and D(L)/L is
smallest at L = sqrt(d / (0.38 r c)). With r c = 4.7e-5 ps/um2 on Metal3 and
4.6e-5 ps/um2 on Metal5, this gives 3,200 um and 3,260 um. The flow's
correlated wire values, which include coupling (1.54 ohm/um and 0.183 fF/um
on Metal3), give 1,310 um.

Every one of these is longer than a stage can be, because no repeater can
stand over an SRAM and a Metal5 stage over a row is therefore at most one SRAM
length plus the halos (824 um). The planned spacing is at most 800 um on
Metal3 and Metal5, with each repeater at a channel end or in the spine. An
800 um Metal3 stage takes 0.29 ns with the LEF values and 0.43 ns with the
correlated ones, and with the LEF values the buffer's output transition stays
below 0.17 ns. A bus of up to 1,600 um therefore needs at most one repeater,
the run and label stream, the run token stream and the index value at most
two, and the line number three. Note that the
station counts are set by the SRAM clock to output of 5.15 to 5.3 ns and not
by the wires, which is why each read word is registered at its SRAM.

Routed report
-------------

``make bus-report LAYOUT_RUN=NAME`` runs ``scripts/bus_report.tcl`` on the
routed DEF (``build/pnr/6_final.def``) with the kit's LEFs, the Liberty of
cells, pads and SRAMs, the slow-corner SPEF view (``make views``) and
``constraints/func.sdc``, so that its slack is the sign-off's. The run is
named by ``LAYOUT_RUN`` and the commit by ``LAYOUT_COMMIT`` (``git describe``
of the checkout unless given), and the report prints both on its first and
last lines and above its table. You can point it at other files with
``BUS_DEF``, ``BUS_SPEF``, ``BUS_SDC`` and ``BUS_PLAN``.

The plan is read from ``doc/bus_plan.csv``, which is written by hand from the
table above with one row per stage. Each row selects its nets by a regular
expression on the net name (``net:``) or on an instance pin (``pin:``), and
gives the planned layers, the longest run between repeaters (800 um, from
section Repeater spacing) and, for the outline word and both queue words, the
layer on which the word crosses the SRAM rows (``over_sram``). A bit is
followed through every buffer and inverter on its net, and its routed length
is the length along the DEF wires from the driver to the farthest sink.

For each bus the report gives the number of nets, the mean length (the sum of
the stage means, compared with the planned length, which bounds every bit's
route to its farthest sink), the longest net, the longest run between two repeaters, the
repeaters, the worst setup slack of each stage and of the bus at the slow
corner, and the centres of its drivers and of its final sinks as its ends. A
second table gives the layers found on each bus against the planned ones, and
the wire that lies over an SRAM, by layer. The SRAM's box is taken in by 5 um
on each side, so that the Metal2 stubs to its pins do not count. The report
also prints the signal wire over the SRAMs on the whole layout.

The report fails when any of the following holds:

- a stage matches no net, or no timed path runs through a stage,
- a bus has negative slack,
- the mean routed length of a bus exceeds its planned length by more than 25%,
- the number of register-driven station stages differs from the planned
  station count,
- a run between repeaters is longer than the planned spacing,
- a word with an ``over_sram`` layer carries more of its wire on another
  layer than on that one, or has any wire over the SRAMs on another layer,
- a named group of eight or more nets outside the plan has at least half of
  its bits spanning more than a quarter of the core.

Layers outside the plan are reported and do not fail the report. The router
is given a layer range for the nets of the outline and queue words only
(Metal4 to Metal5, ``strip_word_nets`` in ``flow/settings.tcl``), so that
Metal5, the layer that the plan keeps for them, carries most of each word; the
other buses are routed freely. The report is not committed. It is made on
the release layout, and its result on each run is recorded under ``runs/``.
