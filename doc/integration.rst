Scheldt-CAL integration notes
=============================

``scheldt_cal`` is the background segment calibration engine of one channel of
the transmit DAC, delivered to the top level as one hardened block in
sky130hd. It holds eight SRAM macros, about 8,300 registers and three
functional clock domains, and runs at 78.75 MHz. Its function is given in
*Scheldt-CAL specification* and its ports and registers in *Scheldt-CAL
interface*. These notes give what the top level needs to place, connect, time
and power the block.

Outline and pins
----------------

The block is 2,871.78 x 1,863.2 um. Its 249 signal pins sit on three edges,
grouped by clock:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - met3
     - ``ref_valid``, ``ref_data[39:0]``, ``rst_core_n``, ``clk_core`` at
       mid-height (y = 929.9 um), ``dither_chip[125:0]``, ``trim_valid``,
       ``trim_ready``, ``trim_data[25:0]``, from south to north (197 pins)
     - y = 58.0 to 1,802.2 um
   * - South
     - met2
     - ``clk_obs``, ``rst_obs_n``, ``obs_valid``, ``obs_data[23:0]`` (27
       pins)
     - x = 1,209.9 to 1,404.9 um
   * - North
     - met2
     - ``clk_ring``, ``rst_ring_n``, ``ring_data_in``, ``ring_frame_in``,
       ``ring_data_out``, ``ring_frame_out``, ``clk_scan``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (25 pins)
     - x = 1,209.9 to 1,404.9 um

The east edge has no pins.

Routing layers
--------------

Signals are routed on met1 to met4. The power grid has met1 rails, met4
straps between the macros and met5 straps over the whole block.
The abstract obstructs met1 to met5 over the whole block, apart from the
pins, so the top level routes around the block and not over it. Its signal
pins carry the antenna areas of the cells that they reach.

Power
-----

The block has one supply, ``VPWR`` (1.8 V nominal) and ``VGND``, which the
standard cells and the SRAM macros (``vccd1``, ``vssd1``) share. Its supply
pins are the met5 straps of its grid: 66 ``VPWR`` and 67 ``VGND`` straps,
1.6 um wide, each net's straps 27.2 um apart and the two nets interleaved.
They run east to west from x = 20.24 to 2,851.54 um and so stop 20.24 um
inside the west and east edges. How the top level reaches them on met5,
which the abstract obstructs elsewhere, is not settled yet.

Static IR drop is limited to 3% of the supply on each rail, from the top
level's sources to any cell. The block takes half of it: 1.5% from its met5
pins to its cells, with the sustained workload of the testbench as activity
and 3 mW for each SRAM. The top level's grid has the other 1.5% to the
block's pins. The block's own drop has not been measured yet, since the IR
check of the last whole sign-off run stopped on its workload setting.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Sinks
   * - clk_core
     - west
     - 12.698 ns (78.75 MHz)
     - 7,597 registers and the 16 clock pins of the eight SRAMs
   * - clk_obs
     - south
     - 12.698 ns, asynchronous to clk_core
     - 432 registers, the FIFO write side
   * - clk_ring
     - north
     - 50 ns, asynchronous
     - 234 registers, the ring stage
   * - clk_scan
     - north
     - 40 ns, shift mode only
     - every register, through the mux at each clock root

Each clock has a built and routed tree inside the block. The table gives
the insertion from each clock pin to the sinks with an ideal edge at the
pin, as the late arrival with the block's 5% derate and the parasitics
extracted at each corner (maximum RC rules at ss, nominal at tt, minimum at
ff). It was measured by ``make handoff`` on the signed-off layout of
commit a385c98 (RTL frozen at commit da22506); the working layout of the run
record *First routed design* gave the same figures.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - ss_100C_1v60 min / mean / max (ns)
     - tt_025C_1v80 min / mean / max (ns)
     - ff_n40C_1v95 min / mean / max (ns)
   * - clk_core, registers
     - 2.876 / 3.004 / 3.136
     - 1.556 / 1.638 / 1.706
     - 1.032 / 1.093 / 1.141
   * - clk_core, SRAM clock pins
     - 2.888 / 3.018 / 3.131
     - 1.591 / 1.653 / 1.714
     - 1.066 / 1.103 / 1.144
   * - clk_obs, registers
     - 1.312 / 1.345 / 1.375
     - 0.705 / 0.725 / 0.744
     - 0.471 / 0.486 / 0.498
   * - clk_ring, registers
     - 1.088 / 1.093 / 1.098
     - 0.592 / 0.596 / 0.600
     - 0.402 / 0.405 / 0.407

The insertion grows with the transition at the pin. Driven by the
``sky130_fd_sc_hd__buf_2`` that the block's constraints assume at every
input, the sinks are clocked later by 0.25 ns (clk_core), 0.28 ns (clk_obs)
and 0.92 ns (clk_ring) at ss, and by 0.09, 0.10 and 0.30 ns at ff. The
Liberty views carry the tree's delay as a function of the pin's transition,
so a top-level timer finds the right figure for its own driver. The block's
3.5 ns limit on clk_core insertion was judged with that buf_2 in place, at
3.39 ns.

The top level should drive clk_core with a clock buffer of its own tree and
balance it against the mean clk_core insertion of the corner in question.
The obs budgets count from clk_obs at its pin, so the ADC's forwarded clock
should be routed to the pin alongside ``obs_data``. The three clocks cross
inside the block only through its own synchronizers, so their phases are
free.

