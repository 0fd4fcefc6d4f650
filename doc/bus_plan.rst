Bus plan
========

The SRAMs of Apurimac-EJS block Metal1 to Metal4 and have all their signal
pins on Metal2 along one edge, so the wide words between the SRAM rows and the
logic that uses them run in the channels between the rows. This plan lists
each bus that crosses more than a quarter of the core, as the RTL stands after
its second freeze (commit 654243d, Apurimac-EJS specification, section
Floorplan) and as the floorplan is built in run R19 (commit 580f297), with its
register stations, route, planned length and repeater spacing. The region of
the pixel front end, and with it the lengths that start or end there, were
derived again once the flow held that region (section Planned regions). It answers the
Bus plan requirement (Apurimac-EJS requirements, section 5) and follows the
Long buses section of the Apurimac-EJS architecture. After routing,
``make bus-report`` measures each bus against this plan.

Floorplan as built
------------------

The core is 2,269.44 x 2,268.00 um at (332.16, 332.64) um on a die of
2,933.76 x 2,933.28 um, so a quarter of the core is 567.4 um in x and 567.0 um
in y. The notch covers x >= 1,845.12 um and y < 1,088.64 um. These are the
figures of the Apurimac-EJS specification, section Floorplan, and of the
layout of R19. All figures below are die coordinates in um. A 256x64 SRAM is
784.48 um wide, a 256x32 SRAM 416.64 um and a 256x16 SRAM 236.80 um, and all
of them are 118.78 um high. The 64 data-out and 64 data-in pins of a 256x64
SRAM are spread along one edge, the data-in pins from 3.42 to 781.06 um from
its left edge, with their centre 392.24 um from it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Contents
     - Extent or pin edge
   * - row T1, N
     - ``u_queue_ram1`` (x 888.00), ``u_queue_ram0`` (x 1,796.64)
     - y 2,479.68 to 2,598.46, pins down at y 2,479.68
   * - channel CQ
     - ``u_win_queue``, ``u_valve_scan``
     - x 888.00 to 2,581.12, y 1,978.54 to 2,479.68, centre y 2,229.11
   * - row T2, FS
     - ``u_queue_ram2`` (x 1,796.64), CQ logic in the west half
     - y 1,859.76 to 1,978.54, pins up at y 1,978.54
   * - row T3, N
     - ``u_outline_ram0`` (x 888.00), ``u_outline_ram1`` (x 1,796.64)
     - y 1,731.24 to 1,850.02, pins down at y 1,731.24
   * - channel CO
     - outline logic and close-record logic of ``u_obj_accum``,
       ``u_obj_decide``
     - x 888.00 to 2,581.12, y 1,230.10 to 1,731.24, centre y 1,480.67
   * - row T4, FS
     - ``u_outline_ram2`` (x 888.00), ``u_outline_ram3`` (x 1,796.64)
     - y 1,111.32 to 1,230.10, pins up at y 1,230.10
   * - row T5, N
     - ``u_stats_ram`` (x 888.00)
     - y 979.02 to 1,097.80, pins down at y 979.02
   * - channel CL
     - ``u_run_labeler``
     - x 888.00 to 1,845.12, y 451.42 to 979.02, centre (1,366.56, 715.22)
   * - row B1, FS
     - ``u_parent_ram`` (x 631.20), ``u_run_ram0`` (x 888.00),
       ``u_run_ram1`` (x 1,344.48)
     - y 332.64 to 451.42, pins up at y 451.42
   * - west column
     - ``u_pix_rx``, ``u_run_extract``, the last-run table of
       ``u_run_labeler``
     - x 332.16 to 867.84
   * - spine
     - the gap through T1 to T4 between the two SRAM columns
     - x 1,672.48 to 1,796.64, centre 1,734.56

The spine is 124.16 um wide. It also passes east of ``u_stats_ram`` and west
of the notch, so a bus from CL can reach CO through it without a detour.

The pixel data pads stand on the west edge from y 1,005 to 2,236, centred at
1,620.5, and the valid and start-of-line pads stand north of them at 2,390
and 2,544. The placement step stands the ten port registers of the pixel link
(``data_q``, valid and start of line) together at the core's west edge, at
the mean height of their pads, (352.16, 1,789.90), and holds them there
during global placement. After legalization the bus report of R19 finds the
drivers of ``data_q`` at (370, 1792).

Planned regions
---------------

Where the plan puts a unit at one place rather than over a whole channel, it
gives the unit a planned region. The region holds the unit's cell area at
global placement in R19 at the placement density of 0.60, as a band across
the channel or the column. A band across the west column is 535.68 um wide
and a band across CQ or CO is 501.14 um high, so a unit of A um2 takes
A / 0.60 / 535.68 um of the column's height or A / 0.60 / 501.14 um of the
channel's width.

