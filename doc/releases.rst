Scheldt-CAL releases
====================

A release of ``scheldt_cal`` is a commit whose fresh clone rebuilds the
layout from the checkout and passes the whole sign-off run. Release 1.0 is
the block's first release, at 78.75 MHz. Release 1.1 adds the update gate to
that layout as a functional ECO. Release 1.2 is the 2.8 GS/s speed grade.
Release 1.3 is a clock ECO on the routed layouts of releases 1.1 and 1.2.
Release 1.4 mends three RTL faults by a functional ECO on the two release 1.3
layouts, and its two layouts are the ones delivered.

Timing is at the slow corner (ss, 100 C, 1.60 V) unless noted. The SRAMs
have typical views only, so every figure of timing, power or IR drop through
them is an estimate. The table of targets against results for each release
is in the README.

Release 1.0
-----------

Release 1.0 is commit 0a4881c. Its RTL, constraints and flow are those of the
closure run (commit 3883ec1), and its routed DEF is that run's, byte for byte
(md5 aeaa93e3). The commits between them drop an own check that repeated one
of the sign-off command's, and bring the documents and ``runs/signoff.csv``
to the closure run.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - ``make signoff SIGNOFF_FLAGS=--record`` on 3883ec1, fresh clone, empty
       build folder (the closure run, 66 minutes)
     - SIGNOFF PASS, 28 checks passed, every own check passing
     - `Closure run at the final limits <../runs/07_closure.rst>`__
   * - ``make signoff`` on 0a4881c, fresh clone, empty build folder
       (61 minutes)
     - SIGNOFF PASS, 29 checks passed, the ``record`` check's 17 figures
       within 2% of the closure run's (all equal), every own check passing
     - `Release 1.0 <../runs/09_release.rst>`__
   * - ``signoff run signoff/scheldt_cal.toml --release`` on that layout, from
       the working checkout of 0a4881c (44 minutes)
     - SIGNOFF PASS, 30 checks passed, ``lock`` and ``record`` among them,
       nothing open
     - `Release 1.0 <../runs/09_release.rst>`__

In the closure run ``lock`` had no locked copy of the specification's limits
to compare in the fresh clone and reported not applicable. It passes in the
working checkout. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge, and ``record`` wrote the figures rather than compare them.
No item was pending, so there is no ``signoff/pending`` file.

The project's own scripts, run by ``make check-routed`` on the routed design,
gave hold at tt of +0.260 ns in ``func`` and +0.160 ns in ``shift`` and
``capture``, hold met in every class, mode and corner (`Hold closure by
class <../runs/08_hold_classes.rst>`__), and hold buffers at 0.39% of the
standard-cell area against 8%. Each script failed as it should on a bad
input (``make check-routed-bad-input``). ``make handoff`` writes GDS, LEF,
Liberty and SPEF for ss, tt and ff, the netlist, the constraints of
``func``, ``shift`` and ``capture``, and the measured clk_core insertion
(``clock_insertion.txt``), and reads each view back in a session of its own
(`Hand-off views <../runs/06_handoff.rst>`__). The top level's side is given
in *Scheldt-CAL integration notes*.

Closed
~~~~~~

Release 1.0 closed the specification's limits at RTL freeze (1,536 cycles a
block, an outline of at most 5,360,000 um2). Every SRAM input is held to
0.5 ns of slew, with 0.37 ns at ss and 0.15 ns at ff measured. The Gray
pointers are bounded to half a clk_obs period (6.349 ns), with a bit spread
of 0.90 ns at ss measured. The scan capture cycle is constrained, repaired
and checked for hold, and hold is analysed by class. The hand-off views are
written with a check of each, and the integration notes are written. A fault
of the FIFO's overflow flag across a core reset was found by a new test and
fixed in the RTL (commit 754aec7), the one change of the frozen RTL.

Open
~~~~

- Five mutants survive although both mutant bars are met (28 of 30 and 17 of
  20). Mutants 24 and 29 (all modules) and 90 and 99 (control) change
  nothing at the ports and registers that the specification defines, and 95
  (control) changes only the cycle timing of overflow reports, which the
  specification leaves open (`Surviving mutants and the missed branch
  <../runs/05_mutants.rst>`__).
