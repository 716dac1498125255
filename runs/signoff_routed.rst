Whole sign-off run on the first routed database
===============================================

``signoff run signoff/echo_validator.toml --record -j 7`` (signoff 1.6d) on the final database and GDS of run ``detail_route`` (flow of commit 176a43e, RTL of b89e8ab), both modes (``func``, ``shift``) at SS, TT and FF. It took 11 minutes. Every check ran; the verdict was SIGNOFF FAIL.

Where a check failed only because a pending row stood over items that all passed, the row was removed afterwards; those checks are listed as passing here. What passed, with its figure:

- gatesim: the twelve bench runs on the synthesized and on the final netlist (24 of 24), each from four start states; mutants 2 of 2; bench 16 of 16, 1,024 cycles per point and a record latency of 13.
- equiv, rtl, structure, crossings, design, size, exceptions, sdc, lock.
- routing: no open, short or rule violation over 54,539 signal nets, none above M7; lvs: no short, no open over 54,541 nets, every port labelled (the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins, with the SRAMs as their LEF pins); drc: 0 violations on 45 of the die's 221 windows (26,702 markers in 16 rules that stock blocks break too are not judged); antenna: the kit has no antenna rules.
- placement (farthest cell from a tap 12.42 um), grid, macros, parasitics (every loaded net extracted at every corner), corners.
- clocks: worst clock-pin slew 49.7 ps at TT (limit 60); port registers on ``clk`` within 29.4 ps of the mean at SS, 21.3 ps at TT and 19.9 ps at FF (limit 50 in the locked limits; 30 in the requirements).
- power: 25.81 mW at TT on the sustained workload (bench ``workload``), of which 15.93 mW is the eight SRAMs' Liberty power with 1.5 mW each added; 100% of pins annotated. ir: static drop on that power 1.04% on VDD and 1.16% on VSS, with each rail fed over its eight M9 pin shapes (limit 3%). The grid of M8 and M9 straps therefore stands as built; it needs no denser pitch for the 3% bar. Both figures rest on the SRAM's typical-only model and are estimates.
- goals: die aspect 1.3000, 1,024 cycles per point, record latency 13.

What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - slack
     - setup, func, SS
     - -90.2 ps, 198 endpoints, TNS -7,015 ps
     - from ``u_peak_buffer.channel[1]`` through the entry decode, two buffers of 60 and 49 loads (144 ps) and the 13-level issue multiplexer into the cloned ``issue_up_power[3]`` registers
   * - slack
     - hold, func, FF and TT
     - -16.6 ps at FF (57 endpoints), -9.5 ps at TT
     - scan paths between flops (``point_number[3]`` into a pair unit's scan input), left after hold repair on estimated wires
   * - slack
     - hold, shift, SS, TT and FF
     - -57.3 ps at SS at ``scan_in[3]`` into ``u_register_port.status[4]``'s scan input
     - the flow's constraints gave the scan inputs no input delay, so their hold was never repaired
   * - electrical
     - slew and capacitance, every mode and corner
     - 277 pins over 320 ps at SS (worst 462 ps), 3 drivers over 23.04 fF (worst 31.2 fF)
     - repair at global route ran on global-route wires; the detailed wires are longer
   * - constrained
     - input and output delays, func
     - 8 inputs and 8 outputs without a delay: ``scan_in[7:0]``, ``scan_out[7:0]``
     - the functional constraints named no budget for the scan ports

The setup figure equals the flow's own report after RCX extraction (-90.2 ps), and the hold figure at FF in the functional mode equals it too (-16.6 ps), so the flow's extraction and final report track the sign-off timing on this database.

Following from it: the scan ports got budgets in the functional mode (``constraints/func_scan.sdc``, listed under the ``func`` mode and as ``[[timing.port]]`` entries), and a repair stage on the routed database (``flow/eco_timing.tcl``, stage ``5_3_eco_timing``) fixes slew, capacitance, setup and hold; see ``eco_timing.rst``.
