Scheldt-CAL interface
=====================

This is what the engine shows at its ports and registers. It is meant to be
complete enough to verify the block from. Bit 0 is the least significant bit
of every field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - Core clock, 78.75 MHz
   * - ``rst_core_n``
     - in
     - 1
     - west
     -
     - Core reset, active low, asynchronous
   * - ``ref_valid``
     - in
     - 1
     - west
     - clk_core
     - Reference word valid
   * - ``ref_data``
     - in
     - 40
     - west
     - clk_core
     - Two reference instants
   * - ``dither_chip``
     - out
     - 126
     - west
     - clk_core
     - Walsh chips of the 126 trims
   * - ``trim_valid``
     - out
     - 1
     - west
     - clk_core
     - Trim word valid
   * - ``trim_data``
     - out
     - 26
     - west
     - clk_core
     - Trim index and value
   * - ``trim_ready``
     - in
     - 1
     - west
     - clk_core
     - Front end accepts the trim word
   * - ``clk_obs``
     - in
     - 1
     - south
     -
     - Clock forwarded by the observation ADC
   * - ``rst_obs_n``
     - in
     - 1
     - south
     -
     - Observation reset, active low, asynchronous
   * - ``obs_valid``
     - in
     - 1
     - south
     - clk_obs
     - ADC word valid
   * - ``obs_data``
     - in
     - 24
     - south
     - clk_obs
     - Two ADC samples
   * - ``clk_ring``
     - in
     - 1
     - north
     -
     - Configuration ring clock, 20 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - north
     -
     - Ring reset, active low, asynchronous
   * - ``ring_data_in``, ``ring_frame_in``
     - in
     - 1, 1
     - north
     - clk_ring
     - Ring input
   * - ``ring_data_out``, ``ring_frame_out``
     - out
     - 1, 1
     - north
     - clk_ring
     - Ring output
   * - ``clk_scan``
     - in
     - 1
     - north
     -
     - Scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - north
     -
     - Selects clk_scan at every clock root and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - north
     - clk_scan
     - Scan chains 0 to 7

Inputs are sampled on the rising edge of their clock and outputs change only
after it. No output depends combinationally on an input.

Reference port
--------------

``ref_data[19:0]`` is instant 2*c* and ``ref_data[39:20]`` instant 2*c* + 1 of
cycle *c*. Each instant is {prior MSB code [19:14], DAC sample [13:0]}, the
sample in offset binary (0 to 16383, midscale 8192) and the prior MSB code the
top six bits of the DAC sample just before this instant. ``ref_valid`` marks
both instants valid. The port is read every cycle while the core is out of
reset.

Observation port
----------------

``obs_data[11:0]`` is the earlier and ``obs_data[23:12]`` the later of two ADC
samples, each 12-bit two's complement. Every clk_obs cycle writes
{``obs_valid``, ``obs_data``} into the FIFO, valid or not, from the first
word after a FIFO reset that `Resets`_ gives. The FIFO holds sixteen words.
Its read side starts to deliver one word per clk_core cycle when its level
reaches ``FIFO_START``, and then delivers every cycle. A write into a full
FIFO (overflow) is dropped, and a cycle in which the FIFO is empty
(underflow) delivers no word: each sets its sticky status bit and
``alignment_lost``, and clears ``cal_enable``.

The latency from the port to the capture is fixed once the FIFO has primed,
but depends by one cycle on the phase between the clocks at priming. It is
found by the alignment search.

Dither port
-----------

``dither_chip[k]`` for *k* = 0 to 62 is the chip of current trim *k*, and
``dither_chip[63 + j]`` for *j* = 0 to 62 the chip of delay trim 64 + *j*. A 1
means +1 (the front end adds its dither step to that trim) and a 0 means -1.
The chip is the Walsh chip times the period's sign, as the specification's
dither section defines them. Cycle 0 is the first cycle in which the dither
counter reads 0 after the core reset's release, and the counter reads
*c* mod 512 in cycle *c*. The bus is registered: in cycle *c* + 1 it shows
chip (*c* mod 512) / 4 of period *c* / 512. At chip 0 every Walsh chip is +1,
so the bus then shows the inverted sign vector of the period. During a core
reset, and in cycle 0, the bus is all zero, which the front end must treat as
a chip of -1 on every trim; it should apply no dither until the engine is out
of reset.

Trim port
---------

