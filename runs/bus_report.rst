Long buses of the closing layout
================================

``make bus-report LAYOUT_RUN=R13`` ran on the routed layout of run R13 (commit
34ada2f), with the slow corner's SPEF view and ``constraints/func.sdc``. The
plan is ``doc/bus_plan.csv`` (``doc/bus_plan.rst``). Lengths are routed
lengths along the DEF wires, driver to farthest sink through repeaters; "run"
is the longest wire between two repeaters; slack is the worst setup slack
through the bus at the slow corner. The report is excerpted below as printed.

::

    Long buses of the layout of commit 34ada2f (run R13), /var/cache/apurimac/b14/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    492.1     649     1179.3     640        800       951    0.328 (1685, 1460) (1761, 1476) ok
    stats word               189    64        1     1   1552.2     900     1524.0     648        800       448    0.223 (1246, 975)  (1447, 1631) too long
    queue word read          576   192        1     1    538.0     651     1107.6     641        800       548    0.882 (1829, 2252) (1820, 2205) strip layer
    queue word write-back    192   192        1     1    318.7     651      939.0     643        800       151    3.833 (1870, 2245) (1855, 2244) ok
    run and label stream      89    89        1     1     71.7    1061     1078.0     458        800       124    0.369 (1143, 1379) (1160, 1389) ok
    window stream             48    48        0     0     38.1     682      184.0     180        800        10    2.218 (1638, 1985) (1634, 1993) ok
    valve scan stream         12    12        0     0    160.5     745      228.7     227        800        47    2.332 (1918, 2044) (1962, 2048) ok
    run token stream         213    71        1     1    348.2    1408     2041.9     636        800       281    0.245 (1009, 1480) (1009, 1224) ok
    pixel data word            8     8        0     0   1038.5     280     1521.8     581        800       275    4.073 (384, 1762)  (637, 1943)  too long
    line number               11    11        0     0    759.2    2527     1446.9     641        800        24    4.151 (1130, 1890) (1200, 1880) ok
    index_value                8  unplanned, 8 bits longer than a quarter of the core, span 471 x 779 um

    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 15%, Metal3 31%, Metal4 19%, Metal5 35%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 14%, Metal3 26%, Metal4 28%, Metal5 33%
    queue word read        Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 13%, Metal3 35%, Metal4 20%, Metal5 33%
    queue word write-back  Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 12%, Metal3 34%, Metal4 15%, Metal5 39%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 21%, Metal3 53%, Metal4 14%, Metal5 12%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 40%, Metal3 38%, Metal4 19%, Metal5 3%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 20%, Metal3 45%, Metal4 9%, Metal5 26%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 13%, Metal3 21%, Metal4 38%, Metal5 29%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 22%, Metal3 32%, Metal4 31%, Metal5 15%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              none                   Metal2 7%, Metal3 17%, Metal4 18%, Metal5 58%

    bus: FAIL, 4 misses, layout of commit 34ada2f (run R13)

::

    bus: MISS stats word: mean routed length 1552.2 um exceeds the planned 900 um by more than 25%
    bus: MISS queue word read: 36881 um on Metal5 along the strips, more on Metal3; 0 um over the SRAMs off Metal5
    bus: MISS pixel data word: mean routed length 1038.5 um exceeds the planned 280 um by more than 25%
    bus: MISS u_core.u_run_labeler.index_value: 8 of 8 bits span more than a quarter of the core (471 x 779 um), not in the plan
    bus: FAIL, 4 misses, layout of commit 34ada2f (run R13)

What it shows
-------------

Every bus has positive slack, the worst 0.223 ns on the stats word, and every
planned register station is where the plan puts it. No wire runs more than
648 um between repeaters, against 800 um in the plan. In the release layout
(R10) four buses ran 925 to 1,580 um between repeaters: those were nets that
cross an SRAM strip from north to south and are routed round its end,
because Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east to
west. The timing ECO now puts repeaters along every routed path over 650 um
(``runs/closing_signoff.rst``).

Four misses remain:

- The stats word runs 1,552 um on average from the stats RAM to its farthest
  sinks, against 900 um in the plan. The plan measures from the centre of the
  source pins to the centre of the sink region, and those centres lie 857 um
  apart here (source and sink columns). The farthest sinks lie across the
  strips T4 and T3, which the word must go round.
- The pixel data word runs 1,039 um on average against 280 um. Its eight
  bits fan out from the port registers at the pads to the 128 FIFO entries
  of the west column, whose centre lies 434 um from the pads.
- The queue read word carries 35% of its wire on Metal3 and 33% on Metal5,
  its strip layer. Every piece of it over an SRAM is on Metal5.
- ``u_run_labeler.index_value``, a bus of the label release that came after
  the plan, spans 471 x 779 um and has no row in the plan.

These misses stand in ``signoff/pending`` as the row ``bus_report``. The
second table gives the layers found on each bus.