- The sign-off configuration excludes one source line from coverage, the
  hold arm of ``cal_registers`` (``end else if (register_write) begin``),
  which the coverage check counts as two points, its line and its branch.
  The registers' clock gate opens only when the arm can't be taken, so no
  functional input reaches it, and no test covers it.
- In the reference model's long runs the trims of the segments that switch
  least (0 to 9 and 53 to 62) walk at random, by up to 1.0 LSB in 27,000
  blocks, because their gradients are mostly noise. Release 1.0 has no leak
  and no update gate. Release 1.1 adds the gate.
- The testbench's convergence check uses plant errors 8 times (current) and
  4 times (delay) the reference model's, so that it converges within its
  time. The bit-exact comparison of every trim word does not depend on them.
- clk_obs insertion is 1.45 ns (mean, ss) where the specification asks for
  about 1.0 ns. Hold at the obs inputs is met with +0.75 ns at the top level.
- The kit's scan flip-flops check hold on D and SCD in every mode, so
  ``shift`` and ``capture`` time the same paths, and ``func`` the SCD hops
  too. That is pessimistic and costs a few hold buffers, and no exception
  separates them.
- The sign-off command does not check metal density, treats the SRAMs as
  black boxes in DRC and LVS, and holds the clock trunk's non-default-rule
  nets to the LEF's spacing rather than to the rule's. Activity for power
  comes from a run without cell delays.
- Equivalence compares the netlist with ``scan_en`` at 0 and leaves the scan
  outputs out. The scan chains are covered by the project's own shift
  simulation.
- The crossing check is structural. Gray coding, pulse widths and data
  stability are left to the testbench, and the pointer spread to the
  project's own script.
- The split of the 3% IR budget between this block and the top level (1.5%
  each, *Scheldt-CAL integration notes*, section Power) is a proposal, and
  the hand-off views have not been used in a top-level run.
- In a fresh clone without the locked copy of the limits, the sign-off
  command's ``lock`` check reports not applicable. Release 1.1's fresh-clone
  run had the locked copy beside it, and ``lock`` passed.

Release 1.1
-----------

Release 1.1 is commit 486ad81. It adds an update gate, so that a trim whose
segment was on, or off, at nearly every instant of a block is not stepped in
that block. The gate's thresholds are the fields of the new register
``UPDATE_GATE`` (0x0A), and a value of 0 gives release 1.0's trim words. The
patched specification gives the function in its section Update gate and the
layout change in its section Release 1.1 layout change.

The release is built as a functional ECO on release 1.0's routed layout. The
RTL, testbench, reference model, cases and specification change by the patch
``eco/update_gate.patch``, which make applies to a copy in ``build/eco/src``.
The layout change is the scripted stage in ``flow/eco/`` on release 1.0's
routed database (``make eco-route``). Release 1.0's sources are unchanged and
still rebuild its layout (DEF md5 aeaa93e3). The ECO layout's DEF from the
fresh-clone ``make signoff`` of 486ad81 (``build/eco/flow/final.def``) has
md5 e418c8fe9b168fa05b42f938d1c2c9ed.

.. figure:: eco_layout.png
   :width: 60%

   ECO layout. Release 1.0 cells are grey, cells added by the change red, and
   the clock buffers and gate copies that the change added blue.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - ``make signoff SIGNOFF_FLAGS=--record`` on 486ad81, fresh clone, empty
       build folder (119 minutes)
     - SIGNOFF PASS for release 1.0 (29 checks) and for the ECO (30 checks,
       ``frozen`` and ``goals`` among them), every own check passing on both
       routed designs, and the ECO layout's netlist proven equal to the
       patch's synthesis, register by register
     - `Release 1.1: sign-off runs <../runs/11_release_1_1.rst>`__
   * - ``signoff run signoff/scheldt_cal_eco.toml --release`` on that run's
       ECO layout, with its own output folder (50 minutes)
     - SIGNOFF PASS, 31 checks passed, ``lock`` and ``record`` among them,
       nothing open
     - `Release 1.1: sign-off runs <../runs/11_release_1_1.rst>`__

