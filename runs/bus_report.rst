Long buses of the routed layout
===============================

``make bus-report`` was run on the routed layout in ``build/pnr`` (DEF, SPEF
and SDC written at 08:25 UTC), with ``-o build/pnr/6_final.def`` so that make
took the layout as it stood and did not rebuild it. The repository was at
commit 274265b, where the RTL was last changed in 97d52a8.

The layout is not from the current RTL. Its input stamps match the RTL of
commit 76c2885 in every file except ``rtl/run_labeler.sv``, which held an
edit that was not committed when the layout was built. Commit 97d52a8 then
changed ``rtl/ejs_core.sv``, ``rtl/run_extract.sv`` and
``rtl/run_labeler.sv`` (the line busy count). None of the bus registers
changed, but the figures below must be taken again on a layout of the current
RTL.

Results
-------

Lengths are routed lengths along the DEF wires, driver to farthest sink,
through repeaters. The mean is the sum of the stage means and is held to the
planned length plus 25%. The slack is the worst setup slack of the paths
through the bus at the slow corner with the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Stations planned and found
     - Mean (um)
     - Plan (um)
     - Longest net (um)
     - Repeaters
     - Worst slack (ns)
     - Verdict
   * - outline word
     - 768
     - 1, 1
     - 403.1
     - 649
     - 1,112.0
     - 297
     - 0.841
     - ok
   * - stats word
     - 189
     - 1, 1
     - 1,627.0
     - 900
     - 1,584.3
     - 184
     - 0.481
     - too long
   * - queue word read
     - 576
     - 1, 1
     - 585.7
     - 651
     - 614.9
     - 303
     - 0.843
     - ok
   * - queue word write-back
     - 192
     - 1, 1
     - 369.1
     - 651
     - 900.2
     - 320
     - 5.034
     - ok
   * - run and label stream
     - 89
     - 1, 1
     - 204.4
     - 1,061
     - 1,111.7
     - 1
     - 1.370
     - ok
   * - window stream
     - 48
     - 0, 0
     - 52.6
     - 682
     - 680.8
     - 20
     - 1.701
     - ok
   * - valve scan stream
     - 12
     - 0, 0
     - 320.6
     - 745
     - 905.3
     - 85
     - 2.228
     - ok
   * - run token stream
     - 213
     - 1, 1
     - 408.1
     - 1,408
     - 2,140.2
     - 215
     - 0.862
     - ok
   * - pixel data word
     - 8
     - 0, 0
     - 1,241.1
     - 280
     - 1,472.3
     - 239
     - 5.426
     - too long
   * - line number
     - 11
     - 0, 0
     - 649.3
     - 2,527
     - 730.2
     - 14
     - 3.152
     - ok

Every bus uses Metal1 to Metal5. The search for long buses outside the plan
found none. The report ends as follows, and make stops with an error:

.. code-block:: text

   bus: MISS stats word: mean routed length 1627.0 um exceeds the planned 900 um by more than 25%
   bus: MISS pixel data word: mean routed length 1241.1 um exceeds the planned 280 um by more than 25%
   bus: FAIL, 2 misses

Stats word
----------

The stats word is 1.8 times its planned length, although its slack is
positive. By stage, the macro pins to the wrapper's output register take a
mean of 499.7 um, the output register to ``close_stats`` 645.5 um, and
``close_stats`` to ``u_obj_decide`` 481.8 um. The placer drew the wrapper's
output registers of ``u_stats_ram`` about 500 um away from the macro towards
CO, where the word also feeds the combine logic of ``u_obj_accum``. The
planned fix is a placement region that keeps those 63 registers beside the
pins in CL, so that the word crosses to CO once. It has not been tried.

Pixel data word
---------------

``data_q`` of ``u_pix_rx`` feeds every one of the 128 entries of the pixel
FIFO, and the placer spread the 2,176 entry registers over about 1.2 mm of the
west column. The routed length therefore follows the FIFO's extent and not
the distance between the centres, and 239 repeaters serve the eight bits. The
slack is 5.4 ns, so this is a planning miss and not a timing risk. Either the
plan gives the word the FIFO's extent or the FIFO is kept in a region by the
pixel pads. Neither has been done.

Failing input
-------------

The report was seen to fail on a bad plan. A copy of ``doc/bus_plan.csv``
had the station stage of the outline word renamed to ``close_outlines`` and
the planned length of the queue word read cut to 400 um. It was passed with
``BUS_PLAN``, and the run ended with exit code 1 and these lines, besides the
two misses above:

.. code-block:: text

   bus: MISS outline word: no net matches net:^u_core\.u_obj_accum\.close_outlines\[
   bus: MISS outline word: 0 register stations found, 1 planned
   bus: MISS queue word read: mean routed length 585.7 um exceeds the planned 400 um by more than 25%
   bus: FAIL, 5 misses

Not checked
-----------

Only setup at the slow corner was read, and hold and the fast corner were not.
The timing uses the SDC written beside the routed DEF, not
``constraints/func.sdc``. A station is counted when every net of its stage
is driven by a register output (``Q``), which does not prove that the register
is the one the RTL names. The SRAM timing comes from the kit's Liberty, so the
slack of the read words is an estimate.
