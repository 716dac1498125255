Echo validator specification
============================

The echo validator is the interference-rejecting stage of the FMCW lidar SoC's receive path. One instance serves a group of four adjacent channels. For every point it stores the up- and down-chirp beat spectra of the four channels, pairs each up-chirp peak from the CFAR block with one down-chirp peak, rejects images and crosstalk by reading the stored spectra at both peaks' bins and mirror bins, recalibrates the reflectivity, and emits one record for each up peak. The SoC places eight instances side by side, and the front end's raw-sample bus passes through each on two register stages.

The block is one flat ASAP7 hard macro closed at 1.0 GHz, with eight ``fakeram_256x64`` SRAMs. What is seen at the ports and registers, including every format and the arithmetic, is specified in the interface document (*Echo validator interface*). This document gives the structure that meets it: units, pipeline, memories, clocking, resets, floorplan and test structures.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``PEAKS``
     - 13 or 20
     - peaks per chirp per channel (12 to 20 are legal), set by the configuration from the trial counts (see Configurations and Size)
   * - ``clk``
     - 1.0 ns
     - compute clock
   * - ``cfg_clk``
     - 5.0 ns
     - register-port clock, asynchronous to ``clk``
   * - point period
     - 1,024 cycles
     - one spectrum beat per cycle, so about 0.98 M points/s per channel
   * - record latency
     - 13 cycles
     - from a channel's last peak beat to its first record (bound 14)

Configurations
--------------

The block is built in two configurations from one RTL source. They differ in ``PEAKS`` and the outline only. The ports, formats, pipeline stages and record latency are the same in both.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``PEAKS``
     - Outline
     - Area
     - RTL freeze
     - Selected by
   * - ``echo_validator``
     - 13
     - 168.48 x 129.60 um
     - 21,835 um2
     - b89e8ab (release 1.0 is 1a8c1b5)
     - ``make ...`` (the default)
   * - ``echo_validator_full``
     - 20
     - 167.778 x 129.06 um
     - 21,653.4 um2
     - 1820f84
     - ``make CONFIG=echo_validator_full ...``

``CONFIG`` selects the flow settings, the build folder, the run records and the sign-off configuration. ``echo_validator`` uses ``flow/config.mk``, builds into ``build/flow`` and signs off with ``signoff/echo_validator.toml``. ``echo_validator_full`` uses ``flow/echo_validator_full.mk``, which sets ``PEAKS`` and the outline and includes ``flow/config.mk``, builds into ``build/echo_validator_full/flow`` and signs off with ``signoff/echo_validator_full.toml``. The design description of the full configuration defines ``ECHO_VALIDATOR_PEAKS`` = 20 for the RTL and the testbench, and the testbench then reads its cases from ``tests/cases/full``. The top level sets ``PEAKS`` to 13 when the define is absent.

Where a number in this document depends on ``PEAKS``, the rule is given with its values at 13 and 20.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``echo_validator``
     - top level, port wiring, reset synchronizers
   * - ``peak_buffer``
     - peak stream intake, two ping-pong banks of one channel each, up-peak issue every other cycle, set matching requests, end-of-set marker
   * - ``pair_array`` with ``PEAKS`` x ``pair_unit``
     - range, Doppler, window and power-ratio tests, absolute power difference
   * - ``pair_selector``
     - claim mask, least-difference reduction, claim update, winner's operands
   * - ``spectrum_store`` with 8 x ``spectrum_bank``
     - spectrum intake, buffer states and point numbers, bank writes, four lookups, read capture
   * - ``reject_check``
     - image and crosstalk tests
   * - ``recalibration`` with 3 x ``multiplier``
     - three rounded products, offset and saturation
   * - ``record_output``
     - field packing and the record register
   * - ``register_port``
     - request/acknowledge crossing, programmed registers, two active sets and the held set, status
   * - ``passthrough``
     - two register stages of 257 bits
   * - ``spectrum_bank``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers of the SRAM, the ``ICGx1_ASAP7_75t_R`` clock gate, a two-flop synchronizer and a reset synchronizer

Size
----

