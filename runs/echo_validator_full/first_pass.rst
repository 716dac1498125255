First whole pass of the full configuration
==========================================

The first whole pass builds the full configuration from a clean checkout beside the locked limits, with ``make final CONFIG=echo_validator_full`` and the default eight threads. The RTL and outline are those frozen at commit 1820f84. The routed repair stages were changed while the build ran and are taken at commit 3ffdbb1, before those stages started, so every stage ran on committed files. Until about 01:50 the build shared the machine with other runs, so the times of the clock tree, global route and the first detailed-route passes are longer than the stage alone needs.

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
     - Result
   * - synthesis
     - 110
     - 445
     - 40,723 cells, 11,066.7 um2 with the SRAMs
   * - floorplan to power grid
     - 12
     - 484
     - 167.778 x 129.06 um, 53.20% starting utilization
   * - global placement
     - 412
     - 1,120
     - -129.9 ps before repair
   * - register cloning
     - 23
     - 791
     - 113 registers into 300 copies, largest fanout 177 before and 22 after
   * - timing repair, detailed placement, scan chains
     - 200
     - 787
     - +15.2 ps, 44,777 cells
   * - clock tree
     - 575
     - 1,998
     - +13.9 ps; clock-pin slew 48.0 ps at worst; port registers within 12.8 ps of their mean at SS
   * - global route
     - 347
     - 2,512
     - no overflow (M2 43.7%); -1.6 ps before repair, -13.3 ps and hold -15.5 ps at SS, -13.2 ps at FF after it

After global route the worst setup path runs from a bank select copy into a pair unit's consistency bit (``u_peak_buffer.down[0].bin_bank`` to ``u_pair_array.units[0].unit.pair_consistent``, 30 levels, -13.3 ps). Hold at FF misses by up to 13.2 ps (TNS -193.8 ps), mainly on the register port's inputs, and is left to the repair stages on the routed database.

Detailed route
--------------

The router's passes, each over the whole die (violations after the pass, wall time)::

    0th optimization iteration     21488   00:28:48
    1st optimization iteration      3829   00:31:23
    2nd optimization iteration      3018   00:22:02
    3rd optimization iteration       541   00:15:47
    4th optimization iteration       212   00:13:26
    5th optimization iteration       151   00:09:44
    6th optimization iteration       133   00:08:05
    7th optimization iteration        86   00:07:06
    8th guides tiles iteration        36   00:14:23
    9th guides tiles iteration        36   00:12:20
    10th guides tiles iteration       21   00:05:51
    11th guides tiles iteration       10   00:04:27
    12th guides tiles iteration        6   00:02:42
    13th guides tiles iteration        4   00:02:35
    14th guides tiles iteration        3   00:01:53
    15th guides tiles iteration        3   00:01:53
    16th stubborn tiles iteration      1   00:14:32
    17th optimization iteration        1   00:04:10
    18th guides tiles iteration        1   00:01:00
    19th stubborn tiles iteration      0   00:07:24

Release 1.0 routed clean after 8 passes (14,321 violations after the first). The full configuration starts with half as many violations again, and the last ones sit in one spot of the west region, about x 23 to 25 um and y 67 to 70 um, a little north of the stream pins (the pass-5 marker report). The global-route congestion map shows a horizontal band of high M2 use there. The router ended clean after 19 passes, in 3 h 30 min of router time and 12,829 s for the stage (peak 19.6 GB), with 434,528 um of wire against release 1.0's 312,138 um.

Routed repair stages
--------------------

The timing stage (``5_3_eco_timing``) read the extracted routed database at -16.9 ps of setup at SS, and -29.2 ps (SS) and -25.3 ps (FF) of hold. It repaired setup to 0.0 ps and hold to +15.0 ps at SS and -3.0 ps at FF on estimated parasitics, changing 1,343 cells, most of them hold buffers for the 10 ps margin. Its incremental detailed route then stopped 19 minutes into the first pass, with 2,495 violations at 90% of it, on DRT-1231::

    [ERROR DRT-1231] Pin u_peak_buffer.entry\[63\].value\[19\]$_DFF_P_/SE does not have access point

