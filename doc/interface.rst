Interface of chebec_cbf
=======================

chebec_cbf takes the channel estimates of a sounding on its channel port and
returns the compressed beamforming report on its report port. Everything you
need to drive and check the block from its pins is on this page. The numbers
inside the report (angles and SNR) are defined unit by unit in :doc:`ingest`,
:doc:`math_stage`, :doc:`angle_engine` and :doc:`report_path`.

Ports
-----

Every port is synchronous to ``core_clk``. Every input is registered inside
the block, and no input reaches an output through logic alone.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 63

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     - The only clock, 1.11 GHz in functional mode and 200 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low
   * - ``ch_valid``
     - in
     - 1
     - north
     - A channel beat is offered
   * - ``ch_ready``
     - out
     - 1
     - north
     - The block takes the beat; a beat moves in a cycle where both are high
   * - ``ch_type``
     - in
     - 1
     - north
     - 1 for a configuration beat, 0 for a channel beat
   * - ``ch_data``
     - in
     - 192
     - north
     - Configuration fields, or one receive chain's eight complex entries
   * - ``rpt_valid``
     - out
     - 1
     - south
     - A report beat is offered
   * - ``rpt_ready``
     - in
     - 1
     - south
     - The MAC takes the beat
   * - ``rpt_last``
     - out
     - 1
     - south
     - The beat is the last one of a report
   * - ``rpt_data``
     - out
     - 256
     - south
     - Report bits, the first bit of the report in bit 0 of the first beat
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, also the test enable of every clock gate; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - Scan chain outputs, tied low in the RTL and connected by the flow

Every ``ch_*`` input goes straight into a flip-flop: ``ch_data`` and
``ch_type`` into a port register that loads on every edge, and ``ch_valid``
with ``ch_ready`` into its valid bit, so no port input fans out inside the
block. ``ch_ready`` and ``rpt_valid`` come straight from flip-flops. ``rpt_ready`` is
taken into a two-entry skid buffer, so it may fall at any time without losing
a beat. Once ``rpt_valid`` is high, ``rpt_valid``, ``rpt_last`` and
``rpt_data`` hold until a cycle in which ``rpt_ready`` is high. ``rpt_valid``
does not wait for ``rpt_ready``. The channel port may drop ``ch_valid`` at any cycle.

Configuration beat
------------------

A sounding starts with one configuration beat (``ch_type`` = 1). Bits not
listed must be zero and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Values
   * - 3:0
     - ``nt``
     - AP antennas, 2 to 8
   * - 5:4
     - ``nc``
     - Columns of V, 1 or 2
   * - 6
     - ``ng``
     - Grouping: 0 for Ng = 4, 1 for Ng = 16
   * - 10:8
     - ``bw``
     - Bandwidth: 0 = 20, 1 = 40, 2 = 80, 3 = 160, 4 = 320 MHz
   * - 13:12
     - ``codebook``
     - Angle bits (phi/psi): 0 = SU 4/2, 1 = SU 6/4, 2 = MU 7/5, 3 = MU 9/7
   * - 27:16
     - ``noise``
     - Noise power per entry, as 64 log2(N0) with N0 in input LSB squared,
       unsigned

A configuration with ``nt``, ``nc`` or ``bw`` out of range is discarded,
together with every channel beat up to the next valid configuration, and gives
no report. Like any configuration beat, it first closes a sounding that is
still open.

Channel beats and the tone grid
-------------------------------

After the configuration beat the estimator sends two channel beats for each
occupied tone, in ascending tone order, receive chain 0 first. Entry k
(AP antenna k, 0 to 7) of a beat is ``ch_data[24k+23:24k]``, with I in the low
12 bits and Q in the high 12 bits, each in two's complement. Entries of
antennas at or above ``nt`` are ignored.

.. list-table::
   :header-rows: 1

   * - Bandwidth (MHz)
     - Occupied tones N
     - Grouped tones, Ng = 4
     - Grouped tones, Ng = 16
   * - 20
     - 242
     - 62
     - 17
   * - 40
     - 484
     - 122
     - 32
   * - 80
     - 996
     - 250
     - 64
   * - 160
     - 1992
     - 499
     - 126
   * - 320
     - 3984
     - 997
     - 250

