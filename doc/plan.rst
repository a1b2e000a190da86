Owasco-BWL specification
========================

Owasco-BWL is the four-channel bandwidth limiter of an oscilloscope
acquisition ASIC. Each channel takes eight 10-bit ADC samples per clk_dsp
cycle (8.8 GS/s at 1.1 GHz), limits the band to 20, 10, 5, 2.5 or 1.25 MHz,
and hands eight 16-bit samples per cycle to the acquisition memory. With the
limiter off the samples pass straight through. Every channel has a deskew of
0 to 63 cycles plus 0 to 7 samples after the limiter.

The block has two levels. The channel partition ``bwl_channel`` is hardened
once and placed four times (``u_channel0`` to ``u_channel3``) in the top
``bwl_top``, which holds the ADC capture, the register port, the bypass,
deskew and output stages. Everything runs on clk_dsp except the register
port, which runs on clk_reg and is asynchronous to it. Rate changes use clock
enables and clock gates on clk_dsp, never a divided clock.

The port and register behaviour is in the interface description. This
document covers the signal chain, its arithmetic, the floorplan, clocks,
power and the product rules.

Sample coding and gain
----------------------

``adc_data`` samples are 10-bit two's complement (-512 to 511). ``acq_data``
samples are 16-bit two's complement. Inside a channel every sample between
units is 16-bit two's complement with 5 fractional bits (Q11.5), in units of
one ADC step. The gain from ADC step to output code is therefore 32 in both
paths:

* bypass: the sample is sign-extended to 11 bits and 5 zero bits are appended;
* limiter: the Q11.5 word is the output code.

A full-scale input uses half of the output range. The other half is headroom
for the overshoot of a sharp filter, which is about 9% of a full-scale step
on each side. Every rounding point below rounds half up (add half an LSB,
then shift right arithmetically), and every unit output saturates to the
16-bit range, so a pathological input clips instead of wrapping.

Signal chain
------------

A channel decimates by 8 in a fixed parallel front end, then by 16 to 256
more in a time-shared octave decimator, filters at the decimated rate in the
long FIR, and interpolates back along the mirror image of that path.

========================  ==========================================  ==========================
unit                      rate in, rate out                           memory
========================  ==========================================  ==========================
polyphase_decimator       8 samples per cycle to 1                    none
octave_decimator          1 per cycle to 1 per D/8 cycles             1R1W 64x64
long_fir, 3 fir_lane      1 sample per D/8 cycles                     3 x 1R1W 32x46, 1P 128x64
octave_interpolator       1 per D/8 cycles to 1 per cycle             1R1W 64x64
polyphase_interpolator    1 per cycle to 8 per cycle                  none
channel_sequencer         phase counter, schedule, restart, valid     none
========================  ==========================================  ==========================

D is the total decimation, selected by the setting ``rate``. At every rate
the stopband of the limit starts at 0.29 of the FIR's sample rate, which is
the nominal band (20 MHz at rate 0).

====  =========  ====  =======  ========================  ======================
rate  band       D     octaves  FIR cycles per sample     taps
====  =========  ====  =======  ========================  ======================
0     20 MHz     128   4        16                        96
1     10 MHz     256   5        32                        192
2     5 MHz      512   6        64                        192
3     2.5 MHz    1024  7        128                       192
4     1.25 MHz   2048  8        256                       192
====  =========  ====  =======  ========================  ======================

The FIR has three multiply-accumulate lanes (LANES = 3, a parameter of
``bwl_channel`` with 3 as its default). The plan allowed three or four and
asked for the count nearer 28,000 cells a channel at the first synthesis,
which gave 34,942 cells at three lanes and 38,993 at four (runs, first
synthesis). A channel therefore has six SRAMs and the block 32.

Stream indexing
~~~~~~~~~~~~~~~

The arithmetic is defined on sample streams, each indexed from the restart
of the channel (the phase counter wrap at which its settings took effect).
``x[n]`` is the ADC stream of the channel, ``x[8t+s] = adc_data[80c+10s +: 10]``
in pin cycle ``t``. Pin cycle 0 is defined below under latency. A reference to
a sample with a negative index is a sample from before the restart, which
the arithmetic does not clear. Outputs that depend on one are not valid.

Polyphase decimator
~~~~~~~~~~~~~~~~~~~

The three fixed stages use the 7-tap maximally flat half-band
``h7 = [-1, 0, 9, 16, 9, 0, -1] / 32``. Their cascade is one 43-tap filter
``g = h7 * up2(h7) * up4(h7)``, with integer coefficients over 32768::

  g = [ -1, 0, 9, 16, 18, 0, -66, -144, -207, -256, -297, -288, -212, 0,
        468, 1056, 1674, 2304, 2918, 3456, 3888, 4096, 3888, 3456, 2918,
        2304, 1674, 1056, 468, 0, -212, -288, -297, -256, -207, -144, -66,
        0, 18, 16, 9, 0, -1 ]

The decimator output, one sample per cycle, is::

  p[t] = sat16( (sum_{k=0..42} g[k] * x[8t+7-k] + 2^9) >> 10 )

in Q11.5. The stages keep every bit between them, so the three-stage
implementation and this single formula give the same word. The worst alias
that folds onto 0 to 20 MHz is below -120 dB and the droop at 20 MHz is
below 0.0001 dB (model/filters.py prints both).

Octave half-band
~~~~~~~~~~~~~~~~

One half-band serves every octave of both octave engines. At the last
octave the FIR's passband (0.29 of its own rate) is 0.145 of the stage's
input rate, and the first alias that folds back onto it starts at 0.355. We
require 70 dB of attenuation from 0.355 up and at most 0.005 dB of ripple up
to 0.145. A 15-tap half-band reaches about 61 dB, so 19 taps are used. The
coefficients, as integers over 65536, are::

  b = [ 121, 0, -617, 0, 1964, 0, -5357, 0, 20273, 32768,
        20273, 0, -5357, 0, 1964, 0, -617, 0, 121 ]

The odd-offset taps sum to exactly 32768, so the DC gain is exactly one and
the interpolating copy is exact. This set gives 72.3 dB and 0.0042 dB.

Octave decimator
~~~~~~~~~~~~~~~~

The octave stages are numbered from 1. Stage 1 takes ``p`` (``q0[i] = p[i]``,
one sample per cycle), and stage ``s`` takes the output of stage ``s-1``::

  qs[m] = sat16( (sum_{k=0..18} b[k] * q(s-1)[2m-k] + 2^15) >> 16 )

The decimator runs ``O = rate + 4`` stages, and the FIR input is
``u[m] = qO[m]``, one sample every ``D/8 = 2^O`` cycles.

Long FIR
~~~~~~~~

The FIR has ``T`` taps (``T = 96`` at rate 0, 192 at rates 1 to 4), with
symmetric coefficients ``c[k] = c[T-1-k]``, held as 16-bit two's complement
over 32768. Only ``c[0]`` to ``c[T/2-1]`` are stored. The output is::

  v[m] = sat16( (sum_{k=0..T/2-1} c[k] * (u[m-k] + u[m-T+1+k]) + 2^14) >> 15 )

The pre-add is exact in 17 bits, each product is exact in 33 bits and a
lane accumulates in 40 bits, which cannot overflow for 32 products. The lane
sums are added exactly before the single rounding, so the order of the
sweep does not change the result.

Lane ``l`` owns the pairs ``k = l*P`` to ``(l+1)*P - 1``, with ``P = 16`` at
rate 0 and 32 at rates 1 to 4, and coefficient word index ``i = k - l*P``.
At rates 2 to 4 the FIR has more cycles than taps, and the lanes idle for
the rest of each output period.

Octave interpolator
~~~~~~~~~~~~~~~~~~~

Stage ``s`` of the interpolator doubles the rate with the same half-band.
Its input ``r(s)`` has one sample per ``2^s`` cycles and its output ``r(s-1)``
one per ``2^(s-1)`` cycles. With ``rO = v``::

  r(s-1)[2m]   = sat16( (sum_{j=0..9} 2*b[2j] * r(s)[m-j] + 2^15) >> 16 )
  r(s-1)[2m+1] = r(s)[m-4]

The odd output is the center tap alone, an exact copy. The last stage gives
``r0``, one sample per cycle.

Polyphase interpolator
~~~~~~~~~~~~~~~~~~~~~~

