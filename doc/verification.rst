Verification
============

The top-level testbench ``chebec_cbf_tb`` drives the channel port of one
``chebec_cbf`` instance (``dut``) from vector files, takes the report port
with a model of the MAC, and compares every report beat, ``rpt_data`` and
``rpt_last``, with the reports of the reference model. It was written from
:doc:`interface` and the specification, not from the RTL. Each run ends with
the line ``BENCH PASS`` or ``BENCH FAIL``, and a mismatch also raises
``$error``.

Running the testbench
---------------------

You run every bench run, or a few of them by name, with::

    tests/run_bench.sh
    tests/run_bench.sh reset ring

The script builds once with Verilator (``--binary --timing``) in
``build/bench/sim``, runs each plusargs set from the repository root with
``+period_ns=0.9009`` appended, prints a line for each run and a final
``N passed, N failed`` line, and exits non-zero on any failure. The logs stay
in ``build/bench/sim``.

The vectors in ``tests/cases/bench_*.hex`` are written by the generator from
the reference model. After a change to the model you regenerate them with::

    python3 tests/gen_cases.py            # every run
    python3 tests/gen_cases.py reset      # one run

The generator exits non-zero when one of its own checks fails (see
`Checks made by the generator`_), after it has written the files.

The testbench takes these plusargs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Reads ``bench_NAME_in.hex`` and ``bench_NAME_out.hex``; required
   * - ``+cases=DIR``
     - Folder of the vector files, ``tests/cases`` by default
   * - ``+period_ns=P``
     - Clock period, 0.9009 ns by default
   * - ``+seed=N``
     - Seed of the stall patterns, instead of the run's own
   * - ``+reset_edges=N``
     - Length of the first reset, instead of the run's own

``tests/run_bench.sh`` also gives every run except the workload
``+verilator+rand+reset+2`` and a seed of its own, so the design starts from a
random state (the build uses ``--x-initial unique``) and a register left out
of the reset shows in an RTL run. These options are not part of the runs'
plusargs, because sign-off chooses its own start states for the netlist runs.
``BENCH_BUILD`` sets another build folder.

Structure of the testbench
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Channel driver
     - Offers the stimulus beats in order. It inserts random gaps before
       beats, withdraws an offered beat now and then where the run asks for
       it, and drives random data while ``ch_valid`` is low. Stimulus
       entries can also hold the port idle for a given number of cycles,
       block the report port, and arm a reset.
   * - MAC receiver (``cbf_mac_receiver``)
     - Takes report beats when its ready pattern allows and collects them
       into reports. Its reset input is a wire from ``core_rst_n``, and only
       that reset clears a partly received report, as the interface
       requires of the MAC. The testbench never clears it directly.
   * - Checker
     - Compares each complete report, beat by beat, with the next expected
       report, and prints the first mismatching beat, both values and the
       first differing report bit.
   * - Reset control
     - Applies the first reset and the armed mid-traffic resets, and checks
       the port timing around each of them.
   * - Watchdogs
     - End the run with ``BENCH FAIL`` when it exceeds its cycle budget, or
       when no beat moves on either port for the run's progress limit.

A reset in mid traffic discards every sounding in flight. The expected
reports are therefore split into segments, one for each stretch between
resets. A report of a segment is accepted only while the receiver has not
seen the reset that ends the segment. Reports that were not sent before the
reset are skipped, so any leading part of a segment's reports may arrive, and
every report of the last segment must arrive.

The testbench also checks, in every run:

* ``rpt_valid``, ``rpt_last`` and ``rpt_data`` hold while ``rpt_ready`` is
  low,
* no report beat arrives after the last expected report (2,000 cycles are
  watched),
* ``ch_ready`` is high at the end, with the block idle,
* a report is never longer than 1,024 beats without ``rpt_last``.

Reset checks
------------

Edge 0 is the first rising edge that samples ``core_rst_n`` low, and edge R
the first that samples it high again (:ref:`reset-timing`). For every reset,
the first one included, the testbench checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edges
     - Check
   * - after 1 up to after R+3
     - ``ch_ready`` is low
   * - after 1 up to after R+4
     - ``rpt_valid`` is low
   * - after R+4
     - ``ch_ready`` is high
   * - R+5
     - the next segment's first beat, offered throughout the reset, moves
       exactly at this edge

