Repair on the routed database
=============================

The whole sign-off run on the first routed database (``signoff_routed.rst``) missed setup by 90.2 ps at SS, hold by 16.6 ps at FF and by 57.3 ps on the scan inputs in shift mode, with 277 slew and 3 capacitance violations. Three stages after detailed routing now repair it, each from a database extracted with the kit's RCX rules in a session of its own (extraction drops the router's patches from the database in memory). Flow of commit 16152af and later, RTL of b89e8ab.

5_3_eco_timing
--------------

On a routed database ``repair_timing`` switches to detailed-routing parasitics and builds every changed net from global routes, which the database doesn't have. Buffering then stopped with RSZ-0074 ("found route to 1 pins, expected 19"), and buffer removal crashed in ``grt::GlobalRouter::getPinGridPositions``. A global route on the routed database routes no net, since every net already has its wires. The stage therefore repairs with the changed nets on placement estimates, their wire values scaled by the ratio of extracted to estimated capacitance on the nets of the 300 worst paths (1.204), while every other net keeps its extracted values. Slew and capacitance were repaired to a 10% margin, setup to 10 ps and hold to 5 ps with the HB delay cells. Only new and resized cells were legalized, and only the 3,086 nets whose pins changed or moved lost their wires and were routed again.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
   * - extracted, before
     - -90.2 ps (TNS -7,015)
     - -51.7 ps (scan inputs now constrained)
   * - estimated, after repair
     - -5.2 ps (TNS -10.5)
     - +5.0 ps
   * - extracted, after detailed routing
     - -105.0 ps (TNS -6,422)
     - -3.8 ps

The stage ran from the scripts of commit 16152af in a scratch build folder, and its database was then taken into ``build/`` as the stage's result under the hash of those same scripts. The router's first pass left 14,982 violations and reached none after 10 iterations (62 min, 23.3 GB peak). The estimate did not hold for setup: the changed nets routed longer than their scaled estimates, and the router moved neighbouring wires in the crowded rows around the peak buffer. Hold, slew and capacitance held, except one port: buffer removal took the buffer off ``scan_in[7]``, which then met its flop's scan input directly (``port_buffers`` in sign-off, and -3.8 ps of hold at FF).

5_4_eco_fix
-----------

A small second round on the extraction of 5_3 puts a buffer back on every input port whose net reaches a cell other than a buffer or delay cell (only ``scan_in[7]``), sizes up the driver of every clock pin over 58 ps of slew at SS (one gated leaf of the peak buffer, ``clkbuf_2_1_0_u_peak_buffer.entry[40].entry_clk``, BUFx12 to BUFx12f, 60.1 ps at TT in sign-off), and repairs slew, capacitance and hold as before: 72 buffers for 45 slew and 2 capacitance violations and 17 hold buffers. Only 157 nets were routed again; the router reached no violation after 38.7 minutes. A first version of the port rule took only ``BUF`` cells for buffers and flagged 400 ports whose nets reach HB delay cells; it was stopped before routing.

5_5_vt_swap
-----------

The last stage changes no wire. It swaps the cells of every path that misses setup by less than 5 ps to SLVT, in rounds, reading the extracted parasitics again after each, and then swaps cells on paths that miss hold to RVT where their setup slack exceeds 50 ps. A cell's flavours share its outline and pins, which the stage checks for every swapped cell. The resizer's own swap was tried first: with the touched nets on placement estimates it read +5.2 ps, where the extraction gave -66.5 ps, so the swaps are made by the stage itself on extracted values.

The stage's rounds, on the extraction of 5_4 (-101.0 ps, TNS -6,413 ps), each swapping the cells of the paths under 5 ps::

   vt swap round 1: 177 paths under 5 ps, 327 cells swapped, setup -85.6 ps
   vt swap round 4: 119 paths under 5 ps, 170 cells swapped, setup -67.6 ps
   vt swap round 8: 51 paths under 5 ps, 48 cells swapped, setup -48.2 ps
   vt swap round 16: 33 paths under 5 ps, 0 cells swapped, setup -48.2 ps
   vt swap: 1317 cells swapped, no cell moved, outlines and pins unchanged

From round 8 on, the worst path had no cell left to swap. Hold was met before the stage, so its hold rounds made no swap and that part is not yet exercised on this design.

Result
------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, SS
     - Hold, FF
     - Slew over 320 ps
   * - first routed (``signoff_routed``)
     - -90.2 ps (198 endpoints)
     - -16.6 ps
     - 277 pins
   * - after 5_3
     - -105.0 ps
     - -3.8 ps
     - 1 pin
   * - after 5_4
     - -101.0 ps
     - +4.7 ps
     - none
   * - final, after 5_5 (``signoff_final``)
     - -48.2 ps (27 endpoints, TNS -665 ps)
     - +2.2 ps
     - none

The whole ``signoff`` run on the final database (run ``signoff_final``, ``signoff run --record -j 8``, flow of commit 5030604) ended SIGNOFF OPEN: 27 checks passed, and the only failure is setup at SS in the functional mode, listed in ``signoff/pending``. Slew is at most 271 ps and capacitance 17.5 fF, clock-pin slew 47.6 ps at TT, port registers within 43.9 ps of the mean at SS (limit 50 ps, scan chain ends included), power 26.0 mW on the workload at TT and static drop 1.06% on VDD and 1.15% on VSS (both estimates), no DRC violation on the 45 windows drawn, and every bench run passes on the final netlist. The own checks pass on the final database: floorplan, pins and region densities (48.6 to 53.6%), SLVT share 6.5%, fanout 22 at most, the 697 functional port registers within 29.8 ps of the mean clock arrival at SS, 21.5 ps at TT and 20.2 ps at FF (``scripts/check_port_skew.tcl``, limit 30 ps), the chain report and the shift simulation through all eight chains, and the four-state simulation.

The worst path, abridged from ``signoff``'s report at SS (arrival times in ns; every cell from the launching flop to the last gate is already SLVT)::

   0.4726 v u_peak_buffer.channel[1]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
   0.6473 v _48240_/Y (AND2x6_ASAP7_75t_SL)            5 loads, 32.6 fF
   0.8711 v place8658/Y (BUFx12f_ASAP7_75t_SL)          31 loads
   1.1916 v _50852_/Y (OR4x2_ASAP7_75t_SL)
   1.3703 ^ u_peak_buffer.issue_up_bin[12]$_SDFF_PN0__clone2/D
   slack -0.0482 (required 1.3221, setup 30 ps uncertainty, 5% OCV)

The channel register's decode fans out through a buffer tree to the 13 entries, and the issue multiplexer adds about 0.5 ns after it. Buffering and swaps no longer shorten it, so the next step is in the RTL (see the README).
