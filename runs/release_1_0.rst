Release 1.0, run R10
====================

Release 1.0 is commit 4813e60. Its release run R10 cloned the repository at
that commit into a fresh folder with an empty ``build/`` and ran
``make signoff LAYOUT_RUN=R10``: synthesis, the layout from floorplan to the
filled GDS with both ECO stages, the sign-off command, and then the project's
own checks. ``signoff run signoff/apurimac.toml --release`` then ran on the same
build from a second clone of the same commit. The flow repeated the layout of
run R9's last build exactly (the placed, clock-tree and routed DEFs have the
same content), and the sign-off's ``record`` check found all 19 figures within
2% of ``runs/signoff.csv``.

Verdict
-------

The release is **not signed off**. The whole run ended:

::

    PASS  bench, gatesim, coverage, size, equiv, rtl, structure, crossings,
          placement, macros, grid, antenna, power, ir, drc, lvs, corners,
          parasitics, slack, electrical, sdc, constrained, exceptions, goals,
          record, design
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
                       (3 others proved equivalent)
    OPEN  routing      fail top_layer: 33 nets above Metal5: clk_core on
                       TopMetal2 at 789.000 105.000 um, ...
    OPEN  clocks       fail port_skew/func/slow_1p08V_125C/pix_clk: 0.54047 ns
                       (at most 0.5), u_core.u_pix_rx.data_q[5]$_DFF_PN0_/CLK
                       at 1.364, mean 1.905
    SIGNOFF OPEN apurimac (not signed off): 26 passed; open: mutants, routing,
          clocks; not applicable: lock, frozen, rebuilt, levels, faults

The clone lies outside the folder that holds the locked limits, so ``lock``
had nothing to compare there; CI and the working checkout compare it. The run
with ``--release``, in which an open item fails, ended
``SIGNOFF FAIL apurimac (not signed off): 27 passed; failed: mutants,
routing, clocks``, the same three items; it ran where the locked limits lie, so
``lock`` passed there.

Open rows and their figures
---------------------------

.. list-table::
   :header-rows: 1

   * - Row of ``signoff/pending``
     - Figure
   * - ``apurimac:mutants:all``
     - 25 of 30 caught over all modules, 26 needed; 17 of 20 in control logic
       (passes)
   * - ``apurimac:routing:top_layer``
     - ``tool:`` row; the 33 signal ports are bond pads on TopMetal2, and no
       signal wire lies above Metal5 (floorplan check, item routing_layers)
   * - ``apurimac:clocks:port_skew/func/slow_1p08V_125C/pix_clk``
     - 0.540 ns against 0.5 at the slow corner (0.350 typical, 0.237 fast)
   * - ``line_reports`` (own)
     - ``make overtaken`` fails: LINE_BUSY 825 against 512 to 519 for a late
       line whose closes overlap the next line's walk
   * - ``floorplan_utilization`` (own)
     - 51.3% on the L against 47% +-2, on the freeze outline
   * - ``bus_report`` (own)
     - 8 misses of repeater spacing, length and one strip layer; every bus has positive slack (``runs/bus_report.rst``)

Figures
-------

::

    figures: bench_line_cycles=517 bench_close_to_window_cycles=41
    bench_queue_rmw_cycles=5 synth_cells=52958 die_area_um2=8.3559e+06
    core_area_um2=4.6992e+06 cell_area_um2=1.4756e+06 wire_length_um=4.7677e+06
    power_mw=58.139 period_ns=6.998 setup_slack_ns=0.21379 hold_slack_ns=0.11811

Setup slack is +0.214 ns at the slow corner in func and +1.170 ns in shift;
hold is +0.118 ns at the fast corner in shift and +0.119 ns in func. Static
drop is 0.65% on VDD and 0.68% on VSS against 3%. DRC found nothing that it
counts (713 markers where the kit's bond pads meet their I/O cells lie inside
black boxes), and LVS matched every pin and port. Coverage, gate-level runs
from four starts on both netlists, equivalence and the RTL match passed; the
RTL match rests on 20,000 random cycles for 20 of 40,173 compare points.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the R10 layout
   * - ``make em``
     - pass; worst 0.257 of 1.0 mA/um on Metal1 (VDD), 0.587 of 10 mA a cut
       on TopVia2; the rails inside pad cells and SRAMs are not judged
   * - ``make scan-shift``
     - pass; four chains of 3,127 to 3,128 flops, all zeros, all ones,
       alternating and pseudo-random patterns with 0 mismatches
   * - ``make xcheck``
     - pass on the RTL and on the routed netlist; 0 unknown samples
   * - ``make bus-report``
     - fail, 8 misses (``runs/bus_report.rst``), listed as ``bus_report``
   * - ``make check-floorplan``
     - open: every item passes but utilization, 51.2% on the L at global placement, which is listed as ``floorplan_utilization``

``make signoff`` exited with status 2 because the bus report failed; every
other own check ran, since the target runs them with ``make -k``. The run took
61 minutes 54 seconds from the clone. The pad list (``make pad-list
LAYOUT_RUN=R10``) was made afterwards on the same build and is committed as
``doc/pad_list.rst``; ``make views`` was run there after it.

Views of the release layout
---------------------------

``make views`` then ran on the R10 build and exited 0; with the netlist and
slow-corner SPEF views that the bus report had built during ``make signoff``,
every view was read back by the tool that takes it:

::

    read: netlist apurimac.v: linked apurimac: 80359 instances (0 fill and pad filler, 53 pads, 11 SRAMs), 80883 nets, 33 ports
    read: netlist apurimac_physical.v: linked apurimac: 218279 instances (137920 fill and pad filler, 53 pads, 11 SRAMs), 80883 nets, 33 ports
    read: spef apurimac_slow.spef: slow corner, C_UNIT 1.12 PF, 26 drivers without parasitics that drive nothing and 0 that drive loads, worst setup 0.214 ns, hold 0.375 ns
    read: gds build/views/apurimac.gds: top cell apurimac, 57 layers (57 with shapes), 526 cells, 2889.6 x 2891.7 um
    read: lef apurimac.lef: macro apurimac 2889.60 x 2891.70 um, 33 signal and 4 supply pins, obstructions on Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
    read: liberty apurimac_slow.lib: cell apurimac, 35 pins, 65 arc sets, 29 setup and 24 hold paths timed through the model
    read: spef apurimac_typ.spef: typ corner, C_UNIT 1 PF, 26 drivers without parasitics that drive nothing and 0 that drive loads, worst setup 1.903 ns, hold 0.212 ns
    read: liberty apurimac_typ.lib: cell apurimac, 35 pins, 65 arc sets, 29 setup and 24 hold paths timed through the model
    read: spef apurimac_fast.spef: fast corner, C_UNIT 0.88 PF, 26 drivers without parasitics that drive nothing and 0 that drive loads, worst setup 2.193 ns, hold 0.119 ns
    read: liberty apurimac_fast.lib: cell apurimac, 35 pins, 65 arc sets, 29 setup and 24 hold paths timed through the model
    read: sdc func.sdc: clocks clk_core 6.998 ns, pix_clk 10.000 ns, ring_clk 40.000 ns, valve_div 27.992 ns, valve_clk 27.992 ns, report_checks found 544 paths
    read: sdc shift.sdc: clocks scan_clk 40.000 ns, report_checks found 200 paths