A beat taken at edge 0 or 1 is counted as lost and offered again. The reset
is held low for exactly 5 edges, the specified minimum, in ``reset_min`` and
in ``reset`` (6 edges for its back-to-back reset), and for 8 edges
elsewhere.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 37 20 30

   * - Run
     - What it covers
     - Answers
     - How it checks
   * - ``breadth_a``
     - 14 soundings at 20 MHz, Ng 16: Nt 2 to 8, Nc 1 and 2, SU 4/2 and
       MU 7/5; channel gaps (20%, up to 8 cycles) with withdrawn offers,
       report stalls (30%, up to 6 cycles)
     - breadth, stalls on both ports
     - every beat against the model
   * - ``breadth_b``
     - The same 14 shapes with MU 9/7 and SU 6/4, so that each shape has a
       SU and a MU codebook; rare long stalls (up to 40 and 60 cycles)
     - breadth, stalls
     - every beat against the model
   * - ``bandwidth``
     - 40, 80, 160 and 320 MHz with Ng 16, and 20, 40 and 160 MHz with
       Ng 4, back to back, light stalls
     - every bandwidth and grouping (80 MHz Ng 4 in ``workload``, 320 MHz
       Ng 4 in ``ring``)
     - every beat against the model
   * - ``malformed``
     - Channel beats before any configuration and after a sounding's end;
       configurations with Nt 0, 1, 9 and 15, Nc 0 and 3, bandwidth codes 5
       to 7, each followed by channel beats; configurations that close a
       sounding with 26 complete tones and a waiting chain-0 beat, with one
       tone, with no tone, and with only a chain-0 beat; an invalid
       configuration that closes a sounding; reserved bits set in a valid
       configuration; a normal sounding at the end
     - malformed sequences of :doc:`interface`
     - every beat against the model; the generator checks the number of
       reports against the interface's rules
   * - ``reset``
     - Reset with a report half received and a sounding arriving; reset
       with a sounding half received; a reset whose edge 0 is edge R+6 of
       the previous one, right after the first beat has moved; 5, 5 and 6
       edges
     - R4, second review case 2
     - reset checks above; the reset is taken only when the report or the
       sounding is in flight, else the run fails; later reports against the
       model
   * - ``reset_min``
     - First reset of exactly 5 edges, from a random state in
       ``tests/run_bench.sh`` and in sign-off's netlist runs, then three
       soundings
     - R3
     - reset checks; every beat against the model
   * - ``gaps``
     - Two soundings (8x2 MU 9/7 at 20 MHz, 5x2 SU 6/4 at 40 MHz) with
       channel-port gaps of 250 to 290 cycles before, inside and after the
       first 12 kept tones, and exponents that change from tone to tone
     - R1 (gaps longer than 240 cycles inside an exponent word)
     - every beat against the model
   * - ``ring``
     - Nine soundings (17, 997, 62, 17, 17, 62, 17, 122 and 122 kept tones)
       whose boundaries fall inside exponent words; the report port is
       blocked for the first 30,000 cycles and then ready one cycle in 40, so
       the channel buffer fills and wraps; exponents change from tone to
       tone; the 1,130 report beats also wrap the report ring
     - R1 (ring full, boundaries inside a word), 320 MHz Ng 4
     - every beat against the model; the log gives the cycles for which the
       channel port held a beat off
   * - ``directed``
     - Nt 2 tones with phi at +0.006 rad and 2 pi - 0.006 rad, psi at
       27.07 degrees, pi/2 and 0; Nt 3 tones with psi(2,1) = 0; tones with
       equal magnitudes at Nt 3 and 8, rank one and two, Nc 1 and 2; every
       codebook
     - R5, R2
     - every beat against the model; the generator checks the model's
       indices against hand-worked codewords
   * - ``degenerate``
     - Zero tones (also with data on antennas at or above Nt), rank-one
       tones, one chain zero, full-scale and one-LSB tones, soundings of
       zero tones only; Nt 3 Nc 2 with chain 0 = [0, 0, 1] and chain 1 =
       [a, 0, 0] for a = 0.5 and 0.5j, also with a column-1 entry below the
       degenerate threshold; Nt 4 MU 9/7 with stream 1 on antenna 3 and
       stream 2 on antenna 1; noise 0 and 4095, so that SNR codes clamp at
       both ends; four consecutive tones with antenna 1 unheard at Nt 6 Nc 2
       (MU 9/7) and Nt 3 Nc 1 (SU 6/4), and two with antenna 2 unheard at
       Nt 6, so that a psi on the pi/2 axis feeds the next psi on both lanes;
       four consecutive tones each at Nt 4 Nc 2 (MU 9/7) and Nt 8 Nc 2
       (SU 4/2) whose psi(Nt,2) operand is a few LSB below zero; four Nt 3
       tones whose chains cancel on antenna 1 against antenna 3, so that
       column 1 is degenerate while column 2 has a large weight on the
       stronger chain; four Nt 6 tones whose upper rows of column 1 lie just
       above the degenerate threshold, with a row one bit shorter than the
       longest after it
     - degenerate channels, second review cases 1 and 3, R5 (psi just
       below 0), the degenerate count
     - every beat against the model; the generator rebuilds V from the
       model's angles and checks the zero tones' indices and averages
   * - ``workload``
     - Three back-to-back 8x2 MU 9/7 soundings at 80 MHz, Ng 4 (250 kept
       tones each), both ports always ready
     - the sustained rate, R2 and the schedule risk
     - every beat against the model; prints ``FIGURE cycles_per_tone`` (the
       larger interval between consecutive last beats, divided by 250) and
       ``FIGURE lanes``
   * - ``accuracy``
     - Five soundings of one grouped tone each (Nt 7, 7, 7, 4 and 6, Nc 2,
       Ng 16, 20 MHz, MU 9/7, noise 900), each closed by a configuration
       with Nt 0. Chain 0 lies almost on antenna Nt, with parts of at most
       19 LSB on the other antennas, so that column 1's upper rows are tiny;
       the tones alternate between the lanes; the report port is always
       ready
     - the precision of the angle loops' operands (column 2 of V when
       column 1 lies almost on antenna Nt)
     - every beat against the model; the generator checks both rebuilt
       columns against numpy's SVD of H