The three fixed stages again use ``h7``, each with a gain of two. Their
cascade is the same ``g`` at the output rate, so each of the eight output
phases is a short filter over the newest six samples of ``r0``, with
integer coefficients over 4096::

  y[8t+p] = sat16( (sum_{j=0..5} g[p+8j] * r0[t-j] + 2^11) >> 12 )

where ``g[k] = 0`` for ``k > 42``. The phase sums are

===  ========================================
p    g[p], g[p+8], ..., g[p+40]
===  ========================================
0    -1, -207, 1674, 2918, -297, 9
1    0, -256, 2304, 2304, -256, 0
2    9, -297, 2918, 1674, -207, -1
3    16, -288, 3456, 1056, -144
4    18, -212, 3888, 468, -66
5    0, 0, 4096, 0, 0
6    -66, 468, 3888, -212, 18
7    -144, 1056, 3456, -288, 16
===  ========================================

Every phase sums to 4096, so the DC gain is one. Phase 5 is a copy of
``r0[t-2]``. The six samples ``r0[t]`` to ``r0[t-5]`` are the only operands of
all eight adder trees, so their registers are duplicated per group of phases
to keep the fanout into the padded adders low.

Noise budget and widths
~~~~~~~~~~~~~~~~~~~~~~~

The output word itself sets the floor. Its rounding adds ``2^-10/12`` of an
ADC step squared over the whole output band. At 1.25 MHz the ADC's own
quantization noise in band is ``(1/12) * 1.25/4400``, about a third of that,
so the output word already dominates and internal rounding must stay below
the output's. The internal Q11.5 format rounds at the same step as the
output. A decimating stage's rounding noise is cut to the FIR passband
(at most 0.58 of it, at the last octave), and an interpolating stage's is
halved by the next stage, so the internal roundings together add about
1.5 dB to the output's own rounding noise.

The 11 integer bits give twice the ADC's range, enough for the overshoot of
the sharpest shape.

Widths that do not fill a macro word:

* Octave history words hold four Q11.5 samples, which fill 64 bits.
* FIR history words hold two 16-bit samples in the 23-bit halves of the
  46-bit word. The upper 7 bits of each half are written as sign extension
  and not read, because the noise budget needs no more than 16 bits and
  32x46 is the kit's nearest register file.

Coefficient shapes by rate class
--------------------------------

The FIR has three lanes, so a shape has ``T = 96`` taps at rate 0 (16 pairs
per lane) and 192 taps at rates 1 to 4 (32 pairs per lane). Shapes are
therefore designed for two rate classes. Lane ``l`` owns the pairs
``k = l*P + i`` (``P`` = 16 or 32, ``i`` = 0 to ``P-1``) and reads ``c[k]`` from
bits [16l+15:16l] of word ``32s+i``. Bits [63:48] of every word are stored
but never read, and the images in tests/cases write them as 0. A rate-0
shape uses words ``32s`` to ``32s+15`` only. With LANES = 4, lane 3 takes
bits [63:48], and ``T`` is 128 at rate 0 and 256 at rates 1 to 4.

Aliases from the last octave stage fold onto 0.29 to 0.5 of the FIR's rate,
and the FIR is the only filter that can remove them there. Every sharp
shape must therefore attenuate by at least 70 dB from 0.29 of the FIR rate,
measured after rounding to 16 bits with an exact DC gain
(``2 * sum c[k] = 32768`` over the stored half). The sharp sets are
equiripple designs with a stopband weight of 10. After rounding, pairs of
taps are moved by +1 and -1 while the weighted peak error falls, so the DC
gain stays exact. The passband edge is the highest on a 0.001 grid that
still gives 70 dB.

The Gaussian sets have no negative tap, so their step response has no
overshoot. An even-length symmetric filter with nonnegative taps cannot
reach -3 dB above 0.25 of its rate, and we place it at about 0.24. Only the
center four taps are nonzero, so both classes have the same response.

The figures below are printed by ``python3 model/filters.py``. Frequencies
are fractions of the FIR rate, and the attenuation is taken from 0.29 up.

=========  =====  ====  ========  ======  ===========  ======  =========
class      shape  taps  passband  ripple  attenuation  -3 dB   step
                        edge      (dB)    (dB)                 overshoot
=========  =====  ====  ========  ======  ===========  ======  =========
rate 0     sharp  96    0.252     0.0344  70.73        0.2645  9.59%
rate 0     gauss  96                      4.65         0.2388  0
rates 1-4  sharp  192   0.271     0.0314  71.28        0.2773  9.22%
rates 1-4  gauss  192                     4.65         0.2388  0
=========  =====  ====  ========  ======  ===========  ======  =========

One grid step higher the requirement is missed, with 69.31 dB at 0.253 for
96 taps and 67.78 dB at 0.272 for 192 taps.

Rate 0 needs its own class because a long set does not shorten well. The
middle 96 taps of the 192-tap sharp set, rescaled to an exact DC gain, give
28.32 dB from 0.29 and 0.2785 dB of ripple to 0.252.

The committed images are the reference for verification. Note that the
equiripple design can move by a unit between scipy releases, and a single
unit can cost a few dB here. ``python3 model/gen_cases.py --check``
regenerates the images and fails if any differs from the committed one, and
``python3 model/filters.py`` then also prints the figures of the committed
images and fails if a sharp one is below 70 dB.

Chain response
--------------

The whole chain is the polyphase decimator, the octave decimator, the FIR
and the mirror-image interpolators, evaluated on the ADC axis. A tone at
``f`` leaves the chain at every ``k * fs_fir +- f``, scaled by the decimator's
response at ``f``, the FIR's at ``f`` and the interpolator's at the output
frequency. The alias into band is the worst such component that lands
below 0.29 fs_fir, and the alias or image is the worst at any frequency
other than the input's. All figures are printed by
``python3 model/filters.py``.

Sharp shape (shape 0), frequencies in MHz and levels in dB:

====  ========  ========  ======  ======  =========  ===========  ==========  ========
rate  band      passband  ripple  -3 dB   band edge  attenuation  alias into  alias or
                edge                                 above edge   band        image
====  ========  ========  ======  ======  =========  ===========  ==========  ========
0     20        17.325    0.0390  18.195  19.938     70.99        -73.87      -73.87
1     10        9.316     0.0405  9.534   9.969      71.30        -72.78      -72.78
2     5         4.658     0.0404  4.767   4.984      71.30        -72.78      -72.78
3     2.5       2.329     0.0404  2.383   2.492      71.30        -72.78      -72.78
4     1.25      1.164     0.0404  1.192   1.246      71.30        -72.78      -72.78
====  ========  ========  ======  ======  =========  ===========  ==========  ========

Gaussian shape (shape 1):

====  ==========  ==================  ==============  ==============
rate  -3 dB       gain from band      alias into      alias or image
                  edge up, at most    band
====  ==========  ==================  ==============  ==============
0     16.399 MHz  -4.66 dB            -75.89 dB       -30.13 dB
1     8.199 MHz   -4.66 dB            -75.89 dB       -30.13 dB
2     4.100 MHz   -4.66 dB            -75.89 dB       -30.13 dB
3     2.050 MHz   -4.66 dB            -75.89 dB       -30.13 dB
4     1.025 MHz   -4.66 dB            -75.89 dB       -30.13 dB
====  ==========  ==================  ==============  ==============

The Gaussian shape trades its stopband for a clean step. Content near the
band edge passes the FIR almost unattenuated and leaves the interpolator
with an image at -30 dB, while nothing aliases into the band above -75 dB.

Rate-changing units
-------------------

The four rate-changing units of a channel are built around the arithmetic of
the signal chain above. Every unit reproduces its formula bit for bit, so the
only properties added by the implementation are a fixed latency and, for the
octave engines, the cycle at which each sample appears. Cycle numbers below
count from the cycle in which a unit sees its input, and the phase is the
channel's 8-bit phase counter.

Polyphase decimator
~~~~~~~~~~~~~~~~~~~

The decimator is the cascade of the three ``h7`` stages, each one register
stage deep. Stage 1 makes four samples per cycle from the eight ADC samples
and the five newest samples of the previous cycle, stage 2 makes two and
stage 3 makes ``p[t]``. An ``h7`` output is
``16*center + 9*(inner pair) - (outer pair)``. We sum its eight shifted
operands in a carry-save tree and one final adder. The
stages keep every bit (16, 21 and 26 bits), and the rounding constant
``2^9`` is one more operand of stage 3, so the output is a slice of that sum.
The largest output magnitude is 512 times the sum of ``|g|``, over 1024, which
is 19,326. The saturation of the formula therefore never acts and needs no
logic.