The plan estimated about 24,000 cells before buffering, scan and the clock tree, and 48,000 placed cells. The first full synthesis at ``PEAKS`` = 16 gave 52,159 cells (ORFS, ASAP7 at the slow corner), and 57,768 cells after placement and timing repair, 20% over the plan. A technology-independent synthesis (Yosys ``synth -flatten``) was then run at other values to scale that figure:

.. list-table::
   :header-rows: 1

   * - ``PEAKS``
     - Generic cells
     - Placed cells
   * - 12
     - 35,214
     - about 45,100 (scaled)
   * - 13
     - 38,362
     - about 49,100 (scaled)
   * - 14
     - 39,123
     - about 50,100 (scaled)
   * - 16
     - 45,135
     - 57,768 (placed)

``echo_validator`` sets ``PEAKS`` to 13, which came nearest 48,000 placed cells on the RTL of its freeze. The placed count at 13 is given with the run records in ``runs/``. The issue-select change after that freeze (see RTL freeze) removed about 13,700 cells, so release 1.0 is well below the plan.

``echo_validator_full`` takes ``PEAKS`` from trial counts of the flow's own synthesis and placement. Every value from 16 to 20 was synthesized and 18, 19 and 20 were placed, and the placed count grows with ``PEAKS``, so 20 comes nearest 48,000. The frozen RTL at 20 places 44,777 cells, 6.7% short of the plan. This is within the 10% that the plan allows before its size is corrected, so the planned size stands and no logic was added. The trials and the per-module split are recorded in *Sizing of the full configuration*.

Pipeline
--------

The peak stream at one beat per cycle and the pair array at one up peak every other cycle take the same ``2 x PEAKS`` cycles per channel (26 at 13, 40 at 20), so the up peaks of one channel are paired while the next channel loads. In the table, T is the clock edge that accepts a channel's last peak beat. Up peak ``i`` of the channel follows the same stages ``2i`` edges later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work registered at this edge
   * - T
     - ``peak_buffer``
     - last down peak in the input register at the west pins
   * - T+1
     - ``peak_buffer``
     - last down peak written, bank active, up peak 0 and its set's thresholds in the broadcast registers
   * - T+2
     - ``pair_unit``
     - range, Doppler, tests and absolute difference for every down peak
   * - T+3
     - ``pair_selector``
     - consistency and claim mask, least difference within each group of four down peaks
   * - T+4
     - ``pair_selector``
     - least of the ``(PEAKS + 3) / 4`` groups (4 at 13, 5 at 20), ties to the lower index, claim set, winner's operands and lookup bins
   * - T+5
     - ``spectrum_store``
     - four addresses sampled by the SRAMs of the set's buffer
   * - T+6
     - ``spectrum_store``
     - read data captured next to the banks
   * - T+7
     - ``reject_check``
     - image and crosstalk flags
   * - T+5, T+6
     - ``recalibration``
     - range squared, rounded
   * - T+7, T+8
     - ``recalibration``
     - times the up peak's power, rounded
   * - T+9, T+10
     - ``recalibration``
     - times the channel gain, rounded
   * - T+11
     - ``recalibration``
     - offset added and saturated
   * - T+12
     - ``record_output``
     - record register, ``rec_valid`` high in the next cycle

The record leaves in the cycle after edge T+12, which is 13 cycles after the cycle in which the last beat was transferred. The bound of 14 leaves one spare stage.

The claim loop runs through T+3 and T+4. The next up peak of the channel reaches T+3 one cycle after the claims of the previous one are written, so the loop closes at the full rate. Every up peak carries a first-of-channel flag. For a flagged up peak, T+3 ignores the claim register and T+4 writes it afresh, so the claim written by the previous channel's last up peak, which lands after the next channel has started, never leaks into it. Every stage carries the operands that later stages read, and nothing reads the peak buffer after T+2.

Every up peak also carries the tag of its spectrum buffer. The tag selects the buffer for the lookup and the active register set for the thresholds (at T+1), the image shift (T+7), the gain (T+9) and the offset (T+11).

Spectrum memories
-----------------

