First placement
===============

The 21-lane netlist of the first full RTL (commit 20da951) went through
``make all``: floorplan, scan swap, global placement with the scan stitch,
detailed placement with repair, and the trial clock tree. All timing is at the
slow corner (ss, 100 C, 1.60 V, typical SRAM views derated by 10%) with ideal
clocks, 0.38 ns of setup uncertainty and 5% derates. The whole flow took two
minutes on four threads.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Cell area after the scan swap
     -
     - 348,395 um2 (6,599 flip-flops swapped)
   * - Macro area
     -
     - 1,901,004 um2
   * - Core
     - 46%, 1.6:1
     - 2,783.00 x 1,757.12 um, 46.00%, 1.584:1
   * - West margin of the macro rows
     - 150 um or more
     - 150.0 um
   * - Closest macros
     - 60 um or more
     - 60.2 um (TS and GR)
   * - Channel between the macro groups
     -
     - 186.8 um
   * - SRAM top edges above a multiple of 6.9 um
     - about 0.8 um
     - 0.80 (north row), 0.88 (RD), 0.92 (CA)

The core height is rounded to whole rows chosen for the 6.9 um rule, which
leaves the aspect ratio at 1.584. The capture macros of the south row stand
1.70 um above the core edge for the same rule, which is less than a row, so no
short row is left beside them.

The plan's south channel is not a strip under the south row: the macros are
flush with the core's edges, so the write ports of both rows face the die edge
and are reached through the 60 um channels, the channel between the groups and
the margins of about 40 um between the core and the north and south die edges.
The obs, ring and scan pins stand at the two ends of the channel between the
groups, and the root clock muxes beside their pins.

Placement and scan
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack (ns)
     - TNS (ns)
   * - func
     - +1.54
     - 0
   * - shift
     - +8.57
     - 0

Cell area after repair is 413,547 um2 with the 38,231 taps (47% of the core
with the macros). Global placement ended at an overflow of 0.099. The chains
hold 1,023 registers each for clk_core (chains 0 to 5), 227 for clk_obs and
234 for clk_ring, and the stitch found 31 synchronizer first stages, each
followed in its chain by its second stage. scan_en drives its 6,608 SCE pins
through a tree of 510 buffers and inverters, 17 levels deep. No endpoint is
left untimed by both modes (12 are untimed in func alone, 290 in shift alone).

The worst func paths meet with 1.5 ns to spare and are logic, not wire:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - What dominates
   * - ``u_capture.product_low_q[0][8]``
     - ``u_capture.term_q[0][20]``
     - +1.54
     - a ripple carry of 12 full adders, 7.5 of the 10.3 ns
   * - ``u_broadcast.group_control_q[0][4]``
     - ``g_lane[3].u_lane.current_term_q[20]``
     - +1.54
     - 30 levels of gating and add logic at fanouts of 1 to 11

Clock estimate
--------------

.. list-table::
   :header-rows: 1

   * - clk_core sinks
     - Trial tree (ns)
     - Designed trunk estimate (ns)
     - Cap (ns)
   * - 6,138 registers
     - 4.14 to 4.25
     - 3.42 (farthest sink 2,655 um from the mux)
     - 3.5
   * - 16 macro clock pins
     - 4.06 to 4.20
     - 3.70 (farthest pin 3,213 um from the mux)
     - 3.5

The tree builder's own tree has seven buffer levels from the mux to the clock
gates and three below them, and misses the cap by 0.75 ns. The trunk estimate
takes the mux as built here, 0.5 ns/mm of clkbuf_16 trunk to the farthest sink
and 1.3 ns below the tap. It meets the cap for the registers and misses it by
0.2 ns for the clock pins of CB1 and CA1 at the east end, whose read ports are
3.2 mm from the west pin. Before the root mux was fixed beside the clk_core pin
the trial tree spent 1.6 ns between the pin and the mux in mid-die (4.7 to
4.95 ns in all).

Checks shown failing
--------------------

Each stop of the flow and of the floorplan check was shown once on a bad
input, none of them committed:

- a func SDC with a false path to a pin that does not exist: global placement
  stops with "constraints name objects that do not exist";
- func and shift SDCs without any delay on ``dither_chip``: global placement
  stops on 126 endpoints that no mode times;
- GR moved to 40 um from TS, and CA1 moved off the 5 nm grid: the floorplan
  stops on the spacing and on the grid;
- the SRAM supply pins left out of the global connection: the floorplan stops
  on ``u_capture_a0.u_macro/vccd1``;
- the placed DEF with TS turned to R0 (``make check-bad-input``): the check
  fails on "macro TS orientation".

Not checked yet: hold, the fast corner, routing and the real clock trees.
