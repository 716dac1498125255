Full configuration laid out and signed off with the mended register port and intake
===================================================================================

Run ``full_mended``. The RTL of commit ac0ec0b with the flow of commit 5c45b37, built by ``make final CONFIG=echo_validator_full`` on eight threads, alone on the machine, in the clone and build folder of ``full_port_mend`` (``port_mend.rst``). The flow of 5c45b37 differs from that of ac0ec0b only from the detailed route stage on (``flow/detail_route.mk``, below), so the stamps of the stages up to ``5_1_global_route`` held and those stages are the ones of ``full_port_mend``: synthesis, placement, the clock tree and the global route, with -22.7 ps of setup at SS and -7.8 ps of hold at FF after the global route stage's repair.

Detailed route
--------------

In three routings of this configuration the detailed router spent its last passes on markers next to the peak buffer entries' upper clock nets (``clknet_0_u_peak_buffer.entry[N].entry_clk``) in the west region: 35 passes in 14,042 s in the second pass on the RTL before the mend, and 51 markers left after 8 passes and 3 h 20 min in ``full_port_mend``. The clock tree builder gives each tree's root nets the platform's double-spacing rule. For this configuration the stage now takes that rule off the 160 nets of the 80 entries' gated trees before it routes (``flow/detail_route.mk``, an input of this stage and every later one; ``detailed route: rule taken off 160 clock nets`` in its log). The other 99 nets with the rule keep it, and ``echo_validator`` keeps it on every net.

Violations after each pass and the pass's wall time (``logs/5_2_detail_route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Wall time (min)
   * - 0
     - 17,187
     - 12.0
   * - 1
     - 2,327
     - 13.7
   * - 2
     - 1,778
     - 8.2
   * - 3
     - 54
     - 3.9
   * - 4
     - 7
     - 1.6
   * - 5
     - 7
     - 0.0
   * - 6
     - 0
     - 3.3

The stage took 2,731 s (peak 18,500 MB), against 14,042 s in the second pass, with 446,359 um of wire and 566,218 vias. The first pass alone took 12.0 minutes against 34.5 in ``full_port_mend``. The seven markers after pass 5 (``detail_route_drc.rpt-5.rpt``) were M3 spacing against ``VSS`` at two places and an M2 end-of-line rule between two signal nets at (16.0, 123.0) um; none named a clock net.

Repair on the routed database
-----------------------------

``5_3_eco_timing`` read the extraction of the routed database at -39.1 ps of setup at SS (TNS -82.5 ps) and -4.8 ps of hold at FF (TNS -13.4 ps). It repaired two slew pins (one buffer, one resized cell), ten setup endpoints by Vt swaps, and 24 hold endpoints with 19 hold buffers: 25 cells new, resized or moved and 48 nets to route again. Its detailed route was clean after four passes (62, 5, 4, 0), with no DRT-1231 stop. The stage took 1,227 s.

