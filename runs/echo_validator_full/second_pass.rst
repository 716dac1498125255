Second pass of the full configuration
=====================================

The second pass rebuilds the full configuration from its saved clock tree (``4_1_cts``, unchanged since the first pass) with the global route stage that repairs hold, slew and the scan inputs before detailed routing (``preroute_margins.rst``), and with the repair stages on the routed database changed as the first pass's trials showed (``first_pass.rst``). It runs in the first pass's build folder with ``make final CONFIG=echo_validator_full`` and eight threads, so that the stamps of the stages up to ``4_1_cts`` hold.

Global route
------------

``5_1_global_route`` (commit d93e2cb) took 503 s and is recorded in ``preroute_margins.rst``: 930 hold buffers on global-route parasitics, 491 slew buffers, setup -2.6 ps at SS and hold -11.0 ps at FF on one endpoint (TNS -17.2 ps), 50,897 cells, no overflow.

Detailed route
--------------

The first start of ``5_2_detail_route`` ended its first pass with 22,111 violations (21,488 in the first pass) and its second with 4,038. It was then killed by the kernel's out-of-memory killer, 55 minutes in, when a probe beside it (the router's own check of the first pass's routed database, ``drt::check_drc``, which grew to 28.7 GB) took the machine's memory. The probe was killed as well. The stage was started again (``make final``, commit 37a45d9, whose stage inputs up to ``5_2_detail_route`` are those of d93e2cb) and its first pass again ended with 22,111 violations, in 20 minutes. Probes beside a build now run with the kernel's out-of-memory score raised, so that they are killed first.

The restarted stage's passes over the whole die (violations after the pass, wall time)::

    0th optimization iteration     22111   00:19:58
    1st optimization iteration      4038   00:27:23
    2nd optimization iteration      3143   00:20:25
    3rd optimization iteration       536   00:14:45
    4th optimization iteration       271   00:10:32
    5th optimization iteration       150   00:08:54
    6th optimization iteration       142   00:08:45
    7th optimization iteration        71   00:07:51
    8th guides tiles iteration        32   00:15:10
    9th guides tiles iteration         5   00:07:39
    10th guides tiles iteration        1   00:01:40
    11th to 34th passes                1   1 to 12 minutes each
    35th stubborn tiles iteration      0   00:07:56

From the 10th pass to the 34th one marker stayed: M2 metal spacing between a signal net (``_33345_``, then ``_33351_``) and the upper clock net of a peak buffer entry, ``clknet_0_u_peak_buffer.entry[17].entry_clk``, at about (24.1, 67.4) um (``detail_route_drc.rpt-25.rpt``). That is the spot in the west region, north of the stream pins, where the first pass's last markers sat too, and the clock net carries the double-spacing rule. The stage ended clean after 35 passes, in 14,042 s (peak 19,479 MB), with 436,756 um of wire (434,528 um in the first pass); about 1 h 40 min of it went on that one marker. Taking its cause away (the clock nets' non-default rule, or the M2 crowding at that spot) would save that time in the next routing of this configuration.

Repair stages on the routed database
------------------------------------

``5_3_eco_timing`` (commit f0dcfcf, the make restarted on main's newest commit when the detailed route ended) extracted the routed database and read it at::

    slow     setup     8.6 ps (TNS       0.0 ps)  hold    12.9 ps (TNS       0.0 ps)
    fast     setup   323.3 ps (TNS       0.0 ps)  hold    -8.7 ps (TNS     -24.2 ps)
    typical  setup   275.1 ps (TNS       0.0 ps)  hold     5.1 ps (TNS       0.0 ps)

against -16.9 ps of setup at SS and -25.3 ps of hold at FF (TNS -330.9 ps) in the first pass. Its repair found one setup endpoint and 74 hold endpoints under the 5 ps margin (499 in the first pass). It swapped one gate's threshold-voltage flavour for setup and put in 87 hold buffers (HB4), with 173 nets to route again (542 cells and 1,083 nets in the first pass's 5 ps repair); the repair could not bring every endpoint to the margin (RSZ-0064) and ended at +2.5 ps at FF on its estimates. The change list is the build's ``reports/eco_timing_changes.txt``.

The stage was started on the same saved ``5_2_detail_route.odb`` again later (``make final CONFIG=echo_validator_full``, commit 9290eb8, whose stage inputs are those of f0dcfcf), and ran from the extraction to the end. It took the clock rule off 257 nets and routed the 173 nets globally (no overflow). Its detailed route (``logs/5_3_eco_timing_route_N.log``)::

    1st attempt  pin access                  00:01:37
                 0th pass   24 at 30%        stopped on DRT-1231 at 40%, 1 min 46 s in
    2nd attempt  pin access                  00:01:38
                 0th pass  197               00:04:34
                 1st pass   14               00:04:24
                 2nd pass    6               00:00:08
                 3rd pass    0               00:00:01
                 route clean, 9 min 9 s in the router, database written

