Clock tree, second pass
=======================

The first tree (run ``cts_groute``) left 44 register clock pins over the 60 ps slew limit at the typical corner, 2,070 hold buffers whose legalization cost 12 ps of setup, and SRAM clock pins between 80 ps early and 90 ps late against the registers. Each cause was read from the reports of that run and tried on the same placed database (flow of commit 1d38c63) before the flow was changed.

Slew. The worst pins hung on leaf nets whose buffer had been moved off an SRAM outline, up to 40 um from its sinks::

   clknet_4_15__leaf_u_register_port.active_clk_1 sinks 17 bbox 40.369 x 28.895 um
   99.1 ps  u_record_output.rec_valid$_SDFF_PN0_/CLK   (typical corner, on a branch net of 72 x 58 um)

The tree builder's obstruction-aware mode does that move. Built without it and legalized afterwards, the slow-corner histogram had 3 pins between 50 and 60 ps and none above, against 69 pins over 60 ps with it. Automatic sink clustering and a cluster size of 12 at 25 um changed nothing.

Hold. About 700 endpoints need delay: the SRAM inputs (50 ps of hold) and the port inputs, which count from the mean arrival with a minimum delay of 0. The platform's ``*xp*`` pattern bars the HB delay cells. Freed for hold repair alone, they took the hold buffers from 2,070 to 49 on the trial placement.

SRAM clocks. Each bank's gate is a sink of the macro tree, which the tree builder balances as if the gate drove a subtree. Two banks came out behind delay buffers that their cluster needed, the others early::

   u_spectrum_store.bank[5].u_bank.u_ram/clk   arrival 458.7 ps  (register mean 403.7 ps, slow corner)
   u_spectrum_store.bank[6].u_bank.u_ram/clk   arrival 284.4 ps

The stage now moves a late bank's gate up the tree one buffer at a time and puts delay buffers ahead of an early pin's buffer, until each pin is within 12 ps of the mean.

``scan_en``. The electrical report of the trial tree held 5,419 slew violations, all on the scan enable, one buffer for 5,300 SE pins (29.7 ns). Case analysis in the functional SDC kept ``repair_design`` off that net. The flow now leaves ``scan_en`` and ``scan_mode`` free, with a false path from them, so the net gets a buffer tree and the shift paths into SI get hold repair.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Run ``cts_groute``
     - Flow of commit 4b41ecc, with clones and chains
   * - worst setup slack
     - -12.4 ps
     - -3.0 ps (TNS -3.3 ps)
   * - worst hold slack, every corner
     - -12.8 ps
     - +2.4 ps
   * - hold buffers
     - 2,070
     - 969 (1,792 endpoints, shift paths included)
   * - worst register clock-pin slew
     - 112.0 ps
     - 51.6 ps
   * - port registers, largest offset from the mean (SS, FF, TT)
     - 27.7, 19.9, 18.1 ps
     - 22.2, 15.0, 17.6 ps
   * - SRAM clock pins from the register mean
     - -119 to +103 ps
     - -8.8 to +2.5 ps
   * - electrical violations after the tree
     - 5,422
     - 5 (slew 0.7 ps over the 320 ps limit on clone inverters)

Figures are from placement parasitics. The SRAM figures rest on its typical-only timing view and are estimates.
