Math stage
==========

The math stage (``cbf_lane_math``, instance ``u_math`` of each lane) turns one
normalized tone into the beamforming matrix V and the two squared singular
values that the angle engine and the SNR unit need. It takes the tone from the
channel buffer in four load beats, runs a fixed schedule of 213 steps and
hands the result to the angle engine, which keeps its own copy. The stage then
takes the next tone while the angle engine works on the previous one, so a
lane holds two tones.

The stage computes the right singular vectors of the 2 x Nt channel H, which
are the left singular vectors of A = H^H, with A(k,c) = conj(H(c,k)). It does
so with a one-sided (Hestenes) Jacobi step on the two columns of A: the 2x2
Gram matrix G = A^H A = H H^H is accumulated exactly, one complex Jacobi
rotation W diagonalizes it, and the columns of A W are the columns of V up to
a positive scale. The eigenvalues of G are lambda1 and lambda2. A Householder
QR of A gives R with R^H R = G, so the Jacobi step on R that the
specification names yields the same V and lambda. Because G is an exact
integer at these widths, the QR adds no accuracy. Leaving it out saves the
square roots, reciprocals and reflector passes that made the schedules
counted in the design review 225 to 290 cycles long.

The datapath has one pipelined complex multiply-accumulate (MAC), one
iterative circular CORDIC, a two-lane rounding shifter and a sequencer that
counts schedule steps. Nothing in the schedule depends on the data or on Nt.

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
     - The tone's meta word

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
``v_valid`` rises 217 cycles after beat 0 at every Nt and Nc.

The tone register is read for the last time at step 206, so ``load_ready``
rises at step 207 and the next tone loads while the current one finishes.
When the next tone is loaded by then and ``v_ready`` is high, tones start 214
cycles apart. In a lane the angle engine takes 225 cycles per tone, so the
math stage finishes first and its loaded tone waits for the hand-off. The
lane's rate is then set by the angle engine, as long as the channel buffer
delivers a tone within 225 - 214 = 11 cycles of ``load_ready``.

Fixed-point algorithm
---------------------

Only ``rs`` rounds. ``rs(x, s)`` shifts a signed integer right by ``s`` with
round-half-up, ``floor((x + 2^(s-1)) / 2^s)``, and shifts left by ``-s`` when
``s`` is zero or negative. A complex operand is shifted part by part by the
same amount. ``len(x)`` is the bit length of a non-negative integer (0 for 0).
``mag(z)`` is the larger of the ones' complement magnitudes of Re z and Im z,
where a negative part x counts as -x - 1. The ones' complement keeps a
negation out of the accumulator's length path, and it only matters for a part
that is exactly a negative power of two, which then lands one bit higher in
its target range. Tests for zero (g01 = 0, p = 0) are exact. Every multiply
and accumulate is exact.

