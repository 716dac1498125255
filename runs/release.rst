Release 1.0: the clean chain of the new RTL
===========================================

Run ``release_1a8c1b5``, the release 1.0. The RTL is that of commit ba7fd37 (the issue select decoded a cycle ahead) and the flow that of commit 61fedac. Every stage was built by ``make signoff`` in a clean clone, into an empty ``build/``, on eight threads. The clone was made at commit 61fedac and brought forward to 12cf8da, 6b71404, 3c9aca7 and 1a8c1b5 between stages. Those commits change documents, test cases, the pending list, the record and the Makefile's sign-off line only, so no stage hash changed and no stage was redone.

Synthesis through global route ran in one session and detailed routing onward in the next, since the first session ended during detailed routing. The stopped routing stage left no database, and ``make signoff`` started it again from the saved global-route database.

Stages
------

From ``build/flow/logs/times.txt`` of the clone (GNU time, peak resident memory):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - ``1_synth``
     - 70
     - 404
   * - ``2_1_floorplan`` to ``2_6_pdn``
     - 9
     - 461
   * - ``3_1_global_place``
     - 152
     - 951
   * - ``3_2_clone``, ``3_3_repair_timing``, ``3_4_detail_place``, ``3_5_scan_chains``
     - 152
     - 726
   * - ``4_1_cts``
     - 315
     - 1,790
   * - ``5_1_global_route``
     - 176
     - 2,139
   * - ``5_2_detail_route``
     - 3,993
     - 17,240
   * - ``5_3_eco_timing``
     - 2,831
     - 19,265
   * - ``5_4_eco_fix``
     - 2,741
     - 19,904
   * - ``5_5_vt_swap``
     - 123
     - 2,598
   * - ``6_1_fill``, ``6_final``
     - 170
     - 3,386
   * - views (extraction, abstract, two models, shift SDC)
     - 130
     - 1,456
   * - whole ``signoff`` run with ``--record`` (eight jobs)
     - 640
     -

The stages take 10,732 s (2 h 59 min) and the chain with views and the sign-off run about 3 h 15 min, plus about ten minutes of own checks. This is inside the five hours aimed at, so a release run fits one working day when it is started early. The two repair stages on the routed database take 46 and 47 minutes, although they change only 292 and 34 cells: each incremental detailed route passes over the whole die four or five times (895, 450, 446, 20, 0 violations in ``5_3_eco_timing``; 559, 285, 261, 14, 0 in ``5_4_eco_fix``), and each pass takes 10 to 15 minutes. Restricting those passes to the changed nets' area was not tried.

Timing through the chain
------------------------

Worst slack in ps, from the flow's own reports. Up to global route the wires are estimates with the fitted per-layer values (``flow/layer_rc.tcl``); from ``5_3_eco_timing`` on, the routed database is extracted with the kit's rules in a session of its own.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - after placement (``3_4_detail_place``)
     - +4.1
     -
     -
     -
   * - after the clock tree
     - +15.0
     -
     -
     -
   * - after global route and its repair
     - +0.7
     - -0.4
     -
     - -21.4
   * - extracted after detailed routing
     - -4.6 (1 endpoint)
     - -87.8
     - -69.4
     - -60.9
   * - ``5_3_eco_timing`` after repair (changed nets estimated)
     - +18.4
     - +14.5
     - +8.5
     - +5.0
   * - extracted after ``5_3_eco_timing``
     - +15.0
     - +13.8
     - +9.0
     - -0.9 (2 endpoints)
   * - extracted after ``5_5_vt_swap`` (final)
     - +19.9
     - +14.1
     - +8.8
     - +0.9
   * - ``signoff``, final database
     - +20.8
     - +14.3
     - +8.7
     - +1.1

The extracted setup after detailed routing (-4.6 ps) lay 5.3 ps below the global-route figure (+0.7 ps), against 54.1 ps for the frozen RTL (-36.1 ps at global route, -90.2 ps extracted). The routed setup repair resized one cell. The hold misses after routing were scan paths into SI pins and the ``scan_in`` ports' first flops, as in the trial, and ``repair_timing -hold`` mended them with 27 buffers in ``5_3_eco_timing`` and 7 in ``5_4_eco_fix``, which also buffered 10 nets for slew. The last two FF hold misses were mended by two Vt swaps in ``5_5_vt_swap``.

Detailed routing reached zero violations in eight iterations (14,321, 2,064, 1,432, 72, 3, 2, 2, 0) in 66.6 minutes, against 130 minutes and 14 iterations for the frozen RTL.

Sign-off
--------

The ``--record`` run on the final database (output ``build/signoff_record`` of the clone, commit 3c9aca7) ended::

   SIGNOFF PASS echo_validator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's working tree, because the locked files are compared only where they can be found. Its figures are in ``runs/signoff.csv``. Main lines of the report:

.. code-block:: text

   setup/func/SS   0.020769 ns, u_reject_check.info_capture[1] to u_reject_check.reject_down_crosstalk
   hold/func/FF    0.001098 ns, u_pair_array.pair_up_power[0] to u_spectrum_store.read_down_negative[5]/SI
   hold/func/SS    0.01427 ns, u_passthrough.stage_data[236] to u_spectrum_store.write_data[4]/SI
   slew/func/TT    29.102 ps (at most 60), 0 of 5553 pins over
   port_skew/func/SS/clk   0.038264 ns (at most 0.05), 0 of 709 port registers over
   slew/func/SS    0 pins over; worst 0.2691 ns (at most 0.32)
   capacitance/func/FF   0 pins over; worst 13.72 fF (at most 23.04)
   drop/VDD        0.96843 % (at most 3);  drop/VSS 0.89557 %
   total           24.8 mW on the run test=workload, mode func, corner TT
   routing         0 of 39834 signal nets open, 0 violations, 0 shorts
   drc deck        ran 258 rules; 0 violations in 45 of 221 windows