The latency is three cycles. ``in_data`` carrying ``x[8t]`` to ``x[8t+7]`` in
cycle ``t`` gives ``p[t]`` on ``out_sample`` in cycle ``t+3``.

Octave engines
~~~~~~~~~~~~~~

Each octave engine has one half-band datapath and one 1R1W 64x64 history
memory, shared by its eight stages in time. Stage ``s`` fires in the slot
where ``phase mod 2^s = 2^(s-1) - 1``, so the stage of a slot is the number of
trailing ones of the phase plus one and phase 255 is free. A stage fires only
while ``running`` is high and only if ``s <= O``. Slot ``n`` of stage ``s`` is
its ``n``-th slot since the frame count was cleared, and its two low bits are
``phase[s+1:s]`` for ``s <= 6``, ``{frame[0], phase[7]}`` for ``s = 7`` and
``frame[1:0]`` for ``s = 8``, where ``frame`` counts phase wraps.

A firing takes seven cycles from its slot to the moment its result can be
used by the next stage. It reads one history word and writes one, always at
address ``4*(s-1) + (n mod 4)``, so the word read was written by the same
stage four firings earlier and words 32 to 63 are unused. The read is issued
in cycle 1 and the write in cycle 2, and at most one stage fires per cycle,
so a read never meets a write to the same address.

===== ============================================================================
cycle work
===== ============================================================================
0     slot decode: stage, slot number, history address, output parity
1     history read issued; one-hot stage select registered
2     window of the firing stage selected; history word written; history read
      data registered; inner pairs added
3     outer pairs added with the history samples
4     carry-save tree of the 24 shifted operands of the five pair sums, the
      center (decimator) and the rounding constant
5     final 33-bit add, shift, saturation; result registered
6     result on the result register, loaded into the next stage's window at the
      end of the cycle
7     result usable by the next stage
===== ============================================================================

The 24 operands are the canonical signed digits of ``b``: 121 has three,
617 five, 1964 four, 5357 six and 20273 six. Each operand is a 17-bit pair
sum in offset binary (sign bit inverted), and one constant restores the
offsets, so the carry-save tree carries no sign extension. The decimator adds
the center at weight ``2^15`` and rounds at ``2^16``. The interpolator has no
center, and its taps ``2*b[2j]`` with rounding at ``2^16`` are the same as
``b[2j]`` with rounding at ``2^15``.

The datapath and the registers between cycles 1 and 6 are on one clock gate
that is open while ``running`` is high or a firing is in flight. Every clock
gate has ``test_enable = scan_en | rst``.

Decimator history
^^^^^^^^^^^^^^^^^

For firing ``m`` of stage ``s`` the even-phase samples are
``e[m-k] = q(s-1)[2m-2k]`` and the odd-phase samples are
``o[m-k] = q(s-1)[2m-2k+1]``. The pairs are ``(e[m], e[m-9])`` to
``(e[m-4], e[m-5])`` and the center is ``o[m-5]``.

========================  =====================================================
storage                   content at the firing
========================  =====================================================
window registers          ``e[m]`` to ``e[m-6]`` and ``o[m-1]``, per stage
pending register          the newest odd-phase sample, per stage
history word read         ``e[m-7], e[m-8], e[m-9], o[m-5]`` in bits 63:48, 47:32,
                          31:16, 15:0
history word written      ``e[m-3], e[m-4], e[m-5], o[m-1]`` in the same places
========================  =====================================================

An odd-phase result goes into the pending register of the next stage. The
even-phase result that follows shifts that stage's seven even registers and
moves the pending sample to ``o[m-1]`` at the same edge. A window is
therefore complete and unchanged for ``2^s`` cycles after each even-phase
result, whatever the distance between the two slots. The pending register is
on one clock gate per stage, opened by every result for that stage, and the
window registers are on a second one, opened by even-phase results only.
Stage 1 takes ``p`` every cycle while ``running`` is high, even-phase on even
phases.

The window is read in cycle 2. With the seven-cycle loop, slot ``n`` of
stage ``s`` computes ``qs[n - d_s]`` with ``d_1 = 0`` and ``d_s = 1`` for
``s = 2`` to 8. A result is even-phase for the next stage when the slot
number and ``d_s`` have the same parity.

Decimator timing
^^^^^^^^^^^^^^^^

``p[0]`` is the sample on ``in_sample`` in the phase-0 cycle at which the
restart takes effect (``running`` high). ``u[m]`` is on ``out_sample`` with
``out_strobe`` high in cycle ``2^O*m + Δ`` after that cycle, with
``Δ = 3*2^(O-1) + 5``. ``out_strobe`` is low whenever ``running`` is low, and
a strobe is raised only for a result of stage ``O`` of the rate applied at
that moment, so its phase is fixed for each rate.

====  ==  =====  ==========================
rate  O   Δ      ``out_strobe`` phase
====  ==  =====  ==========================
0     4   29     13 mod 16
1     5   53     21 mod 32
2     6   101    37 mod 64
3     7   197    69 mod 128
4     8   389    133
====  ==  =====  ==========================

Interpolator history
^^^^^^^^^^^^^^^^^^^^

Stage ``s`` takes one sample ``r(s)[m]`` per firing and makes
``r(s-1)[2m]`` in the datapath and ``r(s-1)[2m+1] = r(s)[m-4]`` straight
from its window.

========================  =====================================================
storage                   content at the firing
========================  =====================================================
pending pair              the newest even and odd result of stage ``s+1``,
                          one of them ``r(s)[m]``, per stage 1 to 7
FIR register              ``v``, taken on ``in_strobe``, used by stage ``O``
chain registers           ``r(s)[m-1]`` to ``r(s)[m-5]``, per stage
history word read         ``r(s)[m-6]`` to ``r(s)[m-9]`` in bits 63:48 to 15:0
history word written      ``r(s)[m-2]`` to ``r(s)[m-5]`` in the same places
========================  =====================================================

A result pair from stage ``s+1`` lands in the pending pair of stage ``s`` in
cycle 7 of its firing and stays for ``2^(s+1)`` cycles. Of the two firings
of stage ``s`` that read it in that time, the first takes the even sample.
That firing has slot parity 1 for stages 1 and 4 to 7 and 0 for stages 2
and 3. The chain shifts once per firing, in cycle 2, and holds its clock gate
closed otherwise. The pending pair has a clock gate opened by the results of
stage ``s+1``. Stage 1's pair goes to ``out_sample``, the even sample in
cycle 7 and the odd one in cycle 8.

Interpolator timing
^^^^^^^^^^^^^^^^^^^

A ``v`` sample strobed in cycle ``X`` is taken by the first stage-``O`` slot
``F`` with ``F >= X - 1`` and used in cycle ``F + 2``. The FIR may therefore
strobe at any fixed phase. If ``v[m]`` is taken at slot ``F``, then
``r0[2^O*m + i]`` for ``i = 0`` to ``2^O - 1`` is on ``out_sample`` in cycle
``F + D + i``, with ``D = 2^(O-1) + 22``.

====  ==  ===  ===========================
rate  O   D    stage-``O`` slot phase
====  ==  ===  ===========================
0     4   30   7 mod 16
1     5   38   15 mod 32
2     6   54   31 mod 64
3     7   86   63 mod 128
4     8   150  127
====  ==  ===  ===========================

Polyphase interpolator
~~~~~~~~~~~~~~~~~~~~~~

The eight phase sums are computed from the six registers ``r0[t]`` to
``r0[t-5]``. Phases 0 and 2, 3 and 7, 4 and 6 have mirrored coefficients, so
for each pair we form the sum ``A`` and difference ``B`` of the two phases from
pre-added and pre-subtracted taps, and the outputs are ``(A + B) / 2`` and
``(A - B) / 2``, rounded at ``2^12`` and saturated. Phase 1 is symmetric and
phase 5 is a copy of ``r0[t-2]``.

