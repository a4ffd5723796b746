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
     - 757.57 ps (1.32 GHz)
     - 10 ns
     - 25.25 ps (func), 300 ps (shift)
     - 8 ps
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - 150 ps (func), 300 ps (shift)
     - 8 ps

Release 2.0 runs ``clk`` at 1.32 GHz, four times a camera pixel clock of
330 MHz, with the period rounded down to 10 fs. Releases 1.0 and 1.1 ran it
at 841.75 ps (1.188 GHz). A macro closed at 757.57 ps also serves an SoC
that clocks it at 1.188 GHz. The setup uncertainty stays at 25.25 ps, now
3.3% of the period, because its jitter and skew allowances are absolute and
do not scale with the period. The crossings from ``ring_clk`` and the reset
input are bounded to one ``clk`` period, which the constraints derive from
the same period variable. The port budgets stay in ns against the mean
clock arrival: 300 ps outside the block on the pixel bus, 420 ps on the
profile stream and 1.8 ns on the ring.

.. list-table::
   :header-rows: 1

   * - Cycle budget of a ``clk`` path at SS
     - ps
   * - period
     - 757.57
   * - setup uncertainty
     - 25.25
   * - flop clock-to-output and setup, about
     - 80
   * - late derate of 5% on the rest
     - about 33
   * - left for logic and wires
     - about 615, some 17 gates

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
open only while a pass or a solve runs and, for the solver, the two cycles
after it, so that they idle while samples collect. Their test enable is
``scan_en``.

Release 1.1 adds a clock gate in front of each of the 18 SRAM macros, in the
macro's wrapper (``u_clock_gate``). Its enable is the wrapper's ``en``, the
signal that drives the macro's ``ce_in``, and its test enable is ``scan_en``.
A macro therefore sees a rising clock edge exactly in the cycles in which it
is accessed, and in every cycle of ``shift`` mode. The LDLT store's wrapper is
clocked by the solver gate, so its macro is clocked only while both gates are
open. The read-data register of each wrapper stays on the wrapper's clock.

In release 1.1 the forced-on enable of the internal reset applies to the lane
and solver gates only, and stays outside the gate wrapper. The SRAM gates
follow ``en`` alone, so they are closed in reset. ``en`` is low from the third
cycle of the internal reset and in the first cycle after it. In the first two
cycles of a reset, a unit that has not yet registered the reset may still
access its memory, as in release 1.0.

Release 1.1 changes nothing seen at the ports: the ports, the registers, the
cycle counts and the outputs are those of release 1.0. In release 2.0 the
SRAM clock gates are part of the RTL. Its ports, registers, bus timing and
profiles are those of release 1.1, and only the fill, drain and solve counts
of the fit lanes, the solver and the intake's sample pipeline change (see
Latency).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A clk reset alone clears the intake, the banks' fill counts, the lanes, the
solver, the emitter, the next-ego register and the latched ego distance (0
until the next ego commit), and forces ``bus_out_valid`` and ``prof_valid``
to 0. The active configuration is invalid until it is reloaded from the ring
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
The valid bits of the three rows are cleared by the internal clk reset at the
first edge that sees it, the third rising ``clk`` edge after ``rst_n`` falls,
so a beat already in the output row may still leave in the first cycle of the
reset. ``bus_out_valid`` is then 0 until beats sampled after the internal
reset reach the output. The other bits have no reset. The tap reads the north
row.

Tap
---

A beat is own when ``bus_in_valid`` is 1 and ``bus_in_pair`` equals
``PAIR_ID``. Pixel k of a beat lies in bits 32k+31 to 32k: disparity d in bits
15:0 (unsigned, 4 fractional bits), confidence in bits 23:16 and luma in bits
31:24. Luma is not used by the block. The tap keeps pixels 0, 2, 4 and 6, in
that order, over four cycles. An own beat that arrives while the tap still
holds pixels of the previous own beat (less than four cycles after it) is
dropped whole, and when it falls in a collection the frame's status word
records it. Such a beat changes nothing else: it starts no collection and
counts in no row. The tap counts own beats in every state except ``INIT``.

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
segment s when ``|r| <= GATE_MM``. Samples at or beyond 64 m were dropped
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
value of 2^24 / ``TUKEY_C``, so x approximates 256 times the magnitude of r over ``TUKEY_C``.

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
B_j < 2^8 x 2^15 x 2^15 = 2^38, and the magnitude of g_j h is at most 255 x 21845 x 32768 < 2^38,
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

