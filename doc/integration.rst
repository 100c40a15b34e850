Scheldt-CAL integration notes
=============================

``scheldt_cal`` is the background segment calibration engine of one channel of
the transmit DAC, delivered to the top level as one hardened block in
sky130hd. It holds eight SRAM macros, 8,263 registers in three functional
clock domains, and runs at 78.75 MHz. Each channel has its own instance,
placed beside that channel's DAC front end. Its function is given in
*Scheldt-CAL specification* and its ports and registers in *Scheldt-CAL
interface*. These notes give what the top level needs to place, connect, time,
power and test the block.

Outline and placement
---------------------

The block is 2,871.78 x 1,863.2 um, with its origin at the lower left corner.
It is placed in orientation N, with its west edge facing the front end, since
the 197 front-end pins sit on that edge. Its 249 signal pins sit on three
edges, and the east edge has none.

Signals inside the block are routed on met1 to met4. The abstract obstructs
met1 to met4 (and li1 and the wells) over the whole block, so the top level
routes no signal across it on those layers. On met5 the block has nothing but
its supply straps, which are its supply pins, so met5 is not obstructed. A
top-level signal may use met5 between the straps. The signal pins carry the
antenna areas of the cells that they reach.

Pins
----

Every pin is a rectangle that touches its edge: 0.8 x 0.3 um on met3 on the
west edge, 0.28 x 0.8 um on met2 on the south and north edges. The tables
give the pins in order along each edge, with the centre coordinate of the
first and last pin of each group.

.. list-table:: West edge, met3, from south to north
   :header-rows: 1

   * - Pins
     - y (um)
     - Pitch (um)
   * - ``ref_valid``
     - 58.14
     -
   * - ``ref_data[0]`` to ``ref_data[39]``
     - 78.54 to 870.06
     - about 20.3
   * - ``rst_core_n``
     - 910.18
     -
   * - ``clk_core``
     - 929.90
     -
   * - ``dither_chip[0]`` to ``dither_chip[125]``
     - 950.30 to 1,522.18
     - about 4.6
   * - ``trim_valid``
     - 1,542.58
     -
   * - ``trim_ready``
     - 1,552.10
     -
   * - ``trim_data[0]`` to ``trim_data[25]``
     - 1,561.62 to 1,802.34
     - about 9.6

.. list-table:: South edge, met2, from west to east
   :header-rows: 1

   * - Pins
     - x (um)
     - Pitch (um)
   * - ``clk_obs``
     - 1,210.03
     -
   * - ``rst_obs_n``
     - 1,217.39
     -
   * - ``obs_valid``
     - 1,225.21
     -
   * - ``obs_data[0]`` to ``obs_data[23]``
     - 1,232.57 to 1,405.07
     - about 7.5

.. list-table:: North edge, met2, from west to east
   :header-rows: 1

   * - Pins
     - x (um)
     - Pitch (um)
   * - ``clk_ring``, ``rst_ring_n``, ``ring_data_in``, ``ring_frame_in``,
       ``ring_data_out``, ``ring_frame_out``
     - 1,210.03 to 1,250.51
     - about 8.1
   * - ``clk_scan``, ``test_mode``, ``scan_en``
     - 1,258.79 to 1,274.89
     - about 8.1
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 1,283.17 to 1,340.21
     - about 8.1
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 1,348.03 to 1,405.07
     - about 8.1

The south and north pins stand over the 235 um channel between the two macro
groups (x = 1,190.0 to 1,425.1 um), where the block keeps its obs and ring
registers.

Power
-----

The block has one supply, ``VPWR`` (1.8 V nominal) and ``VGND``, which the
standard cells and the SRAM macros (``vccd1``, ``vssd1``) share. Its supply
pins are the met5 straps of its grid, 1.6 um wide, running east to west from
x = 20.24 to 2,851.54 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre y (um)
   * - ``VGND``
     - 66
     - 51.68 + 27.2 k, k = 0 to 65
   * - ``VPWR``
     - 65
     - 65.28 + 27.2 k, k = 0 to 64

The top level joins them on met5. Its own met5 straps, on the same 27.2 um
pitch per net and placed to match, can run across the block and overlap the
pins. Straps that stop at the block's edge must be bridged on met5 across the
20.24 um margin to the ends of the pins.

