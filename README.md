# Echo validator

The echo validator is the interference-rejecting stage of an FMCW lidar SoC's receive path, for one group of four adjacent channels. It stores each point's up- and down-chirp beat spectra in eight `fakeram_256x64` SRAMs, pairs every up-chirp peak with a down-chirp peak in a 13-unit pair array, rejects images and crosstalk from the stored spectra, recalibrates the reflectivity, and emits one 64-bit record for each up peak. A 257-bit raw-sample bus passes through on two register stages. It is built as one flat ASAP7 hard macro for 1.0 GHz.

![Routed design, run detail_route](runs/routed.png)

The design is **not signed off**. The RTL is frozen (see below). The flow runs from synthesis through register cloning, scan stitching, the clock tree, global routing with timing repair and detailed routing, which finished with no router violation after 14 iterations (run `detail_route`). Fill, the final database and the GDS (96.8 MB, 318,279 instances, every DEF via placed) follow it. Timing is not closed after routing, and no whole `signoff` run has been made on the routed database yet.

## RTL freeze

The RTL is frozen at commit b89e8ab, the last commit that changed `rtl/`. The frozen outline is a die of 168.48 x 129.60 um (21,835 um2, aspect 1.3000) at 53% starting utilization, with `PEAKS` = 13. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the flow of commit b7ff01d on the frozen RTL, run `global_route` in `runs/`, unless the row names another run. Timing is from global-route parasitics, not extraction. Figures that rest on the SRAM's typical-only timing view are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | -90.2 ps (TNS -7,014.9 ps) after extraction of the routed database, flow's own report (run `detail_route`) | open |
| compute clock, hold at FF | 10 ps uncertainty | -16.6 ps (TNS -484.6 ps) after extraction, flow's own report (run `detail_route`) | open |
| config clock | 5.0 ns, asynchronous | met at global route; crossings bounded by `set_max_delay`, and `signoff` crossings passes on the global-routed netlist | open (no routed timing) |
| modes | functional and scan shift at 100 MHz | both constrained; `signoff run --early` passes sdc, constrained and exceptions in both | open (no routed timing) |
| point rate | 1,024 cycles per point | 1,024 (bench `workload`) | met |
| record latency | at most 14 cycles, the same for every channel | 13 for every channel and point (bench) | met |
| clock-pin slew | 60 ps at the typical corner | 56.4 ps at the slow corner after extraction (run `detail_route`) | open (not judged by `signoff`) |
| port registers | within 30 ps of the mean arrival | 22.2 ps SS, 15.0 ps FF, 17.6 ps TT after the tree (run `clock_tree`) | open (not extracted) |
| fanout in pair array and selector | at most 24 loads on the routed database | 22 loads at most after cloning and timing repair (`make check-fanout-placed`, CI) | open (not routed) |
| SLVT share | at most 25% of cells | 3.0% at global route | met at global route |
| outline | 1.3:1, long side east-west, 53% starting utilization | 168.48 x 129.60 um, 1.3000, 53.0% | met |
| pin edges, macro orientation, layers | as in the specification's floorplan | `scripts/check_floorplan.tcl` on the placed database (CI) | met at placement |
| scan | eight chains, seven on `clk` balanced, one on `cfg_clk` | 7 x 782 or 783 flops and 78 flops; every chain shifts in simulation | met |
| static IR drop | 3% per rail, 1.5 mW per SRAM | not run: needs the routed database | open |
| size | about 48,000 placed cells | 54,096 cells and 4,182 taps at global route | met |
| testbench | every record against the model | 12 runs pass; mutants (no survivor in the default draw) and coverage pass | met |

## Closed and open

Closed: the specification (`doc/`), the reference model and generated cases, the RTL at `PEAKS` = 13 (frozen), the self-checking testbench with mutants and coverage in CI, the constraints of both modes, and the flow through detailed routing (no router violation, run `detail_route`): scan flops and eight stitched chains with a shift simulation through every chain, broadcast-register cloning with its clone map (`runs/clone_map.tsv`), and a clock tree with balanced SRAM clocks (run `clock_tree`). On the global-routed netlist, whose cells and connections detailed routing does not change, `signoff` passes size, structure, crossings, equivalence, the RTL match and the gate-level bench (24 of 24 runs, `--only`, run `global_route`). The design review table is in `doc/design_review.rst`.

Open, each listed in `signoff/pending` with its figure:
- the hand-off views (LEF, netlist, SPEF, Liberty, SDC) have not run on the routed database; the GDS is written but not yet checked by `signoff` (DRC, LVS);
- setup (-90.2 ps at SS) and hold (-16.6 ps at FF) after extraction, to be repaired on the routed database;
- a whole `signoff` run in both modes, gate-level simulation on the final netlist, power and IR drop on the sustained workload, and the grid pitch chosen from them;
- the fanout limit, clock-pin slew and port-register skew on the routed database;
- mutants of other draws (`--seed 2` and `--seed 3`) that survive: three are masked by the handshake or are redundant logic, and one carry term of the gain product's final adder is not yet reached by the cases. The bench's check of `scan_out` now asks only for a known value, so a mutant of the RTL's constant `scan_out` would survive.

The SRAM has only a typical timing view, so every figure that rests on it is an estimate.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, GNU Make and Python 3.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: `make ci` from a clean checkout |
| `make ci` | model test, case regeneration check, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan, chain, shift and fanout checks and their bad-input tests, and `signoff run --early` |
| `make place` | synthesis through scan stitching into `build/flow/` |
| `make route`, `make final`, `make gds` | the flow through detailed routing, the final database, and the GDS |
| `make views` | GDS, abstract LEF, final netlist, SPEF, SDC and Liberty models at SS and FF, each model in its own session |
| `make signoff` | everything from a clean checkout to GDS and views, the own checks on the final database, then the whole `signoff` run; not part of CI |
| `make bench` | the twelve bench runs through `signoff` |

`build/` is the only output folder, and every stage is redone when the content of its inputs changes.
