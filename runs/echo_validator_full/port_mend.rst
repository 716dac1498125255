Full configuration laid out again with the mended register port and intake (unfinished)
=======================================================================================

Run ``full_port_mend``. The RTL of commit ac0ec0b was built by ``make signoff CONFIG=echo_validator_full`` in a clean clone with the flow of the same commit, on eight threads, beside ``echo_validator``'s flow on seven (``runs/port_mend.rst``). Detailed routing had not converged after 3 h 20 min and was stopped, so this run has no routed database, no whole ``signoff`` run and no pending list.

Stages
------

From ``build/echo_validator_full/flow/logs/times.txt`` (GNU time, peak resident memory).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``1_synth``
     - 129
     - 438
   * - ``2_1_floorplan`` to ``2_6_pdn``
     - 16
     - 486
   * - ``3_1_global_place``
     - 445
     - 1,074
   * - ``3_2_clone`` to ``3_5_scan_chains``
     - 291
     - 797
   * - ``4_1_cts``
     - 730
     - 1,950
   * - ``5_1_global_route``
     - 1,214
     - 2,701
   * - ``5_2_detail_route``
     - stopped after about 12,000
     - 19,885

Synthesis gave 11,190.5 um2 of cells and SRAMs, against 11,180.9 um2 at the freeze, so the frozen outline starts at about 53.2% utilization as before. Repair at placement ended at +15.1 ps of setup at SS against its 15 ps margin.

Global route
------------

Global routing had no overflow (26.3% of the resources used). Before its repair the worst setup path at SS was -48.8 ps, from the spectrum store's read register through the image test into ``u_reject_check.reject_up_image`` (27 levels). After the repair it read -22.7 ps (TNS -161.0 ps) and -7.8 ps of hold at FF (TNS -18.7 ps)::

    -22.7 ps  27 levels  u_spectrum_store.read_up_negative[42]$_SDFF_PN0_/QN -> u_reject_check.reject_up_image$_SDFF_PN0_/D
    -22.7 ps  25 levels  u_peak_buffer.issue_up_bin[13]$_SDFF_PN0__clone8/QN -> u_pair_array.units[19].unit.pair_consistent$_SDFF_PN0_/D
    -14.0 ps  30 levels  u_pair_array.units[4].unit.pair_difference[2]$_SDFF_PN0_/QN -> u_pair_selector.group_down_bin[25]$_SDFF_PN0_/D

The second pass of the RTL before the mend ended this stage at -2.6 ps. Neither worst path runs through the mended register port or intake, so the difference lies in placement and the tree (mean clock arrival 421.2 ps at SS at the port registers), and it was not analysed further.

Detailed route
--------------

Violations after each pass and the pass's wall time:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Wall time (min)
   * - 0
     - 24,007
     - 34.5
   * - 1
     - 4,572
     - 39.1
   * - 2
     - 3,963
     - 29.2
   * - 3
     - 565
     - 19.0
   * - 4
     - 187
     - 10.7
   * - 5
     - 73
     - 8.1
   * - 6
     - 59
     - 25.8
   * - 7
     - 51
     - 21.5

From the sixth pass on, each pass used about 30 minutes of processor time in 22 to 26 minutes of wall time, so a few workers ran alone. In the report after pass 5, 43 of the 73 markers lay in one 10 um square of the west region (x 20 to 30 um, y 50 to 60 um), north of the stream pins, and 37 name a peak buffer entry's upper clock net (``clknet_0_u_peak_buffer.entry[N].entry_clk``), which carries the clock tree's double-spacing rule. That is the spot where the earlier passes of this configuration spent 19 and 35 passes. The stage was stopped after pass 7, because the remaining stages and the whole run could not end before the work had to stop.

Next
----

The next run of this configuration should start alone on the machine. Taking the double-spacing rule off the peak buffer entries' clock nets before detailed routing, or spreading the entries in the west region, would remove the cause of the slow passes, and the global route stage's setup at SS (-22.7 ps) has to be recovered by the routed repair stages and the Vt stage, which this run did not reach.