The input is the normalized tone, 12-bit H(c,k) with the entries of antennas
k >= nt already zero. In a zero tone (all 384 data bits zero) H(0,0) and
H(1,1) are replaced by 1024 for the V computation, and both lambdas are
forced to 0. The last row is r = (nt - 1) mod 8.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Step
     - Computation
     - Width and rounding
   * - 1
     - g00 = sum \|H(0,k)\|^2, g11 = sum \|H(1,k)\|^2,
       g01 = sum H(0,k) conj(H(1,k)); t = g00 + g11, d = g00 - g11
     - Exact, t 28 bits, d and g01 28 bits signed
   * - 2
     - sg = len(mag(g01)) - 15; gh = rs(g01, sg)
     - mag(gh) in [2^14, 2^15]
   * - 3
     - CORDIC vectoring of (\|Re gh\|, Im gh), output K m;
       mh = rs(K m x 39797, 16)
     - 39797 = round(2^16 / K), mh 17 bits
   * - 4
     - ed = len(d); em = len(mh) + sg + 1, or 0 when g01 = 0;
       sj = max(ed, em) - 15; dn = rs(d, sj); mn = rs(mh, sj - sg - 1), or 0
     - max(\|dn\|, mn) in [2^14, 2^15]
   * - 5
     - CORDIC vectoring of (dn, mn), or of (-dn, -mn) starting at pi when
       dn < 0; outputs K rho and 2 theta
     - 2 theta in [0, pi], pi = 2^17
   * - 6
     - rho = rs(K rho x 39797, 16 - sj);
       lambda1 = (t + rho + 1) >> 1; lambda2 = (max(t - rho, 0) + 1) >> 1
     - lambda up to 2^27, saturation at 2^32 - 1 never reached
   * - 7
     - CORDIC rotation of (39797, 0) by theta = (2 theta) >> 1, outputs
       c = 2^16 cos(theta), s = 2^16 sin(theta)
     - 18 bits signed
   * - 8
     - w0 = rs(c mu, 15), w1 = rs(s conj(gu), 15), with (mu, gu) = (mh, gh),
       or (2^14, 2^14) when g01 = 0
     - 18 bits signed
   * - 9
     - Column 1 coefficients: (-conj(w1), conj(w0)), which is orthogonal to
       (w0, w1)
     - Exact
   * - 10
     - Per column, p = A(r,0) u0 + A(r,1) u1 for the column's coefficients u
       (row r is the phase row, see the degenerate column rule);
       ph = rs(p, len(mag(p)) - 15), or 2^14 when p = 0
     - mag(ph) in [2^14, 2^15]
   * - 11
     - u' = rs(u conj(ph), len(m) - 16), with m the larger mag of the two
       products
     - mag in [2^15, 2^16]
   * - 12
     - x(k) = A(k,0) u'0 + A(k,1) u'1 for k = 0..7 (pass 1 finds
       M = max mag(x(k)), pass 2 recomputes x(k))
     - 31 bits signed
   * - 13
     - V(k,c) = rs(x(k), len(M) - 13); the imaginary part of the phase row
       is set to 0
     - mag(V) in [2^12, 2^13] for the largest entry

Step 13 leaves every column with its largest part between 2^12 and 2^13, so
every entry is below 2^14 (0.5) in real and imaginary part and the column
norm is at most 4 x 2^13 = 2^15 (1.0). Step 10 makes the phase row real and
non-negative up to the rounding of ph, which is below 2^-13 of the entry. The
imaginary part that remains is set to zero in step 13.

The CORDIC keeps x and y on 20 bits with two guard bits (the inputs are
shifted left by 2 and the outputs rounded with ``(v + 2) >> 2``) and z on 20
bits. It runs 17 micro-rotations, i = 0 to 16, with arithmetic shifts and the
table atan(2^-i) x 2^17 / pi rounded to the nearest integer (32768, 19344,
10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1). In
vectoring, y >= 0 rotates clockwise and adds the table entry to z; in
rotation, z >= 0 rotates counterclockwise. A vectoring of x = 0 and y = 0
leaves x, y and z unchanged.

Degenerate tones
----------------