The first attempt, on the ECO stage of commit 01abda2 (ECO run 19), failed
the ``clocks`` check on clock slew at tt, 217.48 ps against 150 ps, with 168
of 9,004 pins over. The stage of commit 7d81de1 (ECO run 20) met it with
131.03 ps. The ECO runs and their causes are in `Release 1.1: update gate,
ECO runs <../runs/10_update_gate.rst>`__.

Figures of the change
~~~~~~~~~~~~~~~~~~~~~

The model figures come from the patched model study, in runs of 30,000 blocks
read at block 27,000. The change figures come from the ECO sign-off run of
the fresh-clone ``make signoff`` of 486ad81.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.1
   * - Walk of current trims, segments 0 to 9 and 53 to 62 (model)
     - 0.25 LSB
     - 0.72 to 0.84 LSB
     - 0.05 to 0.06 LSB
   * - Walk of delay trims, same segments (model)
     - 0.20 ps
     - 0.53 to 0.63 ps
     - 0.46 to 0.65 ps, missed
   * - Convergence time, seed 9 (model)
     - 10% slower at most
     - 9,000 blocks
     - 10,400 blocks, missed
   * - Traffic error, seeds 7, 8, 9 (model)
     - no worse
     - 0.296, 0.305, 0.307 LSB
     - 0.294, 0.305, 0.313 LSB, seed 9 missed
   * - Cells added, removed, resized, moved
     - 4,800, 380, 200, 100 at most
     -
     - 4,079, 303, 0, 0
   * - Nets rerouted
     - 9,600 at most
     -
     - 8,148

The ``frozen`` check, against release 1.0's routed DEF, kept the ports, pins,
pin order and outline, and held placement and the clock tree but for the
listed exceptions: the 303 cells that the change removes and 852 clock-tree
changes (the new registers' clock pins, the 73 clock twins, their trunks and
the gate copies).

Closed
~~~~~~

Release 1.1 closed the following:

- the update gate, chosen with the reference model, with a dead band and a
  leak rejected on their figures
- the patched testbench, bit-exact against the patched model, with a held
  and a stepped trim, the release 1.0 setting, a ring write during an update
  and each reset in mid-update
- mutants on the changed modules
- the ECO as a scripted stage that takes the changed cones in by register
  name, sweeps dead gates, places with the rest locked, gives the new
  registers clock twins sized on the placement estimate, repairs, routes
  incrementally and writes GDS
- the layout's netlist proven equal to the patch's synthesis, and that
  synthesis proven equal to the patched RTL
- the ``[frozen]`` table and the change goals
- on the ECO layout, the clock slew, insertion and skew, hold at tt and by
  class, the hold-buffer share, utilization, the Gray pointer spread, scan
  shift and the reset simulation
- the ECO's hand-off views, each read back
- both releases signed off by one ``make signoff`` from a fresh clone

Open
~~~~

- Three model targets are missed, each after three attempts: the delay
  trims' walk (0.46 to 0.65 ps against 0.20 ps), seed 9's convergence
  (+16%) and its traffic error (0.313 against 0.307 LSB). The delay trims of
  those segments do not walk but keep converging slowly, and the four delay
  gate settings tried stopped that and cost 6.5 to 8% of traffic error. The
  seed 9 misses come from that seed's common current error in segments 0 to
  9 (-1.08 LSB), which release 1.0 corrected through the noisy gradients and
  the gate holds.
- The ECO stage balances the new clock leaves on the placement estimate and
  does not correct them on the routed parasitics. The routed margins are
  0.031 ns to the insertion limit and 0.068 ns to the skew limit across the
  three trees in shift. Release 1.3 restores the margins (0.151 ns and
  0.187 ns) but leaves the twins, which no fix on the routed parasitics
  made earlier.
