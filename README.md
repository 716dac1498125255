# Echo validator

The echo validator is the interference-rejecting stage of an FMCW lidar SoC's receive path, for one group of four adjacent channels. It stores each point's up- and down-chirp beat spectra in eight `fakeram_256x64` SRAMs, pairs every up-chirp peak with a down-chirp peak in a pair array of `PEAKS` units, rejects images and crosstalk from the stored spectra, recalibrates the reflectivity, and emits one 64-bit record for each up peak. A 257-bit raw-sample bus passes through on two register stages. It is built as one flat ASAP7 hard macro for 1.0 GHz.

![Routed layout of echo_validator, run chain_ends](runs/routed_small.png)

![Routed layout of echo_validator_full, run full_chain_ends](runs/echo_validator_full/routed_small.png)

## Configurations

One RTL source is built in two configurations. The top module is `echo_validator` in both, with the same ports. They differ in `PEAKS`, the peaks per chirp and channel that the block pairs, and in the outline.

| Configuration | `PEAKS` | Outline | Whole run | State |
|---|---|---|---|---|
| `echo_validator` | 13 | 168.48 x 129.60 um, 21,835 um2 | `chain_ends` (`runs/chain_ends.rst`) | **signed off**: SIGNOFF PASS, 29 checks, nothing pending, RTL of ebac87b and flow of 5de2d88, whole run at 1e0d2a1 |
| `echo_validator_full` | 20 | 167.778 x 129.06 um, 21,653.4 um2 | `full_chain_ends` (`runs/echo_validator_full/chain_ends.rst`) | **signed off**: SIGNOFF PASS, 29 checks, nothing pending, RTL of ebac87b and flow of 5de2d88, whole run at dc94034 |

Each whole run is made in a clone beside the locked limits, so that it judges the lock too, on a database built from committed files; its record says how. Both databases were built from synthesis by `make final` in clean clones of commit 9637002, which gives scan chain ends to ungated flops, and their stages from `5_3_eco_timing` on were run again at 5de2d88, which mends the legalization of those repair stages beside a fence (section Closed and open). The later commits change views, records and documents only, so every stage stamp holds at main's newest commit. The detailed route stage takes the clock tree's double-spacing rule off the peak buffer entries' clock nets in the full configuration alone (`flow/detail_route.mk`). `echo_validator_full` is the configuration of the planned size (*Sizing of the full configuration*, `runs/echo_validator_full/sizing.rst`: 44,777 placed cells at `PEAKS` = 20 on the RTL before the mend, 6.7% short of 48,000). `echo_validator` is release 1.0's configuration. Release 1.0 itself (commit 1a8c1b5, run `release_1a8c1b5`, `runs/release.rst`) stays buildable from its commit, and has the register-port and intake faults that the RTL of ac0ec0b mends (below).

`make` selects a configuration with `CONFIG` (default `echo_validator`):

| | `echo_validator` | `echo_validator_full` |
|---|---|---|
| flow settings | `flow/config.mk` | `flow/echo_validator_full.mk` (sets `PEAKS`, the outline and the threads, then includes `flow/config.mk`) |
| design description | `design.json` | `designs/echo_validator_full.json` (defines `ECHO_VALIDATOR_PEAKS` = 20 for the RTL and the bench) |
| sign-off configuration and locked limits | `signoff/echo_validator.toml`, `signoff/echo_validator.limits.toml` | `signoff/echo_validator_full.toml`, `signoff/echo_validator_full.limits.toml` |
| bench cases | `tests/cases` | `tests/cases/full` |
| build folder | `build/flow`, `build/signoff*` | `build/echo_validator_full/` |
| run records | `runs/` | `runs/echo_validator_full/` |
| threads of every flow stage | 7 | 8 |

The thread counts add up to 15, so that both flows run side by side on one machine. They are part of every stage's inputs, so a run with another `THREADS` starts again from synthesis.

## Targets and results

Figures of `echo_validator` come from its whole run `chain_ends` (`runs/chain_ends.rst`, `runs/signoff_chain_ends.txt`), and those of `echo_validator_full` from its whole run `full_chain_ends` (`runs/echo_validator_full/chain_ends.rst`, `runs/echo_validator_full/signoff_chain_ends.txt`), each on its final database, unless the row names an own check of the same build. Both are of the RTL of ebac87b and the flow of 5de2d88. Figures that rest on the SRAM's typical-only timing and power views are estimates.

