14: release 1.3, the clock ECO
==============================

Releases 1.1 (DEF md5 e418c8fe) and 1.2 (2b409ca0) signed off with 31 to
34 ps left under the 3.5 ns clk_core insertion limit and 38 to 68 ps under the
0.6 ns skew across the three trees in ``shift``. Release 1.3 is one scripted
clock ECO stage on each of the two routed databases. It adds a second
clk_core root buffer, gives the second clk_scan delay stage a shorter delay
cell and puts one buffer ahead of the ring mux's scan input. No data path
changed, and the routing stage that follows found no path to repair.

The stage is ``flow/clock_eco/01_edit.tcl``. It reads the base layout's
``10_eco.odb`` and its extracted parasitics, reports the insertion by branch,
edits the trees, legalizes only the new and resized cells and routes their
nets globally. The routing and finishing stages of release 1.1's ECO
(``flow/eco/03_route.tcl`` and ``04_finish.tcl``) then route, extract, repair
where a slack or limit asks for it, and fill. ``clock_eco.mk`` runs the three
stages for each base (``make r13-eco-route``, ``make r13-2g8-route``), and
``make r13-branches`` writes the insertion by branch of both bases and both
ECO layouts (``scripts/clock_branches.tcl``).

Where the latest arrival came from
----------------------------------

The insertion by branch on the routed parasitics (func, ss, with the buf_2
driver at the pin) named the latest branch of each base layout. Both paths
share the clk_core mux and the root buffer, which took 0.87 ns of the 3.47:

.. code-block:: text

   grade, g_group[4].u_lane_clock_gate (836 registers), 3.423 to 3.466 ns
     u_core_clock_mux.u_cell/A0        0.159
     clock_root/A                      0.538   mux2_4, 12 um
     clock_line_5/A                    1.026   root drives 26 line buffers
     clock_pad_16/A                    1.569   1,046 um line
     g_group[4]...u_cell/CLK           1.896   pad from the tree stage
     clkbuf_0__00520_/A                2.225
     clkbuf_2_2__f__00520_/A           2.574
     clkbuf_leaf_22__00520_/A          3.031   403 um, 4 leaves
     g_lane[17]...off_count_q[2]/CLK   3.466   524 um, then 235 um to 24 flops

   release 1.1, twins of g_group[4] copy 9 (eco_clock_leaf_42 to 49), 3.421 to 3.469 ns
     clock_line_16/A                   1.017
     clock_pad_27/A                    1.814   2,078 um line
     g_group[4]...u_cell_copy9/CLK     2.322
     eco_clock_trunk_17/A              2.666
     eco_clock_leaf_46/A               3.052   trunk drives 8 leaves over 468 um
     g_lane[19]...on_count_q[6]/CLK    3.469   clkbuf_8, 10 flops

In the grade the latest branch is one that the tree stage padded on the
placement estimate, and on the extracted wires its pad put it 22 ps above
the next branch. In release 1.1 the latest registers are twins that the
update gate's ECO hung below a second trunk level. A dozen further branches
of each layout ended between 3.37 and 3.45 ns, each for its own reason (long
lines, deep trees below gates, pads), so no single branch fix could lower
the maximum by the 0.1 ns that the target asks. The common part is where
every branch loses time: ``clock_root`` drove all 25 or 26 line buffers,
0.19 pF of clkbuf_16 inputs, and its slow edge reached each line buffer.
Two root buffers, each driving every other line, make every clk_core sink
0.12 to 0.16 ns earlier and keep the skew. A clk_core mux of the next size
(mux2_8) would add 0.03 ns by the placement estimate, but it does not fit
beside the pin, so the mux stays.

In ``shift`` the obs and ring trees take clk_scan through two delay stages
that were sized for the old clk_core insertion. With clk_core 0.13 ns earlier
their registers would have ended 0.69 ns after the first clk_core registers
at the slow corner. The second stage now has the clkdlybuf4s25_2 cell in
place of clkdlybuf4s50_2, 0.44 ns shorter there. The ring's scan path was
already 0.21 to 0.25 ns shorter than the obs tree's, which left the ring
registers the earliest of all in release 1.1 (run 7, 0.497 ns across the
trees), so a clkbuf_4 ahead of the ring mux's scan input brings the two small
trees together, inside the spread of clk_core.

clk_obs
-------

The obs tree is left as it is, about 1.41 ns (grade) and 1.45 ns (release
1.1) from an ideal edge at the pin, and the plan's figure of about 1.0 ns is
corrected (plan, Clock tree). Runs 1 to 6 rebuilt the tree as a mux2_8
driving eight clkbuf_16 leaves, each on a place that a removed tree buffer
left, with the mux legalized onto the place of the old first buffer, 170 to
207 um north of the pin. That reached 1.000 to 1.053 ns in the grade's
hand-off table, but a partial sign-off run of that grade layout (the same in runs 2 to 5) failed the clock slew
at all 432 obs registers at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 236.7 ps (at most 150), u_obs_fifo.memory_q[1][8]$_DFFE_PP_/CLK; 432 of 9004 pins over