- Four mutants survive (29 of 30 and 17 of 20 killed). In the function
  group's run on the patched copy the survivors were 26, 90, 95 and 99, of
  the same kinds as release 1.0's.
- Release 1.0's open items on coverage, the testbench's plant errors,
  clk_obs insertion, the scan flip-flops' hold checks, what the sign-off
  command leaves out and the IR budget split stand for release 1.1 too.

Release 1.2
-----------

Release 1.2 is commit 58d6a46, the 2.8 GS/s speed grade. It is release
1.1's function, the RTL with the update gate's patch, synthesized and laid
out anew with clk_core and clk_obs at 87.5 MHz (11.428 ns). The period
enters once, in the grade's sign-off configuration, and releases 1.0 and 1.1
still build to their DEFs (md5 aeaa93e3 and e418c8fe) with the same resolved
constraints and the released testbench. The grade's testbench is release
1.1's with a patch of its own, ``grade/testbench_timing.patch`` (final in
commit c6a4cca; the commits up to 58d6a46 change only documents), which
times the stimulus by clock edges and design events. Its records are `The 2.8 GS/s
grade <../runs/12_grade_2g8.rst>`__ for the layout and `The grade's
testbench and its sign-off <../runs/13_grade_testbench.rst>`__.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - ``make signoff SIGNOFF_FLAGS=--record`` on 58d6a46 (final
       testbench patch), fresh clone, empty build folder (90 minutes)
     - SIGNOFF PASS for release 1.0 (29 checks, DEF md5 aeaa93e3), for the
       ECO (30 checks, e418c8fe) and for the grade (29 checks, 2b409ca0),
       every own check passing on the three routed designs
     - `The grade's testbench and its sign-off <../runs/13_grade_testbench.rst>`__
   * - ``make release-run-2g8`` (``signoff run
       signoff/scheldt_cal_2g8.toml --release``) on that run's grade
       layout, with its own output folder (25 minutes)
     - SIGNOFF PASS, 30 checks passed, ``lock`` and ``record`` (17 of 17)
       among them, nothing open
     - `The grade's testbench and its sign-off <../runs/13_grade_testbench.rst>`__
   * - Earlier: ``make signoff SIGNOFF_FLAGS=--record`` on edc9b61 (first
       version of the patch), fresh clone (165 minutes), and its
       ``--release`` run (43 minutes)
     - SIGNOFF PASS for the three designs with the same figures and DEF
       md5s, and 30 checks in the ``--release`` run; the patch changed
       after the reviews, so these runs no longer judge it
     - `The grade's testbench and its sign-off <../runs/13_grade_testbench.rst>`__

Closed
~~~~~~

- Release 1.1's paths read at 11.428 ns: the lane term stage (-0.381 ns) and
  the capture clock gate enables (-0.378 ns) failed there, and the lane
  accumulate met by +0.006 ns.
- The grade's own synthesis (36,894 logic cells, 9,004 registers) and a
  floorplan derived from it at 46.00% and 1.616:1, an outline of
  5,448,407 um2, which the locked limits bound at 5,460,000 um2.
- Timing in both modes at every corner: setup +0.878 ns in ``func`` at ss,
  hold +0.131 ns (ff), +0.260 ns at tt, and every hold class met, with hold
  buffers at 0.42% of the standard-cell area. No ECO on the routed database
  was needed.
- clk_core insertion 3.054 to 3.466 ns (registers) and 3.275 to 3.444 ns
  (macro pins) at ss, skew 0.412 ns in clk_core and 0.562 ns across the three
  trees in shift.
- DRC, LVS, antennas, the grid, equivalence of the synthesized and routed
  netlists, scan shift through eight chains, the reset simulation and the
  hand-off views with every check passing.
- Three faults of the flow that the shorter period brought out, each fixed
  at its cause without changing release 1.0's layout: a tap padded past the
  insertion limit by a late macro below it, a hold buffer left with a long
  wire, and 66 output ports left without a buffer.
