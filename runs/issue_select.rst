Issue select decoded a cycle ahead
==================================

The whole ``signoff`` run of the frozen design (run ``signoff_final``, flow 5030604, RTL b89e8ab) missed setup at SS in the functional mode by 48.2 ps on 27 endpoints::

   slack setup/func/SS fail -0.048224 ns (at least 0), u_peak_buffer.channel[1]$_SDFFE_PN0P_/QN to u_peak_buffer.issue...

Every miss ran from the peak buffer's ``channel`` register through ``complete``, the entry select and the 13-entry issue multiplexer (30 levels) into the cloned ``issue_up_bin`` and ``issue_up_power`` registers. The select was computed from ``complete`` in the same cycle and indexed the up entries of both banks through a shifter over all 52 entries. Commit ba7fd37 replaces the select by a one-hot register ``issue_pick`` loaded from the next state of ``issue_bank`` and ``issue_step``, so the step multiplexer is an AND-OR of flops and ``complete`` drives only the last 2:1 multiplexer. A k-induction proof (``make issue-select-equiv``, in CI, with a bad-reset case that must fail) shows that every port of the new ``peak_buffer`` equals the old one in every cycle. The bench passes 16 of 16 with the record latency at 13 cycles and 1,024 cycles per point, and coverage and mutants pass in CI. The change and its review are in the specification (RTL freeze) and the design review (section on the issue select).

Trial build (run ``trial_issue_select``)
----------------------------------------

