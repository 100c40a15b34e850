Release 1.1: sign-off runs
==========================

This record gives the runs that were to sign off release 1.1, the update
gate built as a functional ECO on release 1.0's routed layout (cause, change
and ECO runs in ``10_update_gate``). Release 1.1 is not signed off: the
sign-off command's ``clocks`` check fails on the clock slew at the new
registers, and the whole ``make signoff`` of both releases has not ended in
one run. Every figure below names its run.

Release 1.0 in ``make signoff`` from a fresh clone
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 01abda2, in a fresh clone
with an empty build folder and the locked copy beside it, started at 19:07.
Its release 1.0 half ended at 20:09, 62 minutes in:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  lvs          11 of 11 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 2796 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scheldt_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 15 figures it wrote equal those of ``runs/signoff.csv`` (the file did not
change), and the routed DEF is the closure run's (md5 aeaa93e3). Its own
checks gave release 1.0's figures: clk_core insertion 3.063 to 3.342 ns
(registers) at ss, the three trees in shift within 0.518 ns, hold at tt
+0.260 ns (``func``) and +0.160 ns (``shift``, ``capture``), hold met in
all 51 class, mode and corner cells, hold buffers 0.39%, utilization 47.85%,
Gray pointer spread 0.90 ns at ss, eight chains shifting clean and no
control output unknown after reset; each check failed on its bad input, and
every hand-off view was written and read back clean.

The run was stopped by hand as its ECO half began, since a sign-off run with
the layout checks on the same ECO layout had already failed ``clocks``
(``10_update_gate``, "The clock slew at the sinks"), and the time was spent
on the stage. The ECO half was not run from the fresh clone.

The ECO in the working checkout
-------------------------------

On commit 01abda2's stage, in the working checkout whose release 1.0 layout
is the same (DEF md5 aeaa93e3):

- ``make eco-route`` (ECO run 19, 10 minutes) rebuilt the ECO layout with
  run 15's stage report and frozen list.
- ``make eco-check-routed``: every check passes. clk_core insertion 3.066 to
  3.463 ns (registers) and 3.112 to 3.281 ns (macro clock pins) at ss; skew
  0.397 ns in clk_core and 0.533 ns across the three trees in shift at ss;
  hold at tt +0.210 ns in ``func``, ``shift`` and ``capture``; hold met in
  all 51 class, mode and corner cells; hold buffers 373 (1,842 um2, 0.36%);
  utilization 48.69%; Gray pointer spread 0.89 ns (ss) and 0.26 ns (ff).
- ``make eco-check-routed-bad-input``: each check failed on its bad input.
- ``make eco-sim-checks``: eight chains with 9,004 scan cells shift clean,
  and no control output is unknown after reset, netlist and patched RTL;
  ``make eco-sim-checks-bad-input`` failed as it should.
- ``make eco-handoff``: 116 view checks pass, none fails; each bad input
  failed. The hand-off insertion table gives clk_core registers 2.817 to
  3.214 ns at ss, from the clock port.
- ``make eco-equiv-final``: the layout's netlist equals the patch's
  synthesized netlist, register by register (the equivalence checker exits
  0), which ``make eco-equiv`` proves equal to the patched RTL.
- ``make sram-slew`` on the ECO layout: worst SRAM input slew 0.372 ns at ss
  and 0.154 ns at ff (limit 0.5 ns).
- ``make eco-picture``: ``doc/eco_layout.png``, 3,981 cells and 80 clock
  buffers and gate copies added (fill, taps and diodes left out).

``signoff run signoff/scheldt_cal_eco.toml --record --only
bench,design,size,structure,placement,slack,power,exceptions,constrained,routing``
(its own output folder) passed all ten checks and wrote the ECO's 15 figures
to ``runs/signoff.csv``: 36,194 synthesized cells, setup +0.874 ns, hold
+0.102 ns, power 118.04 mW, bench block 1,536 cycles and trim update 133
cycles.

``--release`` on the ECO's configuration
----------------------------------------