=====  ==========================================================
pair   sum and difference
=====  ==========================================================
0, 2   ``8*s05 - 504*s14 + 4592*s23`` and ``-10*d05 + 90*d14 - 1244*d23``
3, 7   ``-128*s04 + 768*s13 + 6912*r0[t-2]`` and ``160*d04 - 1344*d13``
4, 6   ``-48*s04 + 256*s13 + 7776*r0[t-2]`` and ``84*d04 - 680*d13``
1      ``-256*s14 + 2304*s23``
=====  ==========================================================

Here ``sij = r0[t-i] + r0[t-j]`` and ``dij = r0[t-i] - r0[t-j]``. This needs
44 shift-add terms where the eight phase sums written out need 102. The ten
pre-add registers are what the adder trees read, each with a fanout of at
most seven, so the tap registers themselves see only the pre-adders and are
not duplicated.

The latency is four cycles: ``r0[t]`` on ``in_sample`` in cycle ``t`` gives
``y[8t]`` to ``y[8t+7]`` on ``out_data`` in cycle ``t+4``. The stages are the
tap registers, the pre-adds, the pair sums and the output rounding with
saturation.

Size
~~~~

In the first synthesis of the whole channel (runs, first synthesis) the
four rate-changing units came to these counts:

======================  =====  =====
unit                    cells  flops
======================  =====  =====
polyphase_decimator     3,768  310
octave_decimator        5,743  1,521
octave_interpolator     5,190  1,324
polyphase_interpolator  6,889  557
======================  =====  =====

Of the decimator's flops, 1,152 are window and pending registers (nine
samples for each of eight stages). The interpolator has 880: seven samples
for stages 1 to 7, five for stage 8 and the FIR register. About a thousand
window flops per engine were planned, and about 2,500 cells. The engines come
out at twice the planned cells, mostly from the carry-save tree of the shared
datapath, the eight-way window select and the inverters that the flow adds
to DFFHQN flops.

Long FIR implementation
-----------------------

The long FIR is time-shared over LANES lanes (``fir_lane``) and sequenced by
``long_fir``. Every lane does one symmetric pre-add and one multiply-accumulate
per cycle on its own range of P pairs, where P is 16 at rate 0 and 32 at
rates 1 to 4, so ``T = 2 * LANES * P``. Lane l owns the pairs
``k = l*P + j`` for ``j = 0`` to ``P-1``. An input strobe starts a sweep of P
cycles, and the lanes work in lockstep on the same j. At rates 0 and 1 the
sweeps follow each other without a gap, at rates 2 to 4 the lanes idle for the
rest of each output period.

History layout
~~~~~~~~~~~~~~

Each lane keeps its share of the delay line in its own 32x46 register file, as
two circular buffers. The new end holds the newer sample of each pair
(``u[m-k]``) and the old end the older one (``u[m-T+1+k]``). Each end has P/2
words of two samples, at word addresses 0 to P/2-1 for the new end and 16 to
16+P/2-1 for the old end. Rate 0 uses half of each region.

A word holds the later sample in bits 45:23 and the earlier one in bits 22:0.
Each sample is written sign-extended from 16 to 23 bits, and only bits 38:23
and 15:0 are read back.

The delay line moves by one sample per output, and a word holds two, so the
pairing of samples into words alternates from one output to the next:

======  ============================  ============================
layout  new word Ni holds pairs j     old word Oi holds pairs j
======  ============================  ============================
A       2i, 2i+1                      2i, 2i+1
B       2i+1, 2i+2                    2i-1, 2i
======  ============================  ============================

A word keeps its address from an A output to the B output that follows. A
turn counter r advances at every A output, and the words sit at

* Ni at ``(i - r) mod P/2``,
* Oi at ``16 + (i + r) mod P/2``.

In layout A, N0 (the pairs j = 0 and 1 of the new end) and O(P/2-1) (the pairs
P-2 and P-1 of the old end) have just arrived from the neighbouring lanes and
are not yet in the macro. The lane injects them into its read register instead
of reading the macro, and writes them into the macro during the same output,
each over the word whose samples have just left the lane. In layout B every
word is in the macro, and the two half-words outside it (the new sample of
j = 0 and the old sample of j = P-1) come from hand-over registers.

Hand-over between lanes
~~~~~~~~~~~~~~~~~~~~~~~

The new end moves from lane l to lane l+1. When a sweep ends, lane l captures
its last new word N(P/2-1) from its macro output into ``new_word_out``. In the
next output lane l+1 takes that word as its N0 (layout A) or takes its low
half as the new sample of j = 0 (layout B). Lane 0 takes ``u[m]`` and
``u[m-1]`` from the input registers instead.

The old end moves from lane l+1 to lane l. Lane l+1 captures its old sample of
j = 0 at the pre-add into ``old_sample_out``. Early in the next output lane l
shifts it into ``old_incoming``, and the previous one into ``old_pending``.
Layout A injects ``{old_incoming, old_pending}`` as O(P/2-1), and layout B uses
``old_incoming`` as the old sample of j = P-1. The last lane folds its own
new end into its old end, taking its new sample of j = P-1 from its own
``new_word_out``.

At rates 0 and 1 the upstream lane reads the hand-over word in its last slot,
and the downstream lane needs it in its first. The word is therefore taken
from the upstream lane's register and never from the downstream macro in that
output. The downstream lane writes it into its own macro two cycles after the
sweep starts and reads it back from the macro only one output later, 15 or 31
cycles after the write. The old-end word written at c+P+1 is first read at
slot P-2 of the next output. A write always goes to the word whose samples
have just left the lane, so no cycle reads the word being written.

Sweep order
~~~~~~~~~~~

The tables give one output of lane l, with c the cycle of slot 0 (the cycle
after the input strobe) and c' the cycle of slot 0 of the next output. Slot s
reads in cycle c+s, its word is in the read register in cycle c+2+s, and pair
j is pre-added in cycle c+3+j. At rates 0 and 1 the rows from c' on overlap
with slots 0 to 2 of the next sweep, which reads its own words in those cycles.

Rate 0 (P = 16, eight words per end):

=============  ======================  ===========  =======  ================================================
cycle          layout A read           layout B     pre-add  hand-over and writes
                                       read
=============  ======================  ===========  =======  ================================================
c              none (N0 injected)      O0
c+1            O0                      N0                    A: read register takes upstream ``new_word_out``
c+2            N1                      O1                    A: N0 written at ``-r``;
                                                             both: ``old_incoming`` shifts in
c+3            O1                      N1           j = 0    B: new j = 0 from upstream ``new_word_out``;
                                                             both: old j = 0 to ``old_sample_out``
c+4            N2                      O2           j = 1
c+5            O2                      N2           j = 2
c+2i           Ni                      Oi           2i-3
c+2i+1         Oi                      Ni           2i-2
c+14           N7                      O7           j = 11
c+15           none (O7 injected)      N7           j = 12
c+16 = c'                                           j = 13   N7 to ``new_word_out``;
                                                             A: read register takes O7 from registers
c'+1                                                j = 14   A: O7 written at ``16 + (7 + r) mod 8``;
                                                             lane l+1 takes N7
c'+2                                                j = 15   B: old j = 15 from ``old_incoming``
=============  ======================  ===========  =======  ================================================

Rate 1 (P = 32, sixteen words per end) runs the same pattern over 32 slots:

=============  ======================  ===========  =======  ================================================
cycle          layout A read           layout B     pre-add  hand-over and writes
                                       read
=============  ======================  ===========  =======  ================================================
c              none (N0 injected)      O0
c+1            O0                      N0                    A: read register takes upstream ``new_word_out``
c+2            N1                      O1                    A: N0 written at ``-r``;
                                                             both: ``old_incoming`` shifts in
c+3            O1                      N1           j = 0    B: new j = 0 from upstream ``new_word_out``;
                                                             both: old j = 0 to ``old_sample_out``
c+2i           Ni                      Oi           2i-3
c+2i+1         Oi                      Ni           2i-2
c+30           N15                     O15          j = 27
c+31           none (O15 injected)     N15          j = 28
c+32 = c'                                           j = 29   N15 to ``new_word_out``;
                                                             A: read register takes O15 from registers
c'+1                                                j = 30   A: O15 written at ``16 + (15 + r) mod 16``;
                                                             lane l+1 takes N15
c'+2                                                j = 31   B: old j = 31 from ``old_incoming``
=============  ======================  ===========  =======  ================================================

At rates 2 to 4 the sweep is the rate 1 sweep followed by idle cycles. The
read register and its two older copies shift in every cycle, so the last pair
still finds its words in them when no sweep follows at once.

