Valve lead and lag ECO
======================

Release 1.5 adds ``VALVE_TIMING`` (0x0A), the valve lead and lag. The
change is made as a functional ECO of the routed database, so it stands here
as patches on the RTL in ``rtl/``, and targets of the top ``Makefile`` apply
them to a copy and test it. The specification gives the change in
section Valve lead and lag (release 1.5), and the interface description the
register and its outcomes.

Patches
-------

``rtl.patch`` changes the RTL. ``tb.patch`` changes the testbench, the
model, the probes and the unit benches. Both apply with no fuzz and no
offset, with ``patch -p1`` or ``git apply`` at the top of a copy of the
tree. ``mutants.tsv`` lists the mutants of the changed RTL lines.

.. list-table::
   :header-rows: 1

   * - File
     - Lines added
     - Lines removed
     - Flops added
   * - ``rtl/ejs_pkg.sv``
     - 1
     - 0
     - 0
   * - ``rtl/reg_file.sv``
     - 9
     - 0
     - 6
   * - ``rtl/obj_decide.sv``
     - 22
     - 0
     - 18
   * - ``rtl/win_queue.sv``
     - 39
     - 3
     - 16
   * - ``rtl/ejs_core.sv``
     - 12
     - 0
     - 0
   * - RTL in all
     - 83
     - 3
     - 40
   * - ``tb/`` and ``tests/``
     - 695
     - 11
     -

``u_reg_file`` holds the two 3-bit fields, ``u_obj_decide`` three copies of
them (holding registers, generator and window output), and ``u_win_queue``
the flag of a lead or lag in stages R, S and C and the 13-bit bound of the
clamp. Synthesis of the three units alone, with the project's unit target on
the RTL of release 1.4 and on its patched copy and the constraints beside it,
gives the same 40 registers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
     - Worst slack, slow corner, ideal clocks
   * - ``u_reg_file``
     - 265 to 271
     - 1,330 to 1,351
     - 1.352 to 1.448 ns
   * - ``u_obj_decide``
     - 747 to 765
     - 2,909 to 2,938
     - -1.091 to -0.839 ns
   * - ``u_win_queue``
     - 1,222 to 1,238
     - 5,091 to 5,421
     - 0.288 to 0.126 ns

The clamp takes most of the 380 new cells, and it now holds the worst path
of ``u_win_queue`` alone, from ``c_wrap_line`` through the coalesce step to
``k_window``. A unit synthesized alone does not predict the layout's timing
(``u_obj_decide`` reads -1.091 ns alone in release 1.4, which met timing),
but that path must be timed on the layout of the ECO together with the
window stream's stage.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-src``
     - copies ``rtl/``, ``tb/``, ``tests/``, ``tools/`` and ``design.json``
       to ``build/eco/src``, applies both patches with no fuzz and fails on
       any hunk that does not apply, and adds the new runs to the copy's
       bench
   * - ``make eco-bench``
     - runs on the copy every bench run, the collide probes, the probes of
       the ``valve_collide`` run and the ten unit benches, through the
       existing targets
   * - ``make eco-trace``
     - writes the output traces of the existing runs in this tree and in
       the copy and compares them run by run
   * - ``make eco-mutants``
     - makes each mutant of ``mutants.tsv`` as a copy of the patched tree
       and runs the four new runs, the probes and the unit bench of the
       register file on it, and fails on a mutant that survives

Results
-------

