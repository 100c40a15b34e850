Scheldt-CAL specification
=========================

Scheldt-CAL is the background segment calibration engine of one channel of a
14-bit, 2.52 GS/s transmit DAC. It trims the current and the delay of the 63
unary MSB segments while the DAC carries live traffic. Each of the 126 trims is
dithered by its own Walsh code of length 128. The engine captures what the
observation ADC sees, removes the expected signal, correlates the magnitude of
the residual with each trim's code, and steps each trim against its gradient
by a power-of-two gain. The block is one flat level, ``scheldt_cal``, in
sky130hd with eight SRAM macros, clocked at 78.75 MHz.

The port and register behaviour that a testbench checks is in
:doc:`interface`. This document gives the algorithm, the schedule, the clocking
and the physical plan.

Data flow
---------

.. code-block:: text

   ref_data --> reference delay (RD0, RD1) --+
                                             v
   obs_data --> FIFO (clk_obs -> clk_core) --> capture --> bank A or B (CA0/CA1, CB0/CB1)
                                                                 |
                                 broadcast <---------------------+
                                     |
                               LANES correlator lanes --> gradients (GR)
                                                               |
                           trim state (TS) <--> trim update <--+--> trim_data
   dither counter --> dither_chip

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``cal_dither``
     - clk_core
     - Cycle counter and 126 registered Walsh chips on ``dither_chip``
   * - ``cal_obs_fifo``
     - clk_obs, clk_core
     - Asynchronous FIFO of 16 words of 25 bits, Gray pointers
   * - ``cal_ref_delay``
     - clk_core
     - Reference delay line in two 256x32 macros, one per instant
   * - ``cal_capture``
     - clk_core
     - Pairing, residual arithmetic, capture window, bank writes
   * - ``cal_broadcast``
     - clk_core
     - Bank select, residual magnitude, registered fan-out to lane groups
   * - ``cal_lane``
     - clk_core
     - Chip sign, state and transition gating, two 30-bit accumulators
   * - ``cal_trim_update``
     - clk_core
     - Integrator update, saturation, skid buffer, trim port
   * - ``cal_sequencer``
     - clk_core
     - Block, capture and pass schedule, drain, interlocks, trim-state
       initialization
   * - ``cal_registers``
     - clk_core
     - Configuration and status registers, ring command execution
   * - ``cal_config_sync``
     - clk_ring, clk_core
     - Four-phase request and acknowledge between the ring and the core
   * - ``cal_ring``
     - clk_ring
     - Ring frame stage and command issue

Technology cells stand only in wrappers: ``cal_sram_512x32`` and
``cal_sram_256x32`` (macro and read-data register), ``cal_clock_gate``
(sky130_fd_sc_hd__sdlclkp, test enable on ``scan_en``), ``cal_clock_mux``
(functional or scan clock), ``cal_clock_delay`` (a chain of clock delay cells
on the scan clock), ``cal_sync`` (two flip-flops) and ``cal_reset_sync``
(asynchronous assertion, synchronous release, bypassed by ``test_mode``).

Sample streams
--------------

An observed instant is one ADC sample. The ADC delivers two per clk_core
cycle, so a cycle carries instants 2c and 2c+1. The reference port carries
the DAC's view of the same two instants. Each reference instant is 20 bits:
the 14-bit DAC sample in offset binary and the 6-bit MSB code of the DAC
sample just before it. The MSB code of a sample is its top six bits, so
segment *s* (0 to 62) is on when the code is above *s*.

A block is 1,024 observed instants, which is 512 cycles and exactly one
period of the dither codes.

Dither
------

The dither counter is a 9-bit cycle counter that runs freely from the release
of the core reset. Chip *n* = counter[8:2], so a chip lasts four cycles and the
code period is 512 cycles. Period 0 is the one that starts with the release.
Trim *k* (0 to 62 for the current trims of segments 0 to 62, 64 to 126 for the
delay trims of segments 0 to 62) uses the Walsh-Hadamard code of index
*k* + 1, whose chip *n* is +1 when the parity of (*k* + 1) AND *n* is even and
-1 when it is odd. Codes 0 and 64 are unused. The codes are orthogonal over
one period, and none is constant.

