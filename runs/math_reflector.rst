Reflector QR trials
===================

The math stage evaluates the QR of A = H^H in closed form on exact integers
(``doc/math_stage.rst``). This record gives two trials that instead apply
the two Householder reflectors entry by entry, as the specification names
them, and judges them at model level against a floating-point SVD. Both are
models only, and neither is in the RTL.

Both trials use the LAPACK form of the first reflector with the present
pivot. With beta = -sign(Re a(0)) sqrt(n) and d = beta - a(0), the reflected
second column is H1^H b = b - t v with v = a - beta e0 and

   t = (gamma - beta b(0)) conj(d) / (beta Dr),   Dr = \|d\|^2.

Row 0 of H1^H b is r12 = b(0) + t d, and rows 1 to 7 form z. The stage's
17-bit block format holds z, and beta2 = \|z\| comes from the present root.
Q e0 = a / beta, and Q e1 = H1 [0; z] / beta2 is formed as
w = [0; z] - t2 v with t2 = (a^H [0; z]) d / (beta Dr), again in the block
format. The CORDIC Jacobi step runs on the real R = [[\|beta\|, \|r12\|],
[0, \|beta2\|]], and its vectoring gives lambda1 without the reciprocal of n.
The weights of V are cos(theta) \|r12\| \|beta2\| sign(beta) on a and
sin(theta) \|beta\| conj(r12) on w for column 0, and -sin(theta) and cos(theta)
in their places for column 1. The phase step, the output rounding, the
degenerate rules and lambda2 are those of the present model, and a tone with
det = 0 takes the present rank-one path.

The cancellation is in z = b - t a. Its rows have a norm of about sigma2,
while b and t a are of size sigma1, so a relative error of t, beta or the
reciprocal reaches z multiplied by sigma1 / sigma2.

Widths
------

Every rounding is half up. A width is the number of mantissa bits, and a
mantissa can round up to 2^bits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Attempt 1
     - Attempt 2, least
     - Attempt 2, flat
   * - beta (root of n on a radicand of twice the width)
     - 18 (19-bit result)
     - 22
     - 26
   * - d, Dr, beta Dr and the numerator of t
     - 17
     - 23
     - 26
   * - 1 / (beta Dr)
     - 17 (18-bit divider result)
     - 23 (one Newton step)
     - 26 (one Newton step)
   * - t
     - 18 (20-bit operand)
     - 22
     - 26
   * - r12, a^H [0; z], t2, d and 1 / (beta Dr) for t2
     - 17, t2 18
     - 17, t2 18
     - 17, t2 18
   * - z and w
     - 17-bit block
     - 17-bit block
     - 17-bit block

In attempt 2 the reciprocal takes the present divider's 18-bit result r0 on
the top 17 bits of y = beta Dr and then r1 = r0 (2 - y r0) on the MAC, which
leaves an error of about 2^-34. The least widths were found by a search on
the accuracy run's tones: all four widths together from 20 up, then each one
lowered alone with the others at the least common width (23), then the four
least values together. The flat widths are the least common width from which
no column figure rises above its level at 36 bits. From 25 bits up the 2^-12
figure moves only between 2.2e-4 and 2.6e-4, and the near-rank-one figure
settles at 3.2e-4 from 26 bits.

Accuracy
--------

Both runs below were made at 16:22 and 16:28 on the model of ``c06d82d``.
The run ``python3 runs/math_reflector_trial.py --count 2000 --seed 5
--search --low 20 --high 30`` draws the accuracy run's tones (2,000 a ratio,
seed 5, the same tones as the unit test) and gives the worst column angle in
rad. The run ``python3 runs/math_reflector_trial.py --count 2000 --seed 5
--attempt2 26,26,26,26`` gives the flat column of attempt 2 on the same
tones. The last row is a set of 1,983 further integer tones in which chain 1
is an exact multiple of chain 0 but for one entry off by one LSB (measured
ratio 3.1e-5 to 0.0055). It is not part of the search's bound.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 14 14

   * - sigma2 / sigma1
     - Measured ratio
     - Present
     - Attempt 1
     - Attempt 2, least
     - Attempt 2, flat
   * - 1 (subspace)
     - 1
     - 2.0e-4
     - 1.9e-4
     - 1.9e-4
     - 2.0e-4
   * - 2^-2
     - 0.25
     - 2.8e-4
     - 2.3e-4
     - 2.3e-4
     - 2.3e-4
   * - 2^-4
     - 0.060 to 0.064
     - 2.3e-4
     - 2.4e-4
     - 2.3e-4
     - 2.3e-4
   * - 2^-6
     - 0.014 to 0.018
     - 2.4e-4
     - 8.0e-4
     - 2.1e-4
     - 2.1e-4
   * - 2^-8
     - 0.0027 to 0.0059
     - 2.3e-4
     - 2.7e-3
     - 2.3e-4
     - 2.4e-4
   * - 2^-10
     - 1.5e-4 to 0.0036
     - 2.3e-4
     - 1.1e-2
     - 3.2e-4
     - 2.3e-4
   * - 2^-12
     - 2.5e-5 to 0.0030
     - 2.0e-4
     - 3.5e-2
     - 9.4e-4
     - 2.2e-4
   * - Zero column
     - 0
     - 5.0e-4
     - 5.0e-4
     - 5.0e-4
     - 5.0e-4
   * - Near rank one
     - 3.1e-5 to 0.0055
     - 2.9e-4
     - 6.5e-2
     - 1.9e-3
     - 3.2e-4

