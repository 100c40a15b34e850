Reference model
===============

The reference model in ``model/`` describes the engine at block level, bit
for bit, together with a plant of the DAC and its observation ADC and the OFDM
traffic that drives them. It was used to check the algorithm before the RTL,
and it generates the testbench inputs in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model/engine.py``
     - Residual, capture words, magnitude, Walsh codes, code signs, dither
       bus, chip phase, lanes by pass, gradient halves, trim update, trim
       port words, ``RESIDUAL_SUM``
   * - ``model/plant.py``
     - 63 unary segments with current and delay errors, trims, dither, ADC
       gain, offset and quantization
   * - ``model/ofdm.py``
     - OFDM traffic at the DAC rate
   * - ``model/gen_cases.py``
     - Writes ``tests/cases/``
   * - ``model/test_model.py``
     - Self-test
   * - ``model/study.py``
     - Closed-loop study

The self-test runs with ``python3 model/test_model.py`` in about 8 s.
``python3 model/gen_cases.py`` regenerates ``tests/cases/``, whose README
gives the file formats and the plant's equations.

Engine
------

The model follows the specification's arithmetic exactly: the residual with
its floor shift and 20-bit saturation, the capture word, the magnitude clamp
at 2^19 - 1, chip *n* = ((*t* + *p*) mod 1024) / 8 with the sign of
*S*\ (*P* - 1) or *S*\ (*P*), the 30-bit lane sums, the
gradient words at {half, *k*}, the 32-bit saturating integrator and the trim
value ``state[31:13]``. ``gradients_by_lane`` replays a block sample by sample
through the lanes of each pass and raises an error if an accumulator leaves
30 bits. A faster form that sums all segments at once must give the same
words, and the generator checks both on every block case. The trim port order
does not depend on ``LANES``, since pass *q* and lane *l* hold segment
*q* x LANES + *l*: it is always segment 0 to 62, current before delay.

The code signs follow the specification's dither section from the release
of the core reset. ``sign_vector(P)`` gives *S*\ (*P*), 0 for period 0 and
terms *b*\ :sub:`128(P-1)` to *b*\ :sub:`128P-1` after it, and
``window_signs(P)`` the pair that a window starting at the boundary of
period *P* stores with its bank. ``Engine.block`` and the gradient functions
take that pair, so a block is always replayed with the signs of its own
window. ``dither_bus(c)`` is ``dither_chip`` in cycle *c* after the release,
and the ``Dither`` class builds the same bus cycle by cycle from a 31-bit
shift register that makes one term in the last cycle of every chip. The
self-test checks the two against each other over the first three periods,
and checks that the lanes' chips match the dither that reaches them at the
chip phase of every loop latency tried.

The model works on whole blocks. The FIFO, the reference delay, the ring and
the cycle schedule are not modelled, and the trims that a capture sees are
those of the update two blocks earlier, as the block schedule gives.

Traffic
-------

The traffic is the transmitter of the master's thesis "VHDL Kullanarak OFDM
Gerçeklenmesi" (OFDM implementation using VHDL): the Gray-coded 16-QAM map of
section 5.2, the 64-point IFFT of section 5.3 in the form of equation 4.8 of
section 4.3 (no 1/N factor, all 64 subcarriers loaded) and a cyclic prefix of
16 samples (section 4.3.3). The OFDM samples run at a quarter of the DAC rate
and are interpolated by 4 with a 65-tap Kaiser-windowed sinc (beta 6), mixed
up to a quarter of the DAC rate and scaled to the DAC code. Twiddles and taps
are rounded to integers at 2^14, and everything after the random symbol draw
(``numpy.random.RandomState``, whose stream is frozen) is integer arithmetic.

The DAC code is 2,395 LSB rms, and 0.06% of the samples clip. An observed
instant is every 16th DAC sample, so a segment near mid-scale switches between
the prior sample and the observed one at about half of the instants.
Segments 10 to 52 switch at 2% or more of the instants. Segments 0 to 6 are
on, and segments 56 to 62 off, at more than 99.5% of them.

Plant
-----

Each segment has a static current error and a delay error. The delay error
acts as the charge that a late segment misses at a transition between the
prior sample and the observed one. One trim LSB changes a segment's current by
1/64 DAC LSB and its delay by 2^-14 of a sample period (about 24 fs). The
dither adds *D* x chip x sign to every trim, and the ADC has a gain, an
offset and 12-bit rounding. The loop latency counts from the dither counter,
so it includes the register of ``dither_chip``. The study draws current
errors of 0.25 LSB and delay errors of 1 ps standard deviation (seeds 7, 8
and 9), sets ``GAIN`` and ``OFFSET`` to the plant's values, and uses a loop latency of 77 instants (9.6 chips) with a
chip phase of 947. Block *b* of a run is captured in the window of
period 1 + *b*, so block 0 takes *S*\ (0) for its first 77 samples.