- The testbench's own timing at 87.5 MHz. The three runs that failed
  (``workload`` seed 1, ``resets`` seed 5, ``gate`` seed 10) pass with the
  grade's patch, as do the other fifteen bench items, both gate-level
  netlists, coverage (100% of lines and branches), mutants (29 of 30 and 18 of
  20), power (126.4 mW at the typical corner), IR drop (0.042% of VGND) and
  both bench goals (1,536 cycles a block, the last trim 133 cycles after the
  last pass).
- Release 1.1 with the patched testbench at 78.75 MHz: every run passes,
  coverage is 100% with the same exclusion, and all 51 mutants end as in
  release 1.1's run.

Open
~~~~

- The ``workload`` run's convergence checks pass on where the capture
  windows fall in the traffic loop. Of twelve power-up release cycles, 1, 4,
  5 and 7 fail at both periods (delay error 3.139 to 3.292 LSB against
  3.094, and at 1 and 4 the current check too), and release 1.0 fails
  placement 1 (3.111 LSB). The checks sample a still falling, noisy error at
  120 updates, and the update gate slows the delay convergence by 0.135 LSB
  on average there, through the current trims of the edge segments that it
  holds. Over 480 updates both releases end at 2.08 LSB. The limits are
  unchanged.
- One narrow band in which the grade's testbench is weaker than the
  released one at 87.5 MHz: a model that samples ``UPDATE_GATE`` 316 to 336
  cycles after the replay start passes the boundary blocks of ``gate``,
  since their first two writes follow the update by one ring frame, which
  takes 214 core cycles there against 193 (design review, R-8).
- The released core-reset case of the ``resets`` run lands after the update
  that its comment says it cuts, at both periods. A core reset inside an
  update is made by the run's last case.
- ``latency`` seed 2 passes its current check by 0.005 LSB.
- Tight own margins: 0.562 ns of skew across the three trees in shift
  against 0.6 ns, and register insertion 34 ps under the 3.5 ns limit.
  Release 1.3 restores them (0.412 ns and 3.338 ns).
- The own power estimate (128.79 mW) agrees with the sign-off figure
  (126.4 mW) within 1.9%, but splits it differently between the
  SRAMs and the standard cells. It is no longer part of ``make signoff``.

Release 1.3
-----------

Release 1.3 is one scripted clock ECO stage on each of the two routed
databases that were delivered before it: release 1.1's at 78.75 MHz (DEF md5
e418c8fe) and the grade's at 87.5 MHz (2b409ca0). The RTL, the patches, the
testbenches, the constraints and the stages that build those two databases
are unchanged, so ``make`` still builds releases 1.0, 1.1 and 1.2 byte for
byte. The stage adds a second clk_core root buffer, gives the second
clk_scan delay stage a shorter delay cell and puts a buffer ahead of the
ring mux's scan input. Each layout has its own sign-off configuration
(``signoff/scheldt_cal_r13.toml``, ``signoff/scheldt_cal_2g8_r13.toml``) with
the locked limits of its clock, a ``[frozen]`` table against its base DEF and
goals for what the ECO may change. Its record is `Release 1.3, the clock ECO
<../runs/14_clock_eco.rst>`__.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - ``make signoff SIGNOFF_FLAGS=--record`` on 5d4b7cb, fresh clone,
       empty build folder (96 minutes)
     - SIGNOFF PASS for release 1.0 (29 checks, DEF md5 aeaa93e3), for
       release 1.3 at 78.75 MHz (30 checks, 46d6fffc) and for release 1.3's
       grade (30 checks, 8c497d9f), every own check passing on the three
       layouts. Releases 1.1 and 1.2 were rebuilt to e418c8fe and 2b409ca0
       as the bases and not judged again.
     - `Release 1.3, the clock ECO <../runs/14_clock_eco.rst>`__
   * - ``make release-run-r13-eco`` and ``make release-run-r13-2g8``
       (``signoff run ... --release``) on that run's two release 1.3
       layouts, each with its own output folder (28 and 25 minutes)
     - SIGNOFF PASS for each, 31 checks passed, ``lock``, ``frozen``,
       ``goals`` and ``record`` (17 of 17) among them, nothing open
     - `Release 1.3, the clock ECO <../runs/14_clock_eco.rst>`__