Each point uses four banks: up positive, up negative, down positive and down negative. Buffers A and B each have their own four, which makes eight banks of 256 x 64 bits. FFT index ``i`` of a chirp is written to address ``i[7:0]`` of the positive bank when ``i`` < 256 and of the negative bank otherwise, so bin ``k`` (0 to 255) is at address ``k`` of the positive bank and bin ``-k`` (1 to 256) at address ``256 - k`` of the negative bank. A bin and its mirror are therefore always in different banks, and both addresses of a lookup follow from ``|L|`` alone: ``|L| mod 256`` in the positive bank and ``(256 - |L|) mod 256`` in the negative bank. The sign of ``L`` says which of the two words is the bin and which the mirror.

A lookup reads one word from each of the set's four banks in one cycle. The loading buffer is only written, one bank per beat, and the checking buffer is only read, so no SRAM port is ever shared between a write and a read. The SRAM gives no data in a cycle without a read, so the read data is captured in the cycle after the read, next to the banks, and only then.

The SRAM's Liberty charges 1.345 pJ on every clock edge, whether it is enabled or not. Each bank's clock therefore passes a clock gate enabled by that bank's access, which leaves each SRAM clocked on about one edge in four during a sustained workload (one write per beat spread over four banks, and four reads per up peak).

Buffer states
~~~~~~~~~~~~~

Each buffer has its own state (free, loading, loaded, checking) and point number. The matching rules of the interface document decide which buffer a peak set is checked against. The peak intake discards beats up to the next ``peak_tlast`` after a reset or a missing ``peak_tlast``, waits at the start of each set until the set is matched, and then counts the set beat by beat. A set taken for a buffer is written into the peak banks and issued. A discarded set (``STATUS.peak_dropped``) is counted in the same way, so an early or missing ``peak_tlast`` in it is a framing error and a missing one starts a discard, but its beats are not written, it issues no up peak and it sends no end-of-set marker.

The peak buffer sends an end-of-set marker down a shift register as deep as the pipeline behind the set's last issued up peak, or alone after a framing error. A marker behind an up peak frees the buffer at the edge that loads the set's last record, and one sent alone frees it 12 edges after the edge that accepts the error beat. Freeing at the last lookup would let the next spectrum reload the buffer's active set while the set's last up peaks still read its gain and offset. A marker that does not depend on a lookup also frees the buffer of a set that was cut short before any up peak was issued.

With set ``n``'s last beat transferred in cycle ``m``, its last record leaves in cycle ``m + 2 x PEAKS + 11``, and ``spec_tready`` can be high for the freed buffer in the cycle after that. The spectrum of point ``n + 2`` wants that buffer 1,025 cycles after point ``n``'s last beat, so the stream is never stalled when a peak set ends at most ``1013 - 2 x PEAKS`` cycles (987 at 13, 973 at 20) after its spectrum. The cycles for a buffer freed by a drop, a spectrum framing error or a cut peak set are given in the interface document (*Echo validator interface*, section Matching, buffers and framing).

Register port and crossings
---------------------------

The programmed registers, both active sets and the held set are in the ``clk`` domain. The ``cfg_clk`` side registers the request at the pins and passes the request level through a ``sync_2ff``. The write flag, address and write data have no reset and are loaded from the pins only while the request level has been low for a whole ``cfg_clk`` cycle. They therefore hold from the level's rise until two ``cfg_clk`` edges (10 ns) after its fall, whether the handshake or ``cfg_rst_n`` lowers it. The ``clk`` side's synchronized request falls within three ``clk`` edges of that fall, so the ``clk`` side never performs from data that are changing. ``cfg_rst_n`` clears the request register, the request level, ``reg_ack`` and ``reg_rdata``.

The ``clk`` side decides to perform an access from registers only, and performs it when the synchronized request and ``access_live`` are high and its acknowledge level is low. It then stores read data in the read-data register and raises the acknowledge level, which returns through another ``sync_2ff``, and a write lands one edge later from copies of the address and data taken on the ``clk`` side. ``access_live`` is cleared by the synchronized reset and set at the next ``clk`` edge otherwise, so it falls at the first ``clk`` edge at which the synchronized reset is low and rises one ``clk`` edge after it has risen. Every load of one access (acknowledge level, read data, write strobe and write copies) sees that one decision. The address, write data and read data are held stable for the whole handshake, so they cross as qualified data, sampled only after the synchronized level that follows them. There is no other crossing between the two clocks.

