Clock gating of the register banks
==================================

At the RTL freeze (commit 7280ceb) every one of the 9,851 registers ran on a
free clock. Synthesis gave 53,651 standard cells, and 9,397 ``a22oi_1`` and
8,800 ``inv_1`` among them were mostly the hold multiplexers of registers
loaded under an enable. ``rtl/clk_gate.sv`` wrapped ``sg13g2_slgcp_1`` but had
no instance.

Every bank of eight or more registers that loads under one enable now has a
``clk_gate`` instance in its own unit, named ``u_gate_*``. Its enable is the
bank's load condition and its test enable is ``scan_en``, which enters
``ejs_core`` as a port from the pad. The bank then loads on every edge of its
gated clock, and synthesis drops its hold multiplexers. The synthesized chip
has 184 gates:

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Unit
     - Gates
     - Banks
   * - ``u_pix_rx``
     - 131
     - the 128 FIFO entries, one gate each, the write pointers, the beat
       counter, and the read pointers with the head beat
   * - ``u_run_extract``
     - 7
     - held beat, token, last index, line number, run total, open run, lost
       beat count
   * - ``u_obj_accum``
     - 12
     - the two queue entries, the record and its label, the close record
       and the released label, the next label, the read registers of the
       five 256x64 wrappers
   * - ``u_obj_decide``
     - 4
     - held object, generator object, generator step, window output
   * - ``u_win_queue``
     - 6
     - clear address, scan counter, write-back word, the read registers of
       the three queue RAM wrappers
   * - ``u_valve_scan``
     - 3
     - line counter, stand-in scan counter, frame register
   * - ``u_reg_file``
     - 17
     - EJECT_DELAY, AREA_MIN, AREA_MAX, SHARE, the nine event counters and
       four of the worst figures
   * - ``u_ring_if``
     - 4
     - receive shifter, send shifter, the access request, the read answer

Three changes followed from the checks. The sign-off bench, which runs in
Verilator, failed at first in ten of its eleven runs:

::

    fail run/test=ring,seed=2: BENCH FAIL, after: [27.5 us] MISMATCH ring:
      EJECT_DELAY (0x04): expected 0x12c, seen 0x0

Verilator starts every variable at 0, so a reset that is low from the first
instant has no falling edge, and a register on a closed gated clock never
takes its reset value. The gates of banks with a reset are therefore also open
while that reset is asserted. Every reset of the core is released through a
synchronizer just after a clock edge, so the latch of the gate takes the
release in the low phase before the next edge, and the bank loads on that edge
only if its own enable asks for it. The placed design then showed
``u_gate_record`` and ``u_gate_close`` of ``u_obj_accum`` driving registers on
both sides of the notch: 8 label registers by the stats RAM, below the top of
the notch, and 94 and 81 record registers above it. The labels now have gates of
their own (``u_gate_record_label``, ``u_gate_release``). Last, the mutant
check caught only 18 of 30 and could try no survivor for equivalence:

::

    note: survivors were not tried for equivalence: the design has a loop or a
      cell that the prover cannot model

The FIFO entries, written from 128 processes on 128 clocks, had stayed a
memory of 128 write ports (``$mem_v2``) when Yosys read the RTL. The entries
and the accumulator's two queue entries are now packed arrays, which
synthesize to the same 42,802 cells.

Left on free clocks, with the reason:

- ``u_run_labeler`` and the 256x32 and 256x16 wrappers, which only it uses,
  because its banks are being gated in a change of their own.
- ``valve_lane`` of ``u_valve_scan`` (8 bits on ``valve_div``), because it
  launches the valve link, which is timed at the pins within 3 ns of the
  forwarded ``valve_clk``. Its launch clock stays as it was when the link was
  closed, and the gain is eight multiplexers.