The rules below are part of the model and are covered by the directed tones
of the unit test.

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
   * - g01 = 0
     - The Jacobi rotation uses (mu, gu) = (2^14, 2^14), so W is the plain
       rotation by theta (0 or pi / 2).
   * - Degenerate column 0
     - Let M0' be the largest mag(x(k)) of column 0 over rows 0 to r - 1 in
       pass 1. If len(M0') + 8 <= len(M0), every part of those rows is below
       2^5 at output scale before rounding (a negative part by its ones'
       complement magnitude), which covers every case in which they all
       round to below 2^5. They are written as zero, and column 1
       takes its phase from -V(0,1): p is taken from row 0 and ph is negated,
       so V(0,1) is real and not positive. In 1-based terms this is column 1
       and v(1,2).
   * - Rank one
     - If len(M1) + 12 <= len(M0), column 1 is noise. It is replaced by a
       vector orthogonal to column 0. With b(k) = max(\|Re V(k,0)\|,
       \|Im V(k,0)\|), q is the row of rows 0 to r - 1 with the largest b
       (the first one on a tie), v = V(q,0) and a = V(r,0). Row q is
       rs(-a v, sp) and row r is rs(\|v\|^2, sp), with
       sp = max(len(b(q)) + len(a), 2 len(b(q)) + 1) - 13. When all those
       rows are zero, column 1 is -4096 e0.
   * - nc = 1
     - Column 1 is written as zero. lambda2 is still computed.

Schedule
--------

The table gives the schedule at Nt = 8 and Nc = 2, which is also the schedule
of every other Nt and Nc. Step 0 is the cycle after beat 3, and the four
load beats come before it. A MAC issue at step n is in the accumulator at
step n + 5. A CORDIC operation started at step n has its result at step
n + 18. A wide second operand (more than 12 bits) takes two issues, its high
and low six-bit halves.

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
     - \|H(0,k)\|^2 and \|H(1,k)\|^2, k = 0 to 7
     - load
   * - 8 to 15
     - MAC
     - H(0,k) conj(H(1,k)), k = 0 to 7
     - load
   * - 12 to 13
     - scalar
     - t, d and len(d)
     - MAC
   * - 20 to 22
     - shifter
     - gh
     - MAC
   * - 23 to 40
     - CORDIC
     - Vectoring of gh
     - gh
   * - 41 to 42, 47
     - MAC, shifter
     - K m x 1/K, mh
     - CORDIC
   * - 48 to 49
     - shifter
     - Joint shift, dn and mn
     - mh
   * - 50 to 67
     - CORDIC
     - Vectoring of (dn, mn)
     - dn, mn
   * - 68 to 76
     - MAC, shifter
     - K rho x 1/K, rho, lambda1 and lambda2
     - CORDIC
   * - 69 to 86
     - CORDIC
     - Rotation by theta
     - 2 theta
   * - 87 to 95
     - MAC, shifter
     - w0 and w1
     - c, s
   * - 94 to 103
     - MAC, shifter
     - p and ph of column 0
     - w
   * - 104 to 116
     - MAC, shifter
     - u conj(ph), twice: first for the size, then to keep
     - ph
   * - 116 to 131
     - MAC
     - Pass 1 of column 0, row maxima at 123 to 137
     - u'
   * - 132 to 147
     - MAC
     - Pass 2 of column 0, V(k,0) written at 139 to 153
     - row maxima
   * - 148 to 156
     - MAC, shifter
     - p and ph of column 1 (row 0 when column 0 is degenerate)
     - degenerate test
   * - 157 to 169
     - MAC, shifter
     - u conj(ph) of column 1, twice
     - ph
   * - 169 to 184
     - MAC
     - Pass 1 of column 1, row maxima at 176 to 190
     - u'
   * - 191 to 206
     - MAC
     - Pass 2 of column 1 (or the rank-one row pair), V(k,1) written at
       198 to 212
     - rank-one test
   * - 207 to 212
     - load
     - ``load_ready`` high, the next tone may load
     - last read of the tone
   * - 213
     - control
     - ``v_valid`` rises, the next tone may start
     - last write

The MAC takes 108 issues in the 213 steps and the CORDIC is busy in 54. The chain of
three CORDIC operations (steps 23 to 86) is the longest serial part, and the
two column passes fill the rest. The reference model holds the same table
(``SCHEDULE`` in the model, whose step names match the sequencer's
constants). It counts 217 cycles from beat 0 to ``v_valid``
(``cycles_per_tone``) and 214 cycles between tone starts (``tone_interval``),
both within the 240-cycle budget.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``cbf_complex_mac``
     - Four 18 x 12 multipliers, each split into 18 x 6 halves that are
       registered before they are joined, then the real and imaginary sums
       and a 36-bit accumulator: five stages from issue to accumulator.
       Modes: X Y, X conj(Y), and (\|X\|^2, \|Y\|^2) for the Gram diagonal.
       A scale flag weights an issue by 64 for the high half of a wide
       operand.
   * - ``cbf_cordic``
     - One micro-rotation per cycle on 20-bit x, y and z, vectoring or
       rotation, 17 iterations
   * - ``cbf_round_shift``
     - Signed shift by a registered amount with round-half-up, 36-bit input,
       32-bit (real lane) or 18-bit (imaginary lane) output
   * - ``cbf_bit_length``
     - Bit length of an unsigned value

The sequencer keeps a second counter one step ahead of the step counter. The
MAC operand selects, the tone entry indices and the shift amounts are decoded
from it into registers, so a decoded step reaches the datapath from a
flip-flop.

Size and timing
---------------

A standalone trial synthesis of the stage alone, flat and without scan, onto
the kit's LVT cells at the slow corner gives the figures below. They are
estimates: the project's own synthesis, placement and buffering will change
them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Cells
     - Note
   * - Whole stage, flat
     - 16,879
     - 2,037 um^2, 2,266 flip-flops
   * - Whole stage, kept hierarchical
     - 16,996
     - the sum of the rows below
   * - ``cbf_complex_mac``
     - 6,366
     - four 18 x 12 multipliers in halves, 36-bit accumulator
   * - ``cbf_cordic``
     - 1,106
     -
   * - ``cbf_round_shift`` (two lanes)
     - 918
     -
   * - Sequencer, registers and operand selection
     - 8,331
     - includes the 384-bit tone and 576-bit output registers
   * - ``cbf_bit_length`` (six)
     - 275
     -

This is well above the 8,000 to 10,000 cells planned for one math stage. The
tone and output registers alone hold 960 flip-flops with load enables, about
2,900 cells, and the four multipliers with their pipeline registers take
most of the MAC.

After buffering and sizing without placement, at a 900.9 ps period with
27 ps of uncertainty, the register-to-register paths show a worst slack of
-75 ps on 10 endpoints (total -0.24 ns): the CORDIC's angle register and the
first multiplier stage. The load enables of the tone register, which fan out
to 256 flip-flops from ``load_valid``, got no buffers in that run and showed
-825 ps. They are left to the buffering of the project's flow.

Verification
------------

``tests/unit/math/run.py`` runs every check below and prints PASS only if all
pass. The Verilator testbench (``tb_lane_math.sv``) feeds tones through the
load interface and compares ``v_data``, both lambdas and ``v_meta`` bit for
bit with the vectors that ``gen_vectors.py`` writes from the model into
``tests/cases/unit_math_directed.hex``, ``tests/cases/unit_math_random.hex``
and ``tests/cases/unit_math_special.hex``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result of the run of ``tests/unit/math/run.py``
   * - Directed tones (degenerate cases, input extremes)
     - 17 of 17 bit-exact
   * - Random tones, beats back to back, ``v_ready`` high
     - 600 of 600 bit-exact; 217 cycles from beat 0 to ``v_valid`` for a
       tone that found the stage idle, 213.99 cycles between beat 0s on
       average
   * - Random tones, random beat gaps and ``v_ready`` stalls
     - 600 of 600 bit-exact
   * - Random tones on the degenerate paths (rank one, zero last rows,
       sparse tones, column 0 on the last antenna)
     - 300 of 300 bit-exact; 84 take the rank-one rule, 65 the degenerate
       column rule, 78 have g01 = 0 and 3 are zero tones
   * - Output guarantees of every expected result in the three case files
     - No fault in 917 tones
   * - Further random tones from another seed
     - 2,000 of 2,000 bit-exact
   * - One expected digit changed
     - The testbench reports FAIL
   * - RTL step constants against the model's schedule
     - Equal, and reported as different when one constant is moved
   * - Committed vectors against a fresh run of the generator
     - Equal, and a changed copy is told apart

``test_model.py`` compares the model with a floating-point SVD of the same
quantized tones (2,000 random complex Gaussian tones, nt 2 to 8, nc 1 or 2,
seed 1), after scaling each model column to unit norm.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Worst
     - Median
   * - Column 0, \|v_model^H v_float\| (2,000 tones)
     - 1 - 2.2e-8
     - 1 - 3.0e-9
   * - Column 1, \|v_model^H v_float\| (1,023 tones with nc = 2)
     - 1 - 1.4e-6
     - 1 - 4.8e-9
   * - Lambda error relative to lambda1
     - 7.0e-5
     - 1.3e-5
   * - lambda2 error relative to lambda2, for lambda2 > lambda1 / 100
     - 6.7e-3
     - 4.0e-5

The same script runs the directed degenerate tones, checks the output
guarantees of every tone (rows at and above nt zero, parts below 2^14, column
norms at most 2^15, real non-negative last row of column 0, lambda order) and
reports FAIL when the model's columns are swapped.

The accuracy of column 1 falls as sigma2 / sigma1 falls, because a rounding
error of w of about 2^-16 reaches column 1 multiplied by sigma1 / sigma2.
Below about 2^-11 the rank-one rule replaces the column. lambda2 carries an
absolute error of about 2^-15 t, so its relative error grows as lambda2
falls below lambda1 / 1000.
