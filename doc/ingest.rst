Ingest, channel buffer and dispatch
===================================

Ingest takes the beats of the channel port, keeps the tones on the grouping
grid, normalizes each kept tone to a shared exponent and writes it into the
channel buffer. The channel buffer is a ring of 1,024 tone slots, and its
dispatcher hands the tones to the lanes in tone order. A configuration queue
carries each sounding's fields from ingest to the dispatcher, so the lanes
move from one sounding to the next without a gap. This page also describes
the reset tree and the clock gates, and it lists the outcome of every case in
which two requests meet. The reference model of this part is
``model/cbf_ingest.py``.

Ingest
------

Every input of the channel port goes straight into the port register, so no
port input drives an enable, a select or any logic with fan-out inside the
block. The register takes ``ch_type`` and ``ch_data`` at every edge, and its
valid flag takes ``ch_valid`` ANDed with ``ch_ready``. At the next edge a
valid beat moves into a three-entry input queue, from which the parser takes
one beat per cycle. A beat that moves on the port at edge n can thus be
taken by the parser at edge n+2 at the earliest.

``ch_ready`` comes from a flip-flop. It is set when the queue keeps a free
entry after counting both the beat in the port register and the beat that
may move at the current edge, because ``ch_valid`` is known only once it is
registered. With three entries the port takes one beat per cycle for as
long as the parser keeps up.

A configuration beat is decoded as :doc:`interface` describes. It is valid
when ``nt`` is 2 to 8, ``nc`` is 1 or 2 and ``bw`` is 0 to 4. Bits outside
the fields are ignored. A valid configuration opens a sounding, resets the
tone counter and takes an entry in the configuration queue.

Channel beats of an open sounding are counted in pairs. Tone t is kept when t
is a multiple of Ng or when t is N-1. The chain-0 beat of a kept tone is held
in a register until its chain-1 beat arrives, and the beats of other tones
are dropped. The sounding ends with the chain-1 beat of tone N-1.

Normalization
~~~~~~~~~~~~~

Entries of antennas at or above ``nt`` are set to zero as the beat is taken.
The 32 remaining 12-bit values of the tone are then shifted left by the
exponent e, the largest shift from 0 to 11 after which every value still fits
12-bit two's complement. A tone whose values are all zero has e = 0. Ingest
finds e by folding each value's sign into its lower 11 bits, ORing the folded
values of the tone and counting the leading zeros of the result. The chain-0
part of that OR is kept with the chain-0 beat. The shift itself is applied on
the way to the macros.

Ring write
~~~~~~~~~~

Kept tones fill the ring in order, one slot each. Slot s uses bank group
g = s mod 4 at address s div 4. Its word w (0 to 2) goes to data macro
3g + w, and its exponent to byte s mod 4 of the exponent word at the same
address. Word w holds bits 128w + 127 to 128w of the tone's 384 bits, in
which entry j = 8c + k (chain c, antenna k) occupies bits 24j + 23 to 24j
with I in the low 12 bits.

The exponent macro has no write mask, so ingest keeps the current exponent
word in a register and writes the whole word with every tone, in the same
cycle as the three data words. The register is kept across sounding
boundaries. Before it starts slot 4j, ingest waits until all four slots of
the previous pass at address j have been read by the dispatcher. The
rewritten word therefore never destroys an exponent that a lane has yet to
read, and a lane never reads a byte that is not yet written.

Configuration queue
~~~~~~~~~~~~~~~~~~~

The queue has four entries. Each holds ``nt``, ``nc``, ``codebook``,
``noise``, the number of tones written for the sounding and a closed flag.
Ingest counts a tone when its write is granted, and closes the entry when the
sounding ends or is cut short. The dispatcher frees the entry when it
dispatches the sounding's last tone, or at once when the sounding was closed
without a tone.

Channel buffer
--------------

The channel buffer holds twelve 256x128 macros and one 256x32 exponent macro,
each behind its wrapper.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Wrapper
     - Behaviour
   * - ``cbf_sram_256x128``, ``cbf_sram_256x256``, ``cbf_sram_256x32``
     - The request (``ce``, ``we``, ``addr``, ``wdata``) goes straight to
       the macro, and the read data are registered next to it. A read
       sampled at edge n gives ``rdata`` after edge n+1, held until the next
       read completes. A write replaces the whole word. ``rdata`` is loaded
       only after a read, because the kit model drives unknown values on a
       cycle without ``ce``.

The request reaches the macro pins in the cycle it is formed. The choice
between a lane read and an ingest write, and the normalization shift of the
write data, therefore share the cycle with the wire to the macro, which can
be up to about 250 um long.

Dispatch
~~~~~~~~

