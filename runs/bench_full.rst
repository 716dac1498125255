Testbench at PEAKS = 13 and 20
==============================

The reference model, the case generator and the testbench take ``PEAKS`` from the configuration. ``python3 tests/generate_cases.py`` writes the twelve runs twice from the same seeds: at ``PEAKS`` = 13 into ``tests/cases/`` and at 20 into ``tests/cases/full/``. The cases at 13 are byte-identical to those of release 1.0 (``git diff --exit-code tests/cases`` is clean). The testbench sets ``PEAKS`` from ``ECHO_VALIDATOR_PEAKS`` (13 when undefined, as in the RTL) and reads ``tests/cases/full`` when ``ECHO_VALIDATOR_CASES_FULL`` is defined. Every run reads ``INFO`` first, so cases written for the other value fail at once.

The runs below used the model, cases and testbench of commit cf607b3 and the RTL of commit 8124a4e (the peak buffer with the bank select copies), which is unchanged at b4fd2f3.

Cases that follow PEAKS
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - At 13
     - At 20
   * - peak set
     - 104 beats, 52 records
     - 160 beats, 80 records
   * - workload: last beat of each set after its spectrum's last beat (the deadline of *Echo validator interface*, section Matching, buffers and framing)
     - 987 cycles
     - 973 cycles
   * - workload: set presented from
     - 830 cycles
     - 760 cycles
   * - early ``peak_tlast`` in channel 2 (peak framing)
     - position 70
     - position 98
   * - ``rst_n`` in mid-set (reset_clk, channel 1)
     - position 44
     - position 58
   * - both resets in mid-set (reset_both, channel 2)
     - position 64
     - position 92
   * - up bin spacing of the power-ratio points (pairing)
     - 960
     - 624

The claim case puts its contested peaks in the last up and down slots (``PEAKS`` - 1), which is slot 19 at 20. The sixteen directed pairs of the pairing case fill one channel at 20, with four random up peaks after them and four empty down peaks ahead of them, so down slot 19 holds the pair at the ratio limit. The power-ratio points are spaced so that every up bin stays within the 14-bit range at 20.

Counted over the complete peak sets of all twelve runs:

.. list-table::
   :header-rows: 1

   * - Count
     - At 13
     - At 20
   * - positions non-empty in some set
     - 104 of 104
     - 160 of 160
   * - sets with every slot of every channel non-empty
     - 30 of 136
     - 30 of 136
   * - records with up index ``PEAKS`` - 1
     - 506
     - 506
   * - paired records with down index ``PEAKS`` - 1
     - 356
     - 326

Results
-------

Every run was made with ``-j 4`` and its own ``--out`` folder::

   signoff run signoff/echo_validator.toml --only design,bench -j 4
   signoff run signoff/echo_validator_full.toml --only design,bench,coverage,mutants -j 4
   signoff run signoff/echo_validator_full.toml --only mutants --seed N -j 4     (N = 2, 3, 4)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Check
     - Result
   * - ``echo_validator``
     - design, bench
     - PASS (14 of 14, 12 of 12 runs)
   * - ``echo_validator_full``
     - design, bench
     - PASS (14 of 14, 12 of 12 runs)
   * - ``echo_validator_full``
     - coverage
     - PASS, lines 569 of 569 (100%), branches 252 of 252 (100%)
   * - ``echo_validator_full``
     - mutants, default draw
     - PASS, 30 of 30 caught, control 20 of 20
   * - ``echo_validator_full``
     - mutants, ``--seed 2``
     - PASS, 29 of 30 caught, control 20 of 20
   * - ``echo_validator_full``
     - mutants, ``--seed 3``
     - PASS, 30 of 30 caught, control 18 of 20
   * - ``echo_validator_full``
     - mutants, ``--seed 4``
     - PASS, 30 of 30 caught, control 20 of 20

The testbench printed the same figures at both values::

   FIGURE cycles_per_point 1024.00
   FIGURE record_latency_cycles 13

.. list-table::
   :header-rows: 1

   * - ``PEAKS``
     - Cycles per point
     - Record latency
     - Records checked
     - Simulated cycles
     - Simulation time, twelve runs
   * - 13
     - 1,024
     - 13 cycles in every channel
     - 6,578
     - 221,817
     - 1.5 s
   * - 20
     - 1,024
     - 13 cycles in every channel
     - 10,120
     - 226,732
     - 1.9 s

The bench stage took 14 s at 13 and 16 s at 20, compilation included. The record latency is checked in every run (at most 14 cycles, the same for every record), and the throughput in the workload run.

The testbench of the full configuration, built without ``ECHO_VALIDATOR_CASES_FULL`` in a scratch copy, read the cases at 13 and failed all twelve runs::

   BENCH FAIL: read of 05: got 00000014, expected 0000000d (test workload, clk cycle 69, cfg cycle 13)

Survivors
---------

No input at the ports reaches the three survivors, so no case was added for them.

- ``--seed 2``, mutant 25: ``rtl/spectrum_store.v`` line 205, the reset of ``write_select`` removed. At the first edge of ``rst_n`` a beat that was taken in the cycle before still sets one bit, so one SRAM of the loading buffer writes zero to its address 0. The reset frees both buffers, and a point becomes loaded only after all 1,024 of its beats are written, so that word is overwritten before any lookup can read it. All twelve runs pass with the mutant.
- ``--seed 3``, mutant 102: ``rtl/recalibration.v`` line 135, the reset of ``valid`` removed. The selector holds ``select_valid`` low during reset, so the valid flags are zero within six edges, well inside the 16 cycles of ``rst_n``. The release run record gives the same survivor at 13.
- ``--seed 3``, mutant 104: ``rtl/peak_buffer.v`` line 304, ``issue_step`` counting while no set is issued. The index, bin and power that it selects change only while ``issue_valid`` is low, ``last_load`` and so the read of ``issue_end`` need ``issue_running`` itself, and the next set reloads ``issue_step``. The release run record gives the same survivor at 13, with a k-induction proof on the RTL before the bank select copies. That proof was not repeated on this RTL.

Not run
-------

Coverage, mutants and gate-level runs of ``echo_validator`` at 13 were not part of these runs. Gate-level simulation of ``echo_validator_full`` was not run, because its netlists are not built here. The cases cover 13 and 20 only, although the model accepts 12 to 20. The slot and index counts above come from a script outside the project.