Tones are numbered 0 to N-1 in the order they arrive. Ingest keeps tone t when
t is a multiple of Ng, or when t is N-1, and drops the others after their two
beats. The grouped tones of a sounding are reported in this order.

A sounding ends with the second beat of tone N-1. Channel beats that arrive
after that, or before any valid configuration, are taken and dropped.

A configuration beat that arrives before the previous sounding has ended
closes that sounding early. Its report then holds the grouped tones that were
complete, and a chain-0 beat still waiting for its chain-1 beat is dropped. A
sounding closed with no complete grouped tone gives no report.

Report
------

A report is a bit string sent in 256-bit beats, bit 0 of the string in bit 0
of the first beat. The last beat is padded with zeros and carries
``rpt_last``. Reports leave in the order of their configurations.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Content
   * - Average SNR, stream 0
     - 8
     - Two's complement, 0.25 dB a step, 0 at 22 dB
   * - Average SNR, stream 1
     - 8
     - As stream 0; zero when ``nc`` = 1
   * - Angles of each grouped tone
     - see below
     - Tone by tone in tone order, angles in the standard order
   * - Delta SNR (MU codebooks only)
     - 4 per stream and tone
     - Tone by tone, stream 0 first; two's complement, 1 dB a step

Each angle is an index, least significant bit first. For a tone the order is
phi(1,1) to phi(Nt-1,1), psi(2,1) to psi(Nt,1), then, when ``nc`` = 2,
phi(2,2) to phi(Nt-1,2) and psi(3,2) to psi(Nt,2). A tone has Nt-1 phi and
Nt-1 psi indices when ``nc`` = 1 and 2Nt-3 of each when ``nc`` = 2, so an
8x2 tone with MU 9/7 takes 13 x 9 + 13 x 7 = 208 bits.

Reset
-----

``core_rst_n`` is sampled by a register at the west edge and reaches the units
through a pipelined tree of reset registers. It must be held low for at least
5 cycles. The cycle at which each port stops and resumes taking transfers is
given in :ref:`reset-timing`.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - First rising edge that samples ``core_rst_n`` low
   * - 1
     - ``ch_ready`` and ``rpt_valid`` are low after this edge and stay low
       while the block is in reset
   * - R
     - First rising edge that samples ``core_rst_n`` high again
   * - R+3
     - First functional edge of the units
   * - R+4
     - ``ch_ready`` is high after this edge, so a beat offered then moves at
       edge R+5

A reset discards every sounding in flight and clears the rings and the
configuration queue. A report that is being sent ends without ``rpt_last``,
and nothing on the report port marks the cut. The MAC must therefore discard
its partly received report whenever this block is reset: connect the reset of
the MAC's report receiver, or a clear of its partial report, to the same
``core_rst_n``. Without that connection the MAC would join the cut report to
the next one. The first report after a reset starts a new report at the MAC.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one memory,
queue or port. Each outcome is fixed, and the report never depends on which
request arrived first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A lane read and an ingest write on one channel buffer macro in one
       cycle
     - The read wins. Ingest holds the write for one cycle, and ``ch_ready``
       may be low for that cycle.
   * - An ingest write of an exponent word whose other slots are not yet read
     - Cannot happen. Ingest starts slot 4j only after all four slots of the
       previous pass at address j have been read, and it writes the whole word
       from a register that holds the exponents of the current pass.
   * - Channel buffer full (1,024 slots written and not read)
     - ``ch_ready`` stays low until a lane frees a word of four slots. No beat
       is dropped.
   * - Configuration queue full (four soundings in flight)
     - A configuration beat waits with ``ch_ready`` low until the last tone of
       the oldest sounding in the queue has been dispatched to a lane.
   * - A streamer read and a packer write on one report buffer macro in one
       cycle
     - The read wins, and the packer keeps the word in its one-word write
       buffer for the next free cycle.
   * - Report buffer full
     - The packer stops taking lane results, the lanes stall, and in turn the
       channel buffer fills. No word is dropped.
   * - A configuration before the previous sounding's last beat
     - The previous sounding is closed with the grouped tones that were
       complete, and the new sounding starts.
   * - A channel beat before any valid configuration, or after a sounding has
       ended
     - The beat is taken and dropped.
   * - ``core_rst_n`` in the middle of a transfer on either port
     - See `Reset`_. A beat is never taken while the block is in reset.
