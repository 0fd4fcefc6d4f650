Long buses of the closing layout
================================

``make bus-report LAYOUT_RUN=R16`` ran inside ``make signoff`` on the routed
layout of run R16 (a fresh clone of commit cfb9ddf), with the slow corner's
SPEF view and ``constraints/func.sdc``. The plan is ``doc/bus_plan.csv``
(Apurimac-EJS bus plan, at the second RTL freeze). Lengths are routed lengths
along the DEF wires, driver to each bit's farthest sink through repeaters,
and the planned length bounds that route (bus plan, section Buses); "run" is
the longest wire between two repeaters; slack is the worst setup slack
through the bus at the slow corner. The report is excerpted below as printed.

::

    Long buses of the layout of commit cfb9ddf (run R16), /var/cache/apurimac/r16_build/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    466.9    1000     1136.2     649        800       720    0.332 (1712, 1462) (1765, 1470) ok
    stats word               189    64        1     1   1338.9    1251     1587.3     648        800       321    0.261 (1274, 968)  (1437, 1550) ok
    queue word read          576   192        1     1    554.4    1060      907.2     645        800       503    0.994 (1857, 2276) (1824, 2235) ok
    queue word write-back    192   192        1     1    331.8    1064      903.0     611        800       157    3.782 (1879, 2274) (1871, 2272) ok
    run and label stream      89    89        1     1     74.6    2181      891.5     593        800        57    0.316 (1109, 1369) (1123, 1375) ok
    window stream             48    48        0     0    127.3    1118     1427.0     576        800        31    2.302 (1675, 1868) (1668, 1881) ok
    valve scan stream         12    12        0     0    204.3    1088      358.6     302        800        57    2.249 (1909, 2029) (1955, 2058) ok
    run token stream         213    71        1     1    352.7    2361     2005.0     649        800       355    0.253 (986, 1476)  (1005, 1210) ok
    pixel data word            8     8        0     0    970.0     939     1088.9     600        800       286    4.156 (363, 1771)  (619, 1932)  ok
    line number               11    11        0     0   1080.1    3019     1234.4     636        800        28    3.233 (1497, 1932) (1345, 1859) ok
    index value                8     8        0     0   1019.9    1650     1438.4     538        800       540    3.637 (789, 787)   (576, 1004)  ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 12%, Metal4 23%, Metal5 57%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 14%, Metal3 22%, Metal4 28%, Metal5 36%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 9%, Metal4 24%, Metal5 59%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 6%, Metal3 17%, Metal4 22%, Metal5 54%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 25%, Metal3 41%, Metal4 17%, Metal5 17%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 50%, Metal3 19%, Metal4 24%, Metal5 7%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 18%, Metal3 42%, Metal4 16%, Metal5 24%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 17%, Metal3 24%, Metal4 36%, Metal5 23%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 20%, Metal3 35%, Metal4 32%, Metal5 13%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 9%, Metal3 17%, Metal4 18%, Metal5 56%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 27%, Metal3 42%, Metal4 25%, Metal5 6%

    bus: PASS, 11 buses within the plan, layout of commit cfb9ddf (run R16)

What it shows
-------------

Every bus lies within its plan, and every planned register station is where
the plan puts it. The worst slack is 0.253 ns, on the run token stream's
station, and no wire runs more than 649 um between repeaters, against 800 um
in the plan. No signal wire of a bus lies over an SRAM; on the whole layout
1,063 um of signal wire in 8 nets crosses the SRAMs, all of it on Metal5,
the one signal layer that the SRAMs leave free.

The outline and queue words carry 54 to 59% of their wire on Metal5, because
the router keeps them on Metal4 and Metal5. Metal2 and Metal3 appear on them
only at the pins and the registers.

Two buses run longer than their planned bound, within the report's 25%: the
stats word (1,338.9 um against 1,251) and the pixel data word (970.0 against
939). ``u_obj_decide`` and the pixel FIFO spread beyond their planned regions,
and fences that held them there overflowed global routing (runs B3, X1 and
X3, ``runs/closing_outline.rst``). The bounds of the buses that end over a
whole channel (the run and label stream, the run token stream, the line number
and the index value) are loose, so for them the report only catches a route
off its planned path.

The same layout was reported in run R15 (commit e46a6c2) with the same
figures. On the outline of the first freeze (R13 and R14) the report had four
misses, which ``runs/closing_outline.rst`` explains.