An active set holds the range and Doppler windows, both shifts, and the four gains and offsets. A set is loaded at the edge that accepts the first beat of its buffer's spectrum, from the programmed registers or, while ``CONTROL.hold`` is 1, from the held set. A point of one beat, which takes no buffer (*Echo validator interface*, section Matching, buffers and framing), also loads the set of the free buffer that it needs. No up peak reads that set before the next point to take the buffer loads it again. The held set has the same fields and is loaded from the programmed registers only by the write that sets ``hold`` (*Echo validator interface*, section Register map). An active set is read only by up peaks that carry its buffer's tag, and it cannot be loaded again before the buffer is freed, so every point is checked with one consistent set.

Resets
------

Both resets are asserted low at the pins, asynchronously to either clock, and each passes through a ``reset_sync`` into its own domain (``u_reset_sync`` on ``clk`` for ``rst_n``, ``u_cfg_reset_sync`` on ``cfg_clk`` for ``cfg_rst_n``). A ``reset_sync`` contains two flops without reset. ``stage_first`` samples the pin and ``stage_second`` samples ``stage_first``, so the fall and the rise of the pin are synchronized alike. ``stage_first`` can go metastable on either edge of the pin and has a whole cycle to settle before ``stage_second`` takes it. The output of ``stage_second`` is the synchronized reset (``reset_n``, ``cfg_reset_n``). It falls and rises only at a clock edge, and every flop of the domain that is reset takes it at the same edge. It is the one registered decision of that domain's reset.

The fall is synchronized as well as the rise, because a reset asserted asynchronously into the domain would reach the flops of one word at different times around a clock edge, and part of a word could then be reset at one edge and the rest at the next (see the design review, row S3). Both stages are kept out of register cloning, because a copy could resolve an edge of the pin in its aperture differently from the original. The floorplan check requires exactly one of each stage per ``reset_sync`` on the database. ``make reset-decisions`` requires, over the whole design at ``PEAKS`` = 13 and 20, that no flop of a word that leaves the block or that an access samples, no clock-gate enable and no SRAM input reads an asynchronously asserted reset except through one registered decision per reset pin.

Every flop that is reset uses a synchronous reset, because the ASAP7 scan flop has no reset pin, so both clocks must run during a reset. The ``clock_gate`` of every gated group that is reset is opened while its domain is in reset, so its flops are reset too.

The ``clk`` side's request synchronizer, acknowledge level, read-data register, write strobe and write copies are not reset by ``rst_n``. ``access_live`` and the programmed registers take the synchronized reset at the same edge. An access can therefore still be performed at that edge and at the edges before it, and a read performed then returns the registers as they stood before the reset. A write performed then lands at the next edge and is overwritten by the reset, which the programmed registers take at every edge while the synchronized reset is low. A request that was not performed waits for the end of the reset. It is performed after the synchronizer's two edges and the one of ``access_live``, at the edge given in *Echo validator interface*, section Resets. The held set has no reset, because it is read only while ``CONTROL.hold`` is 1, which needs the write that loads it. On the ``cfg_clk`` side, the write flag, address and write data, the register that delays the request level, and the acknowledge synchronizer have no reset. The pass-through flops have no reset. The minimum lengths (16 ``clk`` cycles for ``rst_n``, 4 ``cfg_clk`` cycles for ``cfg_rst_n``) cover the two-edge synchronization of each edge of the reset, one edge of synchronous reset, and the request level seen low by the other side's synchronizer after a ``cfg_rst_n``. Between two resets ``rst_n`` must be high at four ``clk`` edges at least (5 ``clk`` cycles at the pin, *Echo validator interface*, section Clocks and resets): the synchronizer's two edges, the one of ``access_live``, and the edge at which a held request is performed. ``cfg_rst_n`` needs no such time. Its side of the port recovers from each reset on its own, because a request level raised between two resets is lowered by the second and the request is performed again after it, as after a single reset (the last trials of bench run ``reset_both``, with one to four ``cfg_clk`` edges high).

Pass-through
------------