The lanes take 17 cycles of fill, and the solve takes 1,456 cycles for every
pass and any data (see the solver's microarchitecture below). The figures at
two lanes apply to the built block. In release 2.0 the lanes' fill is
unchanged, because the basis unit lost one stage and the holding set loads one
cycle later, and the intake's drain is one cycle shorter.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at 2 lanes
     - Cycles at 4 lanes
   * - wait for the closing beat after the last road-band sample
     - at most 38
     - at most 38
   * - from the closing beat on ``bus_in`` to ``fit_start``
     - 26
     - 26
   * - from ``fit_start`` to the first pass
     - 4
     - 4
   * - one pass on full banks (8,192 / ``LANES``, 17 of fill, last flush of
       14 x ``LANES`` words)
     - 4,096 + 17 + 28
     - 2,048 + 17 + 56
   * - one solve
     - 1,456 (bound 3,500)
     - 1,456 (bound 3,500)
   * - between passes besides the solve (three of them at four passes)
     - 13
     - 13
   * - state check, new state and hand-off after the last solve
     - 264
     - 264
   * - from ``fit_start`` to the emitter's commit at four passes
     - 22,695
     - 14,615
   * - profile packet
     - 21
     - 21
   * - total against the bound
     - 22,780 of 31,200
     - 14,700 of 23,000

The bound runs from the last road-band sample on ``bus_in`` to the last profile
word accepted with ``prof_ready`` held high. The totals hold when the closing
beat comes within 38 cycles of the last road-band sample, and each cycle it
comes later adds one. The testbench measures it on a frame with all 16 banks
full and four passes. In release 2.0 the workload run reports 22,742 cycles at
two lanes and the four-lane build's workload run (``make latency4``) 14,662,
against 22,691 and 14,611 in release 1.1: the solve's 13 added cycles, four
times, less one cycle of the intake's drain. The table's sums are upper bounds
and lie above these figures.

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

Power
-----

Release 1.0 draws 116.2 mW at SS on the sign-off workload (run 017), 92.5 mW
of it in the 18 SRAMs. Of these, 35.2 mW are fixed figures that the sign-off
power configuration adds to each SRAM (2.0 mW for each 256x64 macro and
1.2 mW for the 128x64), and 57.3 mW are the macros' own Liberty power:
55.0 mW on the clock pins (3.20 mW for each 256x64 macro and 0.69 mW for the
128x64) and 2.3 mW of leakage. The
Liberty views charge the clock pin on every edge, whatever ``ce_in`` is, and
in release 1.0 every SRAM clock pin toggles in every cycle.

Release 1.1 gates each SRAM clock with the macro's enable (see Clocks, resets
and modes). The architecture, section Release 1.1, estimates that a bank is
enabled in about one cycle in sixteen, so most of the clock-pin power goes,
while the per-macro figures and the leakage stay. The target of release 1.1
is at most 70 mW at SS on the same workload. Release 1.1 draws 61.6 mW there
(run 019), 38.2 mW of it in the SRAMs. Of these, the macros' own Liberty
power is 3.0 mW, 2.3 mW of it leakage, and the fixed figures are unchanged.
The bench measures the access rate: over the workload run, the 18 macro clock
pins rise 66,749 times in 5.43 million macro cycles, about once in 81. The
SRAM figures rest on the abstract, typical-only macro models and are
estimates.

Floorplan
---------

The outline follows from the cell area, the macros, 62% utilization and a
width of 1.4 times the height. The synthesized cells cover 13,810 um², and
the layout grows them by 12% (scan flops, repair and the clock tree, as
measured on the first placement), which gives 15,467 um². The 18 macros cover
12,299 um² (17 x 702.2 + 361.2). The core is therefore (15,467 + 12,299) /
0.62 = 44,785 um². The die height that gives 1.4 to 1 with a 1.08 um core
margin is rounded to a multiple of 2.16 um, so that the M8 grid pitch (a
ninth of the height) lies on the M8 track grid and the grid repeats across
the seam.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 251.964 x 181.440 um (45,716 um², 1.389 to 1)
   * - core
     - 249.804 x 179.280 um (44,785 um²)
   * - M8 grid pitch
     - 20.16 um (181.44 / 9)

The 16 banks stand in a north row and a south row of eight. Each row runs
west to east as MY, R0, MY, R0, so that the M4 pins of each pair face a
shared channel of 10 um, and the blank edges of the inner two face the bus
column. The moment store sits below the north row and the LDLT store above
the south row, both at the east edge, with their pins towards the solver and
the profile pins. The bus column at the die centre is 30 um wide, because 290
pins at a pitch of 0.096 um on M5, skipping the M5 straps, span 28.9 um. A
fence keeps all logic but the bus pipeline out of it, and each flop row has
its own band: the north row between the north banks, the south row between
the south banks, and the middle row between them.

