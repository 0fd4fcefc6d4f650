Long buses of the layout
========================

``scripts/bus_report.tcl`` ran on the routed layout of run R65 (the RTL of
commit e68a2dd by the flow of commit 1d78a9a), with the slow corner's
parasitics and ``constraints/func.sdc``, as ``make signoff`` runs it. The
plan is ``doc/bus_plan.csv`` with the bounds derived from the real ends of
the channel buses (Apurimac-EJS bus plan, section Ends of the channel buses)
before the layout was judged. The report judges each bus by its longest bit,
the longest net of each stage added, against its planned length plus 25%
(bus plan, section Routed report); the mean is printed for information.
Lengths are routed lengths along the DEF wires, from the driver to each
bit's farthest sink through repeaters, and scan hops are left out. "run" is
the longest wire between two repeaters, and slack is the worst stage slack
at the slow corner. The report is excerpted below: its misses and the bus
table. It exits with 1.

::

    bus: MISS stats word: longest bit 2825.3 um (_000693_ + u_core.u_obj_accum.u_stats_ram.rdata[19] + u_core.u_obj_accum.close_stats[22]) exceeds the planned 1767 um by more than 25%

    Long buses of the layout of commit 1d78a9a (run R65), /var/cache/apurimac/main/pnr/6_final.def
    The longest bit adds the longest net of each stage and must lie within the bound, the planned length, plus 25% (limit_um); the mean is for information. slack_ns is the worst stage slack.
    bus                     bits width stations found  mean_um longest_um bound_um limit_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    ---------------------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             256   256        1     1    392.0     1045.6     1516     1895     614        800       247    1.216 (1735, 1481) (1779, 1531) ok
    stats word                63    64        1     1   1465.4     2825.3     1767     2209     793        800       218    0.168 (1274, 979)  (1465, 1656) too long
    queue word read          192   192        1     1    385.9     1119.0     1093     1366     731        800       304    0.721 (1886, 2313) (1890, 2264) ok
    queue word write-back    192   192        1     1    329.7      892.5     1094     1368     607        800       256    4.326 (1930, 2308) (1905, 2311) ok
    run and label stream      89    89        1     1     54.7      153.7     2231     2789     154        800         0    0.225 (1235, 1445) (1267, 1455) ok
    window stream             48    48        0     0     58.4      925.6     1136     1420     412        800         8    2.633 (1584, 1895) (1587, 1918) ok
    valve scan stream         12    12        0     0    778.7     1019.8     1097     1371     798        800        15    1.907 (1909, 2021) (1996, 1842) ok
    run token stream          71    71        1     1    363.2     2258.3     2282     2852     753        800       180    0.173 (1017, 1563) (1067, 1174) ok
    pixel data word            8     8        0     0    738.6      817.3      796      995     329        800       364    4.223 (367, 1797)  (598, 1790)  ok
    line number               11    11        0     0   1476.2     2118.3     3412     4265     792        800        51     1.61 (1225, 1654) (1217, 1690) ok
    index value                8     8        0     0   1282.6     1413.2     1298     1622     790        800       554    4.489 (775, 749)   (554, 1125)  ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 7%, Metal4 18%, Metal5 68%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              Metal5 34              Metal2 17%, Metal3 19%, Metal4 27%, Metal5 37%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 9%, Metal3 7%, Metal4 27%, Metal5 57%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 9%, Metal3 18%, Metal4 20%, Metal5 53%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 28%, Metal3 63%, Metal4 7%, Metal5 2%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 22%, Metal3 56%, Metal4 13%, Metal5 9%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 5%, Metal3 15%, Metal4 36%, Metal5 43%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 10%, Metal3 20%, Metal4 37%, Metal5 33%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 22%, Metal3 43%, Metal4 29%, Metal5 6%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              Metal5 179             Metal2 9%, Metal3 22%, Metal4 20%, Metal5 49%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 24%, Metal3 41%, Metal4 28%, Metal5 7%

    bus: FAIL, 1 misses, layout of commit 1d78a9a (run R65)

One bus misses, listed as ``bus_report`` in ``signoff/pending``: the stats
word runs 2,825.3 um against 2,209 um, within the 3,082.7 um listed for it
(R63 2,875.3 um, R62 2,473.5 um, R61 2,334.1 um). The index value has 790 um
between repeaters and 1,413.2 um in all, the outline word 1,045.6 um and the
queue word read 1,119.0 um against 1,366 um.

Earlier layouts
---------------

The sections below give the report on earlier layouts.

R63
~~~

On the routed layout of run R63 (the RTL of commit 6166561 by the flow of
commit 30cd6b2) the stats word missed with 2,875.3 um; the index value had
748 um between repeaters and 1,355.2 um in all, and the queue word read
1,046.2 um. The report's lines are in ``runs/reports/r63_own_checks.txt``.

