Norfork-RPT specification
=========================

Norfork-RPT tracks the height profile of the road ahead for one stereo camera
pair. It is hardened as one ASAP7 macro, ``norfork_rpt``, and the SoC abuts four
instances in a column, one for each camera pair. A 256-bit pixel bus and an
8-bit configuration ring pass through every instance from north to south. Each
instance picks the beats of its own pair off the bus, turns confident road
pixels into samples of distance and height, fits a C2 cubic spline of 19
coefficients to them once a frame, and sends the fitted profile east on a
32-bit valid/ready stream.

The ports, the ring packets, the register map and the profile packet are
specified in the interface description (``doc/interface.rst``). This document
specifies the function of every unit exactly enough for the reference model
in ``model/`` to be bit-exact, and gives the floorplan and clocking.

Data flow
---------

The intake opens at the first own beat of a new frame. The tap keeps pixels 0,
2, 4 and 6 of every own beat whose row lies in the road band, and passes those
that are confident and within the disparity range to back-projection, one a
cycle. Back-projection gives a 32-bit sample of distance and height. The gate
evaluates the predicted profile at the sample's distance and keeps the sample
as a candidate when its height lies within the gate. The bank writer keeps
every k-th candidate of each 4 m segment in that segment's bank, up to 512.

The intake closes on the last own beat of the last band row, on an own beat
with ``bus_in_eof``, or on an own beat of a row past the band. After a drain of
at most 64 cycles the fit starts. Each of the ``LANES`` fit lanes streams its
banks one segment at a time, evaluates the current profile at every sample,
weights the residual by a Tukey biweight and accumulates 14 exact moments per
segment. The solver converts the moments to binary32, adds the Kalman prior,
factors the banded normal equations by LDLT and solves them. Up to four passes
run, each with the profile of the previous one, and fewer when the update falls
below a configured threshold. The result is checked, becomes the new state,
and is handed to the emitter. The solver then predicts the next frame's
profile from the ego motion latched at the close, and the intake arms again.

Operating states
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - ``INIT``
     - on the clk reset
     - when a committed configuration has been loaded and the solver has
       written the initial state
   * - ``ARMED``
     - from ``INIT``, or after the prediction
     - at the first own beat whose frame number differs from the reference
       frame
   * - ``COLLECT``
     - from ``ARMED``
     - at a closing beat (to ``DRAIN``)
   * - ``DRAIN``
     - at the close
     - when the pipeline is empty and odd samples are written (at most 64
       cycles)
   * - ``FIT``
     - after the drain
     - when the last solve has handed its profile to the emitter
   * - ``PREDICT``
     - after the last solve
     - when the predicted state and coefficients are written

The reference frame is the frame number of the own beat that closed the last
collection. After a clk reset there is none, and the first own beat seen sets
it without starting a collection, so that a profile is never fitted to a
partial frame. The intake therefore collects at most one frame in every frame
number, and the closing conditions are ignored outside ``COLLECT``.

While the intake is in ``COLLECT``, an own beat whose frame number differs from
the frame being collected means that the end of that frame was lost, for
example while an instance above was in reset. The collection is then restarted
with that beat: the fill and candidate counts, the phase counters, the
dropped-candidate count and the dropped-beat flag are cleared, samples of the
old frame still in the pipeline are discarded, and the new frame is collected.
The previous frame's counts P_s are kept. No fit runs for the lost frame.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func period
     - shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 841.75 ps (1.188 GHz)
     - 10 ns
     - 25.25 ps (func), 300 ps (shift)
     - 8 ps
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - 150 ps (func), 300 ps (shift)
     - 8 ps

The two clocks are asynchronous. In ``shift`` mode ``scan_en`` is 1 and both
clocks run at 100 MHz. There are 16 scan chains: chain 0 holds the ``ring_clk``
flops and chains 1 to 15 the ``clk`` flops, so that no chain crosses a domain.
The scan ports are declared in the RTL with ``scan_out`` tied low, and the
chains are stitched after placement.

Every flop has a synchronous reset or none, because the kit's scan flops have
no asynchronous one. Each reset input passes a two-flop synchronizer in its own
domain, followed by a counter that holds the internal reset for four further
cycles. The internal clk reset therefore asserts on the second rising ``clk``
edge after ``rst_n`` falls and releases on the sixth rising edge after it
rises, and the ring reset alike on ``ring_clk``. Units register the internal
reset once more before use, which is allowed for in every figure below.

