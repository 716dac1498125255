echo_validator laid out again with the reset synchronizer synchronous on both edges
===================================================================================

Run ``reset_sync``. The RTL of commit ebac87b (each ``reset_sync`` two plain flops, see the README, section Reset synchronizer) was built by ``make final`` in a clean clone of commit b669841, on the seven threads that ``flow/config.mk`` pins, beside the full configuration's flow on eight (``echo_validator_full/reset_sync.rst``). The commits from ebac87b to b669841 change the crossing entries of the sign-off configurations, the model, bench, cases, documents and the placement check's handling of unconstrained endpoints, none of them an input of a flow stage. Its first whole run ended **SIGNOFF FAIL** on one scan chain end's clock arrival. The Vt stage then got a step that mends such an end (commit ff600a8), stages ``5_5_vt_swap`` to ``6_final`` were run again, and the second whole run ended **SIGNOFF PASS** (below).

Earlier builds of the registered third stage
--------------------------------------------

Commit c66f113 put a third, registered stage after the two asynchronously cleared ones. Both configurations were built from it and stopped in detailed routing; their reports were not kept, and the figures below are those read from the stage logs while they ran.

- ``echo_validator``: the global route stage read +4.5 ps of setup at SS and +2.5 ps of hold at FF. On the same stage's placement estimates the path from ``u_reset_sync.stage_third`` to the enable of the pair array's clock gate (``u_pair_array.pair_gate``) had 29.65 ps of slack at SS. So a fall of ``rst_n`` just before an edge cleared ``stage_second`` inside ``stage_third``'s sampling window, and whatever time ``stage_third`` took to resolve came out of those 29.65 ps, after which the reset tree could reach the domain's flops at different edges. That is the reason for ebac87b, in which ``stage_first`` samples the pin and has a whole cycle to resolve before ``stage_second`` drives the domain.
- ``echo_validator_full``: the global route stage read -84.9 ps of setup at SS, on paths through a hold buffer (HB4) that its repair put at the output of a copy of ``u_peak_buffer.issue_up_bin[0]`` (clone 2), and -41.8 ps of hold at FF.

Checks on the way
-----------------

- A crossings run (``signoff run --only crossings``) on the placed netlist of ebac87b failed while the reset crossings named ``stage_second`` as well as ``stage_first``, because the reset pin now reaches only the first stage, and passed, 7 of 7, with ``stage_first`` alone (commit bf37acb).
- The CI rehearsal of commit e0ad97f failed in the placement check: ``check_setup`` listed ``u_reset_sync.stage_first/D`` and ``u_cfg_reset_sync.stage_first/D`` as unconstrained endpoints, because no clock reaches them, only the reset pins under their maximum delay. The check now passes such an endpoint only if a ``set_max_delay`` path reaches it (956.6 ps of slack in that build), and its bad-input test removes the reset pins' maximum delay and the check names both first stages (commit b669841).

Stages
------

Global routing had no overflow (18.9% of the resources used, 391,458 um). Its repair put in 14 buffers on seven nets, swapped one cell's Vt and put in 265 hold buffers; setup at SS read +2.8 ps before the repair and +2.6 ps after it, and hold +3.0 ps at FF (``global_route_slack.rpt``). ``port_mend`` had read +7.5 ps and +2.3 ps there.

Detailed routing was clean after ten passes (14,151, 2,193, 1,545, 91, 51, 24, 23, 19, 19 and 0 violations; 22.2, 24.9, 14.8, 8.8, 6.6, 8.7, 2.8, 3.5, 2.0 and 17.6 minutes) in 6,859 s, beside the full configuration's route for 50 of its minutes. As in ``port_mend``, its last markers lay in the west region next to clock nets that keep the double-spacing rule in this configuration: ``delaynet_24_clk`` and ``clknet_0_u_reject_check.read_stage_clk`` around (72, 75) um and an entry's upper clock net (``clknet_0_u_peak_buffer.entry[43].entry_clk``), with M2 end-of-line and spacing markers between signal nets beside them (``detail_route_drc.rpt-5.rpt``).

