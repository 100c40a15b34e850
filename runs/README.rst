Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (ss, 100 C, 1.60 V) unless the row says otherwise; hold is
the worst over both modes at the slow and fast corners. Cell area is the
standard cells without taps and fill. ``runs/signoff.csv`` holds the figures
of the whole sign-off run that the sign-off command's ``record`` check
compares against.

.. list-table::
   :header-rows: 1

   * - Record
     - Design (commit)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 00_trial_synthesis
     - RTL 20da951, 16 and 21 lanes
     - synthesis
     - +0.003 (synthesis estimate)
     - 0
     - not timed
     - none
     - not run
     - 307,077 (21 lanes)
   * - 01_placement
     - RTL 20da951
     - detailed placement, trial tree
     - +1.54 (ideal clocks)
     - 0
     - not timed
     - 0.099 (global placement)
     - not run
     - 413,547
   * - 02_route
     - RTL 53f02ea, flow 97876a5
     - routed, GDS
     - +1.66 (sign-off)
     - 0
     - +0.13
     - 0
     - 0 router markers
     - 377,861 (own utilization script)
   * - 04_signoff, first run
     - routed design of 23:16 (RTL 20da951 and later)
     - whole sign-off run
     - +1.09
     - 0
     - +0.054
     - 0
     - GDS stale, not judged
     - 462,040
   * - 04_signoff, second run
     - layout of a385c98 (RTL frozen at da22506), checks of 4fb7853
     - whole sign-off run
     - +1.66
     - 0
     - +0.131
     - 0
     - 0
     - 466,016
   * - 04_signoff, third run
     - layout of a385c98, checks of b9d5491
     - whole sign-off run
     - +1.66
     - 0
     - +0.131
     - 0
     - 0
     - 466,016
   * - 05_mutants
     - testbench of 754aec7 on the layout of a385c98
     - bench, mutants and coverage
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 06_handoff
     - layout of a385c98, then the closure layout
     - hand-off views and their checks
     - +2.115 (top-level port setup from the views)
     - 0
     - +0.221 (top-level port hold from the views)
     - not run
     - not run
     - not measured
   * - 07_closure
     - 3883ec1, fresh clone, empty build folder
     - make signoff, whole sign-off run with --record
     - +1.35
     - 0
     - +0.139
     - 0
     - 0
     - 465,962
   * - 08_hold_classes
     - closure layout (3883ec1)
     - own hold check by class, three modes, ss, tt, ff
     - not timed
     - not timed
     - +0.089 (scan, shift at ff)
     - not run
     - not run
     - 465,962
   * - 09_release, make signoff
     - 0a4881c, fresh clone, empty build folder
     - make signoff, whole sign-off run
     - +1.35
     - 0
     - +0.139
     - 0
     - 0
     - 465,962
   * - 09_release, --release
     - layout of that run, checks of 0a4881c
     - whole sign-off run at the release bars
     - +1.35
     - 0
     - +0.139
     - 0
     - 0
     - 465,962
   * - 10_update_gate, ECO run 1
     - release 1.0 layout with the patch of 6d3048a
     - ECO routed, partial sign-off run
     - +0.050 (stage's own timing)
     - 0
     - met (stage's own timing)
     - 0
     - 0
     - not measured
   * - 10_update_gate, ECO run 2
     - the same, cones rebuilt to registers
     - detailed route, not closed
     - not reached
     - not reached
     - not reached
     - 0
     - 163 router violations
     - not measured
   * - 10_update_gate, ECO run 3
     - release 1.0 layout, patch of bbf66e5, stage of 3d9f54a
     - ECO routed, partial sign-off run
     - +0.469
     - 0
     - +0.115
     - 0
     - 0 router markers
     - 506,602
   * - 10_update_gate, ECO run 4
     - new registers on copies of leaf buffers (5b91f0f)
     - ECO routed, partial sign-off run
     - +0.506
     - 0
     - +0.108
     - 0
     - 0 routing violations
     - not recorded
   * - 10_update_gate, ECO run 12
     - clock twins on trunks, routed repair with 0.15 ns of setup
     - ECO routed, partial sign-off run
     - +0.838
     - 0
     - +0.092
     - 0
     - 0 routing violations
     - 508,500
   * - 10_update_gate, ECO run 15
     - stage of 01abda2
     - ECO routed, layout checks of the sign-off command
     - +0.874
     - 0
     - +0.102
     - 0
     - clean; ``clocks`` failed on clock slew
     - 508,070
   * - 11_release_1_1, make signoff
     - 01abda2, fresh clone, empty build folder
     - release 1.0 half: whole sign-off run, SIGNOFF PASS
     - +1.35
     - 0
     - +0.139
     - 0
     - 0
     - 465,962
   * - 11_release_1_1, --release
     - ECO run 19 (stage of 01abda2), working checkout
     - whole sign-off run of the ECO at the release bars, SIGNOFF FAIL
     - +0.874
     - 0
     - +0.102
     - 0
     - clean; ``clocks`` failed on clock slew
     - 508,067
   * - 10_update_gate, ECO run 20
     - compact clock twins sized on the placement estimate (7d81de1)
     - ECO routed, partial sign-off run
     - +0.889
     - 0
     - +0.110
     - 0
     - 0 routing violations; ``clocks`` passed (131.03 ps)
     - 508,309
   * - 11_release_1_1, make signoff
     - 486ad81, fresh clone, empty build folder
     - whole sign-off runs of release 1.0 and the ECO, both SIGNOFF PASS
     - +1.351 / +0.889
     - 0
     - +0.139 / +0.110
     - 0
     - clean
     - 465,962 / 508,309
   * - 11_release_1_1, --release
     - the ECO layout of that run, in the same clone
     - whole sign-off run of the ECO at the release bars, SIGNOFF PASS
     - +0.889
     - 0
     - +0.110
     - 0
     - clean
     - 508,309

   * - 12_grade_2g8, release 1.1 at 11.428 ns
     - release 1.1's ECO layout (486ad81), sign-off parasitics
     - setup read at the grade's period
     - -0.381 (61 endpoints)
     - -7.082
     - not timed
     - not run
     - not run
     - 508,309
   * - 12_grade_2g8, run 1
     - grade, flow of 409c5ec
     - routed, GDS, own checks, sign-off run stopped after LVS
     - +0.350 (flow)
     - 0
     - +0.140 (flow)
     - 0
     - 10 limit violations, 66 unbuffered outputs
     - 509,505 (own utilization script)
   * - 12_grade_2g8, run 2
     - grade, flow of 145ac74
     - routed, GDS, own checks
     - +0.600 (flow)
     - 0
     - +0.130 (flow)
     - 0
     - 0 limit violations
     - 509,633 (own utilization script)
   * - 12_grade_2g8, sign-off run
     - run 2 layout (145ac74), configuration of 4c1e5e6
     - whole sign-off run with --record, SIGNOFF FAIL on goals, bench items pending
     - +0.878
     - 0
     - +0.131
     - 0
     - 0
     - 509,633
   * - 12_grade_2g8, CI
     - clean checkout of 4c1e5e6, empty HOME
     - .ci/run, 11 steps passed in 1,513 s (grade steps 316 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 12_grade_2g8, make signoff
     - d5d7cd6, fresh clone, empty build folder
     - make signoff, three whole sign-off runs: PASS, PASS, OPEN (grade)
     - +1.351 / +0.889 / +0.878
     - 0
     - +0.139 / +0.110 / +0.131
     - 0
     - clean
     - 465,962 / 508,309 / 509,633
   * - 13_grade_testbench, bench
     - grade, testbench patch of edc9b61
     - ``design``, ``bench`` of the grade at 11.428 ns: 18 of 18 pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, release 1.1 with the grade's testbench
     - release 1.1's RTL at 12.698 ns, edc9b61
     - ``design``, ``bench``, ``coverage``, ``mutants``: 100% of lines and
       branches, mutants 29 of 30 and 17 of 20, each as in release 1.1
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, window placements
     - grade's testbench, edc9b61
     - ``workload`` seed 1 at 12 placements, both periods: 4 fail the
       convergence checks at both
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, CI
     - clean checkout of edc9b61, empty HOME
     - .ci/run, 12 steps passed in 1,368 s beside a sign-off run (grade
       bench step 55 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, make signoff
     - edc9b61, fresh clone, empty build folder
     - make signoff, three whole sign-off runs: PASS, PASS, PASS (165 minutes)
     - +1.351 / +0.889 / +0.878
     - 0
     - +0.139 / +0.110 / +0.131
     - 0
     - clean
     - 465,962 / 508,309 / 509,633
   * - 13_grade_testbench, --release
     - grade layout of that run
     - signoff run --release, SIGNOFF PASS, 30 checks, record 17 of 17 (43 minutes)
     - +0.878
     - 0
     - +0.131
     - 0
     - clean
     - 509,633
   * - 13_grade_testbench, bench, final patch
     - grade, testbench patch of c6a4cca
     - ``design``, ``bench`` of the grade at 11.428 ns: 18 of 18 pass (47 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, release 1.1 with the final patch
     - release 1.1's RTL at 12.698 ns, c6a4cca
     - ``design``, ``bench``, ``coverage``, ``mutants``: 100% of lines and
       branches, mutants 29 of 30 and 17 of 20, all 51 as in release 1.1
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, window placements, final patch
     - grade's testbench, c6a4cca
     - ``workload`` seed 1 at 12 placements, both periods: the same table,
       4 fail the convergence checks at both
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, CI, final patch
     - clean checkout of 58d6a46, empty HOME
     - .ci/run, 12 steps passed in 1,039 s beside a sign-off run (grade
       bench step 50 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 13_grade_testbench, make signoff, final patch
     - 58d6a46, fresh clone, empty build folder
     - make signoff, three whole sign-off runs: PASS, PASS, PASS (90 minutes)
     - +1.351 / +0.889 / +0.878
     - 0
     - +0.139 / +0.110 / +0.131
     - 0
     - clean
     - 465,962 / 508,309 / 509,633
   * - 13_grade_testbench, --release, final patch
     - grade layout of that run
     - signoff run --release, SIGNOFF PASS, 30 checks, record 17 of 17 (25 minutes)
     - +0.878
     - 0
     - +0.131
     - 0
     - clean
     - 509,633
   * - 14_clock_eco, runs 1 to 6
     - clock ECO stage on releases 1.1 and 1.2, uncommitted versions
     - routed; run 1 invalid (overlapping muxes), runs 2 to 6 one-level
       clk_obs tree and twin fixes: clock slew 236.7 ps at the obs
       registers at tt, twins later with every fix
     - +0.57 / +0.61 (stage timer)
     - 0
     - +0.08 to +0.13 (stage timer)
     - 0
     - 0 router violations from run 2
     - not measured
   * - 14_clock_eco, runs 7 and 8
     - second delay stage clkdlybuf4s25_2, then 25_1
     - routed; three trees in shift 0.412 / 0.497 ns (run 7), 0.962 /
       0.913 ns (run 8)
     - +0.57 / +0.61 (stage timer)
     - 0
     - run 8: -0.07 in shift (grade)
     - 0
     - 0 router violations
     - not measured
   * - 14_clock_eco, run 9
     - 5d4b7cb, working tree
     - routed, own checks and partial sign-off runs (logic, timing,
       layout, goals): all passed but the bench goals, which those runs do
       not measure
     - +0.894 / +0.862
     - 0
     - +0.110 / +0.123
     - 0
     - 0 router violations
     - 508,340 / 509,664 (own script)
   * - 14_clock_eco, make signoff
     - 5d4b7cb, fresh clone, empty build folder
     - make signoff, three whole sign-off runs: PASS (release 1.0, 29
       checks), PASS (release 1.3 at 78.75 MHz, 30), PASS (release 1.3
       grade, 30), 96 minutes
     - +1.351 / +0.894 / +0.862
     - 0
     - +0.139 / +0.110 / +0.123
     - 0
     - clean
     - 465,962 / 508,340 / 509,664
   * - 14_clock_eco, CI
     - clean checkout of 5d4b7cb, empty HOME
     - .ci/run, 14 steps passed in 831 s beside a sign-off run
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 14_clock_eco, --release
     - the two release 1.3 layouts of that run
     - signoff run --release on each: SIGNOFF PASS, 31 checks, record 17 of
       17 (28 and 25 minutes)
     - +0.894 / +0.862
     - 0
     - +0.110 / +0.123
     - 0
     - clean
     - 508,340 / 509,664
   * - 15_interlock_reset, ECO run 1
     - release 1.4's patch on the grade's release 1.3 layout
     - stopped in the edit: a pin of a held clock-gate copy (ODB-0370)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 15_interlock_reset, ECO runs 2 and 3
     - 91d0aa0, working tree, both layouts
     - routed, own checks all passing, partial sign-off runs of the grade
       (layout, logic, timing: frozen and goals failed on a missing reason,
       then passed) and of the 78.75 MHz function group (passed)
     - +0.57 / +0.61 (stage timer)
     - 0
     - +0.12 / +0.13 (stage timer)
     - 0
     - 0 router violations
     - 508,723 / 510,166
   * - 15_interlock_reset, make signoff
     - 5ed024f, fresh clone, empty build folder
     - make signoff, three whole sign-off runs: PASS (release 1.0, 29
       checks), PASS (release 1.4 at 78.75 MHz, 30), PASS (release 1.4
       grade, 30), 102 minutes
     - +1.351 / +0.894 / +0.866
     - 0
     - +0.139 / +0.110 / +0.124
     - 0
     - clean
     - 465,962 / 508,723 / 510,166
   * - 15_interlock_reset, CI
     - clean checkout of 5ed024f, empty HOME
     - .ci/run, 16 steps passed in 915 s beside a sign-off run
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - 15_interlock_reset, --release
     - the two release 1.4 layouts of that run
     - signoff run --release on each: SIGNOFF PASS, 31 checks, record 17 of
       17 (25 and 24 minutes)
     - +0.894 / +0.866
     - 0
     - +0.110 / +0.124
     - 0
     - clean
     - 508,723 / 510,166

The RTL was frozen at commit da22506, after the first whole sign-off run of
the routed design. A later RTL change needs a reason from a report, a review
or a failing test. One followed: the overflow run of ``05_mutants`` failed on
the frozen RTL, and ``cal_obs_fifo`` was changed at commit 754aec7.
