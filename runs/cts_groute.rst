Clock tree on the placed netlist
================================

The placed netlist at ``PEAKS`` = 13 was given its clock tree by ``flow/clock_tree.tcl`` (commit fe8c2fc, 7 threads, 410 s). The tree uses BUFx12 on M5 wire values, the SRAM clock pins are taken off the tree and driven from their bank's clock gate through a BUFx12 in the channel, and setup and hold are repaired at the slow and fast corners after the SDC is read again with the tree built. The stage finished, but its timing is not clean, so global routing was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree
   * - worst setup slack, SS
     - -2.8 ps
     - -12.4 ps (TNS -43.5 ps)
   * - worst hold slack, all corners
     - not run
     - -12.8 ps
   * - hold buffers
     - 0
     - 2,070
   * - design area
     - 58%
     - 12,632 um2, 60%
   * - setup skew on ``clk`` (``report_clock_skew``)
     - ideal
     - 296.6 ps
   * - worst clock pin slew, slow corner
     - ideal
     - 112.0 ps
   * - port registers (697), largest offset from the mean arrival
     - ideal
     - 27.7 ps SS, 19.9 ps FF, 18.1 ps TT

Repair reached +0.014 ps of setup and +5.0 ps of hold before legalization, and the 2,070 hold buffers then cost both back::

   final |      14 |     474 |       15 |      2 |    42 |    +0.0% |    0.014 | ...
   final |       0 |    2070 |            0 |    +1.2% |   5.018 |   0.000 | u_passthrough.stage_data[157]$_DFF_P_/D
   -12.4 ps  32 levels  u_peak_buffer.issue_ratio_shift[1] -> u_pair_array.units[3].unit.pair_consistent

The skew comes from the tree builder, which puts the 99 clock gates on a tree of their own (``Clock net "clk" for macros has 99 sinks``), clocked about 180 ps before the registers. The worst path before repair ran into a clock gate's enable at -191 ps for that reason. The SRAM clock pins arrive between 284 and 506 ps at the slow corner, so they are not balanced with their channel registers.

Unchecked or failed: the clock pin slew at the typical corner (the report gives the worst loaded corner, and 112 ps there is over the 60 ps limit), 5,422 lines of slew, capacitance and fanout violations in ``cts_electrical.rpt``, and global routing with its overflow.
