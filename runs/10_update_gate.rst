Release 1.1: update gate, ECO runs
==================================

Release 1.0 left one weakness of the function open: in the reference model's
long runs the current trims of the segments that the traffic seldom switches
(0 to 9 and 53 to 62) walked at random, by up to 1.0 LSB in 27,000 blocks,
and nothing bounded the walk until a trim saturated. Release 1.1 adds an
update gate and is built as a functional ECO on release 1.0's routed layout.
This record gives the ECO runs up to the layout of release 1.1.
Runs 1 and 2 were made by ``make eco-route`` with the stage as it stood before
commit 3d9f54a (run 2 with the reuse of database nets switched off); run 3
with the stage of 3d9f54a.

The change
----------

The change is ``eco/update_gate.patch``, applied by make to a copy of release
1.0's sources in ``build/eco/src``. Release 1.0's ``rtl/``, ``tb/``,
``constraints/`` and ``flow/`` are unchanged, and ``make route`` rebuilt
release 1.0's layout from them on commit b5bccb5 with a DEF of md5 aeaa93e3,
the closure run's, in 7 minutes 40 seconds.

Each lane counts, over the block's 1,024 instants, the instants at which its
segment is on, off and toggles. A current trim is held (written back
unchanged and still sent on the trim port) when its segment was on or off at
fewer than ``CURRENT_MINIMUM`` instants, and a delay trim when it toggled at
fewer than ``DELAY_MINIMUM``. Both are fields of the new register
``UPDATE_GATE`` (0x0A), which resets to 0x0014 and gives release 1.0's words
at 0. The specification's "Update gate" and "Release 1.1 layout change"
sections and the model study in the patched ``doc/model.rst`` give the
details.

Model figures
-------------

Runs of 30,000 blocks, seeds 7, 8 and 9, *D* = 4, ``STEP_SHIFT`` 0, read at
block 27,000, with "converged" meaning the value at block 8,000. Release 1.0
against the gate at its reset value:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Seed 7
     - Seed 8
     - Seed 9
   * - Current excursion, segments 0 to 9 and 53 to 62
     - 0.25 LSB
     - 0.72 / 0.05
     - 0.84 / 0.05
     - 0.81 / 0.06
   * - Delay excursion, same segments
     - 0.20 ps
     - 0.53 / 0.46, missed
     - 0.61 / 0.65, missed
     - 0.63 / 0.61, missed
   * - Convergence time, blocks
     - 10% slower at most
     - 10,400 / 10,500
     - 11,700 / 11,700
     - 9,000 / 10,400, missed
   * - Rms current error, segments 10 to 52
     - 10% worse at most
     - 0.348 / 0.352
     - 0.367 / 0.362
     - 0.330 / 0.335
   * - Largest single current error
     - no worse
     - 1.27 / 0.94
     - 1.37 / 0.93
     - 0.99 / 0.99
   * - Traffic error, mean of blocks 20,000 to 30,000
     - no worse
     - 0.296 / 0.294
     - 0.305 / 0.305
     - 0.307 / 0.313, missed

The delay trims of those segments do not walk: their gradients sum only over
toggles, so their noise grows with their information, and they keep
converging slowly (28 of the 37 that moved by more than 0.1 ps in release 1.0
ended nearer zero error). A delay gate stops that convergence, and the four
delay settings tried (16/16, 0/16, 8/24, 16/24) cost 6.5 to 8% of traffic
error; the best delay figure was 0.145 ps at 8/24, seed 7. The seed 9 misses
come from that seed's common current error of segments 0 to 9 (-1.08 LSB),
which release 1.0 corrected through those noisy gradients and the gate holds;
current minimums of 16, 20 and 24 all hold it. A dead band (1,024 and 4,096)
and a leak (shifts 10, 12 and 14) were rejected with the figures in the
model study. These three targets stay open with their best figures.

Testbench
---------