``5_3_eco_timing`` read the extraction of the routed database at +20.1 ps of setup at SS and -2.2 ps of hold at FF (TNS -11.5 ps). It repairs hold to 10 ps on estimates in this configuration (``flow/routed_repair.mk``), and 781 endpoints lay under that. Its change list counts 750 hold buffers (HB4), 16 slew buffers on eight nets and two resized cells, 768 cells new, resized or moved and 1,529 nets to route again; the repair's own message (RSZ-0032) counts 65 hold buffers, so the list, which is read from the database, is the figure. Its route was clean after four passes (846, 60, 40, 0), with no DRT-1231 stop, and the stage read +20.1 ps of setup and +10.0 ps of hold at FF on estimates. It took 1,022 s.

``5_4_eco_fix`` read the extraction of that database at +19.9 ps of setup at SS and 0.0 ps of hold at FF. It put 31 buffers on 16 slew nets and three hold delay cells (HB1) on the three endpoints under its 5 ps margin (``u_recalibration.route_6[0]``, ``u_peak_buffer.entry[43].value[22]`` and ``u_register_port.read_hold[1]``): 34 cells new, resized or moved and 53 nets, routed clean after four passes (222, 18, 17, 0). Its second round read +19.9 ps of setup and +6.5 ps of hold at FF, found no endpoint under the margin and kept the routing. It took 1,092 s. ``5_5_vt_swap`` found no path under its margin and swapped nothing.

The final stage's own report (``final_slack.rpt``) reads -3.9 ps of hold at FF (TNS -20.4 ps), where the repair stages read +6.5 ps on the same wires (and, after the chain-end step below, the same -3.9 ps against the Vt stage's +6.4 ps): it reads the constraints before it extracts the database, so its port budgets count from a register picked on estimated clock wires (README, Known weaknesses). Sign-off's figures below are those of the final database.

.. list-table:: The flow's own figures, ps
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - global route, after its repair (estimates)
     - +2.6
     - +9.6
     - +7.1
     - +3.0
   * - routed (``5_2_detail_route``, extraction)
     - +20.1
     - +5.8
     - +2.6
     - -2.2
   * - after the fix stage (``5_4_eco_fix``, extraction)
     - +19.9
     - +14.0
     - +13.1
     - +6.5

From ``build/flow/logs/times.txt`` (GNU time, peak resident memory), the first run of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``1_synth``
     - 130
     - 404
   * - ``2_1_floorplan`` to ``2_6_pdn``
     - 14
     - 462
   * - ``3_1_global_place``
     - 413
     - 1,038
   * - ``3_2_clone`` to ``3_5_scan_chains``
     - 187
     - 719
   * - ``4_1_cts``
     - 432
     - 1,766
   * - ``5_1_global_route``
     - 413
     - 2,189
   * - ``5_2_detail_route``
     - 6,859
     - 16,687
   * - ``5_3_eco_timing``
     - 1,022
     - 15,252
   * - ``5_4_eco_fix``
     - 1,092
     - 15,324
   * - ``5_5_vt_swap``
     - 126
     - 2,588
   * - ``6_1_fill``, ``6_final``
     - 193
     - 3,353

In the first run, from synthesis to the final database the flow took 10,881 s (3 h 1 min), beside the full configuration's flow and, for its first hour, a CI rehearsal at the lowest priority.

First whole run
---------------

