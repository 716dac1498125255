Echo validator integration
==========================

The echo validator is delivered as one flat ASAP7 hard macro with eight ``fakeram_256x64`` SRAMs. The SoC places eight instances in one row, one for each group of four channels, and the front end's raw-sample bus runs through all of them from west to east.

These notes describe the configuration ``echo_validator`` (PEAKS = 13). The section Full configuration at the end gives the figures in which ``echo_validator_full`` (PEAKS = 20) differs; everything not named there holds for both. The figures below are those of run ``chain_ends``: the RTL of commit ebac87b and the flow of commit 5de2d88, built by ``make final`` in a clean clone and signed off by ``signoff run signoff/echo_validator.toml --record`` at commit 1e0d2a1, whose only change to the build is the views committed from the run's final database. The sign-off ended SIGNOFF PASS with 29 checks. ``make integration-figures`` prints the figures of the tables from the final database and its SPEF into ``build/flow/reports/integration_figures.txt``, and each table names the section of that report that it is taken from. Power and IR drop come from the sign-off command of that run and are estimates, because the SRAM has only typical timing and power views. Coordinates are in um from the south-west corner of the die, which is the instance's origin.

Outline and placement in the row
--------------------------------

.. list-table:: Outline, run ``chain_ends`` (report section ``outline``)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 168.480 x 129.600 um, 21,835.0 um2, aspect 1.3000
   * - core
     - 1.080 to 167.400 um by 1.080 to 128.520 um (1.08 um margin on every side)
   * - orientation
     - R0 only
   * - standard cells
     - 39,145, of which 5,859 sequential, and 1 tie cell
   * - SRAMs
     - 8 ``fakeram_256x64``
   * - tap and filler cells
     - 4,182 and 305,145
   * - instances in all
     - 348,481

(Counts from report section ``instances``.)

Every instance is placed in R0. A flip about the vertical axis would run the pass-through east to west, and a flip about the horizontal axis would move the pass-through band and the north pins to the other edges and shift the supply pins off the row's grid.

The instances cannot abut. The stream pins in the middle of the west edge and the record pins in the middle of the east edge lie at the die edge, and the abstract obstructs M1 to M7 over the block, so these pins can only be reached from a channel between two instances. The pass-through pins face each other across that channel at the same heights and are joined by straight M4 wires.

The instance pitch should be a multiple of the supply pins' period of 21.6 um, so that one M9 grid serves the whole row. The smallest such pitch is 172.80 um (eight periods), which leaves a channel of 4.32 um. That channel has to carry the 118 stream pins of one instance and the 65 record pins of its west neighbour out of the row, on about 277 vertical tracks of M3, M5 and M7 (pitches 0.036, 0.048 and 0.064 um). A row at this pitch has not been routed.

Pins
----

Every signal pin is a rectangle at the die edge, 0.192 um deep into the die and 0.024 um wide, on M4 on the west and east edges and on M5 on the north edge. The south edge has no pins. Positions are pin centres, y on the west and east edges and x on the north edge, and every bus is placed with bit 0 at the low end.

.. list-table:: Pins by edge and layer, run ``chain_ends`` (report section ``pins``)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Pitch
     - From
     - To
   * - north
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 0.192
     - 70.764
     - 74.028
   * - north
     - M5
     - ``clk``, ``rst_n``
     - 2
     - 0.192
     - 84.252
     - 84.444
   * - north
     - M5
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 77
     - 0.192
     - 152.604
     - 167.196
   * - west
     - M4
     - ``pt_in_data[255:0]``, ``pt_in_valid``
     - 257
     - 0.096
     - 1.596
     - 26.172
   * - west
     - M4
     - ``spec_tvalid``, ``spec_tready``, ``spec_tdata[63:0]``, ``spec_tuser[7:0]``, ``spec_tlast``
     - 75
     - 0.192
     - 53.484
     - 67.692
   * - west
     - M4
     - ``peak_tvalid``, ``peak_tready``, ``peak_tdata[31:0]``, ``peak_tuser[7:0]``, ``peak_tlast``
     - 43
     - 0.192
     - 67.884
     - 75.948
   * - east
     - M4
     - ``pt_out_data[255:0]``, ``pt_out_valid``
     - 257
     - 0.096
     - 1.596
     - 26.172
   * - east
     - M4
     - ``rec_valid``, ``rec_data[63:0]``
     - 65
     - 0.192
     - 58.572
     - 70.860