The bus and ring pins lie on M5 at the same offsets on the north and south
edges. The profile pins are on the east edge between the two stores, and
clocks, resets and scan on the west edge, on M4.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 (5.4 um pitch) and M7 (21.6 um) carry
vertical straps, and M6 (10.8 um) horizontal ones. The rails reach M5 at
every strap, so no rail segment is fed from more than 5.4 um away, including
the row ends beside the macro halos. The SRAMs draw about four fifths of the
block's power, so each has a grid of its own: M5 straps at 2.16 um pitch join
its M4 supply pins, and M6 and M7 straps at 5.4 um pitch carry its current up
to the M8 straps above it, apart from the logic's grid. M8 and M9 carry
1.6 um straps and no signal, and the M9 straps (21.6 um pitch, full height) are the block's supply
pins, so that they continue into the instances above and below.

Clocking
~~~~~~~~

The clk tree is rooted near the die centre and fed from the west pin. The
clock gates of the lanes and the solver sit beside the root, their gated trees
are built first, and the free tree is built after them and balanced against
the latency behind each gate. Each SRAM clock pin has a leaf buffer of its
own, driven one level above the register leaf nearest to it, so that the
SRAM is clocked slightly early and its inputs hold without long delay chains.
In release 1.1 an ICG takes the place of each SRAM's leaf buffer. ICGx5 is
the smallest gate that drives the SRAM clock pin within 60 ps of slew at SS,
and it loads its feed about twice as much as the leaf buffer did, where the
larger gates load it five times as much and delay the other branches of that
feed. The SRAM pins therefore come 8 to 14 ps later than in release 1.0, and
hold buffers at the SRAM inputs make up the difference.
The bus and ring port rows and the profile registers are balanced to the
mean arrival by sizing their leaf buffers. The insertion delay must stay
within 380 ps and the skew within 60 ps on both clocks.

Timing budget
~~~~~~~~~~~~~

At SS a clk cycle of 841.75 ps leaves about 690 ps for logic after 25.25 ps
of uncertainty, the flop's clock-to-output and setup, and the 5% derate on
cells and wires. That is about 20 gates, so a 16 x 16 multiplier takes two
stages and each binary32 unit four. Port budgets count from the mean clock
arrival at the registers. Across the seam a bus bit runs from the south row
of one instance to the north row of the next with no logic.

Intake pipeline
---------------

The intake is one pipeline from the north row of the bus to the bank write
ports, with a fixed latency in every unit and no stall. Cycle n below is the
cycle in which an own beat is on the north row outputs, which is one cycle
after it was on ``bus_in``. All decisions about the beat (own, too close,
start, restart, close) are taken in cycle n and take effect at the edge that
ends it. The units register the internal clk reset once more in
``norfork_intake``, except the valid bits of the bus rows, which take it
directly.

.. list-table:: Latency of one sample
   :header-rows: 1

   * - Unit
     - Stages
     - In at cycle
     - Out at cycle
   * - tap, decode and serializer
     - 1 + 1
     - n (beat)
     - n + 2 + k for pixel k (k = 0 to 3, pixels 0, 2, 4 and 6)
   * - back-projection
     - 8
     - m
     - m + 8
   * - gate
     - 7
     - m
     - m + 7
   * - bank writer
     - 1
     - m
     - m + 1 on the bank write port

Bus pipeline
~~~~~~~~~~~~

``norfork_bus_pipe`` holds three rows of 280 flops. Only the three valid bits
have a reset. The tap reads the north row.

Tap
~~~

In cycle n the tap compares ``north_pair`` with ``PAIR_ID``, tests whether it
still holds pixels of the last accepted own beat, and derives the events below
from the reference frame, the row count and the operating state. An accepted
beat loads its four pixels into a shift register at the end of cycle n, and
pixel k is checked (confidence, disparity range, non-zero disparity) in cycle
n + 1 + k. The row test of the band is made once for the beat in cycle n.

.. list-table:: Events of an accepted own beat
   :header-rows: 1

   * - Event
     - Condition in cycle n
     - Effect
   * - reference
     - ``ARMED``, no reference yet
     - the frame becomes the reference, no collection
   * - start
     - ``ARMED``, frame differs from the reference
     - ``COLLECT``, banks cleared in cycle n + 1
   * - restart
     - ``COLLECT``, frame differs from the reference
     - epoch advanced, banks cleared in cycle n + 1
   * - close
     - start or ``COLLECT``, and ``bus_in_eof``, a row past the band, or
       the ``BEATS_PER_ROW``-th beat of row ``BAND_LAST``
     - ``DRAIN``, ``close`` asserted in cycle n + 1