After the final stage, ``make own-checks route-bad-inputs views check-views-bad integration-figures`` passed in the clone: the floorplan check (with its rule ``reset decisions``), fanout (22 at most, ``u_peak_buffer.issue_up_bin[13]`` clone 4), the port-register check (+20.3 ps at SS, +17.6 ps at TT and +16.6 ps at FF at most from the mean arrival over 696 port registers, none over 30 ps), the chain check (seven ``clk`` chains of 810 or 811 flops and 79 on ``cfg_clk``, 5,755 in all), the shift simulation of all eight chains, the four-state check, the bad-input tests of the route, fill, GDS and views, and the integration figures. The views were copied to ``views/echo_validator`` and committed (63ba939), the clone was brought forward to that commit, and ``signoff run signoff/echo_validator.toml --record --out build/signoff -j 7`` ran in the clone beside the locked limits. It ended **SIGNOFF FAIL**: 28 checks passed, lock (2 of 2) and ``rebuilt`` (5 of 5) among them, and ``clocks`` failed on one item (``signoff_reset_sync.txt``)::

    fail port_skew/func/SS/clk: 0.05701 ns (at most 0.05), u_peak_buffer.entry[43].value[1]$_DFF_P_/CLK at 0.4144, mean 0.3574; 1 of 708 port registers over
    port_skew/func/TT/clk: 0.044681 ns, port_skew/func/FF/clk: 0.038094 ns, the same register

The other figures of the run's report::

    setup/func/SS: 0.021408 ns, u_reject_check.info_capture[1] to u_reject_check.reject_down_image
    hold/func/FF:  0.006543 ns, u_pair_selector.select_paired to u_pair_array.units[4].unit.pair_difference[9]/SI
    hold/func/TT:  0.01314 ns    hold/func/SS: 0.014128 ns    (the shift mode reads the same)
    setup/shift/SS: 0.32688 ns    setup/func/TT: 0.24365 ns    setup/func/FF: 0.31146 ns
    slew/func/TT:  34.899 ps (at most 60), 0 of 5759 pins over
    slew/func/SS: worst 0.2691 ns (at most 0.32)    capacitance/func/FF: worst 15.29 fF (at most 23.04)
    total: 24.95 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.89186 % (at most 3)    drop/VSS: 0.923 %
    figures: synth_cells=31965 placed_cells=39068 cell_area_um2=5734.3 wire_length_um=3.2716e+05 timed_endpoints=25132

The failing register is the first flop of ``clk`` chain 2, which sign-off counts among the port registers because ``scan_in[2]`` reaches it. The own port-register check counts the 696 functional port registers only, so it passed. The flop lies at (48.4, 127.4) um by the north edge, on the far branch of peak buffer entry 43's gated clock (``clknet_2_3_0_u_peak_buffer.entry[43].entry_clk_far0``), and is clocked 57.0 ps after the mean at SS. The tree builder balances gated branches against the ungated registers only coarsely (gated registers lay from -87.8 to +38.9 ps about the mean at SS in the tree of ``port_clock.rst``). The scan stitching stage (``flow/scan_chains.tcl``) orders each chain by place, in rows taken in alternate directions, before the tree is built, and keeps only crossing captures off the chain ends, so a chain can start or end on a gated register with a long branch. In ``port_mend`` the largest offset that sign-off counted was 35.5 ps. The stitching stage could give chain ends only to ungated registers, but that changes both configurations from scan stitching on and needs their layout again. The Vt stage now mends such an end on the routed database instead (below).

The run's excerpt is ``signoff_reset_sync_first.txt``. Its figures were not kept in ``runs/signoff.csv``.

Chain-end clock in the Vt stage
-------------------------------

``flow/eco_vt_swap.tcl`` (commit ff600a8) now reads each ``clk`` chain's first and last flop from the stitching report and measures its clock arrival at SS on the stage's extraction, against the mean over the registers as sign-off measures it. An end more than 40 ps after the mean gets the cells of its own branch, from its clock driver up to and including its clock gate, swapped to SLVT one at a time, the nearest first, so that the fewest registers move; no cell above the gate is touched. A swap that takes the worst hold slack under 5 ps, or the worst setup slack under zero, where it was not already, is undone. A flavour swap changes no outline or pin, which the stage's layout check confirms, so no wire changes.

