PEAKS = 13, placed
==================

The trial netlist at ``PEAKS`` = 13 (RTL of commit b89e8ab, flow of commit a175d0e, 8 threads) was synthesized, floorplanned at 53% starting utilization and 1.3:1, scan-replaced, placed, repaired and legalized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 45,223 (11,234 um2 with the SRAMs)
   * - scan flops swapped in
     - 5,319
   * - cells after placement
     - 50,667 and 4,182 taps (6,556 um2 of standard cells)
   * - die
     - 168.48 x 129.60 um (aspect 1.3000), core 166.32 x 127.44 um
   * - utilization
     - 53.0% at floorplan, 58% placed
   * - region density after global placement
     - band 43.6%, west 46.8%, SRAM 46.3%, east 44.9%
   * - Vt mix
     - LVT 40.5%, RVT 58.3%, SLVT 1.2%
   * - worst setup slack on ``clk``
     - -2.8 ps (TNS -4.7 ps)

The worst paths are in the peak buffer's issue multiplexer, which selects the next up peak into the broadcast registers::

      -2.8 ps  22 levels  u_peak_buffer.issue_step[2] -> u_peak_buffer.issue_up_power[15]
      -1.9 ps  20 levels  u_peak_buffer.issue_step[1] -> u_peak_buffer.issue_up_bin[7]
       0.1 ps  18 levels  u_peak_buffer.issue_step[1] -> u_peak_buffer.issue_up_bin[2]

A pre-decoded, registered select for that multiplexer is the planned RTL fix if the clock tree and extraction take the margin away. ``signoff run --early`` on this database passes lock, placement, constrained, exceptions and sdc in both modes.

Unchecked: hold, the fast corner, the clock tree, routing, IR drop and every check of a whole sign-off run. The SRAM has only a typical timing view, so its paths are estimates.

.. image:: placed.png
