Mutants after the overlapping-close tests
=========================================

The mutants check was run on the RTL of commit 7280ceb with the testbench as it
stood, and again after the testbench changes of commits 3542da9 to 8555ed3.
Both runs used the same draw (the default seed) and four cores::

    signoff run signoff/apurimac.toml -j 4 --only mutants --out BUILD/so_mut

Every bench run passed first (``--only bench``: 16 of 16 items, and
``make bench`` on the simulator: 11 of 11 runs).

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Before
     - After
   * - all modules
     - 26 of 30
     - 21 of 30 (70%)
     - 26 of 30 (87%)
   * - control logic
     - 14 of 20
     - 15 of 20 (75%)
     - 17 of 20 (85%)

Caught now
----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Mutant
     - Change
     - Run
     - Check that fails
   * - 22
     - ``c_valid`` inverted in the busy term of a waiting line end
     - slivers
     - LINE_BUSY of a run-free line 733, limit 519
   * - 23
     - bit 251 of the queued close map inverted
     - slivers
     - OBJECTS_CLOSED 516, model 515
   * - 24
     - bit 4 of an overtaken report's busy figure inverted
     - slivers
     - LINE_BUSY_MAX 530, limit 519
   * - 90
     - overtaken report keeps the previous busy figure
     - slivers
     - LINE_BUSY_MAX 483, the late line has 512 beats
   * - 97
     - queued closes cleared in every cycle
     - slivers
     - frames and counters against the model
   * - 27
     - insert pipeline left out of the idle term of the line report
     - latency
     - ejected speck reports 2 cycles more than a rejected one, 4 needed
   * - 20
     - frame started while the previous frame's acknowledge is high
     - resets
     - no valve frame for the strobe after a stand-in frame

Survivors
---------

No run can catch these, because none of them changes anything that the
specification defines at the ports:

* 4, ``r_start`` of the queue engine without reset. The register loads the
  window start in every cycle and is read only behind ``r_insert``, which the
  reset clears.
* 10 and 107, the read register of an outline SRAM wrapper loading while the
  macro is idle or writing. The macro holds its output from the last read
  (``A_REN`` is low during a write, so no write-through), so the register takes
  the value it already holds.
* 15, the valve divider's phase inverted. ``valve_clk`` then rises one core
  cycle earlier after the reset release, and the lanes and latch still change
  on its rising edge: the new edge assertion holds with this mutant in the
  latency and shift runs. The specification fixes no phase of ``valve_clk``
  against ``clk_core``.
* 26, bit 3 of QUEUE_RMW_MAX stuck at 0 when the figures are cleared. Every
  queue operation takes 5 cycles from read to write-back, so bit 3 is never 1.
* 96, bit 7 of the label pool's rebuild counter inverted. The 256 parent
  entries are then written in another order, each with its own label, and the
  rebuild still ends after 256 cycles.
* 102, the queued map left out of the release guard. The queued map holds
  closes while the pending map is empty only in the cycle of the promotion,
  one cycle after the last pending close was issued, when that close is still
  in flight and holds the guard on its own.

Found on the way
----------------

The slivers run builds a line whose 236 closes are still being issued when the
next line ends its walk. That line end reports the late line with a
LINE_ELAPSED of 2,204 cycles, below its last beat plus its worst close wait
(2,292), and drops its own running busy count, so every later line is reported
only at the line end after it: run-free lines then read 2,204 cycles instead
of 777 until a pipeline reset. ``make overtaken`` runs this case and fails, and
``signoff/pending`` lists it. The slivers run restarts the reports with a
pipeline reset after it, so that its own check of the later lines still holds.

In the same case a run that needs an accumulator operation waits for the whole
close stream: the cycle that a close leaves to the walk finds the operation
register still holding the close before it. This was seen in a trace of the
labeler and has no check of its own.

Coverage and the gate-level runs were not repeated with the new tests.

Survivors of run R58
--------------------

The whole sign-off run R58 on commit a78c247 passed the mutants check with 27
of 30 mutants caught over all modules and 18 of 20 in control logic. It
listed five survivors::

    note: survivor 9 (all): rtl/sram_256x64.sv:37: u_core.u_obj_accum.g_outline[0].u_outline_ram.read_pending stuck at 1
    note: survivor 23 (all): rtl/reg_file.sv:435: bit 3 of 'perf_rmw_valid ? perf_rmw_cycles : 4'd0' stuck at 0, ...
    note: survivor 25 (all): rtl/win_queue.sv:134: u_core.u_win_queue.scan_next[4] inverted (Yosys's $aldff, pin Q, bit 4 of 8)
    note: survivor 95 (control): rtl/run_labeler.sv:1284: u_core.u_run_labeler.init_index[7] inverted (Yosys's $aldff, pin Q, bit 7 of 8)
    note: survivor 104 (control): rtl/sram_256x64.sv:38: '~we' stuck at 1 in 'en & ~we', in the logic of ...g_outline[2].u_outline_ram.read_pending

None of them changes anything that the documents define at the pins or in
the registers, so no run was changed for them:

* 9 and 104, the read register of outline RAM 0 loading in every cycle (9),
  and that of outline RAM 2 loading in write cycles too (104). This is the
  case of 10 and 107 above. The macro's output changes only on a read, so
  every extra load takes the value that the register already holds. The
  ``~we`` of 104 is a term of its own and does not reach ``A_REN``.
* 23, bit 3 of ``QUEUE_RMW_MAX`` stuck at 0 when a clear of the worst figures
  meets a new sample, which is then loaded as the maximum. Every sample is 5
  (0101), as for 26 above: the queue pipeline never stalls, and ``rst_n``
  clears the cycle counter only together with the pipeline. The latency run
  asserts exactly 5.
* 25, bit 4 of the scan's valve counter inverted. At step *k* the scan then
  reads valve *k* XOR 16 for even *k* and valve *k* for odd *k*, which is
  still every valve once in 256 read slots, ending with valve 255. The frame
  is sent at the same time and each bit stands at its own valve. Only the
  time at which each valve is read changes, and the documents leave that
  open: when an insert and the scan meet on one valve, either may come first
  (Interface, section Simultaneous requests), and when ``valve_enable`` or
  ``pix_reset`` changes during a scan, the bit of each valve follows the
  time of its read, which no document gives. A check of the read order
  would first need the specification to fix it.
* 95, bit 7 of the labeler's rebuild counter inverted, the same change as 96
  above. At step *k* the rebuild writes parent entry *k* XOR 128 for even
  *k* and *k* for odd *k*, each with its own label. It still ends after 256
  cycles with the counter at 0, and nothing reads the parent table while it
  runs.

The bench was not changed, so its figures stand as before:

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
     - Run time
   * - ``signoff run signoff/apurimac.toml -j 4 --only bench``
     - 17 of 17 items
     - 80 s for the 12 runs, 201 s with the build
   * - ``make bench`` on the simulator
     - 12 of 12 runs
     - 182 s

The arguments above were reasoned from the RTL and the macro model. The
mutants check was not run again, and no trace of mutant 25 in a case where an
insert meets the scan was taken.
