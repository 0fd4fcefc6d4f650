Long buses of the release layout
================================

``make bus-report LAYOUT_RUN=R10`` ran as part of ``make signoff`` in the release
run R10, on the routed layout of commit 4813e60 (release 1.0), with the slow
corner's SPEF view and ``constraints/func.sdc``. The plan is ``doc/bus_plan.csv``
(``doc/bus_plan.rst``). Lengths are routed lengths along the DEF wires, driver
to farthest sink through repeaters; "run" is the longest wire between two
repeaters; slack is the worst setup slack through the bus at the slow corner.
The report is excerpted below as printed.

::

    Long buses of the layout of commit 4813e60 (run R10), /var/cache/apurimac/release_build/pnr/6_final.def
    bus                     nets width stations found  mean_um plan_um longest_um  run_um spacing_um repeaters slack_ns source       sink         verdict
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word             768   256        1     1    459.7     649      969.4     944        800      1144    0.296 (1685, 1460) (1779, 1472) spacing
    stats word               189    64        1     1   1438.0     900     1780.6    1580        800       263    0.731 (1246, 975)  (1377, 1534) spacing
    queue word read          576   192        1     1    493.9     651      635.2     635        800       500    0.983 (1829, 2252) (1849, 2208) strip layer
    queue word write-back    192   192        1     1    307.2     651      822.9     641        800       143     3.89 (1860, 2242) (1847, 2245) ok
    run and label stream      89    89        1     1     43.8    1061      195.6     187        800        19    0.321 (1118, 1401) (1127, 1402) ok
    window stream             48    48        0     0     83.2     682     1637.1     925        800        16    2.547 (1637, 1908) (1630, 1911) spacing
    valve scan stream         12    12        0     0    252.8     745      439.3     417        800        47    2.154 (1835, 2022) (1903, 2029) ok
    run token stream         213    71        1     1    392.0    1408     2435.9    1289        800       355    0.267 (999, 1494)  (1007, 1225) spacing
    pixel data word            8     8        0     0   1020.0     280     1244.1     564        800       278    4.608 (397, 1760)  (632, 1965)  too long
    line number               11    11        0     0   1171.3    2527     1329.6     775        800        26    3.602 (1531, 2026) (1392, 1912) ok
    index_value                8  unplanned, 8 bits longer than a quarter of the core, span 515 x 692 um
    
    bus                    planned_layers   found_layers                       unplanned              unused         over_sram_um           wire_by_layer
    -----------------------------------------------------------------------------------------------------------------------------------------------------
    outline word           Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              Metal5 780             Metal2 15%, Metal3 31%, Metal4 18%, Metal5 36%
    stats word             Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              Metal5 780             Metal2 16%, Metal3 27%, Metal4 25%, Metal5 32%
    queue word read        Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 14%, Metal3 36%, Metal4 20%, Metal5 29%
    queue word write-back  Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 12%, Metal3 33%, Metal4 16%, Metal5 39%
    run and label stream   Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 27%, Metal3 61%, Metal4 10%, Metal5 3%
    window stream          Metal4           Metal2,Metal3,Metal4,Metal5        Metal2,Metal3,Metal5   -              none                   Metal2 36%, Metal3 22%, Metal4 35%, Metal5 7%
    valve scan stream      Metal3,Metal5    Metal2,Metal3,Metal4,Metal5        Metal2,Metal4          -              none                   Metal2 16%, Metal3 34%, Metal4 11%, Metal5 39%
    run token stream       Metal3,Metal4    Metal2,Metal3,Metal4,Metal5        Metal2,Metal5          -              none                   Metal2 10%, Metal3 23%, Metal4 37%, Metal5 30%
    pixel data word        Metal2,Metal3,Metal4 Metal2,Metal3,Metal4,Metal5        Metal5                 -              none                   Metal2 22%, Metal3 33%, Metal4 33%, Metal5 11%
    line number            Metal3,Metal4,Metal5 Metal2,Metal3,Metal4,Metal5        Metal2                 -              Metal5 261             Metal2 11%, Metal3 18%, Metal4 24%, Metal5 47%
    
    bus: FAIL, 8 misses, layout of commit 4813e60 (run R10)

::

    bus: MISS outline word: 944 um of wire between repeaters, the plan allows 800 um
    bus: MISS stats word: mean routed length 1438.0 um exceeds the planned 900 um by more than 25%
    bus: MISS stats word: 1580 um of wire between repeaters, the plan allows 800 um
    bus: MISS queue word read: 30505 um on Metal5 along the strips, more on Metal3; 0 um over the SRAMs off Metal5
    bus: MISS window stream: 925 um of wire between repeaters, the plan allows 800 um
    bus: MISS run token stream: 1289 um of wire between repeaters, the plan allows 800 um
    bus: MISS pixel data word: mean routed length 1020.0 um exceeds the planned 280 um by more than 25%
    bus: MISS u_core.u_run_labeler.index_value: 8 of 8 bits span more than a quarter of the core (515 x 692 um), not in the plan
    bus: FAIL, 8 misses, layout of commit 4813e60 (run R10)

What it shows
-------------

Every bus has positive slack, the worst 0.267 ns on the run token stream, and
every planned register station is where the plan puts it. The misses are of
length and repeater spacing, and one of layer:

- Four buses run more than the plan's 800 um between repeaters. The flow
  breaks wires at 800 um in its repairs (``repair_design -max_wire_length``),
  but the limit there is the estimated net length, while the report follows
  the routed path from a driver to its farthest sink.
- The stats word and the pixel data word are longer than planned. The pixel
  data word fans out from its port registers at the pads to the 128 FIFO
  entries, which the placer spreads over the west column; the plan's 280 um
  measured from the pads to the centre of the FIFO only.
- The outline word crosses the SRAM strips with 780 um on Metal5 and carries
  more of its wire on Metal5 (36%) than on any other layer. The queue read
  word carries 29% on Metal5 and 36% on Metal3; the write-back word 39% on
  Metal5. No wire lies over an SRAM on a blocked layer.

These misses stand in ``signoff/pending`` as the row ``bus_report``. The
layers found on every bus are in the second table.
