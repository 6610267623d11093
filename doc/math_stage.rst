Math stage
==========

The math stage (``cbf_lane_math``, instance ``u_math`` of each lane) turns one
normalized tone into the beamforming matrix V and the two squared singular
values that the angle engine and the SNR unit need. It takes the tone from the
channel buffer in four load beats, runs a fixed schedule of 223 steps and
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

lambda1 comes from the Jacobi step, (t + rho) / 2. lambda2 is not taken as
(t - rho) / 2, because rho carries a relative error of about 2^-16 and the
difference then loses every significant bit on a strong, nearly rank-one
tone. It is instead the Rayleigh quotient of column 1, the energy of
A u over the squared norm of u for column 1's coefficients u. Its error is of
order eps^2 lambda1 for a direction error eps of u, plus the rounding of the
energy.

The datapath has one pipelined complex multiply-accumulate (MAC), one
iterative circular CORDIC, a two-lane rounding shifter, a squarer, a
one-bit-per-step divider and a sequencer that counts schedule steps.
Nothing in the schedule depends on the data or on Nt.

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
``v_valid`` rises 227 cycles after beat 0 at every Nt and Nc.

The tone register is read for the last time at step 204, so ``load_ready``
rises at step 205 and the next tone loads while the current one finishes.
When the next tone is loaded by then and ``v_ready`` is high, tones start 224
cycles apart. In a lane the angle engine takes 225 cycles per tone, so the
math stage finishes first and its loaded tone waits for the hand-off. The
lane's rate is then set by the angle engine, as long as the channel buffer
delivers the next tone's four beats within 225 - 205 = 20 cycles of
``load_ready``.

Fixed-point algorithm
---------------------

Every quantization rounds half up. Apart from the quotient q of step 15 and
the shift E >> 14 of step 16 (the 2^13 in E is its half), only ``rs``
rounds. ``rs(x, s)`` shifts a signed integer right by ``s`` with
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
     - rho = rs(K rho x 39797, 16 - sj); lambda1 = (t + rho + 1) >> 1
     - lambda1 up to 2^27, saturation at 2^32 - 1 never reached
   * - 7
     - CORDIC rotation of (39797, 0) by theta = (2 theta + 1) >> 1, outputs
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
   * - 14
     - Column 1 only: E = 2^13 + sum of Re^2 + Im^2 of rs(x(k), len(M1) - 13)
       over the eight rows, taken before any degenerate or rank-one rule
       replaces the column
     - Exact, E below 2^31
   * - 15
     - N = \|u'0\|^2 + \|u'1\|^2 of column 1's coefficients u';
       n = len(N); D = rs(N, n - 15); q = (2^31 + D) div (2 D), which is
       2^30 / D rounded half up
     - N exact, 31 to 35 bits; D in [2^14, 2^15]; q in [2^15, 2^16]
   * - 16
     - lambda2 = min(rs((E >> 14) q, n + 1 - 2 (len(M1) - 13)), lambda1)
     - E >> 14 up to 17 bits; the shift is -4 to 62