Attempt 1 fails from 2^-8 down. Its error grows as sigma1 / sigma2: the
worst product of the column error and the measured ratio is 8.9e-6 to
1.25e-5 at every ratio from 2^-6 to 2^-12, so the error is about 1.2e-5
sigma1 / sigma2 (2^-16.3 sigma1 / sigma2). In attempt 2, t or beta alone at
21 bits fails again (1.3e-3 and 1.6e-3). At the least widths attempt 2 keeps
the bound but is not flat (9.4e-4 at 2^-12, and 1.9e-3 on the near-rank-one
set). The flat widths are flat only for the tones drawn: a tone whose
measured ratio lies further below 2.5e-5 than the drawn ones needs one more
bit for each halving of the ratio, whereas the closed form stays flat at any
ratio.

The accuracy run's psi bound (1.5e-3) fails at 2^-12 with 2.3e-3 in every
run of attempt 2 (22 to 36 bits), and the worst tone gives the same at 60
bits. The worst tone
(Nt = 4, Nc = 1, ratio 1.3e-3) has a column error of 7.6e-5, and its psi
error comes from the 13-bit output rounding of entries of about 200 LSB. The
output scale of a column differs from the present model's by a factor below
two, so the rounding lands differently, and the present model gives 7.5e-4
on the same tone. The search therefore bounds only the column and subspace
angles. The psi figures of the near-rank-one set (above 1 rad for every
model, the present one included) come from the degenerate rule, which zeroes
small upper rows, and are not bounded.

Schedule
--------

The trial script holds attempt 2's operations as a list (unit, issue count
or busy steps, and the lag to each dependency) and schedules them step by
step. The MAC takes one issue a step and interleaves the issues of different
operations, a value is usable 7 steps after its last issue (8 when it is
normalized by its own length), a root takes one step a result bit, the
divider 1 + 17 steps and the CORDIC 18. Operands wider than 20 x 19 bits take
one issue per pair of slices (17-bit slices below a signed top slice), so
every wide scalar of attempt 2 takes two slices. z and w each take two passes
as c does now. Priorities are the distance to the end, and the best of 300
randomly perturbed priorities is kept. On the present stage's operations the
same scheduler reaches v_valid at step 207 (220 without the perturbation),
against 221 in the present table, so its counts lean low.

The counts below are for the flat widths (26 bits), from the second run
above. At the least widths the counts are 4 steps lower in (a) and 2 in (b)
and (c), because only the root is shorter.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Units
     - v_valid at step
     - Dependency bound
     - MAC issues
     - Over 255
   * - (a) Present units
     - 351
     - 341
     - 225
     - 96
   * - (b) Root and reciprocal two bits a step
     - 324
     - 311
     - 225
     - 69
   * - (c) As (b) with a second MAC
     - 266
     - 264
     - 225
     - 11

The tone interval is one step more than the v_valid step (222 now), so
v_valid must come by step 255 to stay within 256 cycles. Attempt 2 does not
fit under (a) or (b), and even their dependency bounds (341 and 311) miss by
86 and 56 steps, so no schedule of these operations fits. Under (c) it misses
by 11 steps (9 for its dependency bound).

The present stage takes 175 MAC issues and attempt 2 takes 225. The
reflector scalars add 26 (Dr, beta Dr, the Newton step, the numerator, t and
r12), and a^H [0; z], t2 and the rows of w add 39. The rows of z and
\|z\|^2 take 49 in place of the 64 of c, and a second coefficient issue
replaces the issue of Delta x 2^33 / n.

The critical path under (a) is serial from the norm sums to v_valid:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Steps
     - Unit
     - Work
   * - 0 to 13
     - MAC, scalar
     - Norm sums and pivot
   * - 16 to 42
     - root
     - beta, 27 bits
   * - 43 to 104
     - MAC, divider
     - d, Dr, beta Dr, reciprocal (66 to 83), Newton step, t
   * - 112 to 166
     - MAC
     - Both passes of z, \|z\|^2
   * - 174 to 192
     - root
     - beta2
   * - 193 to 241
     - scalar, MAC, CORDIC
     - Jacobi vectoring and rotation
   * - 242 to 351
     - MAC
     - Weights, phase rows, output passes, v_valid

The front of the present schedule reaches the Jacobi step at step 63.
Attempt 2 reaches it at step 193, because beta, the reciprocal, t, z and
beta2 lie in one chain. The V passes and the angle engine are unchanged, so
the back of the schedule is the same length in both.

What was not run
----------------

No RTL, synthesis or cell count was made for either trial. Attempt 2 needs a
root with a 52-bit radicand, a 26-bit Newton path, a 64-bit accumulator that
holds b(k) shifted against t a(k), and more sequencer steps. Its size against
the 110,000-cell limit is not known. Single-pass z and w with a block
exponent taken from det and n, row-by-row \|z\|^2 and a Jacobi step on
sqrt(det) were not modeled. The least widths hold for these tones only, with
no bound proved.
