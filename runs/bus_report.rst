Long buses of the release layout
================================

``make bus-report LAYOUT_RUN=R27`` ran on the routed layout of run R27 (a
fresh clone of commit 5dddd6a, the layout of release 1.2), with the slow
corner's SPEF view and ``constraints/func.sdc``. The
plan is ``doc/bus_plan.csv`` (Apurimac-EJS bus plan, derived for the outline
of commit 580f297). Lengths are routed lengths along the DEF wires, from the
driver to each bit's farthest sink through repeaters, and the planned length
bounds that route (bus plan, section Buses). "run" is the longest wire
between two repeaters, and slack is the worst setup slack through the bus at
the slow corner. The report is excerpted below as printed.

::

    Long buses of the layout of commit 5dddd6a (run R27), /var/cache/apurimac/rel27/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    492.5    1516     1281.0     646        800       987    0.766 (1735, 1481) (1808, 1463) ok
    stats word               189    64        1     1   1419.0    1767     1709.0     649        800       308    0.281 (1274, 979)  (1409, 1448) ok
    queue word read          576   192        1     1    561.8    1093      933.3     648        800       366    1.207 (1886, 2313) (1877, 2283) ok
    queue word write-back    192   192        1     1    358.7    1094      979.7     605        800       388    4.552 (1927, 2318) (1910, 2313) ok
    run and label stream      89    89        1     1     69.2    2231      793.4     645        800        34    0.727 (1123, 1355) (1143, 1364) ok
    window stream             48    48        0     0     73.4    1136      499.0     450        800        53    1.817 (1626, 1902) (1622, 1914) ok
    valve scan stream         12    12        0     0    200.8    1097      300.7     283        800        32    2.042 (1940, 2071) (1987, 2077) ok
    run token stream         213    71        1     1    350.7    2392     2155.1     657        800       248    0.349 (953, 1421)  (1016, 1192) ok
    pixel data word            8     8        0     0    993.0     815     1149.4     580        800       236    4.833 (370, 1792)  (641, 1968)  ok
    line number               11    11        0     0   1051.9    2843     1512.4     648        800        39    1.559 (1258, 1529) (1279, 1580) ok
    index value                8     8        0     0   1251.8    1298     1501.6     584        800       492    2.175 (830, 568)   (596, 923)   ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 7%, Metal3 11%, Metal4 21%, Metal5 61%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 13%, Metal3 24%, Metal4 26%, Metal5 37%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 7%, Metal3 9%, Metal4 24%, Metal5 60%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 25%, Metal4 22%, Metal5 45%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 21%, Metal3 49%, Metal4 20%, Metal5 10%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 31%, Metal3 27%, Metal4 40%, Metal5 1%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 18%, Metal3 60%, Metal4 7%, Metal5 15%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 13%, Metal3 20%, Metal4 37%, Metal5 30%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 20%, Metal3 37%, Metal4 31%, Metal5 13%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 11%, Metal3 21%, Metal4 36%, Metal5 32%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 25%, Metal3 41%, Metal4 24%, Metal5 10%

    bus: PASS, 11 buses within the plan, layout of commit 5dddd6a (run R27)

What it shows
-------------

Ten of the eleven buses lie within their planned length, and every planned
register station is where the plan puts it. The pixel data word runs
993.0 um against 815 um, 21.8% over, which is inside the report's 25%
margin, so the report passes. Its 128 FIFO entries spread through the west
column over 1,087 um of height, and the plan's band for ``u_pix_rx`` is sized
from its named cells alone. This is listed in ``signoff/pending``. The worst
slack is 0.281 ns, on the stats word, and no wire runs more than 657 um
between repeaters, against 800 um in the plan.

The stats word is within its bound (1,419.0 um against 1,767). Its first
stage ends at the close-record logic of ``u_obj_accum`` in CO, and none of
its wire now crosses an SRAM (134 um on Metal5 in R20). The bounds of
the buses that end over a whole channel (the run and label stream, the run
token stream, the line number and the index value) are loose, so for them
the report only catches a route off its planned path. Against release 1.1
(R20) the buses' lengths moved by a few percent with the new clock trees and
the layout that they gave; the index value grew from 1,150.6 to 1,251.8 um
and the run token stream's longest bit fell from 3,053 to 2,155 um.

Release 1.1's layout was reported in run R19 (commit 580f297) with the same
figures, first against the plan of the earlier outline, on which the stats
word ran 1,429.1 um against 1,251 and the pixel data word 1,006.3 against
939. On the earlier outline (R18) they ran 1,491.8 and 977.0 um.
