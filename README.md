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

**Status: signed off, with two items open (below).** The figures below come
from the whole sign-off run of 17:20 on commit `3d8f0a9`, built from a clean
checkout by `make signoff SIGNOFF_ARGS=--record`, which gave `SIGNOFF PASS
chebec_cbf: 28 passed` (`runs/signoff.csv`,
[runs/signoff_strap_density.rst](runs/signoff_strap_density.rst)). The
release run, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
`597cf96` (the same layout with that record committed, started 19:12), gave
`SIGNOFF PASS chebec_cbf: 29 passed` (release 1.1,
[doc/release.rst](doc/release.rst)).

## Targets and results

Figures that rest on the fakeram macros' typical-only views (SRAM paths,
power, drop) are estimates.

| Target (specification) | Result | Source |
|---|---|---|
| core_clk 1.11 GHz at SS, setup | func +29.2 ps at SS, TNS 0 (the flow's own report: +19.1 ps) | sign-off slack |
| Hold at every corner | func +11.3 ps at FF, +19.1 ps at TT, +32.9 ps at SS | sign-off slack |
| Scan shift at 200 MHz | +2.105 ns setup at SS, hold +11.3 ps at FF | sign-off slack |
| Uncertainty 27 ps setup, 8 ps hold; port budgets 315 ps (ch), 405 ps (rpt) | constrained as specified | sign-off sdc, constrained |
| Throughput, one 8x2 tone per 256 cycles per lane | 225 cycles per tone per lane (112.50 a tone with 2 lanes) | bench `test=workload`, sign-off goals |
| Lane count 2 to 5 | 2 lanes, 110,093 synthesized cells, 22,446 registers | synthesis, sign-off size |
| 18 SRAM macros | 12 x 256x128, 4 x 256x256, 2 x 256x32 | sign-off macros |
| 4:1 outline, fixed at RTL freeze from 63% | die 517.32 x 132.84 um (68,720.8 um2, goal at most 68,721); the present netlist asks for 67.2% of the frozen core, 71.2% after routing as sign-off counts it | floorplan, sign-off goals |
| Pins: ch north, rpt south, clock, reset and scan west | met | `make check-floorplan` |
| Signals on M1 to M7, power on M8 and M9 | met | sign-off routing |
| Static IR drop at most 3% per rail | VDD 2.27%, VSS 2.77% (19.4 mV at (18.3, 74.3), in the west margin beside bank 0) | sign-off ir |
| SLVT at most 32% of cells | 7.94% of 122,839 cells (LVT 113,088, SLVT 9,751) | `make slvt` |
| Angle-engine loops single-cycle, no exception | lane 0: phi +27.4 ps, psi +24.2 ps; lane 1: phi +43.3 ps, psi +30.1 ps (SS, extracted) | `make loop-slack` |
| Full scan, 16 chains | 16 chains of 1,402 to 1,404 flops, every bit shifted through | `make scan-sim` |
| No control output unknown after reset | met on RTL, synthesized and routed netlists | `make reset-sim` |
| Routed netlist equal to the RTL (scan_en = 0) | proved | `make equiv`, sign-off equiv and rtl |
| Clock | register skew 53.4 ps at SS (31.2 ps at FF), insertion 398 to 452 ps at SS; sign-off 44.5 ps of skew, 440 ps of latency, 28.8 ps at the port registers, 33.7 ps clock slew | `make clock-tree`, sign-off clocks |
| Router and DRC violations | 0 router violations, 0 DRC markers beyond a stock block's (146 of 728 windows) | sign-off routing, drc |
| Global-route overflow | 3 gcell edges of one track (listed in `signoff/pending`) | flow route stage |
| Coverage, mutants | 99.6% lines, 99.2% branches; 27 of 30 and 18 of 20 mutants caught (survivors argued in doc/verification.rst) | sign-off coverage, mutants |
| Power on the workload | 145.7 mW at the typical corner, 90.9 mW of it in the macros (estimate) | sign-off power |

## Closed and open

Closed in the last rounds: the static drop on VSS (the pin-channel straps
had lost their via stacks), the worst setup path (the channel port is now
registered at its inputs), the clock skew of the macro hook-up, the
correlation of the flow's timing with sign-off's, the bank mux of the
channel buffer (folded), and the math stage's accuracy (column 1's error no
longer grows with sigma1/sigma2). Global-route overflow fell from 9 to 3
edges with a density limit under the strap columns, incremental rerouting of
repaired nets and two-cut macro stacks. Each has a record in `runs/`.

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
- `route-overflow`: global routing leaves 3 gcell edges one track over the
  reserve, under the M9 strap pairs at the top of the strip; detailed
  routing ends with no marker ([runs/congestion.rst](runs/congestion.rst)).
- The SRAM figures rest on typical-only fakeram views and are estimates.

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, Python 3
with NumPy, KLayout and OpenROAD, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` verdict
signs the block off.

| Command | What it does |
|---|---|
| `make test` | The landing checks, as continuous integration runs them: sign-off of the sources (lock, design, bench, coverage, mutants), the unit tests, the vectors against the model, the full-size flow through routing and GDS, early sign-off, the floorplan, closure and equivalence checks. It ends with `N passed, N failed` (22.8 minutes in a fresh folder, dry run of commit `3d8f0a9`). |
| `make flow` | Synthesis, floorplan, placement, clock tree, routing and GDS, each stage redone only when the content of its inputs changes (about 8 minutes) |
| `make signoff` | Builds everything that is out of date, runs the project's own checks and the whole sign-off, four checks at a time; `SIGNOFF_ARGS=--record` or `--release` are passed on |
| `make checks` | Scan shift, four-state reset, SLVT share, loop slack, clock tree and equivalence |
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
