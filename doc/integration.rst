Scheldt-CAL integration notes
=============================

``scheldt_cal`` is the background segment calibration engine of one channel of
the transmit DAC, delivered to the top level as one hardened block in
sky130hd. It holds eight SRAM macros and 9,004 registers in three functional
clock domains. Each channel has its own instance, placed beside that
channel's DAC front end. Its function is given in *Scheldt-CAL
specification* and its ports and registers in *Scheldt-CAL interface*. These
notes give what the top level needs to place, connect, time, power and test
the block.

Delivered layouts
-----------------

The block is delivered as two layouts of release 1.4, one at 78.75 MHz and
one for the 2.8 GS/s grade of the DAC at 87.5 MHz. Both carry release 1.1's
function, the update gate included, with three faults mended: interlock 2's
256 cycles count from the last trim transfer, and neither the observation
FIFO nor the ring side of the command crossing rewrites a word while its own
side is held in reset. Release 1.4 is a functional ECO on the routed layouts
of release 1.3, which had added a second clk_core root buffer, a shorter
second clk_scan delay stage and a buffer ahead of the ring mux's scan input.
Ports, pins, outline, macros and clock trees are those of the base layout.

.. list-table::
   :header-rows: 1

   * - Item
     - 78.75 MHz block
     - 2.8 GS/s grade
   * - Base layout
     - Release 1.1, the update gate ECO on release 1.0's layout
     - Release 1.2, laid out anew with release 1.1's function
   * - Outline
     - 2,871.78 x 1,863.2 um (5,350,700 um2)
     - 2,924.22 x 1,863.2 um (5,448,407 um2)
   * - Registers
     - 9,004 scan flip-flops
     - 9,004 scan flip-flops
   * - Hand-off views
     - ``build/r14/eco/handoff/``
     - ``build/r14/2g8/handoff/``

Release 1.1's ECO kept release 1.0's outline, pins, macros and power grid, so
the 78.75 MHz block has release 1.0's outline, pins and power grid. The grade
is 52.44 um wider. Where the grade differs from the 78.75 MHz block, each
section below says so. What each release changed, and its sign-off runs, are
given in *Scheldt-CAL releases*, sections Release 1.0 to Release 1.4.

Outline and placement
---------------------

The block's origin is at its lower left corner. It is placed in orientation
N, with its west edge facing the front end, since the 197 front-end pins sit
on that edge. Its 249 signal pins sit on three edges, and the east edge has
none.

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

The south and north pins stand over the channel between the two macro
groups, where the block keeps its obs and ring registers. The channel is
235 um wide (x = 1,190.0 to 1,425.1 um) in the 78.75 MHz block and 288 um
wide in the grade.

In the grade the west-edge pins are at the same places as above. The south
and north pins keep their order and their first position (x = 1,210.03 um)
and are spread a little wider:

.. list-table::
   :header-rows: 1

   * - Pins
     - 78.75 MHz block, x (um)
     - Grade, x (um)
   * - ``obs_data[0]`` to ``obs_data[23]``
     - 1,232.57 to 1,405.07
     - 1,238.55 to 1,457.51
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 1,283.17 to 1,340.21
     - 1,302.95 to 1,375.17
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 1,348.03 to 1,405.07
     - 1,385.29 to 1,457.51

Power
-----

The block has one supply, ``VPWR`` (1.8 V nominal) and ``VGND``, which the
standard cells and the SRAM macros (``vccd1``, ``vssd1``) share. Its supply
pins are the met5 straps of its grid, 1.6 um wide, running east to west from
x = 20.24 um to 20.24 um short of the east edge (x = 2,851.54 um, in the grade
2,903.98 um). Both layouts have the same straps in y:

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

The power of the testbench's sustained workload at the typical corner, as
the sign-off command measures it on the release 1.4 layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Total (mW)
     - Clock network (mW)
   * - 78.75 MHz block
     - 117.5
     - 20.65
   * - Grade, at 87.5 MHz
     - 126.5
     - 21.88

These figures are the sign-off command's, from the whole sign-off run of
each layout (fresh-clone ``make signoff`` of 5ed024f). The SRAMs' share is an
estimate, because the SRAMs have typical views only.

