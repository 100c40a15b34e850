Scheldt-CAL build flow
======================

Every result of the project is built by make from the checkout. Release 1.0
builds from ``rtl/``, ``constraints/`` and ``flow/``. Release 1.1 is its
update gate, applied by ``eco.mk`` as a patch to a copy of the sources and
laid out as an ECO stage on release 1.0's routed database. The 2.8 GS/s grade
(``grade.mk``) takes a copy patched with the update gate and then with the
grade's testbench patch (``grade/testbench_timing.patch``), and is
synthesized and laid out anew at 87.5 MHz. Release 1.3 (``clock_eco.mk``) is
a clock ECO stage, ``flow/clock_eco/01_edit.tcl``, on the routed databases of
release 1.1 and of the grade, followed by release 1.1's ECO routing and
finishing stages. Release 1.4 (``r14.mk``) applies
``eco/interlock_reset_writes.patch`` to each of those two copies after their
own patches, synthesizes both and runs release 1.1's ECO stages on the two
routed databases of release 1.3, with release 1.3's synthesis as the old
netlist. The tools that run each step are named in ``tools/README.rst``.

The layout flow has one script per stage in ``flow/``, each starting from the
database that the stage before it saved. A stage runs again only when the
content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
   * - Floorplan, macros, pins, power grid
     - ``01_floorplan.tcl``
   * - Scan flip-flop swap
     - ``02_scan_swap.tcl``
   * - Global placement, scan stitching
     - ``03_global_place.tcl``
   * - Detailed placement
     - ``04_detail_place.tcl``
   * - Trial trees for the insertion estimate, the designed clock tree
     - ``05_clock_estimate.tcl``, ``06_clock_tree.tcl``
   * - Timing repair after the tree
     - ``07_repair_timing.tcl``
   * - Global and detailed routing
     - ``08_global_route.tcl``, ``09_detail_route.tcl``
   * - Clock pads and repair on the routed wires
     - ``10_eco.tcl``
   * - Fill, supply connection, DEF and GDS
     - ``11_finish.tcl``, ``12_gds.py``

Make targets
------------