Multiply-accumulate and lane sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pair j of a sweep passes these registers, all in every lane:

==========================  =============  ==============================================
register                    cycle          content
==========================  =============  ==============================================
pre-add                     c+4+j          17-bit exact sum of the two samples
coefficient                 c+4+j          lane's 16 bits of word 32s+j, read at c+2+j
partial products            c+5+j          pre-add times coefficient bits 7:0 (unsigned)
                                           and bits 15:8 (signed), 25 bits each
product                     c+6+j          33-bit exact product
accumulator                 c+7+j          40 bits, after adding pair j
pair sums                   c+P+7          lanes 0+1, and lane 2 alone (lanes 2+3 with
                                           LANES = 4)
total                       c+P+8          bits 41:15 of the exact 42-bit sum
v, ``out_strobe``           c+P+9          saturated to 16 bits
==========================  =============  ==============================================

The accumulator's add and its clear mux close in one cycle: the first product
of a sweep replaces the sum instead of being added to it. Lane 0 starts from
``2^14`` instead of 0, so the single rounding of the lane sums needs no adder of
its own and the final stage is a shift and a saturation. The FIR output v[m]
leaves ``P + 10`` cycles after the strobe of u[m]: 26 cycles at rate 0 and 42
at rates 1 to 4.

The coefficient memory is read once per cycle during a sweep, word
``32*shape + j``, and all lanes share the word. Each lane registers its own
copy of the sweep controls, so the controls fan out to one lane each.

Coefficient port
~~~~~~~~~~~~~~~~

The port is a four-phase level handshake on clk_dsp. Its inputs are registered
on entry, and coef_ack, coef_err and coef_rdata come from registers. An access
is refused while the limiter runs or a start is pending, because the sweep
owns the single-port memory from the wrap on.

======================  ================================  ============================
access                  effect                            answer
======================  ================================  ============================
write, a = 2w           holding register takes the data   ack one cycle after the
                                                          registered request
write, a = 2w+1         word w takes {data, holding}      ack one cycle after the
                                                          registered request
read, a = 2w+h          word w read                       ack and half h of word w
                                                          two cycles after the
                                                          registered request
any                     refused if running or start       ack with coef_err, rdata 0,
                        pending in the cycle of the       one cycle after the
                        registered request                registered request
======================  ================================  ============================

coef_ack stays high while coef_req is high and falls in the cycle after the
registered coef_req is seen low, with coef_err and coef_rdata cleared.

Sequencer and restart
~~~~~~~~~~~~~~~~~~~~~

The phase counter counts every cycle and is cleared only by reset. With rst_n
high at the partition pin from cycle Z on, the counter reads
``(t - Z - 1) mod 256`` in cycle t in every partition.

For a restart pulse at the pin in cycle R:

=================  ==================================================================
restart with       result
=================  ==================================================================
cfg_enable = 0     running low from R+2, out_valid low from R+3, coefficient access
                   allowed from R+2
cfg_enable = 1     running and out_valid low as for a stop, start pending from R+2.
                   Launch is the first cycle at or after R+3 whose phase is 0 (so a
                   pulse whose registered copy meets phase 255 waits for the next
                   wrap). Rate and shape are taken in the launch cycle, and running
                   is high from it.
=================  ==================================================================

Every restart flips ``out_run``, the partition's run parity, in the cycle in
which out_valid falls for it (R+3), so the two always belong to the same run
at the pins.

Pin cycle 0 of the restart is launch - 4, the cycle whose ADC word gives p[0]
(one input register and three polyphase stages). The octave decimator strobes
u[m] at pin cycle ``2^O * m + 2^O + 2^(O-1) + 9``, and v[m] follows ``P + 10``
cycles later. The first strobe after launch carries u[-1].

Latency and fill
~~~~~~~~~~~~~~~~

The output word of pin cycle ``t + L_part`` carries ``y[8t]`` to ``y[8t+7]``,
counted from the in_data pins to the out_data pins of the partition. Valid is
counted from launch, and out_valid rises at pin cycle ``t0 + L_part`` of the
restart, exactly with the first clean word.

====  ======  =====  ==========  =====  ==========
\             LANES = 3          LANES = 4
------------  -----------------  -----------------
rate  L_part  t0     fill count  t0     fill count
====  ======  =====  ==========  =====  ==========
0     94      2068   2157        2580   2669
1     158     7220   7373        9268   9421
2     222     14452  14669       18548  18765
3     414     28916  29325       37108  37517
4     798     57844  58637       74228  75021
====  ======  =====  ==========  =====  ==========

The fill count is ``t0 + L_part - 5``: valid rises that many cycles after
launch, and out_valid one cycle later. L_part does not depend on LANES.

Latency, valid and restart
--------------------------

The filter arithmetic above is causal at zero delay: ``y[8t+p]`` depends on
ADC samples of pin cycles up to ``t`` only. The implementation adds a fixed
latency ``L(rate)``, so that with deskew 0 the output word of pin cycle
``t + L(rate)`` carries ``y[8t]`` to ``y[8t+7]``. A deskew of ``d`` cycles and
``k`` samples makes output sample ``s`` of pin cycle ``t + L(rate) + d`` carry
``y[8t+s-k]``. ``L`` is the partition's own latency ``L_part`` plus five top
registers (capture, limiter, select, deskew-0 and output).

A restart pulse that reaches the partition pin in cycle ``R`` launches the
channel in the first cycle at or after ``R+3`` in which its phase counter
reads 0. Pin cycle 0 of the restart, the ADC cycle whose decimated sample is
``p[0]``, is five cycles before the launch at the ``adc_data`` pins.

``acq_valid`` of a limiting channel is low from the APPLY that starts it
until the first output that depends on no sample from before the restart.
That is output cycle ``t0(rate)``, which the model derives from the filter
spans (``python3 model/bwl_model.py --fill``), and it reaches the pins in pin
cycle ``t0 + L``. From then on it stays high until the next APPLY or clk_dsp
reset of that channel.

====  ======  ===  =====  =================
rate  L_part  L    t0     acq_valid at
====  ======  ===  =====  =================
0     94      99   2068   pin cycle 2167
1     158     163  7220   pin cycle 7383
2     222     227  14452  pin cycle 14679
3     414     419  28916  pin cycle 29335
4     798     803  57844  pin cycle 58647
====  ======  ===  =====  =================

At 1.25 MHz a channel therefore delivers good samples 53 us after it starts.

Octave schedule
---------------

Each partition has an 8-bit phase counter that counts every clk_dsp cycle
and is cleared only by the clk_dsp reset. The reset reaches all four
partitions in the same cycle, so the counters agree everywhere. Octave stage
``s`` fires once every ``2^s`` cycles in the slot where the counter ``c``
satisfies ``c mod 2^s = 2^(s-1) - 1``, so at most one stage fires per cycle
and the slot ``c = 255`` is free. Each firing reads one history word and
writes one, so the 1R1W macro is never oversubscribed. The interpolator uses
the same slots for its stages, one firing per input sample of each stage.

Phase counter and channel-masked APPLY
--------------------------------------

APPLY carries a channel mask. Only the masked channels take their new
settings. A stop takes effect on arrival: the limiter of that channel stops,
the bypass path is selected and coefficient access is allowed again. A start
(or a restart with new rate or shape) is taken at the next counter wrap
(``c`` going from 255 to 0). Coefficient accesses to that channel are
refused from the moment the start arrives. Channels that are not masked run
on undisturbed, and channels with equal settings keep their rate changes in
phase because their restarts fall on wraps of counters that agree.

Limiter-off latency
-------------------

Latency is counted pin to pin, and every register on the path costs one
cycle. With the limiter off and deskew 0 the path has five registers:

#. capture at the west edge (``adc_capture``);
#. the bypass register in the east strip (``bypass_select``);
#. the select register (``bypass_select``);
#. the deskew-0 register beside the deskew memories (``deskew``);
#. the output register after the sample shifter (``acquisition_output``).

That is five cycles against the specification's limit of six. For a deskew
of d from 1 to 63 cycles the word comes from the memory instead, written d
cycles earlier, so a read never meets a write to the same address.

Top level
---------

``bwl_top`` holds the ADC capture on the west edge, the register port on the
south edge, the east strip with one bypass, deskew and output lane per
channel, and the four partitions between them. Every partition port except
clk_dsp and the scan ports is driven by a register of the top and received
by a register of the top, so each boundary path is one register, a buffered
wire and one register inside the partition.