The block has 794 signal pins: 97 on the north edge, 375 on the west edge and 322 on the east edge. The record pins lie at heights between those of the stream pins, 0.096 um from the nearest of them, so no east pin other than the pass-through faces a west pin.

Pass-through
------------

``pt_in_data[i]`` on the west edge and ``pt_out_data[i]`` on the east edge are at the same height for every bit, and so are ``pt_in_valid`` and ``pt_out_valid``. The bus spends exactly two ``clk`` cycles in each instance, so it leaves the eighth instance's east edge 16 cycles after it enters the first.

.. list-table:: Pass-through pairs, run ``chain_ends`` (report section ``pass-through pairs``)
   :header-rows: 1

   * - Item
     - Value
   * - pairs
     - 257
   * - heights, west and east
     - 1.596 um (bit 0) to 26.172 um (valid)
   * - step in bit order
     - 0.096 um (two M4 tracks)
   * - largest west-east mismatch
     - 0.000 um

Supply pins and grid
--------------------

The block's supply pins are its M9 straps, eight for ``VDD`` and eight for ``VSS``, each 1.6 um wide and running north-south from y 1.071 to 128.529 um. Below them the block's own grid has horizontal M8 straps of the same width and period, which connect to the M9 pins inside the block. The M8 straps are not pins.

.. list-table:: Supplies on M8 and M9, run ``chain_ends`` (report section ``supplies on M8 and M9``)
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Direction
     - Centres
     - Extent
   * - ``VDD``
     - M9, pins
     - 8
     - vertical
     - x = 9.680 + 21.6 k, to 160.880
     - y 1.071 to 128.529
   * - ``VSS``
     - M9, pins
     - 8
     - vertical
     - x = 6.480 + 21.6 k, to 157.680
     - y 1.071 to 128.529
   * - ``VDD``
     - M8, straps
     - 6
     - horizontal
     - y = 9.680 + 21.6 k, to 117.680
     - x 4.532 to 167.076
   * - ``VSS``
     - M8, straps
     - 6
     - horizontal
     - y = 6.480 + 21.6 k, to 114.480
     - x 3.508 to 166.052

The top level must connect ``VDD`` and ``VSS`` to every M9 pin, with its own M9 straps laid on the pins or with vias from the layer above. At an instance pitch that is a multiple of 21.6 um the pins of all eight instances fall on one grid of that period.

Keep-outs
---------

The abstract obstructs M1 to M7 and the threshold-voltage implant layers across the full width from y 1.057 um to the north edge, so the top level places no cell and routes no wire on these layers inside it. The strip below y 1.057 um is left open because the block has no shape there. Its height follows the routing of each database, so the top level should not route in it either. On M8 the only obstructions are the twelve straps above, so the top level can route over the block in the 16.8 um between a ``VDD`` strap and the next ``VSS`` strap, below y 5.68 um and above y 118.48 um. On M9 the only shapes are the supply pins, and top-level M9 over the block must keep its spacing to them. Signal pins must be reached from outside the outline on their own layer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Pin
   * - ``clk``
     - 1.0 ns
     - 30 ps and 10 ps
     - north, M5, x 84.252
   * - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 100 ps and 10 ps
     - north, M5, x 152.604

Both clocks must run while either reset is asserted, and either may be stopped at other times only as the interface document allows (*Echo validator interface*, section Clocks and resets). The two clocks may have any phase relation, because every crossing between them is synchronized inside and bounded to one ``clk`` period by the block's own constraints.