Step 16 divides the energy of column 1 by the squared norm of its
coefficients: E >> 14 is the energy at output scale divided by 2^14, and
q / 2^30 is the reciprocal of N at 2^(n - 15). The minimum with lambda1 only
acts when the two singular values are equal or nearly so, where the rounding
of E can lift lambda2 above lambda1 by a few parts in 10^4. A zero tone has
lambda1 = 0, so it gets lambda2 = 0 from the same minimum.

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
     - The test weighs the energy of column 0's rows 0 to r - 1 against
       (2^5)^2 at output scale, with each row counted as 4^len(mag(x(k)))
       from pass 1. Let Lu be the largest of those lengths, n1 the number of
       nonzero upper rows of length Lu and n2 the number of length Lu - 1,
       and a = len(M0) - 8 - Lu. The rule fires when a >= 2, when a = 1 and
       4 n1 + n2 <= 16, or when a = 0 and 4 n1 + n2 <= 4. Rows of length
       Lu - 2 or less are not counted. Whenever it fires, every part of the
       upper rows is below 2^5 at output scale before rounding, and their
       energy is below 3 x (2^5)^2. The upper rows are then written as zero, and
       column 1 takes its phase from -V(0,1): p is taken from row 0 and ph
       is negated, so V(0,1) is real and not positive. In 1-based terms this
       is column 1 and v(1,2).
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
   * - Rank one and lambda2
     - lambda2 is taken from the rows of A u for column 1, also when the
       rank-one rule replaces the column, so it stays the Rayleigh quotient
       of the computed direction.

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
     - theta, K rho x 1/K, rho and lambda1
     - CORDIC
   * - 69 to 86
     - CORDIC
     - Rotation by theta
     - theta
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
     - Pass 1 of column 0, row maxima and upper-row counts at 123 to 137
     - u'
   * - 132 to 147
     - MAC
     - Pass 2 of column 0, V(k,0) written at 139 to 153
     - row maxima
   * - 148 to 156
     - MAC, shifter
     - p and ph of column 1 (row 0 when column 0 is degenerate)
     - degenerate test
   * - 153 to 161
     - MAC, shifter
     - Rank-one row pair: \|v\|^2 kept at 159, -a v at 161
     - V(k,0)
   * - 157 to 169
     - MAC, shifter
     - u conj(ph) of column 1, twice
     - ph
   * - 169 to 184
     - MAC
     - Pass 1 of column 1, row maxima at 176 to 190
     - u'
   * - 185 to 188, 193 to 196
     - MAC, shifter
     - N = \|u'\|^2 of column 1, kept at 193, normalized to D at 196
     - u'
   * - 189 to 204
     - MAC
     - Pass 2 of column 1, V(k,1) (or the rank-one row pair) written at
       196 to 210
     - row maxima
   * - 197 to 213
     - divider
     - q = 2^30 / D, rounded half up
     - D
   * - 196 to 214
     - squarer
     - Energy E of column 1, two parts per row
     - V(k,1)
   * - 205 to 222
     - load
     - ``load_ready`` high, the next tone may load
     - last read of the tone
   * - 215 to 222
     - MAC, shifter
     - (E >> 14) q, lambda2 at 221, the minimum with lambda1 at 222
     - E, q
   * - 223
     - control
     - ``v_valid`` rises, the next tone may start
     - last write

The MAC takes 119 issues in the 223 steps and the CORDIC is busy in 54. The
chain of three CORDIC operations (steps 23 to 86) is the longest serial part
at the start, and the column passes, the energy and the final product fill
the rest. Column 1's second pass follows its first directly, because the
rank-one row pair is formed earlier from column 0 and the pass no longer
waits for the rank-one test. The reference model holds the same table
(``SCHEDULE`` in the model, whose step names match the sequencer's
constants). It counts 227 cycles from beat 0 to ``v_valid``
(``cycles_per_tone``) and 224 cycles between tone starts (``tone_interval``),
which is within the angle engine's 225.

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
   * - Squarer (in ``cbf_lane_math``)
     - One 15-bit signed square per step in two halves (15 x 7 and 15 x 8),
       registered before they are joined, then a 31-bit accumulator. It
       takes the real part of a written row of column 1, then its imaginary
       part.
   * - Divider (in ``cbf_lane_math``)
     - Restoring division of 2^31 + D by 2 D, one quotient bit per step over
       17 steps, with the bits of D shifted in as the dividend's low part

The sequencer keeps a second counter one step ahead of the step counter. The
MAC operand selects, the tone entry indices and the shift amounts are decoded
from it into registers, so a decoded step reaches the datapath from a
flip-flop.

Size and timing
---------------

Two trial syntheses of the stage alone give the figures below. The first is
the project's synthesis, flat, without scan, onto the kit's LVT cells at the
slow corner with a 900.9 ps clock and 27 ps of setup uncertainty. The second
is a generic Yosys run (``synth -flatten``) that counts technology-free
cells. Both are estimates: the project's own flow, placement and buffering
will change them. The columns compare the stage before and after the
lambda2, degenerate-rule and theta changes described above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Cells, project synthesis
     - 13,336
     - 14,241
   * - Flip-flops
     - 2,238
     - 2,525
   * - Area, um^2
     - 1,783.5
     - 1,960.3
   * - Slack by the synthesis estimate of the layout
     - +14 ps, MAC first multiplier stage
     - -56 ps, MAC second multiplier stage and shifter to ``p_im``
   * - Same, synthesis at high effort
     - not run
     - 0 ps (13,874 cells)
   * - Cells, generic Yosys synthesis
     - 16,785
     - 19,013

The squarer, its accumulator, the divider, the row-pair registers and the
wider operand selects add about 900 cells and 290 flip-flops. None of them is
on a critical path. A static timing run on the synthesized netlist, without
wires, gives the new registers a worst slack of +79 ps (the squarer's first
stage, 15 x 8 bits), against +11 ps for the MAC in the same netlist. The
paths that miss in the estimate above are unchanged logic, and their slack
moves by tens of picoseconds from one synthesis run to the next. The CORDIC's
rotation starts from a registered theta, so the rounding adder stays out of
its angle path.

