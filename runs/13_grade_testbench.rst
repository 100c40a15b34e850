13: the grade's testbench and its sign-off
==========================================

The grade's layout of run 12 (DEF md5 2b409ca0) met every timing, layout and
own target at 11.428 ns, but three runs of the released testbench failed at
87.5 MHz: ``workload`` seed 1, ``resets`` seed 5 and ``gate`` seed 10. Run 12
traced each failure to the testbench, which schedules resets, ring frames and
capture windows in nanoseconds against deadlines counted in clk_core cycles.
The design matched the reference model in every traced update. The fault is
mended in the testbench, for the grade only. The released testbench and the
update gate's patch stay as they are, and releases 1.0 and 1.1 keep signing
off with them.

The testbench patch
-------------------

``grade/testbench_timing.patch`` is applied after ``eco/update_gate.patch``
in the grade's copy of the sources (``build/2g8/src``), both without fuzz. It
changes ``tb/scheldt_cal_tb.sv`` only, and only when stimulus is applied and
what each wait waits for. It was written from the specification and the
released testbench, without the RTL.

.. list-table::
   :header-rows: 1

   * - Place
     - Released testbench
     - Patched testbench
   * - Power-up
     - Resets held for 500 to 550 ns and released 0 to 20 ns apart, in ns
     - The same random draws, turned into counts of each clock's rising
       edges at 12.698 ns (clk_ring at 50 ns). Each reset is released on a
       falling edge of its own clock, so every period releases in the same
       cycles as the released testbench at 78.75 MHz (seed 1: core 45, obs
       43, ring 11). The shortest power-up reset at 11.428 ns is 39 core
       cycles, 445.7 ns.
   * - Ring access lead (``stalls``)
     - 199 core cycles, a constant
     - One ring frame of 49 clk_ring cycles in core cycles, plus 6, rounded
       to the nearest half cycle. The half is waited as a falling edge of
       clk_core: 199 cycles at 12.698 ns, 220.5 at 11.428 ns
   * - ``resets``, observation reset during an update
     - ``UPDATE_GATE`` written after the two reads that follow the reset
     - Written first, inside the running replay, then the reset at position
       30 as before. The two reads alone then end before position 50 of the
       next update, for which the core-reset case waits as released.
   * - ``gate``, boundary blocks
     - After each update two trim-state reads (four frames), then the
       ``UPDATE_GATE`` write in a ring run of its own
     - The same frames in the same order, sent back to back in one ring
       run, timed back from the replay start that takes the write. The
       write lands in its target's capture window 90 cycles (blocks 2 and
       3, 6 and 7, and so on) or 8 cycles (blocks 4 and 5, 8 and 9, and so
       on) ahead of the last moment that the replay still takes, at both
       periods. Blocks 0 and 1, with no earlier target to read, write as
       released, one ring frame after the update.
   * - ``gate``, last write of 0
     - After the last block's reads, in a ring run of its own
     - Back to back after the last block's reads, in the same run

No check, comparison, tolerance, limit, watchdog bound, plant setting, seed
or FIGURE line changed, and no run left the list. Each reset in mid-test
keeps its length in nanoseconds, at least the specification's 400 ns.

The reads around a pass end in ``stalls`` reached the core 12 to 15 cycles
after the pass end at 11.428 ns with the released constant, instead of just
before it as at 12.698 ns. They now land where their comment puts them, at
both periods.

Review
------

The patch was reviewed seven times by a reviewer given only the
specification, the released testbench and the patch, who showed each
weakness with a fault forced on the testbench side. The first four reviews
found six checks weaker than the released testbench's. The fifth found one
more by arithmetic on the ring timing, because its copy of the test data
lacked the traffic files and no run could start, and the same fault forced
on both testbenches confirmed it. The sixth found one more. Each was
mended, and the seventh review's case, below, stays open:

