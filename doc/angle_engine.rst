Angle engine
============

The angle engine (``cbf_angle_engine``, instance ``u_angle`` of each lane)
turns the beamforming matrix V of one tone into the quantized phi and psi
angles of the compressed beamforming report. It takes V from the math stage,
holds it in its own registers while the math stage works on the next tone, and
runs the Givens decomposition of IEEE Std 802.11-2020 (Compressed beamforming
feedback matrix, HT PHY clause) on two vectoring loops. The phi loop
(``u_phi_loop``) removes the phase of each row, and the psi loop
(``u_psi_loop``) rotates each row into the column's accumulated magnitude.
Followers repeat every micro-rotation of a loop on the column 2 entries of the
same rows. A tone takes 225 cycles at every Nt and Nc, so all lanes stay in
step.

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
   * - ``v_valid``, ``v_ready``
     - in, out
     - 1, 1
     - Handshake from the math stage, a tone moves when both are high
   * - ``v_data``
     - in
     - 576
     - V(k,c) at bits 36(2k+c)+35 to 36(2k+c), imaginary part high, 18 bits
       each at 2^15 per unit
   * - ``v_lambda1``, ``v_lambda2``, ``v_meta``
     - in
     - 32 each
     - Passed through unchanged with the tone
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Handshake to the packer, the outputs hold while ``out_ready`` is low
   * - ``out_angles``
     - out
     - 208
     - Angle indices in the standard order, first index at bit 0, each least
       significant bit first, zero above ``out_angle_bits``
   * - ``out_angle_bits``
     - out
     - 8
     - Number of angle bits, 0 to 208
   * - ``out_lambda1``, ``out_lambda2``, ``out_meta``
     - out
     - 32 each
     - The tone's pass-through fields

``v_ready`` is high while the engine is idle, and in the last cycle of a tone
when the packer can take the finished tone, so a new tone can start in the
cycle after the previous one ends. The engine reads nt (bits 11:8), nc (13:12)
and the codebook (15:14) from ``v_meta``. An nt below 2 is taken as 2 and one
above 8 as 8, and column 2 is processed only when nc is 2.

A reset drops the tone in the engine and the one in the packer. In the first
cycle after ``rst`` falls, ``v_ready`` is high and ``out_valid`` low, and a
tone offered in that cycle is taken.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - V registers
     - 16 complex entries of 18-bit two's complement at 2^16 per unit. The
       input is shifted left by one on load, which is exact because every
       input part is below 2^14.
   * - Loop x and y
     - 18-bit two's complement, the operand shifted left by 0 to 15 bits so
       that its larger part lies between 2^14 and 2^15. A vector of length
       2^15 x sqrt(2) grows to 1.647 x 46,341 = 76,300 during a vectoring,
       which fits.
   * - Followers
     - 18-bit two's complement at 2^16 per unit. A column norm of 1.0 grows to
       1.647 x 2^16 = 107,937 during a vectoring, which fits.
   * - Angle accumulator
     - 18-bit two's complement in units of 2 pi / 2^18, so a quadrant is 2^16
   * - Micro-rotations
     - 12 per vectoring, i = 0 to 11
   * - atan table
     - atan(2^-i) in angle units, rounded: 32768, 19344, 10221, 5188, 2604,
       1303, 652, 326, 163, 81, 41, 20

Vectoring
---------

A vectoring takes an operand (x, y) and any number of follower pairs (a, b).
It runs as follows:

1. On load, the quadrant q is chosen so that (x, y) lies in
   [q pi/2, (q+1) pi/2), and the operand and every follower pair are rotated
   by -q pi/2. This rotation is exact (a swap and negations), so the loop
   always starts with x > 0 and y >= 0.
2. Also on load, the operand alone is shifted left by s bits, the shift that
   brings the larger of its parts as read to bit 14 (0 when a part already
   reaches bit 15). A negative part counts as its inverse, which is its
   magnitude less one, so the shift can be found beside the pre-rotation.
   The angle does not depend on the scale, and at full range the rounding of
   the shifts below stays small against the operand however small the entry
   is.
3. Each of the 12 cycles that follow is one micro-rotation. If y >= 0, then
   x += y >>> i, y -= x >>> i, both from the values before the step, and the
   angle grows by atan(2^-i). Otherwise the signs are reversed. The followers
   apply the same step with the sign of the loop's y in the same cycle. The shifts are arithmetic and round towards
   minus infinity.
