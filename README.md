# Echo validator

The echo validator is the interference-rejecting stage of an FMCW lidar SoC's receive path, for one group of four adjacent channels. It stores each point's up- and down-chirp beat spectra in eight `fakeram_256x64` SRAMs, pairs every up-chirp peak with a down-chirp peak in a 13-unit pair array, rejects images and crosstalk from the stored spectra, recalibrates the reflectivity, and emits one 64-bit record for each up peak. A 257-bit raw-sample bus passes through on two register stages. It is built as one flat ASAP7 hard macro for 1.0 GHz.

![Placed design, run peaks13_place](runs/placed.png)

The design is **not signed off**. The trial netlist is placed on its floorplan with timing met within 3 ps at the slow corner. A first clock tree stage runs but is not clean (run `cts_groute`: -12.4 ps setup, -12.8 ps hold, 296.6 ps skew, because the clock gates land on a separate tree). Routing, GDS and a whole `signoff` run are still open.

## Targets and results

Figures come from commit b89e8ab (RTL, `PEAKS` = 13) and commit a175d0e (flow), run `peaks13_place` in `runs/`, and from `signoff run --only lock,design,bench,coverage,mutants` on the same RTL.

| Target | Specification | Measured | Status |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | -2.8 ps after detailed placement, before the clock tree | open |
| compute clock, hold at FF | 10 ps uncertainty | not run | open |
| config clock | 5.0 ns, asynchronous | constrained, crossings bounded by `set_max_delay` | open (no routed timing) |
| modes | functional and scan shift at 100 MHz | both constrained; `signoff run --early` passes sdc, constrained and exceptions in both | open (no routed timing) |
| point rate | 1,024 cycles per point | 1,024 (bench `workload`) | met |
| record latency | at most 14 cycles, the same for every channel | 13 for every channel and point (bench) | met |
| fanout in pair array and selector | at most 24 loads on the routed database | broadcast registers not yet cloned | open |
| SLVT share | at most 25% of cells | 1.2% placed | met at placement |
| outline | 1.3:1, long side east-west, 53% starting utilization | 168.48 x 129.60 um, 1.3000, 53.0% | met at floorplan |
| pin edges | streams and pass-through in west, records and pass-through out east, register port and scan north | checked by `scripts/check_floorplan.tcl` | met at placement |
| layers | signals M1 to M7, power M8 and M9 | set in the flow, checked in CI; nothing routed | open |
| static IR drop | 3% per rail, 1.5 mW per SRAM | not run | open |
| size | about 48,000 placed cells | 50,667 placed (and 4,182 taps) | met |
| testbench | every record against the model | 12 runs pass; mutants (no survivor in the default draw) and coverage pass | met |

## Closed and open

Closed: the specification (`doc/`), the reference model and generated cases, the full RTL at `PEAKS` = 13, the self-checking testbench with mutants and coverage in CI, the constraints of both modes, and the flow through detailed placement on the designed floorplan. The design review table is in `doc/design_review.rst`.

Open, each listed in `signoff/pending`:
- scan chain stitching and the shift simulation through every chain;
- cloning of the broadcast registers and the clone map;
- clock tree, routing, antenna repair, fill, GDS and the hand-off views;
- power and IR drop on the sustained workload, and the grid pitch chosen from it;
- a whole `signoff` run in both modes, with gate-level simulation, equivalence and crossings;
- mutants of other draws (`--seed 2` and `--seed 3`) that survive: three are masked by the handshake or are redundant logic, and one carry term of the gain product's final adder is not yet reached by the cases.

The SRAM has only a typical timing view, so every figure that rests on it is an estimate.

## Tools

The flow needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, GNU Make and Python 3.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: `make ci` from a clean checkout |
| `make ci` | model test, case regeneration check, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks, and `signoff run --early` |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make bench` | the twelve bench runs through `signoff` |
| `make images` | layout pictures of the placed stages |

`build/` is the only output folder, and every stage is redone when the content of its inputs changes.