- Registers under eight bits (CONTROL, FAULT_MASK, ASPECT_MAX,
  ``queue_rmw_max``, ``free_wait``, the ring's counters), single-bit flags,
  and the bit maps (``valve_state``) that are written one bit at a time.
- Registers that load on every cycle, such as the pipeline stages of
  ``u_win_queue`` and ``u_obj_accum``, which have no enable to gate.

Some registers on gated clocks still keep part of a multiplexer, where the
new value holds part of the old one (``cur`` of ``u_obj_accum``, where a run
leaves most outline slots as they were, and the access answer in
``send_shift``).

Cells by unit
-------------

Each unit was synthesized alone with the chip's library and settings
(``make synth-units``), before on the RTL of commit 7280ceb and after on this
change. Registers are those of the flat netlist. Area is that of the standard
cells, without the SRAMs. Power is the synthesis estimate, with inputs toggling
at random and no clock tree, so it only compares the two builds. The power of
the chip comes from the sign-off run of a whole layout, which has not been
made.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cells before
     - Cells after
     - Gates
     - Area before (um2)
     - Area after (um2)
     - Power before (mW, estimate)
     - Power after (mW, estimate)
   * - ``u_pix_rx``
     - 2,279
     - 9,915
     - 4,761
     - 131
     - 179,495
     - 139,082
     - 17.9
     - 2.7
   * - ``u_run_extract``
     - 220
     - 1,152
     - 905
     - 7
     - 19,099
     - 16,912
     - 2.1
     - 1.2
   * - ``u_run_labeler``
     - 2,676
     - 16,998
     - 16,998
     - 0
     - 253,789
     - 253,789
     - 34.0
     - 34.0
   * - ``u_obj_accum``
     - 1,676
     - 9,912
     - 8,101
     - 12
     - 158,070
     - 143,338
     - 34.3
     - 21.4
   * - ``u_obj_decide``
     - 747
     - 4,277
     - 2,909
     - 4
     - 69,394
     - 57,530
     - 9.2
     - 6.1
   * - ``u_win_queue``
     - 1,222
     - 5,742
     - 5,091
     - 6
     - 103,329
     - 97,228
     - 27.8
     - 24.4
   * - ``u_valve_scan``
     - 556
     - 2,473
     - 2,168
     - 3
     - 43,759
     - 41,708
     - 4.2
     - 3.7
   * - ``u_reg_file``
     - 265
     - 1,420
     - 1,330
     - 17
     - 23,501
     - 22,754
     - 2.6
     - 2.0
   * - ``u_ring_if``
     - 180
     - 722
     - 455
     - 4
     - 14,143
     - 12,005
     - 1.0
     - 0.6
   * - ``u_clk_rst``
     - 14
     - 32
     - 32
     - 0
     - 936
     - 936
     - 0.1
     - 0.1
   * - sum of the units
     - 9,835
     - 52,643
     - 42,750
     - 184
     - 865,516
     - 785,281
     - 133.3
     - 96.1
   * - chip, synthesized whole
     - 9,851
     - 53,651
     - 42,802
     - 184
     - 873,502
     - 783,988
     - 147.0
     - 94.6

The whole chip has 41,386 cells without buffers and ties (50,305 before), 5,228
``a22oi_1`` and 5,319 ``inv_1``. Its 16 registers beyond the units are the
core's cycle counter. The synthesis estimate of the ``clk_core`` slack went
from +0.11 to +0.03 ns, and its latest path moved from ``u_obj_decide`` to
``u_run_labeler``.

After global placement with scan flops the cells take 1,006,845 um2 against
1,091,280 um2, which is 45.0% of the L against 47.0%. With ideal clocks and
before the tree, the worst ``clk_core`` slack moved from -1.05 to -2.43 ns.
Both worst paths lie in ``u_run_labeler``, whose RTL did not change, so the
flat synthesis built that logic differently. Timing has to be judged on the
whole run.

Checks
------

All of these were run on the final RTL of the change:

- ``make bench``: 11 of 11 runs pass in the simulator, and each log is
  identical, byte for byte, to the log of the same run on the freeze RTL.
- ``signoff run signoff/apurimac.toml --only bench``: pass, 16 of 16 items,
  figures unchanged (``bench_line_cycles=517``). Note that the runs now take
  59 to 63 s in all against under 40 s before. Sign-off warns that this slows its
  gate-level and mutant checks.
- ``make global-place`` then ``make equiv``: the placed netlist is equivalent
  to the RTL (exit 0, scan_en and test_mode held at 0, the 11 SRAMs compared
  at their pins). To see that the proof covers the gates, the enable of
  ``u_gate_eject_delay`` was moved to that of ``u_gate_label_exhaust`` in a
  copy of the placed netlist, and the proof found the difference (exit 1).
- ``make early`` on the placed design: exceptions, sdc and constrained pass
  (55,350 timed endpoints).
- ``signoff run signoff/apurimac.toml --only size``: pass, "41386 cells (at
  most 93000), buffers and ties aside; 62000 planned".
- ``signoff run signoff/apurimac.toml --only coverage``: pass, lines 98.4%,
  branches 96.0%.
- ``tests/units/run.sh``: 10 of 10 unit benches pass in Verilator. Three benches
  needed changes beyond the new port. Verilator gives a register on a gated
  clock the new value of a drive made by a task at the register's clock edge,
  which the simulator does not, so the pixel, ring and accumulator benches
  now release their resets or send their operations just off that edge.
- ``make check-floorplan``: one miss, ``utilization: 45.0% on the L of
  4177507 um2 (cells 1006845, macros 872548 um2), target 47% +-2``. The
  outline stays that of the freeze, so the check stays as it is. This miss is
  open.
- No gate drives registers on both sides of the notch in the placed design.
  The gates were placed by the placer alone, and the median distance (x plus
  y) from a gate to the centre of its registers is 109 um. The largest is
  940 um, for ``u_gate_windows_written`` of ``u_reg_file``, whose 16
  registers lie within 80 x 26 um. These were measured once on the placed DEF
  and are not a check of the project.

- ``signoff run signoff/apurimac.toml -j 2 --only mutants``: open, as at the
  freeze. Over all modules 21 of 30 are caught (3 others proved equivalent),
  against 21 of 30 (1 proved) in R7, and the control group passes. The draw
  has moved with the edited lines, so three of the nine survivors are new
  (bit 3 of the ``queue_rmw_max`` sample, ``insert_idle`` of ``u_win_queue``
  stuck at 0, and a bit of a labeler report). The open row of the sign-off
  list still names the survivors of the freeze. The check took 2,049 s
  against 758 s in R7, on a machine that other runs shared.

Not run: clock tree, routing, the timing of the gates' enables with
propagated clocks at both corners, shift-mode hold, scan shift, sign-off power
and the gate-level runs.