``5_4_eco_fix`` read the extraction of that database at -23.6 ps of setup at SS (TNS -32.7 ps) and +4.8 ps of hold at FF. It put three buffers on four slew nets, 13 hold delay cells (HB1) on the 13 endpoints under its 6 ps margin (eight of them in the register port's active and held sets) and one hold buffer: 17 cells new, resized or moved and 33 nets. Its route was clean after six passes (149, 6, 9, 1, 1, 0). Its second round read +6.2 ps of hold at FF, found no endpoint under the margin and kept the routing. The stage took 1,455 s.

``5_5_vt_swap`` swapped 32 cells on the two paths under 5 ps at SS to SLVT, which moved no cell and changed no wire, and read +7.3 ps of setup at SS with hold unchanged (+6.2 ps at FF, +21.2 ps at SS).

.. list-table:: The flow's extraction, ps
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - routed (``5_2_detail_route``)
     - -39.1
     - +6.2
     - +5.1
     - -4.8
   * - after the fix stage (``5_4_eco_fix``)
     - -23.6
     - +21.2
     - +13.9
     - +6.2
   * - after the Vt stage (``5_5_vt_swap``)
     - +7.3
     - +21.2
     - +13.9
     - +6.2

The final stage's own report (``final_slack.rpt``) reads -8.7 ps of hold at FF (TNS -237.3 ps) on paths from input ports. That stage reads the constraints before it extracts the database, so the port budgets' reference register is picked on estimated clock wires, where the repair stages read them on the extracted tree. Sign-off's figures below are those of the final database.

Stages
------

From ``build/echo_validator_full/flow/logs/times.txt`` (GNU time, peak resident memory); the stages up to ``5_1_global_route`` are in ``port_mend.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``5_2_detail_route``
     - 2,731
     - 18,500
   * - ``5_3_eco_timing``
     - 1,227
     - 18,583
   * - ``5_4_eco_fix``
     - 1,455
     - 18,664
   * - ``5_5_vt_swap``
     - 234
     - 4,028
   * - ``6_1_fill``, ``6_final``
     - 236
     - 3,665

From the saved global route to the final database the flow took 5,883 s (1 h 38 min). With the stages before it (2,825 s in ``full_port_mend``) a build of this configuration takes about 2 h 25 min on eight threads.

Whole run
---------

The final database's views were built (``make views``), copied to ``views/echo_validator_full`` and committed (f3db670). The own checks of ``make signoff`` (floorplan, fanout, port registers, chains, shift and four-state, the bad-input tests of the route, fill, GDS and views, and the integration figures) passed on the final database in the same clone. The detailed route's bad-input test first stopped on the full configuration's clock net list, since its case has no clock tree; it now routes with none (commit 927d79b), which changes no stage input. Then ``signoff run signoff/echo_validator_full.toml --record --out build/echo_validator_full/signoff -j 8`` ran in the clone beside the locked limits at f3db670 and ended **SIGNOFF PASS**, 29 checks, with nothing pending; lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run (``signoff_mended.txt``). From the run's report::

    setup/func/SS: 0.007793 ns, u_peak_buffer.down[13].bin_bank to u_pair_array.units[13].unit.pair_consistent
    hold/func/FF:  0.006143 ns, u_pair_selector.select_tag to u_spectrum_store.bank[4].u_bank.u_ram/ce_in
    hold/func/TT:  0.013857 ns    hold/func/SS: 0.021169 ns    (the shift mode reads the same)
    setup/shift/SS: 0.29788 ns    setup/func/TT: 0.263228 ns    setup/func/FF: 0.317871 ns
    slew/func/TT:  49.757 ps (at most 60), 0 of 7208 pins over
    port_skew/func/SS/clk: 0.025509 ns (at most 0.05), 0 of 710 port registers over
    slew/func/SS: worst 0.2846 ns (at most 0.32)    capacitance/func/FF: worst 16.21 fF (at most 23.04)
    total: 27.26 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.77629 % (at most 3)    drop/VSS: 0.79186 %
    mutants: all 30 of 30, control 19 of 20 (survivor rtl/register_port.v:72, reg_ack stuck at 0 in ack_rise)
    figures: synth_cells=41686 placed_cells=52375 registers=6915 cell_area_um2=7635.5 wire_length_um=4.4621e+05

``make hold-spread CONFIG=echo_validator_full`` reads sign-off's twenty worst hold endpoints at FF within 0.2 ps in the flow's extraction (``hold_spread_mended.txt``). Sign-off reads no hold path under +6.1 ps at FF, so the final stage's -8.7 ps on input ports (above) is not a figure of the database; its order of reading is the likely cause, which was not probed further.

The own checks' figures: fanout 22 at most (``u_peak_buffer.issue_up_bin[13]`` clone 6), port registers within 23.6 ps of the mean arrival at SS, 17.2 ps at TT and 13.3 ps at FF (none over 30 ps), seven ``clk`` chains of 1,017 or 1,018 flops and 79 on ``cfg_clk`` (7,204 in all), each shifting on the final netlist, and a share of 1.9% SLVT cells (1,001 of 52,373, ``final_vt.rpt``). Power and IR drop are estimates, because the SRAM has typical views only.

Against ``full_fix_rounds`` (the second pass on the RTL before the mend) setup at SS is 1.4 ps lower (+7.8 against +9.2 ps), hold at FF 0.4 ps higher (+6.1 against +5.7 ps), and the block has 971 more synthesized cells (41,686 against 40,715) and 844 more placed cells (52,375 against 51,531), from the held set of the register port.

Release run
-----------

``make signoff CONFIG=echo_validator_full SIGNOFF_MODE=--release`` in the same clone at commit 45deb42, with an empty pending list and the record above, made the own checks, the views and their checks and the integration figures again, redid no stage, and ended SIGNOFF PASS with 30 checks, the record 18 of 18 among them (``signoff_mended_release.txt``).

Not run
-------

The run's DRC draw and 18 more (``signoff run --only drc --seed`` 2 to 19, on the same GDS, each with its own output folder, three at a time with four jobs each for seeds 2 to 13 and two jobs each for 14 to 19) passed, 3 of 3 items each, and together ran the deck on 177 of the die's 221 windows (``scripts/drc_windows.py --die 167.778,129.06``; 172 after the first 13 draws). The other 44 windows were never run. Flat timing with the block at a top level was not run.