``trim_data`` is {trim index [25:19], value [18:0]}. Indices 0 to 62 are the
current trims of segments 0 to 62 and 64 to 126 the delay trims. The value is
two's complement, the top 19 bits of the trim's integrator word. A word
transfers on a rising edge at which ``trim_valid`` and ``trim_ready`` are both
1. ``trim_valid`` stays high and ``trim_data`` stays unchanged until the
transfer. ``trim_valid`` never depends on ``trim_ready`` in the same cycle.
An update sends exactly 126 words, in the order of the specification's trim
update. When the update unit is idle at the end of the last pass and
``trim_ready`` is held at 1, the last word transfers 133 cycles after that
end (see `Figures`_), inside the requirement of 140.

Configuration ring
------------------

The ring is a daisy chain of stages on clk_ring. A frame is 48 bits sent most
significant bit first on ``ring_data_in``, with ``ring_frame_in`` at 1 for
exactly those 48 cycles. Frames are separated by at least one cycle with
``ring_frame_in`` at 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:46]
     - op: 00 empty, 01 write, 10 read, 11 response
   * - [45:40]
     - hop count (request) or response flags
   * - [39:32]
     - register address
   * - [31:0]
     - data

The stage holds each frame whole and sends the processed frame on
``ring_data_out`` and ``ring_frame_out`` with the same timing, starting two
cycles after the frame's last bit arrives: if that bit is on ``ring_data_in``
in cycle *t*, ``ring_frame_out`` is 1 in cycles *t* + 2 to *t* + 49. An empty
or response frame
passes unchanged. A write or read frame with a hop count above zero passes
with the hop count less one. A write or read frame with a hop count of zero
is for this stage, and leaves it as a response:

.. list-table::
   :header-rows: 1

   * - Response bits
     - Content
   * - [47:46]
     - 11
   * - [45]
     - accepted: the command was issued to the core
   * - [44]
     - read valid: the last accepted read has completed
   * - [43:40]
     - 0
   * - [39:32]
     - address of the last read accepted before this frame, kept across a
       core reset and 0 after a ring reset
   * - [31:0]
     - data of the last completed read, whatever [44] shows, kept across a
       core reset and 0 after a ring reset

A command is accepted when no earlier command of this stage is still in
flight and the stage does not yet see the core in reset (the specification's
resets section gives the delay). A command that is not accepted is
dropped, and software sends it again. A read returns its data in the response
to a later frame addressed to this stage: the read-valid flag is cleared when
a read is accepted, so the response of the accepting frame already shows it
cleared, and set when its data arrives. Writes are posted. A command that
waits for nothing executes in the fourth clk_core cycle that begins after the
clk_ring edge following the one that samples its last bit, or in the fifth
when the synchronizer resolves late. A command completes within 2,400 ns of
its acceptance, trim-state accesses during an update included, so a stage sent
one frame per 49 cycles never refuses two in a row.

Registers
---------

Addresses are 8 bits. Reads of unmapped addresses return 0 and writes to them
are ignored. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0
     - [0] ``cal_enable``, [1] ``update_enable``
   * - 0x01
     - STATUS
     - R, W1C
     - 0
     - [0] ``capture_aborted``, [1] ``alignment_lost``, [2] ``fifo_overflow``,
       [3] ``fifo_underflow`` (sticky, cleared by writing 1);
       [8] ``init_done``, [9] ``busy``, [10] ``update_active`` (read only)
   * - 0x02
     - REF_DELAY
     - RW
     - 4
     - [8:0] delay in instants. Bits [31:9] of a write are ignored, a value
       below 4 stores 4 and one above 509 stores 509.
   * - 0x03
     - CHIP_PHASE
     - RW
     - 0
     - [9:0] chip phase in instants
   * - 0x04
     - GAIN
     - RW
     - 0x8000
     - [15:0] unsigned, unity at 0x8000
   * - 0x05
     - OFFSET
     - RW
     - 0
     - [15:0] two's complement, 1/256 ADC LSB
   * - 0x06
     - STEP_SHIFT
     - RW
     - 0
     - [4:0] right shift of the gradient in the trim update
   * - 0x07
     - FIFO_START
     - RW
     - 4
     - [2:0] FIFO level at which delivery starts; 0 counts as 1
   * - 0x08
     - BLOCK_COUNT
     - R
     - 0
     - [15:0] completed trim updates, wrapping
   * - 0x09
     - RESIDUAL_SUM
     - R
     - 0
     - [31:0] sum of min(\|r\|, 2^19 - 1) over the last completed capture window
   * - 0x80 to 0xFF
     - TRIM_STATE
     - RW
     - 0 after initialization
     - [31:0] integrator word of trim (address - 0x80)

