ECO drill
=========

The drill exercises the metal-only ECO stage (``make eco ECO=eco/drill``) on
release 1.4. It is an exercise of the ECO path and is not meant for a
release. Its patches and sign-off configuration are meant for a checkout of
commit ``a6804fa``, whose layout is that of release 1.4. Release 1.5 has a
layout of its own, which the drill was not run on. It makes a small late change in three regions that lie far
apart on the die, lane 1 and lane 0 under the channel buffer and the streamer
beside the report pins, and it adds one register, so that the stage has to
rewire combinational spares in each region and a spare flop in one of them.

What changes
------------

``rtl.patch`` changes two files, and ``model.patch`` makes the same change in
the reference model.

* ``rtl/cbf_psi_quantize.v``: with the SU 4/2 codebook (codebook 0, 2-bit
  psi), a psi in quadrant 0 rounds to the nearest index instead of being
  truncated, and saturates at the top index 3. The quantizer adds residual
  bit 13 to residual bits 15:14. A psi of pi/2 or more still gives 3 and a
  psi below 0 still gives 0. The other codebooks and every phi are
  unchanged. Both lanes instantiate the quantizer (``u_angle.u_psi_quantize``),
  so the one edit changes both lanes.
* ``rtl/cbf_streamer.v``: a last beat that the report fills only in part
  carries a one in bit 255, which is padding there and zero in the release.
  The flag comes from a new register, ``partial_last``, loaded every cycle
  with ``total_bits[7:0] != 0``. It has no enable and no reset, so it stays on
  the ungated clock, where the spare flops are. The report size settles
  during the division, several cycles before the first beat.

Both parts change the data function of existing registers and none of their
enables:

.. list-table::
   :header-rows: 1

   * - Register (netlist name)
     - Change
   * - ``\g_lane[0].u_lane.u_angle.psi_indices[7p]$_DFFE_PP_`` and
       ``[7p+1]``, p = 0 to 12, and the same in ``g_lane[1]``
     - D: the rounded SU 4/2 psi (52 registers, behind their bank clock
       gates)
   * - ``\u_streamer.rpt_data[255]$_DFFE_PP_``,
       ``\u_streamer.skid_data[255]$_DFFE_PP_``
     - D: ORed with the marker
   * - ``\u_streamer.partial_last$_DFF_P_``
     - new, on ``core_clk`` without a clock gate

Synthesis of the changed RTL (``tools/synth.tcl``, 4 threads) gave 85,849
cells and 22,447 registers against the release's 85,961 and 22,446. The
synthesized netlists differ by more than the change, because synthesis
rebuilds the logic around it, so the cell counts say nothing about the patch
size. The changed functions alone, written by hand as a small module with
the lanes' unchanged index bits and the streamer's existing nets as inputs
and synthesized onto the spare cell types only, took 9 cells a lane and 15
in the streamer with the flop, 33 in all. The patch derivation gives the
real count.

Expected difference in the report
---------------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Difference
     - Condition
   * - Each 2-bit psi field of an SU 4/2 report
     - The index is one higher (0 to 1, 1 to 2 or 2 to 3)
     - The psi is in quadrant 0, residual bit 13 is set (the angle lies in
       the upper half of its bin) and the truncated index is below 3
   * - Bit 255 of the last beat, in any codebook
     - 1 instead of 0
     - The report length P (16 header bits, the angles and, for MU, the
       deltas) is not a multiple of 256
   * - Everything else
     - None
     - Averages, phi indices, the psi indices of the other codebooks, the
       deltas, the beat count and ``rpt_last`` stay as in the release

Running the drill bench
-----------------------

You run ``eco/drill/bench.sh NETLIST [BUILD_DIR]`` from the repository root.
NETLIST is the gate-level netlist of the ECO'd layout or, while you develop,
the synthesized netlist of the changed RTL. The build folder is BUILD_DIR,
else ``$ECO_BUILD``, else ``build/eco/drill``. The bench

#. applies both patches to copies of ``rtl/`` and ``model/``,
#. writes six soundings with the drill model and the same stimulus with the
   release model (``cases.py write``),
#. checks that the two models' reports differ only as the table above says,
   and that every condition occurs in both lanes (``cases.py compare``),
#. simulates the netlist in the top-level testbench against the drill
   model's reports, with the kit's cell models and a log of every report beat
   (``tools/eco_bench.sh``, ``beat_log.sv``), and
#. compares the logged beats with the drill model and, where they differ,
   with the release model (``cases.py received``).

It prints its progress and ends on ``DRILL BENCH PASS`` or
``DRILL BENCH FAIL``, with exit 1 on any difference or on a step that can't
run. The soundings are:

.. list-table::
   :header-rows: 1

   * - Report
     - Sounding
     - What it shows
   * - 0
     - SU 4/2, Nt 2, Nc 1, 17 tones, each of four directed psi (85, 40 and
       27.07 degrees, pi/2) on two neighbouring tones
     - Saturation at 3 and rounding up in both lanes, no change at 27.07
       degrees and at pi/2
   * - 1
     - SU 4/2, Nt 8, Nc 2, 17 random tones
     - Every psi position of a tone
   * - 2
     - MU 9/7, Nt 4, Nc 2, 17 tones
     - Marker after the deltas, angles unchanged
   * - 3
     - SU 6/4, Nt 3, Nc 1, 17 tones
     - Marker, angles unchanged
   * - 4
     - SU 4/2, Nt 2, Nc 1, cut to 40 tones by the next configuration
     - A report of exactly 256 bits, whose full last beat has no marker
   * - 5
     - SU 4/2, Nt 5, Nc 1, 17 tones
     - Rounding over two beats

Results
-------

Each row is one run of ``eco/drill/bench.sh`` with the patches as they stand
here, at 4 simulator threads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - Synthesized netlist of the changed RTL
     - PASS, all six reports equal the drill model bit for bit
     - 13 s
   * - Release 1.2 synthesized netlist
     - FAIL, as it must: the testbench counts six reports in error, and all
       six equal the release model's
     - 12 s
   * - Release 1.2 routed netlist, written from the routed database
     - FAIL, as it must, with the same reports, which shows that a routed
       netlist with its scan flops, hold buffers and physical cells runs
     - 35 s

The models' comparison, the same in each run, found 160 SU 4/2 psi indices
rounded up (82 in lane 0 and 78 in lane 1), one saturation in each lane, five
markers and one full last beat without a marker. A copy of the drill model
whose SU 4/2 psi wraps from 3 to 0 instead of saturating failed that
comparison with ``report 0 tone 0 psi(2,1): 0 against 3, not one index up``.

The ECO'd layout's netlist has not been run yet. The drill's soundings have
no reset, no gaps on the channel port and at most 40 tones, and the RTL of
the drill has been run only in Verilator against the drill model, with the
same vectors.