Power and IR drop rest on the SRAM's typical-only views and are estimates.

The release run is ``make signoff SIGNOFF_MODE=--release`` in the same clone at commit 1a8c1b5, with an empty pending list and the record above. It made the own checks, the views and their checks and the integration figures again, redid no stage, and ended::

   figures: bench_cycles_per_point=1024 bench_record_latency_cycles=13 synth_cells=31507 die_area_um2=21835 core_area_um2=21196 cell_area_um2=5696.2 wire_length_um=3.1214e+05 power_mw=24.796 period_ns=1 setup_slack_ns=0.020769 hold_slack_ns=0.001098 timed_endpoints=24310 exceptions=10 excepted_endpoints=448 max_delays_ns=1 die_aspect=1.3
   SIGNOFF PASS echo_validator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed 18 of 18 figures against ``runs/signoff.csv``. The lock check, not applicable in the clone, passes in the project's own tree at the same commit (``signoff run --only lock``).

The own checks on the final database passed: floorplan and densities, fanout (largest 22 loads, ``u_peak_buffer.pair_bank`` clone), port-register arrivals (largest offset +10.6, +11.5 and +12.5 ps from the mean at SS, TT and FF, ``scripts/check_port_skew.tcl``), scan chains and shift simulation on the final netlist, and four-state simulation, each with its bad-input test, and the view check and its bad-view tests.

Further draws
-------------

``signoff run --seed 3`` and ``--seed 4`` were run on the same final database (outputs ``build/signoff_seed3`` and ``build/signoff_seed4``, commit 3c9aca7, with the spectrum framing case of a57e9af). Both ended SIGNOFF PASS with 28 checks, the record among them. The windows drawn, by column and row from the south-west corner on the 17 x 13 grid, as ``scripts/drc_windows.py`` reads them from each run's window layouts:

.. code-block:: text

   default: 0,2 0,3 1,7 2,5 2,9 3,1 3,5 4,1 5,1 5,2 5,7 6,2 6,8 6,9 6,11 7,2 7,11 8,2 8,7 9,0 9,1 9,2 9,3
            9,6 9,7 9,8 11,0 11,1 12,1 12,2 12,6 12,11 12,12 13,1 14,3 14,5 14,6 14,9 14,10 14,11 14,12
            15,5 15,12 16,10 16,11
   seed 3:  0,2 2,5 2,6 2,10 3,5 3,10 4,0 4,1 4,6 4,10 4,12 6,0 6,9 7,1 7,4 7,7 7,11 9,1 9,2 9,3 9,4 9,5
            9,8 9,9 9,11 9,12 10,2 10,7 11,7 12,1 12,3 12,6 12,8 12,10 13,1 14,4 14,7 14,11 15,4 15,6
            15,9 16,4 16,5 16,6 16,12
   seed 4:  0,0 0,1 0,7 1,6 1,8 2,7 2,9 3,1 3,5 3,7 3,9 4,1 4,2 4,7 4,10 4,12 5,12 6,0 6,7 6,8 7,9 7,10
            8,1 9,2 9,4 9,6 9,8 9,9 10,2 11,2 11,7 12,6 12,11 13,2 13,7 14,6 14,8 14,9 15,4 15,8 15,10
            16,7 16,9 16,10 16,12
   together: 99 of 221 windows

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC violations
     - Markers of rules that stock blocks break too (not judged)
     - Mutants, all
     - Mutants, control logic
   * - default
     - 0
     - 23,604 in 17 rules
     - 30 of 30
     - 20 of 20
   * - ``--seed 3``
     - 0
     - 23,459 in 16 rules
     - 30 of 30
     - 18 of 20
   * - ``--seed 4``
     - 0
     - 24,215 in 15 rules
     - 30 of 30
     - 20 of 20

Before commit a57e9af the seed 4 draw left one survivor, ``rtl/spectrum_store.v`` line 154 (``is_current & load_abandon`` stuck at 0): a framing error in the second spectrum buffer was never exercised, because a new point takes the first buffer when it is free. The spectrum framing case now abandons a point in the second buffer, once by an early and once by a missing ``tlast``, and that mutant is caught.

The seed 3 draw leaves two survivors that no bench at the ports can catch:

- ``rtl/recalibration.v`` line 135, the reset of ``valid`` removed. During reset the selector holds ``select_valid`` low, so the valid flags shift to zero within six clock edges, and every data register that they enable is reset itself. After a reset of the specified length the state equals the original. A k-induction and a PDR proof of this did not finish, so this rests on reasoning and on the mutated RTL passing all twelve bench runs.
- ``rtl/peak_buffer.v`` line 292, ``issue_step`` counting while no set is issued. It changes the issued up peak's index, bin and power only while ``issue_valid`` is low, which the pair array never samples, and the next set reloads ``issue_step``. A k-induction proof in a scratch folder showed every port equal with those fields compared only while ``issue_valid`` is high. That proof is not part of the project.

Not checked
-----------

The DRC deck has run on 99 of the 221 windows in these three draws, and never on the other 122. LVS is by tracing the GDS's metal to the cells' pins, because the kit has no LVS deck. Flat timing of eight instances at a top level was not run. The FF hold slack of +1.1 ps leaves nothing for the few picoseconds by which hold inside a block can read worse at a flat top.