Static IR drop is limited to 3% of the supply on each rail, from the top
level's sources to any cell. The proposed split gives the block 1.5% from its
met5 pins to its cells, with the sustained workload as activity and 3 mW for
each SRAM, and gives the top level's grid the other 1.5% to the block's pins.
The sign-off command measures the block's share fed at the met5 pins: 0.037%
(0.67 mV) at 78.75 MHz and 0.042% (0.76 mV) for the grade on the worst rail,
in the same runs as the power. These figures are estimates for the same
reason as the power.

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
     - 12.698 ns (78.75 MHz), in the grade 11.428 ns (87.5 MHz), shared
       with the front end
     - 8,338 registers and the 16 clock pins of the eight SRAMs
   * - clk_obs
     - south
     - that of clk_core, forwarded by the observation ADC, asynchronous to
       clk_core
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
routed tree. The clk_core mux drives two root buffers, each of which drives
every other line buffer of the tree.

The tables below give the insertion from each clock pin to its sinks, in ns,
as written to ``clock_insertion.txt`` in each release 1.4 hand-off folder by
``make r14-eco-handoff`` (78.75 MHz block) and ``make r14-2g8-handoff``
(grade). The insertion is measured from an ideal edge at the pin on the
hand-off netlist and parasitics, as the late arrival with the block's 5%
derate and the parasitics extracted at each corner (maximum RC rules at ss,
nominal at tt, minimum at ff).

.. list-table:: 78.75 MHz block, from ``build/r14/eco/handoff/clock_insertion.txt``
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - count
     - min
     - mean
     - max
   * - ss_100C_1v60
     - clk_core
     - registers
     - 8338
     - 2.686
     - 2.880
     - 3.100
   * - ss_100C_1v60
     - clk_core
     - macros
     - 16
     - 2.743
     - 2.809
     - 2.904
   * - ss_100C_1v60
     - clk_obs
     - registers
     - 432
     - 1.428
     - 1.456
     - 1.472
   * - ss_100C_1v60
     - clk_ring
     - registers
     - 234
     - 1.113
     - 1.121
     - 1.130
   * - tt_025C_1v80
     - clk_core
     - registers
     - 8338
     - 1.460
     - 1.571
     - 1.662
   * - tt_025C_1v80
     - clk_core
     - macros
     - 16
     - 1.498
     - 1.536
     - 1.590
   * - tt_025C_1v80
     - clk_obs
     - registers
     - 432
     - 0.769
     - 0.784
     - 0.794
   * - tt_025C_1v80
     - clk_ring
     - registers
     - 234
     - 0.604
     - 0.611
     - 0.617
   * - ff_n40C_1v95
     - clk_core
     - registers
     - 8338
     - 0.956
     - 1.046
     - 1.107
   * - ff_n40C_1v95
     - clk_core
     - macros
     - 16
     - 0.997
     - 1.024
     - 1.063
   * - ff_n40C_1v95
     - clk_obs
     - registers
     - 432
     - 0.515
     - 0.525
     - 0.532
   * - ff_n40C_1v95
     - clk_ring
     - registers
     - 234
     - 0.409
     - 0.414
     - 0.418

.. list-table:: 2.8 GS/s grade, from ``build/r14/2g8/handoff/clock_insertion.txt``
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - count
     - min
     - mean
     - max
   * - ss_100C_1v60
     - clk_core
     - registers
     - 8338
     - 2.684
     - 2.937
     - 3.090
   * - ss_100C_1v60
     - clk_core
     - macros
     - 16
     - 2.898
     - 2.981
     - 3.067
   * - ss_100C_1v60
     - clk_obs
     - registers
     - 432
     - 1.389
     - 1.414
     - 1.433
   * - ss_100C_1v60
     - clk_ring
     - registers
     - 234
     - 1.115
     - 1.122
     - 1.129
   * - tt_025C_1v80
     - clk_core
     - registers
     - 8338
     - 1.460
     - 1.602
     - 1.683
   * - tt_025C_1v80
     - clk_core
     - macros
     - 16
     - 1.584
     - 1.629
     - 1.679
   * - tt_025C_1v80
     - clk_obs
     - registers
     - 432
     - 0.748
     - 0.763
     - 0.770
   * - tt_025C_1v80
     - clk_ring
     - registers
     - 234
     - 0.606
     - 0.610
     - 0.615
   * - ff_n40C_1v95
     - clk_core
     - registers
     - 8338
     - 0.965
     - 1.068
     - 1.127
   * - ff_n40C_1v95
     - clk_core
     - macros
     - 16
     - 1.048
     - 1.085
     - 1.121
   * - ff_n40C_1v95
     - clk_obs
     - registers
     - 432
     - 0.502
     - 0.512
     - 0.518
   * - ff_n40C_1v95
     - clk_ring
     - registers
     - 234
     - 0.410
     - 0.414
     - 0.418

