Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: normal traffic, limits, errors, resets and mode changes, and the area, pin, timing, power and routing budgets. A second reading of the plan and the requirements added five cases (S1 to S5), and three more (S6 to S8) come with the tests named in their rows. Every fault below has its fix written into the specification, and each is covered by the test or run named.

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
     - ``rst_n`` during a register read clears the read data while the acknowledge is still crossing, so ``reg_ack`` rises with zero or changing data. Holding those registers is not enough while each load takes the decision to perform from the asynchronously asserted reset on its own. With ``rst_n`` falling 20 ps before the ``clk`` edge that performs a read of ``RANGE_WINDOW``, after ``CHANNEL0`` was written 0x11112222 and read, and 40 ps of skew between the loads, ``reg_ack`` rises with 0x3FFF2222 instead of 0x3FFF4000. A reset synchronizer whose two stages are cleared asynchronously by the pin also asserts the synchronized reset asynchronously, so its fall reaches the flops of one word at different times around a clock edge, and part of the word can be reset at one edge and the rest at the next. In the first of three worked cases, ``CHANNEL0`` is written 0x11112222 (reset value 0x00008000), and a read performed at the second ``clk`` edge at which ``rst_n`` is low samples it partly reset and returns 0x11118000 instead of 0x11112222. In the second, ``reg_ack`` is high with ``reg_rdata`` torn to 0x11110000 at the ``cfg_clk`` edge that ``cfg_rst_n`` reaches. In the third, a record is sent with ``rec_valid`` high and half of ``rec_data`` cleared, 0x0083969600000000 instead of 0x0083969691A29234.
     - medium
     - The ``clk`` side's handshake and read-data registers are not reset by ``rst_n`` and are held during it. The decision to perform is formed from registers only. ``access_live`` is cleared by the synchronized reset and set at the next edge otherwise, and every load of one access (acknowledge level, read data, write strobe, write copies) sees that one decision. Each ``reset_sync`` is two flops without reset (``stage_first`` samples the pin, ``stage_second`` samples ``stage_first``), which synchronize both edges of the reset, so the synchronized reset falls and rises only at a clock edge and every flop of its domain takes it at the same edge. Both stages are kept out of register cloning. An access performed before the reset takes effect reads the registers as they stood before the reset, and a write performed then is overwritten by the reset (*Echo validator interface*, section Resets). A request not yet performed is performed after the reset.
     - ``make register-port-resets`` (structural formal check that no register without a reset, or loaded by the performing decision, takes its next value from the asynchronously asserted reset or from request registers that ``cfg_rst_n`` changes) and ``make register-port-handshake`` (SymbiYosys proof that the qualified data are stable at every ``clk`` edge that performs), both failing on the register port without the fix, and bench runs ``reset_handshake`` and ``reset_both`` (``rst_n`` at each of 16 cycles of a read and of a write). ``make reset-decisions`` (structural check over the whole design at ``PEAKS`` = 13 and 20 that no flop of a word that leaves the block or that an access samples, no clock-gate enable and no SRAM input reads an asynchronously asserted reset except through one registered decision per reset pin), which fails on the asynchronously cleared synchronizer (``tests/cases/reset_sync_before_mend.v``) and names each of the three cases, the floorplan check's rule ``reset decisions`` (exactly one of each stage per ``reset_sync`` on the database, failing on a copy of ``u_reset_sync.stage_second``), and bench runs ``reset_clk`` and ``reset_cfg`` (the reset cycles of ``rst_n`` and ``cfg_rst_n``)
   * - S4
     - A peak set ending 1,024 cycles after its spectrum meets the stated rule but stalls the spectrum stream, because the last channel still drains for about 35 cycles.
     - medium
     - The deadline is stated as ``1013 - 2 x PEAKS`` cycles, derived from the drain and the release of the buffer.
     - bench run ``workload`` (every set ends exactly at the deadline, 1,024 cycles per point)
   * - S5
     - A point can start between the writes of one settings update and use new gains with old offsets. A hold that copies the most recently loaded active set can also give a point values older than those programmed before hold was set. In case A, a point runs with values c0, c1 is written while hold is set and cleared with no point started, then hold is set, c2 is written and a point starts under hold. Every paired record of that point (52 at ``PEAKS`` = 13 and 80 at ``PEAKS`` = 20 in the bench's case) then carries c0's reflectivity instead of c1's. In case B, c1 is programmed after ``rst_n``, hold is set, c2 is written and a point starts, and the point is checked with the reset values.
     - medium
     - The write that sets ``CONTROL.hold`` (a write of 1 while hold is 0) copies the programmed registers into a held set, and a buffer that starts loading while hold is 1 takes that copy. Writes while hold is 1 change the programmed registers, which read back the new values, but not the held set, so every point uses either the values programmed before hold was set or those programmed before it is cleared.
     - bench run ``active_sets`` (hold set, gains written across two point starts, hold cleared, then cases A and B and a second write of 1 under hold), which fails on the register port without the fix
   * - S6
     - A peak set older than the loaded point (``STATUS.peak_dropped``) is discarded to its ``peak_tlast`` without being counted, so an early or missing ``peak_tlast`` in it is not seen. ``STATUS`` reads 0x20 instead of 0x28 (early) or 0x2C (missing).
     - low
     - A discarded set is counted beat by beat like any other set. An early or missing ``peak_tlast`` sets ``peak_framing``, and a missing one also starts a discard to the next ``peak_tlast`` with ``peak_discard`` set. Its beats are not stored and give no records.
     - bench run ``peak_framing`` (after its cut sets, early ``peak_tlast`` at six positions, three missing ones and one correct one, each in a set older than the loaded point), which fails on the peak buffer without the fix
   * - S7
     - ``cfg_rst_n`` clears the request registers while the ``clk`` side may still perform from them. A write of 0x12345678 to ``CHANNEL2`` is held by ``rst_n``, ``cfg_rst_n`` falls, and the release of ``rst_n`` opens the ``clk`` side's performing edge inside ``cfg_rst_n``. The write is then performed from half-cleared request registers as 0x12340000 to address 0x08.
     - medium
     - The write flag, address and write data have no reset and are loaded only while the request level has been low for a whole ``cfg_clk`` cycle, so they hold until two ``cfg_clk`` edges (10 ns) after the level falls, whether the handshake or ``cfg_rst_n`` lowers it. The ``clk`` side's synchronized request falls within three ``clk`` edges of that fall. ``cfg_rst_n`` clears the request register, the request level, ``reg_ack`` and ``reg_rdata``, and a request held across it is performed again after both resets.
     - ``make register-port-resets`` and ``make register-port-handshake`` (see S3), both failing on the register port without the fix
   * - S8
     - The interface document gives a minimum time low for ``rst_n`` but none high between two resets. With ``rst_n`` high at two ``clk`` edges between two resets of 16 cycles, the compute domain, which follows ``rst_n`` two edges late, leaves the first reset while ``rst_n`` is already low again. ``spec_tready`` and ``peak_tready`` are high for two cycles inside the second reset, and a write of ``CHANNEL0`` held by the first reset is performed inside the second and lost (``CHANNEL0`` reads 0x00008000).
     - low
     - Between two resets ``rst_n`` must stay high for at least 5 ``clk`` cycles, so that the block takes it high at four ``clk`` edges or more (*Echo validator interface*, section Clocks and resets). ``cfg_rst_n`` needs no such time. The RTL is unchanged.
     - bench run ``reset_both`` (two resets of ``rst_n`` with it high at exactly four edges and a write raised at each cycle of the first, the same at 5 cycles and four clock phases, and ``cfg_rst_n`` high at one to four ``cfg_clk`` edges between two resets), whose bench fails any run with ``rst_n`` high for less than 5 ``clk`` cycles between two resets, and ``make reset-repeat``, which must see that rule fail case ``reset_repeat_short`` (``rst_n`` high at two edges)

Issue select decoded a cycle ahead
----------------------------------

After RTL freeze the up-entry select of ``peak_buffer`` was changed to close setup at the slow corner. The whole sign-off run of the previous database missed it by 48.2 ps on 27 endpoints, all from ``channel`` through the entry select and the 13-entry issue multiplexer (30 logic levels) into ``issue_up_bin`` and ``issue_up_power``. The revised RTL adds a one-hot register ``issue_pick`` of ``2 x PEAKS`` bits, loaded from the next state of ``issue_bank`` and ``issue_step``. The step multiplexer is then an AND-OR of flops, and ``complete`` reaches only the last 2:1 multiplexer, which chooses the first entry of the bank being written. The change was read against the requirements, the plan, this specification and the interface document, and the revised module was proven equivalent to the one before the change.

The proof is a miter of both versions of ``peak_buffer`` at ``PEAKS`` = 13 with shared inputs, run by SymbiYosys with yices as a k-induction of depth 6 (three clock cycles, because the clock gates' latch model needs two formal steps a cycle). Every input is free after a reset edge, including ``rst_n`` in mid-traffic, ``scan_en``, ``tlast`` in any beat and the matching inputs, so complete while the issue is running, framing errors, the end of the issue and back-to-back sets are all covered. The following are proven in every reachable state:

.. list-table::
   :header-rows: 1

   * - Property
     - Result
   * - every output of the two versions, in every cycle (``issue_up_bin`` and ``issue_up_power`` with ``issue_valid`` low too)
     - equal
   * - every register of the old version and its counterpart in the new one, the 52 entries included
     - equal
   * - ``issue_pick`` against the one-hot decode of ``PEAKS x issue_bank + issue_step[5:1]``
     - equal
   * - ``issue_step``
     - at most ``2 x PEAKS - 1`` (25), and at most ``2 x (PEAKS - 1)`` while ``issue_running``

The issue ends with ``issue_step`` at 25, not 24, because the step is counted on in the cycle of the last load, and it holds there. Its upper bits give entry 12, so neither version ever selects a down entry, and the case in which the new version would select nothing is unreachable.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - P1
     - The outputs of ``peak_buffer``, ``issue_up_bin`` and ``issue_up_power`` included, are equal to those of the RTL before the change in every cycle, so the record latency (13 cycles, equal for every channel) and the 1,024-cycle point are unchanged.
     - none
     - none needed
     - ``make issue-select-equiv`` (proof passed by k-induction in 44 s)
   * - P2
     - ``issue_pick`` is reset to entry 0 of bank 0, which is the decode of the reset values, and is a plain clocked register with a synchronous reset outside every clock gate, so its 26 flops are scanned like the others and need no test multiplexer.
     - none
     - none needed
     - reading of the RTL against Test structures and Resets, ``make issue-select-equiv`` (the equality from the first edge after reset)
   * - P3
     - Each ``issue_pick`` bit gates all 30 bits of its entry, about 31 loads before buffering. The flop reaches the ``issue_up_bin`` and ``issue_up_power`` registers before any register of the pair array or selector, so it is outside the 24-load limit, as was ``issue_step``, whose bits drove the whole multiplexer tree before. The flops that do feed the pair array are unchanged.
     - low
     - none needed. The fanout check decides this on the next placed database.
     - reading of Register cloning and of the fanout check's scope (not run)
   * - P4
     - ``step_next`` and ``bank_next`` repeat the next-state logic of ``issue_step`` and ``issue_bank`` in a second place. An edit to the issue counter that misses them would select the wrong entry without any other symptom.
     - low
     - The proof is the guard. It must be rerun after any change to the issue counter.
     - ``make issue-select-equiv``
   * - P5
     - The new path from ``channel`` through ``complete`` into the ``issue_pick`` inputs, and the timing gain at the 27 endpoints, have not been measured.
     - open
     - synthesis and timing on the revised RTL
     - whole sign-off run of the next database (not run)

The proof fails as it must on bad inputs. ``tests/issue_select_equiv.sh --bad-reset`` proves a copy whose ``issue_pick`` leaves reset on entry 12 of bank 1, and the base case fails one step after the first edge, with a trace, on the ``issue_pick`` decode. A copy in which the first entry of the two banks was swapped was also run by hand: the base case passed and the induction failed on the equality of the outputs, so sby gave an undecided result, which the script counts as a failure.

Not run for this change: the bench, synthesis, the flow, timing at any corner, the fanout and scan checks on a database, and the proof at any other ``PEAKS`` than 13. The four-state Icarus run ``scripts/fourstate_check.sh`` was repeated on the revised RTL and passed, with 2,107 ``clk`` cycles checked and none with an unknown output.

Bank select copies and the full configuration
---------------------------------------------

Two RTL changes precede the build of ``echo_validator_full`` at ``PEAKS`` = 20. The top now takes the default of ``PEAKS`` from the define ``ECHO_VALIDATOR_PEAKS`` (13 when nothing defines it), which the full configuration's design description sets to 20. In ``peak_buffer`` the down-bank select ``pair_bank``, one register that switched all ``30 x PEAKS`` multiplexers between the two banks, is replaced by two registers for every down peak (``down[j].bin_bank`` and ``down[j].power_bank``). Each is reset to 0 and loaded from ``write_pointer`` on ``complete``, as ``pair_bank`` was, and the ``keep`` attribute on their block stops synthesis from merging them. A copy drives 14 or 16 multiplexers. The placed trial at ``PEAKS`` = 16 had the single select into every consistency bit at -467 ps before repair.

The RTL was read at ``PEAKS`` = 20 against the requirements, the plan, this specification and the interface document, every module in full except ``recalibration``, ``multiplier`` and ``sync_2ff``, which take nothing from ``PEAKS`` and were only searched for it. The widths and constants that depend on ``PEAKS`` hold at 20:

.. list-table::
   :header-rows: 1

   * - Item
     - Value at ``PEAKS`` = 20
     - Width or limit
   * - ``slot`` and the entry slot of the peak banks
     - 0 to 39
     - 6 bits
   * - ``issue_step``, last load and final value
     - 38 and 39
     - 6 bits
   * - ``issue_up_index``, ``select_up_index``, ``select_down_index`` and the record's index fields
     - 0 to 19
     - 5 bits
   * - ``issue_pick``
     - one of 40 entries, never a down entry
     - 40 bits
   * - selector groups and the group base in ``select_down_index``
     - 5 groups, base 0 to 16
     - ``BASE[4:2]`` of 3 bits
   * - peak set
     - 160 beats, 40 a channel
     - the last load of a channel 38 cycles after its ``complete``, the next ``complete`` at least 40 cycles after it
   * - ``INFO`` register
     - 20
     - 8 bits
   * - end-of-set marker
     - 11 stages behind the last issued up peak
     - independent of ``PEAKS``
   * - peak-set deadline
     - ``1013 - 2 x PEAKS`` = 973 cycles
     - stated as a formula, used as one by the case generator

No literal 13 or fixed width in the RTL depends on ``PEAKS``. The record latency stays 13 cycles and equal for every channel, because no stage between ``complete`` and the record register depends on ``PEAKS``, and the point stays at 1,024 cycles.

The revised ``peak_buffer`` was proven equivalent to the one before the change (``rtl/peak_buffer.v`` at ce6bc37) at ``PEAKS`` = 13 and 20, by the same kind of miter as the issue-select proof: both versions with shared inputs, SymbiYosys with yices, k-induction of depth 6. Every input is free after a reset edge, so ``rst_n`` in mid-traffic, ``complete`` while the issue runs, framing errors and back-to-back sets are covered. The following hold in every reachable state at both values:

.. list-table::
   :header-rows: 1

   * - Property
     - Result
   * - every output of the two versions, ``down_bin`` and ``down_power`` included, in every cycle
     - equal
   * - every register of the old version and its counterpart in the new one, ``issue_pick`` and the entries included
     - equal
   * - each of the ``2 x PEAKS`` copies ``bin_bank`` and ``power_bank`` against the old ``pair_bank``
     - equal
   * - ``issue_step``
     - at most ``2 x PEAKS - 1``, and at most ``2 x (PEAKS - 1)`` while ``issue_running``

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - B1
     - Every bank select copy equals the old ``pair_bank`` in every reachable state, so ``down_bin`` and ``down_power`` and every other output of ``peak_buffer`` are unchanged cycle for cycle at ``PEAKS`` = 13 and 20.
     - none
     - none needed
     - ``tests/bank_select_equiv.sh`` (proven by k-induction in 41 s at 13 and 134 s at 20)
   * - B2
     - The issue-select proof ties ``after.pair_bank``, which the revised module no longer has, so ``make issue-select-equiv`` and with it ``make ci`` stop at the proof script with ``Failed to parse set rhs expression `after.pair_bank'`` before any proof is run.
     - high
     - The issue-select proof must tie that flag to one copy (``after.down[0].bin_bank``) or drop it. The copies themselves are covered by B1.
     - ``tests/issue_select_equiv.sh`` on the revised RTL (fails as described)

       Closed: the issue-select proof now takes the peak buffer as committed with the issue-select change (ce6bc37), and the bank-select proof carries it to the present RTL. The bank-select proof's reference also gets the discarded-set framing mend (S6, the change of ``rtl/peak_buffer.v`` from commit 88e5f61 to ac0ec0b), which changes the intake's states and flags, so it still compares the present RTL with a single select. ``make issue-select-equiv`` passes, and both proofs run in CI.
   * - B3
     - The copies are kept apart by the ``keep`` attribute alone. A generic Yosys synthesis of ``peak_buffer`` at 20 (``synth -flatten``, then ``opt -full`` and ``opt_merge -share_all``) kept 20 ``bin_bank`` and 20 ``power_bank`` flops, and the same run without the attribute merged all 40 into one.
     - low
     - none needed. The flow's own synthesis must show the copies in its netlist.
     - generic Yosys run by hand, synthesis of the full configuration

       The flow's synthesis of the full configuration (commit 1820f84) keeps all 40 copies (``down[0..19].bin_bank`` and ``power_bank`` in ``1_synth.v``).
   * - B4
     - The copies add ``2 x PEAKS - 1`` flops (39 at 20, 25 at 13). Each is a plain clocked flop with a synchronous reset to 0 outside every clock gate, so it is scanned like the others and needs no test multiplexer. Its 14 or 16 multiplexer selects are inside the 24-load limit before buffering.
     - none
     - none needed
     - reading of the RTL against Resets, Test structures and Register cloning, the fanout check on the next placed database

       On the full configuration's placed database (commit 1820f84) the mapped multiplexers gave the copies 21 to 35 loads, so the flow's cloning still split 16 of the 40 into two. The largest fanout after cloning is 22 (``scripts/check_fanout.tcl``, no flop over 24).
   * - B5
     - Register cloning in this specification still names ``pair_bank`` as a down-bank select with several hundred loads.
     - low
     - The section is to name the copies and their 14 or 16 loads.
       Closed: Register cloning in the specification now names the copies and their loads, and RTL freeze gives the change and its proof.
     - reading of this document
   * - B6
     - The interface document gives the peak set (104 beats) and the peak-set deadline (987 cycles) at ``PEAKS`` = 13 only. At 20 they are 160 beats and 973 cycles.
     - low
     - The figures for the full configuration are to be stated beside them.
       Closed: Peak stream, Records, Register map and Matching, buffers and framing in the interface document now give the values at 13 and 20.
     - reading of the interface document

The proof fails as it must on bad inputs. ``tests/bank_select_equiv.sh --bad-load`` loads the last ``power_bank`` copy (``down[PEAKS-1]``) from the inverted ``write_pointer``. The base case cannot reach a ``complete`` in depth 6 and passes, and the induction fails on that copy and on the outputs, so sby ends undecided at both values, which the script counts as a failure. ``tests/bank_select_equiv.sh --bad-reset`` resets every ``power_bank`` copy to 1, and the base case fails one step after the first edge with a trace at both values.

Not run for these changes: the bench at either value, the flow's synthesis, placement and timing at any corner, the fanout and scan checks on a database, and the four-state run. The gain at the -467 ps path is therefore not measured.
