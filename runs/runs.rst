Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) on ``clk`` at 1.0 ns, with the locked uncertainty, 5% OCV and scan flops in. Hold, overflow and DRC are blank until a run reaches the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Std cell area (um2)
     - Cells
   * - ``peaks16_place``
     - ``PEAKS`` = 16, RTL before b89e8ab
     - detailed placement
     - -2.4
     - -5.2
     -
     -
     -
     - not recorded
     - 52,159 synthesized, 57,768 placed
   * - ``peaks13_place``
     - ``PEAKS`` = 13, RTL of b89e8ab, flow of a175d0e
     - detailed placement
     - -2.8
     - -4.7
     -
     -
     -
     - 6,556
     - 45,223 synthesized, 50,667 placed, 4,182 taps
   * - ``cts_groute``
     - ``PEAKS`` = 13, RTL of b89e8ab, flow of fe8c2fc
     - clock tree
     - -12.4
     - -43.5
     - -12.8 ps
     -
     -
     - 12,632 with the SRAMs
     - not recorded
   * - ``clock_tree``
     - RTL of b89e8ab, flow of 4b41ecc (clones, chains, new tree)
     - clock tree
     - -3.0
     - -3.3
     - +2.4 ps
     -
     -
     - 12,851 with the SRAMs
     - 53,510 after the first repair at global route
   * - ``global_route``
     - RTL of b89e8ab, flow of b7ff01d
     - global route with repair
     - -36.1
     - -1,236.1
     - -16.6 ps (FF)
     - 0
     -
     - 12,870 with the SRAMs
     - not recorded
   * - ``detail_route``
     - RTL of b89e8ab, flow of b7ff01d
     - detailed route
     -
     -
     -
     - 0 at global route
     - 0 (router), after 14 iterations
     -
     -

   * - ``signoff_routed``
     - RTL of b89e8ab, flow of 176a43e
     - whole ``signoff`` run, routed database
     - -90.2
     - -7,015
     - -16.6 ps (FF), -57.3 ps (shift, SS)
     -
     - 0 (``signoff`` drc, routing)
     - 7,130
     - 40,947 after buffers and ties, per ``signoff``
   * - ``eco_timing``
     - RTL of b89e8ab, flow of 5030604
     - repair on the routed database
     - -48.2
     - -593.5
     - +2.2 ps (FF)
     -
     - 0 (router)
     - 7,222
     - 54,773 standard cells
   * - ``signoff_final``
     - RTL of b89e8ab, flow of 5030604
     - whole ``signoff`` run, final database
     - -48.2
     - -665.4
     - +2.2 ps (FF)
     -
     - 0 (``signoff`` drc, routing)
     - 7,222
     - 40,947 after buffers and ties, per ``signoff``
   * - ``trial_issue_select``
     - RTL of ba7fd37, flow of ba7fd37, scratch folder
     - detailed routing (flow extraction, no routed repair)
     - -2.0 (extracted; -15.0 at global route)
     - -2.4
     - -47.3 ps (FF), -72.4 ps (SS)
     - 0
     - 0 (router)
     - 10,797 after placement
     - 34,429 standard cells before the tree
   * - ``clean_61fedac``
     - RTL of ba7fd37, flow of 61fedac, clean clone
     - global route (detailed routing stopped before it ended)
     - +0.7 (global-route estimate, fitted wire values; +4.1 after placement)
     - 0.0
     - -21.4 ps (FF), -0.4 ps (SS)
     - 0
     -
     - 11,402 after global route
     - 35,152 standard cells before the tree

   * - ``release_1a8c1b5``
     - RTL of ba7fd37, flow of 61fedac, clean clone, release 1.0 at 1a8c1b5
     - whole ``signoff`` run with the release bars, final database
     - +20.8
     - 0.0
     - +1.1 ps (FF), +14.3 ps (SS)
     - 0
     - 0 (``signoff`` drc on 45 windows, 99 in three draws; routing)
     - 5,696
     - 39,402 placed, 31,507 synthesized

   * - ``full_sizing``
     - ``PEAKS`` = 18, 19, 20, RTL of ce6bc37, flow of 233d099
     - detailed placement
     - +15.2, +15.6, +15.3 (-145.3, -285.4, -252.5 before repair)
     - 0.0
     -
     -
     -
     - not recorded
     - 42,605, 44,183, 44,350 placed
   * - ``full_1820f84``
     - ``echo_validator_full``, ``PEAKS`` = 20, RTL frozen at 1820f84, repair stages of 3ffdbb1, clean clone
     - detailed routing (0 violations after 19 passes); the timing stage on the routed database stalled at 3,201 router violations and was stopped
     - -16.9 (extracted after detailed routing; -13.3 at global route)
     - -16.9
     - -25.3 ps (FF), -29.2 ps (SS), extracted
     - 0
     - 0 (router)
     - not recorded
     - 44,777 placed, 40,723 synthesized
   * - ``full_first_pass``
     - ``echo_validator_full``, the database of ``full_1820f84`` through detailed routing, then ``ROUTED_REPAIR=0`` (flow of 57dc1d1), whole ``signoff`` run at efee7b0
     - final database, GDS, views, whole ``signoff`` run: SIGNOFF OPEN, 27 checks pass, slack and electrical pending
     - -2.0 (sign-off; -2.1 in the flow's extraction after the Vt stage)
     - -2.0
     - -35.5 ps (FF), -48.8 ps (SS), sign-off
     - 0
     - 0 on the 45 windows of the default draw
     - 7,278.8 (sign-off's cell area)
     - 44,777 placed before the tree, 40,715 synthesized (sign-off's count)
   * - ``full_second_pass``
     - ``echo_validator_full``, RTL frozen at 1820f84, repair before detailed routing (flow of 9290eb8), whole ``signoff`` run at 17ebac0
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +9.2
     - 0.0
     - +1.9 ps (FF), +14.2 ps (SS), sign-off
     - 0
     - 0 on the windows of three draws (102 of 221)
     - not recorded
     - 50,897 after global route
   * - ``full_fix_rounds``
     - ``echo_validator_full``, RTL frozen at 1820f84, fix stage in rounds (flow of 8d45332), ``make signoff`` at ad4f481
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +9.2
     - 0.0
     - +5.7 ps (FF), +14.2 ps (SS), sign-off
     - 0
     - 0 on 170 of the 221 windows in 13 draws
     - 7,504.9 (sign-off's cell area)
     - 51,531 placed, 40,715 synthesized (sign-off's count)
   * - ``port_mend``
     - ``echo_validator``, RTL and flow of ac0ec0b (register port and intake mended), clean clone, whole ``signoff`` run at d455197
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +18.2
     - 0.0
     - +5.3 ps (FF), +15.7 ps (SS), sign-off
     - 0
     - 0 on 160 of the 221 windows in 31 draws
     - 5,715.8 (sign-off's cell area)
     - 38,830 placed, 32,321 synthesized (sign-off's count)
   * - ``full_port_mend``
     - ``echo_validator_full``, RTL and flow of ac0ec0b (register port and intake mended), clean clone, beside ``port_mend``
     - detailed routing, stopped after 8 passes with 51 violations
     - -22.7 (global route, after its repair; -48.8 before)
     - -161.0
     - -7.8 ps (FF), global route
     - 0
     - 51 (router, stopped)
     - not recorded
     - 41,694 synthesized (synthesis report)
   * - ``full_mended``
     - ``echo_validator_full``, the database of ``full_port_mend`` through global routing, then the flow of 5c45b37 (entries' clock nets without the double-spacing rule in detailed routing), whole ``signoff`` run at f3db670
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +7.8
     - 0.0
     - +6.1 ps (FF), +21.2 ps (SS), sign-off
     - 0
     - 0 on 177 of the 221 windows in 19 draws
     - 7,635.5 (sign-off's cell area)
     - 52,375 placed, 41,686 synthesized (sign-off's count)
   * - ``reset_sync``
     - ``echo_validator``, RTL of ebac87b (reset synchronizer synchronous on both edges), flow of b669841 and from the Vt stage on of ff600a8, clean clone, whole ``signoff`` runs at 63ba939 and e071d67
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks (the first whole run, before the chain-end clock step, SIGNOFF FAIL on one chain end's port skew, 57.0 ps at SS against 50)
     - +21.4
     - 0.0
     - +6.4 ps (FF), +14.7 ps (SS), sign-off
     - 0
     - 0 on 152 of the 221 windows in 9 draws
     - 5,734.3 (sign-off's cell area)
     - 39,068 placed, 31,965 synthesized (sign-off's count)
   * - ``full_reset_sync``
     - ``echo_validator_full``, RTL of ebac87b, flow of b669841 and from the Vt stage on of ff600a8, clean clone, beside ``reset_sync``, whole ``signoff`` runs at 9e5b963 and e071d67
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +9.3
     - 0.0
     - +6.1 ps (FF), +12.1 ps (SS), sign-off
     - 0
     - 0 on 166 of the 221 windows in 11 draws
     - 7,450.7 (sign-off's cell area)
     - 50,555 placed, 41,342 synthesized (sign-off's count)
   * - ``chain_ends``
     - ``echo_validator``, RTL of ebac87b, flow of 9637002 (chain ends on ungated flops) and from ``5_3_eco_timing`` on of 5de2d88, clean clone, whole ``signoff`` run at 1e0d2a1
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +18.3
     - 0.0
     - +5.8 ps (FF), +18.7 ps (SS), sign-off
     - 0
     - 0 on 130 of the 221 windows in 5 draws
     - 5,742.0 (sign-off's cell area)
     - 39,146 placed, 31,965 synthesized (sign-off's count)
   * - ``full_chain_ends``
     - ``echo_validator_full``, RTL of ebac87b, flow of 9637002 and from ``5_3_eco_timing`` on of 5de2d88, clean clone, beside ``chain_ends``, whole ``signoff`` run at dc94034
     - whole ``signoff`` run: SIGNOFF PASS, 29 checks
     - +14.3
     - 0.0
     - +6.0 ps (FF), +15.2 ps (SS), sign-off
     - 0
     - 0 on 137 of the 221 windows in 5 draws
     - 7,453.7 (sign-off's cell area)
     - 50,586 placed, 41,342 synthesized (sign-off's count)

Records: ``peaks16_place.rst`` (why ``PEAKS`` moved from 16 to 13), ``peaks13_place.rst`` (the placed trial netlist), ``cts_groute.rst`` (the first clock tree), ``clock_tree.rst`` (the second tree, with clones and chains), ``global_route.rst`` (layer adjustments and repair at global route), ``detail_route.rst`` (the first detailed route), ``signoff_routed.rst`` (the first whole ``signoff`` run), ``eco_timing.rst`` (the repair stages on the routed database and the final whole run), ``issue_select.rst`` (the RTL change after the freeze and its trial build), ``rc_correlation.rst`` (the wire values fitted to extraction) ``port_clock.rst`` (the port registers' clock in the tree), ``release.rst`` (the clean chain and the release run) ``port_mend.rst`` (the configuration laid out again with the mended register port and intake, with the excerpts ``signoff_port_mend.txt`` and ``signoff_port_mend_release.txt`` and the hold spread ``hold_spread_port_mend.txt``) ``reset_sync.rst`` (the present RTL laid out, with the builds of commit c66f113 that were stopped, the excerpts ``signoff_reset_sync_first.txt``, ``signoff_reset_sync.txt`` and ``signoff_reset_sync_release.txt`` and the hold spread ``hold_spread_reset_sync.txt``) and ``chain_ends.rst`` (the same RTL laid out with chain ends on ungated flops, with the excerpts ``signoff_chain_ends.txt`` and ``signoff_chain_ends_release.txt`` and the hold spread ``hold_spread_chain_ends.txt``; ``routed.png``, ``routed_small.png`` and ``clone_map.tsv`` are of its final database). The full configuration's records are in ``echo_validator_full/``: ``sizing.rst``, ``floorplan.rst``, ``first_pass.rst`` (with the whole run ``full_first_pass``), ``hold_spread.txt``, ``preroute_margins.rst`` (the repair margins before detailed routing) ``second_pass.rst`` (the second pass, the routing trials of the repair stages, the hold work on the fix stage and the whole runs ``full_second_pass`` and ``full_fix_rounds``), ``port_mend.rst`` (the mended RTL laid out again, stopped in detailed routing), ``mended.rst`` (the same database routed again without the entries' clock rule, and the whole run ``full_mended``), ``reset_sync.rst`` (the present RTL laid out and the whole run ``full_reset_sync``), ``chain_ends.rst`` (the same RTL laid out with chain ends on ungated flops and the whole run ``full_chain_ends``), with the excerpts ``signoff_first_pass.txt``, ``signoff_second_pass.txt``, ``signoff_fix_rounds.txt``, ``signoff_mended.txt``, ``signoff_mended_release.txt``, ``signoff_reset_sync.txt``, ``signoff_reset_sync_release.txt``, ``signoff_chain_ends.txt`` and ``signoff_chain_ends_release.txt`` and the hold spreads ``hold_spread.txt``, ``hold_spread_second.txt``, ``hold_spread_rounds.txt``, ``hold_spread_mended.txt``, ``hold_spread_reset_sync.txt`` and ``hold_spread_chain_ends.txt``; ``routed.png``, ``routed_small.png`` and ``clone_map.tsv`` are of the final database of ``full_chain_ends``.
