Report path
===========

The report path turns the lanes' finished tones into the report on the
``rpt_`` port. Three units do the work. ``cbf_packer`` takes the lane records
in tone order, bit-packs their angles into the report buffer and keeps each
tone's SNR codes. ``cbf_snr`` computes those codes and the per-stream sums.
``cbf_streamer`` waits until a sounding is complete, computes the averages and
the delta SNR, and sends the report. A report streams while the lanes and the
packer already work on the next sounding.

SNR codes
---------

Each tone gives one code per stream, from the squared singular value
(``lambda1`` for stream 0, ``lambda2`` for stream 1), the tone's exponent e and
the sounding's noise field. Both codes are always computed. Stream 1 is left
out of the report when ``nc`` = 1.

The logarithm comes from the leading one of lambda. With n the position of the
leading one and m the five bits that follow it (filled with zeros below bit 0),
L = 64 n + F[m] is 64 log2(lambda), and

* x = L - 128 e - noise (64 log2 of the SNR)
* qdb = (771 x + 2048) >>> 12 (quarter dB, rounded half up)
* code = clamp(qdb - 88, -128, 127), so that code 0 is 22 dB

A lambda of zero gives code -128. F[m] is round-half-up(64 log2(1 + (m + 0.5)/32)):

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - F[m], m = 0 to 7
     - 1
     - 4
     - 7
     - 10
     - 12
     - 15
     - 17
     - 19
   * - F[m], m = 8 to 15
     - 22
     - 24
     - 26
     - 28
     - 30
     - 32
     - 35
     - 36
   * - F[m], m = 16 to 23
     - 38
     - 40
     - 42
     - 44
     - 46
     - 47
     - 49
     - 51
   * - F[m], m = 24 to 31
     - 52
     - 54
     - 56
     - 57
     - 59
     - 60
     - 62
     - 63

Against 40 log10(lambda 2^-2e / N0) - 88 in floating point, with N0 =
2^(noise/64), the codes are within 0.887 quarter dB (0.222 dB) over 48,179
random in-range samples (``tests/unit/report/check_snr.py``, seed 11).

``cbf_snr`` runs both streams through an eight-stage pipeline (operand
capture with 128 e + noise, leading-one search, mantissa select, table
look-up, subtraction, 3x, 771x, rounding and clamp). A tone presented on
``in_valid`` in cycle c appears on ``out_valid`` in cycle c + 9. It also adds
every code, offset by 128 so that each term is positive, into one 18-bit total
per stream. An ``in_end`` marker travels the same pipeline. When it leaves, the
totals of the sounding appear on ``sum0`` and ``sum1`` with a one-cycle
``sum_valid``, and the totals restart from zero.

Averages and delta SNR
----------------------

