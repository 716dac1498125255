Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: normal traffic, limits, errors, resets and mode changes, and the area, pin, timing, power and routing budgets. A second reading of the plan and the requirements added five cases (S1 to S5). Every fault below has its fix written into the specification, and each is covered by the test or run named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate, channel c's last up peak writes its claim two cycles after channel c+1 has started, so a claim cleared at the channel start survives and bars that down index for all of channel c+1.
     - high
     - Every up peak carries a first-of-channel flag. The first select stage ignores the claim register for it and the second writes the register afresh.
     - bench run ``pairing`` (the last up peak of each channel claims the index that the next channel's up peak 0 prefers, channels and sets back to back)
   * - R2
     - Rounding ``power x gain`` and ``range x range`` and multiplying the two gives a different reflectivity from the required order, because each rounding loses a different part.
     - high
     - The products are taken as range x range, then times power, then times gain, each rounded half up to 16 bits, then the offset and saturation.
     - bench run ``arithmetic`` (gains of 0.5 and 1.0 with small powers, products at their rounding points) and ``tests/test_model.py``
   * - R3
     - Spectrum n+1 finishes loading while point n's last channel is still checked, so a single "check buffer" pointer sends its lookups to the wrong spectrum and never frees buffer A. Active register copies change under the previous point's last channel in the same way.
     - high
     - Each buffer has its own state and point number. Every up peak carries a buffer tag that selects the spectrum and one of two active register sets.
     - bench runs ``matching`` (peak sets 950 cycles behind their spectra, ``spec_tready`` recovery at its exact cycle) and ``active_sets`` (writes between back-to-back points)
   * - R4
     - A register group behind a clock gate enabled by its write strobe keeps its power-up state through a reset, because the gate stays closed.
     - high
     - The clock gate is opened while its domain is in reset.
     - four-state Icarus run ``scripts/fourstate_check.sh``, register reads after every reset in the bench; gate-level simulation from random starts and all ones runs in the whole sign-off run, which needs the routed database (open)
   * - R5
     - A reset of ``rst_n`` alone in mid-traffic leaves the spectrum and peak intakes one point apart for good, and a peak set that never arrives stalls the spectrum stream.
     - high
     - Both streams carry the point number in ``tuser``. After a reset or framing error an intake discards to the next ``tlast``. Peak sets are matched to spectra by number, and unmatched ones are dropped with a status flag.
     - bench runs ``reset_clk``, ``spec_framing``, ``peak_framing`` and ``matching``
   * - R6
     - A west region of 42 x 99 um holds about 80% of its area in cells for the pair array, selector and peak buffer.
     - high
     - The band's cell rows are open to the west logic, and the regions are derived from the first netlist so that none holds over about 65% in cells after global placement.
     - floorplan check in CI (region density)
   * - R7
     - Port paths ending on gated bank flops and on distant active-copy registers cannot all lie within 30 ps of the mean clock arrival.
     - medium
     - Every input is captured and every output driven by an ungated flop at its pins.
     - sign-off timing (port skew at every corner)
   * - R8
     - An SRAM clock pin (25 fF) on a shared leaf raises the slew to about 94 ps against the 60 ps limit.
     - medium
     - Each SRAM clock pin is driven by its bank's clock gate and a strong buffer in its channel, which is a sink of the register tree.
     - sign-off clock slew and fast-corner hold (routed run)
   * - R9
     - Eight ungated SRAMs draw about 34.6 mW with the 1.5 mW per SRAM that the drop check adds, three times what the grid was sized for.
     - medium
     - Each bank's clock is gated by its access enable, and the grid pitch is chosen from a power run of the sustained workload.
     - sign-off power and static drop (routed run)
   * - R10
     - 257 pass-through pins in a 24 um band need 0.093 um a pin, below the placer's two-track spacing of 0.096 um.
     - medium
     - The ``pt_`` pins are placed by script in bit order at 0.096 um, at the same heights on both edges, in a band of about 26 um.
     - floorplan check in CI (pin edge, order and height), ``signoff run --early``
   * - S1
     - Buffer A is freed at its last lookup while the last up peak of its point still reads set A's gain and offset, and spectrum n+2 then reloads set A with new values.
     - high
     - A buffer is freed by an end-of-set marker at the edge that loads the set's last record.
     - bench run ``active_sets`` (point n's last up peak with spectrum n+2 waiting and new gains written)
   * - S2
     - A peak set cut short inside channel 0 issues no up peak, so a buffer freed by a lookup stays in checking for good, and a second such set hangs both streams.
     - high
     - The end-of-set marker is sent after a framing error too, and frees the buffer without any lookup.
     - bench run ``peak_framing`` (two sets cut short inside channel 0 while a point waits)
   * - S3
     - ``rst_n`` during a register read clears the read data while the acknowledge is still crossing, so ``reg_ack`` rises with zero or changing data.
     - medium
     - The ``clk`` side's handshake and read-data registers are not reset by ``rst_n`` and are held during it. An access performed before the reset completes with its own data.
     - bench runs ``reset_handshake`` and ``reset_both`` (``rst_n`` at each of 16 cycles of a read and of a write)
   * - S4
     - A peak set ending 1,024 cycles after its spectrum meets the stated rule but stalls the spectrum stream, because the last channel still drains for about 35 cycles.
     - medium
     - The deadline is stated as ``1013 - 2 x PEAKS`` cycles, derived from the drain and the release of the buffer.
     - bench run ``workload`` (every set ends exactly at the deadline, 1,024 cycles per point)
   * - S5
     - A point can start between the writes of one settings update and use new gains with old offsets.
     - medium
     - ``CONTROL.hold`` makes a starting buffer copy the most recently loaded set until software clears it.
     - bench run ``active_sets`` (hold set, gains written across two point starts, hold cleared)
