Long buses of the closing layout
================================

``make bus-report LAYOUT_RUN=R18`` ran inside ``make signoff`` on the routed
layout of run R18 (a fresh clone of commit 000ba3d), with the slow corner's
SPEF view and ``constraints/func.sdc``. The plan is ``doc/bus_plan.csv``
(Apurimac-EJS bus plan, at the second RTL freeze). Lengths are routed lengths
along the DEF wires, driver to each bit's farthest sink through repeaters,
and the planned length bounds that route (bus plan, section Buses); "run" is
the longest wire between two repeaters; slack is the worst setup slack
through the bus at the slow corner. The report is excerpted below as printed.

::

    Long buses of the layout of commit 000ba3d (run R18), /var/cache/apurimac/r18_build/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    487.2    1000     1535.7     634        800      1188    0.658 (1712, 1462) (1787, 1460) ok
    stats word               189    64        1     1   1491.8    1251     1722.8     642        800       376    0.331 (1274, 968)  (1335, 1451) ok
    queue word read          576   192        1     1    542.6    1060      941.3     648        800       443    1.025 (1857, 2276) (1822, 2241) ok
    queue word write-back    192   192        1     1    325.0    1064      958.5     625        800       150    4.012 (1875, 2274) (1864, 2272) ok
    run and label stream      89    89        1     1     68.3    2181     1304.1     402        800        24    0.587 (1094, 1340) (1117, 1348) ok
    window stream             48    48        0     0     56.7    1118      771.9     390        800        20    2.274 (1580, 1906) (1575, 1914) ok
    valve scan stream         12    12        0     0    202.3    1088      324.6     257        800        43    1.172 (1918, 2049) (1971, 2061) ok
    run token stream         213    71        1     1    332.4    2361     2046.4     639        800       299    0.373 (894, 1394)  (985, 1210)  ok
    pixel data word            8     8        0     0    977.0     939     1090.8     577        800       259    4.247 (368, 1759)  (629, 1897)  ok
    line number               11    11        0     0    953.2    3019     1044.1     637        800        41    0.836 (1267, 1519) (1253, 1558) ok
    index value                8     8        0     0   1118.3    1650     1288.5     562        800       527    3.148 (777, 670)   (577, 1016)  ok

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 11%, Metal3 15%, Metal4 20%, Metal5 55%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 13%, Metal3 23%, Metal4 25%, Metal5 38%
    queue word read        Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 8%, Metal3 8%, Metal4 23%, Metal5 61%
    queue word write-back  Metal4,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal3          -              none                   Metal2 7%, Metal3 13%, Metal4 21%, Metal5 59%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 25%, Metal3 59%, Metal4 13%, Metal5 3%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 33%, Metal3 34%, Metal4 28%, Metal5 5%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 22%, Metal3 34%, Metal4 10%, Metal5 33%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 14%, Metal3 22%, Metal4 36%, Metal5 28%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 21%, Metal3 36%, Metal4 31%, Metal5 12%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 9%, Metal3 26%, Metal4 36%, Metal5 29%
    index value            Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 26%, Metal3 43%, Metal4 24%, Metal5 8%

    bus: PASS, 11 buses within the plan, layout of commit 000ba3d (run R18)

What it shows
-------------

Every bus lies within its plan, and every planned register station is where
the plan puts it. The worst slack is 0.331 ns, on the stats word,
and no wire runs more than 648 um between repeaters, against 800 um
in the plan. No signal wire of a bus lies over an SRAM; on the whole layout
268 um of signal wire in 2 nets crosses the SRAMs, all of it on Metal5,
the one signal layer that the SRAMs leave free.

The outline and queue words carry 55 to 61% of their wire on Metal5, because
the router keeps them on Metal4 and Metal5. The router may leave that range
on the way into pins, which is where their Metal2 and Metal3 wire can come
from; this was not traced net by net.

Two buses run longer than their planned bound, within the report's 25%: the
stats word (1,491.8 um against 1,251) and the pixel data word (977.0 against
939). ``u_obj_decide`` and the pixel FIFO spread beyond their planned regions,
and fences that held them there overflowed global routing (runs B3, X1 and
X3, ``runs/closing_outline.rst``). The bounds of the buses that end over a
whole channel (the run and label stream, the run token stream, the line number
and the index value) are loose, so for them the report only catches a route
off its planned path.

The same layout was reported in run R17 (commit be73dfc) with the same
figures. On the layout of R15 and R16, before the labeler's line timing
changed, the stats word ran 1,338.9 um. On the outline of the first freeze
(R13 and R14) the report had four misses, which ``runs/closing_outline.rst``
explains.