The insertion delay is the arrival of the clock's rising edge at the register clock pins, counted from the clock pin of the block, with the block's extracted parasitics at each corner and the ``BUFx2_ASAP7_75t_R`` port driver of the constraints. The SRAM clock pins are not included.

.. list-table:: Clock insertion delay, ps, run ``chain_ends`` (report section ``clock insertion delay``)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` range
     - ``cfg_clk`` mean
     - ``cfg_clk`` range
   * - SS
     - 361.5
     - 315.6 to 423.3
     - 94.9
     - 92.9 to 96.3
   * - TT
     - 262.9
     - 226.4 to 313.0
     - 66.7
     - 64.6 to 68.0
   * - FF
     - 208.0
     - 176.6 to 251.6
     - 50.9
     - 48.8 to 52.2

The means are over 5,678 registers on ``clk`` and 81 on ``cfg_clk``. The 696 port registers on ``clk`` are within 21.5 ps of the mean at SS, 18.2 ps at TT and 17.4 ps at FF (port-register check of run ``chain_ends``). The sign-off command also counts the scan chain ends, 707 registers in all, and finds them within 21.5 ps of the mean at SS (limit 50 ps); the furthest is ``u_passthrough.stage_data[247]``, a functional port register. Because every port budget counts from the mean arrival at the registers, the SoC's clock tree should reach the block's ``clk`` pin earlier than its own registers by the mean insertion delay of the corner. The Liberty models carry the insertion delay as clock-tree paths of each clock pin. They are built without the port driver, because the SoC sets its own, so their values differ from the table above.

Port budgets
------------

Every port budget is an external delay counted from the clock's mean arrival at the block's registers: the SoC uses the external delay outside, and the block uses the rest of the period inside, less its clock uncertainty. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every port with a 5 fF load. Minimum external delays are 0 ps on every port, so an input must not change before the reference edge, and the SoC's capture of an output must need no hold time past that edge. The figures are those of the block's constraints and of the sign-off limits, which agree.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside, max
     - Inside
   * - ``spec_tvalid``, ``spec_tdata``, ``spec_tuser``, ``spec_tlast``, ``peak_tvalid``, ``peak_tdata``, ``peak_tuser``, ``peak_tlast``
     - in
     - ``clk``
     - 400 ps
     - 600 ps
   * - ``spec_tready``, ``peak_tready``
     - out
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``rec_valid``, ``rec_data``
     - out
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``cfg_clk``
     - 2.0 ns
     - 3.0 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``cfg_clk``
     - 2.0 ns
     - 3.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``cfg_clk``
     - 500 ps
     - 4.5 ns

.. list-table:: Shift mode, both clocks at 10 ns
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside, max
     - Inside
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - ``clk``
     - 3.0 ns
     - 7.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``cfg_clk``
     - 3.0 ns
     - 7.0 ns

In the functional mode the scan ports carry no data, and their budgets exist so that every port is constrained in every mode. The other ports are timed in the functional mode only. ``scan_en`` and ``scan_mode`` are held by case analysis in each mode and are not timed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Minimum length
     - Minimum time high between two resets
     - Domain
   * - ``rst_n``
     - low
     - 16 ``clk`` cycles (3.2 ``cfg_clk`` cycles)
     - 5 ``clk`` cycles
     - compute
   * - ``cfg_rst_n``
     - low
     - 4 ``cfg_clk`` cycles (20 ``clk`` cycles)
     - none
     - register port, ``cfg_clk`` side

Both resets are asynchronous at the pins. Each passes through a synchronizer of two flops inside the block, which synchronizes its fall and its rise, so the reset is asserted and released in its domain at a clock edge and the SoC may drive it from any domain. The block bounds the path from each reset pin to its synchronizer to 1.0 ns and gives it no hold relation. The two resets may be asserted alone or together, in any order. A change of either reset that meets its setup arc in the timing models enters or leaves reset at the edges given in *Echo validator interface*, section Resets, and one that lands close to that point may be counted one edge later. A reset controller that pulses ``rst_n`` again soon after releasing it must keep it high for the 5 ``clk`` cycles, because the compute domain follows ``rst_n`` two edges late and would otherwise run for a few cycles inside the second reset.

Power and IR drop
-----------------

Power is 24.9 mW at TT on the bench's sustained workload (one point every 1,024 cycles, 19.5 us), from the sign-off command's run ``chain_ends``. The SRAMs' share is an estimate: each is charged 1.5 mW on top of what its typical Liberty states. Glitch power is left out, because the activity comes from a simulation without cell delays.

.. list-table:: Power at TT, run ``chain_ends`` (estimate)
   :header-rows: 1

   * - Group
     - mW
   * - clock tree
     - 2.9
   * - sequential cells
     - 3.1
   * - combinational cells
     - 3.1
   * - eight SRAMs: 3.9 from their Liberty and 8 x 1.5 added
     - 15.9
   * - block
     - 24.9

At the 0.70 V of the typical corner this is 36 mA an instance, and 200 mW for the row of eight.

The static IR drop budget is 3% on each rail in all, 21 mV at 0.70 V. The block's share was found with ideal supplies at its eight M9 pins of each rail, and the rest is left for the top-level grid and the levels above.

.. list-table:: Static IR drop, run ``chain_ends`` (estimate)
   :header-rows: 1

   * - Rail
     - Budget
     - Block
     - Worst point in the block
     - Left for the levels above
   * - ``VDD``
     - 3% (21.0 mV)
     - 0.89% (6.2 mV)
     - 67.4, 61.8
     - 2.11% (14.8 mV)
   * - ``VSS``
     - 3% (21.0 mV)
     - 0.92% (6.4 mV)
     - 167.0, 27.5
     - 2.08% (14.6 mV)

Test
----

Every flip-flop except those of the two reset synchronizers is a scan flop on one of eight chains, stitched after placement. Each scan flop inverts the shifted bit, so a chain of odd length returns its pattern inverted.

.. list-table:: Scan chains, run ``chain_ends`` (report section ``scan chains``)
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
   * - 0
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 810
   * - 1 to 6
     - ``clk``
     - ``scan_in[1]`` to ``scan_in[6]``
     - ``scan_out[1]`` to ``scan_out[6]``
     - 811 each, returns inverted
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 79, returns inverted

The chains hold 5,755 flops. Shift simulation through all eight chains passes on the final netlist (own checks of run ``chain_ends``).

In the functional mode the test controller must hold ``scan_en`` and ``scan_mode`` at 0. ``scan_in`` is then ignored, and ``scan_out`` carries the inverted state of each chain's last flop, which has no specified value.

For shift the test controller must:

- drive ``scan_en`` and ``scan_mode`` to 1 and let them settle before the next clock edge, because neither is timed in either mode;
- run ``clk`` and ``cfg_clk`` at 100 MHz at most;
- hold ``rst_n`` and ``cfg_rst_n`` high, so that capture sees the functional logic and not the synchronous resets;
- drive ``scan_in[7:0]`` and sample ``scan_out[7:0]`` within the shift-mode budgets above, and shift 811 cycles to load or unload every chain.

``scan_en`` also drives the test enable of every clock gate, so every gated clock runs in shift. ``scan_mode`` is read by no cell.

Full configuration
------------------

``echo_validator_full`` has the same ports, pin order, pin layers and pitches, pass-through band (y 1.596 to 26.172 um on both edges, no mismatch), supply pitch and strap centres, keep-outs (with the open strip below y 0.139 um instead of 1.057 um), clocks, port budgets, resets, chain clocks and hand-off views as ``echo_validator``. Its figures below are those of run ``full_chain_ends``: the RTL of commit ebac87b with the flow of commit 5de2d88, signed off by ``signoff run signoff/echo_validator_full.toml --record`` at commit dc94034 (SIGNOFF PASS, 29 checks), whose only change to the build is the views committed from the run's final database. ``make integration-figures CONFIG=echo_validator_full`` prints them into ``build/echo_validator_full/flow/reports/integration_figures.txt``. Power and IR drop come from the sign-off command and are estimates.

.. list-table:: Outline and pins, run ``full_chain_ends`` (report sections ``outline`` and ``pins``)
   :header-rows: 1

   * - Figure
     - ``echo_validator_full``
   * - die
     - 167.778 x 129.060 um, 21,653.4 um2, aspect 1.3000
   * - core
     - 1.080, 1.080 to 166.698, 127.980
   * - north, ``scan_en`` to ``scan_out[7]``
     - x 70.428 to 73.692
   * - north, ``clk``, ``rst_n``
     - x 83.868 and 84.060
   * - north, ``cfg_clk`` to ``reg_rdata[0]``
     - x 151.932 to 166.524
   * - west, stream ports
     - y 53.196 to 75.660
   * - east, ``rec_valid``, ``rec_data``
     - y 58.284 to 70.572
   * - ``VDD`` straps on M8, ``VSS`` straps on M8
     - x 4.532 to 161.680, x 3.508 to 166.052
   * - ``VDD`` and ``VSS`` pins on M9
     - y 1.071 to 127.989

.. list-table:: Clock insertion delay, ps, run ``full_chain_ends`` (report section ``clock insertion delay``)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` range
     - ``cfg_clk`` mean
     - ``cfg_clk`` range
   * - SS
     - 412.8
     - 367.9 to 448.0
     - 95.9
     - 95.1 to 96.6
   * - TT
     - 302.2
     - 267.5 to 334.5
     - 66.9
     - 66.2 to 67.6
   * - FF
     - 240.6
     - 211.7 to 271.2
     - 50.6
     - 49.8 to 51.3

