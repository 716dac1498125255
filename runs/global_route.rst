Global route
============

The first global route of the tree stage's database (flow of commit 4b41ecc) used adjustments of 0.5 on M2, 0.4 on M3, 0.25 on M4 and 0.15 above, and held the clock to M4 and above. It had no overflow, but setup at the slow corner read -265.3 ps against -3.0 ps on placement wires. The worst path's nets were much longer than their placement estimate::

   _15443_        place   3.60 fF  groute  25.62 fF  pins 2  bbox 21 x 0 um
   net8356        place   9.71 fF  groute  30.13 fF  pins 3  bbox 55 x 1 um
   clknet_2_3__leaf_u_peak_buffer.entry[23].entry_clk  place 10.85 fF  groute 41.30 fF

Short horizontal nets were detoured up to seven times their length. The congestion report placed the crowded cells in the south rows (y 6 to 20 um), where the pass-through bus and the peak buffer's entries share the horizontal tracks. Two further routes of the same database settled the layer settings:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Clock layers
     - WNS (ps)
     - TNS (ps)
   * - 0.5, 0.4, 0.25, 0.15 above
     - M4 to M7
     - -265.3
     - -29,902.5
   * - 0.15 on M2 to M4, 0.1 above
     - M4 to M7
     - -117.0
     - -18,196.1
   * - 0.15 on M2 to M4, 0.1 above
     - M2 to M7
     - -91.2
     - -11,614.3

Timing repair on global-route parasitics then made no pass in 20 minutes, and was stopped. The stage now compares the routed and estimated wire capacitance of the nets on the 300 worst paths (4,362.2 fF against 3,708.7 fF, a ratio of 1.176), scales the placement estimate by that ratio, and repairs setup and hold on it before routing again (flow of commit b7ff01d, 18 minutes on 8 threads)::

   wire scale 1.176 over 1702 nets (4362.2 fF routed, 3708.7 fF estimated)
   slow     setup   -36.1 ps (TNS   -1236.1 ps)  hold    -0.4 ps (TNS      -0.4 ps)
   fast     setup   305.8 ps (TNS       0.0 ps)  hold   -16.6 ps (TNS    -926.7 ps)
   typical  setup   208.1 ps (TNS       0.0 ps)  hold    -7.8 ps (TNS     -30.5 ps)

The worst setup paths run from the issue step counter through the issue multiplexer into the cloned broadcast registers (-36.1 ps, 30 levels) and from the spectrum read registers into the reject check (-33.4 ps). The hold misses at the fast corner were not traced before detailed routing. Both are left to a repair on the routed database. Overflow stayed zero on every layer, with 588,297 um of wire.

On this netlist (``5_1_global_route.odb``, whose cells and connections detailed routing does not change), ``signoff run --only gatesim,structure,crossings,equiv,rtl`` passed every item: the bench on the synthesized and the global-routed netlist from three random starts and from all ones (24 of 24), structure with the listed unread inputs and constant output, the crossings with their listed schemes, equivalence with the synthesized netlist in functional mode, and the RTL match.
