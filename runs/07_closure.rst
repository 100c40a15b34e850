Closure run at the final limits
===============================

The closure run is ``make signoff`` on commit 3883ec1, in a fresh clone with
an empty build folder, with ``SIGNOFF_FLAGS=--record`` so that the whole
sign-off run also renewed ``runs/signoff.csv``. It synthesized the RTL, ran
the layout flow to GDS, the project's own checks and their bad inputs, the
scan-shift and reset simulations, the hand-off with its view checks, and the
whole sign-off run against the specification's limits of RTL freeze (1,536
cycles a block, an outline of at most 5,360,000 um2). It took 66
minutes and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  crossings    7 of 7 items passed, 158 s
   PASS  grid         7 of 7 items passed, 290 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  antenna      1 of 1 items passed, 368 s
   PASS  coverage     4 of 4 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 505 s
   PASS  electrical   19 of 19 items passed, 505 s
   PASS  corners      12 of 12 items passed, 508 s
   PASS  slack        42 of 42 items passed, 509 s
   PASS  macros       11 of 11 items passed, 519 s
   PASS  power        5 of 5 items passed, 556 s
   PASS  gatesim      20 of 20 items passed, 589 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  exceptions   3 of 3 items passed, 688 s
   PASS  clocks       16 of 16 items passed, 688 s
   PASS  rtl          6 of 6 items passed, 732 s
   PASS  constrained  19 of 19 items passed, 732 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  lvs          11 of 11 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 3011 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scheldt_cal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` check had no locked copy of the specification's limits to
compare in the fresh clone, so it reported not applicable; in the working
checkout it passes.

The routed DEF of the run is byte for byte the one that the same commit gave
in the working folder before it (md5 aeaa93e3), so the flow repeats.

What changed for it
-------------------

SRAM input slew
  Every SRAM input is now held to 0.5 ns of slew at every corner, the SRAM
  views' own default limit, as the specification derives in its section
  Budgets. The flow's and the sign-off run's copy of the typical view carry
  the limit on every input pin, in place of the 0.04 ns on the address and
  mask pins that no cell meets, and the exception that held those pins to the
  design-wide 1.5 ns is gone. Repair before routing works to a 10% margin.
  ``make sram-slew`` on this layout, worst slew per pin class in ns:

  .. list-table::
     :header-rows: 1

     * - Corner
       - addr0
       - din0
       - wmask0
       - csb0
       - web0
       - clk0
       - addr1
       - csb1
       - clk1
     * - ss
       - 0.324
       - 0.372
       - 0.062
       - 0.315
       - 0.008
       - 0.230
       - 0.273
       - 0.245
       - 0.193
     * - ff
       - 0.139
       - 0.154
       - 0.032
       - 0.137
       - 0.005
       - 0.096
       - 0.125
       - 0.108
       - 0.082

  On the layout of a385c98 the same pins reached 0.88 ns (address) and
  1.17 ns (data) at ss.

Gray pointer crossings
  The bits of both FIFO pointers, the overflow flag and its acknowledge are
  bounded by half a period (6.349 ns) from their register to the first
  synchronizer stage, with the reason in the constraints. The FIFO words, the
  ring handshake and its data keep one period. ``scripts/pointer_spread.tcl``
  (in ``make check-routed``) measures, for each pointer, the late arrival of
  one bit against the early arrival of another, each less its capture
  clock's arrival, and fails above 6.349 ns. It failed as it should on a
  limit of 0.2 ns.

  .. code-block:: text

     PASS  write_pointer ss: spread 0.900 ns (early 0.160 to late 1.060 ns), limit 6.349 ns
     PASS  read_pointer ss: spread 0.820 ns (early 2.950 to late 3.770 ns), limit 6.349 ns
     PASS  write_pointer ff: spread 0.260 ns (early -0.030 to late 0.230 ns), limit 6.349 ns
     PASS  read_pointer ff: spread 0.240 ns (early 1.050 to late 1.290 ns), limit 6.349 ns

Scan capture
  ``constraints/capture.sdc`` sets ``test_mode`` to 1 and ``scan_en`` to 0,
  with clk_scan on all three trees. The flow times and repairs it beside
  ``func`` and ``shift`` at ss and ff from the clock tree on, and the own
  checks time it at ss, tt and ff (``hold_tt.tcl`` and ``hold_classes.tcl``,
  record ``08_hold_classes``). Its hold paths are those of ``shift``, because
  the kit's scan flip-flops check hold on D and SCD whatever ``scan_en`` is,
  so the crossings between the trees had been repaired in ``shift`` already.
  Capture is not a sign-off mode, as the specification's limits fix the
  modes at ``func`` and ``shift``.

Surviving mutants
  Mutants 18 and 103 are now caught, by the test-mode run and the stalls run.
  24, 29, 90 and 99 change nothing at the ports and registers that the
  specification defines, and 95 changes only the cycle timing of overflow
  reports, which it leaves open (record ``05_mutants``). The search for a
  test of 95 found a fault: a core reset alone during an overflow left the
  overflow flag set, and the core reported it again after the reset. That
  failing run is the reason for the one change of the frozen RTL
  (``cal_obs_fifo``, commit 754aec7), and it is now the tenth run of the
  testbench. The hold arm of the configuration registers, which no
  functional input reaches, is excluded from coverage with its reason.

Layout picture
  ``doc/layout.png`` shows the routed cells coloured by unit and the
  clk_core trunk, and ``doc/clock_trunk.png`` the trunk with its 27 branches
  and their trees, both from this layout.

Failures on the way
-------------------

Each was found on a trial route of the working tree and fixed at its cause
before the closure run.

Clock insertion
  The new constraints moved placement, and one copy of the capture clock
  gate then held 169 registers spread over 805 x 522 um. Its tree got a third
  level, its branch ended at 3.78 ns, and the tree stage padded every other
  branch to it: clk_core insertion at ss rose to 3.33 to 3.70 ns against the
  limit of 3.5. The tree stage now adds copies of a gate until no copy's
  registers span more than 500 um. The latest branch fell to 3.45 ns and the
  routed insertion to 3.06 to 3.34 ns.

Flow slack report
  The flow's slack report took the first path group of each scene, the
  asynchronous one, and overstated ``func`` slack. It now takes the worst of
  every group. The first report after the tree then showed -7.15 ns in
  ``func`` at ss, among them the clock-gating check of a copied capture gate
  behind a long enable net, which setup repair closed as before, unseen by
  the old report.

Slew on the scan_en tree
  A whole sign-off run of the trial layout failed ``electrical`` on five pins
  at ss: a long net of the scan_en tree read 1.541 ns against 1.5, where the
  flow's own extraction read 1.40 ns. The ECO repairs the constant nets with
  a 15% slew margin and the others with 5%, and ``electrical`` then passed
  19 of 19.

Overflow across a core reset
  The fault above, found by the testbench, fixed in the RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third whole run (layout of a385c98)
     - Closure run (3883ec1)
   * - Setup slack, func at ss
     - +1.66 ns
     - +1.35 ns
   * - Hold slack, worst of func and shift at ss and ff
     - +0.131 ns
     - +0.139 ns
   * - Hold at tt (own)
     - +0.23 func, +0.22 shift
     - +0.260 func, +0.160 shift and capture
   * - Hold buffers (own)
     - 408, 2,033 um2, 0.44%
     - 371, 1,834 um2, 0.39%
   * - clk_core insertion at ss (own)
     - 3.13 to 3.39 ns
     - 3.06 to 3.34 ns
   * - Skew of the three trees in shift at ss (own)
     - 0.33 ns
     - 0.52 ns
   * - Worst SRAM input slew at ss (own)
     - 1.17 ns (held to 1.5 ns)
     - 0.37 ns (held to 0.5 ns)
   * - Gray pointer bounds
     - 12.698 ns
     - 6.349 ns, spread 0.90 ns at ss
   * - Modes timed for hold
     - func, shift
     - func, shift, capture
   * - Synthesized cells
     - 32,678
     - 32,728
   * - Standard-cell area
     - 466,016 um2
     - 465,962 um2
   * - Utilization routed (own)
     - 47.85%
     - 47.85%
   * - IR drop VGND / VPWR
     - 0.04% / 0.03%
     - 0.037% / 0.036%
   * - Power
     - 110.7 mW
     - 111.2 mW
   * - Coverage lines / branches
     - 100% / 99.7%
     - 100% / 100% (one arm excluded)
   * - Mutants all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - Bench runs
     - 9
     - 10
   * - DRC, LVS
     - clean
     - clean
   * - Verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (28 passed, lock N/A in the clone)

Not checked
-----------

- Metal density: the sign-off command does not check it, and no fill was
  inserted beyond the cells' own.
- The SRAMs are black boxes in DRC and LVS, and their timing, power and IR
  drop rest on typical views.
- The Gray pointer spread is measured by the project's own script on the
  flow's extraction, not by the sign-off command.
