# Echo validator

The echo validator is the interference-rejecting stage of an FMCW lidar SoC's receive path, for one group of four adjacent channels. It stores each point's up- and down-chirp beat spectra in eight `fakeram_256x64` SRAMs, pairs every up-chirp peak with a down-chirp peak in a 13-unit pair array, rejects images and crosstalk from the stored spectra, recalibrates the reflectivity, and emits one 64-bit record for each up peak. A 257-bit raw-sample bus passes through on two register stages. It is built as one flat ASAP7 hard macro for 1.0 GHz.

![Routed design, run eco_timing](runs/routed.png)

The design is **not signed off**: the whole `signoff` run on the final database ends SIGNOFF OPEN, with every check passed except setup at the slow corner in the functional mode (-48.2 ps on 27 endpoints), which stands in `signoff/pending`. The RTL is frozen (see below). The flow runs from synthesis through register cloning, scan stitching, the clock tree, global routing with timing repair and detailed routing, then three repair stages on the routed database (run `eco_timing`), fill, the final database and the GDS (97.6 MB, 315,844 instances, every DEF via placed).

## RTL freeze

The RTL is frozen at commit b89e8ab, the last commit that changed `rtl/`. The frozen outline is a die of 168.48 x 129.60 um (21,835 um2, aspect 1.3000) at 53% starting utilization, with `PEAKS` = 13. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole `signoff` run on the final database of the flow of commit 5030604 on the frozen RTL (run `signoff_final`, record in `runs/eco_timing.rst`, figures in `runs/signoff.csv`), unless the row names another run. Figures that rest on the SRAM's typical-only timing and power views are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | -48.2 ps, 27 endpoints, TNS -665 ps | open |
| compute clock, hold at FF | 10 ps uncertainty | +2.2 ps | met |
| config clock | 5.0 ns, asynchronous | met; crossings pass | met |
| modes | functional and scan shift at 100 MHz | every port constrained in both; setup and hold met in shift | met |
| point rate | 1,024 cycles per point | 1,024 (bench `workload`) | met |
| record latency | at most 14 cycles, the same for every channel | 13 for every channel and point (bench) | met |
| clock-pin slew | 60 ps at the typical corner | 47.6 ps | met |
| port registers | within 30 ps of the mean arrival | 29.8 ps SS, 21.5 ps TT, 20.2 ps FF over the 697 functional port registers (`scripts/check_port_skew.tcl` on the final database); `signoff` reads 43.9 ps at SS over 709 registers, the scan chains' ends included, against its 50 ps | met, 0.2 ps inside at SS |
| slew, capacitance, port buffers | Liberty limits, 320 ps and 23.04 fF | 271 ps and 17.5 fF at worst; every port buffered | met |
| fanout in pair array and selector | at most 24 loads on the routed database | 22 (`scripts/check_fanout.tcl` on the final database) | met |
| SLVT share | at most 25% of cells | 6.5% of 54,773 cells (`scripts/check_floorplan.tcl` on the final database) | met |
| outline | 1.3:1, long side east-west, 53% starting utilization | 168.48 x 129.60 um, 1.3000, 53.0%; region densities 48.6 to 53.6% on the final database | met |
| pin edges, macro orientation, layers | as in the specification's floorplan | `scripts/check_floorplan.tcl` on the final database | met |
| scan | eight chains, seven on `clk` balanced, one on `cfg_clk` | 7 x 782 or 783 flops and 78 flops; every chain shifts in simulation on the final netlist | met |
| power | sustained workload, 1.5 mW per SRAM added | 26.0 mW at TT, of which 15.9 mW in the SRAMs (estimate) | measured |
| static IR drop | 3% per rail | 1.06% VDD, 1.15% VSS (estimate) | met |
| routing, DRC, LVS | no violation; no class of DRC error beyond a stock block's | 0 opens, shorts and rule violations; 0 DRC violations on the 45 of 221 windows drawn; LVS by tracing (no ASAP7 deck) | met on the windows drawn |
| size | about 48,000 placed cells | 40,947 cells with buffers and ties aside, 54,773 standard cells placed | met |
| testbench | every record against the model | 12 runs pass on RTL and on the final netlist; mutants 30 of 30 and 20 of 20; coverage 100% of lines and branches | met |

## Closed and open

Closed: the specification (`doc/`), the reference model and generated cases, the RTL at `PEAKS` = 13 (frozen), the self-checking testbench with mutants and coverage in CI, the constraints of both modes with budgets on every port, and the flow to GDS with a database saved after every stage: scan flops and eight stitched chains, broadcast-register cloning with its clone map (`runs/clone_map.tsv`), a clock tree with balanced SRAM clocks, global and detailed routing, and three repair stages on the routed database (timing repair with only the changed nets routed again, port buffers and clock-driver sizing, and threshold-voltage swaps that change no wire). The hand-off views (LEF, netlist, SPEF, Liberty at SS and FF, and the SDC of each mode) are written from the final database and checked. The whole `signoff` run passes 27 checks, hold, slew, clocks, DRC, LVS, power and IR drop among them, and the own checks pass on the final database (floorplan and densities, SLVT share, fanout, port-register arrivals, scan chains and shift simulation, four-state simulation), each with its bad-input test. The design review table is in `doc/design_review.rst`.