The means are over 7,158 registers on ``clk`` and 81 on ``cfg_clk``. The 697 port registers on ``clk`` are within 28.4 ps of the mean at SS, 26.7 ps at TT and 26.6 ps at FF (port-register check of the same build). The sign-off command also counts the scan chain ends, 708 registers in all, and finds them within 28.2 ps of the mean at SS (limit 50 ps). The SoC's clock tree should therefore reach this configuration's ``clk`` pin about 51 ps earlier at SS than ``echo_validator``'s.

.. list-table:: Power at TT and static IR drop, run ``full_chain_ends`` (estimate)
   :header-rows: 1

   * - Figure
     - ``echo_validator_full``
   * - clock tree, sequential cells, combinational cells
     - 3.6, 3.7 and 3.8 mW
   * - eight SRAMs: 4.2 from their Liberty and 8 x 1.5 added
     - 16.2 mW
   * - block
     - 27.2 mW; 39 mA an instance at 0.70 V, 218 mW for the row of eight
   * - ``VDD`` drop, worst point
     - 0.83% (5.8 mV) at 67.4, 106.1; 2.17% (15.2 mV) left for the levels above
   * - ``VSS`` drop, worst point
     - 0.96% (6.7 mV) at 67.1, 64.3; 2.04% (14.3 mV) left for the levels above

.. list-table:: Scan chains, run ``full_chain_ends`` (report section ``scan chains``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 2, 4, 5
     - ``clk``
     - 1,022 each
   * - 3, 6
     - ``clk``
     - 1,023 each, returns inverted
   * - 7
     - ``cfg_clk``
     - 79, returns inverted

The chains hold 7,235 flops, and every chain shifts on the final netlist (own checks of the same build). Shift takes 1,023 cycles to load or unload every chain. The report section ``instances`` counts 50,585 standard cells, 4,172 taps and 7,367 sequential cells.

Hand-off views
--------------

The views are built with ``make views``. What each holds is described in the README, section Hand-off views.