4. The accumulated residual is clamped to [0, 2^16 - 1] and joined with q,
   which gives the 18-bit angle in [0, 2 pi).
5. The magnitude x and the followers are multiplied by about 1/K in two
   pipeline stages. The first stage forms (v >>> 1) + (v >>> 3) - (v >>> 6)
   and, in 10 bits, (v >>> 14) - (v >>> 9) - (v >>> 12), and the second adds
   them. The constant is 0.6072388, which is 2.3e-5 below 1/K for 12
   iterations, so a value that is corrected again and again never grows.
6. The corrected magnitude is shifted right by s, rounding halves up, which
   returns it to 2^16 per unit for the write-back. The followers keep their
   scale throughout.

A phi vectoring takes (Re V(k,c), Im V(k,c)) with V(k,2) as follower when
c = 1. It writes the corrected magnitude back as Re V(k,c) and the rotated
follower back as V(k,2). A psi vectoring of column c takes
(Re V(c,c), Re V(l,c)), the column's accumulated magnitude and the row's
magnitude after its phi removal. For column 1 it carries the row pair
(V(1,2), V(l,2)) as two followers, one for the real parts and one for the
imaginary parts. It writes the accumulated magnitude back as Re V(c,c). The
last row Nt has no phi, and its psi operand is the real part of V(Nt,c).

Held vectorings
~~~~~~~~~~~~~~~

When x or y of the operand is zero, the vector lies on an axis and its angle is
exactly q pi/2. The loop and its followers then hold their loaded values for
the 12 iteration cycles, and the gain correction is skipped because nothing
picked up the gain. The operand shift of step 2 is undone exactly, because
the bits that step 6 drops are zero. The operand (0, 0) is the zero vector of the second review's rule (C3). It
takes q = 0, so it gives angle 0 and leaves the followers unchanged. Every
vectoring takes the same number of cycles whether it holds or not.

The rule makes the angles of real entries and of the pi/2 psi of an unheard
antenna exact. A held vectoring is no less accurate than a rotating one, and
it keeps exact codewords at 0, pi/2, pi and 3 pi/2 (for example phi = pi is
index 256 in MU 9/7, not 255).

Quantizer
---------

With an angle A in units of 2 pi / 2^18, the indices are:

* phi with b bits: the top b bits of A, so phi wraps modulo 2^b.
* psi with b bits: for q = 0, the residual shifted right by 16 - b. For q = 1
  (psi of pi/2 or more) the top index 2^b - 1, and for q = 2 or 3 (psi below
  0) index 0.

Because the residual is clamped inside its quadrant, a phi just above 0 never
wraps to the top index and a psi just below pi/2 never reaches 2^b.

Accuracy
--------

One vectoring differs from atan2 of its own operands by at most

   E(m) = 5.46e-4 rad + 17 / m rad

where m is the operand's magnitude in LSB as the loop runs it, after the
operand shift. The first term is the CORDIC residual atan(2^-11) = 4.88e-4
rad plus the rounding of the atan table. The second term bounds the rounding
of the shifts. Each iteration adds at most 1.41 LSB of error to the vector,
which later iterations grow by at most K, so 12 iterations give at most 27.9
LSB against a magnitude of K m. The operand shift brings the larger part of
every rotating operand to 2^14 or more, so m is at least 16,384 and E is at
most 5.5e-4 + 1.0e-3 = 1.6e-3 rad, 13% of the 0.0123 rad bin of MU 9/7,
however small the entry. An index can therefore differ from the ideal
codeword of the loop's operands only when the exact angle lies within E of a
bin edge.

The model accuracy run (``tests/unit/angle/test_model.py``, 2,000 random
unitary tones, half of them 8x2 and half with nt 2 to 8 and nc = 1, MU 9/7,
seed 7) measured:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - Vectorings outside E(m) (33,994 vectorings)
     - 0
   * - Largest rounding term
     - 0.94 / m rad
   * - Index different from ideal quantization of the loop's operands
     - 636, all within E(m) of a bin edge
   * - phi before quantization against the float decomposition, worst and median
     - 6.0e-2 and 2.7e-4 rad
   * - psi before quantization against the float decomposition, worst and median
     - 3.1e-3 and 2.5e-4 rad
   * - Indices different from the quantized float decomposition
     - 741 of 33,994 (2.2%)
   * - Chordal error of V rebuilt from the engine's indices, worst and median
     - 0.0159 and 0.0089
   * - Chordal error of V rebuilt from the float decomposition's indices
     - 0.0166 and 0.0089