The average of a stream over the N tones of a sounding is
floor((2 S + N) / (2 N)) of the sum S of its codes, which is the mean rounded
half up. The streamer divides the offset sum S' = S + 128 N instead, which is
never negative, so the quotient floor((2 S' + N) / (2 N)) is an unsigned
8-bit number and the average is that quotient minus 128. A restoring divider
produces one quotient bit a cycle for both streams together. Stream 1's average
is reported as zero when ``nc`` = 1.

For MU codebooks (codebook bit 1 set), each tone and stream gets
delta = clamp(floor((code - average + 2) / 4), -8, 7) in 1 dB steps, as a
4-bit two's complement number.

Report buffer
-------------

The report buffer is a ring of 1,024 words of 256 bits in four
``fakeram7_256x256`` macros behind ``cbf_sram_256x256``. Word k is in macro
k mod 4 at address k div 4, so consecutive words are in different macros.

.. list-table::
   :header-rows: 1

   * - Words
     - Use
   * - 0 to 895
     - Angle ring, shared by consecutive soundings
   * - 896 to 959
     - SNR area 0
   * - 960 to 1,023
     - SNR area 1

A report starts at a fresh word of the angle ring. Its first word keeps bits
15:0 free for the two averages, which the streamer fills in, and the tone
angles follow bit for bit, so the angle words are already the report beats.
The largest report, 16 header bits and 1,024 tones of 208 bits, takes 833
words, which leaves 63 words of the ring to the next sounding while it streams.

Soundings use the SNR areas in turn. Word i of an area holds tones 16 i to
16 i + 15, tone j of the word in bits 16 j + 15 to 16 j, with stream 1's code
in the upper byte. 64 words hold 1,024 tones.

The delta macro (one ``fakeram7_256x32`` behind ``cbf_sram_256x32``) holds the
delta bits of the sounding being streamed as one bit string, 32 bits a word,
in report order. With ``nc`` = 2 a tone takes one byte (stream 0 in the low
nibble), with ``nc`` = 1 one nibble.

Packer
------

Lane records are taken in tone order. Global tone n, counted from reset, comes
from lane n mod ``LANES``, so the packer holds ``lane_ready`` high only for the
lane whose turn it is. The meta word marks sounding boundaries:

* A tone with the first flag opens a sounding. If a sounding is still open, it
  is closed first, as if the previous tone had carried the last flag. This is
  how a configuration that cuts a sounding short reaches the packer.
* A tone with the last flag closes its sounding after it is packed.
* A tone without the first flag while no sounding is open opens one.
* A sounding is closed after 1,024 tones, and the next tone opens a new one.

The report's stream count (``nc``) and codebook come from the first tone's
meta word. Each tone adds its ``out_angle_bits`` bits to the report. The bits
above them must be zero, as the lane guarantees.

An accepted tone's angles are placed 32 bits a cycle, so a tone of 208 bits
takes 7 cycles and the next tone is taken in the cycle of the last piece. The
fill point f (0 to 255) of the partial word selects slot f[7:5] and offset
f[4:0]. Each piece is rotated left by the offset, and its bits at and above
the offset are ORed into the slot, the others into the next slot. A piece that
reaches past bit 255 completes the word, and its bits for slot 8 start the
next partial word in slot 0. This is a 32-bit rotation and a slot select in
place of a 256-bit barrel shifter. A completed word moves into the one-word
write buffer. If the buffer can't take it, the placement stage and
``lane_ready`` hold.

The SNR codes come back from ``cbf_snr`` nine cycles after the tone and are
shifted into an SNR word register. Every sixteenth code moves the word to an
SNR holding register, which has priority over the placement stage for the
write buffer.

A sounding closes in this order. The packer sends ``in_end`` to ``cbf_snr``,
lets the placement stage drain and writes the partial angle word, if any. When
the sums arrive, it pads the last SNR word with zero codes and writes it. Once
the write buffer is empty, it hands the sounding record (first word, bit
count, tone count, stream count, MU flag, SNR area and both sums) to the
streamer. No tone is taken during the close.

Streamer
--------

The streamer holds up to two sounding records and takes them in order. For
each report it:

#. divides the two sums (8 cycles),
#. for MU codebooks, reads the sounding's SNR words one at a time, computes
   sixteen tones' deltas at once and writes them to the delta macro as two or
   four 32-bit words, reading the next SNR word while the deltas of this one
   are written (4 cycles for each 16 tones with ``nc`` = 1, 6 with
   ``nc`` = 2),
#. releases the SNR area to the packer,
#. streams the beats.

The report is the bit string that the Report section of :doc:`interface`
defines. Let P be 16 plus the total angle bits. Beats 0 to ceil(P/256) - 1 are
the angle words, read from the ring in order, with the averages in bits 7:0
(stream 0) and 15:8 (stream 1) of beat 0. The delta bits start at bit P of the
report, that is at bit r = P mod 256 of beat floor(P/256). The streamer reads
the delta macro eight words at a time into a 256-bit chunk that is rotated
left by r as it fills. Word k of the chunk is rotated by r[4:0] and goes to
slots k + r[7:5] and k + r[7:5] + 1 (mod 8), split at bit r[4:0] as in the
packer. The next chunk's reads follow without a gap while the merge register
is free, because the full chunk then moves to it in the cycle the next chunk's
first word arrives. Each beat is built from the current chunk's bits at and
above r, the previous chunk's bits below r and, in the shared beat, the last
angle word. Beats past the end of the delta string carry zeros, and the last
beat, padded with zeros, carries ``rpt_last``.

Ring and delta reads go from the streamer's registers straight to the macro,
through the packer's bank select for the ring. A read on ``read_valid`` in
cycle k is sampled by the macro at the end of cycle k, and its word is in the
wrapper's output register from cycle k + 2.

Angle reads go out one a cycle. A read is issued only while fewer than four
words are read and not yet captured, or in the cycle the oldest one is
captured, because each macro's wrapper holds its read data only until that
macro's next read completes. The streamer frees each angle word of the ring as
it captures it.

``rpt_valid``, ``rpt_last`` and ``rpt_data`` are flip-flop outputs. Behind
them sits a one-beat skid register, and the streamer offers a beat only while
one of the two is free, a state taken from registers. The output registers
load when they hold no beat or ``rpt_ready`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - Streamer read and packer write on one ring macro in one cycle
     - The read goes. The write stays in the write buffer and goes in a later
       cycle, and the placement stage holds while a completed word waits.
   * - SNR word and angle word both ready for the write buffer
     - The SNR word goes first. The angle word waits at least one cycle.
   * - Packer needs a ring word while 896 words are written and not yet
       streamed (full ring)
     - The packer holds ``lane_ready`` low until the streamer frees a word.
       Nothing is dropped.
   * - First tone of a sounding while its SNR area still holds a sounding
       two back
     - The tone waits until the streamer has finished that sounding's delta
       pass.
   * - Tone with the first flag while a sounding is open
     - The open sounding closes first, then the tone opens the next one.
   * - Record of a closed sounding while the streamer's queue holds two
     - The packer waits. It can't happen, because a third sounding can't start
       before the first one's SNR area is released.
   * - Ring read of a macro whose previous read is not yet captured
     - The read is held back, so that read data are never overwritten.
   * - Delta macro writes and reads
     - Never in one cycle. Writes belong to the delta pass and reads to the
       streaming of the same report, and the next delta pass starts only after
       the last beat of the report has been formed.

Deadlock can't happen, because one report of at most 833 words and its SNR
area always fit, so a complete sounding can always stream and free its words.

Reset
-----

``rst`` resets the control registers of all three units and empties the
ring, the queue and the pipelines. The report port's valid flops are also
reset by ``port_rst``, which the reset tree asserts first and releases last.
While ``port_rst`` is high the streamer offers no beat. A reset in the middle
of a report ends it without ``rpt_last``.

Unit ports
----------

.. list-table:: cbf_packer (parameter ``LANES``)
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``lane_valid``, ``lane_ready``
     - in, out
     - LANES
     - Lane record handshake, one bit per lane
   * - ``lane_angles``
     - in
     - 208 LANES
     - Angle bits, lane i in bits 208 i + 207 to 208 i
   * - ``lane_angle_bits``
     - in
     - 8 LANES
     - Angle bit count
   * - ``lane_lambda1``, ``lane_lambda2``, ``lane_meta``
     - in
     - 32 LANES each
     - Squared singular values and meta word
   * - ``snr_valid``, ``snr_end``, ``snr_lambda1``, ``snr_lambda2``,
       ``snr_exp``, ``snr_noise``
     - out
     - 1, 1, 32, 32, 8, 12
     - Tone operands and end marker to ``cbf_snr``, from registers
   * - ``snr_code_valid``, ``snr_code0``, ``snr_code1``
     - in
     - 1, 8, 8
     - Codes from ``cbf_snr``
   * - ``snr_sum_valid``, ``snr_sum0``, ``snr_sum1``
     - in
     - 1, 18, 18
     - Offset sums of a closed sounding
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1, 1
     - Sounding record handshake
   * - ``desc_start``, ``desc_bits``, ``desc_tones``
     - out
     - 10, 18, 11
     - First ring word, P, tone count N
   * - ``desc_two_streams``, ``desc_mu``, ``desc_area``
     - out
     - 1 each
     - ``nc`` = 2, codebook bit 1, SNR area
   * - ``desc_sum0``, ``desc_sum1``
     - out
     - 18 each
     - Offset sums
   * - ``read_valid``, ``read_word``
     - in
     - 1, 10
     - Streamer ring read, from streamer registers
   * - ``ring_rdata``
     - out
     - 1,024
     - Read data of the four macros, macro m in bits 256 m + 255 to 256 m
   * - ``free_word``
     - in
     - 1
     - One angle word streamed
   * - ``release_valid``, ``release_area``
     - in
     - 1, 1
     - SNR area free again

.. list-table:: cbf_snr
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``in_valid``, ``in_end``
     - in
     - 1, 1
     - Tone, end of sounding after the tones already sent (or with the tone
       in the same cycle)
   * - ``in_lambda1``, ``in_lambda2``, ``in_exp``, ``in_noise``
     - in
     - 32, 32, 8, 12
     - Operands; exponents above 15 are not supported
   * - ``out_valid``, ``out_code0``, ``out_code1``
     - out
     - 1, 8, 8
     - Codes, nine cycles after the tone
   * - ``sum_valid``, ``sum0``, ``sum1``
     - out
     - 1, 18, 18
     - Sums of (code + 128) since the previous end marker

.. list-table:: cbf_streamer
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``port_rst``
     - in
     - 1
     - Port reset from the first stage of the reset tree
   * - ``desc_*``
     - in
     - as the packer
     - Sounding record, ``desc_ready`` out
   * - ``read_valid``, ``read_word``, ``free_word``, ``release_valid``,
       ``release_area``
     - out
     - 1, 10, 1, 1, 1
     - Ring access, all from registers
   * - ``ring_rdata``
     - in
     - 1,024
     - Ring read data
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data``
     - out, in, out, out
     - 1, 1, 1, 256
     - Report port

Throughput
----------

The figures below come from ``tests/unit/report/run.py`` with ``LANES`` = 4
(the runs are named by their case and seed). The packer's rate is measured
with every lane's record ready at once, the streamer's with ``rpt_ready``
held high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Packer, 8x2 SU 6/4 and 8x1 SU 4/2, 997 tones each
     - 3.51 cycles per tone
     - su_max, seed 9
   * - Packer, 8x2 MU 9/7, 997 tones
     - 6.99 cycles per tone
     - max, seed 6
   * - Report without deltas
     - 1.00 beat per cycle
     - su_max, seed 9
   * - Largest MU report (865 beats), first to last beat
     - 0.80 beat per cycle
     - max, seed 6
   * - Delta pass of the largest MU report
     - 381 cycles
     - max, seed 6

The lanes deliver one tone every 64 cycles (51 with five lanes), and the
packer needs at most 7 cycles a tone, so it is never the bottleneck. The angle words stream
at one beat a cycle. The delta bits take 8 cycles a beat, because the delta
macro gives 32 bits a cycle, so the 32 delta beats of the largest MU report
take about 260 cycles. With its delta pass, the largest MU report needs about
1,500 cycles of the streamer, against about 64,000 cycles for the lanes to
produce the sounding.

Verification
------------

``tests/unit/report/run.py`` builds the three units with Verilator in
``build/report/`` for ``LANES`` = 4 and 3 (``--lanes`` picks others) and
compares every report beat with ``report_beats`` of the reference model, bit
for bit, and ``cbf_snr`` alone with ``tone_snr`` for 8,000 tones. The vectors
are in ``tests/cases/unit_report_*.hex``, written by
``tests/unit/report/gen_vectors.py``. The testbench gives every lane its own
random delay, so records arrive out of tone order, stalls ``rpt_ready`` at
random and checks that a beat holds while ``rpt_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Content
   * - mixed
     - Twelve soundings back to back: SU and MU, ``nc`` 1 and 2, Nt 2 to 8,
       1 to 250 tones
   * - random
     - 24 random soundings, 1 to 126 tones
   * - max
     - Two 997-tone 8x2 MU 9/7 reports and a short one, once with
       ``rpt_ready`` low for 40,000 cycles, so that the ring fills and the
       lanes wait 32,342 cycles in a row (seed 7)
   * - su_max
     - 997-tone 8x2 SU 6/4 and 8x1 SU 4/2 reports
   * - early
     - Soundings cut short (no last flag), each closed by the next first tone,
       and a sounding whose first tone has no first flag
   * - long
     - 1,030 tones without a last flag, closed by the packer after 1,024
   * - mixed, random with reset
     - A reset in mid-report, after which the whole sequence is sent again and
       checked from its first beat
   * - snr
     - Per-tone codes and both sums of ``cbf_snr``

With ``--bad-input`` the runner checks a copy of the vectors with one expected
bit flipped, and both checks report FAIL.

All 23 runs pass with ``LANES`` = 4 and 3, and with 2 and 5. The floating-point
comparison of the SNR codes is ``tests/unit/report/check_snr.py``, with
``--bad-table`` as its failing case.