The stage remains well above the 8,000 to 10,000 cells planned for one math
stage. The tone and output registers alone hold 960 flip-flops with load
enables, and the four multipliers with their pipeline registers take most of
the MAC. The load enables of the tone register fan out to 256 flip-flops
from ``load_valid`` and are left to the buffering of the project's flow.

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
   * - Directed tones (degenerate cases, input extremes, a strong nearly
       rank-one tone, small upper rows with a large energy)
     - 19 of 19 bit-exact
   * - Random tones, beats back to back, ``v_ready`` high
     - 600 of 600 bit-exact; 227 cycles from beat 0 to ``v_valid`` for a
       tone that found the stage idle, 223.97 cycles between beat 0s on
       average
   * - Random tones, random beat gaps and ``v_ready`` stalls
     - 600 of 600 bit-exact
   * - Random tones on the degenerate paths (rank one, zero last rows,
       sparse tones, column 0 on the last antenna)
     - 300 of 300 bit-exact; 102 take the rank-one rule, 52 the degenerate
       column rule, 78 have g01 = 0 and 3 are zero tones
   * - Output guarantees of every expected result in the three case files
     - No fault in 919 tones
   * - Further random tones from another seed
     - 2,000 of 2,000 bit-exact
   * - One expected digit changed
     - The testbench reports FAIL
   * - RTL step constants against the model's schedule
     - Equal, and reported as different when one constant is moved
   * - Committed vectors against a fresh run of the generator
     - Equal, and a changed copy is told apart

The netlist of the trial synthesis in the previous section, simulated with
the kit's cell models and without timing, matched the same case files bit
for bit: 19 directed tones, 600 random tones back to back and with gaps, 300
tones on the degenerate paths and 2,000 further random tones.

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
     - 1 - 1.0e-6
     - 1 - 4.9e-9
   * - Lambda error relative to lambda1
     - 2.5e-4
     - 2.3e-5
   * - lambda2 error relative to lambda2, for lambda2 > lambda1 / 100
     - 5.6e-4
     - 6.1e-5

The same script runs the directed degenerate tones, checks the output
guarantees of every tone (rows at and above nt zero, parts below 2^14, column
norms at most 2^15, real non-negative last row of column 0, lambda order) and
reports FAIL when the model's columns are swapped.

Accuracy bounds
---------------

lambda1 carries the CORDIC's relative error of about 2^-15. lambda2 carries
a relative error from the rounding of column 1 to 13 bits and of E to 17
bits, below 2^-10 and at most 5.6e-4 in the random run above, plus the term
eps^2 lambda1 for a direction error eps of column 1. That term stays below
one LSB^2 for every tone that 12-bit inputs allow, so lambda2 holds a few
parts in 10^4 down to the integer resolution of the result. For the strong
tone with H(0,.) = (2000, 1000) and H(1,.) = (1000, 516), lambda2 is 163,
against 163.42 from the floating-point SVD, where (t - rho) / 2 gave 0.

Column 1 loses accuracy as sigma2 / sigma1 falls, because a rounding error
of w of about 2^-16 reaches column 1 multiplied by sigma1 / sigma2. The
median angle error is about 2^-15.5 sigma1 / sigma2 radians and the worst
about four times more. The worst case therefore reaches one step of the MU
codebooks' finest angles (pi / 256, 0.7 degrees) near
sigma2 / sigma1 = 2^-7, and the median near 2^-9. Below about 2^-11 the
rank-one rule replaces the column by a vector orthogonal to column 0, which
is exact for Nt = 2 but an arbitrary direction of the orthogonal complement
for larger Nt. Moving the rank-one threshold up to 2^-7 would therefore not
help above Nt = 2, and it is left at 2^-11.

``test_model.py --sweep 1000`` builds strong tones (largest part 2000) with
a fixed sigma2 / sigma1 and random singular vectors, nt 2 to 8, and compares
the model with a floating-point SVD of the quantized tone. The third column
repeats the lambda2 figure with the former (t - rho) / 2.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - sigma2 / sigma1
     - lambda2 error, median and largest
     - Same with (t - rho) / 2
     - Column 1 angle, median and worst
   * - 2^-7
     - +0.000 dB, 0.007 dB
     - -1.74 dB, with lambda2 = 0 on some tones
     - 0.20, 0.82 degrees
   * - 2^-8
     - +0.000 dB, 0.024 dB
     - lambda2 = 0 on most tones
     - 0.36, 1.65 degrees
   * - 2^-11
     - +0.008 dB, while lambda2 of about 1.5 LSB^2 is set by the integer
       rounding of the result
     - lambda2 = 0 on most tones
     - 3.1 degrees, and up to 88 degrees where the rank-one rule replaces
       the column