The worst phi errors against the float decomposition belong to small column
2 entries, 0.005 of the column on the worst tone. The followers that carry
column 2 through column 1's vectorings keep their scale, and their shifts
round by up to about 28 LSB over a vectoring, which moves the phase of so
small an entry. The rebuilt matrix stays as close to the input as the float
decomposition's, as the chordal errors show. Random unitary tones seldom
put column 1 on one antenna, so this run cannot show the loss that the
next check looks for.

The check of the whole model (``tests/unit/angle/test_svd.py``) sends each
tone as a sounding of one tone through the model's ingest parser, math stage
and angle engine, rebuilds V from the indices, and takes the sine of the
angle between each rebuilt column and the right singular vector of H from
numpy's SVD. A column fails when that sine exceeds the one of V rebuilt from
the standard's quantized angles of the true V on the same tone by more than
0.04. The tones are the five of the bench run ``accuracy`` and 20,000 random
full-rank tones of seed 25 shaped like the first: Nt 3 to 8, chain 0 at
least 500 LSB on antenna Nt and at most 40 LSB on each other antenna, chain
1 on the other antennas with parts up to 60 to 2,047 LSB. The default run
takes 17 s and measured:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Result
   * - Column 2 of the five tones, and of the standard's angles
     - 0.009, 0.018, 0.022, 0.008, 0.011, against 0.006, 0.009, 0.007,
       0.005, 0.007
   * - Worst excess over the standard's angles, column 2
     - +0.020 (random tone 4580, Nt 4)
   * - Worst excess over the standard's angles, column 1
     - +0.012 (random tone 4875, Nt 3)
   * - Columns above the bound
     - 0 of 20,005 tones
   * - The same run with the operands at register scale (``--unscaled``)
     - 96 tones above the bound, worst +0.156 (tone 1); FAIL
   * - 100,000 random tones each of seeds 25 and 26 (``--tones 100000``)
     - worst +0.031 and +0.032, one tone of each above +0.03, none above
       the bound

On the worst tones the math stage gives column 1's upper rows as 8 to 18
LSB. The float decomposition of the math stage's own V already puts column
2 of those tones 0.024 to 0.028 from the singular vector, and the loops add
the rest.

The math stage's degenerate-column rule, which writes column 1's upper rows
as zero when their energy stays within (2^5)^2 at output scale
(:doc:`math_stage`, Degenerate tones), is still needed. With the rule taken
out of the model, the same check finds 61 of its 20,005 tones above the
bound, worst +0.145 on a Nt = 3 tone whose upper rows leave the math stage
as 3 LSB, although that V lies within 1e-4 of the singular vectors. V holds
such rows only to the nearest LSB, and psi(Nt,1) near pi/2 grows that
rounding into column 2 by |V(Nt,1)| over the upper rows' norm, about 1,200
on that tone.

Schedule
--------

A slot is 15 cycles, in which each loop does one vectoring.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action of each loop
   * - 0
     - Read the operands from the V registers, choose the quadrant and the
       operand shift, pre-rotate and shift, and load ``x_reg``, ``y_reg``,
       ``angle_reg`` and the followers
   * - 1 to 12
     - Micro-rotation i = cycle - 1
   * - 13
     - Quantize the angle into the index registers, and the first gain stage
   * - 14
     - Second gain stage, shift the magnitude back, write back into the V
       registers

The quantized angle is registered 13 cycles after the operand load, and the
corrected magnitude 14 cycles after it, inside the bound of 15. The next slot
reads the written values in its cycle 0. The entries that a slot reads are
decoded from the next cycle's slot number and registered as one-hot selects,
so the operand read in cycle 0 starts from registers.

