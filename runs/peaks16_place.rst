PEAKS = 16, placed
==================

The first full-size synthesis and placement at the planned ``PEAKS`` = 16 gave 52,159 cells after synthesis and 57,768 after placement and timing repair, against the planned 48,000. Timing after detailed placement was nearly met::

    worst setup slack -2.4 ps
    total negative slack -5.2 ps
      -2.4 ps  22 levels  u_peak_buffer.issue_up_bin[1] -> u_pair_array.units[0].unit.pair_consistent
      -1.9 ps  20 levels  u_pair_selector.group_difference[16] -> u_pair_selector.select_range[8]

Before repair the worst path was the down-peak bank select (``u_peak_buffer.pair_bank``) into every pair unit's consistency bit at -467 ps and 20 levels, which repair closed by buffering the select's fan-out.

The cell count was 20% over the plan. A technology-independent synthesis of the same RTL at ``PEAKS`` = 12, 13, 14 and 16 gave 35,214, 38,362, 39,123 and 45,135 cells. Scaled by the placed-to-generic ratio at 16 (1.28), 13 comes nearest 48,000 placed cells (about 49,100), so ``PEAKS`` was set to 13. The model, the testbench's channel tracking and the generated cases follow ``PEAKS``.

Unchecked: hold, the fast corner and anything after placement.