The flow holds one unit in its region: the pixel front end, since the pixel
data word fans out from the port registers to every FIFO entry and so
measures the whole FIFO's spread. The region is inclusive (other cells may
stand in it), and it holds the cells named in ``u_pix_rx`` together with the
logic that synthesis left unnamed in it, every combinational cell whose
inputs all come from the unit, chiefly the FIFO's read multiplexer and write
decoder: 150,811 um2 named and 29,074 um2 unnamed at global placement in R27.
The region spans the west column, is centred on the port registers and
holds 179,885 um2 at 0.60. The runs that decided this are in the record of
the runs (runs P1 to P10):

- Left to the placer, the FIFO lay north of the port registers, from
  y 1,697 to 2,234 at its 2nd and 98th percentiles, and the word ran
  993.0 um against a bound of 815 (R27). Fixing the port registers before
  global placement did not move it (P1).
- An inclusive region of the named cells alone kept them in, but pushed the
  unnamed read and write logic to the region's edges, and the wires between
  overflowed global routing by 868 to 1,190 tracks (P2 to P4). With that
  logic in the region, 6 tracks remained, at the column's east edge beside
  rows T5 and T4 (P6). A cap of 40% on placement density in the column
  beside those rows (x 780 to 867.84, y 900 to 1,250) cleared them (P8,
  P10).
- An earlier experiment on this outline fenced the front end (the west
  column from y 1,364 to 1,877) and ``u_obj_decide`` (x 1,648 to 1,820,
  y 1,250 to 1,711) as exclusive regions of their named cells, and
  overflowed global routing by 29,885 tracks. A region for the last-run
  table in its planned band, beside the front end's, overflowed by 3,738
  tracks (P7), so the flow holds no other unit.

The other units stand where the placement puts them. The run extractor's
region below the front end is the plan's figure for the centre of the run
token stream's source and for one end of the line number (section Ends of
the channel buses), but the flow does not hold it, and the placement of R33
puts ``u_run_extract`` east of the front end, at the column's edge and in
the west end of CO. Its 227 named cells (14,192 um2) in the routed layout of
R33 lie in x 859.7 to 1,385.3 and y 1,561.1 to 1,935.4, their centroid at
(1,046.1, 1,683.5), and none of them in the region; 226 stand east of the
west column. At global placement in R33 the named cells and their unnamed
logic (697 cells, 18,280 um2, found as for the front end) had their centroid
at (1,033.4, 1,675.2), none in the region. With its unnamed logic the unit
would take 18,280 / 0.60 / 535.68 = 56.9 um of the column's height, not the
44.1 um of its named cells in the table below.

The plan therefore no longer places the run extractor. Held in that band
with its unnamed logic (x 332.16 to 867.84, y 1,453.17 to 1,510.05), the
placement overflowed global routing at the spine's south mouth by 814 to
2,215 tracks in four trials, and held in a band across CO's west end
(x 888.00 to 948.80) by 44 to 149 tracks in two more (``runs/recovery.rst``,
trials Q1 to Q4, Q8 and Q15). Left to the placer, the extractor stands beside
the front end whose FIFO it reads, at the column's east edge and in CO's west
end, which lies on the run token stream's planned route. The band below the
front end stays only as the reference for the bounds of the run token stream
and the line number, and the report judges the stream's longest bit against
that bound: 2,369.5 um against a limit of 2,852 in run R53.

- ``u_obj_decide`` lies over the spine in CO. Its band is centred on the
  spine.
