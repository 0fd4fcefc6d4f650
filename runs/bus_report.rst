Long buses of the release layout
================================

``scripts/bus_report.tcl`` ran on the routed layout of run R33 (commit
354668d in the working checkout; release 1.3's commit d37c0d1 carries the
same layout, run R34), with the slow corner's SPEF view and
``constraints/func.sdc``, as ``make bus-report LAYOUT_RUN=R33
LAYOUT_COMMIT=354668d`` runs it. The plan is ``doc/bus_plan.csv`` with the
bounds derived from the real ends of the channel buses (Apurimac-EJS bus
plan, section Ends of the channel buses) before the layout was judged. The
report now judges each bus by its longest bit, the longest net of each stage
added, against its planned length plus 25% (bus plan, section Routed report);
the mean is printed for information. Lengths are routed lengths along the DEF
wires, from the driver to each bit's farthest sink through repeaters. "run"
is the longest wire between two repeaters, and slack is the worst stage slack
at the slow corner. The report is excerpted below as printed: its two misses,
the bus table and its last line, with the DEF path given from the checkout.
It exits with 1.

::

    bus: MISS stats word: longest bit 2992.4 um (_000750_ + u_core.u_obj_accum.u_stats_ram.rdata[6] + u_core.u_obj_accum.close_stats[9]) exceeds the planned 1767 um by more than 25%
    bus: MISS run token stream: longest bit 3556.1 um (u_core.u_run_extract.tok_count2[0] + u_core.u_run_labeler.token_end[0][2]) exceeds the planned 2282 um by more than 25%
    
    Long buses of the layout of commit 354668d (run R33), build/pnr/6_final.def
    The longest bit adds the longest net of each stage and must lie within the bound, the planned length, plus 25% (limit_um); the mean is for information. slack_ns is the worst stage slack.
    bus                     bits width stations found  mean_um longest_um bound_um limit_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    ---------------------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             256   256        1     1    493.1     1661.1     1516     1895     648        800       547    1.168 (1735, 1481) (1792, 1495) ok
    stats word                63    64        1     1   1411.3     2992.4     1767     2209     645        800       324    0.798 (1274, 979)  (1427, 1544) too long
    queue word read          192   192        1     1    572.0     1342.4     1093     1366     643        800       372    1.145 (1886, 2313) (1843, 2286) ok
    queue word write-back    192   192        1     1    345.1      890.6     1094     1368     623        800       356    4.432 (1893, 2312) (1887, 2311) ok
    run and label stream      89    89        1     1     88.6     1287.7     2231     2789     509        800        24    0.615 (1231, 1450) (1261, 1453) ok
    window stream             48    48        0     0     49.5      731.8     1136     1420     367        800        34    1.961 (1676, 2014) (1671, 2017) ok
    valve scan stream         12    12        0     0    303.2      468.1     1097     1371     422        800        19    2.302 (1841, 2071) (1930, 2077) ok
    run token stream          71    71        1     1    414.6     3556.1     2282     2852     643        800       281     0.65 (1111, 1614) (1134, 1325) too long
    pixel data word            8     8        0     0    726.0      774.8      796      995     326        800       387    4.242 (365, 1790)  (590, 1790)  ok
    line number               11    11        0     0   1028.1     1295.9     3412     4265     601        800        40    1.015 (1401, 1726) (1407, 1769) ok
    index value                8     8        0     0    937.2     1058.6     1298     1622     413        800       483    2.538 (747, 808)   (550, 933)   ok
    
    bus: FAIL, 2 misses, layout of commit 354668d (run R33)

What it shows
-------------

The report fails on R33, on two buses. This is the check failing where the
earlier report, which compared the mean with the bound, passed: on the same
layout it gave the run token stream a mean of 414.6 um against 2,282 and
the stats word 1,411.3 against 1,767, both ok.

- The run token stream's longest bit runs 3,556.1 um against a limit of
  2,852 (bound 2,282): 191.3 um from the run extractor to the token queue
  (``tok_count2[0]``) and 3,364.8 um from the token queue on
  (``token_end[0][2]``). The run extractor and with it the token queue stand
  at the west end of CO in R33, not below the front end where the plan puts
  the extractor (bus plan, section Planned regions), so the token queue's
  outputs cross to the labeler's state in CL.
- The stats word's longest bit runs 2,992.4 um against a limit of 2,209
  (bound 1,767): 68.8 um from the SRAM pins to the read register, 1,785.4 um
  on to the close-record logic (its planned stage is 1,437.1) and 1,138.3 um
  from ``close_stats`` on (its planned stage is 329.7), so ``close_stats``
  does not stand in the close-record band that the plan gives it.

The other nine buses keep within their limits. The run and label stream's
longest bit is 1,287.7 um against a bound of 2,231, while its mean is
88.6 um: its ``op_*`` registers stand at the west end of CO in R33, beside
the operation ring, and a few bits return to the labeler in CL. The line
number's bound is now 3,412 um, since its bits also reach the labeler's
line-tick registers in CL; its longest bit is 1,295.9 um. The worst stage
slack is 0.615 ns, on the run and label stream, and no wire runs more than
648 um between repeaters, against 800 um in the plan.

The run extractor's 227 named cells (14,192 um2) stand in x 859.7 to 1,385.3
and y 1,561.1 to 1,935.4 in R33, their centroid at (1,046.1, 1,683.5), and
none of them in its planned region (x 332.16 to 867.84, y 1,465.95 to
1,510.05); at global placement in R33 the cells and their unnamed logic
(697 cells, 18,280 um2) had their centroid at (1,033.4, 1,675.2).

Release 1.2's layout (R27) was reported against the plan of release 1.1:
the pixel data word ran 993.0 um against 815 and the stats word 1,419.0
against 1,767.

Release 1.1's layout was reported in run R19 (commit 580f297) with the same
figures, first against the plan of the earlier outline, on which the stats
word ran 1,429.1 um against 1,251 and the pixel data word 1,006.3 against
939. On the earlier outline (R18) they ran 1,491.8 and 977.0 um.