The DRT-1231 stop named ``u_peak_buffer.entry[35].value[26]`` SE, a pin of the scan enable net ``net11039``, whose wires the repair had removed; the retry removed the wires of that flop's four signal nets and routed clean in a new session. The stage took 1,143 s (peak 17,932 MB).

Its closing report (``reports/eco_timing_slack.rpt``: setup +123.1 ps and hold -46.4 ps at SS, -36.5 ps at FF) is not a figure of the routed database. It is read in the session that ran the repair, after the detailed route had run in a session of its own, so its parasitics are the repair's estimates with the global route of the changed nets only. The fix stage's extraction of the written database, below, is the figure.

``5_4_eco_fix`` extracted the timing stage's database and read it at::

    slow     setup     2.2 ps (TNS       0.0 ps)  hold    14.2 ps (TNS       0.0 ps)
    fast     setup   323.0 ps (TNS       0.0 ps)  hold     2.0 ps (TNS       0.0 ps)
    typical  setup   274.9 ps (TNS       0.0 ps)  hold    10.4 ps (TNS       0.0 ps)

The ports were already buffered by the global route stage, so the fix stage put no port buffer in. Its slew and capacitance repair found nothing, and its hold repair, on the extraction under 5 ps, found two endpoints and put in one hold buffer (``reports/eco_fix_changes.txt``: one cell, two nets), for +3.4 ps at FF. Its detailed route ended clean after its first pass (4 min 28 s in the router) and the stage took 540 s (peak 17,692 MB). The worst hold endpoint at FF, ``u_pair_selector.group_range[73]`` D, stays under the 5 ps margin in both stages (RSZ-0064).

``5_5_vt_swap`` read the fix stage's database at +2.1 ps of setup at SS and swapped 27 cells on the three paths under 5 ps to a faster flavour, no cell moved and no wire changed, for +9.0 ps; it took 129 s. Its reading at FF (+281.0 ps setup, +1.5 ps hold) differs from the fix stage's (+323.0 ps, +3.4 ps after repair) on the same wires, so the two stages do not read the fast corner's parasitics alike; which one sign-off agrees with is in the whole run below. ``6_1_fill`` and ``6_final`` took 7 s and 175 s; the final report reads +9.0 ps of setup and +1.5 ps of hold, and an IR drop of 2.39% on VDD and 1.89% on VSS at the typical corner (the flow's own analysis, an estimate, since the SRAM has typical views only).

Time of the repair stages, before and after
-------------------------------------------

Release 1.0's figures are from ``runs/release.rst``; each pass of the router runs over the whole die (violations after each pass).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Second pass of the full configuration
   * - ``5_3_eco_timing``
     - 2,831 s; 292 changed cells; 895, 450, 446, 20, 0 violations
     - 1,143 s; 87 hold buffers and one flavour swap; 197, 14, 6, 0 after one DRT-1231 retry (9 min 9 s in the router)
   * - ``5_4_eco_fix``
     - 2,741 s; 34 changed cells; 559, 285, 261, 14, 0 violations
     - 540 s; one hold buffer; 0 after the first pass (4 min 28 s in the router)

With the rounds and endpoint delay cells of the hold work below, the fix stage took 1,596 s in three rounds, two of them routed (route 44, 2, 0 and 0 violations).

The full configuration has 30% more cells than release 1.0. What took the time away: the repair before detailed routing, which leaves the routed stages tens of cells (``preroute_margins.rst``); the clock nets' non-default rule taken off before the stages route, which took away about 500 markers that reading the routed database back had raised at the rule's tapers; and each attempt in a session of its own. A pass over the whole die still takes about 4.5 minutes, whatever is changed.

Stage times of the second pass
------------------------------

Eight threads; the stages up to ``4_1_cts`` are the first pass's (``first_pass.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``1_synth`` to ``4_1_cts`` (first pass)
     - 1,334
     - 1,998
   * - ``5_1_global_route``
     - 503
     - 2,599
   * - ``5_2_detail_route``
     - 14,042
     - 19,479
   * - ``5_3_eco_timing``
     - 1,143
     - 17,932
   * - ``5_4_eco_fix``
     - 540
     - 17,692
   * - ``5_5_vt_swap``
     - 129
     - 3,212
   * - ``6_1_fill``, ``6_final``
     - 182
     - 3,645
   * - views (extraction, abstract, two models, shift SDC)
     - 151
     - 1,591