The insertion grows with the transition at the pin. Driven by the
``sky130_fd_sc_hd__buf_2`` that the block's constraints assume at every
input, the sinks are clocked later by the figures below, the driver's own
delay included. They are the difference between the block's own clock check
(``make check-routed``, with the buf_2) and the insertion tables, at ss and
ff. They hold for both layouts, except that the grade's clk_ring figures are
a little smaller. tt was not measured. The Liberty views carry the tree's
delay as a function of the pin's transition, so a top-level timer finds the
right figure for its own driver.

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
insertion at the corner in question, counted from the clk_core pin. That
balance must use the tables above, not the insertion of release 1.0 or 1.2,
because release 1.3's clock ECO made every clk_core sink 0.12 to 0.16 ns
earlier at ss than in its base layout, and release 1.1's ECO had also
changed release 1.0's tree. Release 1.4 left the trees as they were. The
block's 3.5 ns limit on that insertion was judged with the buf_2 in place, at
3.349 ns in the 78.75 MHz block and 3.338 ns in the grade (ss, latest sink).

clk_obs insertion stays as in the base layouts, about 1.41 ns (grade) to
1.45 ns (78.75 MHz) from the pin at ss. Hold at the observation inputs is met
inside the block without hold buffers. Between the 1.0 ns minimum input
delay and the FIFO registers' clock lie the port buffer, about 0.57 ns at ss,
and the FIFO registers' hold time of -0.83 ns at ss, so the clock may arrive
up to about 2.3 ns after the pin edge (*Scheldt-CAL specification*, section
Clock tree). The ADC's forwarded clk_obs must be routed to its pin alongside
``obs_data`` and ``obs_valid``, because the obs budgets count from clk_obs at
the block's pin. The three functional clocks cross inside the block only
through its own synchronizers, so their phases are free.

Port budgets
------------

A budget counted from the mean arrival is counted from the mean clock arrival
at the block's registers of that clock, and its reference register is written
in the resolved constraints. The obs port is timed from clk_obs at its pin.
Every input is assumed driven by a ``sky130_fd_sc_hd__buf_2`` and every pin
loaded by 20 fF. The budgets are the neighbours' own delays, so the grade has
the same budgets in nanoseconds.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Outside, max / min (ns)
   * - ``ref_valid``, ``ref_data``, ``trim_ready``
     - clk_core, mean arrival
     - 5.1 / 0.0 input delay (``trim_ready`` 6.4 / 0.0)
   * - ``trim_valid``, ``trim_data``, ``dither_chip``
     - clk_core, mean arrival
     - 6.4 / 0.0 output delay
   * - ``obs_valid``, ``obs_data``
     - clk_obs, at the pin
     - 5.7 / 1.0 input delay
   * - ``ring_data_in``, ``ring_frame_in``
     - clk_ring, mean arrival
     - 20.0 / 0.0 input delay
   * - ``ring_data_out``, ``ring_frame_out``
     - clk_ring, mean arrival
     - 20.0 / 0.0 output delay
   * - ``scan_in``, ``scan_out`` (shift)
     - clk_scan, mean arrival
     - 10.0 / 0.0
   * - ``rst_core_n``, ``rst_obs_n``, ``rst_ring_n``
     - asynchronous
     - one clk_core period to the synchronizers, no hold check

In ``func`` the scan ports, and in the test modes the functional ports, are
held idle and bounded by one clk_core period only.

The table below gives the worst slack over the three corners, with its
corner, when the block alone is timed at the top level from its Liberty
views, with those drivers and loads, and with the front end's registers
clocked at the block's pin arrival plus the mean register insertion of the
insertion tables under Clocks. The view checks of each hand-off report it
(``checks/liberty_<corner>.txt``). It is the room that the top level's wiring
has at each boundary. The scan ports are not timed from the views.

.. list-table::
   :header-rows: 1

   * - Ports
     - 78.75 MHz block, setup / hold (ns)
     - Grade, setup / hold (ns)
   * - ``ref_valid``, ``ref_data``, ``trim_ready``
     - +2.080 (ss) / +0.258 (ff)
     - +1.123 (ss) / +0.241 (ff)
   * - ``trim_valid``, ``trim_data``, ``dither_chip``
     - +3.771 (ss) / +0.285 (ff)
     - +2.331 (ss) / +0.295 (ff)
   * - ``obs_valid``, ``obs_data``
     - +5.545 (ss) / +0.725 (tt)
     - +4.355 (ss) / +0.649 (ss)
   * - ``ring_data_in``, ``ring_frame_in``
     - +28.100 (ss) / +0.221 (ff)
     - +27.791 (ss) / +0.253 (ff)
   * - ``ring_data_out``, ``ring_frame_out``
     - +27.563 (ss) / +0.445 (ff)
     - +27.532 (ss) / +0.460 (ff)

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
     - 400 ns
     - ``ref_data`` is read from the first clk_core cycle. The trim state is
       cleared in 128 cycles (``init_done``), and no capture starts in the
       first 256 cycles.
   * - ``rst_obs_n``
     - 400 ns
     - The FIFO restarts and primes. Alone, the reset sets
       ``alignment_lost`` and clears ``cal_enable``, so software must search
       the alignment again before calibration resumes.
   * - ``rst_ring_n``
     - 400 ns
     - A ring frame may start in the first clk_ring cycle.