Each code is multiplied by a sign that holds for one period and changes
pseudo-randomly from period to period. The signs come from the sequence
*x*\ :sub:`i` = *x*\ :sub:`i-28` XOR *x*\ :sub:`i-31` (the polynomial
*x*\ :sup:`31` + *x*\ :sup:`28` + 1), whose first 31 terms *x*\ :sub:`0`
to *x*\ :sub:`30` are bits 0 to 30 of the seed 0x5A5A5A5A. Let
*b*\ :sub:`m` = *x*\ :sub:`31+m`. The generator makes one new term per chip,
in the last cycle of the chip, starting in period 0, so period *P* - 1 makes
*b*\ :sub:`128(P-1)` to *b*\ :sub:`128P-1`. The sign vector of period *P* is
*S*\ (0) = 0 and *S*\ (*P*)[*k*] = *b*\ :sub:`128(P-1)+k` for *P* of 1 and
above; a 1 inverts the code of trim *k* for the whole period.

The scrambling is needed because the plain codes of segments that are on
together add coherently (codes 1 to 31 sum to +31 at every 32nd chip), and the
magnitude of the residual turns that sum into a bias of several LSB that no
dither amplitude removes. With a random sign per code and period every such
product averages to zero over the blocks. The reference model's study
(Reference model, closed-loop study) gives the figures.

Chip alignment
--------------

The dither reaches an observed sample after the loop latency of the front
end, the DAC, the ADC and the FIFO. A programmable chip phase *p* (0 to 1023
instants) is added to the sample index before the lanes form the chip. For
sample *t* of a block whose capture window started at the boundary of period
*P*, the lanes use

.. code-block:: text

   u      = t + p                                  0 to 2046
   chip   = Walsh chip (u mod 1024) / 8 of code k + 1
   sign   = -1 if S(P - 1)[k] else +1, when u < 1024
            -1 if S(P)[k] else +1, when u >= 1024

so a loop latency of *L* instants (1 to 1024), counted from the dither
counter and so including the register in front of ``dither_chip``, is
matched by *p* = (1024 - *L*) mod 1024. A latency measured at the
``dither_chip`` pins needs two more instants. The first capture window
starts at period 1 at the earliest, because the boundary of period 0 is the
release itself, so *S*\ (*P* - 1) is always defined. The window stays one
full period, so
orthogonality holds at any phase. The chip phase is independent of the
reference delay, because the front end's dither and reference latencies
differ. The sequencer stores *S*\ (*P* - 1) and *S*\ (*P*) with the bank at
the start of its capture window.

Reference delay
---------------

The reference delay writes each reference instant with its ``ref_valid`` into
the macro of its parity (RD0 even, RD1 odd) at a running write address, one
word per macro per cycle. It reads the two macros at their own addresses, so
the delay *D* counts in instants (4 to 509). An odd delay pairs across a word
boundary, and the two read words then swap places. A capture window that
opens in cycle *c*\ :sub:`0`, in which the dither counter reads 0, takes 512
consecutive FIFO words and pairs word *j* (0 to 511) with reference instants
2(*c*\ :sub:`0` + *j*) - *D* and 2(*c*\ :sub:`0` + *j*) + 1 - *D*. Reference
instant 2*c'* + *i* is half *i* of ``ref_data`` in cycle *c'*, the cycle that
ends with the rising edge at which the port is sampled, counted as the dither
port counts cycles. Word *j* reaches the residual arithmetic in cycle
*c*\ :sub:`0` + *j* + 3, so the floor of 4 keeps each macro's read at least
one word behind its write, since the macro does not define a read and a write
of one address in the same cycle.

Residual
--------

For each paired instant, with *y* the signed 12-bit ADC sample and *x* the
DAC sample converted to signed (*x* = sample - 8192), the capture unit forms

.. code-block:: text

   term = (x * GAIN) >>> 9                   14 x 16 bits, 30-bit product
   full = (y <<< 8) - term - OFFSET           23-bit signed
   r    = full saturated to 20-bit signed