``busy`` is 1 while a capture, a replay or an update is running, or a
captured bank or an update is pending. ``update_active`` is 1 from the first
gradient read of an update to its last trim transfer. ``init_done`` rises
when the trim state has been cleared, 128 cycles after the core reset's
release. Each status bit, ``BLOCK_COUNT`` and ``RESIDUAL_SUM`` follows the
event that defines it within eight cycles. The exact cycle is free.

A ring write to ``CONTROL`` that sets ``cal_enable`` also clears nothing else;
the sticky bits are cleared only through ``STATUS``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring access to trim state during an update
     - With ``trim_ready`` held at 1, waits until the update has written back
       its last word. Once ``trim_ready`` has been 0 while the access waits,
       the update issues no further reads, and the access is served once
       every read word has been written back. A write to a word that the
       update has not yet read is integrated from; one to a word already
       updated stands. A read returns the word as stored at that moment.
   * - Ring access to trim state before ``init_done``
     - Waits until the initialization has finished, then is served.
   * - Ring write to a configuration register while a block is in flight
     - Applies in its core cycle. The block in flight keeps the values
       sampled at the points given in the specification's configuration
       timing; the next block uses the new ones.
   * - Ring write to ``STATUS`` in the cycle in which hardware sets a bit
     - The set wins.
   * - Ring write of ``cal_enable`` = 1 in the cycle in which an error clears
       it
     - The error wins; ``cal_enable`` reads 0.
   * - Capture write and replay read of one bank
     - Cannot meet: a bank is replayed only after its capture is complete,
       and captured only when it is not being replayed.
   * - Reference write and its delayed read on one macro
     - Cannot meet on one address: a delay of at least 4 instants keeps each
       macro's read at least one word behind its write.
   * - Gradient drain write and update read of one half
     - Cannot meet on one address: the update reads the last pass's words
       after they are written, and a replay that drains into a half starts
       only after that half's update has ended.
   * - Two ring frames for one stage with the first command in flight
     - The second is answered as not accepted.

Resets
------

Each reset alone and its minimum length are given in the specification's
resets section. After release, the ring and reference ports accept a transfer
in the first cycle: a ring frame may start in the first clk_ring cycle after
``rst_ring_n`` rises, and ``ref_data`` is read in the first clk_core cycle
after ``rst_core_n`` rises. After a FIFO reset, the first word written is the
one sampled at the third clk_obs edge after ``rst_obs_n`` rises (after
``rst_core_n`` rises, for a core reset). Words sampled before it are dropped.
``ring_data_out`` and ``ring_frame_out`` are 0 during a ring reset,
``trim_valid`` is 0 during a core reset and until the first update, and
``scan_out`` is 0 in the RTL.

Figures
-------

The testbench's sustained workload prints ``FIGURE block_cycles N``, the
cycles between the first trim transfers of two consecutive updates in steady
state, and ``FIGURE trim_update_cycles N``, the cycles from the end of the
last pass to the last trim transfer with ``trim_ready`` held at 1. Cycles
are counted as the dither port counts them, and a transfer is in the cycle at
whose closing edge ``trim_valid`` and ``trim_ready`` are both 1. The end of
the last pass is the cycle *E* in which the dither counter reads 8 after the
pass's last word. Unless an update or a ring access delays it (below),
``trim_valid`` rises in cycle *E* + 8, and with ``trim_ready`` held at 1 the
words transfer in cycles *E* + 8 to *E* + 133.
The testbench therefore takes *E* as the cycle in which ``trim_valid`` rises
less 8, and the figure is 133 at every lane count.

A ring access to trim state that executes in cycle *E* - 2, *E* - 1 or *E*
delays ``trim_valid`` by one, two or three cycles. An update whose
predecessor's last transfer *T* is in cycle *E* - 1 or later waits for it;
``trim_valid`` then rises in cycle *T* + 10, or in *T* + 11, *T* + 12 or
*T* + 13 when a ring access to trim state executes in cycle *T*, *T* + 1 or
*T* + 2.
