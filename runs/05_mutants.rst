Surviving mutants and the missed branch
=======================================

The third whole sign-off run of the frozen RTL (da22506) left seven mutants
alive: 18, 24 and 29 of the draw over all modules, and 90, 95, 99 and 103 of
the control draw. Coverage missed one branch in ``cal_registers``. Each
survivor was traced to what it changes at the ports and registers. Two were
gaps in the testbench and are now caught. Four change nothing that the
specification defines, and one changes only the cycle timing of overflow
reports, which the specification leaves open. The search for a test of that
one found a fault in the frozen RTL, which was then fixed (commit 754aec7).

The figures come from ``signoff run signoff/scheldt_cal.toml --only
bench,mutants,coverage -D flow=build/flow -D synth=build/synth -j 4``, with an
output folder of its own, on the testbench of this change:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 524 s
         note: survivor 24 (all): rtl/cal_trim_update.sv:192: 'ring_serve && !ring_write' stuck at 1, ...
         note: survivor 29 (all): rtl/cal_sequencer.sv:116: '!replay_active_q || last_pass_ending' stuck at 1 ...
         note: survivor 90 (control): rtl/cal_sequencer.sv:311: bit 1 of the value after 'activity_tail_q <= 4'd8;' inverted ...
         note: survivor 95 (control): rtl/cal_obs_fifo.sv:79: '!overflow_ack_synced' stuck at 1 ...
         note: survivor 99 (control): rtl/cal_lane.sv:132: g_lane[0].u_lane.drain_shift stuck at 1 ...
   figures: bench_block_cycles=1536 bench_trim_update_cycles=133

The nine runs took 25.7 s of simulation, against 22.7 s before. A ``gatesim``
run of the same testbench passed 18 of 18 items on the synthesized and the
routed netlist. After the fix below, the whole sign-off run of the closure
layout, with the overflow run in the list, gave the same survivors:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 24 (all), 29 (all), 90 (control), 95 (control), 99 (control)

Caught mutants
--------------

Mutant 18 holds the scan input of the clk_obs root mux at 0. The test-mode
run checked the ring and the core on clk_scan but never used the FIFO's write
side. The testbench now drives the observation port on the clock that the obs
root selects, and the test-mode run ends with calibration enabled: the
residual sums of two consecutive windows must match the testbench's pairing,
with no sticky error. With the mutant the FIFO never primes, every capture is
aborted and ``RESIDUAL_SUM`` stays 0.

Mutant 103 makes a served trim-state access hold the update unit for 9 cycles
instead of 3. That is seen only when the access is served just before the
update's first read, which it then delays. The testbench now holds every
update to the requirement of the interface's trim port section: when the
previous update ended before the last pass and ``trim_ready`` stays high from
the end of the pass, the last word transfers within 140 cycles of it. The
stalls run ends with eight reads of trim-state word 63, which no update
writes, each started 199 cycles before the end of a last pass. The ring clock
drifts by a third of a core cycle per block, so the reads reach the core in
different cycles around that end. On the frozen RTL such a read delays the
update by 3 cycles at most (136). With the mutant the last word came 141 or
142 cycles after the pass in five of the eight blocks.

The testbench also notes a trim-state access when its frame has been sent
rather than when its reply has come back, because the update that the access
delays is checked before the reply arrives.

Survivors
---------

A side-by-side simulation of each remaining mutant against the unmutated RTL,
in all nine runs and in the new overflow run, showed no difference at any
output in any cycle. The reasons:

- 24: the trim-state macro reads in every cycle. Its read register is used
  only at fixed points after an issued update read or a served ring read,
  whose address is unchanged. The extra reads, undefined ones of a word being
  written included, reach no register that an output or a ring response
  uses.
- 29: a replay would start at a pass boundary in the middle of a replay. A
  bank can only be full at a pass boundary when no replay runs or its last
  pass ends, because a capture starts only then or in the last-but-one pass,
  and it completes a few cycles after the next code boundary, before the
  next pass starts at counter 8.
