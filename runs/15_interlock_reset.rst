15: release 1.4, interlock 2 and the writes of a side in reset
==============================================================

Two faults were shown at the ports of both release 1.3 layouts, and a third
of the same kind was found by reading the other crossings. Release 1.4 mends
them in RTL and carries the change into each release 1.3 routed database by
release 1.1's ECO stages. Both layouts keep their clock trees, and no data
path outside the changed cones was touched.

Interlock 2
-----------

The specification asks that a capture start only at a code boundary in
cycle *T* + 256 or later, *T* being the cycle of the last trim transfer. The
sequencer restarted ``quiet_count_q`` on ``update_done``, which the update
unit raises in *T* + 2, the cycle after ``running_q`` falls. Its boundary
decision needed bit 8 of the count and ``update_busy`` low, so in *T* + 2,
the boundary tick of a boundary in *T* + 3, ``update_busy`` was already low
and the count still held its saturated value from the update before. A
capture started there, and every trim changed inside the captured block. The
count reached bit 8 only in *T* + 259, so boundaries from *T* + 256 to
*T* + 259 were lost and the block's update came one block period late.

The count is now held at 3 while the update unit is busy, so that it reads
256 in *T* + 255, the boundary tick of *T* + 256. ``update_done`` no longer
reaches the sequencer.

Writes of a side in reset
-------------------------

``cal_obs_fifo`` wrote its memory whenever ``!write_clear && !full``. With
the write side held in reset ``write_pointer_q`` is 0 and ``full`` is 0, so
slot 0 took a new sample on every clk_obs edge, while the read side, which
learns of the reset two clk_core edges later, read on. In about one FIFO
epoch in eight one of the two words delivered after an observation reset in
the last cycles of a window came from slot 0, and the window completed with
it. The memory write is now gated by the write side's own reset as well.

The ring command word of ``cal_config_sync`` has the same cause. It is
written whenever a frame for this stage ends and no request is up, and a
ring reset clears the request but not the input stage, so a frame ending
during a ring reset rewrote the word while the core could still accept the
request that the reset had cleared. The write is now gated by the ring
side's reset. No test reaches this case at the ports: it needs the core to
hold the cleared request behind an earlier command for longer than one
48-bit frame, and a command completes within 2,400 ns (interface,
Configuration ring). The other crossings were read for the same cause: the
core's response word and the command copy are written only with their
side's handshake state set, which its reset clears, and the pointers, flags
and handshake bits carry resets.

Tests
-----

The patch's testbench change adds two directed parts, each from its own
power-up, to existing runs, because the bench is held to twelve runs:

- the ``stalls`` run then holds an update's last word until 3, 254, 255 and
  256 to 259 cycles before the boundary at which the next capture is due,
  and checks that the capture starts there exactly when the last transfer
  lies 256 cycles or more before it, with its update one block period later
- the ``resets`` run then sweeps an observation reset of at least 400 ns
  over the delivery of words 510 and 511 of a window and over 128 FIFO
  epochs, with a hold of a random number of clk_core cycles, and checks
  RESIDUAL_SUM against the words written before the reset, or an abort

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3's RTL, 78.75 MHz
     - Release 1.3's RTL, 87.5 MHz
     - Release 1.4's RTL, both periods
   * - ``test=stalls,seed=2``
     - fails at distances 3 and 256 to 259
     - fails at distances 3 and 256 to 259
     - passes
   * - ``test=resets,seed=5``
     - fails in 5 of 128 epochs
     - fails in 6 of 128 epochs
     - passes, 96 windows completed and 32 aborted

.. code-block:: text

   capture at 70372 started 3 cycles after the update that ended at 70369
   last trim transfer 256 cycles before the code boundary at ...: none there and
     the next at ..., its update rising at ...; expected a capture there
   RESIDUAL_SUM 638556 after an observation reset in cycle 512 of the window at
     357105: model 345824, or 342108 if aborted

With the count started at 2 the case at 256 fails, and at 4 the case at 255
fails, so the test holds the constant. The two parts add about 10 s to the
twelve runs, which take about 24 s together.

The ECO
-------

``r14.mk`` applies ``eco/interlock_reset_writes.patch`` to the copy of each
layout (after the update gate's patch, and for the grade after its testbench
patch), synthesizes it with the base's settings and runs release 1.1's four
ECO stages on release 1.3's routed database, with the base's synthesis as
the old netlist. The difference takes in every register input whose cone
changed: the 450 inputs of the quiet count, the FIFO words and the command
word, and eight more (seven in the grade) whose cones synthesis built
differently around the changed logic, such as ``u_capture.done_q`` and the
capture clock gate's enable. The layouts' netlists are proven equal to the
copies' synthesis, which is proven equal to the patched RTL.

The first run of the grade stopped in the edit: the enable of the capture
clock gate is among the changed cones, and its copies are hand-placed cells
that the tree stage holds (``ODB-0370``, a pin of a dont_touch cell). The
edit now lifts the hold for the reconnection only. Release 1.1's ECO, which
moved no such pin, rebuilt to the same DEF (md5 e418c8fe), and release 1.3's
to 46d6fffc.

