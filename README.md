# Echo validator

The echo validator is the interference-rejecting stage of an FMCW lidar SoC's receive path, for one group of four adjacent channels. It stores each point's up- and down-chirp beat spectra in eight `fakeram_256x64` SRAMs, pairs every up-chirp peak with a down-chirp peak in a pair array of `PEAKS` units, rejects images and crosstalk from the stored spectra, recalibrates the reflectivity, and emits one 64-bit record for each up peak. A 257-bit raw-sample bus passes through on two register stages. It is built as one flat ASAP7 hard macro for 1.0 GHz.

![Routed layout of release 1.0](runs/routed_small.png)

## Configurations

One RTL source is built in two configurations. The top module is `echo_validator` in both, with the same ports. They differ in `PEAKS`, the peaks per chirp and channel that the block pairs, and in the outline.

| Configuration | `PEAKS` | Outline | RTL freeze | State |
|---|---|---|---|---|
| `echo_validator` | 13 | 168.48 x 129.60 um, 21,835 um2 | b89e8ab, one change after it in release 1.0 | release 1.0 (commit 1a8c1b5) **signed off**, run `release_1a8c1b5` |
| `echo_validator_full` | 20 | 167.778 x 129.06 um, 21,653.4 um2 | 1820f84 | **SIGNOFF PASS** in record mode: whole run `full_fix_rounds` (29 checks, nothing pending; setup +9.2 ps at SS, hold +5.7 ps at FF) on the second pass with the routed repair stages. Not yet released: the outline's area is not yet a goal of its locked limits |

`make` selects a configuration with `CONFIG` (default `echo_validator`):

| | `echo_validator` | `echo_validator_full` |
|---|---|---|
| flow settings | `flow/config.mk` | `flow/echo_validator_full.mk` (sets `PEAKS` and the outline, then includes `flow/config.mk`) |
| design description | `design.json` | `designs/echo_validator_full.json` (defines `ECHO_VALIDATOR_PEAKS` = 20 for the RTL and the bench) |
| sign-off configuration and locked limits | `signoff/echo_validator.toml`, `signoff/echo_validator.limits.toml` | `signoff/echo_validator_full.toml`, `signoff/echo_validator_full.limits.toml` |
| bench cases | `tests/cases` | `tests/cases/full` |
| build folder | `build/flow`, `build/signoff*` | `build/echo_validator_full/` |
| run records | `runs/` | `runs/echo_validator_full/` |

`rtl/echo_validator.v` sets `PEAKS` from the define and falls back to 13, so a tool that reads the RTL without a design description gets `echo_validator`.

Main's `echo_validator` now differs from release 1.0 in one RTL change and in the flow from global routing on, none of which any port sees. The down-peak bank select `pair_bank` is held as two kept copies per down peak (commit 8124a4e), proven equal to the single select at `PEAKS` = 13 and 20 by k-induction (`make bank-select-equiv`, in CI). The routed repair stages repair hold to 10 ps instead of 5 (`flow/routed_repair.mk`), skip buffer removal, keep the routed database when the fix stage changes nothing, and read the constraints after the extracted parasitics, so that the port budgets take sign-off's reference register, as the Vt stage now does too. The fix stage puts hold delay cells at the pins of endpoints under its 5 ps margin on the extraction (`flow/fix_repair.mk`) and repairs in up to three rounds. The global route stage buffers the scan inputs, reads their budgets and repairs hold on global-route parasitics to 5 ps (`flow/preroute_repair.mk`), and the repair stages take the clock nets' non-default rule off before they route. Release 1.0 stays buildable from its commit, 1a8c1b5, and its hand-off views are committed in `views/echo_validator/`. `echo_validator` has not been routed again on main, so its record and views are still release 1.0's, and its next whole run will compare its new views with them.

## Full configuration (`echo_validator_full`)

### Sizing

`PEAKS` = 20 is the value nearest the planned 48,000 placed cells (*Sizing of the full configuration*, `runs/echo_validator_full/sizing.rst`). Cells are counted as standard cells after placement and its repair, taps and fillers not counted (`scripts/count_cells.tcl`). Synthesized counts rise from 35,879 at 16 to 39,024 at 20, and placed counts from 42,605 at 18 to 44,350 at 20 on the RTL before the bank select copies. The frozen RTL places 44,777 cells at 20, 6.7% short of the plan and within the 10% that the plan allows, so the planned size stands and nothing was padded. The pair array is 45% of the cells in a hierarchical synthesis.