- 90: the lane clocks run 10 cycles after a replay instead of 8. The drain
  that follows every replay keeps them running from counter 8 to 54, so the
  enable never changes.
- 99: lane 6's drain register for its delay trim shifts outside the drain
  too. The lanes load their drain registers in the cycle before the drain's
  first shift, so the extra shifts come only after all 42 words have been
  written. The next load overwrites them, and on the way they reach only the
  gradient macro's data pins while it is not selected.
- 95: the overflow flag may rise again before its acknowledge has returned.
  That adds reports only within about 10 cycles of an earlier report of the
  same overflow, so the sticky bits, ``alignment_lost`` and ``cal_enable``
  end the same. A difference shows only if a write to ``STATUS`` lands in
  those cycles, and the specification gives no cycle timing of overflow
  reports. It stays listed as a survivor.

Fault: an overflow survives a core reset
----------------------------------------

A new run, ``+test=overflow``, makes the FIFO overflow with clk_obs 4% fast,
returns clk_obs to its period and resets the core alone for 400 ns, eight
times. The FIFO resets as one unit with the core, so no overflow from before
the reset may show in ``STATUS`` after it. On the frozen RTL it does:

.. code-block:: text

   ERROR at 175690.5 ns, core cycle 13836: core reset 6 during an overflow: STATUS 00000106, expected 00000000 (mask 0000000d)
   BENCH FAIL

The core's synchronous clear reaches the write side's pointers but not
``overflow_flag_q``, which only ``rst_obs_n`` resets. A flag raised before the
clear arrives stays up through the reset, and the read side, out of reset
without an acknowledge, reports it as a new overflow. Seeds 1 to 12 failed in
1 to 5 of the eight resets. Clearing ``overflow_flag_q`` on ``write_clear``
as well passed every seed and the nine listed runs in a patched copy.

The failing run is the reason for a change of the frozen RTL: ``cal_obs_fifo``
now clears ``overflow_flag_q`` on ``write_clear`` too (commit 754aec7), and
``+test=overflow +seed=9`` is the tenth run of the testbench's list. The
design was synthesized and laid out again from that commit.

Missed branch
-------------

The missed branch is the hold arm of the configuration registers
(``cal_registers``, the ``else`` of ``if (register_write)``). Their clock gate
opens only for a ring write, during a core reset, which takes priority, or
with ``scan_en`` high. With ``scan_en`` high the netlist's scan flip-flops
shift instead of holding, so a test of the arm would fail on the routed
netlist, as the test-mode run did before ``scan_en`` was kept low. No
functional input reaches it. The sign-off configuration now excludes that
line with this reason, which gives 100% of branches (2 of 399 points left
out). No test covers the arm.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test that catches it
     - Verdict in this run
   * - 18 (all)
     - Scan input of the clk_obs root mux at 0
     - Test-mode run, captures on clk_scan
     - caught
   * - 24 (all)
     - Trim-state read select always on
     - none, no output changes
     - survived
   * - 29 (all)
     - Replay start without its pass condition
     - none, no output changes
     - survived
   * - 90 (control)
     - Lane clock tail of 10 cycles
     - none, no output changes
     - survived
   * - 95 (control)
     - Overflow flag ignores the returning acknowledge
     - none, timing left open
     - survived
   * - 99 (control)
     - Lane 6 delay drain register always shifts
     - none, no output changes
     - survived
   * - 103 (control)
     - Trim-state access busy for 9 cycles
     - Stalls run, 140-cycle check on every update
     - caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Third whole run
     - This run
   * - Mutants caught, all modules (bar 26 of 30)
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control (bar 14 of 20)
     - 16 of 20
     - 17 of 20
   * - Lines covered
     - 100%
     - 100%
   * - Branches covered
     - 99.7% (296 of 297)
     - 99.7% (296 of 297), 100% with the exclusion
   * - Simulation time of the listed runs
     - 22.7 s (nine runs)
     - 25.7 s (nine runs), about 26 s with the overflow run

The whole sign-off runs that followed are recorded in ``07_closure``.