A beat accepted in cycle n makes every own beat in cycles n + 1 to n + 3 a
dropped beat, which changes no state other than the frame's drop flag. The
start and restart beats are collected, and their pixels and closing
conditions count like those of any other beat of the collection. The row count
holds at 256, so a row that lost its ``bus_in_sol`` never matches
``BEATS_PER_ROW`` by wrapping.

Samples carry a 3-bit epoch. Restarts are at least four cycles apart and a
sample needs 20 cycles from its beat to the bank writer, so at most five
restarts pass one sample, and an old sample never matches the current epoch.

Back-projection
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - leading zeros l and normalized disparity n, dv = v - ``HORIZON_ROW``
   * - 2
     - table entry of n[14:10], t squared, dv times the two bytes of
       ``BASELINE_MM``
   * - 3
     - A1 t and A2 t squared, dv times ``BASELINE_MM``
   * - 4
     - R with its clamp at 65535
   * - 5
     - ``FOCAL_BASELINE`` and dv ``BASELINE_MM`` times each byte of R
   * - 6
     - both products, without the low byte, which no shift keeps
   * - 7
     - shifts by 23 - l and 27 - l, drop at z >= 16384
   * - 8
     - h = sat16(``CAM_HEIGHT_MM`` - y)

The clamp of z at 65535 is not built, because it changes only samples that
stage 7 drops.

Gate
~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1 to 3
     - basis of z[9:2] (``norfork_basis``), in parallel with a delay line of
       the sample
   * - 3
     - q of segments s to s + 3 selected from ``coef_q``
   * - 4
     - q_j times each half of B_j
   * - 5
     - sum of the eight partial products, p = sum >> 15
   * - 6
     - r = h - p
   * - 7
     - candidate when -``GATE_MM`` <= r <= ``GATE_MM``

Basis unit
~~~~~~~~~~

``norfork_basis`` forms B_0 to B_3 of U in three stages and serves the gate
and every lane. It has no divider. N_1 and N_2 are each 3M + 1 for an integer
M, so B_1 and B_2 are M shifted right by 10. With v and r the quotient and
remainder of U by 3, k = floor(U^3 / 3) is v (U^2 + rU + r^2), plus 2 when
r = 2. Then B_3 is k shifted right by 10, and B_0 is
5592405 - 65536 U + 256 U^2 - k, less 1 when r = 2, shifted right by 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - U^2, v, r and U^2 + rU + r^2
   * - 2
     - U^3 and k
   * - 3
     - the four sums, shifted by 10

Bank writer
~~~~~~~~~~~

In the cycle a candidate arrives, the writer drops it when its epoch is not
the current one, and otherwise updates the state of its segment and registers
the write. The first sample of a pair is held in the segment's half register,
which is the low half of the bank word. The high half is one register shared
by all banks, because at most one pair completes in a cycle.

.. list-table:: Segment state
   :header-rows: 1

   * - Register
     - Width
     - Cleared
     - Meaning
   * - count
     - 16
     - reset, start, restart, flush
     - candidates of this frame, saturating
   * - stride_less
     - 7
     - reset
     - k - 1 = floor((C - 1) / 512), or 0 when C = 0, loaded at the flush
   * - phase
     - 7
     - reset, start, restart, flush
     - candidates to skip before the next kept one
   * - fill
     - 10
     - reset, start, restart
     - stored samples, 0 to 512
   * - half
     - 32
     - none
     - first sample of the pending pair

The writer keeps k - 1 in place of the previous count P, because P is used for
nothing else. ``stored_total`` is the sum of the fills, two cycles after them.
It is kept as a count of the stores that change a fill, cleared by reset,
start and restart, with these events delayed by two cycles.

Drain and fit
~~~~~~~~~~~~~

The flush is timed from the close. With the close decoded in cycle n, the
last pixel of the closing beat reaches the bank writer in cycle n + 20, the
flush writes the odd words and loads the strides in cycle n + 21, and the
words are on the write ports in cycle n + 22. ``fit_active`` rises in cycle
n + 23, together with ``solver_clk_en``, and ``fit_start`` follows in cycle
n + 25. ``solver_clk_en`` falls in the third cycle after ``init_done`` or
``fit_done``. ``ARMED`` follows ``fit_done`` in the next cycle, so the
solver must raise it only after the prediction is written.

Fit lane pipeline
-----------------

A lane is a single pipeline that takes one sample slot a cycle and never
stalls. The sequencer steps through the lane's segments in ascending order and
gives each of them max(F, 14 x ``LANES``) slots. Slot k of a segment is live
when k < F. A live slot with k even issues a bank read of word k/2, and slot
k+1 takes the upper half of the same word, which the bank holds until its next
read. A slot that is not live enters the pipeline as a zero sample and has its
weight forced to 0, so that it adds exactly 0 to every sum.

