Release 1.0
===========

Release 1.0 is commit 0a4881c. Its RTL, constraints and flow are those of
the closure run (commit 3883ec1, record ``07_closure``); the commits between
drop an own check that repeated one of the sign-off command's and bring the
documents and ``runs/signoff.csv`` to the closure run.

Reproduction from a fresh clone
-------------------------------

``make signoff`` on commit 0a4881c in a fresh clone with an empty build
folder, without ``--record``, so that the sign-off command's ``record``
check compares the run's figures with those of the closure run. It took
61 minutes and ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    7 of 7 items passed, 154 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  coverage     4 of 4 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 294 s
   PASS  electrical   19 of 19 items passed, 295 s
   PASS  corners      12 of 12 items passed, 298 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  grid         7 of 7 items passed, 319 s
   PASS  placement    4 of 4 items passed, 398 s
   PASS  macros       11 of 11 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 658 s
   PASS  gatesim      20 of 20 items passed, 665 s
   PASS  sdc          25 of 25 items passed, 668 s
   PASS  constrained  19 of 19 items passed, 674 s
   PASS  rtl          6 of 6 items passed, 678 s
   PASS  power        5 of 5 items passed, 682 s
   PASS  routing      6 of 6 items passed, 721 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 999 s
   PASS  lvs          11 of 11 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 2735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``lock`` check had no locked copy of the specification's limits to
compare in the fresh clone, so it reported not applicable; in the working
checkout it passes.

The routed DEF is the closure run's, byte for byte (md5 aeaa93e3). The GDS
has the same size and differs in 3,102 bytes, six in each of the 517 library
and cell headers, where the creation dates stand.

The project's own checks in the same run gave the closure run's figures:
clk_core insertion 3.063 to 3.342 ns (registers) at ss, the three trees in
shift within 0.518 ns, hold at tt +0.260 ns in ``func`` and +0.160 ns in
``shift`` and ``capture``, hold met in all 51 class, mode and corner cells
with 371 hold buffers (0.39%), utilization 47.85%, the Gray pointer spread
0.90 ns at ss, eight chains shifting clean, and no control output unknown
after reset. Each own check failed as it should on its bad input, and every
hand-off view was written and read back clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (3883ec1)
     - Release run (0a4881c)
   * - Setup slack, func at ss
     - +1.351 ns
     - +1.351 ns
   * - Hold slack
     - +0.139 ns
     - +0.139 ns
   * - Power
     - 111.2 mW
     - 111.2 mW
   * - IR drop
     - 0.0366%
     - 0.0366%
   * - Synthesized cells
     - 32,728
     - 32,728
   * - Standard-cell area
     - 465,962 um2
     - 465,962 um2
   * - Wire length
     - 2,495,148 um
     - 2,495,148 um
   * - Mutants all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - DRC violations
     - 0
     - 0
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``record`` 17 of 17 within 2%)

The release bars
----------------

``signoff run signoff/scheldt_cal.toml --release`` on the layout of that run,
from the working checkout of the same commit (so that ``lock`` has the
specification's copy to compare), with an output folder of its own:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    7 of 7 items passed, 120 s
   PASS  coverage     4 of 4 items passed, 226 s
   PASS  placement    4 of 4 items passed, 252 s
   PASS  antenna      1 of 1 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 331 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  corners      12 of 12 items passed, 336 s
   PASS  slack        42 of 42 items passed, 339 s
   PASS  grid         7 of 7 items passed, 438 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  exceptions   3 of 3 items passed, 589 s
   PASS  clocks       16 of 16 items passed, 590 s
   PASS  gatesim      20 of 20 items passed, 591 s
   PASS  sdc          25 of 25 items passed, 597 s
   PASS  constrained  19 of 19 items passed, 605 s
   PASS  power        5 of 5 items passed, 611 s
   PASS  macros       11 of 11 items passed, 630 s
   PASS  rtl          6 of 6 items passed, 704 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  lvs          11 of 11 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 2389 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 44 minutes. Nothing was open: there is no pending list, ``lock``
compared the project's limits with the specification's copy and passed, and
``record`` found all 17 figures within 2% of the closure run's. The notes of
the run say what the command left out, and they stand as open items of the
release:

- Density was not checked, and the SRAMs are black boxes in DRC and LVS.
- Paths, power and IR drop through the SRAMs are estimates, their views
  being typical only; activity comes from a run without cell delays.
- Nets with a non-default rule (the clock trunk) were held to the LEF's
  spacing, not to that rule's.
- Equivalence compared the netlist with ``scan_en`` at 0 and left the scan
  outputs out; the scan chains are covered by the project's own shift
  simulation.
- The crossing check is structural: Gray coding, pulse widths and data
  stability are left to the testbench, and the pointer spread to the
  project's own script.
- Five mutants survive (24, 29, 90, 95, 99), with the reasons in
  ``05_mutants``. The sign-off configuration excludes one source line from
  coverage, the hold arm of ``cal_registers`` (``end else if
  (register_write) begin``), which the coverage check counts as two points,
  its line and its branch. The reason is in ``05_mutants``: the registers'
  clock gate opens only when the arm can't be taken, so no functional input
  reaches it, and no test covers it.