``pt_in_*`` reach ``pt_out_*`` after exactly two ``clk`` edges, with no logic but the buffers that the flow adds. Stage one is placed at the west edge and stage two at the east edge, in the pass-through band.

Clock structure
---------------

``clk`` enters at the centre of the north edge and drives one tree of ``BUFx12_ASAP7_75t_L`` buffers. Gated groups hang from it behind ``ICGx1_ASAP7_75t_R`` cells whose test enable is ``scan_en``. The tree builder places the clock gates on a tree of their own that arrives early by the gate's delay and its subtree, so that gated and ungated registers are balanced. The tree's buffers are not kept off the SRAMs during synthesis of the tree but legalized afterwards, because buffers moved off the SRAM outlines ended up to 40 um from their sinks and broke the 60 ps clock-slew limit.

Each SRAM clock pin is driven by its bank's clock gate and a ``BUFx12_ASAP7_75t_L`` placed in its channel beside the pin, because the SRAM's 25 fF clock pin on a shared leaf would break the clock-slew limit. The pin is then balanced with the registers: delay buffers ahead of the pin's buffer, or a move of the bank's gate one level up the tree, bring its arrival to within 12 ps of the registers' mean arrival at the slow corner. The SRAM's 50 ps hold on every input is then met by delay cells (``HB1xp67`` to ``HB4xp67``) in the channels, which are used for hold repair only. Hold on the routed database is repaired to 10 ps past zero. Release 1.0's final database, repaired to 5 ps on estimated parasitics, held at FF by only +0.9 ps in the flow's extraction and +1.1 ps in sign-off, so 5 ps of the margin covers the spread between estimated and extracted parasitics and 5 ps is kept. Port registers on the west and east edges are balanced within 30 ps of the mean arrival. ``cfg_clk`` has a small tree at the north-east corner.

Floorplan
---------

The die is a rectangle of 1.3:1 with the long side east-west and a core margin of 1.08 um. Its height is a multiple of 0.54 um, so that the width falls on the 0.054 um placement grid. Each configuration's outline is the die on that grid whose core the synthesized cells and SRAMs of its frozen RTL fill nearest 53%, as the floorplan reads them:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cells and SRAMs
     - Die
     - Core
     - Utilization
   * - ``echo_validator``
     - 11,234 um2 (trial placement at b89e8ab)
     - 168.48 x 129.60 um
     - 166.32 x 127.44 um
     - 53.00%
   * - ``echo_validator_full``
     - 11,180.9 um2 (1820f84)
     - 167.778 x 129.06 um
     - 165.618 x 126.90 um
     - 53.20%, against 52.75% on the next larger die

Both outlines are frozen. The floorplan reads its configuration's outline as its input (``DIE_WIDTH`` and ``DIE_HEIGHT``) and only reports the utilization, and the floorplan check fails on any other outline. The regions are derived from the data flow: the pass-through band along the south edge, the intake, peak buffer, pair array and selector in the west, the eight SRAMs in the middle as four mirrored bank pairs (up banks north, down banks south) with the address, write-data and read-capture registers in the shared channel of each pair, and the reject check, recalibration, record output and register port in the east. The ``pt_`` pins are placed in bit order at a pitch of two M4 tracks (0.096 um), at the same heights on the west and east edges, which sets the band's height. The streams' pins are in the middle of the west edge, the ``rec_`` pins in the middle of the east edge, and the register port, scan, clocks and resets on the north edge. Signals route on M2 to M7, and M8 and M9 carry power. The flow scripts hold the coordinates, and the placed design is checked against them in CI.

Test structures
---------------

Every flop is a scan flop (``SDFH``) except those of the reset synchronizers. The ASAP7 scan flop has only an inverted output, so each flop inverts the shifted bit and a chain of odd length returns its pattern inverted. There are eight chains, stitched after detailed placement:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Order
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - seven vertical stripes of equal flop count, west to east, each down its west half and back up its east half in bands of rows
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - every ``cfg_clk`` flop

