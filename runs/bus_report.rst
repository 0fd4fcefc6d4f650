Long buses of the release layout
================================

``make bus-report LAYOUT_RUN=R33 LAYOUT_COMMIT=354668d`` ran on the routed
layout of run R33 (commit 354668d in the working checkout; the layout of
release 1.3), with the slow corner's SPEF view and ``constraints/func.sdc``.
The plan is ``doc/bus_plan.csv`` (Apurimac-EJS bus plan, derived for the
outline of commit 580f297, with the pixel front end's region derived again
at commit 354668d). Lengths are routed lengths along the DEF wires, from the
driver to each bit's farthest sink through repeaters, and the planned length
bounds that route (bus plan, section Buses). "run" is the longest wire
between two repeaters, and slack is the worst setup slack through the bus at
the slow corner. The report is excerpted below as printed.

::

    Long buses of the layout of commit 354668d (run R33), /var/cache/apurimac/s1/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    493.1    1516     1377.7     648        800       547    1.168 (1735, 1481) (1792, 1495) ok
    stats word               189    64        1     1   1411.3    1767     1785.4     645        800       324    0.798 (1274, 979)  (1427, 1544) ok
    queue word read          576   192        1     1    572.0    1093      797.4     643        800       372    1.145 (1886, 2313) (1843, 2286) ok
    queue word write-back    192   192        1     1    345.1    1094      890.6     623        800       356    4.432 (1893, 2312) (1887, 2311) ok
    run and label stream      89    89        1     1     88.6    2231     1287.7     509        800        24    0.615 (1231, 1450) (1261, 1453) ok
    window stream             48    48        0     0     49.5    1136      731.8     367        800        34    1.961 (1676, 2014) (1671, 2017) ok
    valve scan stream         12    12        0     0    303.2    1097      468.1     422        800        19    2.302 (1841, 2071) (1930, 2077) ok
    run token stream         213    71        1     1    414.6    2282     3364.8     643        800       281     0.65 (1111, 1614) (1134, 1325) ok
    pixel data word            8     8        0     0    726.0     796      774.8     326        800       387    4.242 (365, 1790)  (590, 1790)  ok
    line number               11    11        0     0   1028.1    2953     1295.9     601        800        40    1.015 (1401, 1726) (1407, 1769) ok
    index value                8     8        0     0    937.2    1298     1058.6     413        800       483    2.538 (747, 808)   (550, 933)   ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 12%, Metal4 19%, Metal5 61%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 15%, Metal3 25%, Metal4 28%, Metal5 32%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 7%, Metal3 7%, Metal4 24%, Metal5 62%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 9%, Metal3 19%, Metal4 20%, Metal5 52%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 21%, Metal3 47%, Metal4 18%, Metal5 14%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 33%, Metal3 29%, Metal4 24%, Metal5 13%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 13%, Metal3 36%, Metal4 6%, Metal5 45%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 12%, Metal3 18%, Metal4 43%, Metal5 27%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 22%, Metal3 43%, Metal4 27%, Metal5 8%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 10%, Metal3 23%, Metal4 27%, Metal5 41%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 30%, Metal3 46%, Metal4 23%, Metal5 2%

    bus: PASS, 11 buses within the plan, layout of commit 354668d (run R33)

What it shows
-------------

All eleven buses lie within their planned length, and every planned
register station is where the plan puts it. The pixel data word runs
726.0 um on average against 796 um, its longest bit 774.8 um: the flow holds
the pixel front end in its planned region during global placement and
builds each bit's buffer tree from the driver down (``runs/bus_front_end.rst``).
In release 1.2 (R27) it ran 993.0 um against the earlier bound of 815. The
worst slack is 0.615 ns, on the run and label stream, and no wire runs more
than 648 um between repeaters, against 800 um in the plan.

The stats word is within its bound (1,411.3 um against 1,767). Its first
stage ends at the close-record logic of ``u_obj_accum`` in CO, and none of
its wire crosses an SRAM. The bounds of the buses that end over a whole
channel (the run and label stream, the run token stream, the line number and
the index value) are loose, so for them the report only catches a route off
its planned path. The report compares a bus's mean with its bound: the run
token stream's longest bit runs 3,364.8 um against its bound of 2,282 (R27:
2,155.1 against 2,392), and the run and label stream's 1,287.7 um (R27:
793.4). The run extractor stands east of its planned region in R33 (bus plan,
section Planned regions).

Release 1.2's layout (R27) was reported against the plan of release 1.1:
the pixel data word ran 993.0 um against 815 and the stats word 1,419.0
against 1,767.

Release 1.1's layout was reported in run R19 (commit 580f297) with the same
figures, first against the plan of the earlier outline, on which the stats
word ran 1,429.1 um against 1,251 and the pixel data word 1,006.3 against
939. On the earlier outline (R18) they ran 1,491.8 and 977.0 um.