The stage now removes the wires of the nets on the named pins' cells and routes again, up to three times (``flow/eco_route.tcl``, commit f674a0d). The stage was started again on the same routed database. It repeated the repair (the same 1,343 cells) and met the same DRT-1231 on the same pin 19 minutes into the first pass, and the retry took over::

    [ERROR DRT-1231] Pin u_peak_buffer.entry\[63\].value\[19\]$_DFF_P_/SE does not have access point
    eco route: DRT-1231 on 1 pins in attempt 1, 5 wires of their cells' nets removed

The stage was resumed once more from the saved routed database (log of that run, ``5_3_eco_timing.log``), with the same repair and the same 1,343 cells. Its three attempts, each a global route of the nets without wires and a detailed route over the whole die (violations after each pass, wall time)::

    attempt 1   0th pass                 DRT-1231 on u_peak_buffer.entry\[63\].value\[19\]$_DFF_P_/SE, 19 min in
                eco route: DRT-1231 on 1 pins in attempt 1, 5 wires of their cells' nets removed
    attempt 2   0th pass     5536        00:18:17
                1st pass     3243        00:17:35
                2nd pass                 DRT-1231 on u_register_port.channel\[0\].channel_offset\[1\]$_DFF_P_/SE
                eco route: DRT-1231 on 1 pins in attempt 2, 4 wires of their cells' nets removed
    attempt 3   0th pass     6236        00:17:21
                1st pass     3922        00:16:23
                2nd pass     3864        00:08:03
                3rd pass     3253        00:08:34
                4th pass     3207        00:06:18
                5th pass     3203        00:05:41
                6th pass     3201        00:06:14

From the 4th pass on the router worked on about one thread (cpu time 7 min in 6 min of wall time) and the count stayed near 3,200 (the 6th pass: 683 metal spacing and 525 shorts on M2, 408 shorts on M3, 411 end-of-line keep-outs on M2, 325 metal spacing on M1). The first whole pass's detailed route had fallen from 3,018 to 541 at the same pass. The stage was stopped in its 7th pass, 2 h 24 min after it started, as not converging.

Two probes on copies of the databases, outside the build, looked at DRT-1231:

- the repair replayed in a scratch folder up to its legalization (same scripts, four threads) gave the same 1,343 cells. The first failing flop has no new cell within 1 um in its row; the second has four new hold buffers in the rows just above and below it.
- ``pin_access`` on that database, with the changed nets' wires removed as the stage removes them, found a preferred access point on every standard-cell pin; the 1,112 pins without one are the SRAMs' pins. A detailed route of the same database stopped on DRT-1231 at the same pin (``u_peak_buffer.entry\[63\].value\[19\]$_DFF_P_/SE``) 22 minutes into its 0th pass, so the error is repeatable, and it is raised inside the router after pin access has found that pin's access point. Its cause inside the router was not found.

Whole run without the routed repair
-----------------------------------

So that the pass reaches a final database and a whole ``signoff`` run, ``ROUTED_REPAIR=0`` (commit 57dc1d1) lets the two repair stages on the routed database keep their input (``flow/keep_routed.tcl``); their stamps then name that script, so a default build runs the repair again. The Vt stage, which swaps cell flavours and changes no wire, fill and the final database ran as usual. This was built in a second clone of the same build at the same path, so that the stage stamps held (``make final CONFIG=echo_validator_full ROUTED_REPAIR=0``, flow of 57dc1d1; the stamps of stages up to ``5_2_detail_route`` were kept, and only the stages from ``5_3_eco_timing`` on ran):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
     - Result (flow extraction)
   * - ``5_3_eco_timing``, ``5_4_eco_fix``
     - 2, 1
     - 209
     - routed database kept
   * - ``5_5_vt_swap``
     - 270
     - 5,401
     - setup -16.9 to -2.1 ps at SS; hold -29.3 ps at SS, -25.3 ps at FF
   * - ``6_1_fill``, ``6_final``
     - 7, 169
     - 829, 3,619
     -
   * - views (extraction, abstract, Liberty SS and FF, shift SDC)
     - 22, 36, 37, 37, 24
     - 1,586 at most
     - ``check_views``: all rules hold, once the down index's top bit is taken as a register output at ``PEAKS`` = 20

