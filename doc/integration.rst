Integration notes
=================

The echo validator is delivered as one flat ASAP7 hard macro. The SoC places eight instances side by side in a row, one for each group of four channels, and the front end's raw-sample bus runs through all of them from west to east.

Placement in the row
--------------------

The ``pt_in_*`` pins on the west edge and the ``pt_out_*`` pins on the east edge are placed in bit order at the same heights, at a pitch of 0.096 um on M4. Neighbouring instances abut or are joined by straight M4 wires, with no crossing. The bus spends exactly two ``clk`` cycles in each instance, so it arrives at the eighth instance's east edge 16 cycles after it leaves the front end.

The spectrum and peak streams enter in the middle of the west edge, and the records leave in the middle of the east edge. The register port, scan ports, clocks and resets are on the north edge, with ``clk`` at its centre and the register port at its east end. The instance must not be flipped about the vertical axis, because the pass-through would then run east to west.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Note
   * - ``clk``
     - 1.0 ns
     - stream, record and pass-through budgets count from the mean arrival at the port registers
   * - ``cfg_clk``
     - 5.0 ns
     - asynchronous to ``clk``, register port only

Both resets are asynchronous at the pins and synchronized inside the block. Both clocks must run during a reset. The minimum lengths are in the interface document.

Port budgets
------------

The block's own constraints (``constraints/func.sdc`` with ``constraints/func_scan.sdc``, and ``constraints/shift.sdc``) give every port budget as the share of the cycle that the block uses inside. The SoC keeps the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share of the cycle
   * - ``spec_*``, ``peak_*`` inputs
     - 400 ps
   * - ``spec_tready``, ``peak_tready``, ``rec_*``
     - 450 ps
   * - ``pt_*``
     - 500 ps in, 500 ps out
   * - ``reg_*``
     - 2.0 ns each way on ``cfg_clk``
   * - ``scan_in``, ``scan_out``
     - 3.0 ns each way in shift mode; 500 ps each way in functional mode, where they carry no data

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Power
-----

``VDD`` and ``VSS`` are M9 straps across the block. Signals use M2 to M7 only, so the SoC can route over the block on M8 and M9 only where its own grid allows. The static drop budget is 3% per rail, and the block's share is stated with its sign-off figures in the README. The SRAM models are typical-only, so SRAM power and delay figures are estimates.

Views
-----

``make views`` writes the hand-off views into ``build/views``: GDS, LEF, the final netlist, Liberty timing models at the SS and FF corners (each written in a session with only its own corner loaded), SPEF, and the SDC of each mode (``echo_validator.sdc`` for the functional mode, ``echo_validator_shift.sdc`` for scan shift). The clone map of the broadcast registers is kept in ``runs/``.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` must be tied low. In shift mode both clocks run at 100 MHz with both at 1. The eight chains (seven on ``clk``, one on ``cfg_clk``) are listed in the scan report of the run.
