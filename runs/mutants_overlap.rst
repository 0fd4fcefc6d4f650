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