The runs below were made on the RTL and testbench of commit e68a2dd, which
counts every run given label 255 behind a late line, with the patches as
regenerated in commit 89c1c91, which apply without fuzz (at new line
offsets), the simulator on four threads. ``make eco-bench``, ``make
eco-trace`` and ``make eco-mutants`` (26 of 26 caught) passed, the last in
about 74 minutes beside the layout and sign-off of R65.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Checks
     - Result
   * - the 12 existing runs, ``VALVE_TIMING`` 0
     - all pass
     - figures 518, 102 and 5 and close_worst 103, as without the
       patches; all 12 output traces identical to those of ``rtl/``
       (``make eco-trace``), the late_zigzag and late_exhaust cases in the
       seed 4 entry
   * - ``valve_timing``
     - 768
     - lead and lag at 0, 1 and 7, the late test, a start two lines after
       its insert line, the merge through the lag, the wrap at 2,048
   * - ``valve_merge``
     - 4,503
     - the lag-0 chain stops firing on its 1,026th line as release 1.4 does,
       and the chain of 1,062 lines with a lag of 1 fires on every line
   * - ``valve_resets``
     - 329
     - ``VALVE_TIMING`` 0x707 kept and the windows as specified across the
       pipeline, pixel and ring resets
   * - ``valve_collide``
     - 222
     - every object whole with one value, the old values first
   * - probes of ``valve_collide``
     - 4 kinds
     - The first write met the sixth object's record load. The second met
       the cycle before the fifth object's load and the issue of the
       seventh object's close, since each close was issued in the cycle
       before the record load of the object two ahead of it. The third,
       aimed at a close issue, came 1 cycle before the eighth object's
       issue and met none. The fourth came 4 cycles after the 16th object's
       record load, during its windows, and in the cycle before the load of
       the first speck past the budget. Each object took the value
       specified.
   * - ``workload`` and ``latency`` with ``VALVE_TIMING`` 0x305
     - all pass
     - figures 518, 103 and 5; the close to window time, 102 at
       ``VALVE_TIMING`` 0, stays within the derived 105 cycles
   * - collide probes and the ten unit benches
     - all pass
     - the unit bench of the register file writes 0xFFFFF305 to 0x0A in its
       first cycle out of reset and reads 0x00000305 in the next

Tests that fail
~~~~~~~~~~~~~~~

