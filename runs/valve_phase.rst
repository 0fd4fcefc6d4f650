Phase of valve_clk after reset
==============================

The mutants check left the valve divider's phase alive: with
``divide_phase_q`` inverted in ``valve_div_q ^ divide_phase_q`` of
``u_clk_rst``, ``valve_clk`` rises one core cycle early after every reset.
Lanes and latch still change on its rising edge, so every frame check
passed, and the specification gave only "two to three cycles" for the
release. A tester that compares the outputs cycle by cycle sees the
difference, so the phase is now part of the specification and the testbench
checks it.

Phase
-----

For a release of ``rst_n`` that meets the setup time of ``u_core_rst_sync``,
the first stage loads 1 at the first rising ``clk_core`` edge and the second
at the second, and ``core_rst_n`` rises after that edge (the reset mux passes
the synchronizer in func mode). The divider still sees its reset at edge 2.
At edge 3 ``divide_phase_q`` becomes 1 and ``valve_div_q`` stays 0, and at
edge 4 ``valve_div_q`` becomes 1. From then on it toggles at every second
edge, so ``valve_clk`` rises at edges 4, 8, 12 and so on. With the mutation
it rises at edge 3. The specification states this in section Resets and
modes, and the interface guide points to it from section Valve link.

Testbench
---------

The bench released ``rst_n`` 15 ns after a ``ring_clk`` edge. Because 40 ns
is 5.01 ns longer than five core periods, that point steps through the whole
core period from one ring cycle to the next, and nothing kept it off a
``clk_core`` edge. In the resets run the two releases fell 1.29 ns and
4.41 ns after a rising edge, so they did not race, but another run time or
core period could have. The release now waits for a rising ``clk_core`` edge
and a quarter period more. It stays within the same ``ring_clk`` cycle, so
the ring checks that count edges from the release are unchanged.

After every release in func mode the bench counts the next 64 rising
``clk_core`` edges. It samples ``valve_clk`` at every falling edge against
the expected level, and it checks that every rising ``valve_clk`` edge falls
in the time step of a counted edge that is a multiple of four. The shift run
(``test_mode`` = 1) is not checked, because ``valve_div`` then carries
``clk_core`` itself.

Results
-------

The mutation was made in a copy of the tree outside the repository. The
same testbench ran on both.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - RTL
     - Run
     - Result
   * - design
     - ``make bench``, 12 runs
     - all pass, 64 core cycles checked after each release (128 in the
       resets run, which releases twice)
   * - design
     - ``signoff run signoff/apurimac.toml -j 4 --only lock,design,bench``
     - bench 17 of 17 items
   * - design, synthesized netlist without delays
     - resets run
     - pass
   * - mutation
     - resets run, RTL and synthesized netlist
     - fail at both releases
   * - mutation
     - ``signoff run ... --only bench``
     - 11 of the 12 runs fail, all but shift

The resets run on the mutation reports::

    [0.4 us] MISMATCH resets: valve_clk rose at 353.399 ns, 0.000 ns after rising clk_core edge 3 since the rst_n release
    [0.4 us] MISMATCH resets: valve_clk 1 after rising clk_core edge 3 since the rst_n release, expected 0 (first rise at edge 4, then every fourth)

Each of the two checks reports the mutation on its own.

The later release changes the core's phase against the other clocks by up
to one core cycle. The resets run now ends at 865.7 us instead of 875.7 us,
with 83 frames checked instead of 84, and the line-busy figure of the
sign-off bench reads 518 instead of 517, within the 512 to 519 of section
Throughput. Why the resets run loses one line period was not traced.

Run times
---------

``make bench`` ran twice on each tree, with the simulator held to four
threads, on a machine shared with other jobs. The difference lies within
the spread between runs. The sign-off figure is the total of its run logs.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before (s)
     - After (s)
   * - ``make bench``, wall time
     - 125, 135
     - 133, 129
   * - sign-off bench, runs in all
     - 73
     - 69

Other survivors
---------------

None of the three can be told apart at the ports under the specification,
so no test was written for them.

* Bit 4 of the scan counter of ``u_win_queue`` inverted at the register
  output. The scan then reads the valves in the order 16, 1, 18, 3 and so on,
  still every valve once and in the same 256 read slots, and the frame is
  built by valve number. The order shows only for a window that covers the
  current line and is inserted during that line's scan, and section Overflow
  outcomes makes its frame depend on whether the scan has already read the
  valve, at a point that the specification does not fix. The model marks
  such valves unknown. A test would need the specification to fix the scan
  order and the cycle of each read.
* Bit 3 of the clearing value of ``QUEUE_RMW_MAX`` stuck at 0. Every queue
  operation takes exactly 5 cycles from read to write (section Queue read to
  write-back): the five stages of ``u_win_queue`` never stall and share
  ``clk_core`` with ``cycle_now``, and a pipeline reset clears the stage
  valid bits. The figure is therefore always 5 and its bit 3 is always 0, so
  no legal input makes an operation longer than 7 cycles.
* ``read_pending`` of a 256 x 64 SRAM wrapper stuck at 1. The macro's read
  enable is ``en & ~we``, so its output changes only in a read cycle, and
  the wrapper loads it in the cycle after every read either way. Loading it
  in the other cycles takes the same value again, and in shift mode
  ``scan_en`` opens the gate anyway.

Not run
-------

The mutants check was not run, and nor were the routed netlist and the
overtaken run.
