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
packer and the streamer beside the report pins.

**Status: signed off, with two items open (below).** Release 1.2 rests on
the whole sign-off run of 23:44 on commit `5908389`, built from a clean
checkout by `make signoff SIGNOFF_ARGS=--record`, which gave `SIGNOFF PASS chebec_cbf: 28 passed`
(`runs/signoff.csv`,
[runs/signoff_clock_gating.rst](runs/signoff_clock_gating.rst)). The release
run, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
`893dba5` (the same layout with that record committed), gave
`SIGNOFF PASS chebec_cbf: 29 passed` ([doc/release.rst](doc/release.rst)). Release 1.2 gates
the clocks of the register banks, which took 11.1% of the standard-cell area
and 46% of the power outside the macros
([runs/area_power.rst](runs/area_power.rst)).

## Targets and results

Release 1.1 is the 17:20 run on `3d8f0a9` (layout of the 17:12 build),
release 1.2 the 23:44 run on `5908389` (layout of the same run's build).
Figures that rest on the fakeram macros' typical-only views (SRAM paths,
power, drop) are estimates.

| Target (specification) | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|
| core_clk 1.11 GHz at SS, setup | +29.2 ps at SS (flow +19.1 ps) | +21.8 ps at SS (flow +15.4 ps) | sign-off slack |
| Hold at every corner | +11.3 ps FF, +19.1 ps TT, +32.9 ps SS | +10.2 ps FF, +17.5 ps TT, +19.8 ps SS | sign-off slack |
| Scan shift at 200 MHz | +2.105 ns setup at SS, hold +11.3 ps at FF | +2.320 ns setup at SS, hold +10.2 ps at FF | sign-off slack |
| Uncertainty 27 ps setup, 8 ps hold; port budgets 315 ps (ch), 405 ps (rpt) | constrained as specified | constrained as specified | sign-off sdc, constrained |
| Throughput, one 8x2 tone per 256 cycles per lane | 225 cycles per tone per lane | 225 cycles per tone per lane | bench `test=workload`, sign-off goals |
| Lane count 2 to 5; size planned at about 80,000 cells | 2 lanes, 110,093 synthesized cells (sign-off counts 110,075) | 2 lanes, 85,961 synthesized cells (sign-off counts 85,943), 22,446 registers, 803 bank clock gates | synthesis log, sign-off size |
| 18 SRAM macros | 12 x 256x128, 4 x 256x256, 2 x 256x32 | same | sign-off macros |
| 4:1 outline, fixed at RTL freeze from 63% | die 517.32 x 132.84 um; 71.2% after routing as sign-off counts it | same die; 68.1% after routing | floorplan, sign-off goals |
| Standard cells after routing | 122,839 cells, 18,426.6 um2 | 99,899 cells, 16,376.6 um2 (11.1% less) | sign-off placement, `make measure` |
| Pins: ch north, rpt south, clock, reset and scan west | met | met | `make check-floorplan` |
| Signals on M1 to M7, power on M8 and M9 | met | met | sign-off routing |
| Static IR drop at most 3% per rail | VDD 2.27%, VSS 2.77% | VDD 1.87%, VSS 1.91% (13.4 mV at (297.0, 110.5), at the exponent macro) | sign-off ir |
| SLVT at most 32% of cells | 7.94% | 9.04% | `make slvt` |
| Angle-engine loops single-cycle, no exception | lane 0 phi +27.4, psi +24.2 ps; lane 1 phi +43.3, psi +30.1 ps | lane 0 phi +33.1, psi +35.5 ps; lane 1 phi +31.1, psi +39.8 ps | `make loop-slack` |
| Full scan, 16 chains | 1,402 to 1,404 flops a chain, every bit shifted | same, with every bank gate opened by `scan_en` | `make scan-sim` |
| No control output unknown after reset | met on RTL, synthesized and routed netlists | met | `make reset-sim` |
| Routed netlist equal to the RTL (scan_en = 0) | proved | proved, bank gates by the synthesis hints | `make equiv`, sign-off equiv and rtl |
| Clock | register skew 53.4 ps at SS, insertion 398 to 452 ps at SS; sign-off skew 44.5 ps, latency 440 ps, port skew 28.8 ps, slew 33.7 ps | register skew 55.7 ps at SS (32.6 ps at FF), insertion 443 to 499 ps at SS; sign-off skew 51.5 ps, latency 474 ps, port skew 22.4 ps, slew 35.0 ps | `make clock-tree`, sign-off clocks |
| Router and DRC violations | 0, 0 beyond a stock block's | 0, 0 beyond a stock block's (146 of 728 windows) | sign-off routing, drc |
| Global-route overflow | 3 gcell edges of one track | 6 gcell edges of one track (listed in `signoff/pending`) | flow route stage |
| Coverage, mutants | 99.6% lines, 99.2% branches; 27 of 30 and 18 of 20 | 99.6% lines, 99.2% branches; 27 of 30 and 18 of 20 | sign-off coverage, mutants |
| Power on the workload | 145.7 mW at TT, 54.8 mW outside the macros | 120.4 mW at TT, 29.4 mW outside the macros (46% less) | sign-off power, `make measure` |

## Closed and open

Closed in release 1.2: area and power. Synthesis gates the clock of every
set of enabled registers (803 gates for 18,809 of the 22,446 registers), the
tree takes BUFx4 to BUFx12, and hold repair may use the HB delay cells.
Standard-cell area fell by 11.1% and power outside the macros by 46%
([runs/area_power.rst](runs/area_power.rst), `make measure`). The
specification gives the corrected planned size. Earlier rounds closed the
static drop on VSS, the worst setup path, the clock skew of the macro
hook-up, the correlation of the flow's timing with sign-off's, the bank mux
of the channel buffer and the math stage's accuracy. Each has a record in
`runs/`.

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
- `route-overflow`: global routing leaves 6 gcell edges one track over the
  reserve, beside M9 strap pairs in the lower half of the strip; detailed
  routing ends with no marker ([runs/congestion.rst](runs/congestion.rst)).

Also open, not a sign-off miss:

- The clock insertion delay rose by 46 ps at SS with the bank gates (443 to
  499 ps), and the hold buffers from 2,963 to 4,944, most on scan hops
  between flops under different gates.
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
| `make test` | The landing checks, as continuous integration runs them: sign-off of the sources (lock, design, bench, coverage, mutants), the unit tests, the vectors against the model, the full-size flow through routing and GDS, early sign-off, the floorplan, closure and equivalence checks. It ends with `N passed, N failed` (24.7 minutes in a fresh folder with an empty HOME, dry run of commit `5908389`). |
| `make flow` | Synthesis, floorplan, placement, clock tree, routing and GDS, each stage redone only when the content of its inputs changes (about 8 minutes) |
| `make signoff` | Builds everything that is out of date, runs the project's own checks and the whole sign-off, four checks at a time; `SIGNOFF_ARGS=--record` or `--release` are passed on |
| `make checks` | Scan shift, four-state reset, SLVT share, loop slack, clock tree and equivalence |
| `make measure` | Standard-cell area, registers and power by unit, and the added buffers by path class, from the routed DEF and sign-off's power table |
| `make views` | The hand-off views after `make signoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC per mode and corner, each read again in a fresh session |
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