Sample path
~~~~~~~~~~~

A channel's samples pass these registers, all on clk_dsp:

=====================  ==================  ===========================================
register               module              content
=====================  ==================  ===========================================
capture                adc_capture         ``adc_data``, all four channels, no reset
bypass                 bypass_select       the channel's 80 capture bits, east strip
limiter                bypass_select       ``out_data``, ``out_valid`` and ``out_run``
select                 bypass_select       limiter word, or the bypass word widened
deskew-0               deskew              the select word, beside the memories
previous               sample_shifter      the deskewed word of the cycle before
output                 acquisition_output  ``acq_data`` and ``acq_valid``
=====================  ==================  ===========================================

The capture register drives both the bypass register in the east strip and
the partition's ``in_data``. Nothing else sits on the crossing to the bypass
register, which has the whole cycle for about 330 um of buffered wire. The
bypass word is widened to Q11.5 by sign extension to 11 bits and five zero
fraction bits, so an ADC code of 1 leaves as 32.

Each channel writes every select word into two 1R1W 64x64 memories (low and
high 64 bits) at a 6-bit write pointer that counts every cycle. A deskew of
d from 1 to 63 reads the address written d cycles earlier, whose data leaves
the macro one cycle later, exactly when the deskew-0 register would have
shown the word written at the same edge. The read therefore never meets the
write address. With a deskew of 0 both memory enables are low and the
deskew-0 register is used instead, so the memories draw no access power in
the common case.

The sample shifter picks output sample s from the current word at s-k, or
from the previous word at 8+s-k when s < k. It is combinational between the
deskew stage and the output register.

Latency
~~~~~~~

Pin cycle t is the clk_dsp cycle in which ``adc_data`` is presented. With the
limiter off, a deskew of d cycles and a shift of k samples, output sample s
of pin cycle t+5+d carries input sample 8t+s-k:

===============================  =====================  ======
path                             registers              cycles
===============================  =====================  ======
adc_data to acq_data, bypass     capture, bypass,       5 + d
                                 select, deskew-0 or
                                 memory, output
adc_data to in_data              capture                1
out_data to acq_data             limiter, select,       4 + d
                                 deskew-0 or memory,
                                 output
===============================  =====================  ======

The limiter path is therefore 5 + d cycles plus the partition's own latency
from ``in_data`` to ``out_data``.

acq_valid
~~~~~~~~~

A valid bit travels beside every word. The bypass valid starts at the
capture stage, the limiter valid is the registered ``out_valid``. Because the
128-bit word fills both memories, the valid bits of the deskew have their own
64-bit shift register per channel, and bit d is the valid of a deskew of d.
With k > 0 the output is valid only when the current and the previous word
are both valid. ``acq_data`` is forced to 0 whenever ``acq_valid`` is low, so
no memory content from before a reset or an APPLY reaches the pins.

An APPLY of channel c loads the applied settings together with a one-cycle
strobe. The strobe and the east strip's copy of enable, deskew cycles and
deskew samples pass one register stage in the lane's part of the east strip,
because the bridge sits in the south margin up to 150 um away. At the end of
the lane's strobe cycle every valid bit of the channel is cleared: capture,
bypass, select, the whole deskew line, previous and output. The lane's copy
of the settings is loaded at that same edge, so any word that mixes old and
new settings is cleared with the rest. Counting the bridge's strobe cycle as
0, a bypass channel shows ``acq_valid`` again in cycle 7 + d, or 8 + d with
k > 0. After a
clk_dsp reset the first valid word is the one presented in the first cycle
after the internal reset ends, and it reaches the pins five cycles later.

Every APPLY of a channel also restarts its partition, and the lane keeps the
parity of the restarts it has sent. A limiter word counts as valid only when
the ``out_run`` registered with it equals that parity. A word of the previous
run never matches, whether it was already in flight through the boundary
registers or was made after the APPLY because the restart had not yet reached
the partition (a filling channel whose first ``out_valid`` falls a cycle or two
before the restart takes effect). This holds whatever the partition's own delay
from ``restart`` to ``out_valid``, as long as it is shorter than the time
between two APPLYs of one channel, which the register port makes many clk_dsp
cycles.

Register port and clk_dsp side
------------------------------

``register_port`` (clk_reg) answers ID, CONFIG and every refusal it can
decide by itself. It raises ``reg_ack`` on the first clk_reg edge at which
it sees ``reg_req``, and drops it on the first edge at which ``reg_req`` is
low. STATUS, APPLY, APPLIED and COEF go to ``coefficient_bridge`` (clk_dsp)
as one bundle under a four-phase request and acknowledge. The clk_dsp side
also raises a busy level whenever it is not idle, and the port raises a new
request only when both busy and acknowledge read low, so it never takes a
stale acknowledge for a new access.

A clk_dsp access takes these clk_reg edges, counted from the first edge at
which ``reg_req`` is high:

====  ============================================================
edge  action
====  ============================================================
1     decode, bundle loaded
2     request raised
3, 4  acknowledge through the two synchronizer stages
5     answer taken into ``reg_err`` and ``reg_rdata``
6, 7  answer held while a clk_dsp reset could still appear
7     ``reg_ack`` rises
====  ============================================================

One more edge can be added by the phase of the two clocks. A COEF access
runs the partition's handshake inside the same clk_reg cycle.

On the third clk_dsp edge after the request rises, the clk_dsp side takes
it and loads the applied settings, the partition's ``cfg_enable``,
``cfg_rate`` and ``cfg_shape`` and the strobe. ``restart`` is high for the
single cycle after that, so the partition sees its new settings one cycle
before the pulse. The acknowledge rises together with ``restart``. The
``restart`` pulse therefore reaches the partition about four clk_dsp cycles
after edge 2 and about five clk_reg cycles (100 ns) before ``reg_ack``. The
restart itself happens at the partition's next counter wrap, up to 256
clk_dsp cycles (233 ns) later, which can be after ``reg_ack``. A stop and a
deskew change take effect in the strobe cycle, long before ``reg_ack``.

STATUS bits [3:0] read the applied enable of each channel, which is 1 both
while a limiter runs and while its start waits for the wrap.

Clock crossings
~~~~~~~~~~~~~~~

=======================  =========  =========  ================================  ======
signal                   from       to         scheme                            stages
=======================  =========  =========  ================================  ======
rst_dsp_n                pin        clk_dsp    reset_synchronizer                2 + 2
rst_reg_n                pin        clk_reg    reset_synchronizer                2 + 2
rst_dsp_n                pin        clk_reg    reset_synchronizer                2 + 2
                                               (``dsp_reset_seen``)
dsp_request              clk_reg    clk_dsp    synchronizer, not reset           2
dsp_reset_seen           clk_reg    clk_dsp    synchronizer, not reset           2
dsp_busy                 clk_dsp    clk_reg    synchronizer, not reset           2
dsp_acknowledge          clk_dsp    clk_reg    synchronizer, not reset           2
dsp_operation,           clk_reg    clk_dsp    data held under dsp_request,      none
dsp_channel, dsp_write,                        loaded one clk_reg cycle before
dsp_address, dsp_wdata                         the request rises
shadow_config (60 bits)  clk_reg    clk_dsp    data held under dsp_request,      none
                                               changed only by CONFIG writes,
                                               which never overlap a request
dsp_error, dsp_rdata     clk_dsp    clk_reg    data held under dsp_acknowledge,  none
                                               loaded one clk_dsp cycle before
                                               it rises
=======================  =========  =========  ================================  ======

The level synchronizers are not reset, so each one shows the true level of
the other side as soon as its own domain leaves reset. Logic reads only the
output of each reset_synchronizer, which already ends in two ordinary flops.

The held data paths need no synchronizer because they are stable for at
least one clk_reg cycle before they are sampled. They need a datapath-only
maximum delay in the constraints (10 ns is enough in both directions, since
the request data settles 20 ns before the request rises and the answer is
sampled at least two clk_reg cycles after the acknowledge rises). The level
synchronizer inputs need a datapath-only maximum delay of one period of the
receiving clock to bound their skew. These are the only cross-clock
exceptions, and there is none inside one clock.

Resets as implemented
~~~~~~~~~~~~~~~~~~~~~

