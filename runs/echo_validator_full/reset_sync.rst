Full configuration laid out again with the reset synchronizer synchronous on both edges
========================================================================================

Run ``full_reset_sync``. The RTL of commit ebac87b (each ``reset_sync`` two plain flops, see the README, section Reset synchronizer) was built by ``make final CONFIG=echo_validator_full`` in a clean clone of commit b669841, on the eight threads that ``flow/echo_validator_full.mk`` pins, beside ``echo_validator``'s flow on seven (``../reset_sync.rst``). The commits from ebac87b to b669841 change no input of a flow stage (``../reset_sync.rst``). The flow is that of ``full_mended`` (``mended.rst``), with the entries' clock nets routed without the double-spacing rule.

Earlier build of the registered third stage
-------------------------------------------

The build of commit c66f113, with a third registered stage after the two asynchronously cleared ones, was stopped in detailed routing, and its reports were not kept. Its global route stage read -84.9 ps of setup at SS, on paths through a hold buffer (HB4) that the stage's repair put at the output of a copy of ``u_peak_buffer.issue_up_bin[0]`` (clone 2), and -41.8 ps of hold at FF. ``../reset_sync.rst`` gives the reason why that stage was replaced.

Stages
------

Global routing had no overflow (24.2% of the resources used, 497,229 um). Its repair put in 195 buffers on 103 nets for slew and capacitance, resized 146 cells (127 of them by a Vt swap) and put in 1,312 hold buffers. Setup at SS read -9.5 ps (TNS -13.5 ps) before the repair and -24.9 ps (TNS -55.7 ps) after it, and hold +5.4 ps at FF (``global_route_slack.rpt``). ``full_port_mend`` had read -22.7 ps and -7.8 ps there.

Detailed routing took the double-spacing rule off the 160 clock nets of the peak buffer entries (``detailed route: rule taken off 160 clock nets``) and was clean after nine passes (16,951, 2,495, 1,772, 45, 11, 7, 3, 3 and 0 violations; 14.3, 12.8, 8.0, 4.2, 1.4, 1.3, 0.4, 0.3 and 3.0 minutes), in 2,934 s beside ``echo_validator``'s route.

``5_3_eco_timing`` read the extraction of the routed database at -0.2 ps of setup at SS and -0.5 ps of hold at FF (``eco_timing_spef_slack.rpt``). It repaired one slew net with a buffer, two setup endpoints with one Vt swap, and 22 hold endpoints with 22 hold buffers (HB4): 23 cells new, resized or moved and 46 nets to route again. Its route stopped on DRT-1231 on one pin in its first attempt; the retry removed the wires of that cell's four nets and was clean after four passes (248, 11, 10, 0). The stage took 1,434 s.

``5_4_eco_fix`` read the extraction of that database at +8.8 ps of setup at SS and +4.9 ps of hold at FF. It put one buffer on two slew nets, six hold delay cells (HB1) on the six endpoints under its 6 ps margin (five of them scan inputs in the pair array) and one hold buffer: 8 cells new, resized or moved and 15 nets, routed clean. Its second round read +8.9 ps of setup and +6.0 ps of hold at FF, found no endpoint under the margin and kept the routing. The stage took 1,246 s.

``5_5_vt_swap`` found no cell on a path under its margin and swapped nothing. The final stage's own report (``final_slack.rpt``) reads +8.9 ps of setup at SS and +6.0 ps of hold at FF.

.. list-table:: The flow's own figures, ps
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - global route, after its repair (estimates)
     - -24.9
     - +14.0
     - +11.7
     - +5.4
   * - routed (``5_2_detail_route``, extraction)
     - -0.2
     - +4.9
     - +3.3
     - -0.5
   * - after the fix stage (``5_4_eco_fix``, extraction)
     - +8.9
     - +12.0
     - +11.0
     - +6.0

From ``build/echo_validator_full/flow/logs/times.txt`` (GNU time, peak resident memory):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``1_synth``
     - 173
     - 436
   * - ``2_1_floorplan`` to ``2_6_pdn``
     - 15
     - 486
   * - ``3_1_global_place``
     - 611
     - 1,125
   * - ``3_2_clone`` to ``3_5_scan_chains``
     - 266
     - 707
   * - ``4_1_cts``
     - 736
     - 1,928
   * - ``5_1_global_route``
     - 1,261
     - 2,507
   * - ``5_2_detail_route``
     - 2,934
     - 18,649
   * - ``5_3_eco_timing``
     - 1,434
     - 17,820
   * - ``5_4_eco_fix``
     - 1,246
     - 17,834
   * - ``5_5_vt_swap``
     - 166
     - 3,174
   * - ``6_1_fill``, ``6_final``
     - 250
     - 3,617

