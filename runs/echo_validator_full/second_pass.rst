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

against -16.9 ps of setup at SS and -25.3 ps of hold at FF (TNS -330.9 ps) in the first pass. Its repair found one setup endpoint and 74 hold endpoints under the 5 ps margin (499 in the first pass), and changed 87 cells with 173 nets to route again (542 cells and 1,083 nets in the first pass's 5 ps repair). It had taken the clock rule off its 257 nets and begun its global route of those nets when this record was written; its detailed route, the fix stage and the rest of the pass had not run.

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
