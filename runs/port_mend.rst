echo_validator laid out again with the mended register port and intake
=======================================================================

Run ``port_mend``. The RTL of commit ac0ec0b (register port and peak intake mended, see the README) was built by ``make signoff`` in a clean clone with the flow of the same commit, on the seven threads that ``flow/config.mk`` now pins, beside the full configuration's flow on eight. The clone was brought forward to d455197 before the whole run. The commits in between change tests, documents, the Makefile's CI target and the committed views only, so no stage hash changed. The make's own ``signoff`` step was stopped as soon as it started, because it would have compared the views just built with release 1.0's. The views were committed (d455197) and ``signoff run signoff/echo_validator.toml --record`` was started again in the clone, so that the lock and ``rebuilt`` are judged in the same run.

Stages
------

From ``build/flow/logs/times.txt`` (GNU time, peak resident memory). The detailed route ran beside the full configuration's, so its time is not comparable with release 1.0's 3,993 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``1_synth``
     - 100
     - 408
   * - ``2_1_floorplan`` to ``2_6_pdn``
     - 15
     - 463
   * - ``3_1_global_place``
     - 269
     - 1,040
   * - ``3_2_clone`` to ``3_5_scan_chains``
     - 125
     - 638
   * - ``4_1_cts``
     - 365
     - 1,756
   * - ``5_1_global_route``
     - 366
     - 2,179
   * - ``5_2_detail_route``
     - 7,839
     - 16,878
   * - ``5_3_eco_timing``
     - 1,105
     - 15,646
   * - ``5_4_eco_fix``
     - 1,045
     - 15,390
   * - ``5_5_vt_swap``
     - 108
     - 2,589
   * - ``6_1_fill``, ``6_final``
     - 202
     - 3,380

Global routing had no overflow (18.2% of the resources used) and read +7.5 ps of setup at SS and +2.3 ps of hold at FF. Detailed routing passed over the die eight times (15,069, 2,285, 1,368, 95, 18, 12, 12 and 0 violations). Its last markers were M2 spacing and shorts against the upper clock nets of peak buffer entries 24, 47 and 50, whose double-spacing rule crowds M2 in the west region (``detail_route_drc.rpt-5.rpt``)::

    violation type: Metal Spacing
        srcs: net:_26092_ net:clknet_0_u_peak_buffer.entry\[47\].entry_clk
        bbox = (67.7380, 73.6020) - (67.7390, 73.6200) on Layer M2

Repair on the routed database
-----------------------------

The extraction of the routed database read +19.7 ps of setup at SS and -7.5 ps of hold at SS, -6.9 ps at FF (TNS -37.3 ps). The timing stage repairs hold to 10 ps on estimates for this configuration (``flow/routed_repair.mk``), and 855 endpoints lay under that, so it put in 544 hold buffers and 9 slew buffers and resized 3 cells (816 cells new, resized or moved). Its detailed route was clean after four passes (1,078, 66, 35, 0), with no DRT-1231 stop. The fix stage's extraction then read +18.6 ps of setup and +5.6 ps of hold at FF. It put one hold delay cell (HB1) at the SI pin of ``u_peak_buffer.entry[20].value[10]``, which the extraction read at -8.5 ps on that pin, and 19 slew buffers. Its route was clean after four passes (237, 5, 3, 0). The second round read +5.4 ps of hold at FF, found nothing under its 5 ps margin and kept the routing. The Vt stage found no setup path to mend and swapped nothing.

.. list-table:: The flow's extraction, ps
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - routed (``5_2_detail_route``)
     - +19.7
     - -7.5
     - -5.7
     - -6.9
   * - final (``6_final``)
     - +18.3
     - +15.7
     - +14.0
     - +5.4

Whole run
---------

``signoff run signoff/echo_validator.toml --record`` at d455197 ended **SIGNOFF PASS**, 29 checks, with nothing pending. Lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run. From the run's report::

    setup/func/SS: 0.018151 ns, u_pair_array.units[9].unit.pair_difference[2] to u_pair_selector.group_difference[34]
    hold/func/FF:  0.005319 ns, u_reject_check.info_capture[6] to u_reject_check.info_read[6]/SI
    hold/func/TT:  0.013993 ns    hold/func/SS: 0.015716 ns    (the shift mode reads the same)
    slew/func/TT:  38.731 ps (at most 60), 0 of 5755 pins over
    port_skew/func/SS/clk: 0.035497 ns (at most 0.05), 0 of 709 port registers over
    total: 24.73 mW on the run test=workload, mode func, corner TT
    drop/VDD: 0.97714 % (at most 3)    drop/VSS: 0.98486 %
    figures: synth_cells=32321 cell_area_um2=5715.8 wire_length_um=3.1448e+05 timed_endpoints=25120

``make hold-spread`` on the same database reads sign-off's twenty worst hold endpoints at FF within 0.2 ps in the flow's extraction (``hold_spread_port_mend.txt``).

The own checks of ``make signoff`` passed on the final database: the floorplan check, fanout (22 at most, ``u_peak_buffer.issue_up_bin[7]`` clone 5), the port-register check (+13.9 ps at SS, +13.2 ps at TT and +13.1 ps at FF from the mean arrival, none over 30 ps), the chain check (seven ``clk`` chains of 810 or 811 flops and 79 on ``cfg_clk``, 5,751 in all), the shift simulation of all eight chains and the four-state check. Power and IR drop are estimates, because the SRAM has typical views only.

The mend adds the held set (196 flops), ``access_live`` and the delayed request level, and removes ``last_loaded``, so the block has 5,855 flops against release 1.0's 5,652, and 38,830 standard cells against 39,400. Setup at SS is 2.5 ps below release 1.0's +20.8 ps, and hold at FF is +5.3 ps against +1.1 ps.

Release run
-----------

``signoff run signoff/echo_validator.toml --release --out build/signoff_release -j 7`` in the same clone at commit e5cfeab (the views and record of this run; the later flow commits change the detailed route stage only, whose setting for ``echo_validator`` takes no rule off), with an empty pending list, ended SIGNOFF PASS with 30 checks, the record 18 of 18 among them (``signoff_port_mend_release.txt``). The own checks were not made again for it; they are those of the run above.

Not run
-------

The run's DRC draw and 30 more (``signoff run --only drc --seed`` 2 to 12 and 16 to 34, on the same GDS) passed, and together ran the deck on 160 of the die's 221 windows (``scripts/drc_windows.py``): 152 after the first 16 draws, 160 after all 31. The other 61 windows were never run. Flat timing with the block at a top level was not run.