### RTL freeze

The full configuration's RTL is frozen at commit 1820f84, whose RTL is that of 8124a4e. Its outline is 167.778 x 129.06 um (21,653.4 um2, aspect 1.3000): the die of aspect 1.3 on the placement grid whose core the synthesized cells and SRAMs (11,180.9 um2) fill nearest 53%, which is 53.20%. The floorplan reads it from `flow/echo_validator_full.mk`, and `scripts/check_floorplan.tcl` holds the database to it. Both changes that led to the freeze were reviewed before the build (*Echo validator design review*, bank select copies).

Long paths were read at placement at SS with scan flops, clock gates, 5% OCV and 30 ps uncertainty. On the RTL before the change, the single bank select reached every pair unit's consistency bit at -285.4 ps over 22 levels at `PEAKS` = 19. With the copies that path is gone, and the worst before repair is -129.9 ps in the selector's group stage (a 16-bit comparison within each group of four, the claim test and the four-way selection, 22 levels), which does not grow with `PEAKS`. Repair at placement ends at +15.2 ps against its 15 ps margin. The largest fanout in the pair array and selector after cloning is 22 (`runs/echo_validator_full/clone_map.tsv`).

The placed floorplan and the density of each region are in *Floorplan of the full configuration* (`runs/echo_validator_full/floorplan.rst`, west 46.2%, band 41.2%, SRAM block 36.5%, east 49.4%).

### First whole pass

The first whole pass of the full configuration was built from a clean checkout beside the locked limits (*First whole pass of the full configuration*, `runs/echo_validator_full/first_pass.rst`). Global routing had no overflow, with -13.3 ps of setup and -15.5 ps of hold at SS left to the routed repair stages. Detailed routing ended with 0 violations after 19 passes (12,829 s, 434,528 um of wire), the last ones in one congested spot of the west region. The extracted routed database reads -16.9 ps of setup at SS and -25.3 ps of hold at FF.

The timing stage on the routed database did not finish. Its repair to the 10 ps hold margin changed 1,343 cells, nearly all hold buffers, since 1,314 endpoints lay under the margin at FF. Its detailed route stopped twice on DRT-1231, each time on an untouched scan flop's SE pin. The retry in `flow/eco_route.tcl` removed those cells' wires and routed again. The third attempt then stalled at 3,201 violations after seven passes over the whole die (6,236 after the first) and was stopped 2 h 24 min into the stage. Probes on copies of the database showed that the DRT-1231 repeats on the same pin, and that pin access finds that pin's access point, so it is raised inside the router; its cause there was not found.

So that the pass reaches a whole run, `ROUTED_REPAIR=0` lets the two repair stages keep the routed database (`flow/keep_routed.tcl`, commit 57dc1d1). The Vt stage (setup -16.9 to -2.1 ps at SS, no wire changed), fill, the final database, GDS and views were built from it. The whole run `full_first_pass` on that database (`signoff run --record`, commit efee7b0, in a clone beside the locked limits) ends **SIGNOFF OPEN**. 27 checks pass, the lock, `rebuilt` (5 of 5, `views/echo_validator_full/`), DRC, LVS, gatesim and mutants among them. Two more DRC draws (`--seed 2` and `--seed 3`) passed too. The deck has run on 100 of the 221 windows of this GDS. Two checks fail, and each failing item is on the pending list with its cause:
- slack: setup -2.0 ps at SS on one endpoint. Hold misses by -48.8 ps at SS and -35.5 ps at FF: six scan_in ports straight into their chains' first flops, and at FF eight register paths by 7.9 ps at most.
- electrical: slew over 0.32 ns on 18 pins at SS (worst 0.342 ns) on the scan enable tree, and the eight scan_in ports without port buffers.

Both follow from the left-out repair stages, which repair slew and hold and put the port buffers back. Power is 27.2 mW at TT on the workload (an estimate, since the SRAM has typical views only). The figures are the `echo_validator_full` rows of `runs/signoff.csv`, and the routed picture is `runs/echo_validator_full/routed.png`.

