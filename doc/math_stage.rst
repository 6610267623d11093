Math stage
==========

The math stage (``cbf_lane_math``, instance ``u_math`` of each lane) turns one
normalized tone into the beamforming matrix V and the two squared singular
values that the angle engine and the SNR unit need. It takes the tone from the
channel buffer in four load beats, runs a fixed schedule of 221 steps and
hands the result to the angle engine, which keeps its own copy. The stage then
takes the next tone while the angle engine works on the previous one, so a
lane holds two tones.

The stage computes the right singular vectors of the 2 x Nt channel H, which
are the left singular vectors of the 8 x 2 matrix A = H^H, with
A(k,c) = conj(H(c,k)). It factors A = Q R with R 2 x 2 upper triangular,
takes the SVD of R with a CORDIC-based Jacobi step, R = U_R S W^H, and forms
V = Q [U_R; 0] on the MAC from the first two columns of Q. The squared
singular values are lambda1 = sigma1^2 and lambda2 = sigma2^2.

The QR is evaluated in closed form on exact integers. Its R and the first
two columns of its Q equal those of a Householder QR up to the sign of
column 1, but no reflector is ever applied entry by entry. Stages that apply
the reflectors were tried at model level and either lose the weaker
column's accuracy or miss the 256-cycle tone interval
(``runs/math_reflector.rst``).

Closed-form QR
--------------

The precision of the method is decided by the second column after the first
reflection. Its rows 1 to 7 have a norm of about sigma2, while its entries
are sums of terms of size sigma1, so the reflection cancels from about sigma1
to sigma2. Applied entry by entry in fixed point, the reflection rounds those
terms, and the rounding reaches the weaker column multiplied by
sigma1 / sigma2. The same growth cost the former Gram method 1.65 degrees at
sigma2 / sigma1 = 2^-8. The stage therefore applies no reflector entry by
entry. It evaluates the factors in closed form on exact integers, where the
cancellation costs nothing, which also saves a second square root and a
complex division in the critical path.

Let a be the column with the larger squared norm n and b the other one, with
squared norm m and gamma = a^H b. The LAPACK form of the first reflector is
H1 = I - s v v^H with v = a - beta e0, beta = -sign(Re a(0)) sqrt(n) and
s = 1 / (beta (beta - conj(a(0)))), so H1^H a = beta e0. Write

   c = n b - gamma a,

an exact integer vector, orthogonal to a. Then b = (c + gamma a) / n, and
because H1^H c = [0; z] with \|z\| = \|c\|, the reflected column is
H1^H b = [gamma / beta; z / n]. The second reflector H2 maps z / n onto
beta2 e1 with \|beta2\| = \|z\| / n = \|c\| / n. LAPACK takes the sign of
beta2 from the data, and the stage always takes beta2 = +\|c\| / n. This
gives

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Closed form
   * - R
     - [[beta, gamma / beta], [0, \|c\| / n]]
   * - Q e0 = H1 e0
     - a / beta
   * - Q e1 = H1 H2 e1
     - c / \|c\|
   * - det = n m - \|gamma\|^2
     - (sigma1 sigma2)^2, exact, and \|c\|^2 = n det

For example, H = [[2000+300j, 1000-50j], [900-100j, 520+7j]] at Nt = 2 gives
R = [[-2256.657, -1014.620-193.649j], [0, -153.279]] in LAPACK's QR (through
numpy). The closed form gives the same row 0 and R(1,1) = +153.279, and its
Q e1 is LAPACK's column 1 negated.

The stage forms c exactly in the 64-bit accumulator, rounds it once to a
17-bit block format (the largest part in [2^15, 2^16]), and never subtracts
two rounded vectors. The square roots of the reflectors reduce to one,
sqrt(det), because sqrt(n) cancels from R's left singular vectors and from V.
Rounding errors then reach V relative to the size of each term, so the error
of column 1 does not grow with sigma1 / sigma2.

Jacobi step
-----------

With the phases of R moved into Q, alpha R is the real matrix
[[n, \|gamma\|], [0, sqrt(det)]], alpha = sqrt(n). Its left rotation theta
diagonalizes R R^H:

   tan(2 theta) = 2 r_b r_d / (r_a^2 + r_b^2 - r_d^2),
   (r_a, r_b, r_d) = (n, \|gamma\|, sqrt(det)) on one scale.

\|gamma\| comes from a CORDIC vectoring of gamma, 2 theta from a CORDIC
vectoring of (X, Y) = (r_a^2 + r_b^2 - r_d^2, 2 r_b r_d), and cos theta and
sin theta from a CORDIC rotation. The pivot (n >= m) makes X >= 0, so theta
lies in [0, pi / 4] up to rounding. The same vectoring gives
K (sigma1^2 - sigma2^2) n on its scale, which sets lambda1, and lambda2 is
det / lambda1. Neither lambda loses bits when sigma2 is small.

Undoing the phases and scaling each column by a positive real, which the
output normalization removes again, gives the columns of V as

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Column
     - Weight of a
     - Weight of c
   * - 0
     - cos(theta) \|gamma\| sqrt(det)
     - sin(theta) conj(gamma)
   * - 1
     - -sin(theta) \|gamma\| sqrt(det)
     - cos(theta) conj(gamma)

The datapath has one pipelined complex multiply-accumulate (MAC), one
iterative circular CORDIC, a square root and a reciprocal divider that each
produce one bit per step, a rounding shifter with a real and an imaginary
lane and a third one for the root, bit-length units and a sequencer
that counts schedule steps. Nothing in the schedule depends on the data or
on Nt.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - Lane clock and synchronous active-high reset
   * - ``load_ready``
     - out
     - 1
     - Registered. High when the stage can take a tone: no tone is loading
       or waiting, and the sequencer is idle or past the last read of the
       tone register
   * - ``load_valid``, ``load_beat``
     - in
     - 1, 2
     - A load beat and its number, 0 to 3 in order, gaps allowed
   * - ``load_data``
     - in
     - 128
     - Tone words 0 to 2 on beats 0 to 2, the meta word in bits 31:0 of
       beat 3
   * - ``v_valid``, ``v_ready``
     - out, in
     - 1, 1
     - Result handshake, a result moves when both are high
   * - ``v_data``
     - out
     - 576
     - V(k,c) at bits 36(2k+c)+17 to 36(2k+c) (real) and 36(2k+c)+35 to
       36(2k+c)+18 (imaginary), signed, 2^15 per unit
   * - ``v_lambda1``, ``v_lambda2``
     - out
     - 32, 32
     - lambda1 >= lambda2 in units of the normalized input LSB squared
   * - ``v_meta``
     - out
     - 32
     - The tone's meta word, captured when the tone starts. Nt and Nc are
       taken from it.