Open:
- setup at SS, -48.2 ps on 27 endpoints, in `signoff/pending`. Every miss runs from the peak buffer's `channel` register through the entry decode and the 13-entry issue multiplexer (30 levels) into the cloned `issue_up_bin` and `issue_up_power` registers. Three different repairs were made (at global route on scaled estimates, on the routed database with only the changed nets routed again, and SLVT swaps on extracted parasitics until no cell of a failing path was left to swap), and -48.2 ps is the best. Closing it needs the issue path changed in the RTL, for example the issue select registered a cycle earlier, for which the record latency of 13 against the 14 allowed leaves room. The frozen RTL takes such a change only with a report that asks for it, and this run is one.
- the DRC deck ran on 45 of the die's 221 windows, as `signoff` draws them; other windows are drawn with `--seed`.
- mutants of other draws: two survivors of `--seed 2` cannot change any output (`rtl/spectrum_store.v` line 205, a write select without reset that only writes a location rewritten before it is read, and `rtl/pair_selector.v` line 91, select registers loaded while `select_valid` is low, which no consumer samples). The bench's check of `scan_out` asks only for a known value, so a mutant of the RTL's constant `scan_out` would survive.

The SRAM has only typical timing and power views, so every figure that rests on it is an estimate.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, GNU Make and Python 3.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: `make ci` from a clean checkout |
| `make ci` | model test, case regeneration check, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan, chain, shift and fanout checks and their bad-input tests, and `signoff run --early` |
| `make place` | synthesis through scan stitching into `build/flow/` |
| `make route`, `make final`, `make gds` | the flow through detailed routing and the three repair stages on the routed database, the final database, and the GDS |
| `make views` | GDS, abstract LEF, final netlist, SPEF, the SDC of each mode and Liberty models at SS and FF, each model in its own session |
| `make signoff` | everything from a clean checkout to GDS and views, the own checks on the final database, then the whole `signoff` run, whose figures go to `runs/signoff.csv`; not part of CI |
| `make bench` | the twelve bench runs through `signoff` |

`build/` is the only output folder, and every stage is redone when the content of its inputs changes.

## Hand-off views

`make views` builds the hand-off views from the final database (`build/flow/6_final.odb`), each in an OpenROAD session of its own, and then checks them against the RTL's ports with `scripts/check_views.sh`. The GDS is written to `build/flow/6_final.gds` and every other view to `build/flow/views/`. A view is rebuilt when the final database, the constraints or the script that writes it changes. The figures of the integration notes (*Echo validator integration*) are printed by `make integration-figures` into `build/flow/reports/integration_figures.txt`.

| View | File | Contents |
|---|---|---|
| layout | `6_final.gds` | the whole layout, streamed from the final DEF with the kit's cell layouts and checked against the DEF (the SRAMs have no layout in the kit and stay empty cells) |
| abstract | `echo_validator.lef` | the 168.48 x 129.60 um outline, 794 signal pins on M4 (west and east edges) and M5 (north edge), and `VDD` and `VSS` as eight M9 straps each. M1 to M7 and the implant layers are obstructed over the whole outline, and M8 only at the grid's straps, so the SoC can route on M8 and M9 between the straps |
| netlist | `echo_validator.v` | the final netlist without tap and filler cells |
| parasitics | `echo_validator.spef` | RCX extraction of the routed database with the kit's rules, one set that serves the slow and the fast corner |
| constraints, functional | `echo_validator.sdc` | the functional mode with the scan ports' budgets, written after the parasitics are read, so that port delays refer to the register nearest the mean clock arrival |
| constraints, shift | `echo_validator_shift.sdc` | the scan shift mode, both clocks at 10 ns |
| timing models | `echo_validator_ss.lib`, `echo_validator_ff.lib` | setup and hold arcs of every input and clock-to-output arcs of every output on its clock (`scan_in[7]`, `scan_out[7]` and the register port on `cfg_clk`), and each clock's insertion delay, at SS and FF from the functional constraints and the extracted parasitics |

The timing models are written one corner a session, because with both corners loaded the fast model took the slow corner's clock-to-output. They are built without the port driving cell, which the SoC sets itself, and without on-chip variation, which the model writer leaves out. No port path runs through an SRAM's data output, which `flow/write_liberty.tcl` checks before it writes a model, so the SRAMs' 10% derate is never needed at the SoC. `rst_n` and `cfg_rst_n` have a setup arc only, because they have no hold relation, and `scan_en` and `scan_mode` have no arc, because they are held by case analysis. The SRAM has only a typical timing view, which both models use, so every figure that rests on the SRAM (its clock pins' load on the tree and its internal paths) is an estimate.

The clone map of the broadcast registers (`runs/clone_map.tsv`) lists every copy with its loads and place. The flow writes it at stage `3_2_clone` into `build/flow/reports/clone_map.tsv`, and `make records` copies it into `runs/`, so it must be copied again whenever the flow is rerun from that stage.