Modes
-----

``func`` has the three functional clocks with ``test_mode`` and ``scan_en``
held at 0. ``shift`` has clk_scan alone with ``test_mode`` and ``scan_en``
held at 1. ``test_mode`` selects clk_scan at every clock root and bypasses
the reset synchronizers, so the three reset ports must then be held high.
``scan_en`` shifts the chains and opens every clock gate. The eight chains
run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 5 hold clk_core
registers, chain 6 clk_obs and chain 7 clk_ring. Capture with ``test_mode``
at 1 and ``scan_en`` at 0 has no constraints and was not timed.

Resets
------

Each domain has its own active-low asynchronous reset, which the block
synchronizes for release. What a reset of one domain does to the others,
and the minimum length of each reset with all three clocks running, are
given in *Scheldt-CAL specification*, section Resets. The first transfer
after release is given in *Scheldt-CAL interface*, section Resets. In
``shift`` the three resets are held high.

Port budgets
------------

The budgets below are those of the committed constraints. A budget counted
from the mean arrival is counted from the mean clock arrival at the block's
registers of that clock, and its reference register is written in the
resolved constraints. The obs port is timed from clk_obs at its pin. Every
input is assumed driven by a ``sky130_fd_sc_hd__buf_2`` and every pin loaded
by 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Outside, max (ns)
     - Outside, min (ns)
   * - ``ref_valid``, ``ref_data``
     - clk_core, mean arrival
     - 5.1 input delay
     - 0.0
   * - ``trim_ready``
     - clk_core, mean arrival
     - 6.4 input delay
     - 0.0
   * - ``trim_valid``, ``trim_data``, ``dither_chip``
     - clk_core, mean arrival
     - 6.4 output delay
     - 0.0
   * - ``obs_valid``, ``obs_data``
     - clk_obs, at the pin
     - 5.7 input delay
     - 1.0
   * - ``ring_data_in``, ``ring_frame_in``
     - clk_ring, mean arrival
     - 20.0 input delay
     - 0.0
   * - ``ring_data_out``, ``ring_frame_out``
     - clk_ring, mean arrival
     - 20.0 output delay
     - 0.0
   * - ``scan_in``, ``scan_out`` (shift)
     - clk_scan, mean arrival
     - 10.0
     - 0.0
   * - ``rst_core_n``, ``rst_obs_n``, ``rst_ring_n``
     - asynchronous
     - 12.698 to the synchronizers
     - no hold check

In ``func`` the scan ports, and in ``shift`` the functional ports, are held
idle and bounded by one clk_core period only.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/`` from the
routed design in the flow folder (``FLOW``, by default ``build/flow``) and
checks them. To take them from another routed run without building it again,
name its folder and mark its results as old, for example::

   make handoff FLOW=build/route SYNTH_DIR=build/route/synth \
       -o build/route/final.def -o build/route/final.gds

The run takes about 75 s on four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scheldt_cal.gds``
     - The merged layout, with the pin shapes on datatypes 16 and 20
   * - ``scheldt_cal.lef``
     - The abstract: outline, pins and obstructions
   * - ``scheldt_cal.<corner>.lib``
     - The timing view of ``func`` at each corner
   * - ``scheldt_cal.v``, ``scheldt_cal.power.v``
     - The routed netlist without and with supply pins, fill and tap cells
       left out
   * - ``scheldt_cal.<corner>.spef``
     - The parasitics extracted at each corner
   * - ``func.sdc``, ``shift.sdc``
     - The committed constraints of each mode, as written
   * - ``<mode>.<corner>.resolved.sdc``
     - The constraints of each mode as the timer holds them after the tree
       at each corner, with the budgets' reference registers written out
   * - ``clock_insertion.txt``
     - The insertion table above

The committed constraints source ``/opt/signoff/sdc.tcl``, the project
sign-off's Tcl file that finds the mean clock arrival. An integrator without
it uses the resolved copies, whose reference register differs between
corners because each corner has its own mean.

Each timing view is written in a session with only its own corner loaded,
from the ``func`` constraints without their ``set_driving_cell`` lines,
because a view counts the driver of a clock pin into every arc. The views
come out stamped 25 C and 1.80 V, so the hand-off sets each view's nominal
conditions to those of its corner's cell library. The views are written with
the block's derates in force (5% on cells and wires, 10% on the SRAMs, which
have a typical view only), so a derate that the top level puts on the
block's cell may count them twice. The view leaves out exceptions given with ``-to`` or
``-through``, which makes it tighter than the block's own timing on those
paths, such as ``scan_out`` in ``func``. There is no view of ``shift``.

What was checked
----------------

The hand-off check reads every file back. The LEF, the views and the netlist
have the same 249 signal pins, all signal pins are on met1 to met4 and the
supply pins on met5, each view's clock-to-output delay falls from ss
(2.47 ns) through tt (1.29 ns) to ff (0.84 ns), and the insertion table has
every clock and corner. ``make handoff-check-bad-input`` shows the check
failing on a fast view replaced by the slow one and on a missing LEF.

Not checked: the views against the block's flat timing at the top level, the
LEF and GDS in a top-level run, the IR drop, and the capture of a scan
pattern. The block is one flat level, so the flat-timing script that a
hierarchy of partitions needs does not apply to it; flat timing across the
block's boundary is the top level's work.