The internal reset forces every clock-gate enable on, so that gated flops see
their reset. The clock gates of the fit lanes and of the solver are otherwise
open only while a pass or a solve runs, so that they idle while samples
collect. Their test enable is ``scan_en``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A clk reset alone clears the intake, the banks' fill counts, the lanes, the
solver and the emitter, and forces ``bus_out_valid`` and ``prof_valid`` to 0.
The active configuration is invalid until it is reloaded from the ring
domain's committed set. The solver then writes the initial mean and variance
into all 19 state words before the intake leaves ``INIT``.

A ring reset alone clears the ring node, the shadow registers and the commit
handshakes, and leaves the clk domain's active configuration and latched ego
motion as they are. The committed sets themselves have no reset, so that a
load in progress in the clk domain never sees them change.

Pixel bus pipeline
------------------

All 280 bus signals pass three flop rows: the north row next to the north
pins, the middle row at mid-height and the south row next to the south pins. A
beat on ``bus_in_*`` in cycle n is on ``bus_out_*`` in cycle n+3, for every bit.
The valid bits of the three rows are cleared by the internal clk reset, so
that no beat is forwarded or tapped while it is asserted. The other bits have
no reset. The tap reads the north row.

Tap
---

A beat is own when ``bus_in_valid`` is 1 and ``bus_in_pair`` equals
``PAIR_ID``. Pixel k of a beat lies in bits 32k+31 to 32k: disparity d in bits
15:0 (unsigned, 4 fractional bits), confidence in bits 23:16 and luma in bits
31:24. Luma is not used by the block. The tap keeps pixels 0, 2, 4 and 6, in
that order, over four cycles. An own beat that arrives while the tap still
holds pixels of the previous own beat (less than four cycles after it) is
dropped whole, and the frame's status word records it. Such a beat still
starts or restarts a collection by its frame number, but its pixels, its place
in the row count and its closing conditions are ignored. The tap counts own
beats in every state except ``INIT``.

A kept pixel is passed on when all of the following hold, with the row being
``bus_in_row`` of its beat:

- the intake is in ``COLLECT``,
- ``BAND_FIRST`` <= row <= ``BAND_LAST``,
- confidence >= ``CONF_MIN``,
- ``DISP_MIN`` <= d <= ``DISP_MAX``, and d is not 0.

The tap counts own beats in the current row, from 1 at the beat with
``bus_in_sol``. The collection closes at the own beat that is the
``BEATS_PER_ROW``-th of row ``BAND_LAST``, at an own beat with ``bus_in_eof``,
or at an own beat whose row is greater than ``BAND_LAST``, whichever comes
first. The pixels of the closing beat are processed.

Back-projection
---------------

A pixel of disparity d (16 bits, 4 fractional bits) in image row v becomes a
sample of distance z (unsigned, 1/256 m) and height h (signed, mm).

Reciprocal of the disparity. Let l be the number of leading zeros of d (0 to
15), and n = d shifted left by l, so that bit 15 of n is set. With i = n[14:10]
and t = n[9:0],

.. math::

   R = \min\left(65535,\; A_0[i] - \left\lfloor \frac{A_1[i]\,t}{2^{10}} \right\rfloor
       + \left\lfloor \frac{A_2[i]\,t^2}{2^{20}} \right\rfloor\right)

approximates 2^31 / n within 1.4. The coefficients are in the table below,
written by ``model/gen_recip_table.py``, which fits each segment and keeps the
integer coefficients with the least largest error.

Distance. With ``FOCAL_BASELINE`` (f times B in pixel metres, 4 fractional
bits),

.. math::

   z = \min\left(65535,\; \left\lfloor \frac{\mathrm{FOCAL\_BASELINE} \cdot R}{2^{23-l}} \right\rfloor\right)

A sample with z >= 16384 (64 m or beyond) is dropped.

Height. With dv = v - ``HORIZON_ROW`` as a signed 12-bit number,

.. math::

   y = \left\lfloor \frac{dv \cdot \mathrm{BASELINE\_MM} \cdot R}{2^{27-l}} \right\rfloor ,\qquad
   h = \mathrm{sat}_{16}(\mathrm{CAM\_HEIGHT\_MM} - y)

where the floor is that of an arithmetic shift and sat16 clamps to -32768 to
32767. The sample word holds z in bits 15:0 and h in bits 31:16.