By the placement estimate, a mux2_8 needs about 19 direct leaves, or two or
three levels, to hold the slew (0.178 ns at ss, the base tree's 0.186 ns),
and each such tree ends 1.50 to 1.58 ns from the pin with the buf_2 driver,
about 0.1 ns earlier than the base tree. The routed layouts meet hold at the
obs inputs without a hold buffer, by +0.64 ns at ss (grade, worst of the 25
inputs) and +0.74 ns at ff, because the port buffer (0.57 ns at ss) and the
FIFO registers' hold time (-0.83 ns, sedfxtp_1 at ss) lie between the 1.0 ns
minimum input delay and the clock. The budgets allow about 2.3 ns from the
pin at ss, so the 1.0 ns asked for no hold buffer that the layouts need.

Release 1.1's twins
-------------------

The twins of the update gate's registers are later than their gate's own
registers, by 0.06 to 0.10 ns in release 1.1 and about 0.12 ns after the root
split. Each fix that was tried made them later, because the long net below
the gate copy or the trunk sets their delay, not the leaf:

.. list-table::
   :header-rows: 1

   * - Run
     - Twin fix
     - Latest twins (copy 9, copy 8)
     - clk_core maximum
   * - 2
     - a second trunk buffer at the middle of the farther half of the
       leaves
     - 3.94 ns: the gate copy drove 561 um to its two trunks
     - 3.943 ns
   * - 3
     - the second trunk buffer beside the first
     - 3.252 to 3.332, 3.294 to 3.377 ns
     - 3.377 ns
   * - 4
     - the next leaf size only (clkbuf_4 to 8, 8 to 16), judged on the
       arrivals before the edit
     - 3.361 to 3.392, 3.246 to 3.276 ns
     - 3.392 ns
   * - 6
     - the trunk removed and its leaves hung on the gate copy (an
       uncommitted variant of the stage, run by hand)
     - 3.467 to 3.518 ns
     - 3.518 ns
   * - 5, 7 to 9
     - none: the twins are reported and left
     - 3.301 to 3.349, 3.257 to 3.274 ns
     - 3.349 ns

The release keeps the twins as they are. They stay about 0.12 ns later than
their gate's own registers, and that stays open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - root split, both muxes at mux2_8, obs leaves at the middle of their
       registers
     - the stage read a fixed cell's status under the wrong name, so both
       muxes overlapped their neighbours: six router shorts at the obs mux
       and a failed placement check; judged invalid
   * - 2
     - clk_core mux kept, obs mux legalized, obs leaves on freed places,
       first twin fix
     - grade: clk_core 2.926 to 3.338 ns, clk_obs 1.000 to 1.053 ns from an
       ideal edge, 0.456 ns across the trees in ``shift``; release 1.1:
       3.943 ns (twins)
   * - 3, 4, 6
     - twin fixes (table above)
     - each later than no fix
   * - 5
     - twins left
     - release 1.1: clk_core 2.936 to 3.349 ns; the partial sign-off run of
       the grade failed clock slew at the obs registers (236.7 ps at tt)
   * - 7
     - obs tree left as built, second delay stage clkdlybuf4s25_2
     - across the trees in ``shift`` at ss: 0.412 ns (grade), 0.497 ns
       (release 1.1, ring registers earliest)
   * - 8
     - clkdlybuf4s25_1 in place of 25_2
     - the weak cell was slower than the old one on its long wire: 0.913
       and 0.962 ns across the trees, and hold at tt -0.010 ns in the grade
   * - 9
     - clkdlybuf4s25_2, and a clkbuf_4 ahead of the ring mux's scan input
     - released layouts (tables below)

Before and after
----------------

Figures of the project's own clock script (``scripts/clock_tree.tcl``, with
the buf_2 driver at the pin) and of the hand-off insertion tables (ideal
edge at the pin). ``shift`` skew is across all three trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3, 78.75 MHz
     - Release 1.2 (grade)
     - Release 1.3, grade
   * - clk_core registers, ss
     - 3.057 to 3.469 ns
     - 2.936 to 3.349 ns
     - 3.054 to 3.466 ns
     - 2.926 to 3.338 ns
   * - clk_core macro clock pins, ss
     - 3.114 to 3.281 ns
     - 2.992 to 3.151 ns
     - 3.275 to 3.444 ns
     - 3.147 to 3.316 ns
   * - clk_core skew, ss / ff
     - 0.413 / 0.151 ns
     - 0.413 / 0.154 ns
     - 0.412 / 0.167 ns
     - 0.412 / 0.164 ns
   * - clk_obs skew, ss / ff
     - 0.043 / 0.017 ns
     - 0.043 / 0.017 ns
     - 0.039 / 0.015 ns
     - 0.039 / 0.015 ns
   * - clk_ring skew, ss / ff
     - 0.018 / 0.009 ns
     - 0.018 / 0.009 ns
     - 0.014 / 0.008 ns
     - 0.014 / 0.008 ns
   * - Three trees in ``shift``, ss / ff
     - 0.532 / 0.181 ns
     - 0.413 / 0.154 ns
     - 0.562 / 0.188 ns
     - 0.412 / 0.164 ns
   * - clk_obs from an ideal edge, ss (min, mean, max)
     - 1.424, 1.452, 1.467 ns
     - 1.424, 1.452, 1.467 ns
     - 1.388, 1.411, 1.426 ns
     - 1.388, 1.411, 1.427 ns
   * - Hold buffers (own script)
     - 371 cells, 0.36%
     - 371 cells, 0.36%
     - 442 cells, 0.42%
     - 442 cells, 0.42%
   * - Hold at tt, func / shift
     - +0.230 / +0.230 ns
     - +0.240 / +0.240 ns
     - +0.260 / +0.270 ns
     - +0.260 / +0.240 ns