Every flop has a synchronous reset except the sample path registers whose
content is qualified by a valid bit (capture, bypass, limiter word, select,
deskew-0, previous) and the asynchronous first stages inside
reset_synchronizer. The partitions' ``rst_n`` comes from four registers fed
by the one clk_dsp reset, so all four phase counters clear and restart in
the same cycle. They read 0 in the second cycle after the top's first cycle
out of reset.

=================================  ====================================================
event                              result
=================================  ====================================================
rst_dsp_n low                      applied settings to bypass, rate 0, shape 0, deskew
                                   0; partitions reset; ``acq_valid`` and ``acq_data``
                                   0; CONFIG shadows and coefficient memories kept
rst_dsp_n low, as seen on clk_reg  every clk_dsp access is answered at once with
                                   ``reg_err``; a waiting one ends with ``reg_ack`` and
                                   ``reg_err`` and its request is dropped
clk_dsp side leaving reset         takes no request until the clk_reg side has reported
                                   the reset (``dsp_reset_seen`` high and low again) and
                                   the request reads low, so a request refused by a
                                   short pulse never runs afterwards
rst_reg_n low                      CONFIG shadows cleared; ``reg_ack`` low in every
                                   cycle of the port's reset; no request is raised;
                                   applied settings untouched
reg_req high at the last clk_reg   answered with ``reg_ack`` and ``reg_err`` on the
edge in reset                      first edge after the reset, without effect; a
                                   request that rises later is served normally
=================================  ====================================================

Two limits follow from the two-edge delay of any synchronized reset. A
rst_dsp_n pulse that starts within the last two clk_reg cycles before
``reg_ack`` rises can leave a clean answer. The access had then already
completed on clk_dsp, and the reset returned the applied settings to their
reset values. A rst_reg_n that falls after a clk_dsp access was raised lets
that access complete on clk_dsp. If ``reg_req`` is still high after the
reset, the host receives ``reg_err`` for it. The clk_dsp side's wait for the
reset report assumes that both clocks run when rst_dsp_n rises and that
clk_reg is slower than clk_dsp, so the report is still high when clk_dsp
leaves reset.

Floorplan
---------

Data flows from west to east, so each channel is a horizontal lane and the
four partitions stand in one column, ``u_channel0`` at the south. ASAP7's M7
runs north to south and M8 and M9 carry power, so no top signal can cross a
partition from west to east. The lanes keep the 320-bit input and the 512-bit
output inside their own channel, and only each channel's 80-bit bypass
crosses the block, in the channel just south of its partition (lane 0's in
the south margin).

Size
~~~~

The requirements estimated about 28,000 cells a channel and 12,000 at the
top, 124,000 in all. The first full synthesis gave 34,942 cells a channel
and 16,673 at the top (156,441 in all), and these measured counts replace
the estimates. The outlines are sized from them. The channel is 25% larger
mainly because of its 5,298 flops, every one a scan flop with a synchronous
reset, since ASAP7's scan flops have none. The octave decimator and
interpolator, which keep their sample windows in flops, hold 2,845 of them.
The top is 39% larger, most of it in the four lanes' sample shifters (5,211
cells) and deskew logic (3,030 cells).

Partition
~~~~~~~~~

The partition is sized so that the utilization as sign-off counts it (cells
after the scan swap, taps and SRAMs over the core) is 53% at the start of
placement. ``scripts/derive_outline.tcl`` builds a trial floorplan of the
synthesized netlist with its SRAMs and taps and solves for the width at a
height of 118 rows:

==================================  ======================
cells after the scan swap           5,130.7 um2
six SRAMs                           1,135.7 um2
core                                374.112 x 31.860 um
die                                 375.192 x 32.940 um
utilization at start of placement   52.97%
==================================  ======================

The SRAMs stand along the south edge in the order of the signal chain: the
octave decimator's history, the coefficient memory, the three lane histories
and the octave interpolator's history. Each faces its pins towards the logic
that uses it, and each unit gets a share of the free width by its cell area.
The inputs (``in_data``, the settings, the coefficient port, ``rst_n`` and the
scan ports) are on the west edge, ``out_data``, ``out_valid`` and ``out_run``
on the east edge, and ``clk_dsp`` at the middle of the south edge. Signals route on M2 to
M6.

Top
~~~

The die width is the partition plus a west strip of 10 um and an east strip
of 55 um, 440.208 um on the site grid. The requirements ask for a rectangle
twice as wide as tall, so the height is 811 rows, 220.050 um, one site short
of half the width (``scripts/top_outline.py --explain``).

===============  =========  =====================================================
region           size       contents
===============  =========  =====================================================
partitions       375 x 33   four, in one column
channels         11.9 um    bypass route and its buffers, clock branches
west strip       10 um      ``adc_capture``, ``adc_data`` pins in each lane
east strip       55 um      bypass select, two deskew SRAMs per lane facing west,
                            sample shifter, output registers, acq pins
south margin     26.5 um    register port, bridge, reset synchronizers, south pins
north margin     26.2 um    the keep-out
keep-out         25 x 25    north-east corner: nothing below M8
===============  =========  =====================================================

The channels use the 12 um allowed, because the first top placements with
8 um channels filled them with bypass wires and repair buffers (runs, top
placement). The north margin holds the keep-out, so lane 3's deskew SRAMs,
output registers and acq pins sit south of it with the same room as the
other lanes. Signals route on M2 to M7.

Power
-----

A partition has M1 and M2 followpins, M5 straps at a pitch of 2.7 um and
M6 straps at 5.4 um, and its M6 straps are its supply pins. Each SRAM has
its own M5 straps, a pair every 0.72 um, joined down to its M4 supply pins
and up to M6. A register file draws about 11 mA in sign-off's power run,
and with only the core straps over it one or two V4 cuts per pin carried
all of it, which dropped 3.6% (runs, power grid).

The top has its own followpins, M5 straps and M6 straps like a partition,
and M9 straps in VDD and VSS pairs, 0.6 um wide with 1.0 um between them,
one pair in every gap between the reserved M7 stripes (5.12 um). Each M9
strap has a stacked via down to every M6 strap that it crosses, the top's
own and the partitions', so every partition strap is fed every 5.12 um and
every channel, margin and strip reaches M9 on both nets. The pdn stage
counts those stacks in each region, which it finds from the partitions'
outlines, and stops if one has none. M7 and M8 carry only the stacks' pads.
The deck allows at most 0.64 um of width on M6 and M7, and a pad is as wide
as the strap above it, so no M9 strap is wider than that and no stack
starts from M8. V8 needs 57 nm between cuts, so the stacks have a cut pitch
of 0.114 um.

The IR limit of 3% per rail is shared as 0.5% inside a partition and 2.5%
from the bumps to the partition pins and the top's own cells. Neither
level's analysis sees the drop along a partition M6 strap between the top's
via stacks, since the partition's own run feeds every strap along its whole
length. ``scripts/strap_drop.tcl`` estimates it from the partition's current
and the strap resistance. SRAM power is taken as 1.5 mW per 1R1W macro and
2.0 mW per 128x64, so every IR figure is an estimate.

Product rules
-------------

================  ==============================================================
rule              how it is built
================  ==============================================================
reserved M7       M7 routing blockages over the whole top on the M7 track grid,
                  in stripes of 21 tracks every 80 (1.344 um every 5.12 um):
                  85 stripes hold 1,785 of the die's 6,879 tracks (25.9%).
                  The top's M5 and M9 pairs share the period and stand in
                  the gaps, so no via lands on M7 inside a stripe
keep-out          a placement blockage and routing blockages on M1 to M7 in the
                  north-east 25 x 25 um, with no rows and no supply below M8
padding           one site on each side of every cell master with five or more
                  signal pins, set before every legalization
clock trunks      trunk nets are routed on the two top signal layers of each
                  level (M5 and M6 in the partition, M6 and M7 at the top)
layers            partitions M1 to M6, top M1 to M7, M8 and M9 power only
Vt                LVT first (flops and clock buffers), SLVT only in the
                  partition (27% of its cells at synthesis, at most 32%);
                  on the routed database, logic cells with 15 ps of setup
                  slack to spare are swapped to RVT
================  ==============================================================

``scripts/rule_report.tcl`` measures trunk wire below its layers, padding
violations, wire in the reserved stripes and the keep-out, and the SLVT
share, on every routed database.