The whole run ``full_first_pass`` (``make signoff CONFIG=echo_validator_full ROUTED_REPAIR=0``, then the same ``signoff run ... --record`` with the pending list, at commit efee7b0, in the clone beside the locked limits) judged everything, the lock and the committed views among them. 27 checks pass and two fail, each item of both on the pending list:

- slack: setup -2.0 ps at SS on one endpoint (a bank select copy into a pair unit's consistency bit); hold -48.8 ps at SS, -41.4 ps at TT and -35.5 ps at FF. At SS and TT the six misses are scan_in ports straight into the first flop of their chains; at FF eight register paths follow, six into SI and two into D, by 7.9 ps at most.
- electrical: slew over 0.32 ns on 18 pins at SS (worst 0.342 ns), 3 at TT and 13 at FF, on the scan enable tree into clock gates and SI pins; and the eight scan_in ports without their port buffers. The timing stage repairs slew first, and the fix stage puts the port buffers back after timing repair, and both were left out.

Everything else passes: lock (2 of 2), rebuilt (5 of 5, the views of ``views/echo_validator_full``), bench (16 of 16), coverage, mutants, gatesim (24 of 24), equiv, rtl, structure, crossings, placement, macros, grid, routing, LVS, DRC (on the 45 windows of the default draw), power (27.2 mW at TT on the workload, an estimate, since the SRAM has typical views only), IR drop (an estimate for the same reason), corners, parasitics, clocks, constrained, exceptions, sdc and goals. The figures are the ``echo_validator_full`` rows of ``runs/signoff.csv``.

Two more draws of the DRC deck on the same GDS (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own output folder) passed, 3 of 3 items each. With the whole run's draw the deck has run on 100 of the die's 221 windows (``scripts/drc_windows.py --die 167.778,129.06`` on the three output folders), and never on the other 121.

Hold at FF by endpoint count, from sign-off's timing of that database (``timing/func/FF/sta.tsv``)::

    endpoints   below 0 ps   below 2 ps   below 5 ps   below 10 ps
    15,108      14           107          439          1,334

At 10 ps the timing stage repaired 1,314 endpoints, which matches sign-off's 1,334 under 10 ps. ``make hold-spread`` on this database compares sign-off and the flow's own extraction on sign-off's 20 worst hold endpoints at FF (``hold_spread.txt`` here). Thirteen agree within 0.3 ps. The other seven read about 10 ps worse in sign-off (+10.0 to +10.4 ps); six are the scan_in paths into their chains' first flops and one is a register input from a port (``u_spectrum_store.port_data[40]/D``). So on paths from ports the flow reads hold about 10 ps better than sign-off, and a repair to the flow's margin leaves them that much short in sign-off. The release database's 20 worst endpoints were register paths and agreed within 0.2 ps. The cause is the port budgets' reference. They count from the register nearest the clock's mean arrival, which the constraints pick when they are read. ``scripts/hold_spread.tcl`` and the repair stages read the constraints before the extracted parasitics, and then picked a register whose clock arrives about 10 ps later than sign-off's (``u_peak_buffer.entry[69].value[0]`` at 232.3 ps at FF, against sign-off's ``u_record_output.stage[6].fields[30]`` at 222.0 ps). Probes on this database, with the path from ``scan_in[3]`` at FF:

- constraints read before the parasitics, one corner (as ``scripts/hold_spread.tcl``): -25.4 ps;
- parasitics, then the constraints, then the parasitics again, one corner: -35.9 ps;
- the same with the three corners of the repair stages: -34.6 ps at FF and -44.6 ps at SS;
- sign-off: -35.5 ps at FF and -48.8 ps at SS.