The patched bench has twelve runs: release 1.0's ten, bit-exact against the
patched model's cases with the gate at its reset value, a ``gate`` run with
trims held and stepped in one block and a ring write of ``UPDATE_GATE`` during
a replay and an update, and an ``ungated`` run that writes 0 and compares
release 1.0's words. The sign-off command's function group on the patched
copy (``make ci``, step ``eco_function``, on commit 6d3048a in a fresh clone)
passed: design, bench, mutants and coverage. Survivors 26, 90, 95 and 99 are
of the same kinds as release 1.0's (``05_mutants``).

ECO runs
--------

The patch synthesizes with release 1.0's script to 36,182 logic cells and
9,004 registers (release 1.0: 32,716 and 8,263), 741 of them new. The stage
(``make eco-route``, ``flow/eco/``) compares the two synthesized netlists,
takes the changed and new registers' fan-in cones into release 1.0's routed
database, removes dead gates, places the new cells with the rest locked,
repairs, routes incrementally, repairs antennas, fills and writes GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added
     - Removed
     - Moved
     - Nets rerouted
     - Router DRC
     - Setup, func ss (stage)
     - Result
   * - 1, database nets reused by simulated value
     - 4,024 (32 hold)
     - 245
     - 1
     - 4,939
     - 0
     - +0.050 ns
     - equiv failed
   * - 2, cones rebuilt to registers
     - 5,074 before repair
     - 358
     - not reached
     - not reached
     - 163
     - not reached
     - route did not close
   * - 3, nets reused where value, support and structure agree
     - 4,061 (84 hold)
     - 299
     - 0
     - 7,917
     - 0
     - +0.469 ns (sign-off)
     - equiv, frozen, placement, slack, antenna pass

Run 1 routed clean in 7 minutes 20 seconds, and a sign-off run with
``--only frozen,placement,antenna,slack,equiv,rtl,structure,goals`` passed
structure, placement, slack and antenna. It failed ``equiv``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 399 s
           fail registers: 25 of 9004 registers' next states differ from the
           synthesised netlist: u_registers.read_data_q[14], ...

The stage had reused existing nets of the database wherever a new net had
the same simulated value and support, and the sequencer's replay start
enable was matched to a net that differs from it only in states that the
random patterns missed, so ``replay_gate_q`` and ``lane_gate_q`` loaded at
the wrong time. ``frozen`` failed only on an exception that matched nothing.
Run 2 switched the reuse off and rebuilt every cone down to registers,
ports and named cells: 4,333 gates, 358 release 1.0 gates removed, and the
detailed route ended with 163 violations (li1 and met1 shorts and spacing
around the lanes), so extraction stopped.

Run 3 (commit 3d9f54a for the stage, layout in 6 minutes 26 seconds) keeps
the reuse but takes a database net only where the simulated value and the
support agree, and for a nearly constant value the structure too; it also
counts as changed every register whose support or near-constant structure
differs, which finds 299 changed registers where run 1 found 46. It routed
clean, and a sign-off run with ``--only
frozen,placement,antenna,slack,equiv,structure,goals`` on commit bbf66e5's
configuration gave:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  frozen       7 of 7 items passed, 292 s
           note: placement: frozen.except allows 299 changes
           note: clock_tree: frozen.except allows 741 changes
   PASS  antenna      1 of 1 items passed, 296 s
   PASS  slack        42 of 42 items passed, 320 s
   ERROR goals        6 of 8 items passed, 0 s