The trunk-wire figure counts each wire piece below the trunk layers that is
1 um long or longer. Pieces under 1 um are left out: a trunk net leaves its
layer only through the via stack that lands on a cell's input pin, and on
M1 to M4 that stack needs a short enclosure or access piece at each cut and
on the pin itself, which no routing choice removes. The report prints the
count and total length of the pieces it leaves out at each level, beside the
figure, so that they are seen.

Test and scan
-------------

Every flop has a synchronous reset, because ASAP7's scan flops have none.
The exception is the first two stages of each reset synchronizer, which
assert asynchronously and stay out of the chains. After the floorplan every
DFFHQN is swapped for an SDFHx1, and after global placement the flops are
stitched by location into chains of one clock each, none ending on a
synchronizer's first stage. Once the clock tree is built, each chain is
reordered so that the flops of one leaf net follow each other, since a
shift path between two leaves needs hold padding where one within a leaf
does not. A chain keeps its flops and its first and last flop, so its
length and its ends stay as stitched. SDFH has only an inverting output, so
a chain inverts at every flop.

=========  =======  =========  ========================================
chain      level    clock      flops
=========  =======  =========  ========================================
0 to 15    channel  clk_dsp    four per partition, 1,325, 1,325, 1,325
                               and 1,323 flops
16,18,19   top      clk_dsp    1,317 to 1,318 flops each
17         top      clk_reg    155
=========  =======  =========  ========================================

Clock gates are held open by scan_en in shift and by reset, so a synchronous
reset reaches every register. scan_en is a plain buffered net to every scan
mux and clock-gate enable and is never registered. The flow's constraints
leave it free so that shift paths get hold repair, and sign-off's modes hold
it by case analysis. ``scripts/scan_shift.sh`` shifts patterns through every
chain of both levels on the placed or routed netlist.

Clocks
------

The block has two clocks, both taken from pins on the south edge. They come
from different sources and have no fixed phase, so every signal that passes
between them goes through a synchronizer.

=========  ==================  ==========  ======================
clock      function            scan shift  uncertainty
=========  ==================  ==========  ======================
clk_dsp    909 ps (1.1 GHz)    10 ns       27 ps setup, 8 ps hold
clk_reg    20 ns (50 MHz)      10 ns       27 ps setup, 8 ps hold
=========  ==================  ==========  ======================

Rate changes use clock enables and clock gates on clk_dsp, so there is no
generated clock. Sign-off times two modes on the same layout. In the
functional mode scan_en is held low by case analysis. In the shift mode it is
held high and both clocks run at 10 ns. The sample and register ports keep
their functional budgets in the shift mode, and the scan ports are timed in
both. The place-and-route flow uses a third set of constraints with the
functional clocks and scan_en left free, so that the shift paths through the
scan multiplexers get hold repair there. Only the setup checks from scan_en
are cut in that set, since shift runs at 10 ns.

On-chip variation is covered by a derate of 5% early and late on every cell
and net. The register files and the coefficient SRAM have a single timing
view, so they take 10%.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing is a four-phase level handshake. The request or the
acknowledge passes a two-flop synchronizer, and the data it qualifies stays
stable while it is high. The access bundle is dsp_operation, dsp_channel,
dsp_write, dsp_address, dsp_wdata and the CONFIG shadows (shadow_config). The
resets assert asynchronously and are released through reset synchronizers.

====================  ==========  ==================================  ==================================
signal                direction   destination                         scheme
====================  ==========  ==================================  ==================================
dsp_request           reg to dsp  u_bridge.u_request_sync             two-flop synchronizer
dsp_reset_seen        reg to dsp  u_bridge.u_request_sync             two-flop synchronizer
access bundle         reg to dsp  registers of u_bridge               held, qualified by the request
dsp_busy              dsp to reg  u_register_port.u_response_sync     two-flop synchronizer
dsp_acknowledge       dsp to reg  u_register_port.u_response_sync     two-flop synchronizer
dsp_error, dsp_rdata  dsp to reg  reg_err and reg_rdata registers     held, qualified by the acknowledge
rst_dsp_n             pin         u_dsp_reset and u_dsp_reset_to_reg  reset synchronizer
rst_reg_n             pin         u_reg_reset                         reset synchronizer
====================  ==========  ==================================  ==================================

The register port loads the bundle at least one clk_reg cycle before it
raises dsp_request, and the bridge loads its answer at least one clk_dsp
cycle before it raises dsp_acknowledge. Each side uses the data only after
the other side's level has passed both stages of its synchronizer.
dsp_reset_seen, the clk_reg copy of the clk_dsp reset, returns to the bridge
through the second bit of u_request_sync.

Every crossing path, data included, is bounded to 909 ps from the launching
register's clock pin, with the clock latencies left out. The data has
therefore settled before its request or acknowledge is launched, in both
directions and in both modes. Hold is not checked across the two clocks. The
reset pins have no input delay and are bounded to the same 909 ps to keep
their nets short. Their removal is not timed, because the reset synchronizers
take the release.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers of its
level. Every input is driven by a BUFx2_ASAP7_75t_L and every output drives
5 fF. The top's budgets are the specification's.

========================================  ===================  ===========  ===========
ports                                     clock                input        output
========================================  ===================  ===========  ===========
adc_data                                  clk_dsp              0 to 360 ps
acq_data, acq_valid                       clk_dsp                           0 to 450 ps
reg_req, reg_write, reg_addr, reg_wdata   clk_reg              0 to 8 ns
reg_ack, reg_err, reg_rdata               clk_reg                           0 to 8 ns
scan ports of chains 0 to 16, 18 and 19   clk_dsp              0 to 20%     0 to 20%
scan ports of chain 17                    clk_reg              0 to 20%     0 to 20%
rst_dsp_n, rst_reg_n                      none                 909 ps
========================================  ===================  ===========  ===========

Partition ports
~~~~~~~~~~~~~~~

Every functional port of bwl_channel is registered inside the partition and
driven or received by a register of the top, and the top's clock tree is
balanced to the partition's registers. A path across the boundary therefore
has one clk_dsp cycle, which we split between the two levels.

The top's share is its register's clock-to-output and the buffered wire
across the channel to the partition pin, or that wire back and its
register's setup. At the slow corner a DFFHQNx2_ASAP7_75t_L has a
clock-to-output of 56 ps and a setup of 15 ps. A wire buffered with
BUFx4_ASAP7_75t_L every 100 um takes 78 ps per 100 um with the resistance of
M5 and 91 ps with the platform's average signal wire. We give the top
545 ps, 60% of the cycle, which is enough for about 550 um of such wire. The
partition keeps 909 - 545 - 27 = 337 ps for its own pin and first or last
register, several times what a register placed at the pin needs.

============================================================  ============  ============
ports                                                         input         output
============================================================  ============  ============
rst_n, in_data, cfg_enable, cfg_rate, cfg_shape, restart      10 to 545 ps
coef_req, coef_write, coef_addr, coef_wdata                   10 to 545 ps
out_data, out_valid, out_run, coef_ack, coef_err, coef_rdata                0 to 545 ps
scan_in, scan_out                                             0 to 30%      0 to 30%
============================================================  ============  ============

The least input delay, 10 ps, is a bound on the top's real launch. Flat
timing of release 1.0's routed levels at FF put the earliest data at any
input pin of the four partitions 45.3 ps after the partition's mean
register clock (the top's register clocked within 6 ps of that mean, at
least 34.8 ps of clock-to-output, and the inverter that drives the pin),
and release 1.1's put it at 37.5 ps, below the 40 ps that the partition
took then. A build with 30 ps (commit 2b21f14) put it at 27.0 ps in func
and 20.1 ps in shift at FF, from the top's own launch with no hold cell of
the top on the path (runs/input_budget_2.rst): the launch moves against
the partition's registers from one build of the two trees to the next.
The partition now takes 10 ps, 10.1 ps below that least, and the
flat-timing check of every ``make signoff`` fails when the least arrival
at any partition input falls below it, in either mode at either corner.
With 0 ps its in_data inputs carried about 237 ps of hold cells at SS and
left the partition 1 ps of setup margin (runs/trunk_wire_3.rst). The top's
hold repair meets the partition model's hold check at each pin as well.

The functional budgets are the same in the shift mode. The scan ports get
30% of the period, the top's 20% at its own pins plus its wire to the
partition (1 ns in shift). scan_en is an unregistered net into the partition
and is held by case analysis in both sign-off modes.