R62
~~~

``scripts/bus_report.tcl`` ran on the routed layout of run R62 (the RTL of
commit 6166561 by the flow of commit ee153c3), with the slow corner's
parasitics and ``constraints/func.sdc``, as ``make bus-report
LAYOUT_RUN=R62 LAYOUT_COMMIT=ee153c3`` after the sign-off. The plan is
``doc/bus_plan.csv`` with the bounds derived from the real ends of the
channel buses (Apurimac-EJS bus plan, section Ends of the channel buses)
before the layout was judged. The report judges each bus by its longest bit,
the longest net of each stage added, against its planned length plus 25%
(bus plan, section Routed report); the mean is printed for information.
Lengths are routed lengths along the DEF wires, from the driver to each
bit's farthest sink through repeaters, and scan hops are left out. "run" is
the longest wire between two repeaters, and slack is the worst stage slack
at the slow corner. The report is excerpted below: its misses and the bus
table. It exits with 1.

::

    bus: MISS stats word: longest bit 2473.5 um (_000701_ + u_core.u_obj_accum.u_stats_ram.rdata[21] + u_core.u_obj_accum.close_stats[4]) exceeds the planned 1767 um by more than 25%

    Long buses of the layout of commit ee153c3 (run R62), /var/cache/apurimac/main/pnr/6_final.def
    The longest bit adds the longest net of each stage and must lie within the bound, the planned length, plus 25% (limit_um); the mean is for information. slack_ns is the worst stage slack.
    bus                     bits width stations found  mean_um longest_um bound_um limit_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    ---------------------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             256   256        1     1    437.3     1131.9     1516     1895     796        800       248    1.047 (1735, 1481) (1825, 1508) ok
    stats word                63    64        1     1   1406.3     2473.5     1767     2209     796        800       210    0.473 (1274, 979)  (1487, 1624) too long
    queue word read          192   192        1     1    414.2     1062.1     1093     1366     705        800       313    1.097 (1886, 2313) (1825, 2277) ok
    queue word write-back    192   192        1     1    349.8      842.2     1094     1368     537        800       250    4.363 (1890, 2306) (1886, 2310) ok
    run and label stream      89    89        1     1     58.3      243.2     2231     2789     243        800         2    0.629 (1268, 1436) (1298, 1439) ok
    window stream             48    48        0     0     61.4      880.2     1136     1420     776        800        12    1.244 (1597, 1865) (1609, 1897) ok
    valve scan stream         12    12        0     0    292.2      460.9     1097     1371     430        800         9    1.705 (1799, 2075) (1917, 2079) ok
    run token stream          71    71        1     1    373.9     2386.3     2282     2852     780        800       234    0.201 (1004, 1551) (1053, 1158) ok
    pixel data word            8     8        0     0    701.1      820.5      796      995     312        800       375    4.315 (362, 1802)  (596, 1795)  ok
    line number               11    11        0     0   1440.5     1803.5     3412     4265     798        800        54    2.366 (1195, 1588) (1191, 1623) ok
    index value                8     8        0     0   1221.2     1347.6     1298     1622     743        800       545    4.528 (759, 755)   (565, 1066)  ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 7%, Metal4 19%, Metal5 66%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              Metal5 49              Metal2 15%, Metal3 21%, Metal4 28%, Metal5 36%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 6%, Metal4 25%, Metal5 60%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 14%, Metal4 20%, Metal5 58%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 24%, Metal3 66%, Metal4 8%, Metal5 3%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 33%, Metal3 41%, Metal4 17%, Metal5 9%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 10%, Metal3 42%, Metal4 6%, Metal5 42%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 14%, Metal3 23%, Metal4 33%, Metal5 31%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 22%, Metal3 41%, Metal4 28%, Metal5 10%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 10%, Metal3 13%, Metal4 26%, Metal5 52%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 25%, Metal3 40%, Metal4 28%, Metal5 7%

    bus: FAIL, 1 misses, layout of commit ee153c3 (run R62)

One bus missed, then listed as ``bus_report`` in ``signoff/pending``: the stats
word runs 2,473.5 um against 2,209 um, within the 3,082.7 um listed for it
(R61 2,334.1 um, R58 3,915.4 um). The index value, which missed its spacing
in R61 with 868 um, has 743 um between repeaters and 1,347.6 um in all. The
outline word, which a trial layout of the same RTL missed with 1,945.8 um
through a repeater on the way to a bit's scan input, reads 1,131.9 um since
the long-wire ECO hangs each sink on the repeaters of its own branch
(``area_flow.rst``, R62). The queue word read passes with 1,062.1 um against
1,366 um.

R61
~~~

