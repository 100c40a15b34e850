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
     - Residual, capture words, magnitude, Walsh codes and chip phase, lanes
       by pass, gradient halves, trim update, trim port words,
       ``RESIDUAL_SUM``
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

The self-test runs with ``python3 -m pytest -q model`` or
``python3 model/test_model.py`` in about 4 s. ``python3 model/gen_cases.py``
regenerates ``tests/cases/``, whose README gives the file formats and the
plant's equations.

Engine
------

The model follows the specification's arithmetic exactly: the residual with
its floor shift and 20-bit saturation, the capture word, the magnitude clamp
at 2^19 - 1, chip *n* = ((*t* + *p*) mod 1024) / 8, the 30-bit lane sums, the
gradient words at {half, *k*}, the 32-bit saturating integrator and the trim
value ``state[31:13]``. ``gradients_by_lane`` replays a block sample by sample
through the lanes of each pass and raises an error if an accumulator leaves
30 bits. A faster form that sums all segments at once must give the same
words, and the generator checks both on every block case. The trim port order
does not depend on ``LANES``, since pass *q* and lane *l* hold segment
*q* x LANES + *l*: it is always segment 0 to 62, current before delay.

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
dither adds *D* x chip to every trim, and the ADC has a gain, an offset and
12-bit rounding. The study draws current errors of 0.25 LSB and delay errors
of 1 ps standard deviation (seeds 7, 8 and 9), sets ``GAIN`` and ``OFFSET`` to
the plant's values, and uses a loop latency of 77 instants (9.6 chips) with a
chip phase of 947.

Closed-loop study
-----------------

``model/study.py`` runs the engine model against the plant on OFDM traffic
(seed 1). The gradient test (``study.py sign``) holds every trim at 0 and
gives only segment 30 an error. The bias test (``study.py bias``) averages
the gradients at zero error and divides them by the slope that a known error
of the trim's own segment gives. The convergence runs (``study.py converge``)
start from random errors and report the rms of the static DAC error over the
instants of an independent stretch of traffic (seed 2), which is the error
that the traffic sees. The runs were single-threaded, about 8 ms per block,
for example::

   python3 model/study.py sign --blocks 150 --dither 16 --scramble
   python3 model/study.py bias --blocks 200 --dither 4
   python3 model/study.py converge --blocks 8000 --every 1000 --dither 4 --step-shift 0 --scramble --seed 8

Gradient at zero error
~~~~~~~~~~~~~~~~~~~~~~

A signed residual would measure the dither itself: its correlation for
segment 30 averages 8,303 per block at zero error (*D* = 16), about the
dither step times the number of instants at which the segment is on, whatever
the error. The magnitude of the specification removes that term but leaves
another. In the table (*D* = 16, 150 blocks per point, standard errors 170 to
300) the specification's current gradient stays between 4,900 and 5,750 from
-0.5 to +0.5 LSB and never changes sign, and its delay gradient crosses zero
near -0.8 ps instead of at zero. With the codes scrambled as proposed below,
both pass through zero at zero error and change sign with the error. At
*D* = 4 the scrambled slopes are 985 per LSB and 600 per ps.

.. list-table::
   :header-rows: 1

   * - Error of segment 30
     - Current gradient, specification
     - Current gradient, scrambled
     - Delay error
     - Delay gradient, specification
     - Delay gradient, scrambled
   * - -0.50 LSB
     - 4,903
     - -1,509
     - -2 ps
     - -1,897
     - -3,809
   * - -0.25 LSB
     - 5,119
     - -814
     - -1 ps
     - -257
     - -1,901
   * - 0
     - 5,313
     - -182
     - 0
     - 1,240
     - -45
   * - +0.25 LSB
     - 5,540
     - 509
     - +1 ps
     - 2,678
     - 1,799
   * - +0.50 LSB
     - 5,747
     - 1,289
     - +2 ps
     - 4,171
     - 3,498

Bias from products of the codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset comes from the dither of the other segments. Within a code period
a product of Walsh codes is itself a Walsh code or a constant, and the codes
of the segments that are on together add coherently: the first 31 codes sum
to +31 at every 32nd chip and to -1 elsewhere, so the summed dither peaks at
31 *D* exactly where every chip is +1. The magnitude of such a sum
correlates with each code at first order in *D*. The table gives the bias as
the error of the trim's own segment that would cancel it (200 blocks per
figure).

.. list-table::
   :header-rows: 1

   * - Codes
     - *D*
     - Current trim 10
     - Current trim 30
     - Current trim 45
     - Delay trim 94
   * - Specification
     - 4
     - 1.01 LSB
     - 1.04 LSB
     - 2.33 LSB
     - 0.14 ps
   * - Specification
     - 16
     - 4.52 LSB
     - 7.32 LSB
     - 7.75 LSB
     - 0.74 ps
   * - Specification
     - 64
     - 18.9 LSB
     - 62.0 LSB
     - 17.4 LSB
     - 2.07 ps
   * - Scrambled
     - 4
     - 0.02 LSB
     - -0.06 LSB
     - 0.18 LSB
     - -0.01 ps
   * - Scrambled
     - 16
     - 0.01 LSB
     - 0.00 LSB
     - 0.12 LSB
     - -0.02 ps
   * - Scrambled
     - 64
     - -0.01 LSB
     - 0.26 LSB
     - 1.36 LSB
     - -0.21 ps