The slots follow a fixed order that every tone uses, shown here at Nt = 8 and
Nc = 2. Cycles count from the first cycle after the tone is taken.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 18 16 28

   * - Slot
     - Cycles
     - Phi loop
     - After
     - Psi loop
     - After
   * - 0
     - 0 to 14
     - phi(1,1)
     -
     -
     -
   * - 1
     - 15 to 29
     - phi(2,1)
     -
     -
     -
   * - 2
     - 30 to 44
     - phi(3,1)
     -
     - psi(2,1)
     - phi(1,1), phi(2,1)
   * - 3
     - 45 to 59
     - phi(4,1)
     -
     - psi(3,1)
     - psi(2,1), phi(3,1)
   * - 4
     - 60 to 74
     - phi(5,1)
     -
     - psi(4,1)
     - psi(3,1), phi(4,1)
   * - 5
     - 75 to 89
     - phi(6,1)
     -
     - psi(5,1)
     - psi(4,1), phi(5,1)
   * - 6
     - 90 to 104
     - phi(7,1)
     -
     - psi(6,1)
     - psi(5,1), phi(6,1)
   * - 7
     - 105 to 119
     - phi(2,2)
     - psi(2,1)
     - psi(7,1)
     - psi(6,1), phi(7,1)
   * - 8
     - 120 to 134
     - phi(3,2)
     - psi(3,1)
     - psi(8,1)
     - psi(7,1)
   * - 9
     - 135 to 149
     - phi(4,2)
     - psi(4,1)
     - psi(3,2)
     - phi(2,2), phi(3,2)
   * - 10
     - 150 to 164
     - phi(5,2)
     - psi(5,1)
     - psi(4,2)
     - psi(3,2), phi(4,2)
   * - 11
     - 165 to 179
     - phi(6,2)
     - psi(6,1)
     - psi(5,2)
     - psi(4,2), phi(5,2)
   * - 12
     - 180 to 194
     - phi(7,2)
     - psi(7,1)
     - psi(6,2)
     - psi(5,2), phi(6,2)
   * - 13
     - 195 to 209
     -
     -
     - psi(7,2)
     - psi(6,2), phi(7,2)
   * - 14
     - 210 to 224
     -
     -
     - psi(8,2)
     - psi(7,2), psi(8,1)

In each slot the two loops touch different V entries. The schedule takes
15 x 15 = 225 cycles at every Nt and Nc. An operation on a row beyond Nt, a phi
of row Nt and every column 2 operation when nc = 1 are skipped. The loop then
holds, nothing is written back and no index is stored. For Nt = 2 and nc = 2 only
column 1's angles exist, because column 2 would need rows 2 to Nt - 1 for its
phi and rows 3 to Nt for its psi.

Angle packer
------------

In the last cycle of a tone the engine hands the tone to the packer
(``u_packer``), if the packer is free, and can take the next tone in the same
cycle. The packer keeps the tone's nt, nc, codebook and pass-through fields,
and reads the indices straight from the engine's index registers while the
next tone runs. It walks the 26 index positions in the standard order from
phi(1,1), skips the positions that the tone does not have, and shifts each
index into the top of ``out_angles``, least significant bit first and two
bits a cycle. After the last index it shifts in zeros until 208 bits have
entered, which brings phi(1,1) down to bit 0. Then ``out_valid`` rises, and
the fields hold until ``out_ready``. If the packer still holds a tone that
the lane's output has not taken, the engine waits in the last cycle of its
next tone.

Note that the index registers are read after the next tone has started. The
walk reaches every index before the next tone rewrites it. The closest case is
psi(2,1) of an 8x2 MU 9/7 tone, which is read in cycles 35 to 38 after the
hand-over and rewritten at the end of cycle 43. A change to the slot order or
to the packing rate must keep this margin.

The packing takes 117 cycles for an 8x2 MU 9/7 tone and at most about 130
cycles for any tone, well inside the 225 cycles of the next tone. The testbench
measures 353 cycles from taking a Nt = 2 SU 4/2 tone to ``out_valid``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Register
     - Bits
     - Content
   * - ``v_re``, ``v_im``
     - 32 x 18
     - The tone's V, updated after every vectoring
   * - ``x_reg``, ``y_reg``, ``angle_reg``
     - 3 x 18
     - Loop state, one set in each vectoring loop
   * - ``phi_shift``, ``psi_shift``
     - 2 x 4
     - Operand shift of each loop's vectoring
   * - ``phi_pick``, ``psi_pick``, ``phi_follower_pick``,
       ``psi_follower_pick``, ``psi_top_second``
     - 16 + 16 + 8 + 8 + 1
     - One-hot operand selects of the current slot, loaded every cycle
   * - Follower ``a_reg``, ``b_reg``
     - 2 x 18
     - One pair in the phi follower, two in the psi followers
   * - Gain stages
     - 18 + 10
     - One pair for each of the 8 corrected values
   * - ``phi_indices``, ``psi_indices``
     - 117, 91
     - Indices by slot
   * - Packer fields
     - 208 + 96 + 7
     - ``out_angles``, the pass-through fields, nt, nc and codebook
   * - ``busy``, ``slot``, ``cycle``, ``iteration``, ``iterating``, packer
       ``full``, ``packing``, ``out_valid``
     - control
     - Reset by ``rst``. Every other register is loaded before it is read,
       including the loops' and followers' iteration counters, which load with
       the operands.

