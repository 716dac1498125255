echo_validator laid out again with scan chain ends on ungated flops
===================================================================

Run ``chain_ends``. The RTL of commit ebac87b, unchanged since ``reset_sync``, was built by ``make final views records`` in a clean clone from synthesis, on the seven threads that ``flow/config.mk`` pins, beside the full configuration's flow on eight (``echo_validator_full/chain_ends.rst``). The stages up to ``5_2_detail_route`` ran at commit 9637002, and the repair stages on the routed database and those after them at 5de2d88, which changes only the ECO legalization that they share (below). The whole run at commit 1e0d2a1 ended **SIGNOFF PASS**.

Cause and change
----------------

In ``reset_sync`` the first flop of chain 2 sat on the far branch of a gated clock and was clocked 57.0 ps after the port registers' mean at SS, over sign-off's 50 ps, until the Vt stage swapped its branch to SLVT. The cause was the stitching stage, which ordered each chain by place and kept only crossing captures off the chain ends. Of the 16 chain ends of that final database, nine were behind a clock gate (``scripts/check_chain_ends.tcl`` on it), and eight of the full configuration's.

``flow/scan_chains.tcl`` (commit 9637002) now traces each scan flop's clock pin back through buffers and inverters, and moves the last ungated flop that captures no crossing to the end of its chain and the first ungated flop to its start. 4,460 of the 5,755 scan flops are gated and were kept off the ends, and the chains' wire estimate grew from 10,885 um to 11,091 um. ``scripts/check_chain_ends.tcl`` traces every chain from its ``scan_in`` port forward and from its ``scan_out`` port back, through any port or hold buffers, and each end's clock pin back to the clock port or a clock gate. It runs in CI on the stitched database with a bad-input test (``tests/check_chain_ends_bad.sh``, chain 0 moved to start behind ``u_register_port.u_doppler_gate``), and on the final database among the own checks. With the same commit the final stage reads the constraints after the extracted parasitics, so its port budgets count from the register that sign-off picks, and the stage stamps hash the contents of their inputs without the file names.

Stages
------

Synthesis gave the same netlist as in ``reset_sync``. Global routing had no overflow (18.9% of the resources, 391,700 um), and its repair left +2.8 ps of setup at SS and -1.6 ps of hold at FF (TNS -2.8 ps) on global-route parasitics (``reset_sync``: +2.6 ps and +3.0 ps). Detailed routing was clean after six passes (13,857, 2,294, 1,578, 101, 2 and 0 violations) in 4,193 s, against ten passes and 6,859 s in ``reset_sync``.

The first ``5_3_eco_timing`` was stopped when the full configuration's fix stage showed the legalization fault below, and was run again at 5de2d88. It read the extraction at +18.1 ps of setup at SS and -5.7 ps of hold at FF (TNS -17.4 ps), found 858 endpoints under its 10 ps margin on estimates, and changed 849 cells (829 hold buffers, 19 slew buffers on ten nets and one resized cell) and 1,689 nets. Its route stopped once on DRT-1231 at the SE pin of ``u_pair_array.units[6].unit.pair_range[11]``, removed that cell's signal wires, and was clean on the retry (806, 52, 48 and 0 violations). The stage took 1,842 s. ``5_4_eco_fix`` read +17.8 ps and +1.9 ps at FF, put 24 buffers on 12 slew nets and three hold delay cells (HB1) on the endpoints under its 5 ps margin, routed clean in four passes (153, 6, 1, 0), read +17.7 ps and +5.7 ps, and found nothing to change in its second round (1,016 s). The Vt stage found no setup path under its margin, and its chain-end step found all 14 ``clk`` chain ends within 40 ps of the mean and swapped nothing. The final stage now reads what the fix stage read (``final_slack.rpt``)::

    slow     setup    17.7 ps (TNS       0.0 ps)  hold    18.6 ps (TNS       0.0 ps)
    fast     setup   314.7 ps (TNS       0.0 ps)  hold     5.7 ps (TNS       0.0 ps)
    typical  setup   249.6 ps (TNS       0.0 ps)  hold    14.0 ps (TNS       0.0 ps)

From synthesis to the final database the stages took 8,369 s (2 h 19 min) by ``build/flow/logs/times.txt``, which counts only the second ``5_3_eco_timing``, against 10,881 s for ``reset_sync``.

ECO legalization beside a fence
-------------------------------

