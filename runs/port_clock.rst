Port register clock at the clock-tree stage
============================================

The port registers (697 ungated flops at the west, east and north pins) must arrive within 30 ps of the register mean at SS, TT and FF on the final database. The previous build reached 22.2 ps at SS after the tree and 29.8 ps after routing and repair, so the tree is now asked for 15 ps or less. Both runs below start from the placed and scan-stitched database of the new RTL and use placement parasitics.

Cause. The tree builder puts the ungated registers on its register tree and the clock gates on its macro tree, then balances the two with delay buffers. The register tree's root (``clkbuf_0_clk_regs``) hangs below a chain of five single-load buffers, ``delaybuf_23_clk`` to ``delaybuf_26_clk`` and ``clkbuf_regs_0_clk``. About 4,270 of the 5,470 registers are gated, so the mean follows the gated branches and the chain leaves every ungated register late. Read from the arrivals as the stage's report measures them, no port register was early::

   ungated registers   1205   offset at SS  +6.0 to +27.3 ps, mean +14.4 ps
   gated registers     4265   offset at SS -87.8 to +38.9 ps, mean  -4.1 ps
   port registers       697   offset at SS  +7.4 to +25.0 ps

No port register sits on a gated branch. The spread inside the group, about 18 ps, comes from distance and leaf load and is left as it is. Its centre sat 16 ps after the mean, and that offset is what the fix removes.

Fix. After the tree and the SRAM buffers, ``flow/clock_tree.tcl`` finds the root shared by the port registers and moves it up the chain one buffer at a time while the group's centre is more than half a chain buffer from the mean, or puts a buffer into the chain while it is that far early. The skipped buffer is removed. One step (26.6 ps at SS) was taken in both runs. Trials on the same tree gave the largest offsets at SS, FF and TT as 25.0, 17.0 and 20.3 ps with no step, 9.1, 7.7 and 8.7 ps with one, and 24.8, 13.6 and 17.2 ps with two. The step runs before the SDC is read again, so the port budgets and the SRAM balance see the final tree.

The earlier ungated registers made the hold repair stop with a few shift paths unrepaired, the worst (``u_peak_buffer.entry[47].value[29]`` at SI, -14.7 ps, RSZ-0064). A second hold pass after the setup repair of the legalized database repairs it with 2 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (the previous ``flow/clock_tree.tcl``)
     - After (commit 50059ea)
   * - port registers, largest offset from the mean at SS, TT, FF
     - 26.2, 21.1, 17.5 ps
     - 10.4, 7.3, 6.3 ps
   * - register mean at SS
     - 367.6 ps
     - 364.5 ps
   * - worst setup slack, TNS
     - -2.4 ps, -2.4 ps
     - +0.1 ps, 0.0 ps
   * - worst hold slack (stage report, SDC read again in a new session)
     - +3.6 ps, +1.4 ps
     - +3.1 ps, +0.9 ps
   * - worst clock-pin slew at SS, TT
     - 74.4 ps, 68.7 ps
     - 74.4 ps, 68.7 ps
   * - SRAM clock pins from the register mean
     - -10.3 to +12.0 ps
     - -9.3 to +5.2 ps
   * - clock buffers, HB delay cells
     - 897, 2,410
     - 896, 2,376
   * - design area
     - 11,299 um2
     - 11,296 um2

The before column is the build run's own stage on the same input. The after column is one run with four threads (about 7 minutes). The TT slew, the cell counts and the hold slack in a new session were measured on each stage database in a separate session with the constraints read after the tree.

Open. The worst clock-pin slew is 68.7 ps at TT (``u_pair_selector.select_tag`` at CLK), over the 60 ps limit, before and after this change, so it comes from the new RTL's tree and not from this step. Hold keeps less than its 5 ps margin in both runs. The routed database was not built, and the three-corner check of the port registers on extracted parasitics was not run. The 4 to 5 ps of growth seen between the tree and the final database in the previous build is expected to stay inside the 30 ps limit, but this was not checked.
