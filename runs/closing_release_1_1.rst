Outline of the second freeze and release 1.1
============================================

The closing run R18 held 48.8% of the L in the first freeze's die, because
the die goal came from the first freeze. With the goal raised to
8,650,000 um2, the outline is derived from the second freeze's cells at global
placement (1,278,624 um2 in R18) and the SRAMs (872,548 um2) at 47% of the L:
a core of 2,269.44 x 2,268.00 um in a die of 2,933.76 x 2,933.28 um
(Apurimac-EJS specification, section Floorplan). The extra width went to the
spine, which is now 124.16 um wide, and the extra height to the channels CQ
and CO.

Utilization check
-----------------

The floorplan check now holds utilization on the L to 47% +-0.5 instead of
+-2. Run on the global placement of commit ca8c54c (the outline of R18), it
fails as it must:

::

    check: MISS utilization: 48.8% on the L of 4403918 um2 (cells 1278624, macros 872548 um2), target 47% +-0
    check: FAILED, 1 misses, 0 open

On the new outline (commit 580f297) it passes:

::

    check: PASS utilization: 47.0% on the L of 4575191 um2 (cells 1280043, macros 872548 um2), target 47.0% +-0.5

Global-route overflow
---------------------

Every experiment below ran the flow from the new floorplan through the clock
tree with 4 threads, then global routing and its repair, and stopped before
detailed routing. Overflow is in tracks over the layers' adjusted capacity,
first after the initial route and then after the repair that detailed routing
starts from. E4 to E7 routed with a reserve of 0.5, 0.3, 0.15 and 0.15,
which gives 2, 2 on the placement of E1 (second table). None of these
experiments was committed.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 32

   * - Run
     - Change from the flow of ca8c54c on the new outline
     - Overflow
     - Finding
   * - E1
     - none (reserve 0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5)
     - 38, 62
     - Horizontal overflow at the centre of CL (x 1,200 to 1,400, y 600 to
       800), among the labeler's wide state vectors, and vertical overflow
       at the spine's south mouth by the corner of ``u_stats_ram``.
       Setup slack at global route +0.59 ns.
   * - E2
     - placement density 0.50 instead of 0.60
     - 48, 41
     - CL has no room to spread. Its cells spilled into the spine's mouth,
       which then held 12 of the tracks.
   * - E3
     - routability target of the placer 0.85
     - 38, 62
     - The same placement as E1.
   * - E4
     - partial placement blockages, 45% over the centre of CL and 30% at the
       spine's mouth
     - 14, 39
     - The overflow moved to the edges of the blockages.
   * - E5
     - E4 with exclusive regions for the pixel front end (west column,
       y 1,364 to 1,877) and ``u_obj_decide`` (x 1,648 to 1,820,
       y 1,250 to 1,711) at 0.6 density
     - 29,885
     - Both fences packed their units and choked the routes past them,
       most above the front end and at the spine over ``u_obj_decide``.
       Setup slack -3.96 ns. The flow places no fence.
   * - E6
     - the route reserve set before global placement too
     - 2, 2
     - The same placement and routes as E1 with that reserve. The placer did
       not react to the reserve.
   * - E7
     - E6 with one free site on each side of every labeler cell
     - 3, 4
     - No gain.

On the placement of E1, global routing alone was then repeated with other
reserves. The router's own estimate of the tightest area stayed at 105 to
108% of what detailed routing can fill, at the centre of CL, with every
reserve, so the reserve decided the overflow figure and not the crowding.

.. list-table::
   :header-rows: 1

   * - Reserve on Metal2, Metal3, Metal4, Metal5
     - Overflow
     - Setup slack at global route (ns)
   * - 0.5, 0.4, 0.15, 0.15
     - 7, 7
     - +0.31
   * - 0.5, 0.3, 0.15, 0.15
     - 2, 2 (also with 150 rounds of rip-up, and 3, 3 without timing weights)
     - +0.36
   * - 0.5, 0.3, 0.1, 0.1
     - 1, 5
     - +0.30
   * - 0.4, 0.25, 0.1, 0.1
     - 0, 0
     - +0.39
   * - 0.3, 0.2, 0.1, 0.1
     - 0, 0
     - +0.36

