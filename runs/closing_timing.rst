Setup at the slow corner after the faster close path (R5 to R7)
=============================================================

Commit 3fd8a2d let closes that send no window through at a cycle each. Its
layout (R5, flow 12a0034) passed every timing check in the flow's own
extraction, at +0.17 ns setup, but the sign-off run read two endpoints short:

::

    fail setup/func/slow_1p08V_125C: -0.050651 ns (at least 0),
      u_core.u_run_labeler.p_root[0][0]$_DFFE_PN0P_/Q to u_core.u_run_labeler.live_cur[159]$_DFFE_PN0P_/D;
      2 of 20408 endpoints miss, by 0.1008 ns in all

The 361 added cells also took the L to 49.1% after global placement, past
the floorplan check's 47% +-2.

A first fix repaired setup 0.25 ns short of the period (R6, flow c10f289).
The flow then read +0.22 ns, and sign-off read worse, -0.086 ns on nine
labeler endpoints. The path showed the cause: a ``nor2b_1`` drove 106 fF at
1.35 ns of slew and took 1.13 ns, and a ``buf_1`` drove 156 fF at 0.80 ns.
The repair's own wire estimate had left both in place, and sign-off's
extraction loads them more.

R7 (flow 5a8b440) holds every net's slew under 1 ns while repairing and
makes the core 2,166 um high, which brings the L back to 47.0%.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow's setup slack (ns)
     - Sign-off setup slack (ns)
     - Sign-off hold slack (ns)
     - Utilization on the L
   * - R5
     - +0.17
     - -0.051
     - +0.122
     - 49.1%
   * - R6
     - +0.22
     - -0.086
     - +0.129
     - 49.1%
   * - R7
     - +0.28
     - +0.520
     - +0.129
     - 47.0%

The R7 figures of sign-off came first from a timing-only run on the same layout;
the whole R7 run read the same setup and hold slack.
