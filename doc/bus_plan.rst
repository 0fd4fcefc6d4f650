Bus plan
========

The SRAMs of Apurimac-EJS block Metal1 to Metal4 and have every signal pin on
Metal2 along one edge, so the wide words between the SRAM rows and the logic
that uses them run in the channels between the rows. This section lists every
bus that crosses more than a quarter of the core, as the RTL stands at freeze
and as the floorplan is built, with its register stations, route, planned
length and repeater spacing. It answers the Bus plan requirement (Apurimac-EJS
requirements, section 5) and follows the Long buses section of the
Apurimac-EJS architecture. After routing, ``make bus-report`` measures every
bus against this plan.

Floorplan as built
------------------

The floorplan script places the core at (360.00, 362.88) um on a die of
2,889.60 x 2,797.20 um, and the core is 2,169.60 x 2,071.44 um, so a quarter
of the core is 542 um in x and 518 um in y. The notch covers x >= 1,806.24 um
and y < 1,054.62 um. All figures below are die coordinates in um. Every
256x64 SRAM is 784.48 um wide, and its 64 data-out and 64 data-in pins are
spread along one edge with their centre 392.2 um from the left edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Contents
     - Extent or pin edge
   * - row T1, N
     - ``u_queue_ram1`` (x 860.16), ``u_queue_ram0`` (x 1,724.64)
     - pins down at y 2,313.4
   * - channel CQ
     - ``u_win_queue``, ``u_valve_scan``
     - y 1,876.5 to 2,313.4, centre 2,094.9
   * - row T2, FS
     - ``u_queue_ram2`` (x 1,724.64), CQ logic in the west half
     - pins up at y 1,876.5
   * - row T3, N
     - ``u_outline_ram0`` (x 860.16), ``u_outline_ram1`` (x 1,724.64)
     - pins down at y 1,629.2
   * - channel CO
     - outline logic of ``u_obj_accum``, ``u_obj_decide``
     - y 1,196.1 to 1,629.2, centre 1,412.6
   * - row T4, FS
     - ``u_outline_ram2`` (x 860.16), ``u_outline_ram3`` (x 1,724.64)
     - pins up at y 1,196.1
   * - row T5, N
     - ``u_stats_ram`` (x 860.16)
     - pins down at y 945.0
   * - channel CL
     - ``u_run_labeler``, stats logic of ``u_obj_accum``
     - x 840 to 1,806, y 501.7 to 925.0, centre (1,323, 713)
   * - row B1, FS
     - ``u_parent_ram`` (x 603.36), ``u_run_ram0`` (x 860.16),
       ``u_run_ram1`` (x 1,316.64)
     - pins up at y 481.7
   * - west column
     - ``u_pix_rx``, ``u_run_extract``, ``u_ring_if``, ``u_reg_file``
     - x 360 to 840, centre (600, 1,398)
   * - spine
     - the gap through T1 to T4 between the two macro columns
     - x 1,644.6 to 1,724.6, centre 1,684.6

Note that the spine also passes east of ``u_stats_ram`` and west of the notch,
so a bus from CL can reach CO through it without a detour.

Buses
-----

A station is a register between the two ends of a bus. The source end is the
driving unit's own register, which for a read word is the SRAM wrapper's
output register at the macro, and the sink end is the first register of the
receiving logic. The planned length is the Manhattan distance from the centre
of the source pins to the centre of the sink region. Where a bus has several
source groups (one per SRAM), the longest group is given.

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
       (``held_outline``) at the spine in CO (1,684.6, 1,412.6)
     - 1 (``close_outline``)
     - along CO on Metal3 and Metal5
     - 649
     - none needed
   * - stats word
     - 64 (63 used)
     - ``u_stats_ram`` pins in CL to ``u_obj_decide`` at the spine in CO
     - 1 (``close_stats``)
     - east along CL on Metal3 and Metal5, north through the spine on
       Metal4
     - 900
     - 1, at the spine
   * - queue word read
     - 192
     - ``u_queue_ram0..2`` pins in T1 and T2 to the coalesce step of
       ``u_win_queue`` at the spine in CQ (1,684.6, 2,094.9)
     - 1 (``c_word``)
     - along CQ on Metal3 and Metal5
     - 651
     - none needed
   * - queue word write-back
     - 192
     - coalesce step (``k_word``) to the ``A_DIN`` pins of
       ``u_queue_ram0..2``
     - 1 (``wb_word``)
     - along CQ on Metal3 and Metal5
     - 651
     - none needed
   * - run and label stream
     - 89
     - ``u_run_labeler`` in CL (1,323, 713) to the operation ring of
       ``u_obj_accum`` in CO
     - 1 (``op_*``)
     - through the spine beside ``u_stats_ram`` and T4 on Metal4
     - 1,061
     - 1, at the spine
   * - window stream
     - 48
     - ``u_obj_decide`` (``win_*``) in CO to ``u_win_queue`` in CQ, whose
       port multiplexer takes ``win_valve`` to the ``A_ADDR`` pins
     - 0
     - spine on Metal4
     - 682
     - none needed
   * - valve scan stream
     - 12
     - stage K of ``u_win_queue`` at the spine to ``valve_state`` in
       ``u_valve_scan`` at the east end of CQ (2,429.6, 2,094.9)
     - 0
     - along CQ on Metal3 and Metal5
     - 745
     - none needed
   * - run token stream
     - 71
     - ``u_run_extract`` (``tok_*``) in the west column to the token queue
       of ``u_run_labeler`` in CL
     - 1 (``token_*``)
     - west column on Metal4, then CL on Metal3
     - 1,408
     - 1, at the west column edge
   * - pixel data word
     - 8
     - ``data_q`` of ``u_pix_rx`` by the pixel data pads (320, 1,542) to the
       pixel FIFO in the west column (600, 1,542)
     - 0
     - west column on Metal2 to Metal4
     - 280
     - none needed
   * - line number
     - 11
     - ``line_now`` of ``u_valve_scan`` at the east end of CQ to
       ``u_run_extract`` in the west column, passing ``u_win_queue``
     - 0
     - along CQ on Metal3 and Metal5, then the west column on Metal4
     - 2,527
     - 3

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
below 0.17 ns. Every bus except the line number therefore needs at most one
repeater. Note that the
station counts are set by the SRAM clock to output of 5.15 to 5.3 ns and not
by the wires, which is why each read word is registered at its SRAM.

Routed report
-------------

``make bus-report LAYOUT_RUN=R8`` runs ``scripts/bus_report.tcl`` on the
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
the stage means, compared with the planned length, which is a centre to
centre figure), the longest net, the longest run between two repeaters, the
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
- a word with an ``over_sram`` layer has no wire over the SRAMs on that layer,
  or any wire over them on another layer,
- a named group of eight or more nets outside the plan has at least half of
  its bits spanning more than a quarter of the core.

Layers outside the plan are reported and do not fail the report, because the
router is given no layer per bus. The report is not committed. It is made on
the release layout, and its result on each run is recorded under ``runs/``.
