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

**Status: signed off, with two items open (below).** Release 1.3 adds 50
groups of spare cells and a metal-only ECO stage to release 1.2. It rests on
the run of `make signoff SIGNOFF_ARGS=--release` started at 10:19 in an
empty build folder of a clean checkout of commit `f99c86b`, which rebuilt
every stage and gave `SIGNOFF PASS chebec_cbf: 30 passed`
([doc/release.rst](doc/release.rst)). Its figures equal the record in
`runs/signoff.csv`, which a `--record` run wrote on the same layout. Later
commits changed only documents, run records and the ECO stage, which the
release's build and sign-off do not run. A drill
of the ECO stage, which changes the psi rounding of both lanes and the fill
of the last report beat, was rewired on spares alone and judged as a
variant ([runs/eco_drill.rst](runs/eco_drill.rst)).

## Targets and results

Release 1.2 is the 23:44 run on `5908389`, release 1.3 the release run on
`f99c86b`. Figures that rest on the fakeram macros' typical-only views
(SRAM paths, power, drop) are estimates.

| Target (specification) | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|
| core_clk 1.11 GHz at SS, setup | +21.8 ps at SS (flow +15.4 ps) | +23.8 ps at SS (flow +16.1 ps) | sign-off slack |
| Hold at every corner | +10.2 ps FF, +17.5 ps TT, +19.8 ps SS | +10.7 ps FF, +17.4 ps TT, +26.8 ps SS | sign-off slack |
| Scan shift at 200 MHz | +2.320 ns setup at SS, hold +10.2 ps at FF | +2.328 ns setup at SS, hold +10.7 ps at FF | sign-off slack |
| Uncertainty 27 ps setup, 8 ps hold; port budgets 315 ps (ch), 405 ps (rpt) | constrained as specified | constrained as specified | sign-off sdc, constrained |
| Throughput, one 8x2 tone per 256 cycles per lane | 225 cycles per tone per lane | 225 cycles per tone per lane | bench `test=workload`, sign-off goals |
| Lane count 2 to 5; size planned at about 80,000 cells | 2 lanes, 85,961 synthesized cells (sign-off counts 85,943), 22,446 registers, 803 bank clock gates | same netlist | synthesis log, sign-off size |
| 18 SRAM macros | 12 x 256x128, 4 x 256x256, 2 x 256x32 | same | sign-off macros |
| 4:1 outline, fixed at RTL freeze from 63% | die 517.32 x 132.84 um; 68.1% after routing | same die; 68.2% after routing | floorplan, sign-off goals |
| Standard cells after routing | 99,899 cells, 16,376.6 um2 | 101,318 cells, 16,460.1 um2, of which 1,600 spare cells and ties (175.0 um2) | sign-off placement, `make measure` |
| Spare cells, every register within 30 um of a group, 1 to 2% of the area | none | 50 groups, 1,400 gates and 100 flops, farthest register 24.2 um, 1.04% | `make check-floorplan` |
| Pins: ch north, rpt south, clock, reset and scan west | met | met | `make check-floorplan` |
| Signals on M1 to M7, power on M8 and M9 | met | met | sign-off routing |
| Static IR drop at most 3% per rail | VDD 1.87%, VSS 1.91% | VDD 1.87%, VSS 2.05% (14.3 mV at (373.1, 23.0), a clock buffer in the strip) | sign-off ir |
| SLVT at most 32% of cells | 9.04% | 8.05% | `make slvt` |
| Angle-engine loops single-cycle, no exception | lane 0 phi +33.1, psi +35.5 ps; lane 1 phi +31.1, psi +39.8 ps | lane 0 phi +20.8, psi +31.0 ps; lane 1 phi +26.1, psi +25.1 ps | `make loop-slack` |
| Full scan, 16 chains | 1,402 to 1,404 flops a chain, every bit shifted | same; the spare flops are off the chains | `make scan-sim` |
| No control output unknown after reset | met | met | `make reset-sim` |
| Routed netlist equal to the RTL (scan_en = 0) | proved, bank gates by the synthesis hints | proved | `make equiv`, sign-off equiv and rtl |
| Clock | register skew 55.7 ps at SS, insertion 443 to 499 ps at SS; sign-off skew 51.5 ps, latency 474 ps, port skew 22.4 ps | register skew 75.8 ps at SS (37.1 ps at FF), insertion 452.6 to 528.4 ps at SS; sign-off skew 77.7 ps, latency 486 ps, port skew 30.4 ps (limit 45.0), slew 33.1 ps | `make clock-tree`, sign-off clocks |
| Router and DRC violations | 0, 0 beyond a stock block's | 0, 0 beyond a stock block's (146 of 728 windows) | sign-off routing, drc |
| Global-route overflow | 6 gcell edges of one track | 12 gcell edges of one track (listed in `signoff/pending`) | flow route stage |
| Coverage, mutants | 99.6% lines, 99.2% branches; 27 of 30 and 18 of 20 | 99.6% lines, 99.2% branches; 27 of 30 and 18 of 20 | sign-off coverage, mutants |
| Power on the workload | 120.4 mW at TT, 29.4 mW outside the macros | 120.2 mW at TT, 29.2 mW outside the macros | sign-off power, `make measure` |