The flow takes 0.4, 0.25 and 0.1 (commit 580f297). The route stage now
writes the overflow that detailed routing starts from into
``build/pnr/reports/5_1_overflow.rpt``, and ``make signoff`` has the floorplan
check judge it (item ``route_overflow``), along with the notch and the signal
layers on the routed DEF.

Run R19
-------

R19 ran ``make finish`` and then the whole sign-off with ``--record`` on
commit 580f297, in the working tree. Global routing left no overflow after
repair. Detailed routing started with 1,106 markers and ended with none.
The route stage's extraction read -0.47 ns before its own repair, and the
ECO stage ended at +0.245 ns of setup and +0.124 ns of hold with no routed
net over 650 um. The sign-off ended SIGNOFF OPEN with 28 checks passing and
the routing top layer open (its ``tool:`` row):

::

    PASS  slack        39 of 39 items passed, 544 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  lvs          26 of 26 items passed, 1934 s
    OPEN  routing      5 of 6 items passed, 1036 s
    SIGNOFF OPEN apurimac (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (old outline)
     - R19 (new outline)
   * - die area (um2)
     - 8,355,856
     - 8,605,540
   * - utilization on the L at global placement
     - 48.8%
     - 47.0%
   * - global-route overflow before detailed routing (tracks)
     - 74
     - 0
   * - setup slack, sign-off (ns)
     - +0.246
     - +0.245
   * - hold slack, sign-off (ns)
     - +0.117
     - +0.124
   * - standard-cell area (um2)
     - 1,484,270
     - 1,496,690
   * - workload power, typical (mW)
     - 58.2
     - 58.6
   * - wire length (um)
     - 4,763,950
     - 4,785,410

The own checks ran on R19 with ``ROUTE_CHECK=1``: current density (passed),
scan shift (four patterns, 0 mismatches), the four-state check (0 unknown
samples on the RTL and the routed netlist) and the floorplan check, whose
only miss was the pad list of the old outline. The pad list was then
regenerated from R19's DEF, and the check passes.

Release run R20
---------------

R20 cloned commit 777dd33 into a fresh folder beside the project, with
``build/`` a link to an empty folder and an empty ``HOME``, and ran
``make signoff LAYOUT_RUN=R20``. Synthesis, the layout and both ECO stages
gave the same final DEF as R19, byte for byte. The sign-off ended SIGNOFF
OPEN with 29 checks passing, ``record`` among them (every figure within its
bar of ``runs/signoff.csv`` from R19), and the routing top layer open:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN apurimac (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every own check passed on R20:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - current density (``make em``)
     - passed, worst 0.319 of 1.0 mA/um on Metal1
   * - scan shift (``make scan-shift``)
     - four patterns, 0 mismatches
   * - four-state (``make xcheck``)
     - 0 unknown samples on the RTL and on the routed netlist
   * - long buses (``make bus-report``)
     - passed, 10 of 11 buses within their planned length, the pixel data
       word 1,006.3 um against 815 (``runs/bus_report.rst``)
   * - floorplan (``make check-floorplan``, routed)
     - passed: utilization 47.0%, no overflow before detailed routing, no
       signal wire above Metal5 and none in the notch

``signoff run signoff/apurimac.toml --release`` then ran on the same build.
Under the release bars an open item fails, so it ended SIGNOFF FAIL with the
same 29 checks passing and the routing top layer (the ``tool:`` row) as the
one failure:

::

    FAIL  routing      5 of 6 items passed, 575 s
    SIGNOFF FAIL apurimac (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore commit 777dd33, not signed off, with the two rows of
``signoff/pending`` open: the routing top layer and the pixel data word's
length. ``runs/reports/r20_signoff.txt`` and ``runs/reports/r20_release.txt``
hold the check lines of both runs.

What was not done
-----------------

- The placement regions of the bus plan are not enforced by the flow. E5
  showed that fences at the plan's density choke routing on this outline,
  and no softer region was tried.
- The crowding at the centre of CL remains. The router estimates it at 106%
  of what detailed routing can fill over 0.2% of the die, and detailed
  routing cleared it in R19.