``GAIN`` is unsigned with unity at 0x8000, and ``OFFSET`` is signed in units of
1/256 ADC LSB. At unity gain a full-scale DAC sample and a full-scale ADC
sample both map to 2^19. The arithmetic takes three registered stages
(partial products, final add, offset and saturation), because one stage needs
about 13 ns at the slow corner.

The capture word of one instant is {prior MSB code, MSB code, *r*}, 6 + 6 + 20
bits. Even instants go to macro 0 and odd ones to macro 1 of the bank, at the
address of the pair's cycle within the window.

The capture unit also sums min(\|*r*\|, 2^19 - 1) over the 1,024 instants of a
window. A completed window copies the sum to ``RESIDUAL_SUM``. With trim
updates disabled, software can step the reference delay and the chip phase
and read this sum to find the alignment (see `Alignment search`_).

Correlation
-----------

A lane despreads one segment *s* per pass, for its current trim *s* and its
delay trim 64 + *s*. For every instant *t* of the replayed block it uses the
residual magnitude *m* = min(\|*r*\|, 2^19 - 1), which the broadcast forms once
for all lanes, and

.. code-block:: text

   on    = (msb > s)
   trans = (msb > s) != (prior > s)
   acc_current += on    ? chip(k = s,      t) * sign(k = s,      t) * m : 0
   acc_delay   += trans ? chip(k = 64 + s, t) * sign(k = 64 + s, t) * m : 0

The dither moves the DAC output by a small amount *d* x chip whenever the trim
acts (the segment is on, or toggles). The magnitude of the residual then
changes by *d* x chip x sign(*e*), where *e* is the residual without the
dither. The correlation therefore estimates *d* times the derivative of the
mean absolute residual with respect to the trim, which is zero at the optimum
and changes sign with the error. A plain signed residual would instead
measure *d* itself, a bias that drives every trim into saturation. The delay
terms carry no transition direction, since the magnitude already carries it.
Each accumulator is 30-bit signed. A block sums 1,024 terms of at most
2^19 - 1, so it cannot overflow.

Passes
------

The correlator has ``LANES`` lanes. A block needs *P* = ceil(63 / LANES)
passes of 512 cycles. Lane *l* in pass *q* holds segment *s* = *q* x LANES + *l*
when *s* is 62 or below, and is idle otherwise.

.. list-table::
   :header-rows: 1

   * - LANES
     - Passes
     - Cycles per block
   * - 12
     - 6
     - 3,072
   * - 13
     - 5
     - 2,560
   * - 16
     - 4
     - 2,048
   * - 21
     - 3
     - 1,536

Only these four counts in the accepted range of 12 to 21 are not beaten by a
smaller count at the same throughput. The specification's throughput goal of
2,048 cycles leaves 16 and 21. ``LANES`` is the one whose first synthesis
comes nearest 36,000 logic cells (see the trial synthesis record in runs/).

At the end of a pass each lane copies its two accumulators into drain
registers and restarts at once. During the next 512 cycles the sequencer
writes the drained sums of the lanes that held a segment into the gradient
macro, one word per cycle, at address {half, *k*}. Every block thus writes
exactly 126 words into its own half of 128. The half alternates from block to
block.

Trim update
-----------

Each trim *k* has a 32-bit signed integrator word in the trim-state macro at
address *k*. The update of a block reads the block's gradient *g* (the 30-bit
sum, sign-extended) and the state, and writes

.. code-block:: text

   state' = saturate32(state - (g >>> STEP_SHIFT))
   value  = state'[31:13]

then sends {*k*, value} on the trim port. The update handles one trim per
cycle in pass order: pass 0 first, and within a pass lane 0 first, each
lane's current trim before its delay trim. The earlier passes' entries are
read while the last pass drains, so the 126th trim transfers 133 cycles
after the last pass ends when ``trim_ready`` stays high (interface, Figures).

``trim_ready`` low stalls the output through a skid buffer deep enough for
every trim in flight. No state read is issued while the skid buffer could
overflow, and every read word is written back before the stall takes hold, so
a stall leaves no read-modify-write open. A ring access to trim state is
served only when no read word is waiting to be written back, so it always
sees a word that is either fully updated or not yet read. While
``trim_ready`` stays high the access waits for the end of the update, which
keeps the update inside its 140 cycles. Once ``trim_ready`` has been low
while the access waits, the update issues no further reads until the access
has been served, so a long stall cannot hold the access.