The specification's bias is many times the errors that it should correct, and
it grows with the dither, so a smaller dither does not cure it. No scrambled
figure differs from zero by more than 1.1 standard errors.

Convergence
~~~~~~~~~~~

With the specification's codes the trims run away from the start: the DAC
error that the traffic sees grows from 1.49 LSB rms to 14.1 LSB after 4,000
blocks (*D* = 16, ``STEP_SHIFT`` 0) and to 3.04 LSB after 8,000 blocks at
*D* = 4. At ``STEP_SHIFT`` 12 the loop gain is so small that no trim moves by
more than one LSB in 8,000 blocks, while the error still creeps up from 1.49
to 1.74 LSB. With scrambled codes the loop converges:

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
   * - Specification
     - 16
     - 0
     - 7
     - 1.49
     - 5.49
     - 14.07
     -
   * - Specification
     - 16
     - 12
     - 7
     - 1.49
     - 1.52
     - 1.56
     - 1.74
   * - Scrambled
     - 16
     - 0
     - 7
     - 1.49
     - 0.45
     - 0.35
     - 0.31
   * - Scrambled
     - 16
     - 2
     - 7
     - 1.49
     - 0.67
     - 0.40
     - 0.33
   * - Scrambled
     - 16
     - 4
     - 7
     - 1.49
     - 0.92
     - 0.66
     - 0.52
   * - Scrambled
     - 32
     - 2
     - 7
     - 1.49
     - 0.66
     - 0.40
     - 0.36
   * - Scrambled
     - 8
     - 1
     - 7
     - 1.49
     - 0.62
     - 0.36
     - 0.30
   * - Scrambled
     - 4
     - 0
     - 7
     - 1.49
     - 0.61
     - 0.35
     - 0.32
   * - Scrambled
     - 4
     - 0
     - 8
     - 1.69
     - 0.68
     - 0.48
     - 0.39
   * - Scrambled
     - 4
     - 0
     - 9
     - 1.76
     - 0.58
     - 0.38
     - 0.33

Figures are the rms DAC error in LSB that the traffic sees. Over 30,000
blocks at *D* = 4 and ``STEP_SHIFT`` 0 (0.59 s at the 1,536 cycles per
block of 21 lanes) the error settles between 0.28 and 0.32 LSB rms, against 0.02 LSB with every
trim at its best value.
Subtracting the previous window's mean magnitude from the magnitude before the
correlation, to cut the noise, changed none of these figures by more than
0.02 LSB.

Proposed change
~~~~~~~~~~~~~~~

The specification's estimator does not converge. The smallest change found
that makes it converge is to scramble the codes: multiply the code of every
trim by a pseudo-random sign that changes once per code period, on
``dither_chip`` and in the lanes alike. The codes of one period stay
orthogonal, but a product of codes no longer keeps its sign from one period
to the next, so the bias averages out in the integrator and only adds noise.
In the model the sign of trim *k* in code period *j* is bit 128 *j* + *k* of
a PRBS31 (x^31 + x^28 + 1). A window at a nonzero chip phase spans two code
periods, so the lanes need the signs of both, with the sample index deciding
which one applies. Nothing else changes: the residual, the magnitude, the
lanes' sums and the trim update stay as specified.

Step and dither
~~~~~~~~~~~~~~~

Per block a trim moves by *g* / 2^(``STEP_SHIFT`` + 13) trim LSBs, and the
gradient of segment 30 changes by 985 per DAC LSB of its own error at *D* = 4
(2,800 at *D* = 16). With a trim LSB of 1/64 DAC LSB the loop gain per block
is then about 0.002 / 2^``STEP_SHIFT``. At 12 the time constant would be
about two million blocks, some 40 s, and the convergence table shows no trim
moving at all. The reset value of
``STEP_SHIFT`` is therefore 0. The dither recommended is *D* = 4 (1/16 DAC LSB
per segment): at equal loop gain the larger dithers converged no better
(*D* = 16 with ``STEP_SHIFT`` 2, *D* = 8 with 1), and the dither is seen in
the transmitted signal, at 0.4 LSB rms for *D* = 4 against 1.6 LSB rms for
*D* = 16. A front end whose trim LSB is 2^*m* times coarser needs
``STEP_SHIFT`` = *m* for the same loop.

Limits
~~~~~~

The error that the traffic sees converges, but the errors of single segments
do not. With thermometer decoding the gradients of neighbouring segments
differ only through the instants at the code between them, so the
eigenvalues of the loop span about four decades and the errors of single
segments stay near 0.25 to 0.3 LSB rms. Segments that the traffic seldom
switches carry little information, yet their gradients carry the full noise,
so their trims walk at random. After 8,000 blocks at the recommended setting
the trims of segments 0 to 8 had moved by up to 0.6 LSB, and the largest
single current error had grown from 0.58 LSB to 0.88 LSB (1.43 LSB after
30,000 blocks). A leak in the
integrator, or an update that skips a trim whose segment was on in nearly
every instant of the block, would stop this walk. Neither was modelled. ADC
noise beyond quantization, clock jitter and a mismatch of ``GAIN`` and
``OFFSET`` were not modelled either.