Closed-loop study
-----------------

``model/study.py`` runs the engine model against the plant on OFDM traffic
(seed 1), with the hardware's code signs unless ``--plain`` is given, which
sets every sign vector to 0. The gradient test (``sign``) holds every trim at
0 and gives only segment 30 an error. The bias test (``bias``) averages the
gradients at zero error and divides them by the slope that a known error of
the trim's own segment gives. The convergence runs (``converge``) start from
random errors and report the rms of the static DAC error over the instants of
an independent stretch of traffic (seed 2), which is the error that the
traffic sees. Every figure below comes from one of these runs, each
single-threaded at about 7 ms per block:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Blocks
   * - Gradient
     - ``python3 model/study.py sign --blocks 150 --dither D [--plain]``,
       *D* = 4 and 16
     - 150 per point
   * - Bias
     - ``python3 model/study.py bias --blocks 200 --dither D [--plain]``,
       *D* = 4, 16 and 64
     - 200 per figure
   * - Convergence
     - ``python3 model/study.py converge --blocks 8000 --every 1000
       --dither D --step-shift N --seed S [--plain]``
     - 8,000 (4,000 for plain codes at *D* = 16, ``STEP_SHIFT`` 0)
   * - Long run
     - ``python3 model/study.py converge --blocks 30000 --every 1000
       --dither 4 --step-shift 0 --seed 7``
     - 30,000

The plain-code figures are those of the earlier study, which the current
code reproduces exactly.

Gradient at zero error
~~~~~~~~~~~~~~~~~~~~~~

A signed residual would measure the dither itself: its correlation for
segment 30 averages 8,626 per block at zero error with the code signs
(8,303 with plain codes, *D* = 16), about the dither step times the number
of instants at which the segment is on, whatever the error. The magnitude
removes that term. With plain codes it leaves another: the current gradient
stays between 4,900 and 5,750 from -0.5 to +0.5 LSB and never changes sign,
and the delay gradient crosses zero near -0.8 ps. With the code signs both
pass through zero at zero error, within one standard error (193 to 311), and
change sign with the error. The slopes are 3,150 per LSB and 1,760 per ps at
*D* = 16, and 1,050 per LSB and 560 per ps at *D* = 4.

.. list-table::
   :header-rows: 1

   * - Error of segment 30
     - Current gradient, plain
     - Current gradient, signed
     - Delay error
     - Delay gradient, plain
     - Delay gradient, signed
   * - -0.50 LSB
     - 4,903
     - -1,401
     - -2 ps
     - -1,897
     - -3,466
   * - -0.25 LSB
     - 5,119
     - -580
     - -1 ps
     - -257
     - -1,671
   * - 0
     - 5,313
     - 209
     - 0
     - 1,240
     - 81
   * - +0.25 LSB
     - 5,540
     - 917
     - +1 ps
     - 2,678
     - 1,934
   * - +0.50 LSB
     - 5,747
     - 1,790
     - +2 ps
     - 4,171
     - 3,540

Bias from products of the codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset comes from the dither of the other segments. Within a code period
a product of Walsh codes is itself a Walsh code or a constant, and the codes
of the segments that are on together add coherently: the first 31 codes sum
to +31 at every 32nd chip and to -1 elsewhere. The magnitude of such a sum
correlates with each code at first order in *D*. The signs change the
product's sign from period to period, so it averages out over the blocks. The
table gives the bias as the error of the trim's own segment that would cancel
it.

.. list-table::
   :header-rows: 1

   * - Codes
     - *D*
     - Current 10
     - Current 30
     - Current 45
     - Delay 74
     - Delay 94
     - Delay 109
   * - Plain
     - 4
     - 1.01 LSB
     - 1.04 LSB
     - 2.33 LSB
     - -1.59 ps
     - 0.14 ps
     - 0.75 ps
   * - Plain
     - 16
     - 4.52 LSB
     - 7.32 LSB
     - 7.75 LSB
     - -1.00 ps
     - 0.74 ps
     - 0.44 ps
   * - Plain
     - 64
     - 18.9 LSB
     - 62.0 LSB
     - 17.4 LSB
     - 0.02 ps
     - 2.07 ps
     - -0.30 ps
   * - Signed
     - 4
     - 0.04 LSB
     - 0.07 LSB
     - 0.14 LSB
     - -0.02 ps
     - 0.17 ps
     - -0.66 ps
   * - Signed
     - 16
     - 0.01 LSB
     - 0.11 LSB
     - 0.23 LSB
     - 0.28 ps
     - 0.04 ps
     - -0.13 ps
   * - Signed
     - 64
     - -0.05 LSB
     - 0.23 LSB
     - 0.46 LSB
     - -0.29 ps
     - 0.16 ps
     - -0.32 ps

