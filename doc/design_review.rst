Design review
=============

The plan was reviewed before design work by readers who had no part in it.
Each finding below was shown with a failing case. The table gives the fix that
the design carries and the test or run that covers it. Bench runs are named
as in :doc:`verification`. Items R1 to R8 come from the first review, C1 to C3
from a second review of the plan, A1 to A5 from the review of the math
stage's first change of method, and Q1 to Q8 from the review of its present
plan (a QR of H^H in closed form with a Jacobi step on R), each made in the
same way before the stage's RTL was written. P1 and P2 come from the review
of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four exponents share one 256x32 word with no write mask. A lane could
       read slot 0's exponent before the word was written, and an
       end-of-sounding flush could overwrite exponents that lanes had not
       read yet.
     - serious
     - Ingest writes the whole exponent word with every tone from a register
       kept across soundings, starts slot 4j only after the four old slots at
       address j are read, and lanes read the exponent as a fourth load beat.
     - bench runs ``test=ring`` and ``test=gaps``; the datapath unit test's
       full-ring cases; the four-state reset run
   * - R2
     - The psi chain starts in slot 2 and ends in slot 15, so the angle stage
       needs 225 cycles, and without gain correction equal magnitudes give
       psi(3,1) = 23.2 degrees instead of 35.3.
     - moderate
     - 225 cycles planned, gain correction inside each 15-cycle vectoring.
     - the model's stage count, the angle unit test's cycle count, the
       directed equal-magnitude tone, the ``test=workload`` figure
   * - R3
     - A gated unit saw at most one clock edge of its synchronous reset, so
       its counters kept random values.
     - serious
     - Each clock gate's enable is forced on while its unit's reset stage is
       asserted, and the minimum reset length is specified (5 cycles).
     - bench on netlists from random starts (sign-off gatesim), the
       four-state reset simulation, the minimum-length reset in
       ``test=reset``
   * - R4
     - The ports stayed open for three cycles into reset, and a report cut by
       reset had no last beat.
     - moderate
     - Port flops are reset by the first tree stage and released after the
       last unit; the interface states the outcome of a cut report.
     - ``test=reset`` checks the cycle at which each port stops and resumes,
       and a beat in the first cycle after reset
   * - R5
     - A psi at pi/2 ends just above the range and wrapped to index 0; a psi
       just below 0 became the top index.
     - moderate
     - The psi index saturates, the phi index wraps.
     - directed vectors with hand-worked codewords in the angle unit test and
       in ``test=directed``
   * - R6
     - ``scan_out`` is tied low in the RTL but wired in the netlist, so plain
       equivalence fails; a chain ending on an unreset flop leaves
       ``scan_out`` unknown after reset.
     - moderate
     - Equivalence holds ``scan_en`` at 0 and leaves the scan outputs out;
       each chain ends on a reset flop.
     - the CI equivalence run; the scan shift simulation
   * - R7
     - The locked cell ceiling lets the size check pass at 240,000 cells.
     - serious (limit kept)
     - The lane count is chosen from the first synthesis to come nearest
       80,000 cells.
     - the trial synthesis record in ``runs/``
   * - R8
     - M1, M2 and M8 run horizontally, so rails boxed in between macros were
       reached by no strap.
     - moderate
     - A VDD and VSS strap pair is centred on each pin channel and each
       pocket, placed by querying the macros.
     - the grid check of early sign-off and of the full run, and static IR
   * - Risk
     - Reviewers counted the math stage at 225, 230 and 290 cycles.
     - carried
     - The schedule table must fit 240 cycles before the lane RTL is written.
     - the model's count, the math unit test's measured cycles,
       ``test=workload``
   * - C1
     - Nt = 3, Nc = 2, chain 0 on antenna 3 only and chain 1 on antenna 1
       only: column 2 was reported on antenna 2.
     - serious
     - When column 1 is zero above its last row, those entries are set to
       zero and column 2 is normalized by the phase of -v(1,2).
     - ``test=degenerate``, the model's rebuild check
   * - C2
     - After a reset in mid-report the MAC joined the cut report to the
       next one.
     - serious
     - The interface requires the MAC to discard a partly received report
       when this block is reset; the bench's receiver clears only through
       that connection.
     - ``test=reset``
   * - C3
     - A psi vectoring of two zero entries turned column 2 by about 99.9
       degrees while reporting 89.6.
     - serious
     - A vectoring of (0, 0) gives angle 0 and leaves its followers
       unchanged, without gain correction.
     - ``test=degenerate``, the angle unit test's zero-pair case
   * - A1
     - The specification names a Householder QR of H^H and a Jacobi step on
       R. The first math stage accumulated the Gram matrix H H^H and applied
       the Jacobi step to it.
     - serious (conformance)
     - The stage now forms R and the first two columns of Q of A = H^H and
       applies the CORDIC Jacobi step to R (:doc:`math_stage`). It evaluates
       the QR in closed form on exact integers rather than by applying
       reflectors, so the conformance question stays open in the narrower
       form of Q8.
     - the math unit test's accuracy run against a floating-point SVD; the
       reflector trials of Q8
   * - A2
     - H = [[2000, 1000], [1000, 516]] at Nt = 2: lambda2 came out 0 instead
       of 163.4, so stream 2's SNR read 14 dB low.
     - serious
     - lambda2 is taken from the energy of column 1 over the squared norm of
       its coefficients.
     - directed case in the math unit test; the accuracy sweep at
       sigma2/sigma1 = 2^-7 and 2^-8
   * - A3
     - Nt = 8 with rows 0 to 6 of column 0 at 12+12j each: every part was
       below the threshold, so the degenerate rule zeroed rows that carry
       the angle (1.56 degrees off).
     - minor
     - The rule tests the energy of the upper rows against one threshold.
     - directed case in the math unit test
   * - A4
     - theta = 2theta >> 1 truncated where every quantization rounds half up.
     - minor
     - theta = (2theta + 1) >> 1.
     - bit-exact unit test against the model
   * - A5
     - Column 1's error grew as about 2^-15.5 sigma1/sigma2 (1.65 degrees
       at sigma2/sigma1 = 2^-8) before the rank-one rule took over.
     - minor
     - Closed by the new stage: column 1 comes from the exact integer
       vector c = n b - gamma a, orthogonal to a, so its error no longer
       grows with sigma1/sigma2. The accuracy run reads a worst column
       error of about 2e-4 rad from sigma2/sigma1 = 1 down to 2^-12, the
       13-bit output rounding.
     - the accuracy run of the math unit test (``accuracy.py --count 2000``
       inside ``run.py``)
   * - Q1
     - A tone with det = 0 (rank one, a silent chain, or every entry at
       -2048-2048j) took the common exponent of a row from the zero c
       term, so the a term needed 58 to 60 bits. In a 56-bit accumulator
       column 0 came out up to 1.52 rad off.
     - serious
     - A term whose factor is exactly zero is left out of the common
       exponent, and the accumulator has 64 bits. Rows stayed within 48
       bits over the tones searched (a bound by search, not a proof).
     - directed det = 0 tones of the math unit test
   * - Q2
     - sin(theta) rounds to 0 (Nt = 4, chains nearly orthogonal with
       unequal power): the c term was shifted 28 bits and column 1 came
       out 1.12 rad off in 56 bits.
     - serious
     - As Q1.
     - directed sin(theta) tone of the math unit test
   * - Q3
     - The root of det reaches 2^18 (H = [[512, 1], [1+512j, 512]]), which
       the plan's 18-bit MAC operand cannot hold: column 0 came out 1.34 rad
       off.
     - serious
     - The root is a 19-bit unit and the MAC takes 20 x 19-bit operands.
     - directed root tones of the math unit test
   * - Q4
     - The reciprocal of exactly 2^16 is 2^17, beyond the plan's 17
       quotient bits (H = [[-2048, 0], [100, 700]]): lambda1 broke
       bit-exactness or wrapped, up to 9.4 dB off in the SNR.
     - moderate
     - The reciprocal is 18 bits and returns 2^17 exactly for 2^16.
     - directed reciprocal tone of the math unit test
   * - Q5
     - A tone with Nt = 8 and Nc = 2 followed by one with Nt = 2 and Nc = 1
       whose beats arrive while the first finishes: column 1's last writes
       used the tone register's Nt and Nc.
     - minor
     - Nt, Nc and the meta word are captured when the tone starts and used
       to its end.
     - directed tone order of the math unit test (a copy reading the
       incoming meta word mismatched)
   * - Q6
     - Rank-one column 1 with a real v: the largest part is 2^10, not in
       the stated [2^12, 2^13].
     - minor
     - The range is stated as [2^10, 2^13]; the angles are unaffected.
     - bit-exact unit test against the model
   * - Q7
     - Text slips: the root's step count, the second reflector's scale,
       and 2 theta = -1 by rounding.
     - minor
     - Corrected in :doc:`math_stage`.
     - none needed
   * - Q8
     - The plan forms n, gamma and det (Gram entries) and the exact vector
       c = n b - gamma a. R and Q equal those of a Householder QR up to the
       sign of column 1 (worked case Nt = 2, H = [[2000+300j, 1000-50j],
       [900-100j, 520+7j]]), but no reflector is applied, so in hardware
       terms it is a QR by exact orthogonalization, not a Householder QR.
     - serious (conformance)
     - None in the design. Two reflector-based stages were tried at model
       level (``runs/math_reflector.rst``). With the present unit widths
       the reflected second column, which cancels from about sigma1 to
       sigma2, carries an error of about 1.2e-5 sigma1 / sigma2 (3.5e-2 rad
       at 2^-12), so the accuracy bound fails from 2^-8 down. With scalars
       of 22 to 26 bits the bound holds, but beta, the reciprocal, t, the
       reflected column and beta2 form one chain, and the schedule reaches
       v_valid at step 351 against the 255 that the 256-cycle tone interval
       allows (324 with a root and divider of two bits a step, 266 with a
       second MAC as well). The method is stated plainly in
       :doc:`math_stage` and stays open in ``signoff/pending`` until the
       specification's owner accepts it or the budget changes.
     - the accuracy run of the math unit test; ``runs/math_reflector_trial.py``
   * - P1
     - The specification still said that two lanes come nearest the planned
       80,000 cells, while the final RTL synthesized to 110,093 cells at the
       least lane count.
     - minor
     - The specification gives the planned size, the QR math stage as the
       cause of the growth, and 85,961 cells with the register bank gates of
       release 1.2 as the corrected size. The README's size row follows.
     - sign-off size; synthesis log
   * - P2
     - The unit gates sat at the ends of the root tree and the gated
       subtrees were built of BUFx12 alone, with 440 ps of insertion delay
       at SS, half the period.
     - moderate
     - The tree takes BUFx4 to BUFx12, which gave 47 to 52 ps less insertion
       than BUFx12 alone on the gated netlist, and about 800 register bank
       gates cut the clock power from 13.0 to 8.6 mW. The insertion
       delay itself rose by 46 ps against release 1.1, because the bank gates
       and their leaves add a level. Levels before and after each unit gate
       are in ``runs/area_power.rst``. Moving the unit gates and rebuilding
       the trunk were not tried.
     - ``make clock-tree``; sign-off clocks and power
   * - P3
     - The release records did not name the worst paths, so the margin that
       a change spends could not be traced to a path.
     - minor
     - :doc:`release` gives the worst setup path at SS and the worst hold
       path at FF of each release's sign-off run, with start, end, logic
       levels, slack and the cells that dominate.
     - sign-off slack (``timing/func/SS`` and ``FF`` of the release run)
   * - P4
     - The math unit testbench reported a latency from beat 0 to
       ``v_valid`` of 226 cycles under one simulator and 225 under the
       other. It drove its beats with nonblocking assignments from an
       initial block at the rising edge, which one simulator runs as
       blocking, and it took the start from the drive and the end from the
       edge that took the result.
     - minor (testbench)
     - The bench drives on the falling edge and takes both ends at the
       rising edges where the stage takes beat 0 and hands the result over.
       Both simulators give 225 to 229 cycles on the directed, random and
       special cases. The RTL of the stage has no race (every clocked block
       uses nonblocking assignments on one edge).
     - ``tests/unit/math/run.py``
   * - P5
     - :doc:`math_stage` gave step 213 as the last read of ``tone``, and the
       RTL reads it last at step 212.
     - minor (document)
     - The document gives step 212 and the release at step 213. Inverting
       the tone register from step 212 on failed 6 of 40 directed tones,
       from step 213 on none.
     - the math unit test with a corrupted tone register
   * - P6
     - Release 1.2 had no spare cells, so any late fix needed a new layout.
     - moderate
     - Release 1.3 carries 50 spare groups and a metal-only ECO stage,
       proven by a drill (``runs/eco_drill.rst``).
     - ``make check-floorplan``; ``make eco``; the drill's sign-off
