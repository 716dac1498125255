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

The second attempt was routing when this record was written, so the fix stage, fill, final database, GDS, views and the whole ``signoff`` run were not made.

The first restart found every stage stamp out of date, because commit 1820f84 changed a comment in ``flow/echo_validator_full.mk`` after the build had stamped its stages. That restart stamped every stage anew and ran stages 2_1 to 2_6 again (in seconds) before it was stopped. The databases of stages 3_1 to 5_2 were then touched to stand newer than their new stamps, without running those stages again, since their inputs differ from the stamped ones in that comment only.

Release 1.0's repair stages on the routed database took 2,831 s and 2,741 s for 292 and 34 changed cells, because each incremental detailed route passed over the whole die four or five times (895 and 559 violations after the first pass). Routing the nets of each changed cell's neighbours (within 0.3 um) again with it was tried on release 1.0's routed database, with the same repair (``make script SCRIPT=flow/eco_timing.tcl`` on ``5_2_detail_route.odb``, hold margin 5 ps)::

    eco: 292 cells new, resized or moved; 579 nets changed and 2977 nets around them to route again (3265 wires removed)
    0th optimization iteration   4641 violations   00:17:33
    1st optimization iteration    587 violations   00:25:12

The first pass left five times the violations of the release run (895), so the trial was stopped and the setting (``ECO_NEIGHBOR_BLOAT``) is left off. The stages now skip buffer removal, which changed routed nets that needed no repair, and the fix stage repairs hold on the extraction only under 5 ps and keeps the routed database when it changes nothing. Not yet run on the full configuration.
