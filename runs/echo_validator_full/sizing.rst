Sizing of the full configuration
================================

``PEAKS`` is set to the value that comes nearest the planned 48,000 placed cells, within 12 to 20. Cells are counted by one rule: standard cells in the database after placement and its timing repair (stage ``3_4_detail_place``), with taps and fillers not counted (``scripts/count_cells.tcl``). Release 1.0 has about 35,200 such cells at ``PEAKS`` = 13 since the issue-select change removed the issue multiplexer's shifter.

Every value from 16 to 20 was synthesized with the flow's synthesis settings, and 18, 19 and 20 were placed on outlines sized at 53% as below. These trials ran on the RTL before the bank-select copies (commit ce6bc37). The RTL that was then frozen (commit 1820f84) was synthesized and placed at 20 in the same way.

.. list-table::
   :header-rows: 1

   * - ``PEAKS``
     - RTL
     - Synthesized cells
     - Synthesized area (um2)
     - Placed cells
     - Setup at SS before / after repair (ps)
   * - 16
     - ce6bc37
     - 35,879
     - 10,403.6
     - not placed
     -
   * - 17
     - ce6bc37
     - 37,583
     - 10,626.7
     - not placed
     -
   * - 18
     - ce6bc37
     - 37,803
     - 10,703.0
     - 42,605
     - -145.3 / +15.2
   * - 19
     - ce6bc37
     - 39,076
     - 10,868.1
     - 44,183
     - -285.4 / +15.6
   * - 20
     - ce6bc37
     - 39,024
     - 10,905.7
     - 44,350
     - -252.5 / +15.3
   * - 20
     - 1820f84 (frozen)
     - 40,723
     - 11,066.7
     - 44,777
     - -129.9 / +15.2

Synthesized area includes the eight SRAMs. The placed count grows with ``PEAKS``, so 20 comes nearest 48,000. At 44,777 cells it is 6.7% short of the plan, within the 10% that the plan allows before its size is corrected, so the planned size stands and nothing was padded.

Setup is read after global placement (before repair) and after the repair at placement, at SS with scan flops, clock gates, 5% OCV and the locked 30 ps uncertainty, on ideal clocks. The repair aims 15 ps past zero. On the trial RTL the worst path before repair at 19 and 20 ran from the single down-peak bank select ``u_peak_buffer.pair_bank`` into every pair unit (-285.4 ps, 22 levels, at 19). On the frozen RTL it no longer appears, and the worst paths before repair are::

    -129.9 ps  22 levels  u_pair_array.units[14].unit.pair_difference[1] -> u_pair_selector.group_doppler[52]
    -128.0 ps  17 levels  u_peak_buffer.issue_up_power[12] -> u_pair_array.units[10].unit.pair_consistent
    -120.9 ps  13 levels  u_pair_selector.claimed[8] -> u_pair_selector.group_down_bin[35]

The first and third lie in the selector's group stage (a 16-bit comparison within each group of four, the claim test and the four-way selection), which does not grow with ``PEAKS``. The second is the broadcast of the issued up peak to 20 pair units before register cloning. Repair at placement closes all three.

Cells by module
---------------

A hierarchical synthesis of the frozen RTL at ``PEAKS`` = 20 (``SYNTH_HIERARCHICAL`` = 1, so no optimization across module boundaries) gives 47,821 cells, against 40,723 flat. The split:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Share
   * - ``pair_array`` (20 ``pair_unit`` of 1,056, and 455 of its own)
     - 21,575
     - 45%
   * - ``peak_buffer``
     - 6,588
     - 14%
   * - ``recalibration`` (961 and three multipliers of 1,539, 900 and 1,548, clock gates included)
     - 4,945
     - 10%
   * - ``pair_selector``
     - 4,812
     - 10%
   * - ``register_port``
     - 2,925
     - 6%
   * - ``reject_check``
     - 2,297
     - 5%
   * - ``spectrum_store`` (with eight ``spectrum_bank`` and their SRAMs)
     - 2,268
     - 5%
   * - ``record_output``
     - 1,250
     - 3%
   * - ``passthrough``
     - 1,028
     - 2%
   * - top level and reset synchronizers
     - 133
     - 0%

Not run: placement at 16 and 17, and any trial past placement. The trials' databases are not kept in the repository.