Figures of the change
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3, 78.75 MHz
     - Release 1.2 (grade)
     - Release 1.3, grade
   * - clk_core registers at ss, buf_2 driver at the pin (own script)
     - 3.057 to 3.469 ns
     - 2.936 to 3.349 ns
     - 3.054 to 3.466 ns
     - 2.926 to 3.338 ns
   * - Skew across the three trees in shift, ss / ff (own script)
     - 0.532 / 0.181 ns
     - 0.413 / 0.154 ns
     - 0.562 / 0.188 ns
     - 0.412 / 0.164 ns
   * - clk_obs from an ideal edge at ss (hand-off table, mean)
     - 1.452 ns
     - 1.452 ns
     - 1.411 ns
     - 1.411 ns
   * - Setup / hold, worst over modes and corners (sign-off)
     - +0.889 / +0.110 ns
     - +0.894 / +0.110 ns
     - +0.878 / +0.131 ns
     - +0.862 / +0.123 ns
   * - Hold buffers (own script)
     - 0.36%
     - 0.36%
     - 0.42%
     - 0.42%
   * - Clock power of the sustained workload (sign-off, tt)
     - 20.63 mW
     - 20.65 mW
     - 21.84 mW
     - 21.86 mW

Closed
~~~~~~

- clk_core insertion at ss under 3.40 ns on both layouts (3.349 and
  3.338 ns), by a second root buffer that speeds up every branch rather than
  pads added to the early ones.
- Skew of 0.50 ns at most in each domain and across the three trees in
  shift, at ss and ff, on both layouts (worst 0.413 ns).
- The plan's clk_obs figure, corrected with its derivation from the
  observation budgets (plan, Clock tree). Hold at the obs inputs holds with
  +0.64 ns at ss without a hold buffer at 1.41 to 1.45 ns of insertion.
- Hand-off views of both release 1.3 layouts, written and checked by
  ``make r13-eco-handoff`` and ``make r13-2g8-handoff``.

Open
~~~~

- The twins of the update gate's registers in release 1.1's layout stay
  about 0.12 ns later than their gate's own registers. Four ways of moving
  them earlier on the routed parasitics each made them later (clock ECO runs
  2, 3, 4 and 6).
- The release's target for clk_obs (within 0.1 ns of 1.0 ns from the pin at
  ss) is not met: a tree that reaches it (1.000 to 1.053 ns, clock ECO run 2)
  puts 236.7 ps of slew on the obs registers at tt, over the sign-off limit
  of 150 ps, and the plan's figure is corrected instead.
- The open items of releases 1.1 and 1.2 that the clock ECO does not touch stay
  open for the release 1.3 layouts: the convergence of the ``workload`` run
  at some window placements, the ``UPDATE_GATE`` band of the grade's
  testbench, the late core-reset case of ``resets``, ``latency`` seed 2 by
  0.005 LSB and the typical-only SRAM views.

Release 1.4
-----------

Release 1.4 is commit 5ed024f. It mends three faults of release 1.1's RTL,
which every later release carried, and carries the mends into the two routed
databases of release 1.3 (DEF md5 46d6fffc at 78.75 MHz, 8c497d9f for the
grade) by release 1.1's ECO stages:

- Interlock 2 counted its 256 cycles from the update unit's done pulse, two
  cycles after the last trim transfer *T*, and decided the boundary in
  between on the count left from the update before. A capture could start in
  *T* + 3, with every trim changing inside its block, and boundaries from
  *T* + 256 to *T* + 259 were lost. The count now runs so that the first
  boundary allowed is *T* + 256.
- The observation FIFO wrote slot 0 on every clk_obs edge while its write
  side was held in reset, and the read side could still deliver that word
  in the two clk_core cycles before it saw the reset. A window could then
  complete with a sample from after the reset.
- The ring side of the command crossing rewrote its command word when a
  frame ended during a ring reset, while the core could still accept the
  request that the reset had cleared.