- The close-record logic of ``u_obj_accum`` lies in CO around
  ``u_obj_decide``. The earlier plan had the stats part of it in CL. This
  logic merges the stats and outline words with the accumulator ``cur``,
  which lives in CO, and loads the close registers. Its area is that of the
  cells that the two read words feed up to their first registers, together
  with those registers (chiefly ``cur``, ``close_stats`` and
  ``close_outline``). It shares a band centred on the spine with
  ``u_obj_decide``, which keeps the middle of the band.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Planned region
     - Cells (um2)
     - Extent
   * - pixel front end: ``u_pix_rx`` and its unnamed logic, west column,
       centred on the pixel port registers; held by the flow
     - 179,885
     - x 332.16 to 867.84, y 1,510.05 to 2,069.75 (559.7 um high)
   * - ``u_run_extract``, not placed by the plan; this band below the front
       end, whose FIFO it reads, is the reference of two buses' bounds
     - 14,187
     - x 332.16 to 867.84, y 1,465.95 to 1,510.05 (44.1 um high)
   * - last-run table of ``u_run_labeler`` (``last_index`` and its gates),
       west column from row B1 up, beside CL
     - 137,414
     - x 332.16 to 867.84, y 451.42 to 879.0 (427.5 um high)
   * - ``u_obj_decide`` over the spine in CO
     - 47,570
     - x 1,655.5 to 1,813.7 (158.2 um wide), CO's height
   * - close-record logic of ``u_obj_accum``, on both sides of
       ``u_obj_decide`` in CO
     - 91,088
     - x 1,504.0 to 1,655.5 and 1,813.7 to 1,965.1 (461.1 um wide with
       ``u_obj_decide``'s band), CO's height
   * - ``u_win_queue`` at the spine in CQ
     - 82,468
     - x 1,597.4 to 1,871.7 (274.3 um wide), CQ's height
   * - ``u_valve_scan`` at the east end of CQ, by the valve pads
     - 35,401
     - x 2,463.4 to 2,581.12 (117.7 um wide), CQ's height

``u_run_labeler`` (but its last-run table) has all of CL, and the rest of the
outline logic of ``u_obj_accum`` all of CO. The west column between the
last-run table and the run extractor is left to the placer.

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
with the longest bit of the bus (section Routed report). Where a bus has
several source groups (one per SRAM), the longest group is given. Where a bus
feeds several units, the farthest of them sets the length (section Ends of
the channel buses).

A station that stands on the route or in the sink's region adds nothing to
the length. Where the station has a region of its own, the length is the sum
of two stages: the source stage to the farthest point of the station's
region, and the station's stage from the centre of that region to the
farthest point of the sink's region. This holds for the outline and stats
words, whose stations (``close_outline`` and ``close_stats``) belong to the
close-record logic of ``u_obj_accum``.

The first freeze's plan gave the distance from the centre of the source pins
to the centre of the sink region, while the report measures to each bit's
farthest sink. A word that fans out over a region, such as the pixel data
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
     - ``g_outline[0..3].u_outline_ram`` in T3 and T4 to the close-record
       logic of ``u_obj_accum`` in CO, whose ``close_outline`` feeds
       ``u_obj_decide`` (``held_outline``) over the spine
     - 1 (``close_outline``)
     - along CO on Metal5, turning on Metal4
     - 1,516
     - 1, in CO
   * - stats word
     - 64 (63 used)
     - ``u_stats_ram`` pins in CL to the close-record logic of
       ``u_obj_accum`` in CO, whose ``close_stats`` feeds ``u_obj_decide``
       over the spine
     - 1 (``close_stats``)
     - east along CL on Metal3 and Metal5, north through the spine on
       Metal4, into CO
     - 1,767
     - 1, at the spine
   * - queue word read
     - 192
     - ``u_queue_ram0..2`` pins in T1 and T2 to the coalesce step of
       ``u_win_queue`` at the spine in CQ
     - 1 (``c_word``)
     - along CQ on Metal5, turning on Metal4
     - 1,093
     - 1, at the spine
   * - queue word write-back
     - 192
     - coalesce step (``k_word``) to the ``A_DIN`` pins of
       ``u_queue_ram0..2``
     - 1 (``wb_word``)
     - along CQ on Metal5, turning on Metal4
     - 1,094
     - 1, at the spine
   * - run and label stream
     - 89
     - ``u_run_labeler`` in CL to the operation ring of ``u_obj_accum`` in
       CO
     - 1 (``op_*``)
     - through the spine beside ``u_stats_ram`` and T4 on Metal4
     - 2,231
     - 2, at the spine and in CO
   * - window stream
     - 48
     - ``u_obj_decide`` (``win_*``) over the spine in CO to ``u_win_queue``
       in CQ, whose port multiplexer takes ``win_valve`` to the ``A_ADDR``
       pins
     - 0
     - spine on Metal4
     - 1,136
     - 1, at the spine
   * - valve scan stream
     - 12
     - stage K of ``u_win_queue`` at the spine to ``valve_state`` in
       ``u_valve_scan`` at the east end of CQ
     - 0
     - along CQ on Metal3 and Metal5
     - 1,097
     - 1
   * - run token stream
     - 71
     - ``u_run_extract`` (``tok_*``) in the west column to the token queue
       of ``u_run_labeler`` in CL
     - 1 (``token_*``)
     - west column on Metal4, then CL on Metal3
     - 2,282
     - 2, at the west column edge and in CL
   * - pixel data word
     - 8
     - ``data_q`` of ``u_pix_rx`` at the core's west edge to the 128
       entries of the pixel FIFO in the front end
     - 0
     - west column on Metal2 to Metal4
     - 796
     - 1
   * - line number
     - 11
     - ``line_now`` of ``u_valve_scan`` at the east end of CQ to
       ``u_run_extract`` in the west column, passing ``u_win_queue``, and
       through the spine to the line-tick registers of ``u_run_labeler`` in
       CL
     - 0
     - along CQ on Metal3 and Metal5, then the west column on Metal4;
       down the spine on Metal4 into CL
     - 3,412
     - 4
   * - index value
     - 8
     - ``index_value`` of ``u_run_labeler`` in CL to the 255 entries of
       its last-run table in the west column
     - 0
     - west along CL on Metal3, along the west column on Metal4, Metal2 to
       the flops
     - 1,298
     - 1

Each length, from the figures above:

- outline word: from the centre of ``u_outline_ram1``'s pins (2,188.88,
  1,731.24) to the far corner of the close-record logic (1,504.0, 1,230.10),
  684.9 + 501.1 = 1,186.0. The station's stage runs from the centre of the
  band that the close-record logic shares with ``u_obj_decide`` (1,734.56,
  1,480.67) to the far corner of ``u_obj_decide``'s region (1,813.7,
  1,731.24), 79.1 + 250.6 = 329.7, which makes 1,515.7.
  ``u_outline_ram0`` (1,280.24, 1,731.24) to (1,965.1, 1,230.10) gives the
  same, and the T4 RAMs mirror them.