Static IR drop is limited to 3% of the supply on each rail, from the top
level's sources to any cell. The proposed split gives the block 1.5% from its
met5 pins to its cells, with the testbench's sustained workload as activity
and 3 mW for each SRAM, and gives the top level's grid the other 1.5% to the
block's pins. On the signed-off layout the sign-off run measured 0.037% on
``VGND`` and 0.036% on ``VPWR`` at 111.2 mW, fed at the met5 pins. That figure
is an estimate, since the SRAM power is assumed and their views are typical
only.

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
     - 12.698 ns (78.75 MHz), shared with the front end
     - 7,597 registers and the 16 clock pins of the eight SRAMs
   * - clk_obs
     - south
     - 12.698 ns, forwarded by the observation ADC, asynchronous to clk_core
     - 432 registers, the FIFO write side
   * - clk_ring
     - north
     - 50 ns (20 MHz), asynchronous
     - 234 registers, the ring stage
   * - clk_scan
     - north
     - 40 ns (25 MHz), test modes only
     - every register, through the mux at each clock root

Each clock passes the block's clock mux beside its pin and then a built and
routed tree. The table gives the insertion from each clock pin to its sinks,
with an ideal edge at the pin, as the late arrival with the block's 5% derate
and the parasitics extracted at each corner (maximum RC rules at ss, nominal
at tt, minimum at ff). It was measured by ``make handoff`` on the signed-off
layout.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - ss_100C_1v60 min / mean / max (ns)
     - tt_025C_1v80 min / mean / max (ns)
     - ff_n40C_1v95 min / mean / max (ns)
   * - clk_core, registers
     - 2.814 / 2.960 / 3.093
     - 1.535 / 1.623 / 1.674
     - 1.016 / 1.084 / 1.119
   * - clk_core, SRAM clock pins
     - 2.860 / 2.930 / 3.030
     - 1.567 / 1.609 / 1.662
     - 1.045 / 1.074 / 1.113
   * - clk_obs, registers
     - 1.419 / 1.448 / 1.464
     - 0.764 / 0.781 / 0.790
     - 0.513 / 0.524 / 0.530
   * - clk_ring, registers
     - 1.112 / 1.120 / 1.128
     - 0.604 / 0.610 / 0.615
     - 0.409 / 0.414 / 0.417

The insertion grows with the transition at the pin. Driven by the
``sky130_fd_sc_hd__buf_2`` that the block's constraints assume at every
input, the sinks are clocked later by the figures below, the driver's own
delay included. They are the difference between the block's own clock check
(``make check-routed``, with the buf_2) and the table above, at ss and ff; tt
was not measured. The Liberty views carry the tree's delay as a function of
the pin's transition, so a top-level timer finds the right figure for its own
driver.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - ff (ns)
   * - clk_core
     - 0.25
     - 0.09
   * - clk_obs
     - 0.28
     - 0.10
   * - clk_ring
     - 0.87
     - 0.29

The top level should drive clk_core with a clock buffer of its own tree and
balance the front end's registers against the block's mean clk_core register
insertion at the corner in question, counted from the clk_core pin. The
block's 3.5 ns limit on that insertion was judged with the buf_2 in place, at
3.34 ns (ss, latest sink). The ADC's forwarded clk_obs must be routed to its
pin alongside ``obs_data`` and ``obs_valid``, because the obs budgets count
from clk_obs at the block's pin. The three functional clocks cross inside the
block only through its own synchronizers, so their phases are free.

Port budgets
------------

A budget counted from the mean arrival is counted from the mean clock arrival
at the block's registers of that clock, and its reference register is written
in the resolved constraints. The obs port is timed from clk_obs at its pin.
Every input is assumed driven by a ``sky130_fd_sc_hd__buf_2`` and every pin
loaded by 20 fF.

The last two columns give the worst slack over the three corners when the
block alone is timed at the top level from its Liberty views, with those
drivers and loads, and with the front end's registers clocked at the block's
pin arrival plus the mean register insertion of the table above. They are the
room that the top level's wiring has at each boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Outside, max / min (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``ref_valid``, ``ref_data``, ``trim_ready``
     - clk_core, mean arrival
     - 5.1 / 0.0 input delay (``trim_ready`` 6.4 / 0.0)
     - +2.26 (ss)
     - +0.24 (ff)
   * - ``trim_valid``, ``trim_data``, ``dither_chip``
     - clk_core, mean arrival
     - 6.4 / 0.0 output delay
     - +3.47 (ss)
     - +0.31 (ff)
   * - ``obs_valid``, ``obs_data``
     - clk_obs, at the pin
     - 5.7 / 1.0 input delay
     - +5.33 (ss)
     - +0.62 (ss)
   * - ``ring_data_in``, ``ring_frame_in``
     - clk_ring, mean arrival
     - 20.0 / 0.0 input delay
     - +27.98 (ss)
     - +0.26 (ff)
   * - ``ring_data_out``, ``ring_frame_out``
     - clk_ring, mean arrival
     - 20.0 / 0.0 output delay
     - +27.74 (ss)
     - +0.44 (ff)
   * - ``scan_in``, ``scan_out`` (shift)
     - clk_scan, mean arrival
     - 10.0 / 0.0
     - not timed from the views
     - not timed from the views
   * - ``rst_core_n``, ``rst_obs_n``, ``rst_ring_n``
     - asynchronous
     - 12.698 to the synchronizers
     - no budget
     - no hold check

