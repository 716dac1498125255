Full configuration laid out again with scan chain ends on ungated flops
=======================================================================

Run ``full_chain_ends``. The RTL of commit ebac87b was built by ``make final views records CONFIG=echo_validator_full`` in a clean clone from synthesis, on the eight threads that ``flow/echo_validator_full.mk`` pins, beside ``echo_validator``'s flow on seven (``../chain_ends.rst``, which gives the change to scan stitching and the reason). The stages up to ``5_3_eco_timing`` first ran at commit 9637002. The fix stage then stopped in the legalizer, and the repair stages on the routed database and those after them ran again at 5de2d88. The whole run at commit dc94034 ended **SIGNOFF PASS**.

Stages
------

Scan stitching kept the 5,769 gated scan flops off the chain ends, and the chains' wire estimate grew from 13,546 um to 13,714 um. Global routing had no overflow (24.2% of the resources, 497,194 um), and its repair left -7.4 ps of setup at SS (TNS -13.8 ps) and -1.7 ps of hold at FF on global-route parasitics, against -24.9 ps and +5.4 ps in ``full_reset_sync``. Detailed routing was clean after eight passes (16,829, 2,487, 1,664, 59, 13, 9, 9 and 0 violations) in 2,816 s.

The first ``5_4_eco_fix`` at 9637002 stopped with signal 11 in the legalizer's padding check, on the hold delay cell that it had put on the D pin of ``u_passthrough.stage_data[186]`` inside the pass-through fence (``../chain_ends.rst``, section ECO legalization beside a fence). After the change of 5de2d88 ``5_3_eco_timing`` ran again: it read the extraction at -10.1 ps of setup at SS (TNS -32.6 ps) and -7.2 ps of hold at FF, swapped four cells' flavour for the eight setup endpoints, put one slew buffer and 48 hold buffers in, and read +13.8 ps and +5.0 ps on estimates. Its route stopped once on DRT-1231, removed that cell's signal wires and was clean on the retry (1,431 s). ``5_4_eco_fix`` read +14.0 ps and +2.6 ps, put one slew buffer and 21 hold delay cells (HB1) on the endpoints under its 6 ps margin, and read +6.1 ps at FF. Its second round put two more, and its third found nothing under the margin (2,214 s for the three). The Vt stage swapped nothing, and its chain-end step found all 14 ``clk`` chain ends within 40 ps of the mean. ``final_slack.rpt`` reads +14.1 ps of setup at SS and +6.1 ps of hold at FF, as the fix stage did.

From synthesis to the final database the stages took 8,863 s (2 h 28 min) by ``build/echo_validator_full/flow/logs/times.txt``, counting only the second ``5_3_eco_timing``.

Whole run
---------

``make signoff CONFIG=echo_validator_full SIGNOFF_JOBS=7`` in the clone at commit dc94034, beside the locked limits, ran the own checks on the final database and then ``signoff run signoff/echo_validator_full.toml --record``, which ended **SIGNOFF PASS**, 29 checks, with nothing pending; lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run (``signoff_chain_ends.txt``). From the run's report::

    setup/func/SS: 0.014303 ns, u_pair_array.units[0].unit.pair_difference[0] to u_pair_selector.group_doppler[1]
    hold/func/FF:  0.00602 ns, pt_in_data[209] to u_passthrough.stage_data[209]/D
    hold/func/TT:  0.010916 ns    hold/func/SS: 0.01518 ns    (the shift mode reads the same)
    setup/shift/SS: 0.37787 ns    setup/func/TT: 0.22889 ns    setup/func/FF: 0.30023 ns
    port_skew/func/SS/clk: 0.028177 ns (at most 0.05), u_spectrum_store.port_data[38] at 0.4408, mean 0.4126; 0 of 708 port registers over
    slew/func/TT:  37.443 ps (at most 60), 0 of 7239 pins over
    slew/func/SS: worst 0.254 ns (at most 0.32)    capacitance/func/FF: worst 15.47 fF (at most 23.04)
    total: 27.24 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.82814 % (at most 3)    drop/VSS: 0.96014 %
    figures: synth_cells=41342 placed_cells=50586 cell_area_um2=7453.7 wire_length_um=411185 timed_endpoints=31110

The own checks in the same ``make signoff`` passed: the floorplan check (SLVT 1.4% of 50,585 cells), fanout (22 at most), the port-register check (+28.4 ps at SS, +26.7 ps at TT and +26.6 ps at FF at most from the mean over the 697 functional port registers, none over 30 ps), the chain check, both ends of every chain ungated on the final database, the shift simulation, the four-state check and the bad-input tests. ``make hold-spread`` reads sign-off's twenty worst hold endpoints at FF within 0.3 ps in the flow's extraction (``hold_spread_chain_ends.txt``). Power and IR drop are estimates. The run's figures are this configuration's record in ``../signoff.csv``.

.. list-table:: ``full_reset_sync`` and ``full_chain_ends``, sign-off figures
   :header-rows: 1

   * - Figure
     - ``full_reset_sync``
     - ``full_chain_ends``
   * - setup at SS
     - +9.3 ps
     - +14.3 ps
   * - hold at FF, TT, SS
     - +6.1, +11.1, +12.1 ps
     - +6.0, +10.9, +15.2 ps
   * - port registers and chain ends at SS, largest offset
     - 24.0 ps
     - 28.2 ps (``u_spectrum_store.port_data[38]``, a functional port register)
   * - own port-register check at SS
     - +24.1 ps
     - +28.4 ps
   * - placed cells
     - 50,555
     - 50,586
   * - power at TT (estimate)
     - 27.2 mW
     - 27.2 mW

The largest port-register offset grew by 4.3 ps with the new tree, on a functional port register, and is 1.6 ps inside the 30 ps target of the own check. The run's DRC draw and four more (``signoff run --only drc --seed`` 2 to 5, each with its own output folder, at three jobs each) passed on the same GDS, and together ran the deck on 137 of the die's 221 windows (``scripts/drc_windows.py``). The other windows were never run, nor was flat timing with the block at a top level.

Release run
-----------

``signoff run signoff/echo_validator_full.toml --release`` in the same clone at commit 6a111ad (the record of this run), with an empty pending list, ended SIGNOFF PASS with 30 checks, the record 18 of 18 among them (``signoff_chain_ends_release.txt``). The own checks were not made again for it.
