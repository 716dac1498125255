Wire RC against extraction
==========================

On the previous build the estimates before routing did not predict the routed design. Global route read -36.1 ps of setup slack at SS where the extraction of the routed database read -90.2 ps, and the routed repair read -5.2 ps on its scaled placement estimate and -105.0 ps after extraction. The flow estimated with the platform's wire values, which were correlated on other designs, scaled at global route and in the repair stages by one measured capacitance ratio (1.176, 1.204). The wire values are now fitted to the kit's own extraction (OpenRCX with the platform's pattern rules) on this design's routed database, and ``flow/layer_rc.tcl`` is sourced after the platform's values wherever the constraints are read.

All figures come from the routed database of the previous build (``5_2_detail_route``, RTL before ba7fd37) and its extraction by ``flow/extract.tcl``. The extraction was repeated for this run and is identical to the parasitics that the routed repair stage read. The global-route estimates were made on ``5_1_global_route``, which holds the same instances, placement and connections as ``5_2``.

Fit
---

For every signal net the routed length per layer and the cuts per via layer were taken from its wire, and its capacitance (grounded plus coupling, as sign-off reads it) and the sum of its resistors from the extraction. Capacitance and resistance per micron were fitted by least squares on 37,374 nets and checked on 16,168 nets held apart by a hash of their names. The 194 nets with a non-default rule were left out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - R fit (kohm/um)
     - R platform
     - C fit (fF/um)
     - C platform
   * - M1
     - 0
     - 3.129e-02 (rules)
     - 7.042e-02
     - not fitted
     - 1e-10
   * - M2
     - 97,564
     - 2.972e-02
     - 4.623e-02
     - 0.1872
     - 0.1845
   * - M3
     - 138,379
     - 3.129e-02
     - 3.633e-02
     - 0.1649
     - 0.1540
   * - M4
     - 100,838
     - 1.801e-02
     - 2.031e-02
     - 0.2142
     - 0.1894
   * - M5
     - 36,168
     - 1.898e-02
     - 1.930e-02
     - 0.1623
     - 0.1716
   * - M6
     - 98,097
     - 1.187e-02
     - 1.186e-02
     - 0.2188
     - 0.1761
   * - M7
     - 3,225
     - 1.251e-02
     - 1.253e-02
     - 0.1607
     - 0.1470

.. list-table::
   :header-rows: 1

   * - Via
     - Cuts
     - R fit (kohm)
     - R platform
   * - V1
     - 165,248
     - 1.759e-02
     - 1.72e-02
   * - V2
     - 337,728
     - 1.772e-02
     - 1.72e-02
   * - V3
     - 83,275
     - 1.775e-02
     - 1.72e-02
   * - V4
     - 17,829
     - 1.225e-02
     - 1.18e-02
   * - V5
     - 9,729
     - 1.222e-02
     - 1.18e-02
   * - V6
     - 789
     - 8.55e-03
     - 8.2e-03

The fitted wire resistances are the resistance values of the pattern rules for the default widths, to three digits, and the resistance fit leaves 0.4% rms per net. No signal wire is routed on M1, so its resistance is the rules' value and its capacitance stays at the platform's placeholder. V7 has no cut and keeps the platform value. The capacitance per layer varies with the neighbours of each net, so it scatters by 18% rms per net whichever values are used, but its sum is now right.

.. list-table::
   :header-rows: 1

   * - Held-apart nets (16,168)
     - C estimated / extracted
     - R estimated / extracted
   * - per layer, platform
     - 0.919
     - 1.105
   * - per layer, fit
     - 1.010
     - 1.001
   * - placement, platform
     - 0.865
     - 0.673
   * - placement, platform x 1.176
     - 1.017
     - not scaled
   * - placement, fit
     - 1.046
     - 0.747

The placement value is a least-squares fit of the extracted wire against each net's Steiner length. It gives 0.2095 fF/um and 3.587e-02 kohm/um, against 0.1733 fF/um and 3.232e-02 kohm/um from the platform. Routed nets are 6.2% longer than their Steiner trees. Against the fitted value, the scales that global route and the routed repair measured on the previous build (1.176 and 1.204) become 0.973 and 0.996, so both stages would have used the fitted value unscaled. The placement estimate has no vias, so its resistance stays short on the many small nets, where the via stacks dominate. The same fit on 698 clock nets gives 0.1739 fF/um and 3.884e-02 kohm/um, since the clock is routed mostly on M2 and M3. This is set with ``set_wire_rc -clock``, but the clock tree, global route and repair stages replace it with ``set_wire_rc -clock -layer M5``.

Over the whole design (53,542 signal nets) the global-route estimate with the platform values reached 0.950 of the extracted capacitance and 1.146 of the resistance, and with the fitted values 1.035 and 0.984.

Slack on the worst paths
------------------------

The 20 worst setup paths of the extracted routed database were timed again on each estimate, from the same start pin to the same end pin. The timing setup follows the flow: slow libraries, ``func.sdc`` and then ``func_scan.sdc`` with the clock tree built, propagated clocks, scan enable left free, and ``set_wire_rc -clock -layer M5`` after the wire values. Slack is in ps at SS.

.. list-table::
   :header-rows: 1

   * - Path, endpoint
     - Extracted
     - Placement, platform
     - Placement, x 1.176
     - Global route, platform
     - Placement, fit
     - Global route, fit
   * - 1 ``issue_up_power[3]`` clone 2
     - -90.2
     - 41.7
     - -0.5
     - -31.6
     - -3.5
     - -16.1
   * - 2 ``issue_up_power[3]`` clone 3
     - -75.6
     - 51.5
     - 10.6
     - -19.7
     - 7.2
     - -3.3
   * - 3 ``issue_up_power[3]`` clone 1
     - -75.5
     - 51.5
     - 10.5
     - -19.9
     - 7.2
     - -3.5
   * - 4 ``issue_up_bin[2]`` clone 4
     - -75.3
     - 41.7
     - 0.5
     - -23.4
     - 0.6
     - -4.4
   * - 5 ``issue_up_power[12]`` clone 1
     - -70.6
     - 38.5
     - -0.2
     - -4.6
     - -4.0
     - -9.3
   * - 6 ``issue_up_power[3]``
     - -70.4
     - 51.0
     - 10.4
     - -14.5
     - 7.0
     - -1.9
   * - 7 ``issue_up_bin[12]`` clone 2
     - -70.1
     - 42.3
     - -0.7
     - -30.5
     - -2.4
     - -41.8
   * - 8 ``issue_up_bin[12]`` clone 1
     - -70.1
     - 42.3
     - -0.7
     - -30.5
     - -2.4
     - -41.8
   * - 9 ``issue_up_bin[2]`` clone 1
     - -67.7
     - 47.7
     - 6.2
     - -10.8
     - 5.8
     - 3.9
   * - 10 ``issue_up_power[0]`` clone 1
     - -67.0
     - 55.4
     - 10.6
     - -18.9
     - 11.7
     - -4.7
   * - 11 ``issue_up_power[0]`` clone 3
     - -66.9
     - 55.3
     - 10.6
     - -19.1
     - 11.7
     - -4.8
   * - 12 ``issue_up_bin[0]`` clone 3
     - -66.4
     - 54.2
     - 8.5
     - -15.6
     - 8.1
     - -11.9
   * - 13 ``issue_up_bin[0]`` clone 2
     - -66.4
     - 54.2
     - 8.5
     - -15.6
     - 8.1
     - -11.9
   * - 14 ``issue_up_bin[6]`` clone 4
     - -66.4
     - 42.9
     - 0.6
     - -20.6
     - -2.2
     - -12.6
   * - 15 ``issue_up_bin[0]``
     - -66.4
     - 54.2
     - 8.6
     - -15.6
     - 8.2
     - -11.8
   * - 16 ``issue_up_bin[13]`` clone 2
     - -66.0
     - 89.7
     - 46.8
     - -23.8
     - 44.7
     - -0.6
   * - 17 ``issue_up_bin[13]`` clone 4
     - -66.0
     - 89.7
     - 46.8
     - -23.8
     - 44.7
     - -0.6
   * - 18 ``issue_up_bin[13]`` clone 5
     - -66.0
     - 89.7
     - 46.9
     - -23.7
     - 44.7
     - -0.5
   * - 19 ``issue_up_bin[13]`` clone 6
     - -65.9
     - 89.7
     - 46.8
     - -23.7
     - 44.6
     - -0.5
   * - 20 ``issue_up_bin[6]``
     - -64.9
     - 44.5
     - 0.7
     - -19.2
     - -2.2
     - -12.5
   * - worst of the design
     - -90.2
     - 24.1
     - -4.9
     - -36.2
     - -7.2
     - -65.6

Every endpoint is a register of the peak buffer (``u_peak_buffer``). The estimate was optimistic on every path in every column. The difference, estimate minus extraction, over the 20 paths:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean (ps)
     - Least (ps)
     - Worst (ps)
   * - placement, platform
     - +126.1
     - +109.2
     - +155.7
   * - placement, platform x 1.176 (the flow's global route)
     - +83.3
     - +65.6
     - +112.9
   * - global route, platform
     - +49.4
     - +39.6
     - +66.0
   * - placement, fit
     - +81.6
     - +62.7
     - +110.8
   * - global route, fit
     - +60.2
     - +28.3
     - +74.0

Cause of the residual
---------------------

The fitted values bring the placement estimate to where the flow's scale of 1.176 had already put it, and they leave the global-route estimate less accurate on these paths than the platform values, though every net's total capacitance and resistance now agree better. The platform's M2 resistance (1.56 times the extracted value) had made up for part of a delay that the estimates don't model at all.

Path 1 was timed through exactly its extracted pins on the global-route estimate with the fitted values. Its data path took 980.9 ps extracted and 904.1 ps estimated. Of the 77 ps, 38 ps fall in the stage of ``place8678``, whose load agrees within 1 fF, so nearly all of it is the wire that reaches its input from ``place8681`` (a buffer net of 61 pins and 107 um). Another 18 ps fall in the next stage and 13 ps at ``rebuffer12847``. The nets of the path carry 104.1 fF extracted against 91.2 fF estimated. Between 55% and 79% of that is coupling, since these nets run through the crowded southern rows, so they sit well above the average that a fit per layer can give. The clock adds little. The estimate delays launch and capture alike by about 33 ps, and the difference after reconvergence pessimism is 4 ps. The remaining gap lies in the wire delay to the far pins of the long, heavily loaded buffer nets, which neither a Steiner tree nor a global-route tree with average values per micron reproduces.

Setup margin
------------

The same comparison was repeated on the worst path to each of the 200 worst endpoints of the extraction, which span -90.2 ps to +0.8 ps.

.. list-table::
   :header-rows: 1

   * - Estimate, 200 endpoints
     - Mean (ps)
     - Least (ps)
     - 95% of paths within (ps)
     - Worst (ps)
   * - placement, platform x 1.176
     - +50.3
     - +9.4
     - +80.7
     - +113.3
   * - global route, platform
     - +40.3
     - -11.6
     - +64.8
     - +66.3
   * - placement, fit
     - +48.1
     - +8.5
     - +78.7
     - +111.2
   * - global route, fit
     - +42.7
     - -19.5
     - +71.0
     - +77.9

A repair that must reach zero slack on the extraction has to repair every path to the worst difference of its estimate, because the differences spread by about 100 ps from the least to the worst path and a margin set to the mean would leave about half of them failing. The 20 worst differences of either estimate all end at registers of the peak buffer. The recommended setup margins, on the fitted values, are therefore 115 ps for repair at placement and 80 ps at global route, which cover all 200 paths. Margins of 80 ps and 75 ps would cover 95% of them. Note that a margin this large will cost area on every path that the repair touches.

Not checked
-----------

Only the slow corner and setup were compared. Hold, the fast and typical corners, and the final database with its own parasitics were not. The fit was not tried in a whole build, so its effect on the repair and on the routed slack is not yet known. Capacitance on M1 and resistance of V7 were not fitted (no wire or cut), and the 194 nets with a non-default rule were left out. M7 has only 3,225 um of routed wire, so its capacitance rests on few nets. The capacitance is fitted per layer only, with no term for the density of neighbouring wires, which is where most of its scatter comes from.