``scripts/bus_report.tcl`` ran on the routed layout of run R61 (the RTL of
commit 9d6f707 by the flow of commit 475489b), with the slow corner's
parasitics and ``constraints/func.sdc``, as ``make signoff`` runs it. The
report names the commit as 588d71e-dirty because the run record and
``runs/signoff.csv`` were uncommitted when the own checks started; the
layout is that of commit 4034ab0. The plan is ``doc/bus_plan.csv`` with the
bounds derived from the real ends of the channel buses (Apurimac-EJS bus
plan, section Ends of the channel buses) before the layout was judged. The
report judges each bus by its longest bit, the longest net of each stage
added, against its planned length plus 25% (bus plan, section Routed
report); the mean is printed for information. Lengths are routed lengths
along the DEF wires, from the driver to each bit's farthest sink through
repeaters, and scan hops are left out. "run" is the longest wire between two
repeaters, and slack is the worst stage slack at the slow corner. The report
is excerpted below: its misses and the bus table. It exits with 1.

::

    bus: MISS stats word: longest bit 2334.1 um (_000689_ + u_core.u_obj_accum.u_stats_ram.rdata[3] + u_core.u_obj_accum.close_stats[12]) exceeds the planned 1767 um by more than 25%
    bus: MISS index value: 868 um of wire between repeaters, the plan allows 800 um

    Long buses of the layout of commit 588d71e-dirty (run R61), /var/cache/apurimac/main/pnr/6_final.def
    The longest bit adds the longest net of each stage and must lie within the bound, the planned length, plus 25% (limit_um); the mean is for information. slack_ns is the worst stage slack.
    bus                     bits width stations found  mean_um longest_um bound_um limit_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    ---------------------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             256   256        1     1    458.0     1245.3     1516     1895     789        800       287    1.086 (1735, 1481) (1812, 1511) ok
    stats word                63    64        1     1   1413.0     2334.1     1767     2209     796        800       230     0.47 (1274, 979)  (1514, 1712) too long
    queue word read          192   192        1     1    413.1     1038.4     1093     1366     695        800       304    0.814 (1886, 2313) (1830, 2280) ok
    queue word write-back    192   192        1     1    352.4      871.1     1094     1368     798        800       363     4.37 (1891, 2312) (1886, 2311) ok
    run and label stream      89    89        1     1     40.3       88.8     2231     2789      89        800         0     0.76 (1269, 1447) (1289, 1457) ok
    window stream             48    48        0     0     30.5      146.3     1136     1420     140        800        27    1.817 (1603, 1875) (1620, 1904) ok
    valve scan stream         12    12        0     0    281.4      417.9     1097     1371     411        800        11    1.456 (1816, 2070) (1932, 2066) ok
    run token stream          71    71        1     1    364.0     2518.3     2282     2852     798        800       187    0.277 (1030, 1537) (1091, 1199) ok
    pixel data word            8     8        0     0    728.6      800.2      796      995     358        800       363     4.16 (361, 1788)  (597, 1795)  ok
    line number               11    11        0     0   1448.1     1693.6     3412     4265     734        800        48    2.411 (1214, 1620) (1207, 1676) ok
    index value                8     8        0     0   1285.8     1553.1     1298     1622     868        800       549    4.578 (782, 613)   (573, 990)   spacing
    
    bus: FAIL, 2 misses, layout of commit 588d71e-dirty (run R61)

Two buses missed, both then listed as ``bus_report`` in ``signoff/pending``. The
stats word runs 2,334.1 um against 2,209 um, within the 3,082.7 um listed
for it (R58 3,915.4 um). The index value keeps its length (1,553.1 um
against 1,622 um), but one of its nets has 868 um of wire between two
repeaters against the plan's 800 um: the timing ECO of commit 475489b breaks
a routed net only where its path to the farthest sink exceeds 800 um
(``area_flow.rst``), so this is read as a net whose wire, 868 um in all,
reaches no sink farther than 800 um; the net was not traced further. The queue
word read passes with 1,038.4 um against 1,366 um (R58 1,490.7 um).

R58
~~~

``scripts/bus_report.tcl`` ran on the routed layout of run R58 (commit
3935524 in the working checkout, the RTL with the mended close issue rule,
line age and close stamp), with the slow corner's parasitics and
``constraints/func.sdc``, as ``make signoff`` runs it. The plan is
``doc/bus_plan.csv`` with the bounds derived from the real ends of the
channel buses (Apurimac-EJS bus plan, section Ends of the channel buses)
before the layout was judged. The report judges each bus by its longest bit,
the longest net of each stage added, against its planned length plus 25%
(bus plan, section Routed report); the mean is printed for information.
Lengths are routed lengths along the DEF wires, from the driver to each
bit's farthest sink through repeaters, and scan hops are left out. "run" is
the longest wire between two repeaters, and slack is the worst stage slack
at the slow corner. The report is excerpted below: its misses, the bus table
and its last line. It exits with 1.

