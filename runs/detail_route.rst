Detailed route, first pass
==========================

The global-routed database of run ``global_route`` (flow of commit b7ff01d, no overflow, -36.1 ps setup at SS, -16.6 ps hold at FF) went to the detailed router on 8 threads, signals and clock on M2 to M7. The router's violation count fell quickly, then slowly, and reached zero after fourteen iterations (7,815 s, 19.4 GB peak), with 496,947 um of signal wire (M2 21%, M3 29%, M4 20%, M5 7%, M6 20%, M7 under 1%):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 25,939
     - 18.7 min
   * - 1
     - 5,515
     - 23.7 min
   * - 2
     - 4,253
     - 17.9 min
   * - 3
     - 601
     - 8.9 min
   * - 4
     - 147
     - 3.6 min
   * - 5
     - 83
     - 2.5 min
   * - 6 (guide tiles)
     - 74
     - 11.2 min
   * - 7 (guide tiles)
     - 67
     - 4.5 min
   * - 8 (guide tiles)
     - 41
     - 10.3 min
   * - 9 (guide tiles)
     - 25
     - 6.6 min
   * - 10 (guide tiles)
     - 15
     - 3.4 min
   * - 11 (guide tiles)
     - 15
     - 2.6 min
   * - 12 and 13 (stubborn tiles)
     - 1
     - 
   * - 14 (stubborn tiles)
     - 0
     - 130 min in all

The 83 markers left after iteration 5 (``reports/detail_route_drc.rpt-5.rpt``) are 26 shorts, 24 metal spacing, 25 end-of-line keep-out, 4 cut spacing, 2 cut shorts and 2 end-of-line spacing, nearly all on M2 and M3 in one spot of about 10 x 4 um at x 56 to 65 um, y 21 to 24 um::

   srcs: net:_13177_ net:_13190_                                  (63.958, 24.372) on Layer M2
   srcs: net:net7054 net:clknet_0_u_peak_buffer.entry\[13\].entry_clk  (56.947, 23.598) on Layer M2
   srcs: net:_15610_ net:net8557                                  (65.299, 21.168) on Layer M2

That spot lies at the top of the pass-through band, under the peak buffer's entries, where the congestion report of run ``global_route`` already showed the fullest horizontal edges. The global router was given 0.15 of adjustment on M2 to M4 to shorten its detours (run ``global_route``), so it left pin access there more crowded than the detailed router can resolve.

The last markers took the router's slow guide-tile and stubborn-tile passes, an hour of the 130 minutes. Lower cell density in the band's top rows should shorten the next route. The routed picture is ``routed.png``. Fill, the final database and GDS followed as scripted stages (``flow/stream_gds.py`` checked the GDS against the DEF: top cell ``echo_validator``, 318,279 instances and 681,968 vias in both); no whole ``signoff`` run fitted in the remaining time.

The final stage (``flow/final.tcl``: fill, then RCX extraction with the kit's rules, a SPEF read at each corner) gave these figures on the routed database. They are the flow's own reports, not a ``signoff`` run::

   slow     setup   -90.2 ps (TNS   -7014.9 ps)  hold     1.1 ps (TNS       0.0 ps)
   fast     setup   303.1 ps (TNS       0.0 ps)  hold   -16.6 ps (TNS    -484.6 ps)
   typical  setup   172.2 ps (TNS       0.0 ps)  hold    -9.5 ps (TNS     -10.7 ps)
   worst clock pin slew 56.4 ps at u_peak_buffer.entry[49].value[0]$_DFF_P_/CLK, over 5573 pins

Setup at the slow corner is 54 ps worse after extraction than at global route, so the repair on the routed database is the next step. The grid analysis in the same stage, with the tool's default activity rather than the workload, read a worst static drop of 2.17% on VDD and 2.16% on VSS.