``signoff run signoff/scheldt_cal_eco.toml --release`` on the ECO run 19
layout, in the working checkout, with its own output folder, took 49
minutes and ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  crossings    7 of 7 items passed, 274 s
   PASS  grid         7 of 7 items passed, 327 s
   PASS  placement    4 of 4 items passed, 365 s
   PASS  antenna      1 of 1 items passed, 511 s
   PASS  bench        18 of 18 items passed, 516 s
   PASS  coverage     4 of 4 items passed, 522 s
   PASS  parasitics   3 of 3 items passed, 551 s
   PASS  electrical   19 of 19 items passed, 552 s
   PASS  slack        42 of 42 items passed, 556 s
   PASS  corners      12 of 12 items passed, 557 s
   PASS  power        5 of 5 items passed, 693 s
   PASS  frozen       7 of 7 items passed, 696 s
           note: placement: frozen.except allows 303 changes
           note: clock_tree: frozen.except allows 821 changes
   PASS  macros       11 of 11 items passed, 718 s
   PASS  routing      6 of 6 items passed, 810 s
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 828 s
   FAIL  clocks       14 of 16 items passed, 830 s
           fail slew/func/tt_025C_1v80: 217.48 ps (at most 150), g_lane[19].u_lane.off_count_q[0]$_DFF_PP0_/CLK; 168 of 9004 pins over
           fail slew/shift/tt_025C_1v80: 217.48 ps (at most 150), g_lane[19].u_lane.off_count_q[0]$_DFF_PP0_/CLK; 168 of 9004 pins over
   PASS  sdc          25 of 25 items passed, 835 s
   PASS  constrained  19 of 19 items passed, 844 s
   PASS  ir           2 of 2 items passed, 940 s
   PASS  rtl          6 of 6 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1121 s
   PASS  lvs          11 of 11 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL scheldt_cal-eco (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, faults

The frozen check, against release 1.0's routed DEF, kept the ports, pins,
pin order and outline, and held placement and the clock tree but for the
listed exceptions (303 removed cells; 821 added sinks, clock buffers and the
gate copy). The goals of the change all pass: 4,059 cells added (goal 4,800
at most), 303 removed (380), 0 resized (200), 0 moved (100), 8,234 nets
rerouted (9,600); bench block 1,536 cycles and trim update 133 cycles.
Mutants 29 of 30 (96.7%) and 17 of 20 control (85%), coverage 100% of lines
and branches. The one failure is the clock slew at the sinks of the twins
(``10_update_gate``).

Before and after
----------------

Release 1.0 from the fresh clone's ``make signoff`` above (sign-off figures
as in ``runs/signoff.csv``); release 1.1 from the runs of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO run 19)
     - Judged by
   * - Cells added, removed, resized, moved
     - 
     - 4,059, 303, 0, 0
     - sign-off (frozen, goals)
   * - Nets rerouted
     - 
     - 8,234
     - sign-off (goals)
   * - Synthesized cells
     - 32,728
     - 36,194
     - sign-off
   * - Setup slack, func at ss
     - +1.351 ns
     - +0.874 ns
     - sign-off
   * - Hold slack, worst of both modes at ss and ff
     - +0.139 ns
     - +0.102 ns
     - sign-off
   * - Hold at tt, func / shift and capture
     - +0.260 / +0.160 ns
     - +0.210 / +0.210 ns
     - own script
   * - Hold buffers
     - 371, 0.39%
     - 373, 0.36%
     - own script
   * - clk_core insertion at ss, registers
     - 3.063 to 3.342 ns
     - 3.066 to 3.463 ns
     - own script
   * - Skew, three trees in shift at ss
     - 0.518 ns
     - 0.533 ns
     - own script
   * - Clock slew at the sinks, tt (limit 150 ps)
     - met
     - 217 ps, 168 sinks over
     - sign-off (clocks, failed)
   * - Utilization, routed
     - 47.85%
     - 48.69%
     - own script
   * - Cell area
     - 465,962 um2
     - 508,067 um2
     - sign-off
   * - Power, sustained workload
     - 111.2 mW
     - 118.0 mW
     - sign-off
   * - Static IR drop, worst rail
     - 0.037%
     - 0.037% (0.67 mV)
     - sign-off
   * - DRC, LVS
     - clean
     - clean
     - sign-off
   * - Whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
     - sign-off

Open
----

- The clock slew at the new registers: 168 sinks over the 150 ps limit
  at tt in the ``--release`` run. The stage places the twins of crowded clock
  leaves by rule; meeting slew, skew and insertion at once needs a balancing
  step against measured arrivals and slews on the routed database.
- No single ``make signoff`` has ended SIGNOFF PASS for both releases.
- The three model targets missed in ``10_update_gate``.