- stats word: from the centre of ``u_stats_ram``'s pins (1,280.24, 979.02)
  east along CL to the spine, 454.3, north to CO's lower edge, 251.1, and on
  to the far corner of the close-record logic (1,504.0, 1,731.24),
  230.6 + 501.1, which makes 1,437.1. The station's stage is the outline
  word's, 329.7, and the word has 1,766.8 in all.
- queue word read: from ``u_queue_ram1``'s pins (1,280.24, 2,479.68) to the
  far corner of ``u_win_queue``'s region (1,871.7, 1,978.54),
  591.5 + 501.1 = 1,092.6. The other two RAMs give the same.
- queue word write-back: from the centre of ``u_win_queue``'s region
  (1,734.56, 2,229.11) to the farthest ``A_DIN`` pin, at (891.42, 2,479.68)
  on ``u_queue_ram1``, 843.1 + 250.6 = 1,093.7. The last ``A_DIN`` pin of
  ``u_queue_ram0`` gives the same.
- run and label stream: from CL's centre (1,366.56, 715.22) east to the
  spine, 368.0, north to CO's lower edge, 514.9, and on to CO's far corner,
  846.6 + 501.1, which makes 2,230.6.
- window stream: from the centre of ``u_obj_decide``'s region (1,734.56,
  1,480.67) north through the spine to CQ's lower edge, 497.9, and on to the
  far corner of ``u_win_queue``'s region, 137.1 + 501.1, which makes
  1,136.1.
- valve scan stream: from the centre of ``u_win_queue``'s region to the far
  corner of ``u_valve_scan``'s (2,581.12, 1,978.54), 846.6 + 250.6 =
  1,097.1.
- run token stream: from the run extractor's centre (600.00, 1,488.0) down
  the west column and east along CL to CL's far corner (1,845.12, 451.42),
  1,245.1 + 1,036.6 = 2,281.7.
- pixel data word: from the port registers (352.16, 1,789.90) to the front
  end's far corner (867.84, 2,069.75), 515.7 + 279.9 = 795.5.
- line number: from the centre of ``u_valve_scan``'s region (2,522.3,
  2,229.11) west along CQ to the spine, down the spine and west along CL to
  CL's far corner (888.00, 451.42), 1,634.3 + 1,777.7 = 3,412.0. The branch
  to the run extractor, west along CQ and down the west column to its far
  corner (332.16, 1,465.95), is 2,190.1 + 763.2 = 2,953.3 (section Ends of
  the channel buses).
- index value: from CL's centre west into the west column and down to the
  far corner of the last-run table (332.16, 451.42), 1,034.4 + 263.8 =
  1,298.2.

Ends of the channel buses
~~~~~~~~~~~~~~~~~~~~~~~~~

Four buses start or end over a whole channel or across the whole west
column: the run and label stream, the run token stream, the line number and
the index value. Their ends are taken here from the netlist rather than from
the unit names of the table: the ends of a bus are the first registers that
its bits reach, through any logic, grouped by unit. The netlist of R33 gives
them; its connections do not depend on where the cells stand, and no routed
or placed position enters a bound. Each bound then runs along the planned
route from the centre of the source's planned region to the farthest point of
the planned region of the farthest receiving unit (section Planned regions).
A unit without a region of its own has its channel, as the plan gives it.
Registers that a bus reaches back in its own source unit are local to the
source's region and set no length, and a station in the sink's region adds
nothing (above).

