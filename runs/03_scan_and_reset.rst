Scan shift and reset from an unknown state
==========================================

Two simulations were run on the routed netlist ``build/route/final.v`` (md5
2edabe8c, written by the routing flow's finish stage from the working copy at
commit f14ab4c), with the kit's functional cell models, no timing and the SRAM
models in ``sim/``. They are ``make sim-checks``, and ``make
sim-checks-bad-input`` shows each of them failing. Both runs took 6 s together
on three threads.

Scan shift
----------

The chains are traced from each ``scan_out[i]`` back to ``scan_in[i]``
through the Q and SCD pins, across buffers and inverters. Each register's
clock is traced back to its root clock mux, and its SCE to ``scan_en``. Every
one of the 8,263 scan cells is on a chain, no flip-flop was left without its
scan twin, and the lengths agree with those that the stitch reported after
global placement.

The testbench holds ``test_mode``, ``scan_en`` and the three resets at 1 and
the functional clocks at 0, and runs clk_scan at 40 ns. Each chain gets 128
bits: a walking one, a walking zero and 80 bits of a 16-bit LFSR seeded per
chain. Bit *k* must show on ``scan_out[i]`` just before rising edge *k* plus
the chain's length, in exactly the polarity that the trace gives.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Length
     - Bits matched
   * - 0 to 4
     - clk_core
     - 1,266 each
     - 128 of 128 each
   * - 5
     - clk_core
     - 1,267
     - 128 of 128
   * - 6
     - clk_obs
     - 432
     - 128 of 128
   * - 7
     - clk_ring
     - 234
     - 128 of 128

The run shifted 1,395 clk_scan cycles (55.8 us) and took 4 s with the trace.
No chain is inverted and none mixes domains.

Reset from an unknown state
---------------------------

The simulation starts with every register and macro output unknown. The
resets are unknown until 1 ns, then all three are asserted for 400 ns with
clk_core and clk_obs at 12.698 ns (clk_obs 3.7 ns behind) and clk_ring at
50 ns, then released. The outputs are sampled every nanosecond from 21.5 ns to
3,400.5 ns. The same testbench runs on the RTL, where the resets' first
assertion is an edge only because they start unknown.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
     - Netlist
     - RTL
   * - ``trim_valid``
     - yes
     - known throughout, 0
     - known throughout, 0
   * - ``ring_frame_out``, ``ring_data_out``
     - yes
     - known throughout, 0
     - known throughout, 0
   * - ``dither_chip``
     - yes
     - known throughout
     - known throughout
   * - ``trim_data``
     - reported
     - known throughout, 0
     - known throughout, 0
   * - ``scan_out``
     - reported
     - bit 5 unknown to the end
     - 0

``trim_data`` is only reported, because the interface gives it no reset
value, though the RTL resets it to 0. In the netlist ``scan_out[5]`` is the
last register of chain 5 (``u_capture_b1.read_data[26]``), which holds SRAM
read data without reset and stays unknown while the macro has not been read.
Both runs end with the same ``dither_chip`` word, which
shows the netlist's dither sequence matching the RTL's after release.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Chain 3 cut at one SCD pin (``u_capture.word_stage3_q[1][4]``)
     - Trace fails: ``chain 3 is cut at ...: SCD is ["1'b0"]``
   * - One chain 5 cell held in reset (``g_lane[15].u_lane.drain_current_q[12]``)
     - Shift fails on chain 5 only, 64 of 128 bits matched
   * - Netlist with the six ``u_ring.output_count_q`` registers without reset
     - ``ring_data_out`` unknown for 2,826 ns after release
   * - RTL with the dither counter ``count_q`` left out of its reset
     - ``dither_chip`` unknown for 2,963 ns after release
   * - A missing netlist, a simulator that cannot be found, a 1 s time-out
     - Each fails with its own message

Not checked
-----------

The shift runs without timing, so hold on shift paths is left to the timing
runs. Two scan cells swapped within a chain keep it whole and would pass,
which is right for a shift test. Capture from functional logic, the chain
contents after a capture and any ATPG pattern are not covered. The reset run
holds every data input at 0, ``trim_ready`` at 1 and the ring idle.