In ``func`` the scan ports, and in the test modes the functional ports, are
held idle and bounded by one clk_core period only.

Resets
------

Each clock domain has its own active-low reset. It asserts asynchronously
and is released through the block's own synchronizer, so the top level needs
no synchronizer of its own. What a reset of one domain does to the others is
given in *Scheldt-CAL specification*, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_core_n``
     - 400 ns (31 clk_core cycles)
     - ``ref_data`` is read from the first clk_core cycle. The trim state is
       cleared in 128 cycles (``init_done``), and no capture starts in the
       first 256 cycles.
   * - ``rst_obs_n``
     - 400 ns
     - The FIFO restarts and primes. Alone, the reset sets
       ``alignment_lost`` and clears ``cal_enable``, so software must search
       the alignment again before calibration resumes.
   * - ``rst_ring_n``
     - 400 ns (8 clk_ring cycles)
     - A ring frame may start in the first clk_ring cycle.

Each minimum holds with all three functional clocks running. At power-up the
three clocks are started, the three resets are held low together for at least
400 ns and then released in any order. During a core reset ``dither_chip`` is
all zero, which the front end must take as a chip of -1 on every trim, so it
should apply no dither until the engine is out of reset. In the test modes
the three resets are held high.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - in use
     - clk_core, clk_obs, clk_ring
   * - ``shift``
     - 1
     - 1
     - held at 1
     - clk_scan alone
   * - ``capture``
     - 1
     - 0
     - held at 1
     - clk_scan alone

``test_mode`` selects clk_scan at every clock root and bypasses the reset
synchronizers, which is why the resets must then be held high. ``scan_en``
shifts the chains and opens every clock gate. In ``capture`` every register
takes its functional input on clk_scan. The tester sets the functional inputs
between shift and capture, holds them over the capture edge, and strobes the
functional outputs after it. The functional clocks are unused in the test
modes, and the scan shift simulation holds them at 0. ``test_mode`` and
``scan_en`` are held static in every mode, so no timing view has an arc for
them, and the tester must change ``scan_en`` only well clear of the clk_scan
edges.

The sign-off command times ``func`` and ``shift``. ``capture`` is timed by the
flow and by the block's own hold check (*Scheldt-CAL specification*, section
Modes).

Scan
----

The block holds eight chains, stitched by location after the first global
placement. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, is shifted
by clk_scan through the mux at its clock root, and is not inverted. The
lengths below were traced from the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers of
     - Length (cells)
   * - 0 to 4
     - clk_core
     - 1,266 each
   * - 5
     - clk_core
     - 1,267
   * - 6
     - clk_obs
     - 432
   * - 7
     - clk_ring
     - 234

No chain crosses between clock trees, so no lockup latch is needed. In shift
the scan ports have a budget of 10.0 ns on either side of the mean clk_scan
arrival, which is written out in the resolved ``shift`` constraints. A
pattern takes 1,267 shift cycles, 50.7 us at 25 MHz.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/`` from the
routed design in the flow folder (``FLOW``, by default ``build/flow``), then
reads every view back and checks it (``make handoff-views-check`` runs the
checks alone). To take the views from another routed run without building it
again, name its folder and mark its results as old, for example::

   make handoff FLOW=build/route SYNTH_DIR=build/route/synth \
       -o build/route/final.def -o build/route/final.gds

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scheldt_cal.gds``
     - The layout with the SRAMs' and the cells' drawn layout merged in, and
       the pin shapes on datatypes 16 and 20
   * - ``scheldt_cal.lef``
     - The abstract: outline, pins and obstructions
   * - ``scheldt_cal.<corner>.lib``
     - The timing view of ``func`` at each corner
   * - ``scheldt_cal.v``, ``scheldt_cal.power.v``
     - The routed netlist without and with supply pins, fill and tap cells
       left out
   * - ``scheldt_cal.<corner>.spef``
     - The parasitics extracted at each corner
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - The committed constraints of each mode, as written
   * - ``<mode>.<corner>.resolved.sdc``
     - The constraints of each mode as the timer holds them after the tree
       at each corner, with the budgets' reference registers written out
   * - ``clock_insertion.txt``
     - The insertion table above
   * - ``checks/``
     - The reports of the view checks

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The committed
constraints source ``/opt/signoff/sdc.tcl``, the project sign-off's Tcl file
that finds the mean clock arrival. An integrator without it uses the resolved
copies, whose reference register differs between corners because each corner
has its own mean.