.. list-table:: Reciprocal coefficients (generated by model/gen_recip_table.py)
   :header-rows: 1

   * - i
     - A0
     - A1
     - A2
   * - 0
     - 65536
     - 2047
     - 62
   * - 1
     - 63550
     - 1925
     - 56
   * - 2
     - 61681
     - 1814
     - 52
   * - 3
     - 59919
     - 1712
     - 47
   * - 4
     - 58254
     - 1617
     - 43
   * - 5
     - 56680
     - 1531
     - 39
   * - 6
     - 55188
     - 1451
     - 36
   * - 7
     - 53773
     - 1378
     - 34
   * - 8
     - 52429
     - 1311
     - 32
   * - 9
     - 51150
     - 1247
     - 29
   * - 10
     - 49932
     - 1188
     - 27
   * - 11
     - 48771
     - 1133
     - 24
   * - 12
     - 47662
     - 1082
     - 23
   * - 13
     - 46603
     - 1034
     - 21
   * - 14
     - 45590
     - 990
     - 20
   * - 15
     - 44620
     - 949
     - 20
   * - 16
     - 43691
     - 911
     - 19
   * - 17
     - 42799
     - 873
     - 17
   * - 18
     - 41943
     - 839
     - 17
   * - 19
     - 41120
     - 805
     - 15
   * - 20
     - 40330
     - 776
     - 15
   * - 21
     - 39569
     - 746
     - 13
   * - 22
     - 38836
     - 718
     - 12
   * - 23
     - 38130
     - 693
     - 12
   * - 24
     - 37449
     - 668
     - 11
   * - 25
     - 36792
     - 645
     - 11
   * - 26
     - 36158
     - 624
     - 11
   * - 27
     - 35545
     - 603
     - 11
   * - 28
     - 34952
     - 581
     - 9
   * - 29
     - 34379
     - 563
     - 9
   * - 30
     - 33825
     - 545
     - 8
   * - 31
     - 33288
     - 528
     - 8

Profile
-------

The profile is a uniform cubic B-spline with knots every 4 m from 0 to 64 m
and 19 coefficients c_0 to c_18 in mm. A sample of distance z lies in segment
s = z[13:10], at position U = z[9:2] (0 to 255) within it, and the profile
there is formed from c_s to c_(s+3).

Basis. With W = 256 - U,

.. math::

   N_0 = W^3,\quad N_1 = 3U^3 - 1536\,U^2 + 4\cdot 2^{24},\quad
   N_2 = -3U^3 + 768\,U^2 + 196608\,U + 2^{24},\quad N_3 = U^3

and B_j = floor(N_j / 3072) for j = 0 to 3, in Q0.15 (at most 21845, 15
bits). N_0 + N_1 + N_2 + N_3 = 6 x 2^24, so B_j approximates 2^15 times the
uniform cubic B-spline weight.

Integer coefficients. The gate and the lanes use q_k = the 16-bit integer
nearest to c_k (floor(c_k + 1/2), computed exactly, then clamped to -32768 to
32767; NaN gives 0). The solver writes them whenever it writes a profile.

Evaluation.

.. math::

   p = \left\lfloor \frac{\sum_{j=0}^{3} q_{s+j} B_j}{2^{15}} \right\rfloor

with an arithmetic shift, and the residual is r = h - p (18 bits signed).

Gate
----

The gate evaluates the predicted profile (the coefficients written by the
last prediction or initialization) and makes the sample a candidate of
segment s when |r| <= ``GATE_MM``. Samples at or beyond 64 m were dropped
before.

Bank writer
-----------

Each segment s has a candidate count C_s of this frame (16 bits, saturating),
the previous frame's count P_s, a fill count F_s (0 to 512) and a phase
counter. The stride is

.. math::

   k_s = \max\left(1, \left\lceil P_s / 512 \right\rceil\right)

with P_s = 0 after a clk reset. A candidate is kept when the phase counter is 0,
and the counter steps through 0 to k_s - 1 with every candidate of the
segment. A kept candidate with F_s < 512 is stored, and otherwise is dropped
and counted in the frame's dropped-candidate count (16 bits, saturating).

Two consecutive stored samples of a segment form one 64-bit word, the first in
bits 31:0, at bank address floor(F/2) of the first. At the close an odd last
sample is written with 0 in bits 63:32. The drain also copies C_s into P_s,
then clears C_s, the phase counters and (at the start of the next collection)
F_s.

Fit lanes
---------