## Closed and open

Closed in release 1.3: spare cells and the metal-only ECO stage. Fifty spare
groups stand midway between the M9 strap pairs, inserted after the first
global placement so that the timed placement, the tree and repair take them
in. `make eco ECO=eco/NAME` derives a change's gate-level patch, maps it onto
the nearest free spares and routes only the touched nets. The drill in
`eco/drill/` passed, as a variant, every sign-off check of the groups that
do not use the locked bench (logic, timing, layout and decks), and its goals
of no cell added, removed, moved or resized
([runs/eco_drill.rst](runs/eco_drill.rst)); the function group cannot pass
on its changed function. The release's abstract
and timing models are committed in `views/`. Earlier rounds closed area and
power (release 1.2), the static drop on VSS, the worst setup path, the clock
skew of the macro hook-up, the correlation of the flow's timing with
sign-off's, the bank mux of the channel buffer and the math stage's
accuracy. Each has a record in `runs/`.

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
- `route-overflow`: global routing leaves 12 gcell edges one track over the
  reserve, just beside M9 strap pairs, against 6 in release 1.2 and the
  aim of 6 or fewer for release 1.3. Three placements of the spare groups
  gave 8, 17 and 12 edges. A wider
  density limit under the pairs left 2, but clocked every register 40 to
  48 ps later and took 1,540 more hold buffers, so it was not taken.
  Detailed routing ends with no marker
  ([runs/congestion.rst](runs/congestion.rst)).

Also open, not a sign-off miss:

- The clock insertion delay at SS (452.6 to 528.4 ps, against 443 to 499 ps
  in release 1.2 and 398 to 452 ps in release 1.1). With the spares,
  sign-off's clock skew rose from 51.5 to 77.7 ps and its port skew from
  22.4 to 30.4 ps, within the 45.0 ps limit.
- The hold buffers: 4,648 (4,944 in release 1.2), most of them on scan hops
  between flops under different bank gates.
- The math stage's registers are listed by live range in
  [doc/math_stage.rst](doc/math_stage.rst); sharing storage would save 765
  of 3,826 bits a lane, but is not built.
- The SRAM figures rest on typical-only fakeram views and are estimates.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, Python 3
with NumPy, KLayout and OpenROAD, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` verdict
signs the block off.

| Command | What it does |
|---|---|
| `make test` | The landing checks, as continuous integration runs them: sign-off of the sources (lock, design, bench, coverage, mutants), the unit tests, the vectors against the model, the full-size flow through routing and GDS, early sign-off, the floorplan, closure and equivalence checks. It ends with `N passed, N failed` (23.2 minutes in a fresh folder with an empty HOME, dry run of commit `2eb0c21`). |
| `make flow` | Synthesis, floorplan, placement, clock tree, routing and GDS, each stage redone only when the content of its inputs changes (318 s from an empty folder in the same dry run) |
| `make signoff` | Builds everything that is out of date, runs the project's own checks and the whole sign-off, four checks at a time; `SIGNOFF_ARGS=--record` or `--release` are passed on |
| `make checks` | Scan shift, four-state reset, SLVT share, loop slack, clock tree and equivalence |
| `make measure` | Standard-cell area, registers and power by unit, and the added buffers by path class, from the routed DEF and sign-off's power table |
| `make measure-compare MEASURE_BEFORE=CSV` | The same beside the table of an earlier layout |
| `make views` | The hand-off views after `make signoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC per mode and corner, each read again in a fresh session and compared with the abstract and models committed in `views/` |
| `make eco ECO=eco/NAME` | Metal-only ECO: applies `eco/NAME/rtl.patch` to a copy of the sources, derives the gate-level patch against the routed database, rewires the nearest free spares and routes the touched nets in `build/eco/NAME` (`make eco-report` times it, `make eco-tests` tests the patch derivation) |
| `eco/drill/bench.sh NETLIST` | The ECO drill's bench of a netlist against the drill model |
| `make doc/images/chebec_cbf_units.png` | The picture above, from the final DEF |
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
