Design review
=============

The plan was reviewed against the requirements by reading it, one kind of
failure at a time: ordinary operation; limits, errors and mode changes; and
the budgets. A second reading of the plan and the requirements added cases
R-1 to R-5. The testbench patch of the 2.8 GS/s grade (R-8) was reviewed
from the specification, the released testbench and the patch alone, seven
times, each review showing its cases by faults forced at the testbench.
Release 1.3's clock change (R-9 to R-14) was reviewed from the requirements
and the plan alone, on a first version that also rebuilt the clk_obs tree.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. The testbench runs are
named by their plusargs (``test=workload`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The lanes took the chip from the generator's code boundary, but an
       observed sample shows the dither a loop latency earlier. At one chip
       of latency Walsh code 1 correlates to -1 with itself and its trim
       runs into saturation.
     - Serious
     - Programmable chip phase in instants, separate from the reference
       delay.
     - ``test=latency``: loop latencies odd in chips and in instants
   * - DR-2
     - One delay in cycles for both reference macros aligns only an even
       number of instants; at 61 instants every setting is one instant off.
     - Serious
     - The two reference macros are read at their own addresses; the delay
       counts in instants (4 to 509) with a swap across the word boundary.
     - ``test=latency``: odd instant latency
   * - DR-3
     - A one-cycle ``obs_valid`` gap lowered the FIFO level without an
       underflow and misaligned every later sample silently.
     - Serious
     - ``obs_valid`` is a 25th FIFO bit written every clk_obs cycle;
       ``ref_valid`` is stored with the reference; an invalid pair aborts
       the capture; overflow, underflow and FIFO reset set
       ``alignment_lost``.
     - ``test=gaps``: gaps on both valids, slow and fast clk_obs
   * - DR-4
     - A capture aborted in the last code period of a replay retried where
       the bank's replay and the trim update run.
     - Serious
     - Replay only complete captures; captures start only with a last pass
       or with the lanes idle, after the update and the 256-cycle loop.
     - ``test=aborts``: abort in the first and the last cycle
   * - DR-5
     - ``rst_core_n`` alone zeroed the read pointer while the writer ran;
       ``rst_obs_n`` changed three Gray bits at once; ``rst_ring_n`` toggled
       the request.
     - Serious
     - The FIFO resets as one unit; foreign resets arrive through
       synchronizers and clear synchronously; four-phase handshake; 400 ns
       minimum reset length.
     - ``test=resets``: each reset alone in mid-traffic and all together
   * - DR-6
     - A long ``trim_ready`` low let trims change inside the next capture,
       let the next drain overwrite unread gradients, and held the
       handshake with a waiting ring access.
     - Serious
     - Capture and drain interlocks; no trim-state read with the skid buffer
       full; ring trim-state accesses served during a stall.
     - ``test=stalls``: low for 1, 500 and 3,000 cycles, toggling, ring
       access during the stall
   * - DR-7
     - Draining every lane every pass needs 144 words a block at 12 lanes,
       more than the 128-word half.
     - Serious
     - Only lanes that hold a segment drain, at {half, trim index}: 126
       words a block at every lane count.
     - RTL assertion that no drain writes outside its half, active in every
       run
   * - DR-8
     - In shift mode the three trees arrive 1.2, 2.0 and 3.5 ns after
       clk_scan, so scan port registers and functional crossings see up to
       2.3 ns of skew.
     - Serious
     - clk_scan reaches the obs and ring muxes through ``cal_clock_delay``,
       sized so all three arrive within 0.6 ns at ss and ff.
     - Own skew script per mode at ss and ff after each tree build;
       sign-off's clocks check in ``shift``
   * - DR-9
     - A clkbuf_16 trunk reaches only the die centre in 1.5 ns; one tap per
       channel ends at 3.5 to 3.8 ns.
     - Serious
     - Trunk of about 2.0 ns, two or three taps per channel, at most 1.3 ns
       below a tap, no sink east of the macro rows.
     - Own insertion script per sink class after each tree build
   * - DR-10
     - The 14 x 16-bit product with offset and saturation needs 12.6 to
       14 ns at ss in one stage.
     - Serious
     - Three registered stages.
     - Placed timing at ss of the trial netlist
   * - DR-11
     - At 17 to 20 lanes a block still takes four passes, so the extra lanes
       add area but no throughput.
     - Moderate
     - ``LANES`` is 12, 13, 16 or 21; with the 2,048-cycle goal, 16 or 21,
       the one nearer 36,000 logic cells.
     - Trial synthesis record in runs/
   * - DR-12
     - Sizing the core before the scan swap puts the floorplan at 46.6%.
     - Low
     - The core is sized from the area after the swap.
     - CI floorplan check (utilization)
   * - DR-13
     - Flat synthesis merges the broadcast copies into one flop that drives
       every lane.
     - Low
     - The broadcast registers are kept in synthesis.
     - Count of broadcast registers in the synthesized netlist
   * - R-1
     - The lanes correlated the signed residual with the chip. With a
       perfect DAC the dither itself gives +d per on-sample, so every
       current trim steps the same way each block until it saturates, and
       a static error averages out.
     - Serious
     - The lanes correlate the residual's magnitude, so the sum estimates
       the dither times the slope of the mean absolute residual, which is
       zero at the optimum and changes sign with the error. The delay terms
       carry no direction sign.
     - Reference model's closed-loop study; ``test=workload`` convergence
   * - R-2
     - With an update stalled past the parallel capture's slot, the next
       code boundary coincides with the end of the last pass and the update
       that follows runs inside the capture.
     - Serious
     - A capture starts only with the start of a last pass or with the
       lanes idle, so it ends before the update it precedes; the retry
       growth is 1,024 cycles.
     - ``test=stalls``: no trim word inside a capture window
   * - R-3
     - An asynchronously asserted reset of one domain changed signals that
       the running other domain samples, in mid-cycle; a falling toggle
       looked like a new request.
     - Serious
     - Foreign resets reach a domain through ``cal_sync`` and clear
       synchronously; handshake data registers have no reset; a four-phase
       handshake, whose request falls only to idle.
     - ``test=resets``: all resets together in each cycle of a crossing
   * - R-4
     - The trim state in SRAM had no defined value after a core reset, so
       the first update integrated from random words.
     - Serious
     - The sequencer writes zero into all 128 words after each core reset
       before calibration or ring access. A write that the reset's
       assertion cuts short near a clock edge can still damage one word of
       any macro, but every macro is rewritten before it is read again: the
       trim state by the initialization, the others by their normal
       writes.
     - ``test=resets``: trim state reads zero after ``init_done``
   * - R-5
     - After a FIFO restart the latency moves by a cycle and nothing lets
       software find the new reference delay.
     - Moderate
     - ``RESIDUAL_SUM`` and ``update_enable`` let software search the delay
       and the chip phase with trims frozen.
     - ``test=workload`` starts with the alignment search
   * - R-6
     - Found by simulation, not by reading: at eight words the FIFO
       overflowed at the default start level, because the writer sees the
       read pointer two synchronizer stages and one register late, so the
       level it sees exceeds the real one by up to four words.
     - Serious
     - The FIFO holds sixteen words with 5-bit Gray pointers.
     - ``test=workload`` and ``test=gaps`` at the default ``FIFO_START``
   * - R-7
     - Raised by reasoning: an overflow in the last few cycles of a capture
       window reaches the capture only after the window has closed, so the
       bank could be marked complete with a misaligned tail.
     - None
     - No fault. A write is dropped only into a full FIFO, so the first
       word that the drop misaligns leaves the FIFO about sixteen cycles
       later, while the overflow flag crosses in four. A window that closes
       before the flag arrives holds only aligned words.
     - Not covered by a test; the reasoning stands alone
   * - R-8
     - Found by failing runs at the 2.8 GS/s grade: the testbench placed
       resets, ring frames and capture windows in nanoseconds against
       deadlines in clk_core cycles. At 87.5 MHz ``test=workload`` seed 1
       saw its capture windows move in the traffic loop (delay error 3.287
       against 3.094 LSB), ``test=resets`` seed 5 missed the update it waits
       for behind 20 us of ring traffic, and ``test=gate`` seed 10 could not
       write ``UPDATE_GATE`` before the next replay. The design matched the
       model in every traced update.
     - Serious
     - The grade's testbench patch places each step by clock edges and
       design events and changes no check. Reviews of earlier versions found
       eight checks weaker, each restored: the update after an observation
       reset left unchecked twice, ``UPDATE_GATE`` sampled at a capture start
       (for every window, then for one parity, then outside lanes 0 and 1),
       a ``stalls`` read served in the last cycle before an update starts,
       and ``UPDATE_GATE`` sampled 40 to 100 cycles before the replay start
       or 1,283 to 1,309 cycles after it. A boundary block's reads and write
       now go in one ring run, timed back from the replay start to land 8 or
       90 cycles ahead of the latest write that the replay takes, and the
       stall reads' lead is counted to the half cycle. One band stays open at
       11.428 ns: ``UPDATE_GATE`` sampled 316 to 336 cycles after the
       replay start passes, where only the first two boundary writes, one
       ring frame after the update, can land.
     - The twelve runs at 11.428 and 12.698 ns; release 1.1 with the
       patched testbench (bench, coverage, mutants); the grade's sign-off
       runs; faults forced at the testbench (``trim_valid`` held low, a
       trim word inverted, ``UPDATE_GATE`` sampled at a capture start, a
       last pass, an update, each pass start, 16 to 400 cycles early or
       1,250 to 1,320 late, a wrong ``stalls`` reply in each arrival case),
       each caught at both periods as often as by the released testbench or
       more
   * - R-9
     - Hold between the trees: with clk_obs 0.40 ns and clk_core 0.14 ns
       earlier in ``shift``, a path from a clk_obs register to a clk_core
       register in the same region (a Gray pointer bit into its first
       synchronizer stage in ``capture``) loses 0.26 ns of hold at ss and
       0.08 ns at ff, -0.23 ns at ss where the core tree lagged by 0.3 ns.
     - Serious
     - The clk_obs tree is no longer changed. The ECO's routing stage times
       func, shift and capture at ss and ff on the extracted wires and
       repairs hold below zero. The second delay stage and the ring buffer
       keep the obs and ring registers inside the spread of clk_core in
       ``shift``.
     - Clock ECO run 9: hold after routing +0.100 ns (grade) and +0.120 ns
       (release 1.1) at ff in all three modes, no hold buffer added; hold at
       tt and by class on both layouts
   * - R-10
     - Skew across the three trees in ``shift``: the delay chain into the obs
       and ring muxes was sized for the old clk_core insertion, so an
       earlier clk_core leaves them 0.69 ns apart at ss in the grade.
     - Serious
     - The second delay stage takes clkdlybuf4s25_2, 0.44 ns shorter at ss,
       and a clkbuf_4 ahead of the ring mux's scan input brings the ring
       tree to the obs tree.
     - Own clock script on both layouts: 0.412 and 0.413 ns at ss, 0.164
       and 0.154 ns at ff
   * - R-11
     - The top level balances its front-end tree against the block's
       clk_core insertion. Release 1.3 makes every clk_core sink 0.12 to
       0.16 ns earlier at ss, which the old hand-off views do not show.
     - Serious
     - Both release 1.3 layouts have their own hand-off views and insertion
       tables, given in the integration notes.
     - ``make r13-eco-handoff`` and ``make r13-2g8-handoff``, each with its
       view checks
   * - R-12
     - clk_obs pin load of the first version: a mux2_8 200 um north of the
       pin gave the pin about 0.03 to 0.05 pF in place of 0.004 pF.
     - Minor
     - The obs tree and its mux stay as in releases 1.1 and 1.2. The first
       version also broke the clock slew limit at the obs registers.
     - Clock ECO runs 5 and 7
   * - R-13
     - Budget figures of the plan: the port and macro margins were taken
       without the derates that the plan applies in the same sentence.
     - Minor
     - Corrected to 6.6 and 5.3 ns (78.75 MHz) and 5.4, 4.1 and 3.6 ns
       (87.5 MHz).
     - No path changes; the sign-off runs time every port
   * - R-14
     - The clock tree section named about twenty line buffers where the
       root drives 25 (release 1.1) or 26 (grade), and a single root.
     - Minor
     - Corrected, with the two roots of release 1.3.
     - Not a run
