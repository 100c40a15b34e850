Hold closure by class
=====================

The requirements name the places where hold is at risk in this block: the
SRAM inputs, the SRAM read data, the FIFO boundaries, the crossings, and the
scan chains, which run on three functional trees that clk_scan drives
together. ``scripts/hold_classes.tcl`` reads the routed design, extracts its
wires with the kit's maximum, nominal and minimum rules, and times the three
modes (``func``, ``shift`` and ``capture``) at ss, tt and ff. Each path takes
the first class that applies:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - sram_input
     - to an address, data, mask, chip-select, write-enable pin of a macro
   * - sram_read
     - from a macro's read data
   * - fifo
     - into or out of the observation FIFO (``u_obs_fifo``), which is built
       from registers
   * - crossing
     - to a first synchronizer stage, or between two functional trees
   * - scan
     - to a scan input (SCD) or a ``scan_out`` port
   * - other
     - every other register and port path

A hold buffer (the ``holdN`` cells of hold repair) counts to the class of the
worst endpoint that it feeds over all nine scenes. The script checks, for
each scene, that the worst slack over its classes equals the unfiltered worst,
so that no path is left out. It fails on any class that misses hold in any
mode and corner, on a hold-buffer share over 8%, and on a missing file or an
unparsed line. ``make check-routed`` runs it and ``make signoff`` fails where
it fails. With the hold uncertainty raised to 2 ns in the capture constraints
(``make check-routed-bad-input``) it failed as it should:

.. code-block:: text

   FAIL  sram_input capture_ff -1.743 ns: u_ref_delay.read_odd_address_q[0]$_DFF_PP0_/Q (clock 1.944) to u_ref_delay.u_ref_odd.u_macro/addr1[0] (clock 2.211)
   FAIL  fifo capture_ff -1.542 ns: u_core_reset_to_obs.stage2_q$_DFF_P_/Q (clock 2.029) to u_obs_fifo.read_gray_seen_q[1]$_DFF_PP0_/D (clock 2.246)
   FAIL  crossing capture_ff -1.698 ns: u_obs_fifo.memory_q[0][0]$_DFFE_PP_/Q (clock 2.032) to u_obs_fifo.word_q[0]$_SDFF_PP0_/D (clock 2.233)

Results
-------

From ``make signoff`` on commit 3883ec1 (the closure run, ``07_closure``),
worst hold slack in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
     - capture ss
     - capture tt
     - capture ff
   * - sram_input
     - 0.711
     - 0.372
     - 0.244
     - 0.711
     - 0.372
     - 0.244
     - 0.711
     - 0.372
     - 0.244
   * - sram_read
     - 6.511
     - 6.564
     - 6.572
     - 19.972
     - 20.123
     - 20.178
     - 19.972
     - 20.123
     - 20.178
   * - fifo
     - 0.529
     - 0.276
     - 0.175
     - 1.175
     - 0.526
     - 0.287
     - 1.175
     - 0.526
     - 0.287
   * - crossing
     - no path
     - no path
     - no path
     - 0.928
     - 0.445
     - 0.254
     - 0.928
     - 0.445
     - 0.254
   * - scan
     - 0.614
     - 0.283
     - 0.149
     - 0.470
     - 0.164
     - 0.089
     - 0.470
     - 0.164
     - 0.089
   * - other
     - 0.571
     - 0.259
     - 0.138
     - 0.571
     - 0.259
     - 0.138
     - 0.571
     - 0.259
     - 0.138

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Area (um2)
     - Share of standard-cell area
   * - sram_input
     - 6
     - 24
     - 0.01%
   * - sram_read
     - 0
     - 0
     - 0
   * - fifo
     - 0
     - 0
     - 0
   * - crossing
     - 147
     - 857
     - 0.18%
   * - scan
     - 146
     - 658
     - 0.14%
   * - other
     - 72
     - 295
     - 0.06%
   * - all
     - 371
     - 1,834
     - 0.39% of 465,962 um2 (budget 8%)

.. code-block:: text

   PASS  hold by class: 0 of 51 missed, hold buffers 371, 1834 um2 of 465962 um2 of standard cells, 0.39% (max 8.0%)

Cause and fix
-------------

In ``func`` every crossing carries ``set_false_path -hold``, so the class has
no hold path there. In ``shift`` and ``capture`` clk_scan drives all three
trees, the crossings become same-clock paths, and their hold rests on how
closely the trees arrive. The clk_scan delay chain and the pad buffers of the
tree stage bring the obs and ring trees within 0.52 ns of the core tree at ss
and 0.17 ns at ff. The crossings are mostly register to register with little
logic, such as the Gray pointers into their first stage and the ring
handshake's command and response words, so they take most of the hold
buffers. The scan chains stay within one tree, and their buffers sit on the
short SCD hops between neighbouring flip-flops.

The kit's scan flip-flops check hold on D and on SCD whatever ``scan_en``
is, so the timer gives ``shift`` and ``capture`` the same hold paths and the
same slack, and ``func`` also times the SCD hops. A hold false path on the
inactive input in each mode would separate them, but it would be a timing
exception inside one clock, and the repair it would save is small. Both are
timed as they stand, which is the pessimistic reading.

The SRAM read data launch on the macros' falling clock edge, half a period
after the rising edge that clocks the registers beside them, so that class
is more than 6 ns from hold in ``func`` and 20 ns in the test modes.
The SRAM inputs, held to 0.5 ns of slew, needed six buffers.

Not covered: the SRAMs have typical views only, derated by 10%, so the
sram_input and sram_read rows are estimates. The script times the routed
design on its own extraction, not on the sign-off run's.