Checks made by the generator
----------------------------

The generator checks the model's reports against facts of the interface that
do not depend on the model's arithmetic:

* the number of reports of each segment against the rules for malformed and
  early-closed soundings,
* the length of every report (16 header bits, the angle bits of each kept
  tone, and 4 delta bits for each stream and tone with a MU codebook),
* the configuration encoding of the model against the bit layout of the
  configuration beat,
* the angle indices of directed tones against the codewords below, worked
  out by hand from the quantization rule (phi index floor(phi / (2 pi /
  2^b)) mod 2^b, psi index floor(psi / (pi / 2^(b+1))) saturated to
  2^b - 1),
* for the zero tones, psi indices of 0 and phi indices of 0 or 2^b - 1, and
  averages of -128 (0x80) in the header of a sounding of zero tones,
* for the second review's cases 1 and 3, that V rebuilt from the model's
  indices has column 1 on antenna 3 and column 2 on antenna 1, within the
  cosine of half a psi step summed over the tone's psi angles,
* for the five tones of ``accuracy``, that each column of V rebuilt from the
  model's indices lies no more than 0.04 (sine of the angle) farther from
  the right singular vector of H (numpy's SVD, last row made real) than the
  column rebuilt from the standard's quantized angles of that singular
  vector. The angle model before the operand scaling fails this on column 2
  of all five tones.

The tones of ``degenerate`` whose psi(Nt,2) operand lies below zero are drawn
with the angle model's operand scaling off (``cbf_angles.OPERAND_MSB =
None``), the arithmetic that the committed stimulus was drawn with, so that
the stimulus does not move when the loop's arithmetic changes. The generator
then fails unless each of these tones has its operand in quadrant 3 in the
model as it is.

