# Echo validator

The echo validator is the interference-rejecting stage of an FMCW lidar SoC's receive path, for one group of four adjacent channels. It stores each point's up- and down-chirp beat spectra in eight `fakeram_256x64` SRAMs, pairs every up-chirp peak with a down-chirp peak in a 13-unit pair array, rejects images and crosstalk from the stored spectra, recalibrates the reflectivity, and emits one 64-bit record for each up peak. A 257-bit raw-sample bus passes through on two register stages. It is built as one flat ASAP7 hard macro for 1.0 GHz.

![Routed design of the frozen RTL, run eco_timing](runs/routed.png)

The design is **not signed off**. The last whole `signoff` run (run `signoff_final`, flow 5030604) was made on the routed database of the frozen RTL (b89e8ab) and ended SIGNOFF OPEN, with every check passed except setup at SS in the functional mode (-48.2 ps on 27 endpoints, all through the peak buffer's issue multiplexer). That report was the reason for one RTL change after the freeze (commit ba7fd37, the issue select decoded a cycle ahead), which no port can see. The new RTL has been taken through detailed routing once, in a trial build (run `trial_issue_select`, record `runs/issue_select.rst`): its extracted setup at SS before the routed repair was -2.0 ps, against -90.2 ps for the frozen RTL at the same point, and detailed routing took 49.5 minutes instead of 130. No routed repair, final database, GDS or whole `signoff` run of the new RTL exists yet, so the figures of the table below are the frozen RTL's where the row does not say otherwise, and `signoff/pending` lists what the trial showed open.

## RTL freeze

The RTL was frozen at commit b89e8ab with the outline 168.48 x 129.60 um (21,835 um2, aspect 1.3000) at 53% starting utilization and `PEAKS` = 13. The floorplan takes that outline as its input (`DIE_WIDTH` and `DIE_HEIGHT` in `flow/config.mk`) and only reports the utilization, and the locked limits hold the die area between 21,830 and 21,840 um2. One change was made after the freeze, with the `signoff_final` report as its reason: commit ba7fd37 in `rtl/peak_buffer.v`. A k-induction proof (`make issue-select-equiv`, in CI) shows that every port of the changed peak buffer equals the frozen one in every cycle, and the review of the change is in the design review (*Echo validator design review*, issue select). The change removed a shifter of about 13,700 cells, so the new RTL places about 35,000 standard cells in the frozen outline (46.8% of the core at the floorplan) against the plan's 48,000. `PEAKS` and the outline stay as frozen, and no logic is added to reach a size.

## Targets and results

Figures come from the whole `signoff` run on the final database of the frozen RTL (run `signoff_final`, flow 5030604, record in `runs/eco_timing.rst`, figures in `runs/signoff.csv`) unless the row names another run. Rows marked *new RTL* come from the trial build of commit ba7fd37 (run `trial_issue_select`, record `runs/issue_select.rst`) or from the clock-tree stage of commit 61fedac on the trial's placement, which are the flow's own reports and not `signoff`. Figures that rest on the SRAM's typical-only timing and power views are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | frozen RTL: -48.2 ps, 27 endpoints, TNS -665 ps. *New RTL*: -2.0 ps (TNS -2.4 ps) extracted after detailed routing of the trial, before the routed repair; +0.7 ps at global route of commit 61fedac (run `clean_61fedac`) | open |
| compute clock, hold at FF | 10 ps uncertainty | frozen RTL: +2.2 ps. *New RTL*: -47.3 ps at FF, -72.4 ps at SS, on scan paths before the routed repair | open |
| config clock | 5.0 ns, asynchronous | met; crossings pass | met (frozen RTL) |
| modes | functional and scan shift at 100 MHz | every port constrained in both; setup and hold met in shift | met (frozen RTL) |
| point rate | 1,024 cycles per point | 1,024 (bench `workload`, new RTL in CI) | met |
| record latency | at most 14 cycles, the same for every channel | 13 for every channel and point (bench, new RTL in CI) | met |
| clock-pin slew | 60 ps at the typical corner | frozen RTL: 47.6 ps. *New RTL*: 68.7 ps at TT after the tree of the trial; 35.8 ps at SS after the tree of commit 61fedac in a clean clone (run `clean_61fedac`, placement estimate) | open on the new RTL |
| port registers | within 30 ps of the mean arrival | frozen RTL: 29.8 ps SS, 21.5 ps TT, 20.2 ps FF (`scripts/check_port_skew.tcl`), 43.9 ps in `signoff` against its 50 ps. *New RTL*: 16.8 ps SS, 15.2 ps TT, 14.1 ps FF after the tree of commit 61fedac (run `clean_61fedac`, placement estimate) | met on the frozen RTL; not measured routed on the new RTL |
| slew, capacitance, port buffers | Liberty limits, 320 ps and 23.04 fF | 271 ps and 17.5 fF at worst; every port buffered | met (frozen RTL) |
| fanout in pair array and selector | at most 24 loads on the routed database | 22 (`scripts/check_fanout.tcl` on the final database); placed new RTL passes in CI | met (frozen RTL) |
| SLVT share | at most 25% of cells | 6.5% of 54,773 cells; new RTL 0.4% after placement | met (frozen RTL) |
| outline | 1.3:1, long side east-west, fixed at RTL freeze | 168.48 x 129.60 um, 21,835 um2, 1.3000; region densities 48.6 to 53.6% on the final database of the frozen RTL | met |
| pin edges, macro orientation, layers | as in the specification's floorplan | `scripts/check_floorplan.tcl`, on the new RTL's placement in CI | met |
| scan | eight chains, seven on `clk` balanced, one on `cfg_clk` | frozen RTL: 7 x 782 or 783 flops and 78 flops, every chain shifts on the final netlist; new RTL: chain and shift checks pass on the stitched placement in CI | met |
| power | sustained workload, 1.5 mW per SRAM added | 26.0 mW at TT, of which 15.9 mW in the SRAMs (estimate, frozen RTL) | measured |
| static IR drop | 3% per rail | 1.06% VDD, 1.15% VSS (estimate, frozen RTL) | met (frozen RTL) |
| routing, DRC, LVS | no violation; no class of DRC error beyond a stock block's | frozen RTL: 0 opens, shorts and rule violations; 0 DRC violations on the 45 of 221 windows drawn; LVS by tracing (no ASAP7 deck). *New RTL*: router at 0 violations after detailed routing | met on the frozen RTL's windows drawn |
| size | about 48,000 placed cells | frozen RTL: 54,773 standard cells placed. *New RTL*: 35,152 before the tree (with taps aside), below the plan | deviation, explained above |
| testbench | every record against the model | new RTL in CI: 12 runs pass, mutants and coverage pass; frozen RTL: also on the final netlist | met on RTL |

## Closed and open

Closed: the specification (`doc/`), the reference model and generated cases, the RTL at `PEAKS` = 13 with one reviewed change after the freeze and its equivalence proof, the self-checking testbench with mutants and coverage in CI, the constraints of both modes with budgets on every port, and the flow to GDS with a database saved after every stage: scan flops and eight stitched chains, broadcast-register cloning with its clone map (`runs/clone_map.tsv`, of the frozen RTL), a clock tree with balanced SRAM clocks, a planned port-register clock and clock-pin slew steps, global and detailed routing, and three repair stages on the routed database. The flow's wire values are fitted per layer to the kit's extraction (`flow/layer_rc.tcl`, record `runs/rc_correlation.rst`), repair before routing aims at a 15 ps setup margin, and every stage line in `build/flow/logs/times.txt` carries its wall time and peak memory. The integration notes (*Echo validator integration*) and their figure generator (`make integration-figures`) are written, from the frozen RTL's final database. On the frozen RTL's final database the whole `signoff` run passed 27 checks, and the own checks passed (floorplan and densities, SLVT share, fanout, port-register arrivals, scan chains and shift simulation, four-state simulation), each with its bad-input test.

Open:
- the whole chain of the new RTL: routed repair, final database, GDS, views and one `make signoff` from a clean checkout. Its trial reached detailed routing; a clean clone of commit 61fedac (run `clean_61fedac`) passed global route with +0.7 ps setup at SS and no overflow, and was stopped in detailed routing when the session ended. The release has not been made.
- setup and hold at the slow and fast corners on the new RTL, and its clock-pin slew at TT, as `signoff/pending` lists; the routed repair stages (`5_3_eco_timing`, `5_4_eco_fix`, `5_5_vt_swap`) are made to mend such misses but have not run on it.
- the estimate's gap to extraction: with the fitted wire values the sum of wire R and C per net matches extraction to about 1%, but on the frozen RTL's worst paths the global-route estimate still read 28 to 74 ps more slack than extraction, from coupling and long buffer nets (`runs/rc_correlation.rst`). On the new RTL the trial's extracted setup (-2.0 ps) was better than its global-route figure (-15.0 ps). The 15 ps margin is set from the trial and is not proven on a routed database.
- the DRC deck ran on 45 of the die's 221 windows, as `signoff` draws them; other windows and mutant draws need `--seed`, on a released database.
- mutants of other draws: two survivors of `--seed 2` on the frozen RTL cannot change any output (`rtl/spectrum_store.v` line 205, a write select without reset that only writes a location rewritten before it is read, and `rtl/pair_selector.v` line 91, select registers loaded while `select_valid` is low, which no consumer samples). The bench's check of `scan_out` asks only for a known value, so a mutant of the RTL's constant `scan_out` would survive.
- integration: the stream and record pins lie on the west and east edges under a full M1 to M7 obstruction, so eight instances cannot abut; the integration notes propose a 172.80 um pitch with a 4.32 um channel, which has not been routed.

The SRAM has only typical timing and power views, so every figure that rests on it is an estimate.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, SymbiYosys with Yices (the equivalence proof), GNU Make, GNU time and Python 3.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: `make ci` from a clean checkout |
| `make ci` | model test, case regeneration check, four-state check, the issue-select equivalence proof and its bad-reset case, `signoff` lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan, chain, shift and fanout checks and their bad-input tests, and `signoff run --early` |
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