Verification
------------

You run the unit tests with ``tests/unit/angle/run_unit.py``. It checks the
model on the directed cases, checks that the committed vectors in
``tests/cases`` match their generator, builds the Verilator testbench in
``build/angle`` and compares the RTL bit-exactly with the model. The runs
below come from that script.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Run
     - Result
   * - Directed cases with hand-worked codewords (21 tones)
     - All match, model and RTL
   * - Directed cases with a psi index that wraps instead of saturating
     - FAIL, as it must
   * - Model accuracy run (see Accuracy), and the same run without the gain
       correction
     - PASS, and FAIL as it must
   * - Rebuilt V of the whole model against the SVD of H (see Accuracy), and
       the same with the loops' operands at register scale on 2,000 random
       tones
     - PASS, and FAIL as it must (15 tones above the bound)
   * - RTL against the model, 1,200 random and 21 directed tones, every
       codebook, nt 2 to 8, nc 1 and 2, with random output stalls, long
       output bursts, and sparse input. A fifth of the random tones have
       zeroed entries, and a seventh are free-form with negative or complex
       last rows.
     - 0 mismatches in each of the three runs
   * - The same tones with a reset of 3 cycles every 4,999 cycles, a tone
       offered in the first cycle after each reset
     - 53 resets, 106 tones dropped in flight, 1,115 compared, 0 mismatches
   * - Cycles per tone, back-to-back tones
     - 225
   * - Operand load to quantized angle
     - 13 cycles
   * - The testbench with one corrupted expectation
     - FAIL, as it must

The directed cases cover psi = 0 and pi/2 in every codebook (an unheard first
antenna at Nt = 2 gives index 3 in SU 4/2), phi just above 0 and just below
2 pi, the zero pair at Nt = 4 in MU 9/7 with stream 1 only on antenna 3 and
stream 2 only on antenna 1, a zero tone, V = [e8 e7], a degenerate column 1
whose column 2 is moved into row Nt by psi(4,1) = pi/2, and three equal
magnitudes, whose psi(3,1) is 35.26 degrees only when the gain is corrected.
The testbench also checks that the outputs hold while ``out_ready`` is low.

Loop timing
-----------

``tests/unit/angle/loop_timing.py`` synthesizes ``cbf_vectoring_loop`` alone
with Yosys (``synth``, then ``abc -D 900`` on the SLVT cells of the SS
Liberty files and LVT flops) and times it with OpenSTA at the slow corner,
with a 900.9 ps clock, 27 ps of setup uncertainty, ideal clock and no wire
parasitics. The loop's adders are parallel-prefix adders
(``cbf_prefix_adder``), which the followers use as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mapping
     - Loop arrival
     - Slack
   * - SLVT logic, LVT flops
     - 727.6 ps
     - 136.2 ps
   * - LVT logic and flops (``LOOP_FLAVOURS=LVT``)
     - 857.6 ps
     - 7.0 ps

The worst path runs from the iteration register through the shifter and the
adder to ``x_reg``. Without the flop's 108 ps clock-to-output, the SLVT logic
takes about 620 ps of the 814 ps left after the uncertainty and 60 ps of flop
overhead. The figures leave out wires, so they are estimates until the
placed lane is timed. The followers' paths are not in this run. They have the
same shifter and adder, and take the sign from the loop's ``y_reg``.

Size
----

``loop_timing.py --engine`` maps the whole engine the same way, except that
the mapper also buffers high-fanout nets (no scan, no wires). It gives
13,656 cells, of which 1,707 are flops, and 1,885 um2. The V registers with
their read and write multiplexers, the eight gain stages and the three
followers take most of it. The same run times the engine's register-to-register
paths, with a worst slack of 96.8 ps, on the path from the slot counter
through the psi operand multiplexer and its zero test to the load of a psi
follower.