.. list-table:: Hand-worked indices (SU 4/2, SU 6/4, MU 7/5, MU 9/7)
   :header-rows: 1
   :widths: 50 50

   * - Angle
     - Index
   * - phi = +0.006 rad
     - 0, 0, 0, 0
   * - phi = 2 pi - 0.006 rad
     - 15, 63, 127, 511
   * - psi = 38.5 pi / 256 (27.07 degrees)
     - 1, 4, 9, 38
   * - psi = pi / 2 (saturated)
     - 3, 15, 31, 127
   * - psi = 0
     - 0, 0, 0, 0
   * - phi = 2 pi x 100.5 / 512
     - 3, 12, 25, 100
   * - phi = 2 pi x 300.5 / 512
     - 9, 37, 75, 300
   * - phi = 2 pi x 37.5 / 512
     - 1, 4, 9, 37
   * - psi(3,1), equal magnitudes (35.26 degrees)
     - 1, 6, 12, 50
   * - psi(4,1) to psi(8,1), equal magnitudes
     - 1, 5, 10, 42 / 1, 4, 9, 37 / 1, 4, 8, 34 / 0, 3, 7, 31 / 0, 3, 7, 29

Vector files
------------

Each file starts with comment lines that name the generator. Every other line
is one entry in hexadecimal, 200 bits in the stimulus file and 264 bits in the
expectation file, with the entry code in the top four bits.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Entry
     - Fields
   * - 8
     - settings
     - stimulus only, first entry: gap percentage (7:0) and length (23:8),
       stall percentage (31:24) and length (47:32), first reset edges
       (55:48), workload (56), withdrawal (57), cycle budget (95:64),
       workload tones (127:96), progress limit (159:128), ready period
       (175:160), seed (191:176)
   * - 1
     - beat
     - stimulus: ``ch_type`` (192) and ``ch_data`` (191:0); expectation:
       ``rpt_last`` (256) and ``rpt_data`` (255:0)
   * - 2
     - idle
     - cycles with ``ch_valid`` low (31:0)
   * - 3
     - reset
     - arms a reset: received report beats of the segment (31:0), low edges
       (47:32), delay (79:48), a report must be in flight (80), the channel
       driver must be inside a sounding (81), channel beats of the segment
       (127:96)
   * - 4
     - segment
     - the stimulus and the reports after a reset
   * - 5
     - wait
     - holds the channel port until this many reports of the segment have
       arrived (31:0)
   * - 6
     - block
     - holds ``rpt_ready`` low for a number of cycles (31:0)
   * - 15
     - end
     - end of the file

Results
-------

``tests/run_bench.sh`` on the RTL with 2 lanes (``CBF_LANES`` in
``cbf_config.vh``), with the vectors written by ``tests/gen_cases.py`` from
the model with the angle loops' operand scaling (348 hand checks, none
failed):

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - Run
     - Result
     - Cycles
     - Notes
   * - ``breadth_a``
     - pass
     - 29,400
     -
   * - ``breadth_b``
     - pass
     - 29,300
     -
   * - ``bandwidth``
     - pass
     - 133,100
     -
   * - ``malformed``
     - pass
     - 13,500
     -
   * - ``reset``
     - pass
     - 11,500
     - first reset taken with 3 beats of a report received, inside the third sounding
   * - ``reset_min``
     - pass
     - 8,300
     -
   * - ``gaps``
     - pass
     - 14,200
     -
   * - ``ring``
     - pass
     - 191,800
     - channel port held a beat off for 136,900 cycles, 104,000 at a stretch
   * - ``directed``
     - pass
     - 25,400
     -
   * - ``degenerate``
     - pass
     - 40,800
     -
   * - ``workload``
     - pass
     - 87,100
     - 112.50 cycles per tone, 225.0 per lane (at most 256)
   * - ``accuracy``
     - pass
     - 3,100
     -

The twelve runs took 3.1 s of simulation together.

On the RTL before the operand scaling (``rtl/`` of ``743f21e``) with the
same testbench and vectors, ``accuracy`` fails with all five reports
different from the model in their angle bits, and so do the eleven other
runs. That RTL's five reports equal those of the model before
the scaling bit for bit.

The testbench was seen to fail on bad input: with one bit flipped in an
expected beat of ``directed`` it reports that beat and ends with
``BENCH FAIL``, and against a stand-in design that raises ``ch_ready`` one
edge early after reset every run fails at the first reset.

Mutant survivors
----------------