The stages take 17,873 s (4 h 58 min), 79% of it in detailed routing.

Routing trial of the repair stages on the first pass's routed database
-----------------------------------------------------------------------

To see what the repair stages' detailed route costs apart from the repair, the first pass's ``5_2_detail_route.odb`` (a copy, outside the build) was given the smallest change: one NAND2 gate resized (``_71110_``, NAND2x2 to NAND2x1p5), which put 3 nets among those to route again. The stages' own procedures did the rest (``flow/eco_route.tcl`` of commit f1fa397 with the script's folder fixed in the next commit: legalization with padding, the change list, the global route of the nets without wires, and each detailed-route attempt in a session of its own, six threads).

- Attempt 1 stopped on DRT-1231 on the same SE pin as every earlier start (``u_peak_buffer.entry[63].value[19]``), 22 minutes into its first pass, at 417 violations. So that stop does not come from the repair's cells or nets: the router stops on this pin of its own routing whenever it routes this database again.
- The retry removed that flop's four signal nets' wires and started a new session. Its first pass ran through, in 23 min 41 s, and ended with 496 violations: on M1 170 metal spacing, on M2 300 metal spacing, 3 recheck and 2 shorts, on M3 4 metal spacing, 7 end-of-line keep-outs, 5 recheck, 2 end-of-line and 1 short, one cut spacing on V3 and one recheck on M4. The new session started from zero markers, where the retry within one session had started from the aborted attempt's 1,558.

So about 500 violations appear when the router reads this routed database again, whatever is changed, against 2,495 to 3,513 after the first pass with the 542 to 1,343 cells of the earlier repairs. The first pass of an incremental route routes only the nets without wires and keeps every other wire as it is; the later passes rip up and route again around the markers, and each pass takes about 20 minutes over the whole die. This trial was stopped in its second pass (489 violations at 30%), for the next one.

Many of the earlier repairs' markers named clock nets (``first_pass.rst``). The clock tree stage puts a non-default rule of double spacing on 257 upper clock nets (``CTS_NDR_*`` in the DEF), with the default rule kept near the pins (``TAPER``). One marker of the 5 ps repair on M1 (``(9.738, 49.419)`` to ``(9.774, 49.437)``, VDD and ``clknet_0_u_peak_buffer.entry[11].entry_clk``) lies between a tapered M1-M2 via on a clock buffer's input and the row's VDD rail, 18 nm apart: clean at the default spacing and short of the rule's 36 nm. The same trial was run again with the non-default rule taken off every net before the global route (257 nets): its first attempt counted 6 violations at 80% of the first pass, against 417 with the rule, and stopped on DRT-1231 on the same SE pin. So the markers that appear on reading the database back come from the clock rule at the tapers, and the DRT-1231 on that pin does not.

That second trial ran on. After the DRT-1231 stop its retry removed the flop's four signal nets' wires and started a new session, whose passes over the whole die ran as follows (violations after the pass, wall time)::

    1st attempt  0th pass    6 at 80%    stopped on DRT-1231 at 90%, 5 min 53 s in
    2nd attempt  0th pass   25           00:06:23
                 1st pass    6           00:06:27
                 2nd pass    0           00:00:02
                 route clean, 12 min 54 s in the router, database written

The whole trial, from the global route of the nets without wires to the written database, took 1,520 s. A pass over the whole die took about 6 minutes without the rule's markers, against 20 to 23 minutes with them.

The repair stages now take the rule off before they route (``eco_default_rules`` in ``flow/eco_route.tcl``, commit 4d976e9). The kept clock wires keep their double-spaced geometry, and a clock net that a repair routes again is routed at the default spacing.

Whole run ``full_second_pass``
------------------------------

The final database's views were built (``make views``), copied to ``views/echo_validator_full`` and committed (39dab7a), and ``make signoff CONFIG=echo_validator_full`` was run in the clone beside the locked limits. Its own checks passed: floorplan (densities: band 46.0%, west 54.9%, SRAM region 56.2%, east 58.5%), fanout, port skew (+12.5, +11.8 and +12.4 ps at SS, TT and FF against 30 ps), scan chains and shift, four-state, views, and their bad-input tests. Its ``signoff run --record`` ended SIGNOFF FAIL on one kind of item only: each of the 14 pending rows of the first pass (slack and electrical) had nothing failing under it any more, which sign-off fails so that the row is removed. The rows were removed (17ebac0) and the same ``signoff run signoff/echo_validator_full.toml --record --out build/echo_validator_full/signoff -j 8`` was run again in the same clone (``signoff_second_pass.txt``)::

    SIGNOFF PASS echo_validator_full: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lock (2 of 2) and ``rebuilt`` (5 of 5, against the views just committed) were judged in the same run. Figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, functional (ps)
     - +9.2
     - +272.2
     - +323.1
   * - hold, functional (ps)
     - +14.2
     - +10.4
     - +1.9
   * - setup, shift (ps)
     - +156.3
     - +426.3
     - +576.3
   * - hold, shift (ps)
     - +14.2
     - +10.4
     - +1.9