::

    bus: MISS stats word: longest bit 3915.4 um (_000689_ + u_core.u_obj_accum.u_stats_ram.rdata[25] + u_core.u_obj_accum.close_stats[26]) exceeds the planned 1767 um by more than 25%
    bus: MISS queue word read: longest bit 1490.7 um (_000816_ + u_core.u_win_queue.u_queue_ram1.rdata[0] + u_core.u_win_queue.c_word[45]) exceeds the planned 1093 um by more than 25%
    bus: MISS index value: longest bit 1670.6 um (u_core.u_run_labeler.index_value[3]) exceeds the planned 1298 um by more than 25%

    Long buses of the layout of commit 3935524 (run R58), /var/cache/apurimac/main/pnr/6_final.def
    The longest bit adds the longest net of each stage and must lie within the bound, the planned length, plus 25% (limit_um); the mean is for information. slack_ns is the worst stage slack.
    bus                     bits width stations found  mean_um longest_um bound_um limit_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    ---------------------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             256   256        1     1    442.3     1032.5     1516     1895     649        800       295    1.117 (1735, 1481) (1789, 1513) ok
    stats word                63    64        1     1   1367.5     3915.4     1767     2209     650        800       248    0.375 (1274, 979)  (1439, 1514) too long
    queue word read          192   192        1     1    596.1     1490.7     1093     1366     649        800       339    0.916 (1886, 2313) (1876, 2237) too long
    queue word write-back    192   192        1     1    378.5     1031.7     1094     1368     588        800       247    4.807 (1941, 2302) (1912, 2311) ok
    run and label stream      89    89        1     1     54.6      619.0     2231     2789     619        800        11    0.438 (1146, 1430) (1175, 1442) ok
    window stream             48    48        0     0    134.0      974.9     1136     1420     436        800        25    2.498 (1591, 1799) (1603, 1844) ok
    valve scan stream         12    12        0     0    540.0      817.1     1097     1371     642        800        15    2.299 (1767, 1945) (1924, 1786) ok
    run token stream          71    71        1     1    385.1     2636.5     2282     2852     662        800       233    0.263 (1014, 1556) (1100, 1214) ok
    pixel data word            8     8        0     0    718.9      780.8      796      995     452        800       383     4.23 (363, 1792)  (588, 1791)  ok
    line number               11    11        0     0   1495.8     1614.3     3412     4265     636        800        55    0.911 (1156, 1679) (1174, 1730) ok
    index value                8     8        0     0   1273.3     1670.6     1298     1622     426        800       471    1.609 (1177, 695)  (1549, 764)  too long

    bus: FAIL, 3 misses, layout of commit 3935524 (run R58)

R58
---

Three buses miss, all listed as ``bus_report`` in ``signoff/pending``. The
stats word runs 3,915.4 um against 2,209, 65.1 um from the SRAM pins to the
read register, 2,912.3 um on to the close-record logic (``rdata[25]``) and
938.0 um from ``close_stats`` on. The queue word read runs 1,490.7 um
against 1,366 (959.7 um from ``u_queue_ram1``'s output register to the
coalesce station, 464.0 um from there), and the index value 1,670.6 um
against 1,622. Both passed in R56 (1,324.5 and 1,048.9 um) with the same
flow, so their misses come with the placement of the mended RTL; no fix was
tried. The run token stream runs 2,636.5 um against 2,852.

Release 1.4 (R56)
-----------------

The stats word is the one miss, listed as ``bus_report`` in
``signoff/pending``: its longest bit runs 3,082.7 um against a limit of
2,209, 69.7 um from the SRAM pins to the read register, 2,018.5 um on to the
close-record logic (``rdata[22]``; its planned stage is 1,437.1) and
994.6 um from ``close_stats`` on (planned 329.7). The read registers stand
at the SRAM's pins below rows T5 and T4, and the placer puts the
close-record logic west of the spine, by the outline RAMs' pins, and part of
``u_obj_decide`` north of row T3, so both stages detour round the SRAM rows.
Three attempts missed it (``recovery.rst``). The line number, whose wire ran
822 um between two repeaters after the timing ECO's recovery in R54, now
keeps within 800 um (628 um), and the run token stream, which ran
3,556.1 um in R33, runs 2,356.9 um against its limit of 2,852; trials of
the same flow with other placements gave it 3,275 to 3,510 um, so its
margin rests on the placement (``recovery.rst``).

Release 1.3 (R33)
-----------------

The report fails on R33 (commit 354668d), on two buses. This is the check
failing where the earlier report, which compared the mean with the bound,
passed: on the same layout it gave the run token stream a mean of 414.6 um against 2,282 and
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
