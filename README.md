# chebec_cbf

chebec_cbf is the compressed beamforming feedback engine of a Wi-Fi 7 2x2
client chip. It takes the channel estimates of a sounding, computes the IEEE
802.11 compressed beamforming report (the Givens angles of the right singular
vectors, the average SNR of each stream and, for MU feedback, the delta SNR of
each tone) for up to 8 AP antennas and 2 receive chains, and streams the
packed report to the MAC. It is one flat ASAP7 hard macro at 1.11 GHz at the
slow corner, with two tone lanes and 18 SRAM macros.

![Routed layout coloured by unit, with the macros outlined and the pins marked, drawn by make doc/images/chebec_cbf_units.png](doc/images/chebec_cbf_units.png)

The macro row stands along the north edge: the channel buffer's twelve
256x128 macros, the exponent macro, the report buffer's four 256x256 macros
and the delta-SNR macro. The logic strip runs along the south edge in the
order of the data flow: lane 1 and lane 0 under the channel buffer, with its
read registers and ingest in a band along the macros, then the SNR unit, the
packer and the streamer beside the report pins. Fifty groups of spare
cells (teal) stand in two rows along the strip, midway between the supply
straps.

**Status: signed off, with two items open and several clock aims missed (below).** Release 1.5 mends two faults of release 1.4. The angle
engines now scale each phi and psi operand to full range before its
micro-rotations and scale the magnitude back before the write-back, so that
column 2 of the report keeps its accuracy when column 1 lies almost on
antenna Nt ([doc/angle_engine.rst](doc/angle_engine.rst), Vectoring and
Accuracy). The scan shift mode now times `scan_en` as an input, where
release 1.4 held it by case analysis in both modes. The block was laid out
again from synthesis, with every signal pin where the release 1.4 abstract
has it ([runs/angle_scaling.rst](runs/angle_scaling.rst)). The release rests
on the run of `make signoff SIGNOFF_ARGS=--release` started at 10:22 in a
clean checkout of commit `12a84b0`, which gave
`SIGNOFF PASS chebec_cbf: 30 passed; not applicable: frozen, antenna, levels, faults`
([doc/release.rst](doc/release.rst)). The abstract in `views/` is unchanged,
and the timing models are renewed from the release layout. The ECO drill was
not run again on this layout: its patches are for the release 1.4 layout of
commit `a6804fa` ([eco/drill/README.rst](eco/drill/README.rst)).

![Clock tree of release 1.5: the routed clock wiring by layer, tree buffers and gates, and every register coloured by its clock arrival at SS, drawn by make doc/images/chebec_cbf_clock.png](doc/images/chebec_cbf_clock.png)

## Targets and results

Release 1.4 is the release run on `a6804fa`, release 1.5 the release run on
`12a84b0`. Figures that rest on the fakeram macros' typical-only views
(SRAM paths, power, drop) are estimates.