After each core reset the sequencer writes zero into all 128 trim-state
words. Until that is done, which takes 128 cycles, no calibration starts and
ring accesses to trim state wait.

Block schedule
--------------

The capture banks are double buffered. While bank X is replayed, the next
block is captured into bank Y during the last pass of that replay, starting
on a code boundary (dither counter at 0). Passes start when the dither
counter reads 8, so that a capture's completion is known before the replay
of its bank starts, and a capture ends 8 cycles before the pass during which
it runs. The update for bank X runs in the
cycles after its last pass, when no capture is active, so a captured block
never straddles a trim change. The effect of an update shows two blocks
later, as is normal for an integrating loop.

Three interlocks keep back-pressure and errors to whole code periods:

1. A bank is replayed only after a complete capture.
2. A capture starts only at a code boundary at which all of these hold:

   - No replay is running, or the pass that starts 8 cycles later is the
     running replay's last.
   - No capture is running. A capture runs until its last word, or the word
     that aborts it, has passed the residual arithmetic, so a capture aborted
     at word 507 or later bars the next code boundary.
   - No captured bank waits for its replay, and no update is pending or
     running.
   - The boundary lies in cycle *T* + 256 or later, *T* being the cycle of the
     last trim transfer of the last update (counted as in the interface's
     Figures), because the loop takes up to 256 cycles (the reach of the
     reference delay) to show a trim change at the FIFO output.

   A capture therefore ends before the update of the running replay starts.
   No capture starts before ``init_done``, nor in the first 256 cycles after
   the core reset's release, while the reference delay fills.
3. A replay starts only when the update that last read its gradient half has
   finished. Interlock 2 already implies this; it is also asserted in the
   testbench.

An update that finds the update unit busy waits for it. When a capture is
aborted, or is barred at the start of the last pass, the replay ends, its
update runs, and the next capture starts at the first code boundary that
interlock 2 allows, with the lanes idle until it completes. With no stall
that is the first code boundary after the last pass ends, so that block period
grows by 1,024 cycles (512 for the barred period and 512 for the capture
alone).

Errors
------

A pair with ``obs_valid`` low, or with ``ref_valid`` low at either of its two
delayed reference instants, inside a capture window aborts the capture. The
bank is not marked full, and the sticky ``capture_aborted`` status bit is
set. A cycle in which the FIFO delivers no word, before it has primed or in
an underflow, counts as a pair with ``obs_valid`` low, so an underflow inside
a window also sets ``capture_aborted``.

A FIFO overflow or underflow, or a reset of either FIFO side, changes the
latency from the ADC to the capture by an unknown number of cycles. Each sets
the sticky ``alignment_lost`` bit and clears ``cal_enable``. Calibration then
resumes only when the ring sets ``cal_enable`` again.

Clearing ``cal_enable``, by the ring or by an error, aborts a capture in
progress without setting ``capture_aborted`` and starts no new one. A replay
in progress and its update still complete, since their bank was captured
before the change, and so does the replay of a bank whose capture completed
before it. A FIFO reset clears ``cal_enable`` in the cycle in which the FIFO
stops delivering, so it aborts a capture without ``capture_aborted``.

Alignment search
----------------

After a FIFO restart the latency from the ADC to the capture can differ by a
cycle, so the right reference delay can move by two instants, and the chip
phase with it. With ``update_enable`` clear the engine captures and replays
but never updates, and each completed window renews ``RESIDUAL_SUM``.
Software steps ``REF_DELAY`` over the expected range, reads the sum after the
next capture, takes the delay with the smallest sum, moves the chip phase by
the same number of instants, and then sets ``update_enable``.

Configuration timing
--------------------

Ring writes take effect in the core cycle in which the command executes.
A write that executes in a setting's sampling cycle or in the two cycles
before it may be taken there or first at the next sampling point.
Units sample their settings at defined points so that a block is processed
with one consistent set:

.. list-table::
   :header-rows: 1

   * - Setting
     - Sampled
   * - ``GAIN``, ``OFFSET``
     - at the start of each capture window
   * - ``REF_DELAY``
     - continuously. Word *j* of a window opened in cycle *c*\ :sub:`0` takes
       the new delay when *c*\ :sub:`0` + *j* is at least three cycles after
       the write's core cycle.
   * - ``FIFO_START``
     - when the FIFO primes
   * - ``CHIP_PHASE``
     - at the start of each capture window, stored with the bank
   * - ``STEP_SHIFT``, ``update_enable``
     - at the start of each update
   * - ``cal_enable``
     - at every code boundary

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - clk_core
     - 12.698 ns (78.75 MHz)
     - West edge, shared with the front end
     - All units but the FIFO write side and the ring stage, and all 16
       macro clock pins
   * - clk_obs
     - 12.698 ns, asynchronous
     - South edge, forwarded by the ADC
     - FIFO write side
   * - clk_ring
     - 50 ns, asynchronous
     - North edge
     - Ring stage and ring side of the handshake
   * - clk_scan
     - 40 ns, shift mode only
     - North edge
     - Every register through the clock mux at each root

Each functional clock passes a ``cal_clock_mux`` at its root, which selects
clk_scan when ``test_mode`` is 1. The clk_obs and clk_ring muxes take clk_scan
through a ``cal_clock_delay``, sized so that in shift mode the registers of
the three trees arrive within 0.6 ns of one another at the slow and the fast
corner. Without it the core tree, about 2.5 ns deeper than the two small
ones, would put the scan port registers far from their mean arrival and make
every functional crossing a clk_scan path with that skew.

The top-level instances that the constraints and the flow find are:

.. list-table::
   :header-rows: 1

   * - Instance
     - Function
   * - ``u_core_clock_mux``, ``u_obs_clock_mux``, ``u_ring_clock_mux``
     - Root clock muxes (cell instance ``u_cell`` inside)
   * - ``u_scan_delay``
     - clk_scan delay into the obs and ring muxes
   * - ``u_core_reset_sync``, ``u_obs_reset_sync``, ``u_ring_reset_sync``
     - Reset synchronizers
   * - ``u_capture_a0``, ``u_capture_a1``, ``u_capture_b0``,
       ``u_capture_b1``
     - Capture macros CA0, CA1, CB0, CB1 (macro instance ``u_macro`` inside)
   * - ``u_ref_delay/u_ref_even``, ``u_ref_delay/u_ref_odd``
     - Reference delay macros RD0, RD1
   * - ``u_gradient``, ``u_trim_state``
     - Gradient macro GR and trim-state macro TS
   * - ``g_lane[i].u_lane``
     - Correlator lanes

Modes
-----

``func`` has the three functional clocks with ``test_mode`` and ``scan_en`` at
0. ``shift`` has only clk_scan, with ``test_mode`` and ``scan_en`` at 1: every
clock gate is open and every reset synchronizer is bypassed, so the reset
ports must be held high. ``capture`` is the scan capture cycle, with
``test_mode`` at 1 and ``scan_en`` at 0: clk_scan still clocks all three trees,
but every register takes its functional input, so each crossing between the
trees becomes a clk_scan path with the skew between the trees on it. The
sign-off modes are ``func`` and ``shift``. Capture is timed by the flow's
repair at the slow and the fast corner and by the project's own hold check
at all three, with setup against the 40 ns of clk_scan. The kit's scan
flip-flops check hold on both D and SCD whatever ``scan_en`` is, so the timer
gives shift and capture the same hold paths, and a path between the trees is
repaired for both. The scan ports stand in the RTL with their outputs
tied low. The flow replaces the flip-flops by scan flip-flops after the
floorplan and stitches eight chains by location after the first global
placement. Chains 0 to 5 hold clk_core registers, chain 6 clk_obs and chain 7
clk_ring, so no chain crosses between trees and no lockup latch is needed. No
chain ends on the first stage of a synchronizer.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer to clk_core, read pointer to clk_obs
     - Gray code through ``cal_sync``; FIFO words qualified by the read pointer
   * - Ring request to clk_core, acknowledge to clk_ring
     - Four-phase handshake through ``cal_sync``; command and read data held
       static while their request or acknowledge is high
   * - Resets into other domains
     - ``cal_sync`` of the foreign reset, used as a synchronous clear