From synthesis to the final database the flow took 9,092 s (2 h 32 min) beside ``echo_validator``'s flow and, for its first hour, a CI rehearsal at the lowest priority.

Whole run
---------

After the final stage, ``make own-checks route-bad-inputs views check-views-bad integration-figures CONFIG=echo_validator_full`` passed in the clone: the floorplan check (with its rule ``reset decisions``: one ``stage_first`` and one ``stage_second`` in each synchronizer), fanout, the port-register check (+21.1 ps at FF and +21.9 ps at TT at most from the mean arrival, none over 30 ps), the chain check, the shift simulation of all eight chains, the four-state check, the bad-input tests of the route, fill, GDS and views, and the integration figures. The views were copied to ``views/echo_validator_full`` and committed (9e5b963), the clone was brought forward to that commit, and the first ``signoff run signoff/echo_validator_full.toml --record --out build/echo_validator_full/signoff -j 8`` ran in the clone beside the locked limits. It ended **SIGNOFF PASS**, 29 checks, with nothing pending; lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run (``signoff_reset_sync.txt``). From the run's report::

    setup/func/SS: 0.009253 ns, u_peak_buffer.down[4].power_bank to u_pair_array.units[4].unit.pair_difference[10]
    hold/func/FF:  0.006065 ns, u_spectrum_store.write_data[54] to u_peak_buffer.entry[40].value[13]/SI
    hold/func/TT:  0.011079 ns    hold/func/SS: 0.012066 ns    (the shift mode reads the same)
    setup/shift/SS: 0.37137 ns    setup/func/TT: 0.21789 ns    setup/func/FF: 0.28984 ns
    slew/func/TT:  36.849 ps (at most 60), 0 of 7239 pins over
    port_skew/func/SS/clk: 0.024028 ns (at most 0.05), 0 of 709 port registers over
    slew/func/SS: worst 0.2703 ns (at most 0.32)    capacitance/func/FF: worst 15.56 fF (at most 23.04)
    total: 27.23 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.853 % (at most 3)    drop/VSS: 0.973 %
    figures: synth_cells=41342 placed_cells=50555 cell_area_um2=7450.7 wire_length_um=4.1107e+05 timed_endpoints=31110

The slack check has 36 items, against 42 in ``full_mended``: no flop has an asynchronous clear any more, so the run has no recovery and removal items. ``make hold-spread CONFIG=echo_validator_full`` reads sign-off's twenty worst hold endpoints at FF within 0.2 ps in the flow's extraction (``hold_spread_reset_sync.txt``). Power and IR drop are estimates, because the SRAM has typical views only.

Placement differs from ``full_mended``'s, so the cloning step copied a different set of registers: 324 copies against 294 (``clone_map.tsv``), which gives 7,235 scan flops against 7,204. The final database has 50,555 placed cells against 52,375 (sign-off's counts). Setup at SS is +9.3 ps against +7.8 ps, and hold at FF +6.1 ps against +6.1 ps.

The chain-end step and a second whole run
-----------------------------------------

The Vt stage's chain-end step (commit ff600a8, ``../reset_sync.rst``) changes that stage's script, so ``5_5_vt_swap``, ``6_1_fill`` and ``6_final`` were run again in the clone at that commit. All 14 chain ends lay within 40 ps of the mean at SS (``chain-end clock: 14 chain ends, 0 clock cells swapped``), and the stage's database came out byte for byte the same as before. The own checks, the views and their bad-input tests passed again, and the views were the same as those committed. ``signoff run signoff/echo_validator_full.toml --record`` at e071d67 ended **SIGNOFF PASS**, 29 checks, with every figure of the record the same as in the run at 9e5b963 (``signoff_reset_sync.txt`` is the excerpt of the run at e071d67). ``make hold-spread`` read the same twenty endpoints.

The DRC draw of the first run and ten more (``signoff run --only drc --seed`` 2 to 11, each with its own output folder, two at a time with four jobs each) passed, and together ran the deck on 166 of the die's 221 windows (``scripts/drc_windows.py --die 167.778,129.06``). The draws with a seed were made on the GDS of the first final database, which was written again from the same stage database; the second run's own draw, on the new GDS, passed on the same 45 windows as the first. The other 55 windows were never run. Flat timing with the block at a top level was not run.

``signoff run signoff/echo_validator_full.toml --release --out build/echo_validator_full/signoff_release -j 8`` in the same clone at commit f47607e, with an empty pending list, ended SIGNOFF PASS with 30 checks, the record 18 of 18 among them (``signoff_reset_sync_release.txt``).