``make ci`` runs the landing checks, ``make signoff`` builds every release
from a clean checkout and judges release 1.0 and both release 1.4 layouts,
and ``make handoff`` writes release 1.0's hand-off views. The other targets
build or check one part.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - synthesized netlist in ``build/synth/``
   * - ``make route``
     - the flow from synthesis to the routed design and GDS in ``build/flow/``
   * - ``make check-routed``
     - own checks on the routed design: clock insertion and skew, hold
       buffers, hold at tt in the three modes, hold by class, utilization,
       Gray pointer spread
   * - ``make check-routed-bad-input``
     - each of those checks on a bad input, where it must fail
   * - ``make sim-checks``
     - scan shift through every chain and the four-state reset simulation of
       the routed netlist
   * - ``make handoff``
     - GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
       and the clock insertion file in ``build/handoff/``, each view read back
       and checked
   * - ``make handoff-views-check``
     - the view checks alone, on the files in ``build/handoff/``
   * - ``make sram-slew``
     - the worst slew at each class of SRAM input at ss and ff
   * - ``make layout-picture``, ``make clock-trunk-picture``
     - ``doc/layout.png`` and ``doc/clock_trunk.png`` from the routed design
   * - ``make signoff``
     - everything from a clean checkout to GDS, the own checks, the hand-off,
       then a whole sign-off run (``SIGNOFF_FLAGS=--record`` renews
       ``runs/signoff.csv``), for release 1.0 and then for the two release
       1.4 layouts; releases 1.1, 1.2 and 1.3 are built as their bases
   * - ``make eco-src``, ``make eco-synth``, ``make eco-equiv``
     - the patched copy, its synthesis, and its equivalence with the patched
       RTL
   * - ``make eco-route``
     - the release 1.1 ECO on release 1.0's routed database, in
       ``build/eco/flow``
   * - ``make eco-check-routed``, ``make eco-sim-checks``,
       ``make eco-handoff``, ``make eco-equiv-final``
     - the own checks, hand-off and equivalence of the ECO layout
   * - ``make eco-picture``
     - ``doc/eco_layout.png``, the ECO layout with the added cells marked
   * - ``make grade-src``
     - the grade's copy of the sources with both patches, in
       ``build/2g8/src``
   * - ``make grade-synth``
     - the grade's copy synthesized at the grade's period, in
       ``build/2g8/synth``
   * - ``make grade-route``
     - the grade's own layout, from its synthesis to the routed design and
       GDS, in ``build/2g8/flow``
   * - ``make grade-check-routed``
     - the own checks on the grade's routed design
   * - ``make grade-sim-checks``
     - scan shift and the reset simulation of the grade's routed netlist
   * - ``make grade-handoff``
     - the grade's hand-off views, each read back and checked, in
       ``build/2g8/handoff``
   * - ``make grade-equiv``, ``make grade-equiv-final``
     - the grade's synthesized netlist against the patched RTL, and its
       routed netlist against that synthesis
   * - ``make signoff-run-2g8``
     - the grade's whole sign-off run on ``signoff/scheldt_cal_2g8.toml``
   * - ``make release-run-2g8``
     - the grade's ``--release`` run, in ``build/signoff/scheldt_cal_2g8-release``
   * - ``make grade-bench-r11``
     - release 1.1's RTL at 78.75 MHz with the grade's testbench:
       ``design``, ``bench``, ``coverage`` and ``mutants`` of
       ``signoff/scheldt_cal_r11_bench.toml``
   * - ``make grade-window-placements``
     - the ``workload`` run at twelve placements of its capture windows, at
       both periods, with the grade's testbench
   * - ``make grade-power-estimate``, ``make eco-power-estimate``
     - the own estimate of the sustained workload's power and static IR
       drop, for the grade and release 1.1
   * - ``make grade-picture``
     - ``doc/layout_2g8.png`` from the grade's routed design
   * - ``make r13-eco-route``, ``make r13-2g8-route``
     - release 1.3's clock ECO on release 1.1's and on the grade's routed
       database, in ``build/r13/eco/flow`` and ``build/r13/2g8/flow``
   * - ``make r13-eco-check-routed``, ``make r13-eco-sim-checks``,
       ``make r13-eco-handoff``, ``make r13-eco-equiv-final`` (and the same
       with ``r13-2g8``), each ``-bad-input`` where the base has one
     - the own checks, scan and reset simulation, hand-off views and
       equivalence of a release 1.3 layout
   * - ``make r13-branches``
     - clk_core insertion by branch on both bases and both release 1.3
       layouts, in ``build/r13/*/branches_*.txt``
   * - ``make signoff-run-r13-eco``, ``make signoff-run-r13-2g8``
     - the whole sign-off run of each release 1.3 layout
   * - ``make release-run-r13-eco``, ``make release-run-r13-2g8``
     - each one's ``--release`` run, in an output folder of its own
   * - ``make r14-src``, ``make r14-eco-synth``, ``make r14-eco-equiv`` (and
       the same with ``r14-2g8``)
     - release 1.4's two patched copies, in ``build/r14/eco/src`` and
       ``build/r14/2g8/src``, their synthesis, and its equivalence with the
       patched RTL
   * - ``make r14-eco-route``, ``make r14-2g8-route``
     - release 1.4's ECO on each release 1.3 routed database, in
       ``build/r14/eco/flow`` and ``build/r14/2g8/flow``
   * - ``make r14-eco-check-routed``, ``make r14-eco-sim-checks``,
       ``make r14-eco-handoff``, ``make r14-eco-equiv-final`` (and the same
       with ``r14-2g8``), each ``-bad-input`` where the base has one
     - the own checks, scan and reset simulation, hand-off views and
       equivalence of a release 1.4 layout
   * - ``make signoff-run-r14-eco``, ``make signoff-run-r14-2g8``
     - the whole sign-off run of each release 1.4 layout
   * - ``make release-run-r14-eco``, ``make release-run-r14-2g8``
     - each one's ``--release`` run, in an output folder of its own

``build/`` should be a link to a folder with room for a few GB (the flow's
databases and the sign-off reports).
