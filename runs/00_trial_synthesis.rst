Trial synthesis
===============

The first complete RTL was synthesized at the two lane counts that meet the
throughput goal of 2,048 cycles per block, 16 and 21, with the slow library
(ss, 100 C, 1.60 V), the typical SRAM views and the ``func`` constraints.
Registers were kept as written and the broadcast copies one per lane group.
Logic cells are counted as sign-off counts them, without buffers and tie
cells, and a sign-off ``size`` run on both netlists gave the same figures.

Counts
------

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per block
     - Logic cells
     - Registers
     - Cell area (um2)
     - Cell area after scan swap (um2)
     - Core at 46%, 1.6:1 (um)
   * - 16
     - 2,048
     - 24,078
     - 5,616
     - 255,311
     - 290,480
     - 2,761 x 1,726
   * - 21
     - 1,536
     - 29,517
     - 6,599
     - 307,077
     - 348,395
     - 2,797 x 1,748

Both netlists also hold 8 SRAM macros (1,901,004 um2), 2 tie cells and 12
buffers: the four cells of the scan clock delay and eight that carry one tie
cell to the scan outputs. The area after the scan swap replaces each
flip-flop by its scan twin of the same drive (41,318 um2 more at 21 lanes).
The core sizes follow the floorplan's rule, standard cells after the swap and
macros over 46% of the core.

Choice
------

``LANES`` is the allowed value whose logic cell count comes nearest 36,000.
That is 21, at 29,517 cells (6,483 short), against 24,078 at 16 (11,922
short). Both counts lie well under the 36,000 that the plan expected, and the
cell area at 21 lanes is 0.31 mm2 against the plan's 0.45 mm2. The synthesis
default is now 21.

Timing after synthesis
----------------------

By the synthesis tool's own layout estimate (wires, clock tree and port
buffers), both netlists meet 12.698 ns with 0.38 ns of uncertainty and the 5%
derate, with 0.02 ns to spare at 16 lanes and 0.003 ns at 21. The tool sizes
for area once the clock is met, so many paths sit just under the period. The
latest path at 21 lanes runs from ``u_broadcast.group_control_q[4][3]`` to
``g_lane[17].u_lane.current_term_q[20]``.

The report below uses ideal clocks and fan-out wires, before any buffering,
so it is pessimistic where a net has a high fan-out. It lists the worst path
of each register group at 21 lanes.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
   * - -5.439
     - ``trim_ready``
     - ``u_trim_update.queue_q``
   * - -2.493
     - ``trim_ready``
     - ``u_trim_update.queue_write_q``
   * - -2.389
     - ``u_broadcast.group_control_q``
     - ``g_lane[*].u_lane.delay_term_q``
   * - -2.201
     - ``u_broadcast.group_control_q``
     - ``g_lane[*].u_lane.current_term_q``
   * - -2.153
     - ``u_broadcast.group_sample_q``
     - ``g_lane[*].u_lane.delay_term_q``
   * - -2.101
     - ``g_lane[*].u_lane.first_q``
     - ``g_lane[*].u_lane.delay_sum_q``
   * - -1.918
     - ``u_broadcast.group_sample_q``
     - ``g_lane[*].u_lane.current_term_q``
   * - -1.668
     - ``g_lane[*].u_lane.first_q``
     - ``g_lane[*].u_lane.current_sum_q``
   * - -1.497
     - ``u_ref_delay.early_q``
     - ``u_capture.product_high_q``
   * - -1.486
     - ``g_lane[*].u_lane.current_sum_q``
     - ``g_lane[*].u_lane.current_sum_q``

The first two paths start at ``trim_ready``, which arrives 6.4 ns into the
cycle, and pass five gates before one gate drives the 26 enable pins of a
queue entry (a slew of 7.9 ns unbuffered). The lane term stage (about 30 gates
from the group copy to the term register) and the accumulate loop follow, then
the first capture product stage. Placed timing with real wires and repair
decides which of them need an RTL change.

Commands
--------

``make synth-trial`` writes both netlists to ``build/trial/lanes16`` and
``build/trial/lanes21``, each with ``figures.txt`` and ``worst_paths.txt``.
``make synth`` builds the netlist at the chosen ``LANES`` in ``build/synth``,
and ``make equiv`` proves it equal to the RTL (passed at 21 lanes).

Not checked here: timing with placement and extracted wires, hold, and the
shift mode, which the flow's placed runs report.