The two goal errors are the locked bench figures, which a run without
``bench`` does not measure; the five goals of the change passed (cells added
4,061 of 4,800, removed 299 of 380, resized 0, moved 0, nets rerouted 7,917
of 9,600).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0
     - ECO run 3
   * - Setup slack, func at ss
     - +1.351 ns
     - +0.469 ns
   * - Hold slack, worst of func and shift at ss and ff
     - +0.139 ns
     - +0.115 ns (ff)
   * - Hold slack at tt (sign-off's typical corner)
     - not recorded
     - +0.200 ns
   * - Cell area
     - 465,962 um2
     - 506,602 um2
   * - Utilization
     - 47.85% (own script)
     - 48.66%
   * - Hold cells added by the change
     -
     - 84 (479 um2, 0.09% of the cell area)

The setup slack fell by 0.88 ns; the worst path was not read in this
session.

The own checks and the hand-off were then run on the run 3 layout:

- ``make eco-sim-checks``: eight chains with 9,004 scan cells shift clean,
  and no control output is unknown after reset, netlist and patched RTL.
  Each bad input failed.
- ``make eco-check-routed``: hold at tt, hold by class, the hold-buffer share
  (0.46%) and utilization (48.66%) pass. The clock and Gray pointer checks
  fail, because the stage writes no ``10_eco.odb`` for them to read.
- ``make eco-handoff``: every view written and read back clean. Its
  insertion table gives clk_core registers up to 3.815 ns at ss, over the
  specification's 3.5 ns (release 1.0: 3.342 ns). This is a miss of the ECO
  layout: the new lane registers hang on the clock tree's leaves without
  balancing.
- ``make eco-equiv-final`` (the layout's netlist against the patch's
  synthesis) ended undecided: the checker could not pair the clock-gate copies
  of lane groups 2 to 5 and of the capture, whose enable logic the layout
  keeps from release 1.0 while the patch's synthesis builds it differently.
  The sign-off command's ``equiv`` passed on the same layout. An undecided
  proof is a failure, and it stands open.

Run 4 (the stage of the commit that adds this paragraph) hangs the new
registers on copies of leaf buffers (``eco_clock_leaf_*``) where a leaf takes
many. A sign-off run with ``--only
frozen,placement,routing,antenna,slack,equiv`` passed all six checks: setup
+0.506 ns (func, ss), hold +0.108 ns (ff), 0 routing violations, 4,009 cells
added, 299 removed, 0 moved, 8,251 nets rerouted. The own checks gave scan
shift clean through 8 chains, hold buffers 0.37%, hold at tt +0.210 ns,
utilization 48.67%, and clk_core insertion 3.065 to 3.530 ns at ss, 30 ps
over the 3.5 ns limit (90 late sinks under one lane gate). The frozen table
now lists run 4's removed cells.

Runs 5 to 15: clock balance and setup margin
--------------------------------------------

Runs 5 to 15 changed only the stage (commit 01abda2 holds the stage of run
15), each on release 1.0's routed database and the same patch. The insertion
figure is clk_core's register arrivals at ss (func) from the own clock
script's method, read from the run's extracted parasitics; setup is the
stage's own figure at ss (func) after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the stage
     - clk_core insertion, registers
     - Setup (stage)
     - What it showed
   * - 5
     - the twins of one parent net on a copy of that net's driver (a trunk),
       placed at its twins
     - up to 3.686 ns
     - +0.18 ns
     - a trunk 100 um and more from the gate that drives it put 0.08 pF on the
       gate's output and slowed every sink behind it by 0.2 ns
   * - 6
     - trunks beside the driver that they copy; a clock gate's copies follow
       its enable when the patch moves it
     - up to 3.504 ns
     - +0.13 ns
     - the one late leaf was a twin of 22 spread sinks (0.21 pF) on a clock
       gate that drives its leaves itself; the layout's netlist was proven
       equal to the patch's synthesis for the first time
   * - 7
     - twins of 16 sinks at most, placed amid their sinks
     - not reached
     - not reached
     - the router stopped (no pin access for an inverter of the patch):
       repair had moved it off the rows, and the stage legalized only new and
       resized cells
   * - 8
     - moved cells legalized too
     - up to 3.803 ns
     - +0.32 ns
     - ten twins amid their sinks on one clock gate's net, 0.19 pF
   * - 9
     - a copy of the clock gate, on its clock, enable and scan enable, where
       leaves hang on the gate itself
     - up to 3.567 ns
     - +0.11 ns
     - six twins amid their sinks, 250 um from the gate copy, 0.135 pF on it
   * - 10
     - twins beside their trunk or gate copy
     - up to 3.514 ns
     - +0.15 ns
     - the one late leaf was a twin copied from a clkbuf_4
   * - 11
     - twins always of the strongest clock buffer
     - up to 3.459 ns
     - +0.04 ns
     - worst setup path: the enable of the capture clock gate's copies, now on
       the patch's cone and one net for three gates far apart
   * - 12
     - routed repair keeps 0.15 ns of setup (up to three rounds)
     - 2.863 to 3.458 ns
     - +0.51 ns
     - trunks with two or three twins beside them came 0.2 ns before every
       old sink: skew across the three trees in shift 0.734 ns against 0.6
   * - 13
     - a buffer trunk's twins amid their sinks
     - 2.925 to 3.527 ns
     - +0.52 ns
     - early and late at once
   * - 14
     - a parent with three twins or fewer keeps them on its own net
     - 3.066 to 3.558 ns
     - +0.54 ns
     - two distant twins on the config clock gate's parent made its old sinks
       0.17 ns later than in release 1.0 (3.52 ns)
   * - 15
     - a first step measures, on release 1.0's parasitics, the latest sink
       below each parent; a parent within 0.18 ns of the limit takes a trunk
     - 3.066 to 3.463 ns
     - +0.54 ns
     - every own check of the routed layout passes

On the run 12 layout a sign-off run with ``--only
frozen,placement,routing,antenna,slack,equiv`` passed all six checks: setup
+0.838 ns, hold +0.092 ns. On the run 15 layout ``make eco-check-routed``
gave clk_core insertion 3.066 to 3.463 ns (macros 3.112 to 3.281 ns), skew
0.397 ns in clk_core and 0.533 ns across the three trees in shift at ss, hold
at tt +0.210 ns in all three modes, hold met in all 51 class, mode and corner
cells, hold buffers 0.36%, utilization 48.69%, and Gray pointer spreads of
0.89 ns (ss) and 0.26 ns (ff); ``make eco-equiv-final`` proved the layout's
netlist equal to the patch's synthesis, register by register. 4,077 cells
were added (2 hold buffers), 305 removed, none resized or moved.

The clock slew at the sinks
---------------------------

A sign-off run on the run 15 layout with the layout checks alone (``--only``,
all but the function group) passed 22 checks and failed ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 738 s
           fail slew/func/tt_025C_1v80: 217.48 ps (at most 150), g_lane[19].u_lane.off_count_q[0]$_DFF_PP0_/CLK; 168 of 9004 pins over
           fail slew/shift/tt_025C_1v80: 217.48 ps (at most 150), ...

The twins that stand beside their trunk each drive a wire of up to 250 um to
their sinks (up to 15 of them), and a few release 1.0 leaves took up to seven
new sinks directly. Three more runs tried to meet both the slew and the
insertion limit. The slews below are at tt, read by a short script of this
investigation that is not in the repository; on the run 15 layout it gave
the sign-off command's worst pin and value (217 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the stage of run 15
     - Result
   * - 16
     - twins amid their sinks, four a trunk, old leaves take two new sinks
       at most; stopped after the edit
     - the placement estimate put release 1.0 leaves of one lane gate at
       3.57 ns, under three twins hung on their parent net
   * - 17
     - twins of eight sinks at most, old leaves take two new sinks at most
     - insertion 2.983 to 3.486 ns, 65 sinks over 150 ps (worst 194 ps),
       skew across the three trees in shift 0.617 ns against 0.6
   * - 18
     - every parent's twins on trunks of four, the twins amid their sinks;
       stopped after the edit
     - the placement estimate put the old leaves of one lane gate at 3.68 ns:
       five trunks on one clock gate's output slowed the gate

No variant of runs 16 to 18 met the slew, skew and insertion limits at once.
Run 19 rebuilt run 15's stage (commit 01abda2) by ``make eco-route`` with the
same stage report and the same frozen list (compared with diff); its layout
is the one that the first ``--release`` run judged
(`11_release_1_1.rst <11_release_1_1.rst>`_).

Run 20: compact twins, sized on the placement estimate
------------------------------------------------------

Reading run 19's twins on its extracted parasitics at tt showed the cause:
the stage cut a leaf's new sinks into strips by x alone, so that a twin's
sinks spread over up to 540 um (net half perimeter) and its routed net ran
650 to 780 um, and the twin stood beside its trunk, away from all of them.
Twins of eight sinks (run 17) were no better, for the same reason.

The stage of run 20 (commit 7d81de1):

- gathers the new sinks below each parent net and halves them along the
  longer side of their box until a group holds sixteen sinks within 150 um
  (wider only where the parent's trunks would otherwise take more than
  twelve twins); each group gets a twin amid it;
- hangs a parent's twins on one or two copies of the parent's driver, six
  twins to a trunk, beside the driver; where a clock gate drives the parent's
  driver, the gate is copied too and its copy drives one trunk of eight (a
  second trunk on a gate's output made the gate's old sinks 0.04 ns later in
  the placement estimate), and a gate that drives leaves itself is copied as
  before, three twins to a copy;
- gives the old leaves no new sinks;
- sizes the twins (clkbuf_2 to clkbuf_16) and the buffer trunks in rounds on
  the placement parasitics at ss: a twin grows when its sinks' slew exceeds
  0.16 ns, or when they arrive after 3.40 ns and its load is felt; a light
  late twin shrinks to ease its trunk; a twin whose sinks arrive before
  3.10 ns shrinks, and so does a trunk all of whose twins do. The slew bound
  stands for 150 ps at tt: on run 19's layout the routed slew at tt was 0.68
  to 0.84 times the placement estimate at ss;
- and the headroom step of run 15 is no longer needed.

The stage's log (placement estimate, ss): 73 twins (43 clkbuf_8, 29
clkbuf_16, 1 clkbuf_4) under 38 copies of clock buffers and gates; the
twins' sinks 3.114 to 3.441 ns, worst sink slew 0.159 ns; every clk_core sink
3.113 to 3.455 ns. Routed (``make eco-route``, 7.4 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
     - Read by
   * - Clock slew at register pins, tt
     - 217 ps, 168 of 9,020 over 150 ps
     - 140 ps, none over
     - tt script of this investigation
   * - clk_core insertion at ss, registers
     - 3.066 to 3.463 ns
     - 3.057 to 3.469 ns
     - ``make eco-check-routed``
   * - Skew in clk_core / across the three trees in shift, ss
     - 0.397 / 0.533 ns
     - 0.413 / 0.532 ns
     - ``make eco-check-routed``
   * - Hold at tt, three modes
     - +0.210 ns
     - +0.230 ns
     - ``make eco-check-routed``
   * - Hold buffers
     - 0.36%
     - 371, 0.36%
     - ``make eco-check-routed``
   * - Setup after routing, func at ss
     - +0.54 ns
     - +0.56 ns
     - stage report
   * - Cells added, removed; nets routed again
     - 4,077, 305; 8,234
     - 4,110, 305; 5,565
     - stage report

The worst tt slew of run 20, 140 ps, is at a release 1.0 leaf
(``clknet_leaf_22_clock_tap_6_clock``); the twins' worst is lower. Every
check of ``make eco-check-routed`` passed (hold by class 0 of 51 missed,
utilization 48.69%, Gray pointer spread 0.89 ns at ss).

Open
----

- Three model targets are missed, with the figures and causes above.

The sign-off runs of release 1.1 on run 20's stage are in
`11_release_1_1.rst <11_release_1_1.rst>`_.