.. list-table::
   :header-rows: 1
   :widths: 18 30 36 16

   * - Bus
     - Source and its region
     - Receiving units (first registers) and their regions
     - Length (um)
   * - run and label stream
     - ``op_*`` registers of ``u_run_labeler``: CL
     - the operation ring of ``u_obj_accum`` (176 registers of
       ``queue_entry``): CO; 6 registers of the close-record logic: its
       band in CO; the labeler's own state: CL, local
     - 2,230.6
   * - run token stream
     - ``tok_*`` registers of ``u_run_extract``: its region below the front
       end
     - the token queue of ``u_run_labeler`` (140 registers) and its busy
       counters: CL; 3 registers of ``u_obj_decide``: its band in CO; the
       extractor's own registers, local; from the token queue (the
       station, in CL) on, the labeler's state in CL
     - 2,281.7
   * - line number
     - ``line_now`` of ``u_valve_scan``: its region at the east end of CQ
     - ``u_run_extract`` (22 registers): its region; the line-tick and line
       registers of ``u_run_labeler`` (21): CL; ``u_win_queue`` (11): its
       region in CQ; ``u_obj_decide`` (1): its band in CO; ``u_ring_if``
       (11): no planned place
     - 3,412.0
   * - index value
     - ``index_value`` of ``u_run_labeler``: CL
     - the last-run table (2,040 registers): its region in the west column
     - 1,298.2

The routes to the other receiving units are shorter:

- run and label stream: from CL's centre through the spine to the far corner
  of the close-record logic's band, (1,504.0, 1,731.24), 368.0 + 1,016.0 +
  230.6 = 1,614.6, against 2,230.6 to CO's far corner.
- run token stream: from the extractor's centre (600.00, 1,488.0) east into
  CO to the far corner of ``u_obj_decide``'s band (1,813.7, 1,230.10),
  1,213.7 + 257.9 = 1,471.6, against 2,281.7 to CL's far corner.
- line number: 2,953.3 to the extractor's far corner (the bound of the
  earlier plan, which named the extractor alone), 866.8 + 999.0 = 1,865.8 to
  the far corner of ``u_obj_decide``'s band (1,655.5, 1,230.10), and
  ``u_win_queue`` lies on the route. The labeler's line-tick registers in CL
  are the farthest end, so the bound is 3,412.0 and no longer depends on the
  extractor's region. ``u_ring_if`` has no planned place and is left out.
- index value: the last-run table is its only receiving unit.

Three of the four bounds are the figures of the earlier plan, and the line
number's is longer, because its real ends include the labeler. The bounds stay
loose wherever an end is a unit that holds a whole channel (``u_run_labeler``
in CL, the outline logic of ``u_obj_accum`` in CO): the plan gives the
operation ring, the token queue and the ``index_value`` register no region
of their own, so the bound must reach the channel's far corner. A tighter
bound needs such a region first, derived like the others from the unit's cell
area at 0.60. The run token stream is the one bus whose bound depends on the
run extractor's region, through the centre of its source.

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
below 0.17 ns. A bus or stage of up to 1,600 um therefore needs at most one
repeater. Each stage of the outline and stats words is that short, and so is
the index value. The run and label stream and the run token stream need at
most two, and the line number four. Note that the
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

For each bus the report gives one line: the bits of its first stage, the
planned width and stations, the mean length (the sum of the stage means, for
information only), the longest bit, the bound (the planned length) and the
limit that the longest bit must keep, the longest run between two repeaters,
the repeaters, the worst stage slack at the slow corner, the centres of its
drivers and of its final sinks as its ends, and the verdict. A bit crosses
each stage of its bus once, and the planned length adds the stages, so the
longest bit is the sum of the longest net of each stage; the report names
those nets on its stage lines. A
second table gives the layers found on each bus against the planned ones, and
the wire that lies over an SRAM, by layer. The SRAM's box is taken in by 5 um
on each side, so that the Metal2 stubs to its pins do not count. The report
also prints the signal wire over the SRAMs on the whole layout.

The report fails when any of the following holds:

- an input is missing, or the plan cannot be read: a line that does not
  parse, a column missing from the header, a width, station count, length
  or spacing that is not a number, a row without a bus, a selector or a
  length, or no bus at all,
- a stage matches no net, or no timed path runs through a stage,
- a bus has negative slack,
- the longest bit of a bus exceeds its planned length by more than 25%, the
  allowance for the router's detours from the planned route,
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
