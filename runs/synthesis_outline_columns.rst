Outline width at the first synthesis
====================================

The plan sets ``OUTLINE_COLUMNS`` after the first synthesis, within 12 to 20,
to bring the chip nearest 31,000 cells. Three settings were synthesized from the
RTL of commit 7ee037a with ``tools/synth.tcl`` (slow corner, four threads), each
from a copy of ``rtl/`` whose package alone was changed.

.. list-table::
   :header-rows: 1

   * - ``OUTLINE_COLUMNS``
     - SRAMs
     - standard cells
     - without buffers and ties
     - flip-flops
     - synthesis estimate of clk_core slack (ns)
   * - 12
     - 10
     - 50,209
     - 47,003
     - 9,241
     - -0.60
   * - 16
     - 11
     - 52,373
     - 48,957
     - 9,578
     - -0.58
   * - 20
     - 12
     - 54,693
     - 51,010
     - 9,917
     - -1.03

The outline width moves the count by about 550 cells a column, so no setting
brings the chip near 31,000: the narrowest is 62% over it. The excess lies
elsewhere. The chip has 9,578 registers against the plan's estimate of about
5,000 (the beat-numbered 128-entry pixel FIFO alone holds 2,176), and the
enable multiplexers of those registers are about 20,000 of the logic cells
(10,596 ``a22oi`` and 10,214 ``inv_1`` cells in the synthesized netlist).

The value stays at 16. The specification states the close-to-window latency
for a 16-column object, and 12 columns would make such an object oversize,
for a saving of 4% of the cells. The cell target stays open in
``signoff/pending`` with the figure of this run.

The slack figures are the synthesis estimate with ideal clocks and wires by
fan-out, before any repair, and are shown only to compare the settings.