.. list-table::
   :header-rows: 1

   * - Review
     - Weaker check and the fault that passed it
     - Change
   * - First
     - The core reset was placed from the schedule, so nothing waited for
       the update of the replay that runs through the observation reset.
       ``trim_valid`` held low from the earlier update to the core reset
       passed at both periods. The released testbench fails it ("no trim
       update started").
     - The reset waited for position 50 of that update.
   * - Second
     - The core reset then cut that update at word 50, so its words were
       never compared. Bit 0 of word 10 inverted passed at both periods. The
       released testbench fails it ("matches no capture window: best 31793
       with 125 of 126").
     - The core-reset case is the released one again. The moved
       ``UPDATE_GATE`` write leaves time for the two reads at 87.5 MHz.
   * - Second
     - No ``UPDATE_GATE`` write landed between a capture start and its
       replay start, so a design that samples the register at the capture
       start passed. 40 of the released testbench's 42 boundary writes land
       there at 12.698 ns, and it fails such a design.
     - The last write of 0 was moved into a capture window.
   * - Third
     - That one write falls in a window of one parity. A design whose gate
       copy for odd windows loads at the capture start passed.
     - The first two boundary blocks wrote at their target's capture start.
   * - Fourth
     - Capture-start sampling was then caught only in lanes 0 and 1. A
       fault confined to lanes 7 to 13 of odd windows passed in 10 of 10
       seeds, and the released testbench catches it in 10 of 10.
     - The boundary blocks are the released ones again, reads and then the
       write, with the five frames sent back to back in one ring run. The
       write then lands in its target's capture window at both periods.
   * - Fourth
     - At 11.428 ns the ``stalls`` sweep never reached a read served in the
       last cycle before the update starts: its reads arrived 8.99 to 4.61
       cycles before the pass end, and that case needs about 9.2. A fault in
       its reply was caught in 7 of 20 seeds at 12.698 ns and in none at
       11.428 ns. A lead of 221 cycles reached it but lost the latest case
       in 3 seeds.
     - The lead is rounded to the nearest half cycle and the half waited as
       a falling edge of clk_core: 199 cycles at 12.698 ns, as released, and
       220.5 at 11.428 ns.
   * - Fifth
     - The combined run started right after the update, so the write
       settled 109 or more cycles before its replay start at 11.428 ns, and
       237 at 12.698 ns. A testbench model that samples ``UPDATE_GATE`` 40 to
       100 cycles before the replay start, moved so only within the boundary
       blocks, passed at both periods. The released testbench catches 40 and
       more.
     - The run is timed back from the replay start, so that the write is
       accepted 8 cycles ahead of the latest moment that the replay still
       takes.
   * - Sixth
     - With every moved write that late, a model that samples
       ``UPDATE_GATE`` 1,283 to 1,309 cycles after the replay start passed
       at 12.698 ns (1,283 and 1,286 at 11.428 ns). The released testbench
       catches it, because its writes land 48 to 52 cycles ahead.
     - Pairs of blocks alternate 8 and 90 cycles ahead, one pair of each in
       both window parities, which brackets the released testbench's
       writes.

The testbench-side faults that these reviews used were run again on the
final patch (commit c6a4cca), with the fourth review's probes added in the
same way to both testbenches, and the sixth review's for the rows marked
(6), which move the sampling only for the writes that the patch moves. The
released testbench was run at 12.698 ns, the patched one at both periods,
on release 1.1's RTL in the simulator:

.. list-table::
   :header-rows: 1

   * - Fault (run, seeds)
     - Released, 12.698 ns
     - Patched, 12.698 ns
     - Patched, 11.428 ns
   * - ``trim_valid`` held low after the observation reset (``resets`` 5)
     - caught
     - caught
     - caught
   * - Bit 0 of word 10 of the next update inverted (``resets`` 5)
     - caught
     - caught
     - caught
   * - ``UPDATE_GATE`` sampled at the capture start, even, odd and all
       windows (``gate`` 1 to 10)
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - The same, lanes 7 to 13 or 2 to 18 only, each parity (``gate`` 1 to 10)
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - Sampled at the last pass, after the update, or per pass start, each
       parity (``gate`` 1 to 10)
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - Sampled 16 to 30 cycles early (6) (``gate`` 1 to 10)
     - 0 of 10
     - 10 of 10
     - 10 of 10
   * - Sampled 40 to 100 cycles early (6), or 40 to 400 within the boundary
       blocks (``gate`` 1 to 10)
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - Sampled 1,250 to 1,280 cycles late (6) (``gate`` 1 to 10)
     - 0 of 10
     - 10 of 10
     - 10 of 10
   * - Sampled 1,283 to 1,320 cycles late (6) (``gate`` 1 to 10)
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - ``stalls`` reply wrong for a read served in the last cycle before the
       update starts (seeds 1 to 20)
     - 7 of 20
     - 7 of 20
     - 10 of 20
   * - ``stalls`` reply wrong for each of the four later cases (seeds 1 to
       20)
     - 20 of 20
     - 20 of 20
     - 20 of 20

The released column of the first two rows comes from the earlier reviews.
A model sampling 10 cycles early or 1,200 late (6), or 8 to 100 late within
the boundary blocks, is caught by none of the three, and 600 late by all
three. The sixth review's other faults on the final patch (a corrupted
reply in ``gate``, ``resets`` and ``stalls``, a mis-sent ``UPDATE_GATE``
frame, the sampling moved within ``resets``, seeds 5 to 7 and 10 to 13) are
caught at both periods at least as often as by the released testbench. Every
``gate`` run with the final patch, seeds 1 to 20 at both periods, passes
and skips the same four windows as the released testbench (written at
their replay start by the run's earlier cases).

The seventh review, of the final patch, found every changed place not
weaker at 12.698 ns and one band weaker at 11.428 ns, which stays open
because the fresh-clone run below had started on this patch. A model that
samples ``UPDATE_GATE`` 316 to 336 cycles after the replay start, within the
boundary blocks, is caught by the released testbench at 12.698 ns (4 of 4
seeds from 320 to 332) and by the patched one at 12.698 ns, but missed at
11.428 ns (0 of 4 from 316 to 332, 2 of 4 at 336). Only the first two
boundary writes land in that band. They go as released, one ring frame
after the update is checked, and that frame takes 193 core cycles at
12.698 ns but 214 at 11.428 ns, so they are accepted 324 to 325 cycles
after the running replay's start at 12.698 ns and 345 to 346 at 11.428 ns.
Accepting them 324 cycles after the replay start at 11.428 ns means
starting the frame before the update that the block waits for has ended.
The same review found the ``stalls`` lead, the power-up and the ``resets``
change not weaker (``resets`` stricter), no window skipped, and every
corrupted reply caught.

Evidence
--------

The twelve runs at both periods, on release 1.1's RTL in the simulator
without the sign-off command, with the final patch (every version gave the
same verdicts):

.. list-table::
   :header-rows: 1

   * - Run
     - Released testbench, 11.428 ns
     - Patched, 11.428 ns
     - Patched, 12.698 ns
   * - ``workload`` 1
     - fail, delay error 3.287 LSB against 3.094
     - pass, 2.891 LSB
     - pass, 2.891 LSB
   * - ``resets`` 5
     - fail, "no trim update started"
     - pass
     - pass
   * - ``gate`` 10
     - fail, "UPDATE_GATE written too late for the next replay"
     - pass, 42 of 42 boundary blocks
     - pass, 42 of 42 boundary blocks
   * - The other nine
     - pass
     - pass
     - pass

With the first version of the patch, at 12.698 ns, nine of the twelve runs
printed the released testbench's lines, and the rest differed only where the
patch moved stimulus. A scratch copy of that version whose reference gate
compared ``<=`` for ``<`` failed ``gate`` and ``workload`` with 125 of 126
words matching.

Release 1.1 with the grade's testbench
--------------------------------------

``make grade-bench-r11`` runs ``signoff/scheldt_cal_r11_bench.toml``, release
1.1's limits and RTL at 12.698 ns with the grade's testbench, with ``--only
design,bench,coverage,mutants``.

On the final patch (commit c6a4cca), with 8 jobs beside the first hour of
the fresh-clone run below, it took 6 minutes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 57 s
   PASS  coverage     4 of 4 items passed, 65 s
           note: 2 of 417 points left out, in cal_registers: the configuration registers' clock gate ...
   PASS  mutants      2 of 2 items passed, 306 s
           note: survivor 26 (all): ... cal_trim_update.sv:197: 'ring_serve && !ring_write' stuck at 1 ...
           note: survivor 90 (control): ... cal_sequencer.sv:328: bit 1 of the value after 'activity_tail_q <= 4'd8;' inverted ...
           note: survivor 95 (control): ... cal_obs_fifo.sv:81: '!overflow_ack_synced' stuck at 1 ...
           note: survivor 99 (control): ... cal_lane.sv:186: g_lane[0].u_lane.drain_shift stuck at 1 ...
   SIGNOFF PARTIAL scheldt_cal-r11-bench (not signed off): 4 passed

Every run passes, coverage is 100% of lines and branches with the same one
exclusion as release 1.1, and mutants kill 29 of 30 (96.7%) and 17 of 20
(85%). The sign-off command draws the same 51 mutants as in release 1.1's
fresh-clone run of d5d7cd6. All 51 have the same outcome there and here, and
each caught mutant is caught by the same run, so no mutant's outcome
differs. The four survivors are release 1.1's.

The outcome of mutant 99 depends on the sign-off command's own proof, not
on the testbench. A run of the intermediate patch (commit e9246bd) with 12
jobs on an idle machine proved it equivalent and drew mutant 110 in its
place, which ``gaps`` seed 3 caught (29 of 30, 18 of 20).

Window placements of the workload run
-------------------------------------

``make grade-window-placements`` moves the power-up release of ``workload``
seed 1 by 0 to 11 core cycles, which moves the capture windows within the
2,560-cycle traffic loop, and runs each placement at both periods with the
grade's testbench (``scripts/window_placements.sh``, a probe copy of the
testbench whose power-up hold grows by whole periods), here on commit
c6a4cca, in 2 minutes; every earlier version of the patch gave the same
table. It fails on a testbench without the power-up hold line and on a run
that prints no error figures (tried with the released testbench and with an
empty case folder). The limits are the released testbench's: the current
error must shrink by 1.25 to 2.759 LSB or less, and the delay error by 1.6
to 3.094 LSB or less.

.. list-table::
   :header-rows: 1

   * - Release delayed by (core cycles)
     - Release 1.0, delay error (12.698 ns, released testbench)
     - Grade's testbench, current error (both periods)
     - Grade's testbench, delay error (both periods)
     - Verdict (both periods)
   * - 0
     - 2.737
     - 2.684
     - 2.891
     - pass
   * - 1
     - 3.111, fails
     - 3.202
     - 3.292
     - fail, current and delay
   * - 2
     - 2.744
     - 2.574
     - 2.850
     - pass
   * - 3
     - 2.727
     - 2.392
     - 3.030
     - pass
   * - 4
     - 3.007
     - 2.762
     - 3.258
     - fail, current and delay
   * - 5
     - 3.058
     - 2.712
     - 3.287
     - fail, delay
   * - 6
     - 2.927
     - 2.433
     - 2.952
     - pass
   * - 7
     - 2.897
     - 2.384
     - 3.139
     - fail, delay
   * - 8
     - 2.924
     - 2.111
     - 2.841
     - pass
   * - 9
     - 2.622
     - 2.376
     - 2.682
     - pass
   * - 10
     - 2.721
     - 2.481
     - 2.798
     - pass
   * - 11
     - 2.620
     - 2.486
     - 2.699
     - pass

The figures are the same at 11.428 and 12.698 ns, because the patched
testbench releases and schedules in cycles. They equal those of the
released testbench on release 1.1 at 12.698 ns with the release delayed in
nanoseconds, which run 12 probed. Every run starts from 3.449 LSB of current
error and 4.950 LSB of delay error, and in every run each trim word matched
the model, so only the convergence checks fail.

The release 1.0 column comes from the same probe on release 1.0's RTL and
testbench at 12.698 ns. Release 1.0 fails the delay check at placement 1
too, and its placements 4 and 5 are its third and second worst. The cause is
therefore in both places. The check samples a curve that is still falling
and noisy at a fixed 120 updates: over updates 41 to 120 the delay error
swings by 0.16 to 0.33 LSB (one standard deviation) from update to update,
and the placement acts like a noise seed. The update gate slows the delay
convergence on top of that, by 0.135 LSB on average at update 120 (a
higher end error at 11 of 12 placements). It holds no delay trim
(``DELAY_MINIMUM`` resets to 0), but it holds 22 to 23 current trims of the
edge segments in each update. That keeps the common current error of
segments 0 to 9 at its start, and likely in the residual that the delay
gradients come from; this link was inferred and not tested. With the
released testbenches run for 480 updates (``+blocks=480``), both releases
end at 2.08 LSB on average, and all 24 runs pass the delay check. The limit
is unchanged in this release, and the weakness stays listed.

The grade's sign-off
--------------------

A run of the grade's configuration with ``--only
lock,design,bench,gatesim,coverage,mutants,power,ir,goals`` on the first
version of the patch passed every one of those checks but ``goals``, whose
outline figure is measured only by the layout checks it left out: bench 18
of 18, gatesim 24 of 24, coverage 100% of lines and branches, mutants 29 of
30 and 17 of 20, power 126.37 mW and IR drop 0.042% (0.748 mV). The grade's
15 rows then left ``signoff/pending``.

``make signoff SIGNOFF_FLAGS=--record`` on commit edc9b61, with the first
version of the patch, in a fresh clone with an empty build folder, took 165
minutes (9,892 s) and passed the three designs (release 1.0 29 checks, the
ECO 30, the grade 29). The patch was then changed five times after the
reviews above, so that run no longer judges the released testbench.

``make signoff SIGNOFF_FLAGS=--record`` on commit 58d6a46, which carries the
final patch of c6a4cca (the commits between change only documents), in a
fresh clone with an empty build folder on a newly set up machine, took 90
minutes (5,392 s) and exited 0. The ECO's and the grade's layouts were built
while release 1.0 was judged, and the three sign-off runs followed one
another. Every layout came out byte for byte as before, since no layout
input changed:

.. list-table::
   :header-rows: 1

   * - Design
     - Routed DEF md5
     - Own checks, hand-off and equivalence
     - Sign-off run
   * - Release 1.0
     - aeaa93e3, as released
     - all pass, each fails on its bad input
     - SIGNOFF PASS, 29 checks
   * - Release 1.1 (ECO)
     - e418c8fe, as released
     - all pass, layout netlist equal to the patch's synthesis
     - SIGNOFF PASS, 30 checks, ``frozen`` and ``goals`` among them
   * - 2.8 GS/s grade
     - 2b409ca0, as in run 12
     - all pass, both netlists equal to the patched RTL
     - SIGNOFF PASS, 29 checks

.. code-block:: text

   SIGNOFF PASS scheldt_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scheldt_cal-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS scheldt_cal_2g8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff exit 0

The ``record`` check is not applicable in a run that writes the record. The
record it wrote, ``runs/signoff.csv``, is byte for byte the one that the
edc9b61 run wrote. The grade's run (excerpt, times from its start):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 59 s
   PASS  coverage     4 of 4 items passed, 163 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  power        5 of 5 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  lvs          11 of 11 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1566 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_block_cycles=1536 bench_trim_update_cycles=133 die_area_um2=5.4484e+06
            power_mw=126.37 period_ns=11.428 setup_slack_ns=0.8783 hold_slack_ns=0.13146

.. list-table::
   :header-rows: 1

   * - Grade, sign-off run of 58d6a46
     - ss, 100 C, 1.60 V
     - tt, 25 C, 1.80 V
     - ff, -40 C, 1.95 V
   * - Setup, ``func``
     - +0.878 ns
     - +2.839 ns
     - +3.522 ns
   * - Setup, ``shift``
     - +8.255 ns
     - +9.818 ns
     - +10.426 ns
   * - Hold, ``func`` and ``shift``
     - +0.523 ns
     - +0.247 ns
     - +0.131 ns
   * - Removal, ``func``
     - +0.510 ns
     - +0.258 ns
     - +0.161 ns

The worst setup path at ss is the lane term stage of run 12
(``g_lane[12].u_lane.setup_q[2]`` to ``current_term_q[19]``), and the worst
hold path at every corner and in both modes is
``u_sequencer.lane_setup_q[143]`` to ``g_lane[13].u_lane.setup_q[0]``. The
command's hold figure for ``func`` at ss (+0.510 ns) is the removal check of
``u_obs_fifo.write_pointer_q[0]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run of 58d6a46
     - Own estimate (run 12)
   * - Power of the sustained workload at 87.5 MHz, tt
     - 126.37 mW (SRAMs 56.93 mW, clock 21.84 mW)
     - 128.79 mW (SRAMs 32.87 mW)
   * - Static IR drop, VGND / VPWR
     - 0.042% (0.748 mV) / 0.039% (0.702 mV)
     - 0.039% / 0.038%

The own estimate lies 1.9% above the sign-off figure, and gives the SRAMs
24 mW less, as it did for release 1.1. It has left ``make signoff``; its
target and its record in run 12 stay.

Coverage is 868 of 868 lines and 309 of 309 branches, with the same
exclusion as release 1.1. Mutants kill 29 of 30 (96.7%) and 18 of 20 (90%),
as in the edc9b61 run: the survivors are 26 (all), 90 and 95 (control), and
the command proved control mutant 99 (a lane's ``drain_shift`` stuck at 1)
and mutant 3 of the whole draw equivalent. Against release 1.1's run, where
the property check of mutant 99 stopped at its time limit and it counted as
a survivor, the control count is one higher, and the command drew mutant 110
(``alignment_error`` stuck at 0) in 99's place, which ``gaps`` catches. As
the release 1.1 run with this patch shows (17 of 20, all 51 as released),
that difference comes from the command's proof and not from the testbench.

The grade's own checks in the same run gave run 12's figures: hold at tt
+0.260 ns (``func``), +0.270 ns (``shift`` and capture), all 51 hold class,
mode and corner cells met, hold buffers 442 (2,165 um2, 0.42%), clk_core
insertion 3.054 to 3.466 ns at registers and 3.275 to 3.444 ns at macro
pins, skew 0.412 ns in clk_core, 0.039 ns in clk_obs, 0.014 ns in clk_ring
and 0.562 ns across the three trees in shift, Gray pointer spread 1.17 ns at
ss, utilization 47.86% routed.

The ``--release`` run
---------------------

``make release-run-2g8`` (``signoff run signoff/scheldt_cal_2g8.toml
--release`` with its own output folder, ``build/signoff/scheldt_cal_2g8-release``)
ran in the same fresh clone of 58d6a46 right after ``make signoff``, on the
grade's layout and the record that run had just written. It took 25 minutes
(1,481 s) and exited 0 (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 70 s
   PASS  coverage     4 of 4 items passed, 177 s
   PASS  slack        42 of 42 items passed, 213 s
   PASS  power        5 of 5 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  ir           2 of 2 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  lvs          11 of 11 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal_2g8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the ``make signoff`` run. The ``--release`` run
of edc9b61, on the first version of the patch, had also passed (30 checks,
43 minutes). With both runs of 58d6a46 passing, release 1.2 is commit
58d6a46, signed off; the commits after it change only documents.

CI
--

``.ci/run`` on a clean checkout of 58d6a46 with an empty HOME passed its 12
steps in 1,039 s (17 minutes), beside the release 1.0 synthesis and layout
of the fresh clone above. The grade's step, ``design`` and ``bench`` of the
grade on its patched copy, took 50 s. The earlier run on edc9b61 took
1,368 s beside a sign-off run.

.. code-block:: text

   --- function passed in 239 s
   --- early passed in 104 s
   --- eco_function passed in 371 s
   --- grade_function passed in 50 s
   --- grade_early passed in 113 s
   ci: none failed, 1039 s in all
   12 passed, 0 failed

Not run or open
---------------

- One band in which the grade's testbench is weaker than the released one
  at 11.428 ns stays open (seventh review, above): a model that samples
  ``UPDATE_GATE`` 316 to 336 cycles after the replay start passes the
  boundary blocks of ``gate``. The cases of the fourth to sixth reviews are
  mended in the final patch and were run again as faults.
- The released core-reset case of ``resets`` lands after the update that its
  comment says it cuts, as it did at 78.75 MHz. The last case of the run
  makes a core reset inside an update.
- The workload's convergence checks fail at 4 of 12 window placements, and
  ``latency`` seed 2 passes its current check by 0.005 LSB. No limit was
  changed.
- The clock tree was not built again, so its margins are run 12's: 0.562 ns
  of skew across the three trees in shift against 0.6 ns, and register
  insertion 34 ps under 3.5 ns.
- Only seed 1 of ``workload`` and the listed seeds of the other runs were
  run in the sign-off runs. The reviews ran further seeds of ``resets``,
  ``gate`` and ``stalls`` (up to 30) and their faults at both periods;
  netlist and four-state runs of the faults were not made.
- The SRAMs have typical views only, so the power and IR figures are
  estimates.
