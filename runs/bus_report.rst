Long buses of the release layout
================================

``make bus-report LAYOUT_RUN=R20`` ran inside ``make signoff`` on the routed
layout of run R20, the release run of release 1.1 (a fresh clone of commit
777dd33), with the slow corner's SPEF view and ``constraints/func.sdc``. The
plan is ``doc/bus_plan.csv`` (Apurimac-EJS bus plan, derived for the outline
of commit 580f297). Lengths are routed lengths along the DEF wires, from the
driver to each bit's farthest sink through repeaters, and the planned length
bounds that route (bus plan, section Buses). "run" is the longest wire
between two repeaters, and slack is the worst setup slack through the bus at
the slow corner. The report is excerpted below as printed.

::

    Long buses of the layout of commit 777dd33 (run R20), /var/cache/apurimac/rel_build/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    505.4    1516     1358.6     639        800      1087    0.278 (1735, 1481) (1808, 1463) ok
    stats word               189    64        1     1   1429.1    1767     1708.0     648        800       374    0.263 (1274, 979)  (1409, 1448) ok
    queue word read          576   192        1     1    561.6    1093      929.7     646        800       469    1.171 (1886, 2313) (1877, 2283) ok
    queue word write-back    192   192        1     1    352.9    1094      983.1     648        800       158    3.815 (1927, 2318) (1910, 2313) ok
    run and label stream      89    89        1     1     71.0    2231      818.1     602        800        43    0.246 (1123, 1355) (1143, 1364) ok
    window stream             48    48        0     0     66.9    1136      503.3     451        800        14    1.754 (1626, 1902) (1622, 1914) ok
    valve scan stream         12    12        0     0    202.3    1097      301.9     285        800        52    2.032 (1940, 2071) (1987, 2077) ok
    run token stream         213    71        1     1    367.2    2392     3053.2     648        800       335    0.282 (953, 1421)  (999, 1161)  ok
    pixel data word            8     8        0     0   1006.3     815     1338.6     619        800       247    4.235 (370, 1792)  (641, 1968)  ok
    line number               11    11        0     0   1050.9    2843     1495.9     646        800        43    1.225 (1257, 1529) (1279, 1580) ok
    index value                8     8        0     0   1150.6    1298     1274.5     593        800       521    3.686 (830, 568)   (596, 923)   ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 13%, Metal4 20%, Metal5 58%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              Metal5 134             Metal2 13%, Metal3 24%, Metal4 27%, Metal5 37%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 7%, Metal3 8%, Metal4 24%, Metal5 60%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 7%, Metal3 15%, Metal4 23%, Metal5 56%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 22%, Metal3 51%, Metal4 20%, Metal5 7%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 31%, Metal3 24%, Metal4 43%, Metal5 3%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 22%, Metal3 58%, Metal4 5%, Metal5 15%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 10%, Metal3 19%, Metal4 39%, Metal5 32%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 20%, Metal3 37%, Metal4 30%, Metal5 12%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 8%, Metal3 18%, Metal4 38%, Metal5 35%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 26%, Metal3 41%, Metal4 24%, Metal5 10%

    bus: PASS, 11 buses within the plan, layout of commit 777dd33 (run R20)

What it shows
-------------

Ten of the eleven buses lie within their planned length, and every planned
register station is where the plan puts it. The pixel data word runs
1,006.3 um against 815 um, 23.5% over, which is inside the report's 25%
margin, so the report passes. Its 128 FIFO entries spread over about
480 x 490 um north of the port registers, and the plan's band for
``u_pix_rx`` is sized from its named cells alone. This is listed in
``signoff/pending``. The worst slack is 0.246 ns, on the run and label
stream, and no wire runs more than 648 um between repeaters, against 800 um
in the plan.

The stats word is within its new bound (1,429.1 um against 1,767). Its first
stage ends at the close-record logic of ``u_obj_accum`` in CO, which the
earlier plan put at ``u_obj_decide``, and 134 um of its wire crosses an SRAM
on Metal5. The outline and queue words carry 56 to 60% of their wire on
Metal5, because the router keeps them on Metal4 and Metal5. The bounds of the
buses that end over a whole channel (the run and label stream, the run token
stream, the line number and the index value) are loose, so for them the
report only catches a route off its planned path.

The same layout was reported in run R19 (commit 580f297) with the same
figures, first against the plan of the earlier outline, on which the stats
word ran 1,429.1 um against 1,251 and the pixel data word 1,006.3 against
939. On the earlier outline (R18) they ran 1,491.8 and 977.0 um.