The ``clk`` chains differ in length by at most one flop. No chain ends on a flop that captures a crossing or on a synchronizer's first stage, because ``scan_out`` would then be a second load of the first stage. ``scan_en`` drives every scan enable and every clock gate's test enable, so all clock gates pass the clock in shift. No clock gate covers the pass-through or a port register. ``scan_mode`` is read by no cell: no scanned flop has an asynchronous reset, and the reset synchronizers are not scanned, so no test multiplexer is needed.

Register cloning
----------------

The issue stage broadcasts each up peak to all ``PEAKS`` pair units (13 or 20), so its registers (``issue_up_bin``, ``issue_up_power``, the active window thresholds, ``issue_ratio_shift``) drive several hundred loads after synthesis. No flop of the pair array or selector, and no flop feeding them, may drive more than 24 loads. The flow clones such flops after global placement: the loads (counted through buffers, each inverter counted once) are split by location into groups of at most 20, and each copy is placed between the original and its group's centre according to the placed slack on its input and output. The clone map lists every copy with its loads and place.

The down-peak bank select is copied in the RTL instead. Each down peak has two registers of its own in ``peak_buffer``, ``down[j].bin_bank`` for the bin and ``down[j].power_bank`` for the power, which drive 14 and 16 multiplexer selects respectively. A ``keep`` attribute stops synthesis from merging them back into one register. They replace the single ``pair_bank``, which switched all ``30 x PEAKS`` multiplexers, so the flow's cloning no longer needs to copy the bank select.

RTL freeze
----------

Each configuration's RTL is frozen together with its outline. ``echo_validator`` was frozen at commit b89e8ab with a die of 168.48 x 129.60 um (21,835 um2, aspect 1.3000) at 53% starting utilization. ``echo_validator_full`` was frozen at commit 1820f84 with a die of 167.778 x 129.06 um (21,653.4 um2, aspect 1.3000) at 53.20%. Later RTL changes need a reason from a report, a review or a failing test. The floorplan takes the outline as its input, so a later change moves the utilization and not the outline.

Four changes after the freeze of ``echo_validator`` reach its netlist, and the third and fourth reach that of ``echo_validator_full`` too. The first (commit ba7fd37) is in release 1.0. The whole sign-off run of the frozen design missed setup at SS by 48.2 ps, every miss running from the peak buffer's ``channel`` register through the entry select and the issue multiplexer (30 logic levels) into ``issue_up_bin`` and ``issue_up_power``. The select had been computed from ``complete`` in the same cycle and indexed the 26 up entries through a shifter. The up-entry select is now a one-hot register (``issue_pick``) loaded from the next state of ``issue_bank`` and ``issue_step``, so the step multiplexer is an AND-OR of flops, and ``complete`` drives only the final 2:1 multiplexer between it and entry 0 of the bank being written. No port sees the change: the cycle timing, the record latency (13 cycles) and the throughput are unchanged. The shifter had been about 13,700 of the 45,223 synthesized cells, so the placed count fell well below the planned 48,000 (see the README), and the outline stayed as frozen.

The second (commit 8124a4e) came with the full configuration, which was frozen after it, and is not in release 1.0. The placed trial at ``PEAKS`` = 16 had the single down-peak bank select ``pair_bank`` into every consistency bit over 28 levels. The select is now held as two kept copies per down peak (see Register cloning). A k-induction proof at ``PEAKS`` = 13 and 20 (``make bank-select-equiv``, in CI) shows every copy equal to the single select in every reachable state and every output of ``peak_buffer`` unchanged in every cycle, so no port sees the change.

The third (commit ac0ec0b) mends the register port and the peak intake in both configurations, and the ports see it. ``CONTROL.hold`` now selects a held set copied by the write that sets it, a discarded peak set is counted for framing, the ``clk`` side takes one registered decision to perform, and the request data hold until two ``cfg_clk`` edges after the request level falls (see Register port and crossings, Resets, and the design review, rows S3 and S5 to S7). It adds 197 flops and one clock gate, and both configurations were laid out again from it.

The fourth (commit ebac87b) makes both reset synchronizers synchronize the fall of their reset as well as its rise, in both configurations (see Resets, and the design review, row S3). It adds no flop. The cycles at which a reset takes effect at the ports move by two edges of its clock, and the cycles of the release are as they were (*Echo validator interface*, section Resets). The ports are otherwise unchanged.