The new RTL was taken through the flow of commit ba7fd37 (the platform's wire values, no setup margin, the clock-tree stage before 50059ea) in a scratch folder to detailed routing, on 8 threads. Its routed database was extracted with ``flow/extract.tcl`` and timed at SS, TT and FF with both SDC files of the functional mode. No routed repair stage, fill or whole ``signoff`` run was made on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (runs of flow 176a43e and 5030604)
     - New RTL (``trial_issue_select``)
   * - Synthesized cells, area
     - 45,223, 11,120 um2
     - 31,515, 9,810 um2
   * - Utilization of the frozen core at the floorplan
     - 53.0%
     - 46.8%
   * - Setup at SS after placement repair
     - -2.4 ps
     - +0.9 ps
   * - Clock tree stage, setup at SS, wall time
     - -3.0 ps, 942 s
     - -2.4 ps, 206 s
   * - Global route, setup at SS on its estimate, overflow, wall time
     - -36.1 ps, none, 1,074 s
     - -15.0 ps, none, 166 s
   * - Detailed route, wall time, peak memory, signal wire
     - 7,815 s, 19.4 GB, 497 mm
     - 2,967 s, 17.7 GB, 311 mm
   * - Extracted setup at SS before the routed repair
     - -90.2 ps (TNS -7,014.9 ps)
     - -2.0 ps (TNS -2.4 ps)
   * - Extracted hold at SS, TT, FF before the routed repair
     - -16.6 ps at FF
     - -72.4, -55.0, -47.3 ps

The worst setup path after routing is no longer in the peak buffer. It runs from ``pair_bank`` through a pair unit's range test (28 levels)::

   -2.0 ps  28 levels  u_peak_buffer.pair_bank$_SDFFE_PN0P_/QN -> u_pair_array.units[6].unit.pair_range[14]$_SDFF_PN0_/D
   -0.4 ps  28 levels  u_peak_buffer.pair_bank$_SDFFE_PN0P_/QN -> u_pair_array.units[6].unit.pair_range[13]$_SDFF_PN0_/D
    2.5 ps  25 levels  u_peak_buffer.pair_bank$_SDFFE_PN0P_/QN -> u_pair_array.units[7].unit.pair_doppler[13]$_SDFF_PN0_/D

The hold misses are scan paths, which the routed repair stages fix with delay cells (they took the previous build from -16.6 ps to +2.2 ps). The worst is the first flop of a chain behind ``scan_in[4]``, whose clock arrives 90 ps after the mean that the port budget counts from::

   u_register_port.range_min[8]$_DFF_P_/SI    required 420.3  arrival 348.0  slack -72.4 (slow)
   u_register_port.write_value[11]$_SDFF_PN0_/SI                             slack -54.0 (slow)
   u_pair_array.units[8].unit.pair_doppler[2]$_SDFF_PN0_/SI                  slack -50.7 (slow)

Cell count
----------

The shifter was about 13,700 of the 45,223 synthesized cells. The trial placed 34,429 standard cells before the clock tree (35,152 with the fitted wire values and the 15 ps margin of commit 39a963c), against the plan's 48,000. ``PEAKS`` stays at 13 and the outline stays as frozen, because the outline is fixed at RTL freeze and is now a locked goal. No logic is added to reach a size.

Detailed routing
----------------

The first detailed route of the frozen design spent about an hour on one spot of about 10 x 4 um at x 56 to 65 um, y 21 to 24 um, where the peak buffer met the top rows of the south band. The placed cells there, counted by cell centre on the scan-stitched database:

.. list-table::
   :header-rows: 1

   * - Window
     - Frozen RTL, cells and density
     - New RTL, cells and density
   * - x 56 to 65, y 21 to 24 um
     - 118, 53.1%
     - 101, 44.2%
   * - x 50 to 72, y 18 to 28 um
     - 876, 44.4%
     - 695, 37.5%
   * - south band west of the SRAMs (x 0 to 50, y 0 to 26 um)
     - 4,090, 41.4%, 561 flops
     - 2,049, 22.5%, 368 flops

The shifter's cells had been placed between the peak buffer's entry registers in the south band, and with them gone the router converged without a stubborn spot:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it, new RTL
     - Elapsed
   * - 0
     - 13,082
     - 10.7 min
   * - 1
     - 2,022
     - 14.7 min
   * - 2
     - 1,258
     - 9.9 min
   * - 3
     - 54
     - 5.1 min
   * - 4 (guide tiles)
     - 4
     - 6.6 min
   * - 5 and 6 (guide tiles)
     - 3
     - 0.3 min
   * - 7 (stubborn tiles)
     - 0
     - 0.6 min, 49.5 min in all

The global-route congestion map of the trial (``global_route_congestion.png`` in the trial's reports, not committed) shows the south band's top rows at x 56 to 65 um at 40 to 70% of their tracks, with the band's fullest rows further south in its middle. No placement change for that spot was made, since the cause was the logic that the RTL change removed.

What was not run
----------------

The trial stopped at detailed routing. The flow of the later commits (fitted wire values, the 15 ps setup margin, the port-register step and the clock-pin slew steps of the clock-tree stage) reached global route in a clean clone of 61fedac (run ``clean_61fedac``, ``make signoff`` on 8 threads), whose detailed routing was stopped when the session ended, and the clock-tree stage in a scratch folder on the trial's placement. No routed database, routed repair, fill, GDS, hand-off view or whole ``signoff`` run of the new RTL exists.

.. list-table::
   :header-rows: 1

   * - Stage of ``clean_61fedac``
     - Setup at SS
     - Hold at SS, TT, FF
     - Other
   * - detailed placement
     - +4.1 ps
     -
     - 35,152 standard cells, 0.4% SLVT
   * - clock tree (315 s, 1.8 GB)
     - +15.0 ps
     -
     - worst clock-pin slew 35.8 ps at SS; port registers within 16.8, 15.2, 14.1 ps of the mean at SS, TT, FF
   * - global route (176 s, 2.1 GB)
     - +0.7 ps (TNS 0)
     - -0.4, -13.8, -21.4 ps
     - no overflow, no slew or capacitance violation, routed-to-estimated wire ratio 1.037 on the 300 worst paths
   * - detailed route (stopped)
     -
     -
     - 14,321, 2,064 and 1,432 violations after iterations 0 to 2 (the trial had 13,082, 2,022 and 1,258), stopped in iteration 3 when the session ended

Clock tree of the later commits, on the trial's scan-stitched database (estimate on placement wires, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (flow of ba7fd37)
     - Flow of 61fedac
   * - Worst register clock-pin slew at SS
     - 74.4 ps (68.7 ps at TT)
     - 42.5 ps
   * - Port registers, largest offset from the mean at SS, TT, FF
     - 26.2, 21.1, 17.5 ps
     - 9.6, 6.4, 5.7 ps
   * - Setup at SS after the stage
     - -2.4 ps
     - +14.1 ps
   * - Hold after the stage
     - +3.6 ps
     - -1.1 ps