On that database sign-off counts 1,334 endpoints under 10 ps of hold at FF, 439 under 5 ps and 14 below zero. The repair margin is therefore set per configuration in `flow/routed_repair.mk`, an input of the two repair stages only: 5 ps for the full configuration, the aim at FF, and 10 ps for `echo_validator` (commit 16caaed). `make hold-spread` on the same database shows the flow's extraction within 0.3 ps of sign-off on 13 of the 20 worst hold endpoints at FF. The seven paths from ports read about 10 ps worse in sign-off. The cause is the port budgets' reference register, which the constraints pick from the clock arrivals when they are read. Read before the extracted parasitics, they picked one about 10 ps later than sign-off's. The fix stage now reads the constraints after the parasitics (commit 4b1d706). A probe of that reading order on this database reads the worst port path at FF at -34.6 ps, against sign-off's -35.5 ps (`runs/echo_validator_full/hold_spread.txt` and the first pass's record). A new start of the repair stages with the 5 ps margin changed 542 cells instead of 1,343. Its detailed route again stopped twice on DRT-1231 at SE pins. The third attempt ended after 64 passes with 2,148 violations that the router no longer worked on, among them 320 M1 spacing markers. So no repaired database exists. The stage's failure line, "no DRC report from the router", came from a fault in `flow/eco_route.tcl`: the router's command reached `tee` in braces, so the marker report was written under the literal name `$drc_report`, and neither repair stage could have passed since the retry was added (commit f674a0d). The command is now a list (commit d93e2cb).

With `scripts/hold_spread.tcl` reading the parasitics before and after the constraints (commit 8d142cf), the flow and sign-off agree within 0.8 ps on all 20 worst hold endpoints of this database at FF (`runs/echo_validator_full/hold_spread.txt`).

### Second pass: repair before detailed routing

The routed stages were given hundreds of cells because the global route stage repaired too little. Its hold repair ran on placement estimates, which read hold on the routed clock tree up to 23 ps too well at the 99th percentile, and it did not read the scan ports' budgets, so the scan inputs reached the routed stages unrepaired and unbuffered. Its slew repair had no margin. The spread between that stage's views and the extraction of the routed database was measured endpoint by endpoint on the first pass's databases (*Repair margins before detailed routing*, `runs/echo_validator_full/preroute_margins.rst`, with `scripts/estimate_spread.tcl` and `scripts/estimate_spread.py`). Global-route parasitics read hold within 14.3 ps of the extraction at the 99th percentile. A 10 ps hold repair on them reaches 475 of the 500 endpoints that routing left under 5 ps, and a slew repair 30% below the limit reaches 32 of the 37 pins over it. Those are the full configuration's margins in `flow/preroute_repair.mk`.

The global route stage now buffers the scan inputs, reads their budgets, reads the port budgets again on the routed clock tree, repairs slew to the margin and hold on global-route parasitics (commits 951b4cb and d93e2cb). In the full configuration's build, from its saved clock tree, it put in 930 hold buffers and 491 slew buffers and ended at -2.6 ps of setup at SS and -11.0 ps of hold at FF on one endpoint (TNS -17.2 ps), against -13.3 ps and -13.2 ps (TNS -193.8 ps) in the first pass, with 50,897 cells and no overflow. Detailed routing of that netlist ended clean after 35 passes (14,042 s, 436,756 um of wire). Its extraction reads +8.6 ps of setup at SS and -8.7 ps of hold at FF (TNS -24.2 ps), against -16.9 ps and -25.3 ps (TNS -330.9 ps) in the first pass, and the timing stage on it changed 87 cells (74 hold endpoints under 5 ps), against 542 to 1,343 before. From its 10th pass to its 34th one marker stayed, an M2 spacing marker against a peak buffer entry's upper clock net with the clock tree's double-spacing rule, at the same west spot where the first pass's last markers sat.

Trials of the repair stages' routing on the first pass's routed database (*Second pass of the full configuration*, `runs/echo_validator_full/second_pass.rst`) showed where their violations came from. With a single resized gate (3 nets to route) the router's first pass still counted about 500 violations, nearly all M1 and M2 spacing at the tapers of the clock nets' non-default rule (double spacing, put on 257 clock nets by the clock tree stage), on wires that the router had left clean. With the rule taken off before routing, 6 remained. The DRT-1231 stop came on the same SE pin in every start, with or without the rule and whatever the repair changed, so it comes from reading the routed database back, not from the repair.

The repair stages on the routed database now read the constraints after the extraction, pad their new and resized cells by one site at legalization, keep the wires of cells that only change their threshold-voltage flavour, skip routing when nothing is to be routed, take the clock nets' non-default rule off before they route, and run each detailed-route attempt in a session of its own on the written database (`flow/eco_route.tcl`, `flow/eco_detail_route.tcl`, commits f0dda06, ea798ea, f1fa397 and 4d976e9).

The repair stages then ran on the second pass's routed database (stage inputs of commit 9290eb8). The timing stage put in 87 hold buffers and swapped one gate's flavour, and its detailed route, after one DRT-1231 stop on a scan enable pin whose net it had rerouted, ended clean in a second attempt of four passes (197, 14, 6, 0 violations, 9 min 9 s in the router); the stage took 1,143 s. The fix stage found the ports buffered and put in one hold buffer, its route was clean after the first pass, and it took 540 s. The Vt stage swapped 27 cells for setup. The stages take 17,873 s (4 h 58 min) in all, 79% of it in detailed routing.

The whole run `full_second_pass` on that final database (`make signoff CONFIG=echo_validator_full` at 39dab7a, then `signoff run ... --record` at 17ebac0 once the first pass's 14 pending rows were removed, in the clone beside the locked limits) ends **SIGNOFF PASS**, 29 checks, with nothing pending: lock (2 of 2) and `rebuilt` (5 of 5, against the views committed from this database) among them. Setup is +9.2 ps at SS, hold +1.9 ps at FF, +10.4 ps at TT and +14.2 ps at SS, in both modes. Power is 27.6 mW at TT on the workload (an estimate, since the SRAM has typical views only). Two more DRC draws on its GDS (`--seed 2` and `--seed 3`) passed; the three draws cover 102 of the die's 221 windows. Its figures are in `runs/echo_validator_full/signoff_second_pass.txt`; `runs/signoff.csv` now holds those of the later run below.

Hold at FF is +1.9 ps, under the +5 ps aimed at, on four endpoints: an SRAM's write enable (+1.9 ps), a selector register (+3.8 ps) and two SI pins (+4.7 and +4.9 ps). The flow's extraction reads all twenty worst endpoints within 0.2 ps of sign-off (`runs/echo_validator_full/hold_spread_second.txt`). The timing stage's repair on estimates left the first two at 2.0 ps, and the fix stage repaired on its extraction only what was under 2.5 ps, half the routed margin.

Three attempts on the fix stage followed, each rebuilt from `5_4_eco_fix` (`runs/echo_validator_full/second_pass.rst`). A margin of its own on the extraction, 6 ps for the full configuration (`flow/fix_repair.mk`, commit 73696b0), put in 32 hold buffers that read +6.0 ps on the repair's estimates, but the extraction after their route read +2.0 ps again: the repair had read the write enable as mended on its estimates of the nets it changed nearby, and its path was left as it was. Hold delay cells placed at the pins of the endpoints that the extraction reads under the margin, sized from HB1 up within their setup slack, ahead of the repair (commit 7236f51), took it to +3.4 ps, with one SRAM data input moved under 5 ps by the route of the new cells. The fix stage now also runs in rounds (commit 8d45332): after its route it extracts its own database in a new session and repairs again what is under the margin, up to three rounds. In the build it put 31 delay cells and one buffer in the first round, one delay cell in the second, and found nothing under 6 ps in the third; the stage took 1,596 s.

The whole run `full_fix_rounds` on that final database (`make signoff CONFIG=echo_validator_full` at commit ad4f481, stage inputs of 8d45332, in the clone beside the locked limits) ends **SIGNOFF PASS**, 29 checks, nothing pending, with lock and `rebuilt` judged in the run. Setup is +9.2 ps at SS; hold is +5.7 ps at FF, +11.2 ps at TT and +14.2 ps at SS in both modes, with no endpoint under 5 ps at any corner. The flow's extraction reads the twenty worst hold endpoints within 0.3 ps of sign-off (`runs/echo_validator_full/hold_spread_rounds.txt`). Power is 27.6 mW at TT on the workload and IR drop 1.03% (estimates, since the SRAM has typical views only). The figures are the `echo_validator_full` rows of `runs/signoff.csv`, the routed picture is `runs/echo_validator_full/routed.png`, and the committed views in `views/echo_validator_full/` are this database's.

## Release 1.0 (`echo_validator`)

### Targets and results

Figures come from the release run `release_1a8c1b5` (commit 1a8c1b5, RTL of ba7fd37, flow of 61fedac) on its final database, unless the row names an own check. Figures that rest on the SRAM's typical-only timing and power views are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.0 ns, 30 ps uncertainty, 5% OCV | +20.8 ps (`u_reject_check.info_capture` to `reject_down_crosstalk`); +243.3 ps TT, +310.4 ps FF | met |
| compute clock, hold | 10 ps uncertainty, every corner | +1.1 ps FF, +8.7 ps TT, +14.3 ps SS, in both modes | met |
| config clock | 5.0 ns, asynchronous | met; crossings pass | met |
| modes | functional and scan shift at 100 MHz | every port constrained in both; shift setup +398.8 ps SS | met |
| point rate | 1,024 cycles per point | 1,024 (bench `workload`) | met |
| record latency | at most 14 cycles, the same for every channel | 13 for every channel on the RTL (`signoff`'s figure); the bench's bound (at most 14, equal for every channel) holds in every run on the final netlist | met |
| clock-pin slew | 60 ps at the typical corner | 29.1 ps, 0 of 5,553 pins over | met |
| port registers | within 30 ps of the mean arrival | +10.6, +11.5 and +12.5 ps at SS, TT and FF (`scripts/check_port_skew.tcl`); 38.3 ps in `signoff` against its 50 ps | met |
| slew, capacitance, port buffers | Liberty limits, 320 ps and 23.04 fF | 269 ps and 13.7 fF at worst; every port buffered | met |
| fanout in pair array and selector | at most 24 loads on the routed database | 22 (`scripts/check_fanout.tcl` on the final database) | met |
| SLVT share | at most 25% of cells | 1.5% after the Vt swaps (576 cells) | met |
| outline | 1.3:1, long side east-west, fixed at RTL freeze | 168.48 x 129.60 um, 21,835 um2, 1.3000 | met |
| pin edges, macro orientation, layers | as in the specification's floorplan | `scripts/check_floorplan.tcl` on the final database | met |
| scan | eight chains, seven on `clk` balanced, one on `cfg_clk` | 781 or 782 flops on each `clk` chain and 78 on `cfg_clk`; every chain shifts on the final netlist | met |
| power | sustained workload, 1.5 mW per SRAM added | 24.8 mW at TT, of which 15.9 mW in the SRAMs (estimate) | measured |
| static IR drop | 3% per rail | 0.97% VDD, 0.90% VSS (estimate) | met |
| routing, DRC, LVS | no violation; no class of DRC error beyond a stock block's | 0 opens, shorts and rule violations; 0 DRC violations on 99 of the 221 windows in three draws; LVS by tracing (no ASAP7 deck) | met on the windows drawn |
| size | about 48,000 placed cells | 31,507 synthesized, 39,402 placed with taps, buffers and the tree | deviation, see RTL freeze |
| testbench | every record against the model | 12 runs pass on the RTL and on the final netlist; 100% of lines and branches; every mutant of the default draw caught | met |

### RTL freeze

The RTL was frozen at commit b89e8ab with the outline 168.48 x 129.60 um (21,835 um2, aspect 1.3000) at 53% starting utilization and `PEAKS` = 13. The floorplan takes that outline as its input (`DIE_WIDTH` and `DIE_HEIGHT` in `flow/config.mk`) and only reports the utilization, and the locked limits hold the die area between 21,830 and 21,840 um2. One change was made after the freeze: commit ba7fd37 in `rtl/peak_buffer.v`, because the whole `signoff` run on the frozen RTL's final database (run `signoff_final`) missed setup at SS by 48.2 ps, every miss through the peak buffer's issue multiplexer. The up-entry select is now decoded a cycle ahead into a one-hot register, so the multiplexer selects from flops. A k-induction proof (`make issue-select-equiv`, in CI) shows that every port of the changed peak buffer equals the frozen one in every cycle, and the review of the change is in the design review (*Echo validator design review*, issue select). The change removed a shifter of about 13,700 cells, so the released block has 31,507 synthesized cells against the plan's 48,000 placed. `PEAKS` and the outline stay as frozen, and no logic was added to reach a size.

### Release notes

Release 1.0 is commit 1a8c1b5.

- Outline 168.48 x 129.60 um as frozen, `PEAKS` = 13, eight `fakeram_256x64` SRAMs.
- Signed off by run `release_1a8c1b5`: `make signoff SIGNOFF_MODE=--release` in a clean clone, SIGNOFF PASS, 28 checks. The database was built in that clone by `make signoff` in two parts, and no stage was redone between the clone's commits (`runs/release.rst`).
- Two further draws, `--seed 3` and `--seed 4`, on the released database passed as well. Together the three draws ran the DRC deck on 99 of the die's 221 windows with no violation.
- Hand-off views are built by `make views` from the released database. The abstract, the Liberty models and the SDC of each mode were committed afterwards in `views/echo_validator/` and are named under `[[rebuilt]]`; the netlist, GDS and SPEF are built and not committed. The integration notes (*Echo validator integration*) are written from the same database.
- Changes since the frozen RTL's database: the issue select of commit ba7fd37, wire values fitted per layer to extraction, a setup margin of 15 ps before routing, and a clock tree with the port registers' root moved along its delay chain and leaf-buffer copies beside far sinks.

## Review of release 1.0

A review of release 1.0 from this README, `runs/`, the Makefile, `.ci/run`, the constraints and the routed picture raised six findings. Each is answered here with the run that shows it.

| Finding | Severity | Answer | Run |
|---|---|---|---|
| size: 35,200 placed cells at `PEAKS` = 13 against the planned 48,000 | high | the full configuration at `PEAKS` = 20, 44,777 placed cells | the table of counts by `PEAKS` in `runs/echo_validator_full/sizing.rst` |
| hold at FF held by +1.1 ps in `signoff` and +0.9 ps in the flow | medium | hold is repaired before detailed routing on global-route parasitics to a margin set from the measured spread (10 ps for the full configuration), on the routed database to 10 ps (`echo_validator`) or 5 ps (full) on estimates, and then by the fix stage on the extraction to a margin of its own (5 ps and 6 ps, `flow/fix_repair.mk`), first with hold delay cells at the endpoints' pins, in rounds that extract the stage's own routed database again until nothing is under the margin. Every stage that reads the port budgets reads the constraints on the extracted clock tree, as sign-off does | `make hold-spread`: the flow's extraction and `signoff` agree within 0.2 ps on release 1.0's database (`runs/hold_spread_release.txt`) and within 0.3 ps on the full configuration's final database (`runs/echo_validator_full/hold_spread_rounds.txt`). Hold at FF in the full configuration's whole runs: -35.5 ps in `full_first_pass` (repair stages left out), +1.9 ps in `full_second_pass` and **+5.7 ps** in `full_fix_rounds` (`runs/echo_validator_full/second_pass.rst`). Closed for the full configuration; `echo_validator` has not been rebuilt with it |
| the routed repair stages took 46 and 47 minutes for 292 and 34 changed cells | medium | the timing stage no longer removes buffers, both stages skip routing when nothing is to be routed, keep the wires of cells that only change flavour, take the clock nets' non-default rule off before they route, which was the source of most of their violations, and run each detailed-route attempt in a session of its own. Hold, slew and the scan inputs are repaired before detailed routing, so that the routed stages get tens of cells, not hundreds. Routing the neighbours' nets again was tried and left off (it raised the first pass's violations from 895 to 4,641 on release 1.0's database). Each incremental pass still runs over the whole die, in about 4.5 minutes on the full configuration | `runs/echo_validator_full/second_pass.rst`, the full configuration's second pass: `5_3_eco_timing` 1,143 s for 87 hold buffers (197, 14, 6, 0 violations after one DRT-1231 retry) and `5_4_eco_fix` 540 s for one (0 after the first pass; 1,596 s in three rounds, two routed, with the hold delay cells of `full_fix_rounds`), against 2,831 s (895, 450, 446, 20, 0) and 2,741 s (559, 285, 261, 14, 0) in release 1.0 (`runs/release.rst`), on 30% more cells. Closed |
| hand-off views not committed, so `rebuilt` had nothing to judge | medium | release 1.0's abstract, Liberty at SS and FF and the SDC of each mode are in `views/echo_validator/` and named under `[[rebuilt]]` (`signoff --only rebuilt` passed 5 of 5 on the release build); the full configuration's views are in `views/echo_validator_full/`, from the final database of its whole run `full_fix_rounds` | `signoff --only rebuilt` on release 1.0's build; `rebuilt` 5 of 5 in the full configuration's whole runs `full_first_pass`, `full_second_pass` and `full_fix_rounds`, each against the views committed from its own database. Closed |
| the release run's lock check was not applicable in its clone | low | whole runs are made in a clone beside the locked limits, so one run judges the lock too | the full configuration's whole run `full_first_pass`: lock 2 of 2 in the same run |
| `.ci/run` ended with a fixed line "ci: 8 passed, 0 failed" | low | the line is gone; `.ci/run` prints only what the checks print | the CI rehearsal below |

## Closed and open

`echo_validator` (release 1.0): signed off, nothing pending. Its known weaknesses stand as released:
- hold at FF has 1.1 ps of slack in the released database. The routed repair stages now repair to 10 ps, which the next build of this configuration will show. Flat timing at a top level has not been run.
- the DRC deck has run on 99 of the 221 windows, and never on the other 122.
- two survivors of the `--seed 3` mutant draw cannot be caught at the ports (`runs/release.rst`): `rtl/recalibration.v` line 135, the reset of `valid`, and `rtl/peak_buffer.v`, an issue step that changes fields only while `issue_valid` is low (line 304 since the bank select copies). The first rests on reasoning, because its proof did not finish. Two survivors of `--seed 2` on the frozen RTL are of the same kind (`rtl/spectrum_store.v` line 205 and `rtl/pair_selector.v` line 91).
- the bench's check of `scan_out` asks only for a known value, so a mutant of the RTL's constant `scan_out` would survive.
- the stream and record pins lie on the west and east edges under a full M1 to M7 obstruction, so eight instances cannot abut. The integration notes propose a 172.80 um pitch with a 4.32 um channel, which has not been routed.
- the SRAM has only typical timing and power views, so every figure that rests on it is an estimate.

`echo_validator_full`: closed are the sizing with its recorded counts, the configuration (settings, design description, locked limits, sign-off configuration, bench cases, build folder and records), the RTL freeze with its reviewed changes and proofs, the outline in the specification and the floorplan, the placed floorplan with its region densities, the bench, coverage and mutant draws (`runs/bench_full.rst`: 12 runs pass, 100% of lines and branches, mutants 30 of 30 and 20 of 20 by default, three survivors over seeds 2 to 4 argued unreachable), CI through scan stitching with `signoff run --early`, the first whole pass (`full_first_pass`, SIGNOFF OPEN, its repair stages left out), and the second pass with the routed repair stages to a final database, GDS and views, whose whole run `full_fix_rounds` ends SIGNOFF PASS in record mode with nothing pending, hold +5.7 ps at FF, its record rows, routed picture and committed views. Open:
- the locked limits of this configuration do not yet carry the frozen outline's area as a goal; the outline is in this README and the specification. The release of this configuration, with `SIGNOFF_MODE=--release`, waits for it.
- DRC has run on part of the die's windows only (below).
- the integration notes (*Echo validator integration*) describe release 1.0. The full configuration's figures are printed by `make integration-figures CONFIG=echo_validator_full` from its final database, and the notes follow it at its release.

Known weaknesses of the full configuration:
- before repair at placement the selector's group stage misses by 129.9 ps over 22 levels. It does not grow with `PEAKS`, and repair at placement closes it, but no RTL change splits it across the spare latency cycle (13 of the 14 allowed are used). After routing it is still the worst setup path, +9.2 ps at SS.
- the bank select copies are still cloned once more by the flow for 16 of the 40, because the mapped multiplexers give each copy 21 to 35 loads.
- detailed routing takes 14,042 s, 79% of the stages' 4 h 58 min, and its last violations sit in one congested spot of the west region, north of the stream pins, against the peak buffer entries' clock nets with the double-spacing rule (`runs/echo_validator_full/first_pass.rst`, `second_pass.rst`); the first pass cleared it at its 19th pass, the second at its 35th, after 1 h 40 min on one marker.
- the incremental detailed route on the routed database can stop on DRT-1231 on a scan flop's SE pin: in the first pass on a pin that the repair did not touch, whatever it changed, and in the second pass on a pin of a scan enable net that the repair had rerouted (`runs/echo_validator_full/second_pass.rst`). In the router's source the error is raised when none of a pin's access points lies in the routing window being worked on, so a pin on a window's edge is the likely case; this was read, not proven. The retry removes that cell's signal nets' wires and starts a new session, which cost about 2 to 20 minutes each time.
- the routed repair stages still pass over the whole die on each incremental detailed route, about 4.5 minutes a pass. Routing the changed cells' neighbours again as well was tried on release 1.0's database and raised the first pass's violations from 895 to 4,641, so it is left off. The fix stage's rounds each cost such a route.
- the timing stage's closing slack report (`eco_timing_slack.rpt`) is read in the session that ran the repair, after the route has run in a session of its own, so it is not a figure of the routed database (it read -46.4 ps of hold at SS in the second pass); the fix stage's extraction is the figure.
- the comment in `flow/routed_repair.mk` still says that the fix stage repairs on the extraction under half the margin; that margin is now `flow/fix_repair.mk`'s. The file is an input of both repair stages, so the comment is corrected with their next change.
- a clock net that a repair stage routes again is routed at the default spacing, since the stages take the clock nets' non-default rule off before they route; the kept clock wires keep their double spacing.
- the reading of the three corners' libraries is repeated in seven scripts (`duplicates` lists them), and the count of router markers in two; folding them into `flow/load.tcl` would rerun every stage, so it waits for the next change there.
- a hold delay cell goes in only where the endpoint has at least 60 ps of setup slack, and a larger cell than HB1 only while the endpoint keeps 20 ps; the small load that the cell puts on the endpoint's driver is judged only by the stage's closing timing, the Vt stage and sign-off.
- the DRC deck has run on 170 of the 221 windows of the final GDS of `full_fix_rounds` (the run's own draw and `--seed 2` to `--seed 13`, all passing; `runs/echo_validator_full/second_pass.rst`), and never on the other 51.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, SymbiYosys with Yices (the equivalence proof), GNU Make, GNU time and Python 3.

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: `make ci` from a clean checkout; the last rehearsal on a clean clone with an empty `HOME` (commit 8a1f1aa) passed in 1,272 s at low priority, within the 180 minutes allowed (1,370 s at 4ca6fea beside a repair stage of the flow); later commits change records and this README only |
| `make ci` | model test, case regeneration check for both `PEAKS` values, four-state check, the issue-select and bank-select equivalence proofs with their bad-input cases, then for each configuration: `signoff` lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan, chain, shift and fanout checks and their bad-input tests, and `signoff run --early` |
| `make place` | synthesis through scan stitching into the configuration's build folder |
| `make route`, `make final`, `make gds` | the flow through detailed routing and the three repair stages on the routed database, the final database, and the GDS; `ROUTED_REPAIR=0` keeps the routed database through the two repair stages that route (their stamps then name `flow/keep_routed.tcl`, so it must be given to every later `make` in that build) |
| `make views` | GDS, abstract LEF, final netlist, SPEF, the SDC of each mode and Liberty models at SS and FF, each model in its own session |
| `make signoff` | everything from a clean checkout to GDS and views, the own checks on the final database, then the whole `signoff` run, whose figures go to `runs/signoff.csv`; `SIGNOFF_MODE=--release` applies the release bars and compares with that record instead; not part of CI |
| `make records` | the clone map and the routed pictures in the configuration's run records, from the final database |
| `make hold-spread` | sign-off's twenty worst hold endpoints at FF against the flow's own extraction of the same database (`scripts/hold_spread.tcl`, with `make hold-spread-bad`) |
| `make script SCRIPT=scripts/estimate_spread.tcl` | hold, setup and slew of the global route stage's database on placement estimates or global-route parasitics, or of the routed database on its extraction (`SPREAD_VIEW`, `SPREAD_OUT`); `scripts/estimate_spread.py` compares two views and the margins that reach what routing left short |
| `make bench` | the twelve bench runs through `signoff` |

Every target takes `CONFIG=echo_validator_full` for the full configuration. Whole `signoff` runs are made in a checkout that has the locked limits beside it, so that the lock is judged in the same run.

`build/` is the only output folder, and every stage is redone when the content of its inputs changes. The thread count is part of every stage's inputs, so a run with another `THREADS` starts again from synthesis.

## Hand-off views

`make views` builds the hand-off views from the final database (`build/flow/6_final.odb`, or `build/echo_validator_full/flow/6_final.odb`), each in an OpenROAD session of its own, and then checks them against the RTL's ports with `scripts/check_views.sh`. The GDS is written to `build/flow/6_final.gds` and every other view to `build/flow/views/`. A view is rebuilt when the final database, the constraints or the script that writes it changes. Release 1.0's abstract, Liberty models and SDC files are committed in `views/echo_validator/` (generated, see `views/README.rst`) and named under `[[rebuilt]]` in `signoff/echo_validator.toml`, so every whole run of that configuration compares them with the views that it has just built. The full configuration's views are committed in `views/echo_validator_full/` and named in `signoff/echo_validator_full.toml` the same way; they come from the final database of its whole run `full_fix_rounds`. The netlist, GDS and SPEF are built and not committed. The table below describes release 1.0's views. The figures of the integration notes (*Echo validator integration*) are printed by `make integration-figures` into `build/flow/reports/integration_figures.txt`.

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
