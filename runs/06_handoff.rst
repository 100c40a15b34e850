Hand-off views
==============

``make handoff`` builds the views from the routed design and reads each one
back in a tool session of its own: the timer for the timing views, the
netlist and the parasitics, the KLayout Python module for the GDS, and plain
Python for the LEF and the first file check. The figures below come from the
closure run (``make signoff`` on commit 3883ec1 from a fresh clone, record
``07_closure``), in which every check passed. The checks and their bad inputs
were first run on the layout of a385c98, where ``make handoff`` from a clean
folder took 220 s on four threads, and ``make handoff-check-bad-input`` showed
each check failing on a bad input.

Files and checks
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Check
     - Result
   * - ``scheldt_cal.lef``
     - Outline against the DEF's die. Every signal pin on its planned edge
       and layer, in the planned order. Supply pins equal to the DEF's met5
       straps, and no signal wire on met5. Every pin shape where the DEF
       places it. Obstructions over the whole block on met1 to met4 and none
       on met5. Pins equal to the netlist's.
     - pass (2,871.78 x 1,863.2 um, 197 west, 27 south, 25 north, 65
       ``VPWR`` and 66 ``VGND`` straps)
   * - ``scheldt_cal.gds``
     - Top cell and boundary against the DEF. No empty cell. Each SRAM drawn
       exactly as in the kit's GDS, and placed where the DEF places it. Every
       pin shape also on datatype 20. met5 only on the supply pins.
     - pass (516 cells, 4 + 4 SRAMs, 380 pin shapes)
   * - ``scheldt_cal.<corner>.lib`` (3)
     - Read in the timer. Pins equal to the netlist's, corner conditions,
       clock-to-output falling from ss to ff. An arc for every port, with
       setup and hold or clock-to-output to the port's clock. Port budgets
       met with the block alone at the top level.
     - pass at every corner, see below
   * - ``scheldt_cal.v``
     - Read and linked in the timer with the corner's libraries, ports equal
       to the LEF's. The insertion rebuilt from it.
     - pass (249 ports)
   * - ``scheldt_cal.<corner>.spef`` (3)
     - Read against the netlist with no unknown net. The insertion rebuilt
       from it.
     - pass (39,526 nets)
   * - ``clock_insertion.txt``
     - Every clock and corner present. Every row rebuilt from the netlist and
       the parasitics alone within 1%.
     - pass (at most 0.31% apart, ff clk_ring)
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - Equal to the committed constraints.
     - pass
   * - ``<mode>.<corner>.resolved.sdc`` (9)
     - Holds its clocks, and no call of the mean-arrival procedure is left.
     - pass
   * - ``scheldt_cal.power.v``
     - Holds ``VPWR`` and ``VGND``.
     - pass
   * - ``logs/``, ``checks/``
     - Session logs and the check reports.
     - not checked

The timing view of each corner was linked under a top module that wires each
of the block's 249 ports to a top port of the same name. The top took the
clocks, uncertainties, case settings, drivers, loads and port delays of the
``func`` constraints, and left the derates and exceptions to the view. A
budget that the constraints count from the mean clock arrival was counted
from a virtual clock whose latency is the clock's arrival at the block's pin
plus the mean register insertion of ``clock_insertion.txt``. ``test_mode``
and ``scan_en`` are held at 0 in ``func`` and clk_scan is no clock there, so
these three need no arc. The other 246 ports have theirs.

.. code-block:: text

   reference clk_core  0.152 ns at the pin + 2.960 ns mean insertion = 3.112 ns
   PASS  view ss_100C_1v60 arcs                       246 ports with their arcs
   PASS  budget ss_100C_1v60 clk_core inputs setup    +2.115 ns worst, trim_ready, 42 ports
   PASS  budget ff_n40C_1v95 clk_core inputs hold     +0.247 ns worst, ref_data[4], 42 ports
   PASS  budget ff_n40C_1v95 clk_core outputs hold    +0.294 ns worst, dither_chip[31], 153 ports
   PASS  budget ss_100C_1v60 clk_obs inputs hold      +0.747 ns worst, obs_data[23], 25 ports
   PASS  insertion ff_n40C_1v95 clk_ring registers    234 sinks, 0.410 0.415 0.418 ns, 0.31% from the table (234 0.409 0.414 0.417)