| Target (specification) | Release 1.4 | Release 1.5 | Source |
|---|---|---|---|
| core_clk 1.11 GHz at SS, setup | +22.8 ps at SS (flow +18.5 ps) | +18.4 ps at SS (flow +25.6 ps); +192.4 ps TT, +236.9 ps FF | sign-off slack |
| Hold at every corner | +4.9 ps FF, +16.8 ps TT, +28.0 ps SS | +2.5 ps FF, +19.4 ps TT, +25.3 ps SS | sign-off slack |
| Scan shift at 200 MHz | +2.332 ns setup at SS, hold +4.9 ps at FF; `scan_en` held by case analysis | +0.854 ns setup at SS, hold +2.5 ps at FF, with `scan_en` timed | sign-off slack |
| `scan_en` as a timed input in shift | not timed | setup +853.3 ps SS, +1,742.5 ps FF; hold +128.2 ps SS, +44.7 ps FF | `make scan-en-slack` on the release run's parasitics |
| Uncertainty 27 ps setup, 8 ps hold; port budgets 315 ps (ch), 405 ps (rpt) | constrained as specified | constrained as specified | sign-off sdc, constrained |
| Throughput, one 8x2 tone per 256 cycles per lane | 225 cycles per tone per lane | 225 cycles per tone per lane; 13 cycles from operand load to quantized angle (at most 15) | bench `test=workload`, sign-off goals |
| Report accuracy: V rebuilt from the indices as close as the standard's quantized angles | column 2 sine 0.070 to 0.162 on the five tones of bench run `accuracy` | 0.008 to 0.022 (standard's angles 0.005 to 0.009); 20,005 model tones at most +0.020 over the standard's | bench `accuracy`, `tests/unit/angle/test_svd.py` |
| Lane count 2 to 5; size planned at about 80,000 cells | 2 lanes, 85,961 synthesized cells (sign-off counts 85,943), 22,446 registers, 803 bank clock gates | 2 lanes, 87,695 synthesized cells (sign-off counts 87,677), 22,630 registers, 803 bank clock gates; 2,340 with the layout's copies | synthesis log, sign-off size, `make clock-tree` |
| 18 SRAM macros | 12 x 256x128, 4 x 256x256, 2 x 256x32 | same | sign-off macros |
| 4:1 outline, fixed at RTL freeze from 63% | die 517.32 x 132.84 um; 68.9% after routing | same die; 69.2% after routing | floorplan, sign-off goals |
| Standard cells after routing | 103,056 cells, 16,895.7 um2, of which 2,560 clock gates and 1,012 tree buffers | 105,462 cells, 17,103.7 um2, of which 2,343 clock gates and 931 tree buffers | sign-off placement, `make clock-tree` |
| Spare cells, every register within 30 um of a group, 1 to 2% of the area | 50 groups, 1,400 gates and 100 flops, farthest register 24.2 um, 1.04% | same groups, farthest register 24.3 um, 1.02% | `make check-floorplan` |
| Pins: ch north, rpt south, clock, reset and scan west | met (the abstract equals release 1.3's) | met; every signal pin placed where the release abstract has it, and the abstract unchanged | `make check-floorplan`, sign-off rebuilt |
| Signals on M1 to M7, power on M8 and M9 | met | met | sign-off routing |
| Static IR drop at most 3% per rail | VDD 1.87%, VSS 1.95% (13.7 mV at a bank gate copy) | VDD 1.93% (13.5 mV at a lane 1 spine buffer), VSS 1.91% | sign-off ir |
| SLVT at most 32% of cells | 7.21% | 7.61% | `make slvt` |
| Angle-engine loops single-cycle, no exception | lane 0 phi +20.7, psi +35.6 ps; lane 1 phi +23.0, psi +39.3 ps | lane 0 phi +25.7, psi +26.0 ps; lane 1 phi +32.2, psi +26.8 ps | `make loop-slack` |
| Full scan, 16 chains | 1,402 to 1,404 flops a chain, every bit shifted; ordered by clock cluster | 1,413 to 1,416 flops a chain, every bit shifted | `make scan-sim` |
| No control output unknown after reset | met | met | `make reset-sim` |
| Routed netlist equal to the RTL (scan_en = 0) | proved, with the bank gate copies | proved | `make equiv`, sign-off equiv and rtl |
| Clock | register skew 75.0 ps at SS (81.8 ps at FF), insertion 363.2 to 438.2 ps at SS; sign-off skew 93.1 ps, latency 403 ps, port skew 37.6 ps at SS and 42.0 ps at FF (limit 45.0), slew 56.6 ps | register skew 90.0 ps at SS (87.9 ps at FF), insertion 363.9 to 453.9 ps at SS; sign-off skew 111.7 ps, latency 408.9 ps, port skew 25.3 ps at SS and 32.4 ps at FF (limit 45.0), slew 52.3 ps | `make clock-tree`, sign-off clocks |
| Router and DRC violations | 0, 0 beyond a stock block's | 0, 0 beyond a stock block's | sign-off routing, drc |
| Global-route overflow | 6 gcell edges of one track | 24 gcell edges of one track (listed in `signoff/pending`) | flow route stage |
| Coverage, mutants | 99.6% lines, 99.2% branches; 27 of 30 and 18 of 20 | 99.7% lines, 99.2% branches; 28 of 30 (one more proved equivalent) and 18 of 20 | sign-off coverage, mutants |
| Power on the workload | 125.0 mW at TT, of which 13.22 mW in the clock tree (34.1 mW outside the macros) | 124.5 mW at TT, of which 12.29 mW in the clock tree (33.6 mW outside the macros) | sign-off power, `make measure` |

## Closed and open

Closed in release 1.5: the accuracy of column 2 when column 1 lies almost on
antenna Nt, and the timing of `scan_en` in scan shift
([runs/angle_scaling.rst](runs/angle_scaling.rst)). On the five tones of
bench run `accuracy`, column 2 of the rebuilt V now lies within 0.008 to
0.022 (sine) of the true singular vector, against 0.070 to 0.162 before; the
run fails on the release 1.4 RTL. The math stage's degenerate-column rule is
still needed: without it 61 of 20,005 model tones miss the accuracy bound.
Earlier rounds closed the clock tree by design and the scan order by clock
cluster (release 1.4), spare cells and the metal-only ECO stage (release
1.3), area and power (release 1.2), the static drop on VSS, the worst setup
path, the clock skew of the macro hook-up, the correlation of the flow's
timing with sign-off's, the bank mux of the channel buffer and the math
stage's accuracy. Each has a record in `runs/`.

Open, each listed in `signoff/pending` with its best figure and cause:

- `math-method`: the math stage evaluates the QR of H^H in closed form on
  exact integers. Its R and Q equal a Householder QR's up to the sign of
  column 1, but no reflector is applied (items A1 and Q8 of
  [doc/design_review.rst](doc/design_review.rst)). Two reflector-based
  stages were tried at model level: with the present widths the weaker
  column's error grows as sigma1/sigma2, and with 22 to 26-bit scalars the
  schedule needs 351 steps against 255
  ([runs/math_reflector.rst](runs/math_reflector.rst)). It awaits the
  specification owner's decision.
- `route-overflow`: global routing leaves 24 gcell edges one track over the
  reserve, most of them within 2 um of M9 strap pairs in the band of the
  channel buffer's read registers (6 in release 1.4). Detailed routing ends
  with no marker ([runs/congestion.rst](runs/congestion.rst),
  [runs/angle_scaling.rst](runs/angle_scaling.rst)).

Aims of the clock work that release 1.5 missed (none is a sign-off limit):

- Register skew 90.0 ps at SS and 87.9 ps at FF against 40 and 25 ps, and
  sign-off's clock skew 111.7 ps against 45 ps. The latest registers are
  the exponent macro's 32 read registers (446.3 to 453.9 ps at SS); as in release 1.4 most of the spread lies
  between branches a few cells above the registers (86.0% of the variance
  at SS and 96.3% at FF between the 87 branches three cells up)
  ([runs/clock_tree.rst](runs/clock_tree.rst), What missed).
- Latest register arrival 453.9 ps at SS against 430 ps.
- Hold buffers 6,738 against 3,000 (scan hops 948 against 400), most of
  them inside the lanes and on the SRAM inputs; the routing stage's repair
  now aims hold 10 ps above zero.
- Clock-tree power 12.29 mW against 8.36 mW, for the reasons of release
  1.4: every bank gate is a leaf driver, so all tree buffers stand above
  the bank gates.
- Hold at FF +2.5 ps, 2.4 ps below release 1.4's +4.9 ps.

Also open:

- The math stage's registers are listed by live range in
  [doc/math_stage.rst](doc/math_stage.rst); sharing storage would save 765
  of 3,826 bits a lane, but is not built.
- The `scan_en` buffer tree is a chain of up to 27 buffers to the farthest
  clock gate, about 2.1 ns at SS; it meets the shift budget with the margin
  above, but was not rebuilt as a balanced tree.
- Sign-off reads the clock trunk 20 to 27 ps later than the routing stage's
  extraction; the cause was not traced beyond the stage delays
  ([runs/angle_scaling.rst](runs/angle_scaling.rst)).
- The SRAM figures rest on typical-only fakeram views and are estimates.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, Python 3
with NumPy, KLayout and OpenROAD, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` verdict
signs the block off.

| Command | What it does |
|---|---|
| `make test` | The landing checks, as continuous integration runs them: sign-off of the sources (lock, design, bench, coverage, mutants), the unit tests, the vectors against the model, the full-size flow through routing and GDS, early sign-off, the floorplan, closure and equivalence checks. It ends with `N passed, N failed` (20.3 minutes in a fresh folder with an empty HOME, dry run of commit `602cde4` with the machine otherwise idle). |
| `make flow` | Synthesis, floorplan, placement, clock tree, routing and GDS, each stage redone only when the content of its inputs changes (312 s from an empty folder in the same dry run) |
| `make signoff` | Builds everything that is out of date, runs the project's own checks and the whole sign-off, four checks at a time; `SIGNOFF_ARGS=--record` or `--release` are passed on |
| `make checks` | Scan shift, four-state reset, SLVT share, loop slack, clock tree and equivalence |
| `make scan-en-slack` | Setup and hold slack from `scan_en` in scan shift at SS and FF, on sign-off's parasitics (`SCAN_EN_PARASITICS` names another folder) |
| `make measure` | Standard-cell area, registers and power by unit, the clock tree by gate, level and role, and the added buffers by path class, from the routed DEF and sign-off's power table |
| `make measure-compare MEASURE_BEFORE=CSV` | The same beside the table of an earlier layout |
| `make views` | The hand-off views after `make signoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC per mode and corner, each read again in a fresh session and compared with the abstract and models committed in `views/` |
| `make eco ECO=eco/NAME` | Metal-only ECO: applies `eco/NAME/rtl.patch` to a copy of the sources, derives the gate-level patch against the routed database, rewires the nearest free spares and routes the touched nets in `build/eco/NAME` (`make eco-report` times it, `make eco-tests` tests the patch derivation) |
| `eco/drill/bench.sh NETLIST` | The ECO drill's bench of a netlist against the drill model |
| `make doc/images/chebec_cbf_units.png` | The picture above, from the final DEF |
| `make clock-power CLOCK_POWER_DB=ODB` | Clock-tree power at TT of any stage's database on a sign-off run's activity table, by role; placement estimates unless `CLOCK_POWER_SPEF` is given |
| `make doc/images/chebec_cbf_clock.png` | The clock tree picture, from the final DEF and `make clock-tree`'s sink file |
| `make clock-floor` | The floor of the clock insertion delay at SS, from the kit's Liberty and layer RC |
| `make measure-buffers` | The added buffers by path class of a routed DEF, without a power table |
| `bash tests/run_bench.sh` | The testbench's runs in Verilator |

Make `build/` a link to a folder under `/var/cache` before you start
([DEVELOPERS.md](DEVELOPERS.md)). The flow keeps a database and a DEF after
every stage there.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its targets,
  floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, configuration, tone grid,
  report layout, reset and every conflict
- [doc/integration.rst](doc/integration.rst): what the chip level provides
  and can rely on, and the views
- [doc/release.rst](doc/release.rst): the release, the run it rests on and
  what is open
- [doc/ingest.rst](doc/ingest.rst), [doc/math_stage.rst](doc/math_stage.rst),
  [doc/angle_engine.rst](doc/angle_engine.rst),
  [doc/report_path.rst](doc/report_path.rst): the units and their arithmetic
- [doc/verification.rst](doc/verification.rst): the testbench's runs, the
  unit tests and the mutants left
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers each
- [runs/index.rst](runs/index.rst): the runs that decided something
