Closing the gated layout
========================

The label release during the walk and the clock gates of every register bank
changed the RTL after the freeze (doc/spec.rst, sections Labels and Planned
size). The layout was rebuilt from synthesis on the freeze outline, and these
runs took it back to timing closure. Each decided a change of the flow.

R8, first gated layout
----------------------

Source: RTL of 6fcaf3d merged with the gating of ffd4822 (52,153 cells,
12,496 registers, 449 clock gates), flow of 719020c, with the new timing ECO
stage. The ECO stage, timed with the open extractor at the sign-off's RC
corners, found -0.158 ns at the slow corner and left +0.250 ns after 2,018 cells
had been added or resized. A sign-off run of everything but the bench-driven
checks then gave:

::

    FAIL  slack    hold/shift/slow_1p08V_125C: -2.265 ns, pix_data[1] to
                   u_core.u_run_labeler.last_index[150][3]$_DFF_PN0_/SCD
    FAIL  clocks   port_skew/func/slow_1p08V_125C/pix_clk: 0.52338 ns (at most 0.5),
                   u_core.u_pix_rx.data_q[2]$_DFF_PN0_/CLK at 1.325, mean 1.848
    ERROR power    the bench does not build: tb/apurimac_tb.sv:2324 dut.u_core
    PASS  drc, lvs, rtl, equiv, crossings, structure, electrical, antenna, grid

The shift-mode repair after the tree had fixed that hold path (-2.21 to +0.10
ns by estimate), but the functional repairs of routing and of the ECO see the
scan paths only under case analysis, and the hold buffers were gone. The
pixel port register data_q[2] had been pulled 1 mm from its pad by its
128-entry fanout, onto another leaf of the pixel tree. The bench reached
inside the design from the collide run's probes, which the sign-off forbids.

Fixes: a shift-mode hold ECO stage after the functional one (flow/eco_shift.tcl),
port registers stood next to their pads after global placement, and the
collide run's probes moved to a bound module run by ``make collide-probes``.

R9, shift-mode ECO and chain heads
----------------------------------

Source: the RTL of R8 with the review fixes of the label release (2c032ec,
52,989 cells, 12,511 registers), flow as it grew below.

1. With the shift-mode ECO, shift hold went from -2.752 to +0.111 ns, but the
   repair had put eleven delay cells on each scan input's pad net, which the
   pixel register behind the pad shares. Func mode then failed by 5.63 ns:

   ::

       FAIL  slack  setup/func/slow_1p08V_125C: -5.6256 ns, pix_data[1] to
                    u_core.u_run_labeler.last_index[86][6]$_DFF_PN0_/SCD

   The chain heads were flops of the core clock. Each chain now starts at the
   pixel port register that its scan input already feeds, so the scan input
   stays in the pixel domain. Shift hold before its ECO then read +0.079 ns.

2. The ECO stage stopped at -0.07 ns after two rounds. The worst paths ran
   from gated flops of u_obj_decide, clocked 3.93 ns after the root, into
   SRAM enables clocked at 1.63 ns, and through the labeler's close encoder.
   Every cell had been locked before repair_timing, which cannot resize a
   locked cell. The lock now holds only the unchanged cells, and only around
   the legalization after the repair.

3. With that, the ECO rounds gave:

   .. list-table::
      :header-rows: 1

      * - Round
        - Cells added or resized
        - Setup (ns)
        - Hold (ns)
      * - before
        - 
        - -0.322
        - +0.125
      * - 1
        - 5,065
        - +0.175
        - +0.126
      * - 2
        - 288
        - +0.238
        - +0.126
      * - 3
        - 29
        - +0.240
        - +0.126

   and the shift-mode ECO took hold from +0.067 to +0.126 ns with 136 cells.
   These are the ECO's own figures, with the open extractor and the sign-off's
   corner scaling; the sign-off's figures of the same layout are in the run
   table.

What was not run on R8 and R9: the mutant, coverage and gate-level checks,
which need the bench, and the DRC and LVS decks on R9 before the release run.
