Repair margins before detailed routing
======================================

The full configuration's first pass left 500 endpoints under 5 ps of hold at FF and 37 pins over the 320 ps slew limit at SS on its routed database, and the repair stages on that database could not route the 542 to 1,343 cells that they put in (``first_pass.rst``). This record measures how far the global route stage's view of the netlist lay from the extraction of the routed database, and sets the global route stage's repair margins from it, so that the repair stages on the routed database are left tens of endpoints and pins.

Measurement
-----------

``scripts/estimate_spread.tcl`` (commit 3d36fd7) wrote hold at FF, setup at SS and pin slew for three views of the first pass's databases, all with the scan ports' budgets (``constraints/func_scan.sdc``):

- ``est``: ``5_1_global_route.odb`` on placement estimates, the signal wires scaled by 1.052, the ratio that the global route stage printed. This is the view in which that stage repaired hold (at 5 ps) until now;
- ``grt``: the same database routed globally again with the stage's layers and adjustments, on global-route parasitics;
- ``ext``: ``5_2_detail_route.odb`` on the extraction that the timing stage wrote for it (``5_3_eco_timing_input.spef``), the constraints read between two readings of it as in sign-off.

Each view ran in a session of its own (``make script SCRIPT=scripts/estimate_spread.tcl CONFIG=echo_validator_full THREADS=1`` with ``SPREAD_VIEW``, ``SPREAD_WIRE_SCALE`` = 1.052 and ``SPREAD_OUT``), on copies of the first pass's databases (the stage databases of the build made with ``ROUTED_REPAIR=0``, which are those of the first pass up to ``5_2_detail_route``). ``scripts/estimate_spread.py`` compared them (``estimate_spread.py FOLDER grt`` and ``... est``; it fails on a missing table, which was seen once on a wrong folder)::

    hold at FF, grt against the extraction, 11010 endpoints under 60 ps in both
      the view reads better by: median 1.0 ps, 90th percentile 6.2, 95th 9.2, 99th 14.3, largest 23.5
      endpoints under 5 ps after routing: 500
      margin    5 ps: reaches 263 of them, 335 endpoints under it in the view
      margin   10 ps: reaches 475 of them, 1133 endpoints under it in the view
      margin   15 ps: reaches 495 of them, 2585 endpoints under it in the view
      margin   20 ps: reaches 497 of them, 4144 endpoints under it in the view
    slew, grt against the extraction, 2966 pins over 220 ps in the view
      extraction over view: median 0.970, 95th percentile 1.124, 99th 1.318, largest 1.502
      pins over 320 ps after routing: 37
      margin   10%: reaches 3 of them, 208 pins over 288 ps in the view
      margin   20%: reaches 15 of them, 1267 pins over 256 ps in the view
      margin   30%: reaches 32 of them, 2785 pins over 224 ps in the view
      margin   35%: reaches 37 of them, 3618 pins over 208 ps in the view

    hold at FF, est against the extraction, 10441 endpoints under 60 ps in both
      the view reads better by: median 1.3 ps, 90th percentile 10.3, 95th 15.6, 99th 23.3, largest 45.6
      endpoints under 5 ps after routing: 500
      margin    5 ps: reaches 2 of them, 2 endpoints under it in the view
      margin   10 ps: reaches 382 of them, 982 endpoints under it in the view
      margin   15 ps: reaches 460 of them, 2437 endpoints under it in the view
      margin   20 ps: reaches 484 of them, 3873 endpoints under it in the view
    slew, est against the extraction, 3366 pins over 220 ps in the view
      extraction over view: median 0.950, 95th percentile 1.059, 99th 1.339, largest 1.465
      pins over 320 ps after routing: 37
      margin   10%: reaches 0 of them, 380 pins over 288 ps in the view
      margin   20%: reaches 3 of them, 1666 pins over 256 ps in the view
      margin   30%: reaches 20 of them, 3188 pins over 224 ps in the view
      margin   35%: reaches 21 of them, 4296 pins over 208 ps in the view

"Reaches" counts the endpoints under 5 ps after routing (or pins over the limit) that the view puts under the margin (or over the reduced limit), so that a repair to that margin in that view would have worked on them. An endpoint missing from a view's table reads 60 ps or more there.