In ``func`` each crossing is bounded by ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. The bits of each Gray pointer, the overflow
flag and its acknowledge are bounded by half a period (6.349 ns), so that the
bits of one pointer value reach the first synchronizer stage well within one
period of each other and the far side never takes a value that was not
written. The spread between the bits, taken as the late arrival of one bit
against the early arrival of another, each less its capture clock's
arrival, must stay within the same 6.349 ns at the slow and the fast corner.
The FIFO words, the ring request and acknowledge and the data they qualify
are bounded by one clk_core period, because two synchronizer stages stand
between each of them and its use. In ``shift`` and ``capture`` the balanced
trees make them ordinary clk_scan paths, timed as such.

Resets
------

Each domain has its own active-low asynchronous reset: ``rst_core_n``,
``rst_obs_n`` and ``rst_ring_n``. Inside its own domain a reset asserts
asynchronously and releases through ``cal_reset_sync``. No other domain
takes that reset as a reset. It sees the reset port through a ``cal_sync`` of
its own, so assertion and release both reach it on its clock edges, and it
clears its side synchronously. The Gray pointers, the request and the
acknowledge are registered once more after their ``cal_sync``, so that the
clear reaches the receiving side no later than any change that the reset
makes to them, and the clear takes priority. FIFO words and handshake data
carry no reset. This keeps a reset of one domain from changing a register
that a running domain samples in mid-cycle. For the same reason a side that
is held in reset writes neither a FIFO word nor the ring command word,
because the other side can still take one for two of its clock edges before
it sees the reset. Every clock gate is open while
the core reset is asserted, so that gated registers take their reset in any
simulator.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Core logic and registers return to their reset values and the trim
       state is cleared again after release. The FIFO resets as one unit,
       with an overflow that has not yet been reported.
       ``trim_valid`` is low and ``dither_chip`` is all zero. Ring commands
       are answered as not accepted until the core is out of reset, and a
       command in flight at the reset is lost. The ring stage learns of a
       core reset within two clk_ring cycles. A frame whose last bit arrives
       in that time can still be accepted, and its command is lost in the
       same way.
   * - ``rst_obs_n``
     - The FIFO resets as one unit. The core clears ``cal_enable`` once, when
       it sees the reset, and a capture in progress is aborted. A write of
       ``cal_enable`` = 1 while ``rst_obs_n`` is still low stands, and its
       captures abort with ``capture_aborted`` until the FIFO has primed.
       ``alignment_lost`` is set when the core, out of reset, sees
       ``rst_obs_n`` fall, so an observation reset that is already low when
       the core leaves reset sets nothing. Other core state is kept.
   * - ``rst_ring_n``
     - The ring stage and the ring side of the handshake reset. A command
       that the core has not yet seen is dropped; one it has seen completes.
       Configuration is kept. ``ring_frame_out`` and ``ring_data_out`` are
       low.

Each reset must be held low for at least 400 ns, which is 8 clk_ring cycles
and, rounded up, 32 clk_core cycles (36 at 87.5 MHz), with all three functional clocks
running. That covers the two-stage synchronizers of the other domains, the
FIFO's clear on both sides and the handshake's return to idle.

Floorplan
---------

The die is wide, with the front end to the west. The core is sized at 46%
utilization, standard cells (after the scan swap) and macros over the core
area, at an aspect ratio of 1.6:1. The macro area is 4 x 683.1 x 416.54 plus
4 x 479.78 x 397.5 um2, 1.901 mm2. With about 0.45 mm2 of standard cells the
core is about 2,860 x 1,790 um; the trial synthesis gives the exact figure.

Macros stand in two rows with a band of logic between them, and the capture
banks at the east end of both rows:

.. list-table::
   :header-rows: 1

   * - Place
     - West part of the row
     - East part of the row
   * - North row, MX (read port faces south)
     - TS, GR
     - CB0, CB1
   * - Middle band
     - Trim update, dither, west-edge registers
     - Lane array, broadcast
   * - South row, R0 (read port faces north)
     - RD0, RD1
     - CA0, CA1
   * - Channel between the two groups
     - FIFO and obs registers at its south end, ring registers at its north
       end
     -