Each timing view is written in a session with only its own corner loaded,
from the ``func`` constraints without their ``set_driving_cell`` lines,
because a view counts the driver of a clock pin into every arc. The views
come out stamped 25 C and 1.80 V, so the hand-off sets each view's nominal
conditions to those of its corner's cell library. The views are written with
the block's derates in force (5% on cells and wires, 10% on the SRAMs), so a
derate that the top level puts on the block's cell may count them twice. The
view leaves out exceptions given with ``-to`` or ``-through``, which makes it
tighter than the block's own timing on those paths, such as ``scan_out`` in
``func``. There is no view of the test modes.

What the hand-off checks
------------------------

Each view is read back in a tool session of its own. The checks and their
results on the signed-off layout are given in the run record *Hand-off
views*. In short, the LEF is held to the pin plan above and to the routed
DEF, the GDS to the DEF and to the kit's SRAM layouts, each Liberty view is
timed at the top level against the port budgets, and the clock insertion is
rebuilt from the hand-off netlist and parasitics at each corner.
``make handoff-check-bad-input`` shows every check failing on a bad input.

What the top level must check
-----------------------------

The block cannot check these, and they are left to the top level:

- The routing of clk_obs with ``obs_data`` and ``obs_valid`` from the ADC.
  The skew between them adds directly to the obs budgets, which leave
  +0.62 ns of hold and +5.33 ns of setup at the block's pins.
- Metal density and fill. The block's layout was not checked for density and
  holds no fill shapes.
- Timing, power and IR drop through the SRAMs, which rest on the macros'
  typical-only views, derated by 10%. The block's figures for them are
  estimates, and the SRAMs are black boxes in the block's DRC and LVS.
- The top level's balance of clk_core against the insertion above, and flat
  timing across the block's boundary in every mode, the test modes included.
- DRC and LVS of the merged GDS in the top-level layout, and the top level's
  share of the IR drop.

The 2.8 GS/s grade
------------------

The grade is a block of its own for the 2.8 GS/s DAC, with release 1.1's
function, clk_core and clk_obs at 87.5 MHz (11.428 ns), and its own layout.
``make grade-handoff`` writes the same files as above into
``build/2g8/handoff/``, from the grade's routed design in ``build/2g8/flow``.
Its copies of the constraints set ``core_period`` to 11.428 in their first
lines, and need no environment. The port budgets are those above, in
nanoseconds, since they are the neighbours' own delays. What differs from the
notes above:

.. list-table::
   :header-rows: 1

   * - Item
     - The grade
   * - Outline
     - 2,924.22 x 1,863.2 um, 52.44 um wider
   * - West-edge pins
     - At the same places as above
   * - South and north pins
     - In the same order, spread a little wider: ``obs_data`` from x 1,238.55
       to 1,457.51 um, ``scan_in`` from 1,302.95 to 1,375.17 um and
       ``scan_out`` from 1,385.29 to 1,457.51 um
   * - Registers
     - 9,004
   * - Power of the sustained workload
     - 126.4 mW at the typical corner (sign-off run), static IR drop 0.042%

clk_core and clk_obs insertion of the grade, from its hand-off views:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core registers, min / mean / max (ns)
     - clk_core macro pins (ns)
     - clk_obs mean (ns)
     - clk_ring mean (ns)
   * - ss, 100 C, 1.60 V
     - 2.806 / 3.065 / 3.218
     - 3.027 / 3.108 / 3.195
     - 1.411
     - 1.121
   * - tt, 25 C, 1.80 V
     - 1.534 / 1.680 / 1.761
     - 1.657 / 1.706 / 1.756
     - 0.761
     - 0.610
   * - ff, -40 C, 1.95 V
     - 1.015 / 1.121 / 1.182
     - 1.098 / 1.137 / 1.173
     - 0.512
     - 0.414

The grade is release 1.2, signed off with a testbench whose stimulus is
timed by clock edges and design events (*Scheldt-CAL releases*, Release
1.2).
