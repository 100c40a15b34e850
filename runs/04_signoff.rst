Whole sign-off runs
===================

Three whole runs of the sign-off command were made on routed designs, each
with ``signoff run signoff/scheldt_cal.toml -j 8`` and the flow folder of its
layout. The first took 40 minutes, most of it in DRC (2,392 s).

First run: a working layout
---------------------------

The first run judged a routed design of the layout working folder while the
testbench was not yet listed. Fifteen checks passed, among them slack in both
modes at every corner (setup +1.09 ns, hold +0.054 ns), routing, antenna,
grid, placement, macros, the SDC checks and the RTL comparison. The failures
and their causes:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 497 crossings with no [[crossing]] entry
   FAIL  electrical   16 of 19 items passed
         fail slew/func/ss_100C_1v60: 159 pins over; worst u_ref_delay.ref_data_q[20]$_DFF_P_/SCE 2.124 ns (at most 1.5)
         fail port_buffers: 18 ports meet logic with no buffer or pad between: obs_data[0], ...
   FAIL  clocks       13 of 16 items passed
         fail slew/func/tt_025C_1v80: 164.05 ps (at most 150), u_obs_fifo.memory_q[9][14]$_DFFE_PP_/CLK
         fail port_skew/shift/ss_100C_1v60/clk_scan: 1.908 ns (at most 1.2)
   FAIL  lvs, drc     gds/wires: 306144 shapes of the database are missing from the GDS
   FAIL  equiv        2428 of 6884 registers' next states differ from the synthesised netlist

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - crossings
     - No ``[[crossing]]`` entries yet
     - Entries for the FIFO pointers, the overflow flag, the ring handshake,
       the qualified words and the resets
   * - scan_en slew
     - The scan enable tree was built before placement and left with 2.1 ns
       edges
     - The repair stage repairs the scan enable nets with their constants
       lifted
   * - port buffers
     - The obs inputs went straight to the FIFO registers
     - The repair stage buffers every input port
   * - clock slew at tt and shift port skew
     - A long obs tree, and four stages of scan clock delay (2.2 ns too
       late at ss)
     - Obs registers in a region at their mux; ``STAGES`` = 2 in the RTL
   * - GDS
     - The GDS came from an older DEF of the working folder
     - The whole flow was run again from a clean folder
   * - equiv
     - ``files.synth`` named the default synthesis folder, not the layout's
     - The configuration takes the synthesis folder as a variable

Second run: the frozen RTL
--------------------------

The layout of commit a385c98 (RTL frozen at da22506) was built by
``make route`` from a clean flow folder in 15 minutes and judged with the
checks of commit 4fb7853. Twenty-eight checks passed and one failed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2590 s
   FAIL  gatesim      17 of 18 items passed
         fail final/test=shift,seed=8: ... dither_chip 00000000000000000000000000001000 before the first code boundary
   figures: setup_slack_ns=1.6622 hold_slack_ns=0.13125 power_mw=110.68 synth_cells=32678

The test-mode run held ``scan_en`` high. In the RTL that only opens the clock
gates, but in the routed netlist it makes every scan flip-flop shift, so the
dither bus showed chain data. The run now keeps ``scan_en`` low; test mode
alone selects clk_scan and bypasses the reset synchronizers, which is what the
run is for. A run of ``bench``, ``gatesim``, ``mutants`` and ``coverage`` with
the fixed testbench passed all four (gatesim 18 of 18). This run recorded
``runs/signoff.csv``.

Third run
---------

The same layout, judged with the fixed testbench and the checks of commit
b9d5491, passed every check:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed, 2725 s
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=1.6622 hold_slack_ns=0.13125 power_mw=110.68 synth_cells=32678
   SIGNOFF PASS scheldt_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Coverage is 100% of lines (834) and 99.7% of branches (296 of 297, the
missing one an ``else`` in ``cal_registers``). The mutant draw caught 27 of 30
over all modules and 16 of 20 in control logic. Static IR drop is 0.04% on
VGND and 0.03% on VPWR, fed at the met5 supply pins, at 110.7 mW. The
SRAMs are black boxes in DRC and LVS, metal density was not checked, and the
SRAM paths, power and drop rest on typical views, so they are estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Setup slack (ns)
     - +1.09
     - +1.66
   * - Hold slack (ns)
     - +0.054
     - +0.131
   * - Failed checks
     - 15
     - 0
   * - Shift-mode port skew at ss (ns)
     - 1.908
     - within 1.2