The fix stage now reads the constraints in that order (commit 4b1d706). The timing stage and ``make hold-spread`` still read them first, because changing the timing stage's script would rerun it. ``hold_spread.txt``::

    endpoint                                                     signoff_ps   flow_ps   diff_ps
    u_peak_buffer.issue_range_min[1]$_SDFF_PN0_/SI                   -35.5     -25.4     +10.1
    u_spectrum_store.port_user[4]$_SDFF_PN0_/SI                      -25.6     -15.6     +10.0
    u_recalibration.power_product.saved_carry[8]$_SDFF_PN0_/SI       -23.2     -13.1     +10.1
    u_register_port.active_1[67]$_DFF_P_/SI                          -14.7      -4.5     +10.1
    u_register_port.write_value[30]$_SDFF_PN0_/SI                    -10.6      -0.5     +10.1
    u_recalibration.power_product.saved_sum[23]$_SDFF_PN0_/SI        -10.0       0.0     +10.1
    u_pair_selector.select_doppler[5]$_SDFF_PN0_/SI                   -7.9      -8.0      -0.1
    u_pair_selector.group_difference[4]$_SDFF_PN0_/SI                 -5.0      -5.3      -0.2
    u_pair_selector.group_difference[14]$_SDFF_PN0_/SI                -2.7      -3.0      -0.3
    u_spectrum_store.port_data[40]$_SDFF_PN0_/D                       -2.4       8.0     +10.4
    u_pair_array.units[0].unit.pair_range[1]$_SDFF_PN0_/SI            -2.3      -2.5      -0.2
    u_spectrum_store.read_down_negative[16]$_SDFF_PN0_/SI             -2.0      -2.0      -0.1
    u_pair_selector.group_doppler[28]$_SDFF_PN0_/D                    -0.8      -1.0      -0.2
    u_pair_array.units[10].unit.pair_difference[8]$_SDFF_PN0_/SI      -0.2      -0.4      -0.2
    u_register_port.active_0[184]$_DFF_P_/SI                           0.2       0.1      -0.1
    u_peak_buffer.entry[60].value[15]$_DFF_P_/SI                       0.2       0.2      +0.0
    u_pair_selector.group_range[26]$_SDFF_PN0_/D                       0.2       0.0      -0.2
    u_register_port.active_0[194]$_DFF_P_/SI                           0.2       0.1      -0.1
    u_pair_selector.group_slot[7]$_SDFF_PN0_/SI                        0.3       0.2      -0.1
    u_pair_selector.group_range[14]$_SDFF_PN0_/D                       0.4       0.1      -0.2
    largest difference 10.4 ps over 20 endpoints

The routed picture of this database is ``routed.png`` and ``routed_small.png`` here.

Repair with a 5 ps margin
-------------------------

The hold margin of the repair stages on the routed database moved to ``flow/routed_repair.mk``, an input of those two stages only, and is 5 ps for the full configuration (commit 16caaed): 439 endpoints lie under 5 ps at FF against 1,334 under 10 ps. The full configuration's build was started again from its saved routed database with it (``make final CONFIG=echo_validator_full``). The timing stage changed 542 cells (hold buffers for the 499 endpoints that the flow found under 5 ps, 27 slew buffers and three resized cells), with 1,083 nets to route again, against 1,343 cells and 2,685 nets at 10 ps. Its detailed route met DRT-1231 on the same SE pin as before, 20 minutes into the first pass, and again on another scan flop's SE pin in its second attempt. Each retry starts the route over the whole die again::

    attempt 1   0th pass                 DRT-1231 on u_peak_buffer.entry\[63\].value\[19\]$_DFF_P_/SE
                eco route: DRT-1231 on 1 pins in attempt 1, 5 wires of their cells' nets removed
    attempt 2   0th pass     3513        00:20:21
                1st pass     2188        00:20:52
                2nd pass                 DRT-1231 on u_peak_buffer.entry\[27\].value\[14\]$_DFF_P_/SE
                eco route: DRT-1231 on 1 pins in attempt 2, 5 wires of their cells' nets removed
    attempt 3   0th pass     4094        00:20:06
                1st pass     2772        00:19:44
                2nd pass     2712        00:10:28
                3rd pass     2181        00:09:30
                4th pass     2151        00:05:56
                5th pass     2149        00:02:59
                6th pass     2148        00:01:32
                7th to 64th  2148        00:00:00 each

From the 7th pass on the router worked on nothing, and it ended at its last pass with 2,148 violations (on M1 320 metal spacing; on M2 620 metal spacing and 307 shorts; on M3 204 shorts). The stage failed 1 h 10 min into its third attempt on ``no DRC report from the router``. The router had written its marker report, but to a file named ``$drc_report`` in the clone's top folder: ``flow/eco_route.tcl`` passed the router's command to ``tee`` in braces, which ``tee`` runs without substitution. The retry proc brought that in (commit f674a0d), so neither repair stage could have passed since then, even on a clean route. The command is now built as a list (commit d93e2cb). No repaired database exists.