Both banks' read ports face the lane array, so the broadcast stays inside the
band. The macros stand flush with the core's north and south edges, because a
row shorter than 14 um beside a macro gets no tap, so their write ports face
the die edge and are reached through the 60 um channels between macros, the
235 um channel between the two groups and the margin of about 40 um between
core and die. The obs, ring and scan pins stand at the two ends of the
channel between the groups. The obs registers and the FIFO's read logic are
held in a placement region at its south end and the ring registers in a strip
near its north end, so that their trees stay short and only the FIFO's read
word crosses the channel. Macros are at least 60 um apart and 150 um from the west edge, so that
the 197 front-end pins reach the core. The east group stands flush with the
core's east edge, so the north row is 150 + 2 x 479.78 + 60 + 235 + 60 +
2 x 683.1 = 2,831 um long, the core's width. The
west-edge pins run, from south to north, reference, clk_core at mid-height,
dither and trim. The observation port is on the south edge and the ring and
scan ports are on the north edge.

The power grid has met1 rails, met4 straps between the macros and met5 straps
over the whole core that join the macros' met4 supply pins. Signals route on
met1 to met4. The block's supply pins are its met5 straps.

Clock tree
----------

clk_core enters at mid-height on the west edge and passes its mux beside the
pin. A root buffer beside the mux drives 25 or 26 placed line buffers,
each of which drives one line east along the middle band to one or two taps:
the west-edge registers, the trim update, three columns along the north
channel, the middle of the band, the lane array and the south channel. A
single trunk with taps hanging off it loaded each stage with up to 0.43 pF
and reached 5.9 ns, so every line has its own buffer at the root. The tree
builder works below the taps only. Clock gates whose registers spread over
more than 500 um are copied by location, since one capture gate alone put
1.5 ns of tree below itself. The copies grow in number until no copy's
registers span more than 500 um, because one wide copy gets a deeper tree
and sets the latency that every other branch is padded to. Macro clock pins
are leaves of the same tree as the registers that exchange data with them.
The trunk and its branches as built are drawn in ``doc/clock_trunk.png``.

The insertion limit is 3.5 ns at the slow corner, to match the front end's
tree, with 0.6 ns of skew. A clkbuf_16 trunk takes about 0.5 ns/mm, so the
trunk with its mux takes about 2.0 ns to the farthest tap, which leaves 1.3 ns
below any tap for one clock gate and two buffer levels. No clk_core sink is
placed east of the macro rows. Clock gates sit at the taps of their clusters
(capture datapath, each lane group, trim update, configuration) so that gated
and free branches see the same depth.

clk_obs has a small tree at the south edge, a mux and three buffer levels to
432 registers, about 1.4 ns from an ideal edge at the pin at the slow corner.
clk_ring has a small tree at the north edge.

The insertion that the observation budgets allow is set by hold at the obs
inputs. Data leave the ADC at least 1.0 ns after its clock edge at the pin,
then pass the port buffer (0.57 ns at the slow corner) to a FIFO register
whose D input has a hold time of -0.83 ns (sky130_fd_sc_hd__sedfxtp_1, slow
corner). With 0.05 ns of hold uncertainty the register's clock may arrive up
to about 2.3 ns after the pin edge at the slow corner (1.0 + 0.57 + 0.83 -
0.05, with the buf_2 driver at the pin), and the routed layouts meet hold at
the obs inputs with +0.64 ns at the slow corner and +0.74 ns at the fast one,
without a hold buffer. The setup side gives no lower bound. An earlier version
of this plan asked for about 1.0 ns here, on the assumption of a zero hold time
and no port buffer. A tree of one level below a larger mux reaches 1.03 ns but
puts 236.7 ps of slew on the obs registers at the typical corner, where the
sign-off limit is 150 ps, so the three levels stay.