The minimum of 400 ns is 8 clk_ring cycles and, rounded up, 32 clk_core cycles
(36 at 87.5 MHz), and it holds with all three functional clocks running. At power-up
the three clocks are started, the three resets are held low together for at
least 400 ns and then released in any order. During a core reset
``dither_chip`` is all zero, which the front end must take as a chip of -1 on
every trim, so it should apply no dither until the engine is out of reset. In
the test modes the three resets are held high.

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

Every register is a scan flip-flop on one of eight chains. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``, is shifted by clk_scan through the
mux at its clock root, and is not inverted. The chains were stitched by
location after the first global placement. Release 1.1's ECO put each of its
new registers into the chain just ahead of the nearest register on the same
clock leaf, so the 78.75 MHz block's clk_core chains are no longer of equal
length. The scan shift check traces every chain from the netlist of each
layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers of
     - 78.75 MHz block (cells)
     - Grade (cells)
   * - 0 to 5
     - clk_core
     - 8,338 in all
     - 1,389 in chains 0 and 3, 1,390 in chains 1, 2, 4 and 5
   * - 6
     - clk_obs
     - 432
     - 432
   * - 7
     - clk_ring
     - 234
     - 234
   * - All
     -
     - 9,004
     - 9,004

For the 78.75 MHz block only the total of chains 0 to 5 is recorded, and a
pattern takes as many shift cycles as its longest chain has cells. In the
grade a pattern takes 1,390 shift cycles, 55.6 us at 25 MHz.

No chain crosses between clock trees, so no lockup latch is needed. In shift
the scan ports have a budget of 10.0 ns on either side of the mean clk_scan
arrival, which is written out in the resolved ``shift`` constraints.

Hand-off files
--------------

``make r14-eco-handoff`` writes the files below for the 78.75 MHz block into
``build/r14/eco/handoff/``, from the routed layout of its ECO in
``build/r14/eco/flow``. ``make r14-2g8-handoff`` does the same for the grade,
from ``build/r14/2g8/flow`` into ``build/r14/2g8/handoff/``. Each then reads
every view back and checks it. ``make handoff`` and ``make grade-handoff``
still write the views of releases 1.0 and 1.2 into ``build/handoff/`` and
``build/2g8/handoff/``, and these are not the delivered blocks.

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
     - The insertion table of the layout, given under Clocks
   * - ``checks/``
     - The reports of the view checks

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The grade's
copies of the constraints set ``core_period`` to 11.428 in their first lines,
and need no environment. The committed constraints source
``/opt/signoff/sdc.tcl``, the project sign-off's Tcl file that finds the mean
clock arrival. An integrator without it uses the resolved copies, whose
reference register differs between corners because each corner has its own
mean.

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

Each view is read back in a tool session of its own. The checks are given in
the run record *Hand-off views*, and both release 1.4 hand-offs pass them. In
short, the LEF is held to the pin plan above and to the routed DEF, the GDS
to the DEF and to the kit's SRAM layouts, each Liberty view is timed at the
top level against the port budgets, and the clock insertion is rebuilt from
the hand-off netlist and parasitics at each corner.
``make r14-eco-handoff-bad-input`` and ``make r14-2g8-handoff-bad-input``
show every check failing on a bad input.

What the top level must check
-----------------------------

The block cannot check these, and they are left to the top level:

- The routing of clk_obs with ``obs_data`` and ``obs_valid`` from the ADC.
  The skew between them adds directly to the obs budgets, whose slack at the
  block's pins is given under Port budgets.
- Metal density and fill. The block's layout was not checked for density and
  holds no fill shapes.
- Timing, power and IR drop through the SRAMs, which rest on the macros'
  typical-only views, derated by 10%. The block's figures for them are
  estimates, and the SRAMs are black boxes in the block's DRC and LVS.
- The top level's balance of clk_core against release 1.4's insertion
  tables, and flat timing across the block's boundary in every mode, the test
  modes included.
- DRC and LVS of the merged GDS in the top-level layout, and the top level's
  share of the IR drop.