Global tone n, counted from reset across soundings, goes to lane n mod
``LANES``. The dispatcher reads the tone as four beats in consecutive cycles:
the three data words from macros 3g to 3g + 2, then the exponent word. Beat 3
carries the meta word in ``load_data[31:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meta word field
   * - 7:0
     - exponent e (0 to 11)
   * - 11:8
     - ``nt``
   * - 13:12
     - ``nc``
   * - 15:14
     - ``codebook``
   * - 27:16
     - ``noise``
   * - 28
     - first grouped tone of the sounding
   * - 29
     - last grouped tone of the sounding

The last tone must be flagged when it leaves, so the dispatcher holds back a
sounding's latest written tone until the next tone of that sounding is
written or the sounding is closed. A lane gets beat 0 of its next tone only
when its ``load_ready`` is high and it has been seen low since its previous
tone started.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - a
     - The dispatcher's issue register takes the beat.
   * - a+1
     - The macro is read.
   * - a+2
     - The wrapper's output register takes the read data. The bank select
       register takes a one-hot code of the beat's macro, or no macro on
       beat 3.
   * - a+3
     - Banks 0 to 5 are reduced by an AND-OR mux into the west register,
       and banks 6 to 11 into the east register. The exponent byte of the
       slot is registered.
   * - a+4
     - The bus register, where the two halves meet, takes the west or the
       east register, or the meta word on beat 3. It drives ``load_valid``,
       ``load_beat`` and ``load_data`` of every lane. The lane samples the
       beat at edge a+5.

The macros stand in bank order along the row, so each half's mux can sit
beside its own six macros and only the 256 wires of the two half registers
run to the middle of the strip. Both selects come from registers, because
each select bit fans out to 128 AND gates. ``load_data`` is zero in a cycle
in which no ``load_valid`` is high.

With lanes 70 um apart, two west and two east of ingest, the longest hop from
the bus register is about 140 um, so the bus needs no midpoint register. Each
lane's output record reaches the packer, at the east end, through a register
slice placed halfway (``cbf_reg_slice``, two entries, full throughput, with a
registered ``in_ready``).

Conflicts and their outcomes
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - A lane read and an ingest write on one macro in one cycle (the
       exponent macro on every beat 3, a data macro when the bank groups
       match)
     - The read wins and the write waits a cycle. Once the input queue
       fills, ``ch_ready`` falls.
   * - Ingest is to start slot 4j while a slot of the previous pass at
       address j is unread
     - The write waits. The ring never drops a tone.
   * - A valid configuration beat while the configuration queue is full
     - The beat waits in the input queue and ``ch_ready`` falls.
   * - A configuration beat while a tone still waits to be written
     - The beat waits until the tone is written.
   * - A configuration beat before the previous sounding has ended
     - The previous sounding is closed with the tones already kept. A
       waiting chain-0 beat is dropped.
   * - A configuration beat with a field out of range
     - It is discarded. It closes an open sounding like any configuration
       beat, and the channel beats up to the next valid configuration are
       dropped.
   * - A channel beat before any valid configuration, or after tone N-1
     - It is taken and dropped.
   * - A sounding closed without a kept tone
     - Its queue entry is freed without a dispatch, so no report is made.
   * - The latest written tone of an open sounding
     - It is held until the next tone is written or the sounding closes.
   * - The lane whose turn it is has not finished its previous tone
     - Dispatch waits. No lane is skipped, so tones stay in order.
   * - A reset in mid traffic
     - Every sounding in flight is discarded, together with a beat taken
       at edge 0 or 1 of the reset.

.. _reset-timing:

Reset timing
------------

``core_rst_n`` is registered at the west edge (stage r0) and passes through
stage r1 to one stage r2 register at each unit. The units' flip-flops take a
synchronous reset from their own r2 register. The flops that drive
``ch_ready`` and ``rpt_valid`` are reset by r0. Edge 0 is the first rising
edge of ``core_clk`` that samples ``core_rst_n`` low, and edge R is the first
that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - 1
     - ``ch_ready`` and ``rpt_valid`` are low after this edge and stay low
       while the block is in reset.
   * - 3
     - First edge at which the units take their reset.
   * - R+3
     - First functional edge of the units.
   * - R+4
     - ``ch_ready`` is high after this edge.
   * - R+5
     - A beat offered after edge R+4 moves at this edge.

``core_rst_n`` must be low at 5 consecutive edges at least, the depth of the
tree plus two. A reset discards every sounding in flight, and a report being
sent ends without ``rpt_last``.

Clock gates
-----------

Ingest and each lane have a clock gate (``cbf_clock_gate``, on the kit's
ICGx1_ASAP7_75t_L cell) whose test enable is ``scan_en``. The enable comes
from a register, and it is ORed with the unit's r2 reset stage, so the gate
is on while the unit is in reset and the synchronous reset reaches every flop
behind it.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Unit
     - Behind the gate
     - Enable register is set by
   * - Ingest
     - parser, chain-0 and tone registers, ring write pointer, exponent word
     - a beat in the input queue, or a tone waiting to be written
   * - Lane
     - math stage, angle stage, output queue (two records)
     - a beat for the lane in the read pipeline, or a tone held in the lane

The port register, the input queue, ``ch_ready`` and the configuration
queue of ingest stay on the free-running clock, because the port and the
dispatcher use them in any cycle. Each lane counts its tones from beat 0 to the output handshake on the
free-running clock, and the dispatcher raises the lane's wake signal from
the cycle it issues beat 0, four edges before the beat reaches the lane.

Unit test
---------

``tests/unit/datapath/run_datapath.py`` builds ingest, the channel buffer and
the reset tree with Verilator in ``build/datapath/``, with simple lane models
that take a tone and stay busy for a random time. It compares every tone word
and meta word that reaches a lane with the tones that the model gives, and
it checks the reset edges above. Pass ``--corrupt`` to flip one expected bit,
which must make the run fail. Each case must also reach its coverage figure.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Case
     - Stimulus
     - Coverage required
   * - bandwidths
     - every bandwidth with Ng 4 and 16, ``nt`` 2 to 8, short random gaps,
       at 2, 4 and 5 lanes
     - a write that waits for a read
   * - antennas
     - ``nt`` 2 to 8 with ``nc`` 1 and 2, zero, all-minus-one, full-scale
       and single-entry tones
     -
   * - early
     - configurations after 0 to 241 tones, between the beats of a tone and
       back to back
     -
   * - malformed
     - beats before any configuration, every kind of invalid field, reserved
       bits set, beats after a sounding ended
     -
   * - ring_full
     - back-to-back 80 and 160 MHz soundings with Ng 4, boundaries inside an
       exponent word, slow lanes, no gaps, at 2 and 4 lanes
     - a write waiting for the previous pass, 1,020 slots in use
   * - long_gaps
     - channel-port gaps of 241 to 600 cycles inside exponent words
     - a slot read before its word is complete, ingest gated off
   * - queue_full
     - 15 short soundings with slow lanes
     - a configuration waiting for the queue
   * - reset
     - resets of 5, 7 and 20 edges in mid traffic, a beat offered in the
       first cycle that ``ch_ready`` is high, at 4 and 5 lanes
     -
   * - reg_slice
     - random valid and ready on both sides of a register slice
     - a record in and out in one cycle

Results
~~~~~~~

The table gives the run of ``run_datapath.py`` with its default seed (7) on
the source in this repository. Tones are those that reach the lane models,
and the last three columns are coverage counts (cycles, or slots for the ring
figure).

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 11 14 14 14 14

   * - Case
     - Lanes
     - Tones
     - Cycles
     - Write waits for read
     - Ring slots in use, most
     - Write waits for previous pass
     - Result
   * - bandwidths
     - 2, 4, 5
     - 2,419
     - 72,138
     - 42, 4, 4
     - 5, 3, 3
     - 0
     - pass
   * - antennas
     - 4
     - 868
     - 49,187
     - 45
     - 232
     - 0
     - pass
   * - early
     - 4
     - 213
     - 4,230
     - 4
     - 4
     - 0
     - pass
   * - malformed
     - 4
     - 42
     - 2,697
     - 0
     - 3
     - 0
     - pass
   * - ring_full
     - 4, 2
     - 2,248
     - 136,281 and 269,955
     - 205, 75
     - 1,024
     - 35,919 and 78,003
     - pass
   * - long_gaps
     - 4
     - 181
     - 353,297
     - 0
     - 3
     - 0
     - pass
   * - queue_full
     - 4
     - 224
     - 114,860
     - 12
     - 68
     - 0
     - pass
   * - reset
     - 4, 5
     - 303
     - 11,908 and 11,075
     - 17, 18
     - 48, 41
     - 0
     - pass

In the same run a configuration waited for the queue for 97,858 cycles in
queue_full, ingest was gated off for 349,545 of the 353,297 cycles of
long_gaps, and 92 slots were read there before their exponent word was
complete. The lane run (94 tones through the math and angle stages, with the
lane gate closed for 460 cycles) and the register slice run (90,144
records) passed. With ``--corrupt`` the early case fails on the flipped tone.
A copy of ingest that lets slot 4j start with up to 1,023 slots in use, so
against the previous pass's unread exponents, fails ring_full at 2 and 4
lanes with tone mismatches.