The marker report found there (2,148 markers) names, besides signal nets, the power rails and the peak buffer's gated clock nets: on M1, 140 markers name VSS, 132 VDD, 133 a ``clknet_*_u_peak_buffer.entry[*].entry_clk`` net and 66 a clock gate's output net ``u_peak_buffer.entry[*].entry_clk``; on M2, 304 name such a clock net. So clock nets of many entries were routed again in that stage, which the stage's log does not show, since it printed only the count of changed nets. The timing stage now lists its changed cells and nets (``eco_timing_changes.txt`` in the build's reports). The M1 spacing markers can't be mended by routing from M2 up. The flow sets no placement padding, so the repair's new cells are legalized against their routed neighbours with nothing between them. Padding the new cells at the repair's legalization is the first thing to try; it has not been run.

All five DRT-1231 stops so far were on the SE pin of an SDFH scan flop that the repair did not touch. The timing stage's slew repair buffers the scan enable tree (27 buffers in 18 nets), so the nets to many SE pins are routed again. When the router then stops on a pin, removing the wires of that cell's other nets lets it pass, so the pin is likely left without a legal access among the kept wires above the cell. Other next steps, not yet tried: remove those wires ahead of the route for every unchanged cell whose SE net is routed again, or leave the scan enable tree to the repair before detailed routing. With any of them, hold should be repaired before detailed routing as well, so that the routed stages change tens of cells and not hundreds.

The first restart found every stage stamp out of date, because commit 1820f84 changed a comment in ``flow/echo_validator_full.mk`` after the build had stamped its stages. That restart stamped every stage anew and ran stages 2_1 to 2_6 again (in seconds) before it was stopped. The databases of stages 3_1 to 5_2 were then touched to stand newer than their new stamps, without running those stages again, since their inputs differ from the stamped ones in that comment only.

Release 1.0's repair stages on the routed database took 2,831 s and 2,741 s for 292 and 34 changed cells, because each incremental detailed route passed over the whole die four or five times (895 and 559 violations after the first pass). Routing the nets of each changed cell's neighbours (within 0.3 um) again with it was tried on release 1.0's routed database, with the same repair (``make script SCRIPT=flow/eco_timing.tcl`` on ``5_2_detail_route.odb``, hold margin 5 ps)::

    eco: 292 cells new, resized or moved; 579 nets changed and 2977 nets around them to route again (3265 wires removed)
    0th optimization iteration   4641 violations   00:17:33
    1st optimization iteration    587 violations   00:25:12

The first pass left five times the violations of the release run (895), so the trial was stopped and the setting (``ECO_NEIGHBOR_BLOAT``) is left off. The stages now skip buffer removal, which changed routed nets that needed no repair, and the fix stage repairs hold on the extraction only under 5 ps and keeps the routed database when it changes nothing. On the full configuration the timing stage ran with these changes, as recorded above, and the fix stage has not run.

Padding trial
-------------

The timing stage with the constraints read after the extraction and its new and resized cells padded by one site (commit f0dda06) was run on the same routed database outside the build (``make script SCRIPT=flow/eco_timing.tcl CONFIG=echo_validator_full THREADS=6``, in a clone whose build folder held a copy of ``5_2_detail_route.odb``). The repair changed 547 cells: 514 hold buffers (HB4), 27 slew buffers, four scan flops swapped to another threshold-voltage flavour by the setup repair, and two resized gates, with 1,093 nets to route again. The four swapped flops put four leaf clock nets among them (``eco_timing_changes.txt``). The first pass of the detailed route counted 734 violations at 30% and 1,258 at 60%, against 717 and 1,178 without padding, and stopped on DRT-1231 on the same SE pin (``u_peak_buffer.entry[63].value[19]``) 20 minutes in. So padding changed neither the first pass's count nor the stop, and the trial was stopped there.

What followed from it (commits ea798ea and f1fa397): a swap between threshold-voltage flavours, which share one layout, no longer puts the cell's nets among those to route again; each detailed-route attempt of the repair stages runs in a session of its own on the written database, since in one session the second attempt had started from the first one's markers; and the repair before detailed routing (``preroute_margins.rst``) is to leave the routed stages tens of cells.