On this database (the stage's log ``5_5_vt_swap.log``), of the 14 chain ends only the first flop of chain 2 lay over the aim::

    chain end u_peak_buffer.entry\[43\].value\[1\]$_DFF_P_: clkbuf_2_3_0_u_peak_buffer.entry\[43\].entry_clk_far0 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 49.4 ps after the mean at SS
    chain end u_peak_buffer.entry\[43\].value\[1\]$_DFF_P_: clkbuf_0_u_peak_buffer.entry\[43\].entry_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 43.4 ps after the mean at SS
    chain end u_peak_buffer.entry\[43\].value\[1\]$_DFF_P_: u_peak_buffer.entry\[43\].u_gate.u_icg ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, 31.6 ps after the mean at SS
    chain end u_peak_buffer.entry\[43\].value\[1\]$_DFF_P_: 57.2 ps after the mean at SS before, 31.6 ps after, aim 40 ps
    chain-end clock: 14 chain ends, 3 clock cells swapped

The stage then read +19.9 ps of setup at SS and +6.4 ps of hold at FF (+6.5 ps before the step), and +9.7 ps at TT (+13.1 ps before), since entry 43's registers now launch earlier. The stage took 247 s (peak 4,271 MB) in this second run, and ``6_1_fill`` and ``6_final`` were run again (12 s and 204 s). The own checks, the views and their bad-input tests passed again on the new final database; the abstract and the shift SDC came out unchanged, and the Liberty models and the functional SDC changed (commit e071d67).

Whole run
---------

``signoff run signoff/echo_validator.toml --record --out build/signoff -j 7`` in the clone at commit e071d67 ended **SIGNOFF PASS**, 29 checks, with nothing pending; lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run (``signoff_reset_sync.txt``). From the run's report::

    setup/func/SS: 0.021408 ns, u_reject_check.info_capture[1] to u_reject_check.reject_down_image
    hold/func/FF:  0.006425 ns, u_peak_buffer.entry[43].value[0] to u_peak_buffer.entry[42].value[0]/SI
    hold/func/TT:  0.009697 ns    hold/func/SS: 0.014726 ns    (the shift mode reads the same)
    setup/shift/SS: 0.32688 ns    setup/func/TT: 0.24571 ns    setup/func/FF: 0.31148 ns
    port_skew/func/SS/clk: 0.031404 ns (at most 0.05), u_peak_buffer.entry[43].value[1] at 0.3887, mean 0.3573; 0 of 708 port registers over
    slew/func/TT:  34.899 ps (at most 60), 0 of 5759 pins over
    slew/func/SS: worst 0.2691 ns (at most 0.32)    capacitance/func/FF: worst 15.29 fF (at most 23.04)
    total: 24.95 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.89186 % (at most 3)    drop/VSS: 0.923 %
    figures: synth_cells=31965 placed_cells=39068 cell_area_um2=5734.3 wire_length_um=3.2716e+05 timed_endpoints=25132

The slack check has 36 items, against 42 in ``port_mend``: no flop has an asynchronous clear any more, so the run has no recovery and removal items. ``make hold-spread`` reads sign-off's twenty worst hold endpoints at FF within 0.1 ps in the flow's extraction (``hold_spread_reset_sync.txt``). Power and IR drop are estimates, because the SRAM has typical views only. The run's figures are this configuration's record in ``runs/signoff.csv``.

Against ``port_mend``: setup at SS +21.4 ps against +18.2 ps, hold at FF +6.4 ps against +5.3 ps, 39,068 placed cells against 38,830, and 5,755 scan flops against 5,751, because placement differs and the cloning step copied a different set of registers (``clone_map.tsv``).

The run's DRC draw and eight more (``signoff run --only drc --seed`` 2 to 9, each with its own output folder, two at a time with four jobs each) passed on the same GDS, and together ran the deck on 152 of the die's 221 windows (``scripts/drc_windows.py``). The other windows were never run. Flat timing with the block at a top level was not run.

Release run
-----------

``signoff run signoff/echo_validator.toml --release --out build/signoff_release -j 7`` in the same clone at commit f47607e (the record of this run), with an empty pending list, ended SIGNOFF PASS with 30 checks, the record 18 of 18 among them (``signoff_reset_sync_release.txt``). The own checks were not made again for it.