The full configuration's first ``5_4_eco_fix`` at 9637002 stopped with signal 11 in the legalizer's padding check (``dpl::PlacementDRC::checkPadding``). It was reproduced on the stage's database just before legalization, cell by cell: the one cell whose padding crashed the legalizer was the hold delay cell on the D pin of ``u_passthrough.stage_data[186]``, placed inside the pass-through fence but not a member of its group. The legalizer keeps non-members off a fence, and the padded check meets the fence's sites without an instance behind them. Added to the flop's group, the same cell was legalized without fault. ``flow/eco_route.tcl`` (commit 5de2d88) now puts each new cell that drives a fenced flop into that flop's group, and legalizes unpadded any new cell left outside every group within its padding of a fence. In this run one of the 849 new cells of the timing stage was legalized unpadded.

Whole run
---------

``make signoff SIGNOFF_JOBS=7`` in the clone at commit 1e0d2a1, beside the locked limits, ran the own checks on the final database and then ``signoff run signoff/echo_validator.toml --record``, which ended **SIGNOFF PASS**, 29 checks, with nothing pending; lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run (``signoff_chain_ends.txt``). From the run's report::

    setup/func/SS: 0.018257 ns, u_peak_buffer.down[10].bin_bank to u_pair_array.units[10].unit.pair_consistent
    hold/func/FF:  0.005831 ns, u_spectrum_store.read_down_negative[38] to u_peak_buffer.entry[43].value[22]/SI
    hold/func/TT:  0.01406 ns    hold/func/SS: 0.018747 ns    (the shift mode reads the same)
    setup/shift/SS: 0.32398 ns    setup/func/TT: 0.24718 ns    setup/func/FF: 0.31483 ns
    port_skew/func/SS/clk: 0.021508 ns (at most 0.05), u_passthrough.stage_data[247] at 0.3828, mean 0.3613; 0 of 707 port registers over
    slew/func/TT:  32.838 ps (at most 60), 0 of 5759 pins over
    slew/func/SS: worst 0.2714 ns (at most 0.32)    capacitance/func/FF: worst 15.6 fF (at most 23.04)
    total: 24.95 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.88829 % (at most 3)    drop/VSS: 0.92057 %
    figures: synth_cells=31965 placed_cells=39146 cell_area_um2=5741.95 wire_length_um=327336 timed_endpoints=25132

The own checks in the same ``make signoff`` passed: the floorplan check, fanout (22 at most), the port-register check (+21.5 ps at SS, +18.2 ps at TT and +17.4 ps at FF at most from the mean over the 696 functional port registers, none over 30 ps), the chain check, both ends of every chain ungated on the final database, the shift simulation of all eight chains, the four-state check, and the bad-input tests of the port-register check, the route, fill, GDS and views. ``make hold-spread`` reads sign-off's twenty worst hold endpoints at FF within 0.1 ps in the flow's extraction (``hold_spread_chain_ends.txt``). Power and IR drop are estimates, because the SRAM has typical views only. The run's figures are this configuration's record in ``runs/signoff.csv``.

.. list-table:: ``reset_sync`` and ``chain_ends``, sign-off figures
   :header-rows: 1

   * - Figure
     - ``reset_sync``
     - ``chain_ends``
   * - setup at SS
     - +21.4 ps
     - +18.3 ps
   * - hold at FF, TT, SS
     - +6.4, +9.7, +14.7 ps
     - +5.8, +14.1, +18.7 ps
   * - port registers and chain ends at SS, largest offset
     - 31.4 ps (chain 2's first flop, after three SLVT swaps)
     - 21.5 ps (``u_passthrough.stage_data[247]``, no swap)
   * - placed cells
     - 39,068
     - 39,146
   * - power at TT (estimate)
     - 24.95 mW
     - 24.95 mW
   * - detailed routing
     - ten passes, 6,859 s
     - six passes, 4,193 s

Release run
-----------

``signoff run signoff/echo_validator.toml --release`` in the same clone at commit 6a111ad (the record of this run), with an empty pending list, ended SIGNOFF PASS with 30 checks, the record 18 of 18 among them (``signoff_chain_ends_release.txt``). The own checks were not made again for it.

The run's DRC draw and four more (``signoff run --only drc --seed`` 2 to 5, each with its own output folder, at three jobs each) passed on the same GDS, and together ran the deck on 130 of the die's 221 windows (``scripts/drc_windows.py``). The other windows were never run, nor was flat timing with the block at a top level.