The release run of release 1.5 (``make signoff SIGNOFF_ARGS=--release`` on
commit ``12a84b0``, started 10:22, default draw) catches 28 of 30 mutants
over all modules (one more was proved equivalent and redrawn) and 18 of 20
in control logic (one set aside by the RAM rule), with 99.7% line coverage
(1,997 of 2,004) and 99.2% branch coverage (1,171 of 1,180). The draw
follows the netlist, which the operand scaling changed. The survivor of
release 1.4 in ``cbf_quadrant_rotate`` (first row below) was not drawn this
time; another change of the same case statement was (mutant 21, the quadrant
0 arm of lane 1's psi operand never taken), and the bench run ``accuracy``
catches it. The other four survivors of release 1.4 were drawn again and
survive again. Three of them cannot change a report beat for
any input, and the fourth changes V by less than the report can show, for
the reasons below.

The earlier sign-off mutant check on the QR math stage (``signoff run
signoff/chebec_cbf.toml --only lock,design,bench,coverage,mutants -j 4``)
caught 27 of 30 and 18 of 20. The first such run caught 17 of 20 in control
logic. Its survivor in the degenerate count of the math stage
(``upper_below`` of lane 1, the match of a row one bit below the longest
stuck at 0) is caught by the Nt 6 threshold tones that were then added to
``degenerate``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Outcome
   * - ``cbf_quadrant_rotate`` of the psi operand in lane 1, the match of
       quadrant 0 stuck at 1 (release 1.4; not drawn in release 1.5)
     - Unreachable. The mutant changes only the x operand loaded in
       quadrant 3 (x >= 0, y < 0), which becomes x instead of -y. A psi
       operand y is a row's real part after its phi removal, which is never
       negative, so only the last row can give quadrant 3. In column 1 the
       math stage turns the last row to its own phase, and 199,451 model
       tones (Nt 2 to 8, Nc 1 and 2, entries from one LSB to full scale,
       some antennas zero) gave no psi(Nt,1) operand below zero. In column 2
       psi(Nt,2) can be a few LSB below zero. Its index is then 0 whatever
       the loop does, and its magnitude is written to V(2,2) in the last
       slot, where nothing reads it. ``degenerate`` loads quadrant 3 four
       times on each lane (counted by a monitor in a copy of the RTL) and
       still passes with the mutant.
   * - ``cbf_packer`` ``tone_count``, bit 1 of the next value stuck at 1
       outside reset
     - Unreachable. The reset value stays 0, but every later value has
       bit 1 set, so the count never equals 1,024. The counter is read only
       by the forced close at 1,024 tones of an open sounding, and the
       largest grid (320 MHz, Ng 4) has 997 grouped tones. A reset clears
       ``open``, and the first tone of every sounding loads the count with 1,
       so a sounding after a reset does not reach it either.
   * - ``cbf_bit_length`` of the root of det in lane 1 (``u_root_length``),
       bit 13 stuck at 1 in the test for a length of 12
     - Unreachable. The length feeds only the joint scale of r_a, r_b and
       r_d, which takes the largest of the lengths of n, K m and the root.
       A root of length 12 has no pre-shift (a shifted radicand gives a root
       of at least 2^17), while n of a nonzero tone is at least 2^20,
       because ingest leaves a part of at least 1024. Taking the root's
       length as 0 then changes nothing.
   * - The load of ``ka1z_re`` in lane 0's math stage, the step match stuck
       at 1, so the register follows the shifter in every step
     - Below the report's resolution. ``ka1z`` is the turned weight of a in
       column 2 of a degenerate tone, used only when column 1's upper rows
       are zeroed. Those rows are then at most about 2^-7 of the column, so the
       upper parts of a and c are parallel to within that, and an error in
       the weight of a moves column 2 along itself and along column 1,
       which the angles do not carry. The math unit test catches the mutant
       (the two C1 tones with a tiny entry mismatch by 2 LSB in V), and
       ``degenerate`` with four Nt 3 tones whose column 2 has a large
       weight on a still passes with it.
   * - ``running`` stuck at 1 as the enable of the scalar registers, in the
       logic of ``ph0_im`` of lane 1's math stage
     - Unreachable. ``ph0_im`` loads only at step 137, and the step counter
       moves only while the stage runs. Idle, it holds 0 after reset or its
       final count after a tone.

Math stage unit test
--------------------

The unit test checks ``cbf_lane_math`` on its own, bit for bit against the
reference model, and the model against numpy's SVD. You run it with::

    python3 tests/unit/math/run.py

``MATH_BUILD`` sets the build folder (``build/math`` by default). The test
prints each step as it runs and ends with a summary of its items and ``PASS``
or ``FAIL``. Its testbench ``tb_lane_math`` loads every tone as soon as
``load_ready`` allows and compares ``v_data``, ``v_lambda1``, ``v_lambda2``
and ``v_meta`` with the case file. It also counts the tones whose meta beat
arrived before the previous tone's result was taken.

The case files ``tests/cases/unit_math_*.hex`` are written from the model by
``tests/unit/math/gen_vectors.py``. After a change to the model you regenerate
them with::

    python3 tests/unit/math/gen_vectors.py

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - Step constants
     - The ``STEP_`` constants of the RTL equal the model's schedule, and
       the comparison fails when one constant is moved
   * - Vectors
     - The committed case files equal a fresh copy from the generator, and
       a changed copy is told apart
   * - Output guarantees
     - Every expected result has zero rows at and above Nt, entries below
       0.5, column norms of at most 1.0, a real non-negative last row in
       column 0 and lambda1 >= lambda2
   * - Model against numpy
     - ``test_model.py``, 2,000 random tones, and a run with the model's
       columns swapped that must fail
   * - Accuracy sweep
     - ``accuracy.py --count 2000`` must pass, and a run with ch rounded to
       8 bits (``--c-bits 8``, 300 tones a ratio) must fail on the column
       bound
   * - Lint
     - Verilator ``-Wall`` on the math stage's modules gives no error
   * - Directed tones
     - ``unit_math_directed.hex`` back to back, and every tone after the
       first is loaded before the previous result is taken
   * - Random tones
     - ``unit_math_random.hex`` (600 tones) back to back and with random
       beat gaps and ``v_ready`` stalls, ``unit_math_special.hex`` (300
       tones on the degenerate paths) and 2,000 further tones of seed 99
   * - Corrupted expectation
     - One changed digit in an expected ``v_data`` must give ``MISMATCH``

Directed tones
~~~~~~~~~~~~~~

The directed file holds the model's degenerate tones, the extremes of the
input range (every entry -2048-2048j, 2047+2047j and -2048+2047j at Nt 2 and
8) and the tones below, which come from the review of the math stage and from
items C1 and C3. They go to the stage as written, with exponent 0. Each has a
condition on the model's intermediate values, and the generator exits
non-zero when a tone no longer meets it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Tone (chain 0; chain 1)
     - Covers
   * - Nt 8, [1000+200j, -300+700j, 50-1200j, 800, -20+30j, 600+600j,
       -900j, 100+100j]; silent
     - det = 0 with chain 1 silent
   * - Nt 2, silent; [1000+200j, -300+700j]
     - det = 0 with chain 0 silent, so the pivot swaps the columns
   * - Nt 4, every entry -2048-2048j
     - det = 0 at full scale, n = 2^25
   * - Nt 4, [-155+1537j, -720-1726j, 179-1707j, -278+264j];
       [37-86j, -8-77j, 14+13j, 8+85j]
     - sin(theta) rounds to 0 on a full-rank tone (2 theta = -1)
   * - Nt 2, [512, 1]; [1+512j, 512]
     - Root of det rounds up to 2^18
   * - Nt 2, [1024, 1]; [1-512j, 256]
     - The same root from a tone in ingest's range
   * - Nt 2, [-2048, 0]; [100, 700]
     - n = 2^22 on a full-rank tone, so the reciprocal is taken of exactly
       2^16
   * - Nt 8, [-2048]; silent
     - n = 2^22 on a rank-one tone
   * - Nt 8 Nc 1, zero tone
     - Zero tone with one column
   * - Nt 8 Nc 2, then Nt 2 Nc 1, then Nt 8 Nc 2
     - The next tone's meta beat arrives during the last steps of the
       current one, in both orders
   * - Nt 3, [t, 0, 2000]; [2000 a] for a = 0.5 and 0.5j, t = 0 and 1
     - C1, degenerate column 1 on antenna 3 and column 2 on antenna 1
   * - Nt 4, [0, 0, 1800]; [1800 a] for a = 0.5, 0.5j, -0.7 and 0.3-0.3j
     - C3, column 1 on antenna 3 and column 2 on antenna 1, with a zero
       phase row
   * - Nt 6, [900-100j, 300j, -1200+400j, 50, 700+700j];
       [-200+300j, 1100, 600-900j, -40-80j, 300j]
     - Zero phase-row entry in both columns of a full-rank tone

The review tones with root 2^18 and with chain 0 silent are smaller than
ingest would leave them. The stage takes them all the same, and the
normalized tone with the same root covers ingest's range. The tone with
chain 0 = [-2048, 0] has its root of det at 179,200 x 2^3, not at 2^18.

The back-to-back order matters for the first pair. In a copy of the RTL that
took Nt and Nc from the incoming meta word instead of ``v_meta``, the 8 x 2
tone before the 2 x 1 tone mismatched (rows 7 and 8 of column 2 came out zero), while
the 2 x 1 tone before an 8 x 2 tone still passed.

Accuracy sweep
~~~~~~~~~~~~~~

``tests/unit/math/accuracy.py`` runs the model and numpy's SVD on tones with
a set sigma2 / sigma1, as :doc:`math_stage` describes. It fails when a
column's direction or the two-column subspace is more than 1.0e-3 rad off, or
a psi angle more than 1.5e-3 rad, at any ratio. Half a step of the MU psi
codebook is 6.1e-3 rad. The unit test runs it with 2,000 tones a ratio (seed
5), which takes about 30 s. The worst figures of that run, in rad:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - sigma2 / sigma1
     - Column
     - Subspace
     - psi
   * - 1
     - n/a
     - 2.0e-4
     - n/a
   * - 2^-2
     - 2.8e-4
     - 2.1e-4
     - 5.5e-4
   * - 2^-4
     - 2.3e-4
     - 1.8e-4
     - 1.2e-3
   * - 2^-6
     - 2.4e-4
     - 1.9e-4
     - 1.1e-3
   * - 2^-8
     - 2.3e-4
     - 2.0e-4
     - 8.6e-4
   * - 2^-10
     - 2.3e-4
     - 2.0e-4
     - 7.1e-4
   * - 2^-12
     - 2.0e-4
     - 2.0e-4
     - 8.0e-4
   * - Zero column
     - 5.0e-4
     - 3.9e-8
     - 4.7e-4

The psi figure at 2^-4 (1.24e-3) has the least margin. With ch rounded to 8
bits the same sweep (300 tones a ratio) failed at every ratio but the zero
column, with column errors of 4.5e-3 to 6.7e-3 and psi errors up to 1.3e-2.

Unit test results
~~~~~~~~~~~~~~~~~

``python3 tests/unit/math/run.py`` on the RTL of the QR math stage passed all
16 items in 43 s:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Run
     - Tones
     - Result
   * - Directed, back to back
     - 40
     - pass, 39 of 39 loaded before the previous result
   * - Random, back to back
     - 600
     - pass, latency 225 to 229 cycles, tone interval 218 to 222
   * - Random, gaps and stalls
     - 600
     - pass, latency 227 to 235 cycles
   * - Degenerate paths
     - 300
     - pass
   * - Further random, seed 99
     - 2,000
     - pass
   * - Corrupted expectation
     - 40
     - fails as intended, ``MISMATCH`` at tone 0

Verilator's lint gives 20 warnings (widths and unused bits) and no error.

Limits
------

* The expected reports come from the reference model. A misreading of the
  specification that the model and the RTL share is seen only where the
  generator's own checks reach: report counts and lengths, the directed
  angle indices, the zero tones and the rebuilt columns of the review cases.
* The interface does not say whether an invalid configuration closes an open
  sounding. The generator expects that it does, so the sounding is reported
  with its complete tones, as the model does.
* That the channel buffer is full at the sounding boundaries of ``ring`` is
  inferred from the channel port being held off for long stretches, not
  observed inside the design.
* The reset moments are set by counts of received beats, so the state of the
  pipeline at a reset follows the design's timing. The run fails when the
  intended state (a report in flight, a sounding being received) is not
  reached.
* Verilator is two-state. Unknown values after reset are the subject of the
  four-state reset simulation, not of this testbench.
* Scan shift is not exercised (``scan_en`` is held low), and only the lane
  count of ``cbf_config.vh`` is run.
* The results above are from Verilator on the RTL. ``reset_min`` and
  ``breadth_a`` also pass in Icarus Verilog. No netlist has been simulated
  with this testbench yet.