Release 1.3 changes the clk_core tree by a clock ECO on the routed layouts
of releases 1.1 and 1.2, because their latest clk_core registers ended 31 to
34 ps under the insertion limit. Every clk_core branch passes the mux and the
root buffer, and the single root drove all line buffers, about 0.19 pF of
clkbuf_16 inputs, in 0.49 ns. Two root buffers beside the mux now drive every
other line each, which makes every clk_core sink 0.12 to 0.16 ns earlier and
leaves the skew between branches as it was. In shift mode the obs and ring
trees take clk_scan through two delay stages that were sized for the old
clk_core insertion, so the ECO gives the second stage the shorter delay cell
(clkdlybuf4s25_2 in place of clkdlybuf4s50_2) to keep the three trees
together.

2.8 GS/s grade
--------------

The 2.8 GS/s grade of the DAC runs clk_core at its DAC clock divided by 32,
87.5 MHz, and the observation ADC forwards clk_obs at the same rate. Both are
timed at 11.428 ns. clk_ring (50 ns) and clk_scan (40 ns) are unchanged. The
grade carries release 1.1's function, the update gate included, and is laid
out anew from its own netlist, so its floorplan is sized from that netlist in
the same way as above.

Every count in the design is in clock cycles, so the function and the cycle
figures are release 1.1's. What is given in nanoseconds stays so: each reset
is held low for at least 400 ns, which is 36 clk_core cycles at 87.5 MHz,
rounded up (see `Resets`_), and a ring command completes within 2,400 ns of
its acceptance, about 210 clk_core cycles. The ring carries fewer frames
between two core events than at 78.75 MHz.

The port budgets are the neighbours' own delays and stay in nanoseconds. At
the slow corner a clk_core path has 11.428 ns less 0.38 ns of uncertainty
and 5% derates, about 10.5 ns. After the 5.1 ns reference input about 5.4 ns
remain inside the block, and before the 6.4 ns trim and dither outputs about
4.1 ns, so the port registers stay within 200 um of their pins. Macro read
data arrive about 6.9 ns after the rising edge, which leaves about 3.6 ns to
the register beside the macro. The crossings are bounded by one period of
11.428 ns and the Gray pointer bits by half a period, 5.714 ns.

The grade's netlist has 465,947 um2 of standard cells after the scan swap
and 1,901,004 um2 of macros. At 46% that asks for a core of 5,145,546 um2.
The core takes 656 rows (1,784.32 um), the row count that puts the SRAMs'
top edges on the routing grid, and 6,269 sites (2,883.74 um), which gives
46.00% at an aspect ratio of 1.616. With the margins of 20.24 um east and
west, 38.08 um south and 40.8 um north the die is 2,924.22 x 1,863.2 um, an
outline of 5,448,407 um2, which the grade's sign-off configuration bounds at
5,460,000 um2. The channel between the two macro groups widens from 235 um
to 288 um, and the macro rows and pin sides stay as above.

Budgets
-------

At the slow corner a clk_core path has 12.698 ns less 0.38 ns of uncertainty
and 5% derates, about 11.7 ns. The reference inputs arrive 5.1 ns into the
cycle and the outputs must leave 6.4 ns before its end, so about 6.6 ns and
5.3 ns remain inside the block, and the port registers sit within 200 um of
their pins. Macro read data arrive about 6.9 ns after the rising edge with
the 10% derate on their typical-only view, which leaves about 5 ns to the
register beside the macro. The accumulate loop, a 30-bit add with its
gating, takes about 4.5 ns and cannot be pipelined, because the broadcast
feeds every lane every cycle.

Every SRAM input (address, data, mask, chip select, write enable and clock
of both ports) is held to 0.5 ns of slew at every corner. The macros' timing
tables stop at 0.04 ns of input slew, which no driver of the kit meets over
the wires to a macro pin, and their setup and hold tables are flat over that
range, so beyond it the timer takes the values at 0.04 ns. The 0.5 ns is the
view's own default limit for an input, the largest edge that the macros' makers
allow, and less than a third of the 1.5 ns that holds for the standard cells.
The flow repairs with a 10% margin, and the flow's and the sign-off run's copy
of the view carry the limit on every input pin.

Hold buffers may take at most 8% of the standard-cell area, about
36,000 um2 at the estimated size. They are expected at the obs inputs, at
the macro inputs at the fast corner and on shift paths at the fast corner.