The change is ``eco/interlock_reset_writes.patch``, applied by ``r14.mk`` to a
copy after the update gate's patch (and for the grade after its testbench
patch), so every earlier release still builds from the checkout as it did.
The patch also extends the ``stalls`` and ``resets`` runs of the testbench.
Each layout has its own sign-off configuration
(``signoff/scheldt_cal_r14.toml``, ``signoff/scheldt_cal_2g8_r14.toml``) with
the locked limits of its clock, a ``[frozen]`` table against its base DEF and
goals for what the ECO may change. Its record is `Release 1.4, interlock 2
and the writes of a side in reset <../runs/15_interlock_reset.rst>`__.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - ``make signoff SIGNOFF_FLAGS=--record`` on 5ed024f, fresh clone,
       empty build folder (102 minutes)
     - SIGNOFF PASS for release 1.0 (29 checks, DEF md5 aeaa93e3), for
       release 1.4 at 78.75 MHz (30 checks, 2101cd7d) and for release 1.4's
       grade (30 checks, 4a109b88), every own check passing on the three
       layouts. Releases 1.1, 1.2 and 1.3 were rebuilt to e418c8fe,
       2b409ca0, 46d6fffc and 8c497d9f as the bases and not judged again.
     - `Release 1.4 <../runs/15_interlock_reset.rst>`__
   * - ``make release-run-r14-eco`` and ``make release-run-r14-2g8``
       (``signoff run ... --release``) on that run's two release 1.4
       layouts, each with its own output folder (25 and 24 minutes)
     - SIGNOFF PASS for each, 31 checks passed, ``lock``, ``frozen``,
       ``goals`` and ``record`` (17 of 17) among them, nothing open
     - `Release 1.4 <../runs/15_interlock_reset.rst>`__

Figures of the change
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 78.75 MHz
     - Release 1.4, 78.75 MHz
     - Release 1.3, grade
     - Release 1.4, grade
   * - Setup / hold, worst over modes and corners (sign-off)
     - +0.894 / +0.110 ns
     - +0.894 / +0.110 ns
     - +0.862 / +0.123 ns
     - +0.866 / +0.124 ns
   * - Cells added, removed, resized, moved by the ECO (sign-off)
     - 2, 0, 1, 0
     - 148, 88, 0, 0
     - 2, 0, 1, 0
     - 139, 70, 0, 0
   * - Nets routed again by the ECO (sign-off)
     - 8
     - 791
     - 6
     - 775
   * - Hold buffers (own script)
     - 0.36%
     - 0.42%
     - 0.42%
     - 0.47%
   * - Synthesized cells (sign-off)
     - 36,194
     - 36,329
     - 36,906
     - 37,023
   * - Power of the sustained workload, tt (sign-off)
     - 117.5 mW
     - 117.5 mW
     - 126.4 mW
     - 126.5 mW

Closed
~~~~~~

- The first code boundary that interlock 2 allows after an update lies in
  cycle *T* + 256, shown at the ports by the ``stalls`` run at 3, 254 and
  255 cycles (no capture) and 256 to 259 cycles (capture), at both periods.
- A window cut by an observation reset in its last cycles completes with
  the words written before the reset, or aborts, over 128 FIFO epochs of the
  ``resets`` run at both periods.
- Neither side of a crossing writes a word while it is held in reset.

Open
~~~~

- The ring command word's mend has no test: its fault needs the core to
  hold a cleared request behind an earlier command for longer than one
  frame, which the 2,400 ns bound on a command rules out.
- The testbench builds only the 21-lane design, so the new cases have not
  been run at 16 lanes.
- The open items of releases 1.1 to 1.3 that the change does not touch stay
  open for the release 1.4 layouts: the convergence of the ``workload`` run
  at some window placements, the ``UPDATE_GATE`` band of the grade's
  testbench, the late core-reset case of ``resets``, ``latency`` seed 2 by
  0.005 LSB, the update gate's twins in the 78.75 MHz layout, the clk_obs
  target and the typical-only SRAM views.