Lane L (0 to ``LANES`` - 1) streams the segments 16L/``LANES`` to
16(L+1)/``LANES`` - 1 in ascending order, and the lanes run in parallel. A lane
takes one stored sample a cycle. Every segment occupies the lane for
max(F_s, 14 x ``LANES``) sample slots, and the slots after the last sample
carry weight 0, so that the lane's holding set always drains into the moment
store before the next segment ends.

For every sample the lane forms B_j and r as above from the current
coefficients (the prediction's in the first pass, the previous solve's in a
later one). The Tukey biweight is

.. math::

   a = \min(65535, |r|),\quad
   x = \min\left(255, \left\lfloor \frac{a \cdot \mathrm{TUKEY\_INV}}{2^{16}} \right\rfloor\right),\quad
   x_2 = \left\lfloor \frac{x^2}{2^8} \right\rfloor ,\quad
   w = \min\left(255, \left\lfloor \frac{(256 - x_2)^2}{2^8} \right\rfloor\right)

and w = 0 when a >= ``TUKEY_C``. w is in Q0.8. ``TUKEY_INV`` is the host's
value of 2^24 / ``TUKEY_C``, so x approximates 256 |r| / ``TUKEY_C``.

Moments. With g_j = w B_j (23 bits), each segment accumulates

.. list-table::
   :header-rows: 1

   * - Index
     - Moment
   * - 0 to 9
     - sum of g_i B_j for (i, j) = (0,0), (1,0), (1,1), (2,0), (2,1), (2,2),
       (3,0), (3,1), (3,2), (3,3)
   * - 10 to 13
     - sum of g_j h for j = 0 to 3

in 48-bit two's complement. The widths fit 512 of the largest products: g_i
B_j < 2^8 x 2^15 x 2^15 = 2^38, and |g_j h| <= 255 x 21845 x 32768 < 2^38,
so 512 of them stay within 2^47. The sums are therefore exact, and the order
of accumulation is free.

At the end of a segment the lane copies its 14 sums into a holding set and
clears the accumulators. The holding sets drain into the moment store round
robin over the lanes, one word a cycle. A pass ends when every lane has
streamed its segments and drained its holding set.

Moment store
------------

The moment store (fakeram_256x64) holds moment m of segment s at address
14s + m, sign-extended to 64 bits, and the Kalman state at addresses 224 to
242: mean of coefficient k in bits 31:0 and its variance in bits 63:32 of
address 224 + k, both binary32. The lanes write it during a pass, and the
solver reads and writes it otherwise.

Solver arithmetic
-----------------

The solver works in binary32. Every operation rounds to nearest even.
Subnormal inputs are taken as zero of the same sign, and a result whose
magnitude after rounding (with an unbounded exponent) is below 2^-126 becomes
zero of the same sign. Infinities follow IEEE 754, and every NaN result is
0x7FC00000. The operations are:

- ``fadd(a, b)``, ``fsub(a, b)`` = ``fadd(a, -b)``, ``fmul(a, b)``,
- ``frecip(a)``: 1/a correctly rounded (1/0 is infinity of the sign of 0),
- ``fconv(n, e)``: the integer n (up to 51 bits, signed) times 2^-e, rounded
  once (fconv(0, e) is +0),
- ``fge(a, b)`` and ``flt(a, b)``: a >= b and a < b as ordered numbers
  (false with a NaN, subnormal inputs taken as zero),
- ``fabs``: bit 31 cleared, so a NaN stays a NaN.

The model uses exactly this list of operations in exactly the order below,
so that the solver's results are bit-exact.

Assembly. The integer sums of the segments' moments that fall on entry (k,
k-o) of the 19 x 19 band, for k = 0 to 18 and o = 0 to 3 with o <= k, and on
the right-hand side k, are

.. math::

   S_{k,o} = \sum_{s} M_s(k-s,\; k-o-s),\qquad T_k = \sum_s V_s(k-s)

over the segments s with max(0, k-3) <= s <= min(15, k-o). They are exact
and their order is free. Then, with the prior mean m_k and prior precision
p_k of this frame,

.. code-block:: text

   A[k][o] = fmul(fconv(S[k][o], 38), MEAS_PREC)
   A[k][0] = fadd(A[k][0], p[k])
   b[k]    = fadd(fmul(fconv(T[k], 23), MEAS_PREC), fmul(m[k], p[k]))

Factorization, forward substitution and scaling, one row at a time. W holds
L times D.