.. list-table:: Worst port slack at the top level, from the views
   :header-rows: 1

   * - Ports
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - clk_core inputs
     - +2.115 / +0.836
     - +4.036 / +0.403
     - +4.771 / +0.247
   * - clk_core outputs
     - +3.728 / +1.021
     - +4.796 / +0.485
     - +5.204 / +0.294
   * - clk_obs inputs
     - +5.522 / +0.747
     - +6.121 / +0.732
     - +6.361 / +0.767
   * - clk_ring inputs
     - +28.102 / +0.557
     - +28.659 / +0.310
     - +29.105 / +0.221
   * - clk_ring outputs
     - +27.565 / +1.682
     - +28.586 / +0.768
     - +28.985 / +0.445

The reference leaves out the growth of the insertion with the driver's slew
at the pin, which the block's own timing includes: about 0.10 ns for
clk_core and 0.35 ns for clk_ring at ss, 0.03 and 0.07 ns at ff, on the layout of a385c98. Input setup
and output hold are that much smaller than the table shows, which leaves
every figure positive.

The met5 obstruction
--------------------

The abstract obstructed met1 to met5 over the whole block, met5 included,
although the block's only met5 shapes are its supply straps. The top level
could then reach the straps only where they lie, with no legal met5 wire
leading to them, and the integration notes left the connection open. The
abstract step now drops the met5 obstruction. The LEF check holds the DEF to
having no met5 but the straps, and the GDS check holds the merged layout to
having no met5 outside the supply pins, the SRAMs included, so that the open
layer stays safe.

The integration notes gave 66 ``VPWR`` and 67 ``VGND`` straps. The LEF and
the DEF hold 65 and 66, and the notes now say so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - met5 obstruction in the LEF
     - whole block
     - none
   * - Constraint files handed off
     - ``func``, ``shift``, 6 resolved
     - ``func``, ``shift``, ``capture``, 9 resolved
   * - Checks of the hand-off
     - one file check (presence, pins, corner order)
     - the file check and 8 sessions reading the views back
   * - ``make handoff`` from a clean folder
     - about 75 s
     - 220 s

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Failing line
   * - ``moved_pin``
     - ``trim_ready`` moved to met2 in the LEF
     - ``FAIL lef west edge pins ... wrong: trim_ready on met2``
   * - ``hollow_srams``
     - both SRAM cells emptied in the GDS
     - ``FAIL gds cells drawn ... empty: ['sky130_sram_1kbyte_1rw1r_32x256_8', ...]``
   * - ``arcs``
     - ``trim_ready``'s arcs related to clk_obs in the ss view
     - ``FAIL view ss_100C_1v60 arcs ... missing: trim_ready (setup from clk_core, hold from clk_core)``
   * - ``budget``
     - reference input delay of 12.0 ns in place of 5.1 ns
     - ``FAIL budget ss_100C_1v60 clk_core inputs setup -1.878 ns worst, ref_data[6]``
   * - ``insertion``
     - ss clk_core register mean raised by 2% in the table
     - ``FAIL insertion ss_100C_1v60 clk_core registers ... 1.97% from the table``
   * - ``slow_as_fast``, ``missing_lef``
     - as before: the ss view in place of the ff one, no LEF
     - ``FAIL lib corners in order``, ``FAIL file scheldt_cal.lef``

Not checked
-----------

- The LEF and the GDS in a top-level run: placement, routing to the pins and
  the met5 straps, DRC and LVS of the merged layout.
- The views against the block's flat timing across its boundary. The budget
  check times the views alone.
- Timing in ``shift`` and ``capture`` from views, since there are none. The
  resolved test-mode constraints were not read back in a timer. The block's
  own timing in ``capture`` is in the record ``08_hold_classes``.
- ``scheldt_cal.power.v`` beyond its supply nets.
- The insertion with a buf_2 at the clock pins, which the integration notes
  take from the block's own clock check, not from the views.
- Metal density, and the SRAM paths, which rest on typical views.
