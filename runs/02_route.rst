First routed design
===================

The netlist of commit 53f02ea (8,263 registers, 32,666 logic cells, the
16-word FIFO, two stages in the scan clock delay) went from synthesis through
``make route`` to a routed design and a merged GDS, and ``make check-tree
check-routed`` ran the own checks on the repaired placement and on the routed
design. The stages after placement take about three minutes on four threads,
detailed routing and the ECO on eight. Repair, routing and the ECO time both
modes at the slow corner (ss, 100 C, 1.60 V, maximum RC rules) and the fast
corner (ff, -40 C, 1.95 V, minimum RC rules) in one session; the ECO and the
own hold check add the typical corner (tt, nominal rules).

Clock trees
-----------

The clk_core trunk is a root buffer beside the mux and 20 line buffers, each
driving one line east along the band to one or two taps or clock gates. The
ten taps serve the west-edge registers, the trim update, three columns along
the north channel, the middle of the band and the south channel, and the 16
macro clock pins as leaves of the same taps as their registers. Clock gates
whose registers spread over more than 500 um are copied by location (the
capture gate into three, each lane group gate into two), since the single
capture gate put 1.5 ns of tree below itself. The tree builder works below
the taps and gates only. Pad buffers on the early taps and gates, then on the
early macro clock pins, bring every branch within 0.25 ns of the latest at the
slow corner, and the ECO stage does the same again on the routed wires.

With one trunk buffer every 300 um and the taps hanging off it, each stage
carried up to 0.43 pF and took 0.8 ns, and the insertion reached 5.9 ns.
Giving every line its own buffer at the root gave 3.4 ns.

The obs registers were 500 to 700 um from their mux, which left the obs
tree at 2.0 ns. They are now held in a region at the south end of the channel
between the macro groups, together with the FIFO read logic up to the next
registers, so that only the read word leaves through the channel (without
it the deeper FIFO overflowed global routing by 242 tracks). The ring
registers sit in a strip just south of the channel's north end, with their
mux moved to them: inside the channel their buses overflowed by 578 tracks.
The obs and ring trees are built for 0.15 ns of slew at the slow corner, the
rest for 0.2 ns, because sign-off found 157 register clock pins over 150 ps
at tt, all in the obs tree, with 0.25 ns for all.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Limit
     - Placed
     - Routed
   * - clk_core insertion, registers
     - 3.5 ns
     - 3.24 to 3.44 ns
     - 3.13 to 3.39 ns
   * - clk_core insertion, macro clock pins
     - 3.5 ns
     - 3.24 to 3.49 ns
     - 3.14 to 3.38 ns
   * - clk_core skew, slow and fast
     - 0.6 ns
     - 0.25, 0.17 ns
     - 0.26, 0.11 ns
   * - clk_obs insertion, slow and fast
     - near 1.0 ns
     - 1.60 to 1.67, 0.61 to 0.64 ns
     - 1.59 to 1.65, 0.58 to 0.60 ns
   * - clk_ring insertion
     -
     - 2.16 ns
     - 2.01 to 2.02 ns
   * - Three trees in shift mode, slow and fast
     - 0.6 ns
     - 0.31, 0.19 ns
     - 0.33, 0.11 ns

Before the macro pins were padded on their own, the routed clk_core skew was
0.82 ns (a macro clock pin at 2.56 ns), and before the ECO rebalanced on
extracted wires it was 0.49 ns.

Shift mode and STAGES
---------------------

With four stages in ``u_scan_delay`` (1.05 ns each at the slow corner, 0.39 ns
at the fast one) the obs and ring trees ended 2.2 ns after clk_core at the
slow corner, and two stages put them within 0.30 ns at both corners. The RTL
now has two (1.19 and 0.44 ns a stage), and the flow adds one pad buffer on
the clk_scan path to the clk_core mux for what is left.

Timing
------

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup after the tree (ns)
     - Hold after the tree (ns)
     - Setup routed (ns)
     - Hold routed (ns)
   * - func, slow
     - +2.24
     - +0.45
     - +3.86
     - +0.48
   * - func, fast
     - +8.70
     - +0.16
     - +9.37
     - +0.16
   * - func, typical
     -
     -
     - +7.78
     - +0.25
   * - shift, slow
     - +8.45
     - -0.03
     - +9.30
     - +0.43
   * - shift, fast
     - +11.44
     - -0.10
     - +11.63
     - +0.14
   * - shift, typical
     -
     -
     - +10.98
     - +0.22

Hold repair with a margin of 0.15 ns inserted 287 buffers before routing. At
0.1 ns a ``ref_data`` path had missed hold at tt by 10 ps, because a session
of one corner takes another reference register for the port budgets than a
session of four. After detailed routing the shift paths met hold by 0.04 ns
at the fast corner and 0.09 ns at tt; the ECO stage added 121 hold buffers,
the clock pads and the repair of the constant nets in one incremental route,
which ended with no violation.

Setup repair does not see the nets of ports held constant by the
constraints, such as the scan_en tree, and had sized their inverters down:
sign-off found 171 pins over the 1.5 ns slew limit. Repair now runs on them
once with the constants lifted. A buffer now stands at each of the 56 input
ports that met logic; sign-off had found four without one.

Routing and GDS
---------------

Global routing cuts met1 to met4 by 0.3, 0.15, 0.05 and 0.05 and ends with no
overflow on 3.28 m of wire; heavier cuts on met1 and met2 left a few edges
over. Antenna repair put 51 diodes and 31 repeaters in after global routing,
and detailed routing on met1 to met4 ended with no violation and no antenna
fault after 15 s. The fill is filler cells. The GDS merge replaced 191 cell
abstracts by their drawn layouts and copied 380 pin shapes from datatype 16
to 20.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Routed
   * - Hold buffers (cells named holdN)
     - 8% of standard-cell area
     - 408 cells, 2,033 um2, 0.44%
   * - Hold at tt, func and shift
     - 0 ns
     - +0.23 ns, +0.22 ns
   * - Utilization (cells, taps and macros over the core)
     - 56%
     - 47.85%
   * - Clock-path slew
     - set_max_transition -clock_path
     - no constraint sets one

Each check was shown failing once by ``make check-routed-bad-input``: the
clock check on the placement without a tree (insertion 35 to 63 ns), the
hold check at tt with 2 ns of hold uncertainty (-1.73 ns), the slew check
with a limit of 50 ps added to the func constraints (0.80 ns at the slow
corner), and the hold-buffer and utilization checks on a missing database.
The ECO's repair branch was first run with a hold target of 0.12 ns on an
earlier routing: 992 hold buffers, 1,837 nets routed again, no violation.

Sign-off
--------

``signoff run --only electrical,clocks,slack,routing,antenna`` on this layout
(``-D flow=build/route -D synth=build/route/synth``) passed all five groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Typical
   * - Setup slack, func (ns)
     - +1.66
     - +4.77
     - +4.06
   * - Setup slack, shift (ns)
     - +9.39
     - +11.65
     - +11.02
   * - Hold slack, func (ns)
     - +0.46
     - +0.13
     - +0.24
   * - Hold slack, shift (ns)
     - +0.48
     - +0.13
     - +0.19

It reads 2.47 m of signal wire, no router violation, a clock skew of
0.44 ns, a port skew of 0.26 ns and 129 ps of clock-pin slew at tt. Its
worst func setup slack at the slow corner is 2.2 ns below the flow's, which
needs a look before the next closure.

Not checked yet: DRC and LVS on this GDS, density fill of the metals, power
and IR drop, and the scan chains after the routed repairs.