The plain-code bias is many times the errors that it should correct and
grows with the dither. With the signs, 17 of the 18 figures are within 1.3
standard errors of zero and the last (delay trim 109 at *D* = 4) is at 1.9,
which is what chance gives over 18 figures.

Convergence
~~~~~~~~~~~

The table gives the rms DAC error in LSB that the traffic sees. With plain
codes the trims run away from the start, and at ``STEP_SHIFT`` 12 the error
still creeps up, although no trim moves by more than one LSB. With the signs
the loop converges at every setting tried:

.. list-table::
   :header-rows: 1

   * - Codes
     - *D*
     - ``STEP_SHIFT``
     - Seed
     - 0 blocks
     - 1,000
     - 4,000
     - 8,000
   * - Plain
     - 16
     - 0
     - 7
     - 1.49
     - 5.49
     - 14.07
     -
   * - Plain
     - 16
     - 12
     - 7
     - 1.49
     - 1.52
     - 1.56
     - 1.74
   * - Plain
     - 4
     - 0
     - 7
     - 1.49
     - 1.35
     - 2.03
     - 3.04
   * - Signed
     - 16
     - 0
     - 7
     - 1.49
     - 0.40
     - 0.37
     - 0.35
   * - Signed
     - 16
     - 2
     - 7
     - 1.49
     - 0.64
     - 0.40
     - 0.33
   * - Signed
     - 16
     - 4
     - 7
     - 1.49
     - 0.92
     - 0.66
     - 0.51
   * - Signed
     - 32
     - 2
     - 7
     - 1.49
     - 0.61
     - 0.41
     - 0.38
   * - Signed
     - 8
     - 1
     - 7
     - 1.49
     - 0.60
     - 0.37
     - 0.31
   * - Signed
     - 4
     - 0
     - 7
     - 1.49
     - 0.60
     - 0.39
     - 0.36
   * - Signed
     - 4
     - 0
     - 8
     - 1.69
     - 0.68
     - 0.43
     - 0.38
   * - Signed
     - 4
     - 0
     - 9
     - 1.76
     - 0.58
     - 0.37
     - 0.35

In the long run (*D* = 4, ``STEP_SHIFT`` 0, seed 7) the error stays between
0.28 and 0.31 LSB rms from block 13,000 to block 30,000, which is 0.59 s at
the 1,536 cycles per block of 21 lanes.

Step and dither
~~~~~~~~~~~~~~~

Per block a trim moves by *g* / 2^(``STEP_SHIFT`` + 13) trim LSBs. With the
slope of 1,050 per DAC LSB at *D* = 4 and a trim LSB of 1/64 DAC LSB, the
loop gain per block is about 0.002 / 2^``STEP_SHIFT``. At 12 the time
constant would be about two million blocks, some 40 s, so the reset value of
``STEP_SHIFT`` is 0. The recommended dither is *D* = 4 (1/16 DAC LSB per
segment). At equal loop gain the larger dithers converged about as well
(*D* = 8 with ``STEP_SHIFT`` 1 and *D* = 16 with 2 reached 0.31 and 0.33 LSB
at 8,000 blocks), but the dither is transmitted, and with some 32 segments on
it adds about 0.35 LSB rms at *D* = 4 and four times as much at *D* = 16. A
front end whose trim LSB is 2^*m* times coarser needs ``STEP_SHIFT`` = *m*
for the same loop.

Open weaknesses
~~~~~~~~~~~~~~~

The trims of segments that the traffic seldom switches walk at random.
Segments 0 to 9 and 53 to 62 switch at fewer than 2% of the instants, so
their gradients carry little information but the full noise, and nothing
pulls their trims back. In the long run at the recommended setting their
current trims had moved by up to 0.38 LSB after 8,000 blocks and by up to
1.0 LSB after 27,000, and their delay trims by up to 0.70 ps. The largest
single current error grew from 0.58 LSB to 0.72 LSB at 8,000 blocks and to
1.27 LSB at 27,000. Seeds 8 and 9 moved those trims by 0.44 and 0.50 LSB in
8,000 blocks. The walk grows with the loop gain: at *D* = 16 and
``STEP_SHIFT`` 0 they moved by 2.36 LSB in 8,000 blocks. The error that the
traffic sees does not show the walk over these runs.

No leak in the integrator and no gate on the update (for example one that
skips a trim whose segment was on, or off, at nearly every instant of the
block) is modelled, and the RTL has neither, so the walk is unbounded until a
trim saturates. With thermometer decoding the gradients of neighbouring
segments differ only through the instants at the code between them, so the
errors of single segments also stay near 0.25 to 0.35 LSB rms while the
error that the traffic sees converges. ADC noise beyond quantization, clock
jitter and a mismatch of ``GAIN`` and ``OFFSET`` are not modelled.