``v_data``, ``v_lambda1``, ``v_lambda2`` and ``v_meta`` are the stage's only
copy of the result, so they hold while ``v_valid`` is high and ``v_ready`` is
low. Only the control registers (sequencer, valid bits and the MAC's and
CORDIC's run bits) are reset.

Operation
---------

Beat 0 makes the stage busy, and ``load_ready`` falls at the next edge. After
beat 3 the tone starts as soon as the output is free: at once when
``v_valid`` is low, otherwise in the cycle of the hand-off. Step 0 is the
cycle after the start. With beats on consecutive cycles and a free output,
``v_valid`` rises 225 cycles after beat 0 at every Nt and Nc.

The tone register is read for the last time at step 212, by the issue of
row 7 in the last pass. The sequencer releases it at step 213
(``STEP_RELEASE``), so ``load_ready`` rises at step 214 and the next tone
loads while the current one finishes. When the next tone is loaded by then
and ``v_ready`` is high, tones start 222 cycles apart. In a lane the angle
engine takes 225 cycles per tone, so the math stage finishes first and its
loaded tone waits for the hand-off. The lane's rate stays at one tone per
225 cycles, as long as the channel buffer delivers the next tone's four beats
within 225 - 214 = 11 cycles of ``load_ready``.

Nt, Nc and the meta word are captured in ``v_meta`` when the tone starts and
are used from there to the end of the tone, never from the load register.
A next tone's meta beat therefore cannot change the last row or the column
count of the tone that is finishing.

Fixed-point algorithm
---------------------

Every quantization rounds half up. ``rs(x, s)`` shifts a signed integer right
by ``s`` with round-half-up, ``floor((x + 2^(s-1)) / 2^s)``, and shifts left
by ``-s`` when ``s`` is zero or negative. A complex operand is shifted part by
part by the same amount. ``len(x)`` is the bit length of \|x\| (0 for 0).
``mag(z)`` is the larger of the ones' complement magnitudes of Re z and Im z,
where a negative part x counts as -x - 1. ``norm(x)`` rounds a value to 17
bits: ``rs(x, max(len(x) - 17, 0))``, and for a complex value the length is
taken of ``mag``. ``unit(x)`` is ``rs(x, len(x) - 17)``, which also shifts
left, into [2^16, 2^17]. Both can round up to exactly 2^17, so every
normalized mantissa needs 18 bits of magnitude. ``root(x)`` is
``(isqrt(4 y) + 1) >> 1`` with ``y = rs(x, 2 h)`` and
``h = max((len(x) - 35) div 2, 0)``, the square root of y rounded half up, at
2^h. y has at most 36 bits, and the result can reach 2^18.
``recip(y) = (2^34 + y) div (2 y)`` is 2^33 / y rounded half up for y in
[2^16, 2^17]. It lies in [2^16, 2^17] and reaches 2^17 only for y = 2^16,
which the divider keeps exactly (see `Units`_). Every multiply and
accumulate is exact, and tests for zero are exact.

The input is the normalized tone, 12-bit H(c,k) with the entries of antennas
k >= nt already zero. In a zero tone (all 384 data bits zero) H(0,0) and
H(1,1) are replaced by 1024 for the V computation, and both lambdas are
forced to 0. The last row is r = (nt - 1) mod 8.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Step
     - Computation
     - Width and rounding
   * - 1
     - n0 = sum \|H(0,k)\|^2, n1 = sum \|H(1,k)\|^2,
       g = sum H(0,k) conj(H(1,k)); t = n0 + n1
     - Exact; n0, n1 27 bits, t 28 bits, g 28 bits signed
   * - 2
     - Pivot: if n1 > n0, a = A(:,1), b = A(:,0), n = n1, m = n0,
       gamma = conj(g); otherwise a = A(:,0), b = A(:,1), n = n0, m = n1,
       gamma = g
     - gamma = a^H b
   * - 3
     - det = n m - \|gamma\|^2
     - Exact, 53 bits, never negative
   * - 4
     - c(k) = n b(k) - gamma a(k), k = 0..7 (pass 1 finds
       M = max mag(c(k)), pass 2 recomputes c(k));
       ec = max(len(M) - 16, 0); ch(k) = rs(c(k), ec)
     - c(k) 41 bits signed; ch(k) with mag in [2^15, 2^16] for the
       largest row, 18 bits signed
   * - 5
     - sg = len(mag(gamma)) - 15; gh = rs(gamma, sg); CORDIC vectoring of
       (\|Re gh\|, Im gh), output K m; mh = rs(K m x 39797, 16). When
       gamma = 0: mh = 2^14, gh = 2^14, sg = 0
     - 39797 = round(2^16 / K); mh 17 bits
   * - 6
     - sd = root(det) at 2^hd; when det = 0, sd = 2^17 and hd = 0
     - sd 19 bits, up to 2^18 (H = [[512, 1], [1+512j, 512]] reaches it)
   * - 7
     - j = max(len(n), len(mh) + sg, len(sd) + hd) - 17; r_a = rs(n, j),
       r_b = rs(mh, j - sg), r_d = rs(sd, j - hd), with r_b = 0 when
       gamma = 0 and r_d = 0 when det = 0
     - The largest in [2^16, 2^17], and each of r_a, r_b and r_d can be
       exactly 2^17
   * - 8
     - X = r_a^2 + r_b^2 - r_d^2, Y = 2 r_b r_d; sv = len(max(\|X\|, Y)) - 15;
       xn = rs(X, sv), yn = rs(Y, sv)
     - max(\|xn\|, yn) in [2^14, 2^15], with sv from the exact \|X\|,
       also when X = -2^k
   * - 9
     - CORDIC vectoring of (xn, yn), or of (-xn, -yn) starting at pi when
       xn < 0; outputs K Delta and 2 theta; theta = (2 theta + 1) >> 1
     - 2 theta in [-1, pi], pi = 2^17. The CORDIC's rounding gives
       2 theta = -1 when Y is zero or small against X, and theta is then 0
   * - 10
     - CORDIC rotation of (39797, 0) by theta: c = 2^16 cos(theta),
       s = 2^16 sin(theta)
     - 18 bits signed
   * - 11
     - (nh, en) = unit(n); Dj = rs(K Delta x 39797, 16);
       Delta = rs(Dj recip(nh), 33 + en - sv - 2 j);
       lambda1 = (t + Delta + 1) >> 1
     - nh in [2^16, 2^17]. lambda1 is at most 2^27, so the model's clamp
       at 2^32 - 1 never acts and the RTL has none
   * - 12
     - (lh, el) = unit(lambda1); (dh, ed) = norm(det);
       lambda2 = min(rs(dh recip(lh), 33 + el - ed), lambda1), and 0 when
       det = 0 or lambda1 = 0
     - lambda2 = det / lambda1
   * - 13
     - Weights: cm = rs(c mh, 15), sm = rs(s mh, 15),
       cg = rs(c conj(gh), 15), sgw = rs(s conj(gh), 15);
       column 0: Ka = norm(cm sd), Kc = sgw; column 1: Ka = norm(-sm sd),
       Kc = cg. Ka carries the exponent of its rounding plus hd - ec.
       One MAC issue forms both sd cm and -sd sm
     - Ka up to 2^17 with exponent, Kc 18 bits signed at exponent 0
   * - 14
     - Rows of a column: x(k) = Ka a(k) 2^(eKa - e) + Kc ch(k) 2^(eKc - e),
       e = min(eKa, eKc) over the terms whose factor is not exactly zero
     - Exact, 64-bit accumulator with a product shift of 0 to 63
   * - 15
     - Phase: p = x(q) of the phase row q (r, or 0 for column 1 of a
       degenerate column 0); ph = rs(p, len(mag(p)) - 15), negated for the
       degenerate case, or 2^14 when p = 0; then Ka' = norm(Ka conj(ph))
       and Kc' = norm(Kc conj(ph)), each with its own exponent
     - mag(ph) in [2^14, 2^15], Ka' and Kc' up to 2^17
   * - 16
     - Output: pass 1 of x(k) with (Ka', Kc') finds M = max mag(x(k)),
       pass 2 recomputes x(k); V(k,c) = rs(x(k), len(M) - 13); the
       imaginary part of the phase row is set to 0
     - mag(V) in [2^12, 2^13] for the largest entry

Step 16 leaves every computed column with its largest part between 2^12 and
2^13, so every entry is below 2^14 (0.5) in real and imaginary part and the
column norm is at most 4 x 2^13 = 2^15 (1.0). The substitute column 1 of a
rank-one tone has its largest part in [2^10, 2^13] instead (see
`Degenerate tones`_). Step 15 makes the phase row real and non-negative up
to the rounding of ph, which is below 2^-13 of the entry, and step 16
removes the imaginary part that remains.

Because c is orthogonal to a, the two terms of step 14 never cancel: each is
at most the column's norm. Note that ch is exact when c is small (ec = 0), so
a nearly rank-one tone keeps the exact direction of c.

A term of step 14 whose factor is exactly zero is left out of the shared
exponent e. Such a factor is a zero Ka or Kc, or the c term when det = 0
(c = 0). Its exponent carries no information, and taking it into e would
only shift the other term further left. The model keeps e = min(eKa, eKc), so
its rows can differ from the stage's by a power of two. Every later use of a
row (its bit length, the phase reference and the output rounding) works
relative to the row's own size, so V is the same either way. With the
stage's rule the row parts stayed below 2^48 in magnitude and the product
shifts at 20 or less over about 8,000 tones run through the model: the unit
test's degenerate tones, 4,000 random tones and 4,000 tones drawn at set
ratios sigma2 / sigma1 from 1 to 2^-12 or with a silent chain. That is a
bound found by search, not a proof, and the accumulator keeps 64 bits.

The bit length of step 8 is that of the exact \|X\|. The stage reads
lengths from the ones' complement of negative values, which is one bit short
for X = -2^k, so it adds that bit when the low bits of a negative X are all
zero.

The CORDIC is the present one: x and y on 20 bits with two guard bits (the
inputs are shifted left by 2 and the outputs rounded with ``(v + 2) >> 2``),
z on 20 bits, 17 micro-rotations (i = 0 to 16) with arithmetic shifts and the
table atan(2^-i) x 2^17 / pi rounded to the nearest integer (32768, 19344,
10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1). In
vectoring, y >= 0 rotates clockwise and adds the table entry to z; in
rotation, z >= 0 rotates counterclockwise. A vectoring of x = 0 and y = 0
leaves x, y and z unchanged.

Degenerate tones
----------------

The rules below are part of the model and are covered by the directed tones
of the unit test. The zero-tone, phase-row and degenerate-column rules are
those of the former method, so the outcomes of the second review's case (C1)
and of the angle engine's zero pair (C3) are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Result
   * - Zero tone
     - H(0,0) = H(1,1) = 1024 for V, so V = 4096 [e0 e1] before the phase
       step; lambda1 = lambda2 = 0.
   * - Zero phase-row entry
     - p = 0 gives ph = 2^14, so the column's phase is unchanged.
   * - gamma = 0
     - The CORDIC vectoring of gamma is replaced by (mh, gh) = (2^14, 2^14)
       and r_b = 0, so theta is 0 (or pi / 2 when X rounds below 0) and
       V holds the directions of a and b.
   * - Zero column of A (one chain silent)
     - The pivot puts the silent chain in b, so gamma = 0, c = 0 and
       det = 0. Column 0 is the direction of a, and column 1 follows the
       rank-one rule.
   * - Degenerate column 0
     - The test weighs the energy of column 0's rows 0 to r - 1 against
       (2^5)^2 at output scale, with each row counted as 4^len(mag(x(k)))
       from pass 1. Let Lu be the largest of those lengths, n1 the number of
       nonzero upper rows of length Lu and n2 the number of length Lu - 1,
       and a = len(M0) - 8 - Lu. The rule fires when a >= 2, when a = 1 and
       4 n1 + n2 <= 16, or when a = 0 and 4 n1 + n2 <= 4. Rows of length
       Lu - 2 or less are not counted. The upper rows are then written as
       zero, and column 1 takes its phase from -V(0,1): p is taken from row 0
       and ph is negated, so V(0,1) is real and not positive. In 1-based
       terms this is column 1 and v(1,2) (item C1).
   * - Rank one, det = 0
     - c = 0 exactly, and the stage uses sd = 2^17 for the weights, so
       column 0 is the direction of a. Column 1 is replaced by a vector
       orthogonal to column 0. With b(k) = max(\|Re V(k,0)\|,
       \|Im V(k,0)\|), q is the row of rows 0 to r - 1 with the largest b
       (the first one on a tie), v = V(q,0) and a = V(r,0). Row q is
       rs(-a v, sp) and row r is rs(\|v\|^2, sp), with
       sp = max(len(b(q)) + len(a), 2 len(b(q)) + 1) - 13. When all those
       rows are zero, column 1 is -4096 e0. lambda2 = 0. The largest part
       of this column lies in [2^10, 2^13]. The term 2 len(b(q)) + 1 leaves
       room for a complex v, so a real v that outweighs a gives row r in
       [2^10, 2^12) (chain 0 at -2048 on antenna 0 alone, Nt = 8, gives
       column 1 = 1024 e7). The Givens angles do not depend on a column's
       scale, so they are unaffected.
   * - Nearly rank one, det > 0
     - No rule. c is exact and ch is c itself when its parts are below 2^16,
       so column 1 is the exact orthogonal direction, however small sigma2.
   * - nc = 1
     - Column 1 is written as zero. lambda2 is still computed.

The former rank-one threshold (column 1 at least 2^12 below column 0) is
gone, because column 1 no longer carries an error that grows with
sigma1 / sigma2. Column 1 is by construction orthogonal to column 0, so a
tone whose sigma2 lies in the rounding of the input still gives a unitary V.

Schedule
--------

The table gives the schedule at Nt = 8 and Nc = 2, which is also the schedule
of every other Nt and Nc. Step 0 is the cycle after beat 3, and the four
load beats come before it. A MAC issue at step s is in the accumulator at
s + 5. Its bit length and rounded value are formed at s + 6, and the rounded
value is captured at the end of that step and used from s + 7. A CORDIC
operation started at step s has its result at s + 18. The square root is
loaded at step 30 and takes 19 steps, and each reciprocal takes 17 steps
after the step that loads it. An operand wider than the multiplier (n, m,
gamma) is issued in two halves split at bit 17. ch is kept in the column 1
slots of ``v_data``, which are free while the stage works and are
overwritten row by row in the last pass, after each row's last read.

.. list-table::
   :header-rows: 1
   :widths: 14 12 52 22

   * - Steps
     - Unit
     - Work
     - Waits for
   * - -4 to -1
     - load
     - Beats 0 to 3
     -
   * - 0 to 7
     - MAC
     - Issue \|H(0,k)\|^2 and \|H(1,k)\|^2 for n0 and n1
     - load
   * - 8 to 15
     - MAC
     - Issue H(0,k) conj(H(1,k)) for g
     - load
   * - 12 to 13
     - scalar
     - Form t = n0 + n1, pivot, select n and m
     - MAC
   * - 15 to 32
     - divider
     - Reciprocal of n, normalized
     - pivot
   * - 16 to 19
     - MAC
     - Issue n m, four partial products
     - pivot
   * - 20 to 22
     - length, shifter
     - Capture gamma, form g_hat
     - MAC
   * - 21 to 23
     - MAC
     - Issue -\|gamma\|^2, three partial products
     - gamma
   * - 23 to 40
     - CORDIC
     - Vector g_hat for K \|gamma\|
     - g_hat
   * - 24 to 55
     - MAC
     - Pass 1 of c = n b - gamma a, four issues a row
     - gamma
   * - 28 to 30
     - length, shifter
     - Capture det, shift the radicand
     - MAC
   * - 31 to 49
     - root
     - Square root of det, one bit a step
     - det
   * - 56
     - MAC
     - Issue K \|gamma\| x 1/K
     - CORDIC
   * - 62
     - length
     - Largest part of c, shift of c
     - MAC
   * - 63 to 64
     - length, shifter
     - Bring r_a, r_b, r_d to one scale
     - m_hat, root
   * - 65 to 66
     - MAC
     - Issue X = r_a^2 + r_b^2 - r_d^2 and Y = 2 r_b r_d
     - r
   * - 67 to 98
     - MAC
     - Pass 2 of c, ch(k) written into the column 1 slot of row k at
       76 + 4k
     - c shift
   * - 72 to 73
     - length, shifter
     - Bring X and Y to one scale
     - MAC
   * - 74 to 91
     - CORDIC
     - Vector (X, Y) for K Delta and 2 theta
     - X, Y
   * - 93
     - scalar
     - Round theta = (2 theta + 1) >> 1
     - CORDIC
   * - 94 to 111
     - CORDIC
     - Rotate (1/K, 0) by theta for cos and sin
     - theta
   * - 99
     - MAC
     - Issue K Delta x 1/K
     - CORDIC
   * - 106
     - MAC
     - Issue Delta x 2^33 / n
     - Delta, divider
   * - 112 to 114
     - MAC
     - Issue (cos, sin) m as one complex product, then cos conj(g) and
       sin conj(g)
     - cos, sin
   * - 113
     - scalar
     - Form lambda1 = (t + Delta + 1) >> 1
     - MAC
   * - 114
     - length
     - Bit length of lambda1 for its normalization
     - lambda1
   * - 115 to 132
     - divider
     - Reciprocal of lambda1, normalized
     - lambda1
   * - 122
     - MAC
     - Issue Ka0 and Ka1 together as sqrt(det) (cos m, -sin m)
     - weights
   * - 130 to 131
     - MAC
     - Issue row r of column 0
     - Ka, Kc
   * - 132 to 135
     - MAC
     - Issue rows r and 0 of column 1
     - Ka, Kc
   * - 136
     - MAC
     - Issue det x 2^33 / lambda1
     - divider
   * - 142 to 143
     - shifter
     - Round lambda2, then take the minimum with lambda1
     - MAC
   * - 139 to 140
     - MAC
     - Issue Ka conj(p0) and Kc conj(p0)
     - p0
   * - 142 to 145
     - MAC
     - Issue Ka conj(p1) and Kc conj(p1) for both phase rows
     - p1
   * - 148 to 163
     - MAC
     - Pass 1 of column 0, two issues a row
     - turned coefficients
   * - 164 to 179
     - MAC
     - Pass 2 of column 0, V(k, 0) written at 172 + 2k
     - column 0 shift
   * - 171
     - scalar
     - Degenerate test, choose the phase row of column 1
     - pass 1 lengths
   * - 180 to 195
     - MAC
     - Pass 1 of column 1
     - degenerate test
   * - 196 to 197
     - MAC
     - Issue \|v\|^2 and -a v of the rank-one row pair
     - V(k, 0)
   * - 198 to 213
     - MAC
     - Pass 2 of column 1, V(k, 1) written at 206 + 2k
     - column 1 shift
   * - 214 to 220
     - load
     - Raise load_ready, the next tone may load. Nt and Nc come from
       ``v_meta`` to the end
     - last read of the tone
   * - 221
     - control
     - Raise v_valid
     - last write

The MAC takes 175 issues in the 221 steps and the CORDIC is busy in 54. The
longest serial chain runs from the norm sums through the square root of det
(captured at step 50), the Jacobi vectoring and rotation (steps 74 to 111)
and the weights to the output passes, which are MAC-bound from step 130.
Column 1's passes wait for the degenerate test of column 0, so both phase
rows of column 1 are turned in advance and selected at step 171. The
reference model holds the step constants of the table (``STEPS``, whose
names are the sequencer's constants, and the unit test compares the two). It
counts 225 cycles from beat 0 to ``v_valid`` (``cycles_per_tone``) and 222
cycles between tone starts (``tone_interval``), which is within the angle
engine's 225, so the lane's rate is unchanged.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``cbf_complex_mac``
     - Four 20 x 19 multipliers. The 19-bit operand is cut into slices of 6,
       6 and 7 bits (the top one signed), whose partial products are
       registered before they are joined. Then come the real and imaginary
       sums, a left shift of the sum by 0 to 63 bits and a 64-bit
       accumulator: five stages from issue to accumulator. Modes: X Y,
       X conj(Y) and (\|X\|^2, \|Y\|^2). The shift places the high half of
       a wide operand (17, 18 or 34) and aligns the two terms of a row.
   * - ``cbf_cordic``
     - Unchanged: one micro-rotation per cycle on 20-bit x, y and z,
       vectoring or rotation, 17 iterations
   * - ``cbf_round_shift``
     - Signed shift by a registered amount with round-half-up. Two instances
       take the 64-bit accumulator hold register to a 37-bit real lane and a
       19-bit imaginary lane, and a third takes sd to r_d (19 bits)
   * - ``cbf_bit_length``
     - Bit length of an unsigned value, up to 64 bits
   * - ``cbf_square_root``
     - Restoring square root of 4 y for a 36-bit radicand y, 19 result bits
       in 19 steps (31 to 49). The stage adds one and halves the result,
       which gives sd, up to 2^18
   * - ``cbf_reciprocal``
     - Restoring divider for (2^34 + y) div (2 y), used twice: for n and for
       lambda1. It forms 17 quotient bits in 17 steps and gives an 18-bit
       result. Only y = 2^16 has a quotient of 2^17, which 17 bits cannot
       hold, so a compare of the divisor with 2^16 selects the constant 2^17

The sequencer keeps a second counter one step ahead of the step counter, so a
decoded step reaches the datapath from a flip-flop.

Size
----

The figures are synthesis counts after mapping.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesis
     - Cells
     - Registers
   * - The math stage on its own
     - about 23,800
     - about 3,870
   * - The former Gram-matrix stage on its own
     - about 14,200
     - 2,534
   * - The whole design with two lanes (``make synth``)
     - 110,093
     - 22,446

The stage is about 7,800 cells above its goal of 16,000 cells. No placed or
routed timing of the stage is given here.

Register live ranges
--------------------

Most registers of the stage hold a value for only part of a tone, so words
that are never live at the same step can share storage. A register written at
step w takes its value at the end of that step and is live from w + 1 to its
last read. Two words can share a register when the last read of one comes at
or before the write of the other. Nothing inside a tone waits for a
handshake, so the ranges hold for every tone, Nt, Nc and stall. The next
tone's beats can arrive from step 214 on, and the results hold until the
angle engine copies them at the hand-off, which comes before the next start.

.. csv-table::
   :header-rows: 1
   :widths: 36 7 16 15 17 9

   Word,Bits,Written,Last read,Live steps,Unit
   "``step``, ``step_ahead``, six control bits",22,every step,every step,whole tone,sequencer
   "``tone``, ``nonzero``",385,beats 0 to 2,"212, 200","beat to 212, beat to 200",load
   ``meta``,26,beat 3,start,beat 3 to start,metadata
   ``v_meta``,26,start,hand-off,"to hand-off, first read 129",metadata
   "``u_mac`` operands, slices, products, sums, controls and the issue controls",822,every step,next step,one step,MAC
   "``u_mac.acc_re``, ``u_mac.acc_im``",128,issue + 4,"next step, directly at 12, 20, 28",until the next row,MAC
   "``hold_re``, ``hold_im``, ``hold_length*``, ``hold_zero``, ``hold_source``",153,every step but 72,next step,"one step, 72 to 73 for X, Y",shifter
   "``amount_re``, ``amount_im``, ``amount_d``",21,a step before a shift,the shift step,one step or more,shifter
   "``u_root.pairs``, ``.remainder``, ``.root``",78,"30, iterates 31 to 49","49, 49, 50","31 to 49, 31 to 50",root
   "``u_reciprocal.remainder``, ``.dividend_bits``",37,"15, 115, iterates 17 steps","32, 132","16 to 32, 116 to 132",divider
   "``u_reciprocal.quotient``, ``.divisor_held``",35,"15, 115, iterates 17 steps","106, 136","16 to 106, 116 to 136",divider
   ``u_cordic.x``,20,"23, 74, 94, iterates 17 steps","56, 93, 113","24 to 56, 75 to 93, 95 to 113",CORDIC
   ``u_cordic.y``,20,"23, 74, 94, iterates 17 steps","40, 91, 114","24 to 40, 75 to 91, 95 to 114",CORDIC
   ``u_cordic.z``,20,"23, 74, 94, iterates 17 steps","93, 111","75 to 93, 95 to 111",CORDIC
   "``u_cordic.iteration``, ``.running``, ``.rotating``",7,"23, 74, 94, iterates",every iteration,during a run,CORDIC
   "``norm0``, ``norm1``, ``trace_t``",82,12,"13, 13, 113","13, 13 to 113",scratch
   "``swap``, ``n``, ``m``",55,13,"211, 96, 19","14 to 211, 14 to 96, 14 to 19",scratch
   ``n_exponent``,7,15,74,16 to 74,scratch
   "``gamma_re``, ``gamma_im``",56,20,98,21 to 98,scratch
   "``g_zero``, ``g_shift``, ``gh_re``, ``gh_im``",46,22,"114, 63, 114","23 to 114, 23 to 63",scratch
   "``det``, ``rank_one``, ``det_half_shift``",58,"28, 30","30, 220, 50","29 to 30, 31 to 220, 31 to 50",scratch
   "``det_hat``, ``det_exponent``",26,31,"136, 114","32 to 136, 32 to 114",scratch
   ``c_length``,7,"33, updated to 61",62,34 to 62,scratch
   "``s_root``, ``s_shift``",23,50,"122, 128","51 to 122, 51 to 128",scratch
   "``c_exponent``, ``m_hat``",24,62,"128, 112","63 to 128, 63 to 112",scratch
   ``joint``,6,63,74,64 to 74,scratch
   "``r_a``, ``r_b``, ``r_d``",57,64,"65, 66, 66","65, 65 to 66",scratch
   "``vector_shift``, ``x_n``, ``y_n``",43,73,74,74,scratch
   ``delta_amount``,7,74,111,75 to 111,scratch
   "``theta``, ``k_delta``",38,93,"94, 99","94, 94 to 99",scratch
   "``delta_j``, ``delta``",51,"105, 112","106, 113","106, 113",scratch
   "``cos_m``, ``sin_m``, ``cos_g_*``, ``sin_g_*``",114,"118, 119, 120","122, 145, 140","119 to 122, 120 to 145, 121 to 140",scratch
   "``ka0``, ``ka1`` and their exponents",54,128,"139, 144, 145, 150",129 to 150,scratch
   "``p0_shift_a``, ``_c``, ``p1_shift_a``, ``_c``",24,129,"130, 131, 134, 135",130 to 135,scratch
   "``ph0_re``, ``ph0_im``, ``ph1_last_re``, ``ph1_last_im``",68,"137, 139","140, 143","138 to 140, 140 to 143",scratch
   "``ph1_first_re``, ``_im``, ``ph1_first_unit``",35,"141, negated at 142","145, unit 142",142 to 145,scratch
   "``lambda2_amount``, ``lambda2_raw``",44,"114, 142","141, 143","115 to 141, 143",scratch
   "``ka0t_*``, ``kc0t_*`` (re, im, exponent)",92,"145, 146","178, 179, exponents 147",146 to 179,scratch
   "``col0_shift_a``, ``col0_shift_c``",12,147,"178, 179",148 to 179,scratch
   "``ka1r``, ``kc1r``, ``ka1z``, ``kc1z`` (re, im)",152,148 to 151,"212 (Ka), 213 (Kc)",149 to 213,scratch
   their four exponents,32,148 to 151,173,149 to 173,scratch
   ``big_length``,7,"148, 180, updated at samples","171, 204","149 to 171, 181 to 204",scratch
   "``upper_length``, ``upper_top``, ``upper_below``",13,"148, updated to 169",171,149 to 171,scratch
   "``degenerate``, ``col1_shift_a``, ``col1_shift_c``",13,"171, 173","220, 212, 213","172 to 220, 174 to 213",scratch
   "``best_row``, ``best_size``",17,"164, updated to 184",220,165 to 220,scratch
   "``best_re``, ``best_im``",36,"164, updated to 184",197,165 to 197,scratch
   ``last_re``,18,172 + 2r,197,173 + 2r to 197,scratch
   "``pair_shift``, ``pair_last_re``, ``pair_row_*``",61,"195, 202, 203","202, 206 + 2r, 206 + 2q","196 to 202, 203 to 220, 204 to 218",scratch
   "``write_col0``, ``write_col1``, ``write_row``, ``write_re``, ``write_im``",41,every step,next step,one step,write
   "``v_data`` column 1 slots, ch then V(k,1)",288,"76 + 4k, 206 + 2k","199 + 2k, hand-off","77 + 4k to 199 + 2k, 207 + 2k on",result
   ``v_data`` column 0 slots,255,172 + 2k,hand-off,173 + 2k to hand-off,result
   "``v_lambda1``, ``v_lambda2``",64,"113, 143",hand-off,"114 or 144 to hand-off",result

Here k is a row, r the last row and q the row of the rank-one pair (at most 6).
The last read of ``tone`` is the issue of row 7 at step 212, a step before the
release. Bits are synthesized widths, and the rows add up to 3,826, exactly
the registers of ``g_lane[0].u_lane.u_math`` in the netlist of the sign-off
synthesis (110,093 cells, 22,446 registers), which you can count with

.. code-block:: sh

   grep -E '^ *DFF' build/synth/chebec_cbf.v | grep -c 'g_lane\[0\]\.u_lane\.u_math\.'

By unit that is 950 bits in the MAC, 78 in the root, 72 in the divider, 67 in
the CORDIC, 174 in the shifter, 1,378 of scratch words, 385 of tone, 52 of
metadata, 607 of results and 63 in the sequencer and write stage. The RTL
declares 54 bits more that nothing in the lane reads. With the 45 of them that
reach the stage's outputs the count is 3,871, as for the stage in `Size`_.

No more than 347 scratch bits are live at any step (165 to 171), which bounds
what sharing can save. The groups below colour the scratch words by interval,
each group being one register as wide as its widest word. M1 to M9 and six
words left alone (``ka1z_re``, ``kc1z_re``, ``kc1z_im``, ``best_re``,
``best_im``, ``last_re``) give the 15 registers that steps 173 to 178 need.

.. csv-table::
   :header-rows: 1
   :widths: 61 13 12 14

   Words sharing one register,Bits before,Bits after,Added select inputs
   "V1 ``s_shift`` with ``det_half_shift`` (equal values)",8,4,0
   "G1 ``norm0``, then ``n``",54,27,27
   "G2 ``norm1``, then ``m``, ``det``, ``delta``, ``lambda2_raw``",176,53,91
   "M1 ``gh_re``, ``cos_m``, ``ka0``, ``ph1_last_re``, ``ka0t_re``, ``pair_last_re``",111,19,0
   "M2 ``gh_im``, ``sin_m``, ``ka1``, ``ka0t_im``, ``pair_row_im``",94,19,0
   "M3 ``det_hat``, ``ph0_re``, ``ph1_first_re``, ``kc0t_re``, ``pair_row_re``",90,19,0
   "M4 ``r_a``, ``x_n``, ``theta``, ``delta_j``, ``cos_g_re``, ``ka1r_re``",114,20,19
   "M5 ``r_b``, ``y_n``, ``k_delta``, ``cos_g_im``, ``kc0t_im``",93,19,18
   "M6 ``r_d``, ``sin_g_re``, ``kc1r_re``",57,19,19
   "M7 ``sin_g_im``, ``ph1_first_im``, ``ka1r_im``",55,19,0
   "M8 ``ph0_im``, ``kc1r_im``",36,19,0
   "M9 ``ph1_last_im``, ``ka1z_im``",36,19,0
   "S1 ``n_exponent``, ``kc0t_exponent``, ``kc1r_exponent``",23,7,0
   "S2 ``det_exponent``, ``kc1z_exponent``",15,7,0
   "S3 ``vector_shift``, ``delta_amount``, ``lambda2_amount``, ``pair_shift``",28,7,21
   "S4 ``c_length``, then ``c_exponent``, ``big_length``",19,7,5
   "S5 ``ka0_exponent``, then ``ka0t_exponent``",16,8,8
   "S6 ``ka1_exponent``, then ``ka1z_exponent``",16,8,8
   "S7 each ``p0`` or ``p1`` term shift with its ``col0`` or ``col1`` one (4 registers)",48,24,24
   Total,"1,089",324,240

The groups save 765 bits a lane, a fifth of the stage's registers. An added
select input is one 2-input select on one bit for a source beyond the first.
M1 to M3, M7 to M9, S1 and S2 need none, because each loads all its words
from one shifter lane or from ``amount_re``. At 0.3645 um2 a flip-flop after
scan swap and 0.087 um2 a select, that is about 258 um2 a lane, before any
credit for the hold selects of the merged registers.

In G1 and G2 the norm registers swap at step 13 when n1 > n0, so they then
hold n and m. ``s_shift`` always equals ``det_half_shift``, which is 0 when
det is 0. S1 and S2 hold sign-extended 7-bit amounts, and in S4 to S6 the
later word is computed in place. The forced values of ``r_b`` and of the phase
references must be gated with their own write step.

No register of the MAC, root, divider or CORDIC is shared, because a select
in their loops would lengthen the latest paths. ``m_hat``, ``g_shift``,
``joint`` and ``s_root`` keep their registers, because they feed the joint
scale at step 63 and the second latest path of the synthesis estimate
(``m_hat`` to ``amount_im``, 15.1 ps of slack), which G1's fan-out on ``n``
also reaches. Where a register mixes sources, the shifter's input should come
last. Words placed in the result registers before their writes would save
about 230 bits more, but the ports would then change while ``v_valid`` is low.

The ranges come from ``rtl/cbf_lane_math.v`` and its units with the schedule
above, and the widths from the synthesized netlist. A copy of the unit
testbench outside the repository overwrote every scratch, root, divider,
CORDIC, load and result register with random values at each step outside its
range. The 3,940 tones of the unit test's case files and its seed 99 set
stayed bit-exact, also with beat gaps and ``v_ready`` stalls. Overwriting at
the last read alone changed results for 121 of the 125 registers and slots,
and the other four (``degenerate``, ``best_size``, ``u_root.pairs``,
``u_reciprocal.dividend_bits``) are read there only by tones the sets lack.
No RTL, test, model or vector file was changed, and release 1.2 keeps every
register of the stage. The sharing is not built yet. With the register bank
clock gates of release 1.2, a shared register also needs its enable to be the
OR of its words' write steps, so the estimate above holds only if the merged
words keep their gates.

Verification
------------

``tests/unit/math/accuracy.py`` draws tones with a set sigma2 / sigma1,
H = U diag(1, ratio) W^H with random unitary U and W, scaled to a random peak
of 200 to 2047 and normalized as ingest does (12-bit parts, shared exponent).
A sixth of the tones fall on each shape (Nt 2, 4, 8 with Nc 1 and 2). The
"zero column" tones have chain 1 silent. It runs the model and numpy's SVD on
the same integers and prints the worst errors in rad:

* column: the angle between a model column and the float column, ignoring
  the column's phase, over the Nc columns;
* phased: the same with both columns normalized to a real, non-negative last
  row, which adds the phase error of a small last-row entry;
* psi and phi times the entry's size: the 802.11 Givens angles of both
  matrices by a floating-point decomposition;
* subspace: the largest principal angle between the two-column spaces;
* lambda2: the relative error where lambda2 >= 1024 LSB^2, and the absolute
  error in LSB^2 below.

It fails (exit 1) when the column or subspace angle exceeds 1.0e-3 rad or
psi exceeds 1.5e-3 rad, at any ratio. Half a step of the MU psi codebook
(7 bits) is pi / 512 = 6.1e-3 rad. The phased and phi figures are reported
without a bound: they carry the phase error of a small reference entry, of
the last row or of an earlier row in the decomposition, which does not depend
on sigma2 / sigma1. With equal singular values V is not unique, so only the
subspace is compared.

The run ``python3 tests/unit/math/accuracy.py --count 2000`` (seed 5,
2,000 tones a ratio) gave:

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 10 10 10 10 12

   * - sigma2 / sigma1
     - Measured ratio
     - Column
     - Phased
     - psi
     - phi x size
     - Subspace
     - lambda2
     - lambda2 below 1024
   * - 1
     - 1
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.0e-4
     - 2.4e-5
     - 0
   * - 2^-2
     - 0.25
     - 2.8e-4
     - 1.3e-3
     - 5.5e-4
     - 2.5e-3
     - 2.1e-4
     - 7.3e-5
     - 0
   * - 2^-4
     - 0.060 to 0.064
     - 2.3e-4
     - 1.8e-3
     - 1.2e-3
     - 1.8e-3
     - 1.8e-4
     - 9.7e-5
     - 0
   * - 2^-6
     - 0.014 to 0.018
     - 2.4e-4
     - 7.1e-4
     - 1.1e-3
     - 4.5e-3
     - 1.9e-4
     - 5.2e-4
     - 0.49
   * - 2^-8
     - 0.0027 to 0.0059
     - 2.3e-4
     - 1.4e-3
     - 8.6e-4
     - 1.6e-3
     - 2.0e-4
     - none
     - 0.50
   * - 2^-10
     - 1.5e-4 to 0.0036
     - 2.3e-4
     - 1.7e-3
     - 7.1e-4
     - 3.8e-3
     - 2.0e-4
     - none
     - 0.50
   * - 2^-12
     - 2.5e-5 to 0.0030
     - 2.0e-4
     - 9.9e-4
     - 8.0e-4
     - 2.0e-3
     - 2.0e-4
     - none
     - 0.50
   * - Zero column
     - 0
     - 5.0e-4
     - 1.1e-3
     - 4.7e-4
     - 1.5e-4
     - 3.9e-8
     - none
     - 0

The column and subspace errors stay at about 2e-4 rad (2^-12) from
sigma2 / sigma1 = 2^-2 down to 2.5e-5, so they do not grow with
sigma1 / sigma2. They are set by the 13-bit output format: rounding parts
whose largest is 2^12 moves a column by up to 2 / 4096 = 4.9e-4 rad, which
the zero-column row (column 0 is an exact integer direction) reaches. The
measured ratio shows that the 12-bit rounding of the input lifts the nominal
2^-10 and 2^-12 tones to at most 0.0036, while some reach 2.5e-5. lambda2
below 1024 LSB^2 is off by at most half an LSB^2, its integer rounding.

The check was seen to fail twice: with ``--c-bits 8`` (ch rounded to 8 bits,
300 tones a ratio) every ratio failed, with column errors of 4.5e-3 to
6.7e-3 and psi errors up to 1.3e-2; with ``--bound 1e-4`` the same model
failed on the subspace at 2^-12 and on the zero column.

``tests/unit/math/test_model.py`` (2,000 random complex Gaussian tones,
nt 2 to 8, nc 1 or 2, seed 1) passes with the new model:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Worst
     - Median
   * - Column 0, \|v_model^H v_float\| (2,000 tones)
     - 1 - 2.3e-8
     - 1 - 3.8e-9
   * - Column 1, \|v_model^H v_float\| (1,023 tones with nc = 2)
     - 1 - 3.1e-8
     - 1 - 4.2e-9
   * - Lambda error relative to lambda1
     - 6.0e-5
     - 1.2e-5
   * - lambda2 error relative to lambda2, for lambda2 > lambda1 / 100
     - 6.8e-5
     - 1.2e-5

Its ``--sweep 1000`` run on strong tones gives a worst column 1 angle of
0.01 degrees at sigma2 / sigma1 = 2^-7, 2^-8 and 2^-11, against 0.82, 1.65
and 88 degrees for the former method, and a lambda2 error of at most
0.024 dB where lambda2 is above the integer resolution. The same script
still reports FAIL when the model's columns are swapped, and its directed
degenerate tones pass.

``tests/unit/math/run.py`` compares the RTL with the model under Verilator.
The run ``MATH_BUILD=<folder> python3 tests/unit/math/run.py`` passed all 13
items. The step constants and the case files matched the model and its
generator, and the RTL was bit-exact on 19 directed tones, on 600 random
tones back to back and again with beat gaps and ``v_ready`` stalls, on 300
tones on the degenerate paths and on 2,000 further random tones (seed 99).
With consecutive beats ``v_valid`` came 225 cycles after beat 0, and up to
229 when a loaded tone waited for the hand-off. In the same run the step
check failed on a moved constant and the testbench failed on a corrupted
expected value, as they should.