.. code-block:: text

   for i in 0 .. 18:
       for j in max(0, i-3) .. i-1:
           t = A[i][i-j]
           for m in max(0, i-3) .. j-1:
               t = fsub(t, fmul(W[i][m], L[j][m]))
           W[i][j] = t
           L[i][j] = fmul(t, invD[j])
       t = A[i][0]
       for m in max(0, i-3) .. i-1:
           t = fsub(t, fmul(W[i][m], L[i][m]))
       D[i] = t if fge(t, PIVOT_FLOOR) else PIVOT_FLOOR
       invD[i] = frecip(D[i])
       z = b[i]
       for m in max(0, i-3) .. i-1:
           z = fsub(z, fmul(L[i][m], Z[m]))
       Z[i] = z
       y[i] = fmul(z, invD[i])

Back substitution.

.. code-block:: text

   for i in 18 .. 0:
       c = y[i]
       for m in i+1 .. min(18, i+3):
           c = fsub(c, fmul(L[m][i], x[m]))
       x[i] = c

Passes. The first pass uses the predicted coefficients; pass n + 1 uses q
from the solution x of pass n. Pass n is converged when, for every k,
``flt(fabs(fsub(x[k], xp[k])), CONV_THRESH)`` holds, where xp is the previous
solution (the prior mean m for the first pass). A threshold of 0 never
converges. The fit ends after the converged pass or after pass 4. The header's
converged flag is 1 whenever the last pass run met the threshold, pass 4
included.

State check. The new state is the last solution x as mean and invD as
variance. It is accepted when every mean and variance is finite and every
variance is greater than 0. Otherwise the state stays the prior (m, P) of this
frame, and the packet is flagged as rejected. The packet carries the kept
means.

Prediction. With the state (mean, variance) just kept and the ego distance E
(16 bits, 1/256 m) latched at the close, n = floor(E / 1024), f = (E mod 1024)
x 2^-10 (exact), g = 1 - f (exact), gg = fmul(g, g) and ff = fmul(f, f). For
index a > 18 the mean is ``INIT_MEAN`` and the variance ``INIT_VAR``.

.. code-block:: text

   for k in 0 .. 18:
       a = k + n
       mean'[k] = fadd(fmul(mean[a], g), fmul(mean[a+1], f))
       var'[k]  = fadd(fadd(fmul(var[a], gg), fmul(var[a+1], ff)), PROC_VAR)
       p'[k]    = frecip(var'[k])

The predicted mean and variance become the state, p' the next frame's prior
precision, and q is formed from mean'. The gate uses that q.

Initialization. After a clk reset, once the committed configuration is
loaded, every mean is ``INIT_MEAN``, every variance ``INIT_VAR``, every p is
frecip(``INIT_VAR``), and q is formed from ``INIT_MEAN``.

Solve time. A solve (assembly to the last x and q) is designed for 3,000
cycles and must not exceed 3,500.

Emitter
-------

The emitter has its own 21-word buffer. When the fit ends, the solver hands it
the packet (the header, the 19 kept means and the status word). If the
buffer still holds a packet that has not been sent, the new profile is dropped
and counted, and the count goes into the next header that is sent. The
packet is sent as the interface description states. The prediction and the
intake never wait for ``prof_ready``.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at 4 lanes
     - Cycles at 2 lanes
   * - intake drain after the last road-band sample
     - 64
     - 64
   * - one pass on full banks (8,192 / ``LANES``, 24 of fill, last flush of
       14 x ``LANES`` words)
     - 2,048 + 24 + 56
     - 4,096 + 24 + 28
   * - one solve, at its bound
     - 3,500
     - 3,500
   * - four passes and solves
     - 22,512
     - 30,592
   * - profile packet
     - 21
     - 21
   * - total against the bound
     - 22,597 of 23,000
     - 30,677 of 31,200

The bound runs from the last road-band sample on ``bus_in`` to the last
profile word accepted with ``prof_ready`` held high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_bank[0..15]``
     - fakeram_256x64
     - samples of one segment, two a word
   * - ``u_moment_store``
     - fakeram_256x64
     - 224 moment words and 19 state words
   * - ``u_solver.u_ldlt_store``
     - fakeram7_128x64
     - band matrix, L, W, D, prior precision, right-hand side and solution,
       binary32, two a word

Every SRAM is single-port with one cycle of read latency and sits behind a
wrapper that registers its read data next to the macro. The kit ships no model
of fakeram7_128x64, so the project writes its own.