What the tables show:

- Hold on placement estimates is wide of the routed hold (99th percentile 23.3 ps, largest 45.6 ps), since the clock tree's wires decide it and the estimate takes every clock wire as M5. The stage's 5 ps repair in that view reached 2 of the 500 endpoints. Global-route parasitics follow the routed clock tree: 14.3 ps at the 99th percentile.
- The first pass's global route stage did not read ``constraints/func_scan.sdc``, so the paths from the scan inputs had no budget before the repair stages on the routed database, and were the six worst hold endpoints in sign-off (-35.5 ps at FF on ``scan_in[3]``). Both views above read that file.
- On the pins over 220 ps, extracted slew is near the global-route figure at the median, but the 37 pins over the limit after routing rose by up to 1.5 times: the scan enable tree's branches into the peak buffer's clock gates (about 221 ps to 333 ps), and several long nets of 20 to 30 loads.

Margins chosen
--------------

``flow/preroute_repair.mk`` (an input of ``5_1_global_route``) sets, for the full configuration:

- hold repaired on global-route parasitics to 10 ps, which reaches 475 of the 500 endpoints and works on 1,133. On placement estimates 15 ps would reach 460 while working on 2,437;
- slew repaired on global-route parasitics to 30% below the limit (224 ps), which reaches 32 of the 37 pins. 35% reaches all of them but works on 3,618 pins against 2,785.

``echo_validator`` keeps 5 ps and no slew margin; it has not been built again with this stage.

Hold repair on global-route parasitics had not been run in this flow, whose notes say that setup repair on them ran over 20 minutes without a pass. A probe session (not a committed script) read the first pass's ``5_1_global_route.odb``, routed it globally again, read the constraints on those parasitics and repaired hold to 10 ps with eight threads. The resizer routed the changed nets incrementally itself, took 238 s, and ended at +4.9 ps at FF and +7.8 ps at SS (setup -13.3 ps at SS, unchanged), with the warning that it could not bring every endpoint to the margin.

Global route stage with the new margins
---------------------------------------

``flow/global_route.tcl`` at commit d93e2cb:

- reads ``constraints/func_scan.sdc`` with the other constraints;
- buffers the input ports whose nets reach a flop or gate (``flow/port_buffers.tcl``, shared with the fix stage): the eight scan inputs;
- reads the constraints again once the first global route's parasitics are estimated, so that the port budgets take their reference register on the routed clock tree, as sign-off does;
- repairs slew with the margin on global-route parasitics, and again after setup repair;
- routes afresh after setup repair and legalization, repairs hold on global-route parasitics to the margin, legalizes, and routes afresh once more.

The stage ran in the full configuration's build from its saved clock tree (``make final CONFIG=echo_validator_full`` in the build folder of the first pass, whose stamps up to ``4_1_cts`` held), with eight threads:

.. list-table::
   :header-rows: 1

   * -
     - first pass
     - commit d93e2cb
   * - wall time, peak memory
     - 347 s, 2,512 MB
     - 503 s, 2,599 MB
   * - slew repair (first, second)
     - 18 buffers in 9 nets; 22 buffers in 12 nets
     - 139 resized and 165 buffers in 85 nets; 326 buffers in 202 nets
   * - hold repair
     - 8 endpoints, 8 buffers (placement estimates, 5 ps)
     - 1,195 endpoints, 930 buffers (global-route parasitics, 10 ps)
   * - cells (with taps), area
     - 49,234, 13,018 um2 (62%)
     - 50,897, 13,234 um2 (63%)
   * - global route after the stage
     - no overflow, M2 43.7%
     - no overflow, M2 44.6%, 522,426 um
   * - setup at SS, hold at SS and FF (global-route parasitics, after the last legalization)
     - -13.3 ps; -15.5 ps and -13.2 ps (TNS -193.8 ps)
     - -2.6 ps; +16.5 ps and -11.0 ps (TNS -17.2 ps)

The one endpoint under zero at FF after the stage is a shift path between two peak buffer entries (``u_peak_buffer.entry[61].value[12]`` to ``entry[20].value[13]``), which the last legalization and route moved after the hold repair; it is left to the repair stages on the routed database.
