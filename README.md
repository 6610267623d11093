# chebec_cbf

chebec_cbf is the compressed beamforming feedback engine of a Wi-Fi 7 2x2
client chip. It takes the channel estimates of a sounding, computes the IEEE
802.11 compressed beamforming report (the Givens angles of the right singular
vectors, the average SNR of each stream and, for MU feedback, the delta SNR of
each tone) for up to 8 AP antennas and 2 receive chains, and streams the
packed report to the MAC. It is one flat ASAP7 hard macro at 1.11 GHz at the
slow corner, with two tone lanes and 18 SRAM macros.

![Routed layout, drawn from the final DEF by flow/image.tcl](doc/images/chebec_cbf_layout.png)

**The block is not signed off.** The last whole sign-off run gives
`SIGNOFF OPEN` (27 checks passed, the static drop open). The static drop on VSS (3.58% against 3%) is open in
`signoff/pending`, and the math stage departs from the specification's
Householder QR (item A1 of `doc/design_review.rst`), which the
specification's owner has yet to accept. RTL is frozen at commit `1ac0b19`; the specification gives the frozen outline.

## Targets and results

Figures come from the whole sign-off run of 08:51 on the frozen design (`runs/signoff.csv`,
`runs/signoff_final.rst`) unless the row names another run. Figures that rest
on the fakeram macros' typical-only views (SRAM paths, power, drop) are
estimates.

| Target (specification) | Result | Source |
|---|---|---|
| core_clk 1.11 GHz at SS, setup | +2.2 ps (func, SS); the flow's own report reads +17.6 ps | sign-off slack |
| Hold at every corner | +9.1 ps (FF), +23.6 ps (SS) | sign-off slack |
| Scan shift at 200 MHz | +2.416 ns setup at SS | sign-off slack |
| Uncertainty 27 ps setup, 8 ps hold; port budgets 315 ps (ch), 405 ps (rpt) | constrained as specified | sign-off sdc, constrained |
| Throughput, one 8x2 tone per 256 cycles per lane | 225 cycles per tone per lane (112.5 a tone with 2 lanes) | bench `test=workload` |
| Lane count 2 to 5, nearest 80,000 cells | 2 lanes, 90,707 synthesized cells | `runs/trial_synthesis.rst` |
| 18 SRAM macros | 12 x 256x128, 4 x 256x256, 2 x 256x32 | sign-off macros |
| 4:1 outline from 63% | core 515.16 x 128.79 um, die 517.32 x 132.84 um; 62.9% at the floorplan, 67.0% placed | floorplan log, sign-off placement |
| Pins: ch north, rpt south, clock, reset and scan west | met | `make check-floorplan` |
| Signals on M1 to M7, power on M8 and M9 | met | sign-off routing |
| Static IR drop at most 3% per rail | VDD 1.84%, **VSS 3.58% (open)** | sign-off ir |
| SLVT at most 32% of cells | 8.93% of 106,487 cells | `make slvt` |
| Angle-engine loops single-cycle, no exception | lane 0: phi +81.1 ps, psi +81.3 ps; lane 1: phi +88.5 ps, psi +97.9 ps (SS, extracted) | `make loop-slack` |
| Full scan, 16 chains | 16 chains of 1,190 to 1,191 flops, every bit shifted through | `make scan-sim` |
| No control output unknown after reset | met on RTL, synthesized and routed netlists | `make reset-sim` |
| Routed netlist equal to the RTL (scan_en = 0) | proved | `make equiv`, sign-off equiv and rtl |
| Router and DRC violations | 0 and 0 | sign-off routing, drc |
| Coverage, mutants | 99.6% lines, 99.5% branches; 27 of 30 and 20 of 20 mutants caught | sign-off coverage, mutants |
| Power on the workload | 134.6 mW at the typical corner, 90.9 mW of it in the macros (estimate) | sign-off power |

## Using the repository

You need the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), Verilator, Python 3
with NumPy, KLayout and OpenROAD, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only its `SIGNOFF PASS` verdict
signs the block off.

| Command | What it does |
|---|---|
| `make test` | The landing checks, as continuous integration runs them: sign-off of the sources (lock, design, bench, coverage, mutants), the unit tests, the vectors against the model, the full-size flow through routing and GDS, early sign-off, the floorplan, closure and equivalence checks. It ends with `N passed, N failed`. |
| `make flow` | Synthesis, floorplan, placement, clock tree, routing and GDS, each stage redone only when the content of its inputs changes |
| `make signoff` | Builds everything that is out of date, runs the project's own checks and the whole sign-off |
| `make checks` | Scan shift, four-state reset, SLVT share, loop slack and equivalence |
| `make views` | The hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make synth-lanes` | Cell counts at every accepted lane count |
| `bash tests/run_bench.sh` | The testbench's runs in Verilator |

Make `build/` a link to a folder under `/var/cache` before you start. The flow
keeps a database and a DEF after every stage there.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its targets,
  floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, configuration, tone grid,
  report layout, reset and every conflict
- [doc/integration.rst](doc/integration.rst): what the chip level provides
- [doc/ingest.rst](doc/ingest.rst), [doc/math_stage.rst](doc/math_stage.rst),
  [doc/angle_engine.rst](doc/angle_engine.rst),
  [doc/report_path.rst](doc/report_path.rst): the units and their arithmetic
- [doc/verification.rst](doc/verification.rst): the testbench's runs and the
  mutants left
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers each
- [runs/index.rst](runs/index.rst): the runs that decided something