| Target | Specification | `echo_validator`, run `chain_ends` | `echo_validator_full`, run `full_chain_ends` | Status |
|---|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | +18.3 ps (`u_peak_buffer.down[10].bin_bank` to `u_pair_array.units[10].unit.pair_consistent`); +247.2 ps TT, +314.8 ps FF | +14.3 ps (`u_pair_array.units[0].unit.pair_difference[0]` to `u_pair_selector.group_doppler[1]`); +228.9 ps TT, +300.2 ps FF | met |
| compute clock, hold | 10 ps uncertainty, every corner | +5.8 ps FF, +14.1 ps TT, +18.7 ps SS, in both modes | +6.0 ps FF, +10.9 ps TT, +15.2 ps SS, in both modes | met |
| config clock | 5.0 ns, asynchronous | met; crossings pass | met; crossings pass | met |
| modes | functional and scan shift at 100 MHz | every port constrained in both; shift setup +324.0 ps SS | every port constrained in both; shift setup +377.9 ps SS | met |
| point rate | 1,024 cycles per point | 1,024 (bench `workload`) | 1,024 (bench `workload`) | met |
| record latency | at most 14 cycles, the same for every channel | 13 for every channel | 13 for every channel | met |
| clock-pin slew | 60 ps at the typical corner | 32.8 ps, 0 of 5,759 pins over | 37.4 ps, 0 of 7,239 pins over | met |
| port registers | within 30 ps of the mean arrival | +21.5, +18.2 and +17.4 ps at SS, TT and FF over the 696 functional port registers (`scripts/check_port_skew.tcl`); 21.5 ps in `signoff`, which counts the chain ends too, against its 50 ps | +28.4, +26.7 and +26.6 ps at SS, TT and FF (`scripts/check_port_skew.tcl`); 28.2 ps in `signoff` against its 50 ps | met |
| slew, capacitance, port buffers | Liberty limits, 320 ps and 23.04 fF | 271 ps and 15.6 fF at worst; every port buffered | 254 ps and 15.5 fF at worst; every port buffered | met |
| fanout in pair array and selector | at most 24 loads on the routed database | 22 (`scripts/check_fanout.tcl` on the final database) | 22 (`scripts/check_fanout.tcl` on the final database) | met |
| SLVT share | at most 25% of cells | 0.9% of 39,145 cells (floorplan check) | 1.4% of 50,585 cells (floorplan check) | met |
| outline | 1.3:1, long side east-west, fixed at RTL freeze | 168.48 x 129.60 um, 21,835 um2, 1.3000 | 167.778 x 129.06 um, 21,653.4 um2, 1.3000 | met |
| pin edges, macro orientation, layers | as in the specification's floorplan | `scripts/check_floorplan.tcl` on the final database | `scripts/check_floorplan.tcl` on the final database | met |
| scan | eight chains, seven on `clk` balanced, one on `cfg_clk`, both ends of each on ungated flops | 810 or 811 flops on each `clk` chain and 79 on `cfg_clk`, 5,755 in all; every chain shifts on the final netlist; every end ungated (`scripts/check_chain_ends.tcl`) | 1,022 or 1,023 flops on each `clk` chain and 79 on `cfg_clk`, 7,235 in all; every chain shifts on the final netlist; every end ungated | met |
| power | sustained workload, 1.5 mW per SRAM added | 24.9 mW at TT (estimate) | 27.2 mW at TT (estimate) | measured |
| static IR drop | 3% per rail | 0.89% VDD, 0.92% VSS (estimate) | 0.83% VDD, 0.96% VSS (estimate) | met |
| routing, DRC, LVS | no violation; no class of DRC error beyond a stock block's | 0 opens, shorts and rule violations; DRC passes on 130 of the 221 windows in 5 draws (the run's own and `--seed` 2 to 5); LVS by tracing (no ASAP7 deck) | 0 opens, shorts and rule violations; DRC passes on 137 of the 221 windows in 5 draws (the run's own and `--seed` 2 to 5); LVS by tracing | met on the windows drawn |
| size | about 48,000 placed cells | 31,965 synthesized (sign-off's count), 39,146 placed with the tree and buffers | 41,342 synthesized, 50,586 placed with the tree and buffers (sign-off's counts) | `echo_validator`: deviation; `echo_validator_full`: the planned size by the sizing rule (below) |
| testbench | every record against the model | 12 runs pass on the RTL, the synthesized and the final netlist, the trials of two resets close together in `reset_both` among them; 100% of lines and branches; mutants 30 of 30 and 19 of 20 (the survivor is below) | the same, with `PEAKS` = 20 | met |

`PEAKS` = 20 was chosen by the sizing rule of *Sizing of the full configuration* (`runs/echo_validator_full/sizing.rst`): standard cells after placement and its repair, without taps and fillers, nearest 48,000 (44,777 on the RTL before the mend). Sign-off's count of 50,586 placed cells is taken on the final database, so it includes the clock tree and the buffers that the repairs after placement put in.

## Register port and peak intake

The RTL of commit ac0ec0b mends four faults of the register port and the peak intake in both configurations. The interface document and the specification state the mended behaviour, and the design review lists each fault with the case that showed it and its test (*Echo validator design review*, rows S3 and S5 to S7).

| Fault | Mend | Test, failing on the RTL before the mend |
|---|---|---|
| `CONTROL.hold` copied the most recently taken active set, so a point started under hold could use values older than those programmed when hold was set | the write that sets `hold` copies the programmed registers into a held set, which starting buffers take while `hold` is 1 | bench run `active_sets`, cases A and B (c0 or the reset values instead of c1) |
| a discarded peak set was skipped to its `peak_tlast` uncounted, so an early or missing `peak_tlast` in it set neither `peak_framing` nor `peak_discard` | a discarded set is counted beat by beat like any other, without writes, issue or end-of-set marker | bench run `peak_framing`, stale sets read 0x20 instead of 0x28 and 0x2C |
| `rst_n` falling near the performing edge reached the loads of one access (acknowledge level, read data, write strobe, write copies) at different times | one register, `access_live`, reads the reset, and the decision to perform is formed from registers only | `make register-port-resets` (structural, names every offending register) |
| `cfg_rst_n` cleared the request registers while the `clk` side could still perform from them | the write flag, address and write data have no reset and are loaded only after the request level has been low for a whole `cfg_clk` cycle | `make register-port-resets` and `make register-port-handshake` (k-induction over a 0.5 ns time step, counterexample on the port before the mend) |

The mend adds 197 flops and one clock gate. Each configuration is laid out again by the flow from synthesis rather than by an ECO, because the new flops join the scan chains. The bank-select proof (`make bank-select-equiv`) applies the intake mend to its reference, so it still proves the bank select copies equal to a single select on the present RTL. The earlier builds' run records (`runs/release.rst`, `runs/echo_validator_full/first_pass.rst`, `second_pass.rst`) describe databases of the RTL before the mend.

## Reset synchronizer

Each reset passes through a `reset_sync` of two flops that synchronize both its fall and its rise (commit ebac87b), so `reset_n` and `cfg_reset_n` change only at a clock edge and every flop of a domain takes them at the same edge. Release 1.0's synchronizer cleared both flops asynchronously from the pin, so its fall reached the flops of one word at different times around a clock edge, and a word could be reset in part at one edge and in full at the next. The interface document gives the new reset cycles (*Echo validator interface*, section Resets): a reset takes effect at the third edge at which it is low, two edges later than in release 1.0, and the release cycles are release 1.0's. The design review names the three cases and their tests (*Echo validator design review*, row S3).

| Torn word on release 1.0's synchronizer | Test, failing on that synchronizer |
|---|---|
| a read performed at the second `clk` edge at which `rst_n` is low sampled `CHANNEL0` partly reset (0x11118000 instead of 0x11112222) | `make reset-decisions`, case 1 (`access_live`, the control, gain and offset registers and their clock-gate enables); bench run `reset_handshake` (reads and writes at each edge from before the fall to the fourth low edge) |
| `reg_ack` high with `reg_rdata` torn to 0x11110000 at the `cfg_clk` edge that `cfg_rst_n` reaches | `make reset-decisions`, case 2 (`reg_ack`, `reg_rdata`); bench runs `reset_cfg` and `reset_both` (reads acknowledged at exactly the first and second `cfg_clk` edge of the reset carry their whole word) |
| a record sent with `rec_valid` high and half of `rec_data` cleared | `make reset-decisions`, case 3 (`rec_valid`, `rec_data`); bench runs `reset_clk` and `reset_both` (records due at the first three low edges appear whole) |

Because the synchronizer delays the rise and the fall of `rst_n` alike, the compute domain follows `rst_n` two `clk` edges late. Between two resets `rst_n` must therefore stay high for at least 5 `clk` cycles, so that the block takes it high at four edges or more (*Echo validator interface*, section Clocks and resets). With fewer edges the domain leaves the first reset while `rst_n` is already low again, the ready outputs rise inside the second reset, and a write held by the first reset is performed inside the second and lost (*Echo validator design review*, row S8). `cfg_rst_n` needs no such time. The RTL is unchanged. The bench fails any run in which `rst_n` is high for less than 5 `clk` cycles between two resets, and the last trials of bench run `reset_both` hold `rst_n` high at exactly four edges (5.000 ns, rising just after one edge and falling just before a later one) and at 5 cycles at four clock phases, with a write raised at each cycle of the first reset, and `cfg_rst_n` high at one to four `cfg_clk` edges between two resets. `make reset-repeat` runs the same trials on their own (case `reset_repeat`) and must see the bench refuse case `reset_repeat_short`, in which `rst_n` is high at two edges. On a copy of the bench without the rule's check, that case failed on the readies inside the second reset (clk cycle 464), with the checks before it taken out on the held write's acknowledge (cycle 484), and then on `CHANNEL0`, which read 0x00008000 instead of the written 0x4107A060 (cycle 544).

`make reset-decisions` reads the whole design at `PEAKS` = 13 and 20 and requires that no register, clock-gate enable, SRAM input or output reads an asynchronously asserted reset except through one registered stage per reset pin. It reads the RTL, so register cloning after synthesis is outside its view; the floorplan check's rule `reset decisions` requires exactly one of each synchronizer stage on the database, and its bad-input test copies `u_reset_sync.stage_second`.

## Closed and open

Both configurations are signed off on the present RTL, each by a whole run with nothing pending (`signoff/pending` is empty): `echo_validator` by `chain_ends` and `echo_validator_full` by `full_chain_ends`. Closed with them:
- the shortest time `rst_n` may be high between two resets. The interface document gave only the minimum time low, and with `rst_n` high at one to three `clk` edges between two resets the compute domain left the first reset while `rst_n` was low again: the ready outputs rose inside the second reset, and a held write was performed inside it and lost. *Echo validator interface*, section Clocks and resets, now asks for at least 5 `clk` cycles high, so that the block takes `rst_n` high at four edges or more, and none for `cfg_rst_n`; section Resets, the specification (Resets), the integration notes (Resets) and the design review (row S8) follow. The RTL is unchanged. The bench refuses a run that breaks the rule, the trials at the end of `reset_both` hold `rst_n` at the limit with a write raised at each cycle of the first reset and `cfg_rst_n` high at one to four edges between two resets, and `make reset-repeat` (in CI) must see the rule refuse case `reset_repeat_short` (section Reset synchronizer).
- bench gaps around resets: the bench now checks that no acknowledge of a request held by `rst_n` rises before the fourth `clk` edge at which `rst_n` is high, that a reset of `rst_n` does not lower an acknowledge already given while `reg_req` is held, and that `reg_ack` rises within the interface document's 8 `cfg_clk` cycles of a reset's end (at most 6.50 cycles in the runs, where the bench allowed 24 before), and it checks `spec_tready` and `peak_tready` at every edge across resets that follow closely (commits 677795f and cbc077d). The gaps that remain are under Known weaknesses.
- scan chain ends on ungated flops: scan stitching now gives both ends of every chain to flops with no clock gate ahead of them (commit 9637002), which removes the cause of the chain end that `reset_sync`'s first whole run found 57.0 ps from the mean (below). `scripts/check_chain_ends.tcl` traces every end from its scan port and its clock pin back to the clock port or a gate, on the stitched database in CI with a bad-input test and on the final database among the own checks; on `reset_sync`'s final database it finds 9 of the 16 ends gated. Both configurations were laid out again from synthesis and signed off with it: `chain_ends` (SIGNOFF PASS, 29 checks, at 1e0d2a1, port registers and chain ends within 21.5 ps at SS against 31.4 ps) and `full_chain_ends` (SIGNOFF PASS, 29 checks, at dc94034, 28.2 ps against 24.0 ps), each with the lock and `rebuilt` judged in the run and the views committed from its final database. Their own checks passed on the same databases. The Vt stage's chain-end step swapped nothing in either.
- a fault of the repair stages' legalization on the routed database, found in the full configuration's first fix stage at 9637002: the legalizer stopped with signal 11 on a hold delay cell placed in the pass-through fence outside its group. New cells that drive a fenced flop now join its group, and the others beside a fence are legalized unpadded (commit 5de2d88, `runs/chain_ends.rst`).
- the final stage reads the constraints after the extracted parasitics, so its own slack report now agrees with the fix stage and with sign-off (in `chain_ends` +5.7 ps of hold at FF, sign-off +5.8 ps; in `reset_sync` it read -3.9 ps against +6.4 ps). The stage stamps hash their inputs' contents without the file names, so a build folder serves a checkout at any path.
- the three torn-word cases of a reset asserted near a clock edge (section Reset synchronizer), mended in the RTL of both configurations (commit ebac87b), each with a test that fails on release 1.0's synchronizer: `make reset-decisions` (commit a1173ff, in CI) and the bench runs `reset_handshake`, `reset_cfg`, `reset_clk` and `reset_both` (commit e0ad97f), whose four reset runs fail on release 1.0's synchronizer and all twelve runs on the registered third stage of commit c66f113. The floorplan check counts one of each synchronizer stage on the database, and the placement check passes an unconstrained endpoint only where a maximum delay reaches it, each with a bad-input test in CI (commits 1f5d8b7, ebac87b and b669841). The reset crossings of both sign-off configurations name `stage_first` alone (commit bf37acb). The interface document (section Resets), the specification (Resets, RTL freeze), the integration notes (Resets) and the design review (row S3) state the reset cycles and the reason.
- the interface document's rule for a point of one beat: it needs a free buffer to be accepted but takes none, and the next point can take that buffer from cycle `e + 1` (*Echo validator interface*, section Matching, buffers and framing); the specification refers to it.
- both configurations laid out from the present RTL before the change of scan stitching and signed off: `reset_sync` and `full_reset_sync` (SIGNOFF PASS, 29 checks each, at e071d67, `runs/reset_sync.rst`, `runs/echo_validator_full/reset_sync.rst`). Their databases are superseded by those of `chain_ends` and `full_chain_ends`.
- a scan chain end clocked too late for sign-off: `reset_sync`'s first whole run (at 63ba939, `runs/signoff_reset_sync_first.txt`) failed `port_skew/func/SS/clk` at 57.0 ps against 50 ps, on the first flop of chain 2 (`u_peak_buffer.entry[43].value[1]`), which sits on the far branch of a gated clock. The Vt stage then got a step that swaps the cells of such an end's own branch, up to its clock gate, to SLVT until the end is within 40 ps of the mean at SS (commit ff600a8): three swaps took it to 31.6 ps, and the second whole run passed with 31.4 ps. The step stays in the flow, behind the change of stitching above.
- the four register-port and intake faults mended in commit ac0ec0b, each with a test that fails on the RTL before the mend (section Register port and peak intake), in both configurations.
- the full configuration's detailed route with the clock tree's double-spacing rule off the peak buffer entries' clock nets (`flow/detail_route.mk`): clean after eight passes in 2,816 s in `full_chain_ends`, against 35 passes and 14,042 s in the second pass (`runs/echo_validator_full/second_pass.rst`).
- the interface document's earlier open points: the timing of every `STATUS` flag, the discard flags after `rst_n` and while a discard runs, the cycle from which a freed buffer takes its next point, the cycle at which a peak set is matched, the `reg_ack` bound under either reset, both resets with a held request, `spec_tready` and `peak_tready` while beats are discarded, and when each clock may stop.
- the integration notes (*Echo validator integration*) give both configurations' outline, pins, supplies, insertion delays, power, IR drop and chains from `chain_ends` and `full_chain_ends`.
- the bank-select proof applies the intake mend to its reference, so it still proves the copies equal to a single select on the present RTL.
- the full configuration's locked limits carry its frozen outline's area (21,648 to 21,658 um2), copied unchanged.
- release runs of both databases, each against its record in `runs/signoff.csv` with the lock judged: `signoff run ... --release` at 6a111ad in each clone, each SIGNOFF PASS with 30 checks, the record 18 of 18 among them (`runs/signoff_chain_ends_release.txt`, `runs/echo_validator_full/signoff_chain_ends_release.txt`).

Open:
- DRC has not run on the whole of either GDS. The kit has no sign-off deck, and `signoff` runs the flow's deck on 45 of the 221 windows of a run. On `chain_ends`'s GDS the deck passed on 130 windows in 5 draws, and on `full_chain_ends`'s on 137 windows in 5 draws (`scripts/drc_windows.py`); the other windows were never run. The earlier draws (152 windows of `reset_sync`'s GDS in 9 draws, 166 of `full_reset_sync`'s in 11, `scripts/drc_windows.py`) are of the databases before the change of stitching, whose cells and wires differ from these.

Known weaknesses:
- one mutant of the control draw survives in both configurations: `rtl/register_port.v` line 72, `reg_ack` stuck at 0 in `ack_rise`. It only reloads `reg_rdata` from `read_hold` while `reg_ack`, the request level and the synchronized acknowledge are all high, and `read_hold` cannot change then, because a new access needs the acknowledge level to fall first. This rests on reasoning, not on a proof.
- `make register-port-handshake` proves the qualified data stable with `cfg_clk` at exactly 5 ns and a free phase. With longer `cfg_clk` phases allowed, its induction did not close. At 5 ns the proof would also pass without the second `cfg_clk` edge that the data are held after the request level falls, so that margin is argued from the clock ratio, not required by the proof. The tearing of one access's loads by `rst_n` is covered by the structural check only, since no proof models delay.
- `make register-port-resets` counts a reset only in the two forms that the RTL uses, so another form of reset would fail it falsely.
- `echo_validator` keeps the double-spacing rule on the peak buffer entries' clock nets, and its detailed routing in `reset_sync` spent its last passes on M2 markers beside clock nets that keep it in the west region (clean at the tenth pass, 6,859 s; in `chain_ends` clean at the sixth, 4,193 s, against 2,816 s for the full configuration without the rule). Without the rule, those nets in the full configuration have only the layer's own spacing to their neighbours; coupling onto them is not analysed, since the flow and sign-off have no crosstalk analysis.
- for `echo_validator` the global route stage repairs hold to 5 ps (`flow/preroute_repair.mk`) and the timing stage on the routed database to 10 ps on estimates (`flow/routed_repair.mk`), so in `chain_ends` the timing stage put in 829 hold buffers (48 in `full_chain_ends`). Its route was clean on its second attempt, after one DRT-1231 stop, but the full configuration's margins (10 ps before routing, 5 ps after) would leave the routed stages fewer cells.
- before repair at placement the selector's group stage misses by about 130 ps over 22 levels in the full configuration; repair at placement closes it, and it stays the worst setup path after routing. The bank select copies are cloned once more by the flow for 16 of the 40, because the mapped multiplexers give each copy 21 to 35 loads.
- the incremental detailed route on the routed database can stop on DRT-1231 on a scan flop's SE pin; its retry removes that cell's signal nets' wires and starts a new session. It passes over the whole die on each incremental route.
- the timing stage's closing slack report is read in the session that ran the repair, not on the routed database; the fix stage's extraction is the figure.
- the reading of the three corners' libraries is repeated in seven scripts.
- a hold delay cell goes in only where the endpoint has at least 60 ps of setup slack, and its load on the endpoint's driver is judged only by the stage's closing timing, the Vt stage and sign-off.
- the bench's check of `scan_out` asks only for a known value, so a mutant of the RTL's constant `scan_out` would survive. Four survivors of earlier seeded mutant draws (`rtl/recalibration.v`, the reset of `valid`; an issue step of `rtl/peak_buffer.v`; `rtl/spectrum_store.v` line 205; `rtl/pair_selector.v` line 91) were argued unreachable at the ports (`runs/release.rst`, `runs/bench_full.rst`) and were not drawn again.
- the stream and record pins lie on the west and east edges under a full M1 to M7 obstruction, so eight instances cannot abut. The integration notes propose a 172.80 um pitch with a 4.32 um channel, which has not been routed. Flat timing at a top level has not been run.
- the SRAM has only typical timing and power views, so every figure that rests on it is an estimate.
- the own port-register check (`scripts/check_port_skew.tcl`) counts the 696 or 697 functional port registers, not the scan chain ends that sign-off counts with them, so it passed on `reset_sync`'s first database, where one chain end was 57.0 ps from the mean at SS. The chain ends are now held on ungated flops by `scripts/check_chain_ends.tcl` instead, which checks where they are clocked from, not when.
- the legalizer of the repair stages on the routed database (OpenROAD's `detailed_placement`) stops with signal 11 when a padded cell outside a fence's group meets that fence. `flow/eco_route.tcl` puts new cells that drive fenced flops into their group and legalizes unpadded any other new cell beside a fence, which avoids the fault but does not mend it. An unpadded cell can sit hard against a routed neighbour, which padding was there to prevent.
- the first stage of each synchronizer samples its reset pin with a whole cycle to resolve, but no mean time between failures is worked out for it, since the kit gives no metastability data for its flops.
- the synchronizers have no asynchronous clear, so each domain's state is undefined until its clock has had two edges with its reset low. The interface document asks for at least 16 `clk` and 4 `cfg_clk` cycles of reset, with both clocks running (section Resets).
- the bench checks the earliest performing edge of a held request (no `reg_ack` before the fourth `clk` edge at which `rst_n` is high) from the bench's figure of 12 `clk` edges from a request to the edge that performs it, which `reset_handshake` checks at the pins, and it leaves out requests that `cfg_rst_n` also meets. So it covers the ten held requests of `reset_handshake` and the 26 of the trials at the end of `reset_both`, and none of the earlier content of `reset_both` or `reset_cfg`. The check that a reset of `rst_n` does not lower an acknowledge already given runs only in those trials, since no other run holds `reg_req` after its acknowledge. A beat accepted at the third low edge leaves nothing at the ports by which its fate could be checked, and the discard flags set at the first three edges after the release cannot be told apart at the ports.
- `signoff` takes at most twelve bench runs, and all twelve are used, so the trials of two resets close together are appended to `reset_both` (15,693 simulated cycles at `PEAKS` = 13, 8,523 before) rather than run on their own. `make reset-repeat` runs them on their own as case `reset_repeat`, on the RTL only.
- `make reset-decisions` reads the RTL, so the synchronizers' stages after register cloning are held only by the floorplan check's count of each stage on the database.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, SymbiYosys with Yices (the equivalence and register-port proofs), GNU Make, GNU patch, GNU time and Python 3.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: `make ci` from a clean checkout; the last rehearsal on a clean clone with an empty `HOME` (commit dc94034) passed in 2,094 s at the lowest priority beside two release runs and DRC draws, and later commits change documents and records only |
| `make ci` | model test, case regeneration check for both `PEAKS` values, four-state check, the issue-select and bank-select equivalence proofs and the two register-port checks and the reset-decision check with their bad-input cases, then for each configuration: `signoff` lock, design, bench, coverage and mutants, the flow through scan stitching with the placement, floorplan, chain, shift and fanout checks and their bad-input tests, and `signoff run --early` |
| `make place` | synthesis through scan stitching into the configuration's build folder |
| `make route`, `make final`, `make gds` | the flow through detailed routing and the three repair stages on the routed database, the final database, and the GDS; `ROUTED_REPAIR=0` keeps the routed database through the two repair stages that route (their stamps then name `flow/keep_routed.tcl`, so it must be given to every later `make` in that build) |
| `make views` | GDS, abstract LEF, final netlist, SPEF, the SDC of each mode and Liberty models at SS and FF, each model in its own session |
| `make signoff` | everything from a clean checkout to GDS and views, the own checks on the final database, then the whole `signoff` run, whose figures go to `runs/signoff.csv`; `SIGNOFF_MODE=--release` applies the release bars and compares with that record instead; not part of CI |
| `make records` | the clone map and the routed pictures in the configuration's run records, from the final database |
| `make hold-spread` | sign-off's twenty worst hold endpoints at FF against the flow's own extraction of the same database (`scripts/hold_spread.tcl`, with `make hold-spread-bad`) |
| `make script SCRIPT=scripts/estimate_spread.tcl` | hold, setup and slew of the global route stage's database on placement estimates or global-route parasitics, or of the routed database on its extraction (`SPREAD_VIEW`, `SPREAD_OUT`); `scripts/estimate_spread.py` compares two views and the margins that reach what routing left short |
| `make bench` | the twelve bench runs through `signoff` |
| `make register-port-resets`, `make register-port-handshake` | the register port's reset checks, each with its run on the port before the mend (`tests/cases/register_port_before_mend.v`) |
| `make reset-decisions` | the reset-decision check at `PEAKS` = 13 and 20 (`tests/reset_decisions.py`), with its run on release 1.0's synchronizer (`tests/cases/reset_sync_before_mend.v`), which must fail with the three torn-word cases named |
| `make reset-repeat` | bench case `reset_repeat` (two resets at the limit of 5 `clk` cycles apart) at `PEAKS` = 13 and 20, which must pass, and `reset_repeat_short`, which the bench must refuse by that rule |
| `make check-chain-ends`, `make check-chain-ends-bad` | both ends of every scan chain on ungated flops, traced from the scan ports and back from each end's clock pin (`scripts/check_chain_ends.tcl`), on the stitched database, and a copy whose chain 0 starts behind a clock gate, which must fail |
| `make check-place-bad-reset`, `make check-floorplan-bad-decision` | the placement check without the reset pins' maximum delay, and the floorplan check with a copied synchronizer stage; each must fail |

Every target takes `CONFIG=echo_validator_full` for the full configuration. Whole `signoff` runs are made in a checkout that has the locked limits beside it, so that the lock is judged in the same run. `build/` is the only output folder, and every stage is redone when the content of its inputs changes.

## Hand-off views

`make views` builds the hand-off views from the final database (`build/flow/6_final.odb`, or `build/echo_validator_full/flow/6_final.odb`), each in an OpenROAD session of its own, and then checks them against the RTL's ports with `scripts/check_views.sh`. The GDS is written to `build/flow/6_final.gds` and every other view to `build/flow/views/`. A view is rebuilt when the final database, the constraints or the script that writes it changes. The abstract, Liberty models and SDC files of each configuration are committed in `views/echo_validator/` and `views/echo_validator_full/` (generated, see `views/README.rst`), from the final databases of the whole runs above, and are named under `[[rebuilt]]`, so every whole run compares them with the views that it has just built. The netlist, GDS and SPEF are built and not committed.

| View | File | Contents |
|---|---|---|
| layout | `6_final.gds` | the whole layout, streamed from the final DEF with the kit's cell layouts and checked against the DEF (the SRAMs have no layout in the kit and stay empty cells) |
| abstract | `echo_validator.lef` | the outline, 794 signal pins on M4 (west and east edges) and M5 (north edge), and `VDD` and `VSS` as eight M9 straps each. M1 to M7 and the implant layers are obstructed over the whole outline, and M8 only at the grid's straps, so the SoC can route on M8 and M9 between the straps |
| netlist | `echo_validator.v` | the final netlist without tap and filler cells |
| parasitics | `echo_validator.spef` | RCX extraction of the routed database with the kit's rules, one set that serves the slow and the fast corner |
| constraints, functional | `echo_validator.sdc` | the functional mode with the scan ports' budgets, written after the parasitics are read, so that port delays refer to the register nearest the mean clock arrival |
| constraints, shift | `echo_validator_shift.sdc` | the scan shift mode, both clocks at 10 ns |
| timing models | `echo_validator_ss.lib`, `echo_validator_ff.lib` | setup and hold arcs of every input and clock-to-output arcs of every output on its clock (`scan_in[7]`, `scan_out[7]` and the register port on `cfg_clk`), and each clock's insertion delay, at SS and FF from the functional constraints and the extracted parasitics |

The timing models are written one corner a session, because with both corners loaded the fast model took the slow corner's clock-to-output. They are built without the port driving cell, which the SoC sets itself, and without on-chip variation, which the model writer leaves out. No port path runs through an SRAM's data output, which `flow/write_liberty.tcl` checks before it writes a model, so the SRAMs' 10% derate is never needed at the SoC. `rst_n` and `cfg_rst_n` have a setup arc only, because they have no hold relation, and `scan_en` and `scan_mode` have no arc, because they are held by case analysis. The SRAM has only a typical timing view, which both models use, so every figure that rests on the SRAM (its clock pins' load on the tree and its internal paths) is an estimate.

The clone map of the broadcast registers (`runs/clone_map.tsv`, `runs/echo_validator_full/clone_map.tsv`) lists every copy with its loads and place. The flow writes it at stage `3_2_clone` into the build's `reports/clone_map.tsv`, and `make records` copies it into the run records.
