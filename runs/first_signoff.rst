First whole sign-off run (R2)
=============================

The first whole run of ``signoff run signoff/apurimac.toml`` took 95 minutes
at ten cores, most of it in the kit's extra DRC rules. The layout came from
the RTL of commit 76c2885 with one uncommitted edit of the labeler's busy
count, so the ``rtl`` check failed on those registers alone. The
configuration as committed could not read the layout at all: every layout
check stopped on ``ODB-0092 unknown library cell referenced (bondpad_70x70)``,
because the sign-off reads only the kit's cell LEF unless ``[platform]`` names
the pad and bond-pad views. The run was made from a copy with that table
added, which the configuration now holds.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Report lines and cause
     - Fix
   * - slack
     - ``hold/shift/slow_1p08V_125C: -0.5755``, 55 endpoints, from
       ``u_pix_rx.read_gray`` to the pointer synchronizers. In shift mode
       clk_core drives the pixel tree through its test mux, so the Gray
       pointers cross between two trees of one clock with a hold check.
     - Hold is repaired with the shift constraints in a stage of its own
       after the tree (``flow/shift_hold.tcl``), and the flow times the slow
       and the fast corner together.
   * - electrical
     - 13 output pad pins at 1.73 ns slew and 10 pF against Liberty's 1.2 ns
       and 2.1 pF. The pads' Liberty limits lie below any board load.
     - The pads' outside pins are held to their delay tables, which reach
       15 pF, by ``[[timing.macro_pin]]``.
   * - sdc
     - ``pix input budget [2.09, 6.09] ns against the pin edge``: the port
       delays counted from the mean clock arrival, while sign-off holds pad
       ports at their pins.
     - The budgets are set against the clock ports.
   * - crossings
     - 2,266 crossings and no ``[[crossing]]`` entry.
     - Entries for the resets, the line strobe, the Gray pointers, the ring
       handshake and the held data. A later run found the pixel-reset
       synchronizer's first stage driving a lockup latch; the chain stitcher
       now keeps first stages off lockup latches.
   * - structure
     - Six ``scan_lockup_*`` latches not listed.
     - Listed under ``[[allow]]`` with their reason.
   * - drc
     - 89 fill-to-fill spacing markers in the extra rules, and four 800 um
       density windows over the SRAM columns at 22 to 25% on Metal3 and
       Metal5. The 713 ``Pad.fR`` markers of the kit's bond pads are noted and
       not counted by the sign-off.
     - The fill script drops fill shapes closer than their spacing and uses
       denser tiles on Metal3 to Metal5. The kit's density deck then passed
       on the final GDS. The extra rules are left out of later runs, as a
       release of this size leaves them out.
   * - routing
     - ``top_layer``: 33 nets above Metal5. Each is a signal port on its bond
       pad's TopMetal2, where the pad ring must be; no signal wire lies
       above Metal5.
     - Open, as a fault of the check: the project's floorplan check counts
       the signal wires above Metal5 (0).
   * - bench and what rests on it
     - Four bench runs failed on the RTL of that time (line busy 771,
       close latency, missing frames in a pipeline reset, labels).
     - RTL fixes in commits 4f3ff71 to a953b64.

``lvs`` passed (26 of 26 items) with fill and seal ring.