Power is 27.6 mW at TT on the workload and the IR drop check passes (both estimates, since the SRAM has typical views only); cell area 7,503.0 um2, wire 436,871 um, 30,228 timed endpoints.

Hold at FF: four endpoints lie under the +5 ps aimed at, the worst the write enable of an SRAM (``u_spectrum_store.bank[4].u_bank.u_ram/we_in``, +1.9 ps), then ``u_pair_selector.group_range[73]`` D (+3.8 ps), ``u_record_output.stage[2].fields[38]`` SI (+4.7 ps) and ``u_pair_array.units[0].unit.pair_doppler[11]`` SI (+4.9 ps); 267 lie under 10 ps. None is under 5 ps at SS or TT. ``make hold-spread`` on the same database reads the flow's extraction within 0.2 ps of sign-off on all twenty worst endpoints (``hold_spread_second.txt``). The same twenty endpoints timed on each repair stage's extracted input (``scripts/hold_spread.tcl`` with that stage's database and SPEF) show where they stood::

    endpoint                                    5_2 routed   after 5_3   after 5_4   sign-off
    bank[4].u_bank.u_ram/we_in                        1.4         2.0         2.0        1.9
    u_pair_selector.group_range[73] D                -0.6         2.0         3.5        3.8
    u_record_output.stage[2].fields[38] SI            4.8         4.7         4.7        4.7
    u_pair_array.units[0].unit.pair_doppler[11] SI    7.4         5.0         5.0        4.9

So the timing stage's repair on estimates did not bring the first two to its 5 ps margin, and the fix stage, which repaired only what its extraction showed under half that margin (2.5 ps), left them at 2.0 and 3.5 ps. The setup slack at SS of those endpoints is 668.6, 110.0, 800.1 and 752.5 ps, so hold can be added there without a setup cost.

A probe of the fix stage with a hold margin of 6 ps on the extraction (a copy of ``flow/eco_fix.tcl`` up to its repair, on the timing stage's database, outside the build) put in 32 hold buffers and read, on its estimates, +6.0 ps at FF, with the four endpoints at +9.9, +36.3, +14.6 and +50.2 ps, setup unchanged (+2.2 ps at SS).

Hold at FF: the fix stage's margin
----------------------------------

The fix stage got a margin of its own on the extraction, 6 ps for the full configuration (``flow/fix_repair.mk``, commit 73696b0; the aim plus the 0.8 ps largest spread measured between the flow and sign-off), in place of half the routed margin. The Vt stage now reads the constraints on the extracted clock tree, as the fix stage does (same commit). The build was run again from ``5_4_eco_fix`` (``make final``, commit 4ca6fea): the repair put in the same 32 hold buffers as the probe and read +6.0 ps at FF on its estimates; its detailed route ended clean after three passes (54, 2, 0 violations), and the stage took 833 s. The extraction of its routed database, read by the Vt stage, gave +2.0 ps of hold at FF again, and the worst endpoints of that database on the same extraction (``report_checks -path_delay min``, one corner loaded, the constraints read as in sign-off) were the write enable at +1.98 ps, on the same path as before (the flop's QN, one inverter, the SRAM pin, no buffer), and ``u_record_output.stage[2].fields[38]`` SI at +4.74 ps. So the repair had read those endpoints as mended on its estimates of the nets it changed around them, while their own paths were left as they were. This database was not taken to a whole run.

During this work a fallback that put a delay cell before each endpoint the repair left under the margin was written and taken out again before any build used it (commits aca2893 and 4ca6fea): probes at 7 ps showed it choosing HB4 cells that broke setup at one endpoint by 3.1 ps and reading worst setup at SS at -725.6 ps, since the cells were put in with no location and their nets estimated from there.

The third attempt (commit 7236f51) puts, first, a hold delay cell at the pin of each endpoint that the extraction reads under the margin and that has at least 60 ps of setup slack, at the pin's location, sized from HB1 up until the endpoint reaches the margin while its setup slack stays over 20 ps; repair_timing then takes what is left. A probe on the timing stage's database put 31 HB1 cells in front of 31 endpoints (from +2.0 to +5.8 ps before), which then read +15.0 to +49.0 ps of hold at FF on their estimates, and setup at SS stayed at +2.2 ps; nothing was left to the repair.

The build was run again from ``5_4_eco_fix`` with it (commit 7236f51): 31 HB1 cells and one repair_timing buffer, route clean after three passes (44, 2, 0), stage 819 s. The Vt stage's extraction read +3.4 ps of hold at FF, and on that extraction one endpoint stood under 5 ps: ``u_spectrum_store.bank[0].u_bank.u_ram/wd_in[43]`` at +3.39 ps, which the fix stage's extraction had read over its 6 ps margin. The route of the new cells had moved it. So the fix stage now runs in rounds (commit 8d45332): after its route it starts itself again in a session of its own, extracts its own routed database and repairs what is under the margin, up to three rounds, each with its own reports (``eco_fix_roundN_*``) and router logs (``5_4_eco_fix_roundN_route_M.log``).

The build from ``5_4_eco_fix`` with the rounds (``make final``, commit 8d45332)::

    round 1  extraction: hold +2.0 ps at FF; 31 hold delay cells (HB1) at their endpoints,
             one repair_timing hold buffer; route 44, 2, 0 violations (9 min 22 s in the router)
    round 2  extraction: hold +3.4 ps at FF; one HB1 at bank[0] wd_in[43] (+3.4 to +42.0 ps on
             estimates); route 0 violations after the first pass (4 min 38 s)
    round 3  extraction: hold +6.0 ps at FF, setup +2.2 ps at SS; nothing under the margin,
             routing kept

The stage took 1,596 s (peak 17,884 MB): 14 minutes for the first round, 9 for the second and 3 for the third. The Vt stage's extraction read hold +6.0 ps at FF and, after swapping 27 cells, setup +9.0 ps at SS; it took 169 s, and fill and the final database 188 s.

Whole run ``full_fix_rounds``
-----------------------------

The views of this final database were committed (ad4f481) and ``make signoff CONFIG=echo_validator_full`` was run at that commit in the clone beside the locked limits, with the pending list empty (``signoff_fix_rounds.txt``)::

    SIGNOFF PASS echo_validator_full: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks before it passed: floorplan (band 46.0%, west 54.9%, SRAM region 56.2%, east 58.5%), fanout (22 loads at most), port skew (-12.6, +11.8 and +12.4 ps at SS, TT and FF, against 30 ps), scan chains (seven ``clk`` chains of 990 or 991 flops and 78 on ``cfg_clk``) and shift, four-state, views, and their bad-input tests. Lock (2 of 2) and ``rebuilt`` (5 of 5) were judged in the run. Figures (``runs/signoff.csv``, report of the run):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, functional (ps)
     - +9.2
     - +275.0
     - +321.0
   * - hold, functional (ps)
     - +14.2
     - +11.2
     - +5.7
   * - setup, shift (ps)
     - +156.3
     - +426.3
     - +576.4
   * - hold, shift (ps)
     - +14.2
     - +11.2
     - +5.7

No endpoint is under 5 ps of hold at any corner; 237 are under 10 ps at FF. The worst at FF is ``u_spectrum_store.port_data[37]`` D at +5.7 ps, and ``make hold-spread`` reads the flow's extraction within 0.3 ps of sign-off on the twenty worst (``hold_spread_rounds.txt``). Other figures: 51,531 placed cells, cell area 7,504.9 um2, 63.0% utilization, 436,896 um of wire, clock-pin slew 37.3 ps at TT, port register skew 33.1 ps in sign-off, power 27.6 mW at TT on the workload (16.2 mW of it in the SRAMs) and IR drop 1.03% (both estimates, since the SRAM has typical views only), 0 router and 0 DRC violations on the drawn windows.

Against ``full_second_pass``, the same routed database up to ``5_3_eco_timing``: hold at FF from +1.9 to +5.7 ps, setup at SS unchanged at +9.2 ps, 34 more cells, the fix stage 1,596 s instead of 540 s.

Twelve more draws of the DRC deck on the same GDS (``signoff run --only drc --seed N`` for N = 2 to 13, each with its own output folder, three at a time with four jobs each) passed, 3 of 3 items each. With the run's own draw the deck has run on 170 of the die's 221 windows (``scripts/drc_windows.py --die 167.778,129.06`` on the thirteen output folders: 149 after seven draws, 163 after ten), and never on the other 51.