.. list-table::
   :header-rows: 1

   * - Stage report
     - 78.75 MHz
     - Grade
   * - register inputs changed
     - 458
     - 457
   * - gates added by the patch
     - 83
     - 80
   * - cells added (of them hold buffers)
     - 150 (49)
     - 139 (33)
   * - cells removed, resized, moved
     - 88, 0, 0
     - 70, 0, 0
   * - nets routed again, router violations
     - 939, 0
     - 921, 0
   * - area added (hold buffers)
     - 878.3 um2 (302.8)
     - 897.1 um2 (250.2)

The sign-off command's own figures of the change are 148 cells added, 88
removed and 791 nets routed again at 78.75 MHz, and 139, 70 and 775 for the
grade, with none resized or moved, all within the configurations' goals.
The stage's report counts otherwise (the table above), and the goals are
judged on the command's figures.

Sign-off
--------

A fresh clone of 5ed024f with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in 102 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS scheldt_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scheldt_cal-r14: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS scheldt_cal_2g8-r14: 30 passed; not applicable: rebuilt, levels, faults, record

It rebuilt every base byte for byte (DEF md5 aeaa93e3, e418c8fe, 2b409ca0,
46d6fffc, 8c497d9f) and the two new layouts as in the working tree
(2101cd7d at 78.75 MHz, 4a109b88 for the grade). Every own check passed on
the three layouts, and each bad input failed as it should. The mutant
survivors are those of release 1.3 (26 of all modules, 90 and 95 of control
logic), 29 of 30 and 18 of 20 caught, and coverage stays at 100% of lines
and branches with the same arm excluded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 78.75 MHz
     - Release 1.4, 78.75 MHz
     - Release 1.3, grade
     - Release 1.4, grade
   * - setup / hold, sign-off
     - +0.894 / +0.110 ns
     - +0.894 / +0.110 ns
     - +0.862 / +0.123 ns
     - +0.866 / +0.124 ns
   * - hold at tt, func / shift (own script)
     - +0.240 / +0.240 ns
     - +0.240 / +0.240 ns
     - +0.260 / +0.240 ns
     - +0.260 / +0.260 ns
   * - hold buffers (own script)
     - 371 cells, 0.36%
     - 420 cells, 0.42%
     - 442 cells, 0.42%
     - 475 cells, 0.47%
   * - clk_core registers at ss (own script)
     - 2.936 to 3.349 ns
     - 2.936 to 3.349 ns
     - 2.926 to 3.338 ns
     - 2.932 to 3.338 ns
   * - power, tt (sign-off)
     - 117.47 mW
     - 117.50 mW
     - 126.40 mW
     - 126.47 mW

``.ci/run`` on a clean checkout of 5ed024f with an empty HOME passed its 16
steps in 915 s beside that sign-off run.

In the same clone, ``make release-run-r14-eco`` and
``make release-run-r14-2g8`` ran the ``--release`` bars on the two layouts,
each with its own output folder, against the ``runs/signoff.csv`` that the
first run wrote:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal-r14: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal_2g8-r14: 31 passed; not applicable: rebuilt, levels, faults

Not checked: the new cases at 16 lanes, which the testbench does not build,
and the ring command word's mend at the ports (above).

The make targets of ``r14.mk`` for the own checks, hand-off and sign-off
runs follow those of ``clock_eco.mk`` for release 1.3 line for line, with
other folders. Folding both into one template would change release 1.3's
make file, which its stages' stamps include, so the two stay apart.

Documents after the release
---------------------------

Four statements of the interface and the specification were corrected after
5ed024f, documents only; the RTL, the layouts and the figures above are
unchanged:

- the response's [39:32] is the address of the last read accepted before the
  frame: ``cal_ring`` builds the response from ``read_address_q`` in the cycle
  in which that register takes a newly accepted read's address, which was
  read in the RTL;
- the ring accesses that delay ``trim_valid`` are counted from the command's
  execution cycle (*E* - 2 to *E*), the cycle from which the specification's
  configuration timing counts;
- an update waits for its predecessor when that one's last transfer is in
  *E* - 1 or later, and ``trim_valid`` then rises in *T* + 10;
- a write executing in a setting's sampling cycle or the two before it may be
  taken there or at the next sampling point; no requirement bears on that
  cycle.

The cycle counts of the last three were not simulated in this repository's
runs; no test measures them. The update gate's locked patch and this
release's patch applied to the edited documents without fuzz.

A later correction, again documents only: an update that waited for its
predecessor counts from *T* + 2 as a plain update counts from *E*, so a ring
access to trim state that executes in *T*, *T* + 1 or *T* + 2 delays its
``trim_valid`` to *T* + 11, *T* + 12 or *T* + 13, and the interface's
sentence on the waiting update now says so. The cause was read in the
sequencer and the trim update unit's RTL; the cycle counts come from
measurements made outside this repository's runs and were not simulated
here, and no test measures them. The update gate's locked patch and this
release's patch applied to the edited documents without fuzz.