Each new test was run once on a copy of the patched RTL of release 1.4
broken on purpose, and failed. The copies were not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Broken copy
     - Test
     - First failing check
   * - lag ignored in stage R
     - lead and lag at 0, 1 and 7; resets
     - line 28 valve 30: expected 1, seen 0
   * - lead ignored in stage R
     - lead and lag at 0, 1 and 7
     - line 24 valve 40: expected 1, seen 0
   * - late test made before the lag
     - widened past the late test
     - WINDOWS_WRITTEN by the speck at VALVE_TIMING 0x100: expected 0x1,
       seen 0x0
   * - lag of 1 ignored
     - merged through the lag
     - line 184 valve 130: expected 1, seen 0
   * - widened end held at 2,047
     - wrap at 2,048
     - line 0 valve 140: expected 1, seen 0
   * - clamp bound two lines ahead
     - start two lines after its insert line
     - line 107 valve 115: expected 0, seen 1
   * - fields cleared by ``CONTROL.pipe_reset``
     - resets
     - VALVE_TIMING after the pipeline reset (0x0a): expected 0x707, seen 0x0
   * - no clamp
     - merge chain with a lag of 1
     - line 152 valve 0: expected 1, seen 0
   * - clamp also at lead and lag 0
     - merge chain at lead and lag 0
     - line 1046 valve 1: expected 0, seen 1
   * - generator takes the lag from the register
     - write with a record load
     - every object fires whole with one value
   * - value taken 128 cycles before the record load
     - write with a close issue (probes)
     - object 40 (close issued in the write's cycle) took lead 0 and lag 0,
       expected 1 and 2
   * - later windows take the holding registers' values
     - write during an object's windows
     - every object fires whole with one value
   * - outputs one cycle after the write
     - first-cycle write (unit bench)
     - VALVE_TIMING outputs 0 and 0 in the cycle after the write, expected
       5 and 3

The copy that took the value early still passes at the pins, since each
object fires whole. Only the probes tell which object took which value.

Mutants
~~~~~~~

``make eco-mutants`` caught all 26 mutants of ``mutants.tsv``.
A first run, before the collide run wrote a lead and before its line with
specks past the budget, caught 23. The three that survived then
(``generator_lead``, ``next_lead``, ``next_lag``) are caught by those two
additions. ``next_lead`` and ``next_lag`` fail only in the specks' line,
and only while its write falls during the 16th object's windows. With the
write 6 cycles after that object's record load, the run passes on both and
only the probes fail. A mutant counts as caught when a run fails. The four
runs are made on every mutant, and the probes and the unit bench only when
they pass.

.. list-table::
   :header-rows: 1
   :widths: 14 11 27 22 26

   * - Mutant
     - File
     - Change
     - Runs that fail
     - First failing check
   * - address
     - ejs_pkg
     - register decoded at 0x0B
     - all four
     - line 24 valve 40: expected 1, seen 0
   * - lead_reset
     - reg_file
     - lead resets to 1
     - valve_timing, valve_merge
     - VALVE_TIMING after rst_n (0x0a): expected 0x0, seen 0x1
   * - lead_field
     - reg_file
     - lead written from the lag's bits
     - valve_timing, valve_merge
     - line 28 valve 50: expected 1, seen 0
   * - lag_field
     - reg_file
     - lag written from the lead's bits
     - valve_timing, valve_merge, valve_collide
     - line 36 valve 50: expected 0, seen 1
   * - read_fields
     - reg_file
     - fields swapped on read
     - unit bench
     - VALVE_TIMING reads 00000503 in the cycle after the write, expected 00000305
   * - held_lead
     - obj_decide
     - held lead loaded with 0
     - valve_timing, valve_resets, valve_collide
     - line 24 valve 40: expected 1, seen 0
   * - held_lag
     - obj_decide
     - held lag loaded with the lead
     - valve_timing, valve_merge, valve_collide
     - line 36 valve 50: expected 0, seen 1
   * - generator_lead
     - obj_decide
     - generator lead loaded with 0
     - valve_collide
     - every object fires whole with one value
   * - generator_lag
     - obj_decide
     - generator lag taken from the register
     - valve_collide
     - every object fires whole with one value
   * - next_lead
     - obj_decide
     - later windows take the held object's lead
     - valve_collide
     - every object fires whole with one value
   * - next_lag
     - obj_decide
     - later windows take the held object's lag
     - valve_collide
     - every object fires whole with one value
   * - first_lead
     - obj_decide
     - first window sent without its lead
     - valve_timing, valve_resets, valve_collide
     - line 24 valve 40: expected 1, seen 0
   * - first_lag
     - obj_decide
     - first window sent without its lag
     - all four
     - line 28 valve 30: expected 1, seen 0
   * - start_sign
     - win_queue
     - lead added to the start
     - valve_timing, valve_resets, valve_collide
     - line 24 valve 40: expected 1, seen 0
   * - end_sign
     - win_queue
     - lag taken from the end
     - all four
     - line 25 valve 40: expected 1, seen 0
   * - widened_or
     - win_queue
     - widened only with both a lead and a lag
     - valve_merge
     - line 152 valve 0: expected 1, seen 0
   * - widened_lag
     - win_queue
     - widened only with a lead
     - valve_merge
     - line 152 valve 0: expected 1, seen 0
   * - flag_always
     - win_queue
     - clamp also at lead and lag 0
     - valve_merge
     - line 1046 valve 1: expected 0, seen 1
   * - flag_never
     - win_queue
     - clamp never
     - valve_merge
     - line 152 valve 0: expected 1, seen 0
   * - bound_offset
     - win_queue
     - clamp bound two lines ahead
     - valve_timing
     - line 107 valve 115: expected 0, seen 1
   * - slot_past
     - win_queue
     - queued start judged past when ahead
     - valve_timing, valve_merge
     - line 147 valve 130: expected 0, seen 1
   * - new_past
     - win_queue
     - new start compared on the wrong side of the wrap line
     - valve_timing, valve_resets
     - line 13 valve 30: expected 0, seen 1
   * - merged_pick
     - win_queue
     - merged start judged by the wrong window
     - valve_merge
     - line 152 valve 0: expected 1, seen 0
   * - clamp_and
     - win_queue
     - clamp when widened or past
     - valve_timing, valve_merge, valve_resets
     - line 13 valve 30: expected 0, seen 1
   * - clamp_line
     - win_queue
     - start clamped to the wrap line
     - valve_timing, valve_merge
     - line 76 valve 90: expected 1, seen 0
   * - clamp_bypass
     - win_queue
     - clamped start not written
     - valve_merge
     - line 152 valve 0: expected 1, seen 0

Not done
--------

The physical ECO on the routed layout of the RTL in the tree (run R58) was
not made, and so
neither its timing (the window stream's stage within the 0.25 ns setup
margin, and the clamp in the coalesce step), its sign-off, its bus report
for the 6 new bits of the window stream, nor the new scan chain lengths. The
netlist tests were not run: the gate-level bench, the equivalence of a
netlist with the patched RTL, the scan shift with new patterns and the
four-state reset check. The patched RTL was synthesized only by unit, on
release 1.4 as above, and not again on the mended RTL. The wiring lines of ``ejs_core`` were left out of the mutants, since
a swapped or missing connection there acts as a mutant of the line it feeds.