Timing, hold buffers and power by the sign-off runs: the bases' from their
recorded runs (fresh-clone ``make signoff`` of 58d6a46), release 1.3's from
the fresh-clone ``make signoff`` of 5d4b7cb.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - Release 1.3, 78.75 MHz
     - Release 1.2 (grade)
     - Release 1.3, grade
   * - Setup in func, ss / tt / ff
     - +0.889 / +3.976 / +4.738 ns
     - +0.894 / +3.981 / +4.742 ns
     - +0.878 / +2.839 / +3.522 ns
     - +0.862 / +2.847 / +3.528 ns
   * - Setup in shift, ss / tt / ff
     - +9.161 / +10.927 / +11.620 ns
     - +9.161 / +10.927 / +11.620 ns
     - +8.255 / +9.818 / +10.426 ns
     - +8.255 / +9.818 / +10.426 ns
   * - Hold in func, ss / tt / ff
     - +0.485 / +0.227 / +0.110 ns
     - +0.485 / +0.227 / +0.110 ns
     - +0.510 / +0.247 / +0.131 ns
     - +0.510 / +0.240 / +0.123 ns
   * - Hold in shift, ss / tt / ff
     - +0.535 / +0.227 / +0.110 ns
     - +0.538 / +0.227 / +0.110 ns
     - +0.523 / +0.247 / +0.131 ns
     - +0.531 / +0.240 / +0.123 ns
   * - Clock power, sustained workload at tt
     - 20.63 mW of 117.45 mW
     - 20.65 mW of 117.47 mW
     - 21.84 mW of 126.37 mW
     - 21.86 mW of 126.40 mW
   * - Clock slew at the sinks, tt
     - 131.0 ps
     - 131.0 ps
     - 127.1 ps
     - 127.1 ps
   * - The command's own clock skew figure
     - 0.707 ns
     - 0.423 ns
     - 0.676 ns
     - 0.384 ns
   * - Cells added, removed, resized, moved; nets rerouted
     - (the update gate's ECO)
     - 2, 0, 1, 0; 8
     - (laid out anew)
     - 2, 0, 1, 0; 6

The second root buffer adds 0.02 mW of clock power in each layout.

Sign-off
--------

A fresh clone of 5d4b7cb with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in 96 minutes. It rebuilt releases
1.0, 1.1 and 1.2 to their DEFs (md5 aeaa93e3, e418c8fe and 2b409ca0) and the
two release 1.3 layouts (46d6fffc at 78.75 MHz, 8c497d9f for the grade, the
same as run 9 in the working tree), ran every own check on release 1.0 and
on both release 1.3 layouts, and ended:

.. code-block:: text

   SIGNOFF PASS scheldt_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 334 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS scheldt_cal-r13: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS scheldt_cal_2g8-r13: 30 passed; not applicable: rebuilt, levels, faults, record
   exit 0 after 5772 s

Releases 1.1 and 1.2 were built as the bases and not judged again: their
layouts and configurations are those of their recorded sign-off. The run
wrote the 15 figures of each release 1.3 configuration to
``runs/signoff.csv``; release 1.0's rows are unchanged.

The bad inputs of the scan, reset and hand-off checks
(``make r13-eco-sim-checks-bad-input``, ``r13-2g8-sim-checks-bad-input``,
``r13-eco-handoff-bad-input``, ``r13-2g8-handoff-bad-input``) were run on the
same two layouts in the working tree, and each failed as it should. CI on a
clean checkout of 5d4b7cb with an empty HOME passed 14 steps in 831 s, the
two new ones reading both release 1.3 configurations.

Then ``make release-run-r13-eco`` and ``make release-run-r13-2g8`` ran the
release bars on the same two layouts in the same clone, each with its own
output folder:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal-r13: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 1659 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scheldt_cal_2g8-r13: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 1489 s

What stays open
---------------

- Release 1.1's twins, about 0.12 ns later than their gate's own registers.
- clk_obs at 1.41 to 1.45 ns from the pin, with the plan's figure corrected
  rather than met.
- The insertion of the clk_core mux (0.38 ns), which a larger cell would cut
  by 0.03 ns if room were made beside the pin.