The table counts cycles from the cycle in which ``pass_start`` is high (cycle
0) for slot 0 of the first segment. Slot n of the pass (counted over all the
lane's segments) is n cycles later in every stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Registered result
   * - 1
     - sequencer
     - segment, slot, fill and last slot of the segment
   * - 2
     - read
     - ``bank_rd_en``, ``bank_rd_addr`` and the slot tags (run, live,
       first, last, half, segment)
   * - 3
     - bank
     - read data inside the bank wrapper
   * - 4
     - sample select
     - bank and half chosen, zero when not live: h and U
   * - 5 to 7
     - basis
     - B_0 to B_3 (the basis unit, three stages)
   * - 7
     - coefficient select
     - q_s to q_(s+3) of the slot's segment
   * - 8
     - profile products
     - q_j times the low and high bytes of B_j (eight partial products)
   * - 9
     - profile sum
     - p, bits 30:15 of the 31-bit sum
   * - 10
     - residual
     - a = \|h - p\|, which is at most 65535 because h and p both lie in
       -32768 to 32767, so the clamp of the Tukey formula never acts
   * - 11
     - Tukey product
     - a times ``TUKEY_INV`` as a carry-save pair, from one row for each
       base-4 digit of a taken from the multiples 0 to 3 of ``TUKEY_INV``, and
       a >= ``TUKEY_C``
   * - 12
     - Tukey ratio
     - x = min(255, product / 2^16)
   * - 13
     - weight
     - w from a 256-entry table of the Tukey formula, 0 when the slot is not
       live or a >= ``TUKEY_C``, registered as its five radix-4 Booth digits
   * - 14
     - weighted basis
     - g_j = w B_j, the sum of the digits' rows of B_j
   * - 15
     - moment products
     - for each of the 14 moments, the radix-4 Booth rows of g_i for the
       digits of B_j (or of h, signed) as a carry-save pair
   * - 16
     - accumulators
     - each sum plus its product, modulo 2^48
   * - 17
     - holding set
     - loaded from the sums in the cycle after the last slot of a segment

The B_j and h values are delayed in shift registers to the stages that use
them (B_j from cycle 8 to cycle 15, h from cycle 5 to cycles 10 and 15).
``TUKEY_INV`` and 3 x ``TUKEY_INV`` are registered in the lane from the
configuration.

Moment products
~~~~~~~~~~~~~~~

A moment multiplier forms one radix-4 Booth row of g (23 bits) for each of the
eight digits of its multiplier, which is B_j extended with a 0 or h, and
reduces the rows and the +1 of the negated rows with four rows of 3:2 counters
to a carry-save pair. Every row has its sign bit inverted, which makes it
nonnegative and adds 2^24 x 4^k, so the pair sums to the product plus
2^24 (4^8 - 1) / 3. That sum lies between 0 and 2^39, and the pair is
registered in 39 and 38 bits (bit 0 of a carry is always 0). One row of
counters behind the register adds the negative of the offset modulo 2^48.

Accumulators
~~~~~~~~~~~~

Each accumulator is a one-cycle loop that adds the carry-save pair of its
moment's product to its own sum, which is a row of full adders followed by one
48-bit carry-propagate adder. Leaving the last addition of the product to the
loop saves a carry-propagate adder and a register for each of the 14
moments. The
first slot of a segment adds to 0 in place of the sum, so the accumulators need
neither a reset nor an enable. Each accumulator registers the first-slot tag
itself, one cycle after the lane's tag pipeline, so that the clearing gates
have a local driver. The clearing stays in the loop, because a sum without a
reset would otherwise keep an unknown start value. In the cycle after the last
slot of a segment the holding word of each moment loads the sum, which acc
still holds while it takes the next segment's first slot.

Holding set
~~~~~~~~~~~

The holding set is a shift register of 14 words of 48 bits. Word 0 drives
``mw_data``, ``mw_addr`` counts from 14 s for segment s, and every cycle with
``mw_valid`` and ``mw_grant`` both 1 shifts the set by one word. After the
14th grant ``mw_valid`` falls. The store serves the lanes round robin, so a
lane that offers a word waits at most ``LANES`` - 1 cycles, and its 14 words
are taken within 14 x ``LANES`` cycles of the load. The next load comes
14 x ``LANES`` slots after the last one at the earliest, in the cycle after the
last possible grant or in the same cycle as that grant. A load in the same cycle
as a grant takes priority, so no word is lost.

``pass_done`` is cleared by ``pass_start`` and set in the cycle after the last
word of the lane's last segment is granted.

Pass length
~~~~~~~~~~~

The last slot of a pass is slot S - 1, with S the sum of the segments' slot
counts, and it reaches the holding set in cycle S + 17. At ``LANES`` = 4 with
full banks (S = 2,048), all four lanes load their last holding sets in the
same cycle, the 56 words drain in 56 cycles, and ``lanes_done`` is first high
in cycle 2,048 + 17 + 56 = 2,121 after the ``pass_start`` cycle. At
``LANES`` = 2 the figure is 4,096 + 17 + 28 = 4,141.

Moment store
------------

The moment store wraps one 256 x 64 SRAM on the ungated ``clk``. Lane writes
and solver accesses share its single port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - n
     - ``lane_grant`` is formed from ``lane_valid`` and the lane granted last
       (combinational)
   * - n + 1
     - the granted word and address are registered, the word sign-extended
       to 64 bits at the SRAM port
   * - n + 2
     - the SRAM writes the word

Grants rotate over the lanes, starting after the lane granted last, and at
most one word is taken a cycle. The solver port goes to the SRAM without a
register, so that a read of the solver in cycle n returns data in cycle n+2.
A lane write in flight takes the SRAM port. A solver request in the same cycle
is then not performed: a write is lost, and a read does not happen, so
``sol_rdata`` keeps the data of the previous read. The solver must not access
the store from ``pass_start`` until the cycle after ``lanes_done`` rises.

Solver microarchitecture
------------------------

The solver is a single-issue machine with one pipelined binary32 multiplier,
one pipelined binary32 adder and one iterative reciprocal unit. A sequencer
steps through a fixed program for each phase of the fit and issues at most
one operation a cycle, in program order. A scoreboard of one busy bit for
each of the 32 working registers holds an operation back until its operands
have been written and its destination is no longer pending, so that results
do not depend on the pipeline depths. Values that outlive the band window are
kept in ``u_ldlt_store``.

Operations
~~~~~~~~~~

Every operation reads its operands in the cycle in which it issues. The
multiplier, the adder and the loads write their result into the register
file four cycles later, on a shared write port, so that a dependent operation
issues five cycles after its producer. Their results travel to the port in
one tag pipeline of that length, so two of them never reach it in the same
cycle. The reciprocal holds its result until a cycle in which no tag writes
and writes then. The conversion registers have their own write path from the
assembly and are never written through the port.

.. list-table::
   :header-rows: 1

   * - Operation
     - Function
     - Issue to dependent issue (cycles)
   * - ``MUL``
     - ``fmul(a, b)``
     - 5
   * - ``ADD``, ``SUB``
     - ``fadd(a, b)``, ``fsub(a, b)``
     - 5
   * - ``RECIP``
     - ``frecip(a)``, optionally of ``a`` raised to ``PIVOT_FLOOR`` by
       ``fge``
     - 31 or more
   * - ``LOAD``, ``STORE``
     - one half of an LDLT store word into a register, or two registers into a
       word
     - 5 (load)
   * - ``MLOAD``, ``MSTORE``
     - the same on the moment store, with ``INIT_MEAN`` and ``INIT_VAR`` in
       place of state words past coefficient 18
     - 5 (load)
   * - ``QOUT``
     - q of a register into ``coef_q``
     - none
   * - ``CMP``
     - convergence test of a difference and finiteness of a solution value
     - none
   * - ``EMIT``
     - one kept mean to the emitter
     - none

The operand registers in front of the two arithmetic units are the first
pipeline stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Multiplier
     - Adder
   * - 0
     - register read
     - register read, sign of b inverted for ``SUB``
   * - 1
     - two 24 x 12 partial products, each reduced to a sum and a carry word
       by five levels of carry-save adders, exponent sum, special operands
     - flush, magnitude compare, swap, exponent difference
   * - 2
     - the four words added by two carry-save levels and a 48-bit
       parallel-prefix adder
     - alignment shift with guard, round and sticky bits, the aligned
       operand inverted for a subtraction
   * - 3
     - normalization, guard, sticky and round bit
     - 28-bit sum with the carry-in of a subtraction, leading-zero count
   * - 4
     - rounding increment, overflow, flush to zero, NaN, packing
     - normalization, rounding, flush to zero, packing

The reciprocal unit selects the pivot in its first cycle, sets up the
divisor in the second, forms one quotient bit a cycle for 26 cycles from
``2^50 / m`` (m the 24-bit mantissa) by one trial subtraction, and rounds in
the last cycle. Operands that are zero, infinite, NaN or a power of two skip
the division.

Assembly
~~~~~~~~

The assembly reader owns the moment store port during the factorization. For
row k it reads the moments of ``S[k][o]`` for o = 0 to min(3, k) and then of
``T[k]``, each group over its segments in ascending order, at most 14 words
for a row. A 51-bit accumulator adds a group exactly, and the integer is then
converted by ``fconv`` (scale 38 for the band, 23 for the right-hand side) into
one of five conversion registers. The reader starts row k + 1 only after the
program has issued the last operation that reads the conversion registers of
row k, and the busy bits of those registers keep the program from reading a
row before it has been converted.

Program
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Rows
     - Work
   * - initialization
     - 0 to 18
     - state words, prior precision and mean, ``coef_q``
   * - factorization
     - 0 to 18, then a closing row
     - assembly, prior, LDLT with the pivot floor, forward substitution
   * - back substitution
     - 18 to 0
     - x, convergence test, ``coef_q``
   * - state copy
     - 0 to 18
     - x and invD into the state words, only when the state is accepted
   * - hand-off
     - 0 to 18
     - the kept means to the emitter
   * - prediction
     - 0 to 18
     - mean', var', p', ``coef_q``

The factorization keeps four row slots of invD, Z, ``L[i][i-1]`` and
``L[i][i-2]`` in the register file, addressed by the row number modulo 4, and
a single set of row temporaries. Each row loads its prior, scales the
conversions by ``MEAS_PREC``, forms the off-diagonal entries and the diagonal
in the order of the specification, and issues the reciprocal of its pivot.
The operations of row i that do not depend on ``invD[i-1]`` are placed ahead
of ``L[i][i-1]``, and the Z chain and ``y[i-1]`` after it, so that they fill
the reciprocal latency. In the back substitution, row i completes its chain of
subtractions while row i - 1 loads its operands and forms its products with
``x[i+2]`` and ``x[i+1]``, so that one row costs the 20 cycles of its
dependent chain. The closing row of the factorization stores ``y[18]`` and
loads the first operands of the back substitution.

The sequencer keeps the position of the held operation together with the
row and the step that follow it, so that the next operation is decoded from
registers without an increment in front of the program.

LDLT store
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Bits 63:32
     - Bits 31:0
   * - 0 + i
     - ``L[i][i-2]``
     - ``L[i][i-1]``
   * - 20 + i
     - ``invD[i]``
     - ``y[i]``
   * - 40 + i
     - ``L[i][i-3]``
     - ``L[i][i-3]``
   * - 60 + k
     - prior precision ``p[k]``
     - prior mean ``m[k]``
   * - 80 + k
     - ``x[k]``
     - ``x[k]``

The solution words hold the previous pass's x, which is the reference of the
convergence test from pass 2 on. The first pass compares with the prior mean.
The state check uses the flags that the ``CMP`` operations and the
reciprocals of the pivots collect during the last pass.

Pass control
~~~~~~~~~~~~

For each pass the solver raises ``lane_clk_en``, pulses ``pass_start`` three
cycles later, ignores ``lanes_done`` for the four cycles after the pulse, and
drops ``lane_clk_en`` three cycles after it sees ``lanes_done``. The solve
then starts. After the last pass the state copy, the hand-off (or
``emit_drop`` when ``emit_free`` is 0) and the prediction follow, and
``fit_done`` is pulsed when the last write has completed.

Solve time
~~~~~~~~~~

One solve takes 1,456 cycles from the first moment read to the last write of
``coef_q``, for every pass and any data, because the program and its stalls do
not depend on the values. Of these 1,086 are the factorization, at 57 cycles a
row from row 3 on, with its closing row, and 370 the back substitution, at 20
cycles a row for rows 14 to 0.

The reciprocal of a pivot takes 31 cycles from its issue to its write, and
the program hides it behind the next row in every row but the last. The
closing row waits for ``invD[18]``, so the 13 cycles by which the reciprocal
grew from release 1.1 (13 quotient cycles more) add once to the solve, which
took 1,443 cycles in release 1.1. The multiplier, the adder and the loads keep
the write latency of release 1.1.

The figure is the worst solve that the solver checker reports as ``FIGURE
solve_cycles`` in the bench's ten runs of branch ``rtl-solver``, and all 144
solves of those runs took 1,456 cycles. In the ``workload`` run the
initialization took 110 cycles and the prediction 1,128, both outside the
solve. The prediction runs after the hand-off, so that it is not part of the
latency to the profile packet.

Ring node and emitter pipelines
-------------------------------

Ring node
~~~~~~~~~

The ring node has one row of flops between its input and output ports. The
byte on ``ring_in_*`` in cycle t is changed by a small amount of logic and
registered into ``ring_out_*``, so that it leaves in cycle t+1. The output
row drives the south pins directly, because the ports carry 1.8 ns of outside
delay on each side.

A position counter gives the place of the current input byte in its packet.
It is 0 at the first byte after a cycle without valid or after a byte with
``ring_in_last``, counts up to 6 and stops at 7 when a run of valid goes past
byte 6 without ``ring_in_last``. The forwarded byte is formed as follows.

.. list-table::
   :header-rows: 1

   * - Position
     - Forwarded byte
     - Registered for later bytes
   * - 0
     - 0xFF when the input is 0xFF, the input minus 1 otherwise
     - ``addressed`` (hop count 0)
   * - 1
     - the command, with bit 7 set when addressed and bit 6 set when a commit
       is refused
     - the command, and whether a commit was taken
   * - 2
     - unchanged
     - the register address
   * - 3 to 6
     - the byte of the register read for command 0x02 when addressed,
       unchanged otherwise
     - data bits 23:0 (bytes 3 to 5)
   * - 7
     - unchanged
     -

The read word is selected from the address registered at byte 2, so the
register multiplexer lies between flops of the node and never on a path from
the input pins. The logic from the input pins to the output row is the hop
decrement, the command response and a four-way byte select.

A request takes effect in the cycle of its last byte, when that byte is at
position 6 with ``ring_in_last`` and the packet was addressed. A write loads
the shadow from bytes 3 to 5 held in the node and byte 6 from the input. The
refusal of a commit is decided at byte 1, because the response leaves with
that byte, and the taken or refused decision is kept so that the action at
byte 6 always matches the response.

The node forwards ``ring_in_valid`` as ``ring_out_valid`` unless it is
discarding or in reset, and ``ring_out_last`` is 0 whenever
``ring_out_valid`` is 0. While the ring reset is asserted, a discard flag
follows ``ring_in_valid``, so that a node leaving reset in the middle of a
packet drops the rest of it until the first cycle without valid. A byte with
``ring_in_last`` before position 6 ends the packet without effect, and the
next valid byte is taken as byte 0 of a new packet.

Commit handshakes
^^^^^^^^^^^^^^^^^

Both requests are four-phase levels. A commit copies the shadows into the
committed set and raises the request in the same cycle. The request falls when
the synchronized acknowledge is seen, and the commit stays pending (``STATUS``
bit 1 or 2) until the synchronized acknowledge has fallen as well, so that a
new request never rises while the acknowledge is still high. The committed
sets are written only by a taken commit, so they hold while a request is
pending.

A reload raises the configuration request without a copy when the
synchronized ``reload_req`` is 1, the node holds a committed set and nothing
is pending. It also waits while a taken commit packet is between its command
byte and its last byte, so that the commit and the reload never overlap.

All five inputs from the clk domain pass a two-flop synchronizer whose output
is 0 during the ring reset. ``STATUS`` bits 0 and 4 therefore lag the clk
domain by two to three ``ring_clk`` cycles.

Emitter
~~~~~~~

The emitter holds words 1 to 19 in registers that the solver writes by index
while ``emit_free`` is 1, and a status register for word 20. The output word
``prof_data`` is itself a register. ``emit_commit`` loads word 0 into it from
the header fields, stores word 20 and sets ``prof_valid`` in the next cycle.
Writes and commits are ignored while a packet is held.

A position register selects the next word through a 20-way multiplexer. When
a word moves, ``prof_data`` loads the selected word and the position
advances, so ``prof_ready`` drives only the output word, the position,
``prof_valid`` and ``prof_last``. This keeps the port path short, because
``prof_ready`` arrives 420 ps into the cycle. ``prof_last`` is set as word 20
becomes the output word, and ``prof_valid`` falls when word 20 moves.

The drop count saturates at 255. At a commit the header takes the count, and
the counter restarts from 0, or from 1 when a drop is signalled in the same
cycle. The first packet after a clk reset has header bit 10 set.

The clk reset clears ``prof_valid``, ``prof_last`` and ``prof_data`` at the
first rising edge at which it is seen, so the words of a packet in progress
are lost and ``emit_free`` is 1 again.

Cell counts
~~~~~~~~~~~

The figures below come from unit synthesis at the SS corner with LVT cells,
each unit with its own clock and port constraints (``build/infra/synth.sh``).
Every flop is a ``DFFHQNx1`` with an inverter behind it, because the
registers are kept in their own polarity.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Setup slack (estimate)
   * - ``norfork_ring_node`` (``LANES`` = 4)
     - 2,995
     - 860
     - 2,316 ps of 5,000 ps
   * - ``norfork_config``
     - 1,256
     - 418
     - 171 ps of 841.75 ps
   * - ``norfork_emitter``
     - 2,497
     - 687
     - 149 ps of 841.75 ps
   * - ``norfork_sram_256x64``
     - 197 and the macro
     - 65
     - 401 ps
   * - ``norfork_sram_128x64``
     - 197 and the macro
     - 65
     - 400 ps
   * - ``norfork_reset_sync``
     - 15
     - 5
     -
   * - ``norfork_sync``
     - 4
     - 2
     -
