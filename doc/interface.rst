Echo validator interface
========================

The echo validator takes the beat spectra of four adjacent lidar channels on one AXI4-Stream and their CFAR peaks on a second, pairs every up-chirp peak with a down-chirp peak, checks both against the stored spectra, and emits one 64-bit record for each up peak. Thresholds, gains and offsets are set through a request/acknowledge register port. A 257-bit raw-sample bus passes through the block on two register stages. This document gives everything that is seen at the ports and registers. The block is built in two configurations, which differ at the ports and registers only in the parameter ``PEAKS`` (peaks per chirp per channel): 13 in ``echo_validator`` (release 1.0) and 20 in ``echo_validator_full``. Numbers that depend on ``PEAKS`` are given as a rule with their values at 13 and 20.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - compute clock, 1.0 GHz, rising edge
   * - ``rst_n``
     - in
     - compute reset, asserted low, asynchronous
   * - ``cfg_clk``
     - in
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - register-port reset, asserted low, asynchronous

Both clocks must run while either reset is asserted. ``rst_n`` must be held low for at least 16 ``clk`` cycles (3.2 ``cfg_clk`` cycles), and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles (20 ``clk`` cycles). Between two resets, ``rst_n`` must stay high for at least 5 ``clk`` cycles, so that the block takes it high at four ``clk`` edges or more. ``cfg_rst_n`` has no such limit. The two resets may be asserted alone or together, in any order.

Outside a reset, ``cfg_clk`` may be stopped between register accesses, while ``reg_req`` and ``reg_ack`` are both low. ``clk`` may be stopped while the block is idle, that is while ``spec_tvalid`` and ``peak_tvalid`` are low, every record of the peak sets transferred so far has been emitted, and ``reg_req`` and ``reg_ack`` are low. No register request may be raised until ``clk`` runs again, and the pass-through holds its two stages meanwhile. Neither clock may be stopped at any other time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``spec_tvalid``
     - 1
     - in
     - ``clk``
     - spectrum beat valid
   * - ``spec_tready``
     - 1
     - out
     - ``clk``
     - spectrum beat accepted when high with ``spec_tvalid``
   * - ``spec_tdata``
     - 64
     - in
     - ``clk``
     - one bin of the four channels
   * - ``spec_tuser``
     - 8
     - in
     - ``clk``
     - point number
   * - ``spec_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a point
   * - ``peak_tvalid``
     - 1
     - in
     - ``clk``
     - peak beat valid
   * - ``peak_tready``
     - 1
     - out
     - ``clk``
     - peak beat accepted when high with ``peak_tvalid``
   * - ``peak_tdata``
     - 32
     - in
     - ``clk``
     - one peak
   * - ``peak_tuser``
     - 8
     - in
     - ``clk``
     - point number
   * - ``peak_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a peak set
   * - ``rec_valid``
     - 1
     - out
     - ``clk``
     - record valid for one cycle, no ready
   * - ``rec_data``
     - 64
     - out
     - ``clk``
     - record
   * - ``pt_in_valid``
     - 1
     - in
     - ``clk``
     - pass-through valid
   * - ``pt_in_data``
     - 256
     - in
     - ``clk``
     - pass-through data (eight 16-bit I/Q channels)
   * - ``pt_out_valid``
     - 1
     - out
     - ``clk``
     - ``pt_in_valid`` delayed by two cycles
   * - ``pt_out_data``
     - 256
     - out
     - ``clk``
     - ``pt_in_data`` delayed by two cycles
   * - ``reg_req``
     - 1
     - in
     - ``cfg_clk``
     - register request level
   * - ``reg_write``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``cfg_clk``
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``cfg_clk``
     - acknowledge level
   * - ``reg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - both
     - scan chain inputs (chain 7 on ``cfg_clk``)
   * - ``scan_out``
     - 8
     - out
     - both
     - scan chain outputs

Every output is driven by a flip-flop, and every input is captured by a flip-flop, so the block adds no combinational path from port to port.

Spectrum stream
---------------

A point is 1,024 beats. Beats 0 to 511 carry up-chirp FFT indices 0 to 511 and beats 512 to 1,023 the down-chirp indices 0 to 511, with ``spec_tlast`` on beat 1,023 only. Index 0 to 255 is bin 0 to 255, and index 256 to 511 is bin -256 to -1 (index ``i`` is bin ``i - 512``). Channel ``c`` (0 to 3) is in ``spec_tdata[16c+15:16c]`` as an unsigned linear power. ``spec_tuser`` carries the point number, which rises by one (modulo 256) from point to point. Only the first beat's ``spec_tuser`` is read.

The block holds two spectra. A point is loaded into a free buffer, and ``spec_tready`` is low at the start of a point while neither buffer is free. Within a point, and while beats are discarded after a missing ``spec_tlast`` or after ``rst_n``, ``spec_tready`` stays high. With a free buffer, ``spec_tready`` stays high across a point boundary, so a stream that is never idle delivers one point every 1,024 cycles.

Peak stream
-----------

A peak set is ``8 x PEAKS`` beats (104 at 13, 160 at 20): for channel 0, then 1, 2 and 3, its ``PEAKS`` up peaks (up index 0 to ``PEAKS``-1) and then its ``PEAKS`` down peaks, with ``peak_tlast`` on the last beat only.

.. list-table::
   :header-rows: 1

   * - Bits of ``peak_tdata``
     - Field
   * - 13:0
     - bin, two's complement with 5 fraction bits (-256.0 to +255.96875)
   * - 29:14
     - power, unsigned; 0 marks an empty slot
   * - 31:30
     - ignored, sent as zero

``peak_tuser`` carries the point number of the spectrum that the set belongs to. Only the first beat's ``peak_tuser`` is read. ``peak_tready`` is low at the start of a set until the set is matched (taken for its point or discarded, see Matching below), and high from the cycle after that. The set's first beat is compared with the loaded buffers in every cycle from cycle ``f + 1`` until the set is matched, where ``f`` is the first cycle in which the beat is valid (``peak_tvalid`` high). The set is therefore matched in cycle ``f + 1`` if its point, or a newer one, is loaded then, and otherwise in the first later cycle in which one is. Within a set, and while beats are discarded, ``peak_tready`` stays high. It falls only after a beat with ``peak_tlast``, which ends the set or the discard.

Records
-------

Every accepted up peak of a matched set gives exactly one record, in stream order (channel 0 up peak 0 first), so a complete set gives ``4 x PEAKS`` records (52 at 13, 80 at 20). ``rec_valid`` is high for one cycle per record, and ``rec_data`` is then:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 14:0
     - range
     - up bin plus down bin, two's complement, 5 fraction bits
   * - 29:15
     - Doppler
     - down bin minus up bin, two's complement, 5 fraction bits
   * - 45:30
     - reflectivity
     - unsigned, saturated
   * - 47:46
     - channel
     - 0 to 3
   * - 52:48
     - up index
     - 0 to ``PEAKS``-1 (12 at 13, 19 at 20)
   * - 57:53
     - down index
     - 0 to ``PEAKS``-1 (12 at 13, 19 at 20); 0 when unpaired
   * - 58
     - unpaired
     - no down peak was paired
   * - 59
     - empty
     - the up peak's power is zero
   * - 60
     - up image
     - the up peak is an image
   * - 61
     - down image
     - the down peak is an image
   * - 62
     - up crosstalk
     - the up peak is crosstalk
   * - 63
     - down crosstalk
     - the down peak is crosstalk

An empty up peak has the empty and unpaired flags set and every other field zero except channel and up index. A non-empty up peak with no pair has the unpaired flag set, range, Doppler, reflectivity and down index zero, the down flags zero, and its up flags evaluated. A paired up peak has every field evaluated. Rejection does not undo a pairing.

Timing of records
~~~~~~~~~~~~~~~~~

Let cycle ``n`` be the cycle in which the last beat of a channel (its last down peak) is transferred (``peak_tvalid`` and ``peak_tready`` both high). The record of that channel's up peak ``i`` has ``rec_valid`` high in cycle ``n + 13 + 2i``. The latency of a channel's first record is therefore exactly 13 cycles, the same for every channel and every point, within the bound of 14. ``rec_valid`` is low in every other cycle, and ``rec_data`` is zero whenever ``rec_valid`` is low.

Function
--------

Pairing
~~~~~~~

The up peaks of a channel are paired one at a time, in index order, against the channel's ``PEAKS`` down peaks. For up peak ``u`` (bin ``Bu``, power ``Pu``) and down peak ``d`` (bin ``Bd``, power ``Pd``), with bins taken as integers in units of 1/32 bin:

- range ``R = Bu + Bd`` and Doppler ``D = Bd - Bu``, both 15-bit and exact;
- ``d`` is consistent with ``u`` when ``Pu`` and ``Pd`` are both non-zero, ``RANGE_MIN <= R <= RANGE_MAX``, ``DOPPLER_MIN <= D <= DOPPLER_MAX`` (signed compares), ``Pd <= Pu x 2^RATIO_SHIFT`` and ``Pu <= Pd x 2^RATIO_SHIFT``;
- among the consistent down peaks that no earlier up peak of the same channel has claimed, the one with the least ``|Pu - Pd|`` wins, and of equal differences the lower down index wins;
- the winner is claimed for the rest of the channel. Claims never carry from one channel or point to the next.

If no down peak qualifies, the up peak is unpaired and claims nothing.

Lookup bin
~~~~~~~~~~

A peak's lookup bin is its bin rounded half up to an integer, ``L = floor((B + 16) / 32)``, from -256 to +256, where +256 wraps to -256. The mirror of bin ``L`` is ``-L``. Bins 0 and -256 are their own mirrors, and the image test never marks them.

Rejection
~~~~~~~~~

The tests read the stored spectrum of the peak's own chirp (up peaks the up-chirp spectrum, down peaks the down-chirp spectrum) of the point that the set was matched to. ``S(c, L)`` is channel ``c``'s stored power at bin ``L``.

- Image: a peak of channel ``c`` at lookup bin ``L`` (not 0 or -256) is an image when ``S(c, -L) x 2^IMAGE_SHIFT > S(c, L)``.
- Crosstalk: a peak of channel ``c`` at lookup bin ``L`` is crosstalk when ``S(c-1, L) > S(c, L)`` or ``S(c+1, L) > S(c, L)``, for the neighbours that exist within the group (channel 0 has only channel 1, channel 3 only channel 2).

Recalibration
~~~~~~~~~~~~~

Reflectivity is computed for a paired up peak from its range ``R`` (15-bit two's complement, units of 1/32 bin), the up peak's power ``Pu``, and the channel's gain ``G`` (unsigned Q1.15) and offset ``O`` (16-bit two's complement). ``rnd(x, k)`` is ``floor((x + 2^(k-1)) / 2^k)``, rounding half up.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Range
   * - range squared
     - ``Q1 = rnd(R x R, 13)``, units of 8 bin squared
     - 0 to 32,768
   * - times power
     - ``Q2 = rnd(Q1 x Pu, 16)``
     - 0 to 32,768
   * - times gain
     - ``Q3 = rnd(Q2 x G, 15)``
     - 0 to 65,535
   * - offset
     - ``reflectivity = min(max(Q3 + O, 0), 65535)``
     - 0 to 65,535

Every product fits its 16 bits, so only the final sum saturates. The products must be taken in this order, because rounding after each product makes the result depend on the order. An unpaired or empty up peak has reflectivity zero, not the offset.

Matching, buffers and framing
-----------------------------

Each spectrum buffer is free, loading, loaded or checking, and holds the number of its point. A point's first beat takes a free buffer (loading), while a point of one beat, whose only beat carries ``spec_tlast``, needs a free buffer to be accepted but takes none. The beat with ``spec_tlast`` at position 1,023 makes it loaded from the second cycle after the one in which that beat is transferred.

When a peak set's first beat arrives with number ``p``, the loaded buffers are compared with ``p`` by the 8-bit difference ``p - n`` modulo 256, read as two's complement:

- a loaded buffer with ``n = p`` is taken for the set (checking);
- a loaded buffer older than the set (difference 1 to 127) is freed without records and sets ``STATUS.spec_dropped``;
- if every loaded buffer is newer than the set (difference -128 to -1), the set is taken and discarded without records and sets ``STATUS.peak_dropped``. Its beats are counted as those of any other set (see Framing errors) but not stored;
- otherwise (no loaded buffer) the set waits with ``peak_tready`` low.

A checked buffer is freed once the last record of its set has been emitted. With set ``n``'s last beat transferred in cycle ``m`` and no other cause to wait, ``spec_tready`` is high for that buffer's next point from cycle ``m + 2 x PEAKS + 12``. The spectrum stream is therefore never stalled when each peak set's last beat is transferred no more than ``1013 - 2 x PEAKS`` cycles (987 at 13, 973 at 20) after its spectrum's last beat. Counted in the same way, ``spec_tready`` is high for the next point of a buffer freed by ``STATUS.spec_dropped`` from cycle ``c + 2``, where ``c`` is the cycle in which the set's first beat is compared with it.

Framing errors
~~~~~~~~~~~~~~

A point whose ``spec_tlast`` comes before beat 1,023, or not on beat 1,023, is a framing error. It gives no records, the buffer that it took is freed, and ``STATUS.spec_framing`` is set. With the beat that makes the error (the one with the early ``spec_tlast``, or beat 1,023 without it) transferred in cycle ``e``, ``spec_tready`` is high for the buffer's next point from cycle ``e + 1`` after a point of one beat and from cycle ``e + 3`` after any other, unless another cause makes it wait. After an early ``spec_tlast`` the next beat starts a new point. After a missing one, beats are discarded up to and including the next beat with ``spec_tlast``, and ``STATUS.spec_discard`` is set.

A peak set whose ``peak_tlast`` comes before its last beat, or is missing on it, is a framing error and sets ``STATUS.peak_framing``, whether the set was taken for its point or is being discarded. In a set taken for its point, channels whose last beat came before the error beat give their records as usual. The channel that holds the error beat gives none, and neither do later ones. With the last beat of the last channel that gives records transferred in cycle ``m`` and the error beat in cycle ``x``, ``spec_tready`` is high for the buffer's next point from cycle ``m + 2 x PEAKS + 12`` or ``x + 14``, whichever is later, or from cycle ``x + 14`` if the set gives no records, unless another cause makes it wait. After a missing ``peak_tlast``, beats are discarded up to and including the next beat with ``peak_tlast``, and ``STATUS.peak_discard`` is set.

Each discard flag is set once, when its discard starts. Beats that are still being discarded after software has cleared the flag do not set it again.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds all four until ``reg_ack`` is high. It then lowers ``reg_req``, and ``reg_ack`` falls after that. A new request may be raised once ``reg_ack`` is low. ``reg_ack`` rises within 8 ``cfg_clk`` cycles of ``reg_req`` and falls within 8 of its fall. The ``clk`` side performs no access and does not lower its acknowledge at the ``clk`` edges of a reset of ``rst_n`` given in Resets, so when ``rst_n`` is low during a count, that count starts at the rise of ``rst_n``. For a request performed again after ``cfg_rst_n`` (see Resets), the count starts at the rise of ``cfg_rst_n``, or at the later rise when both resets were asserted. For a read, ``reg_rdata`` holds the register's value from the rise of ``reg_ack`` until the next read's acknowledge. A write leaves ``reg_rdata`` unchanged.

A write takes effect in the programmed registers when the ``clk`` side performs it, before ``reg_ack`` rises.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as zero and ignore writes, and are acknowledged like the others. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CONTROL``
     - 0 ``hold``
     - read/write
     - 0
     - while 1, a buffer that starts loading takes the held set instead of the programmed registers. The held set is a copy of the programmed registers taken by the write that sets ``hold`` (a write of 1 while ``hold`` is 0).
   * - 0x01
     - ``STATUS``
     - 0 ``spec_discard``, 1 ``spec_framing``, 2 ``peak_discard``, 3 ``peak_framing``, 4 ``spec_dropped``, 5 ``peak_dropped``
     - read, write 1 to clear
     - 0
     - sticky error flags. A flag is set at the ``clk`` edge after the one that accepts the beat that causes it, and a drop flag at the end of the cycle in which the set's first beat is compared with the loaded buffer that causes it (see Peak stream). A flag set in the same cycle as its clear stays set.
   * - 0x02
     - ``RANGE_WINDOW``
     - 14:0 ``RANGE_MIN``, 30:16 ``RANGE_MAX``
     - read/write
     - 0x3FFF_4000
     - range window, two's complement, 5 fraction bits
   * - 0x03
     - ``DOPPLER_WINDOW``
     - 14:0 ``DOPPLER_MIN``, 30:16 ``DOPPLER_MAX``
     - read/write
     - 0x3FFF_4000
     - Doppler window, two's complement, 5 fraction bits
   * - 0x04
     - ``SHIFTS``
     - 3:0 ``RATIO_SHIFT``, 11:8 ``IMAGE_SHIFT``
     - read/write
     - 0x0000_0304
     - power-ratio and image shifts
   * - 0x05
     - ``INFO``
     - 7:0 ``PEAKS``
     - read only
     - ``PEAKS`` (0x0000_000D at 13, 0x0000_0014 at 20)
     - peaks per chirp
   * - 0x08 + c
     - ``CHANNEL0`` to ``CHANNEL3``
     - 15:0 ``GAIN``, 31:16 ``OFFSET``
     - read/write
     - 0x0000_8000
     - channel ``c``'s gain (unsigned Q1.15) and offset (two's complement)

Active register sets
~~~~~~~~~~~~~~~~~~~~

The windows, shifts, gains and offsets that a point is checked with are an active set, taken at the clock edge that accepts the point's first spectrum beat. Each spectrum buffer has its own set, and every record of a point uses that point's set only, however the registers change meanwhile. While ``CONTROL.hold`` is 0, the set is taken from the programmed registers, and a write performed by the ``clk`` side before that edge is in the set, while one performed at or after it is not. Because the point boundary is not visible on the register port, software that changes several registers during traffic sets ``CONTROL.hold`` first, writes the registers, and clears ``hold`` again. Writes while ``hold`` is 1 change the programmed registers, which read back the new values, but not the held set. Every point therefore uses either the values programmed before ``hold`` was set or those programmed before it is cleared. ``CONTROL`` and ``STATUS`` act at once and are in no set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register write and the first beat of a point in the same cycle
     - either outcome, decided by the edge at which the ``clk`` side performs the write (see Active register sets)
   * - two up peaks of one channel prefer the same down peak
     - the lower up index claims it; the later one takes its next choice or is unpaired
   * - the last up peaks of one channel and the first of the next prefer the same down index
     - no effect; claims are per channel
   * - a spectrum's first beat while its buffer is still emitting records of the previous set
     - the beat waits with ``spec_tready`` low until the last record has left
   * - a hardware flag set and a ``STATUS`` clear in the same cycle
     - the flag stays set
   * - a peak set matched to a buffer while a newer spectrum completes loading into the other buffer
     - no effect on the set in progress

Resets
------

Both reset pins are asynchronous inputs. Each is synchronized inside the block on its fall and on its rise, so a domain enters and leaves reset at an edge of its clock. The clock edges below are counted at the pins. A fall or rise that meets the setup arc which the timing models give the reset pin against its clock is counted from that edge, and one that lands close to it may be counted from that edge or the next, as with any synchronized input. After power-up, the state of a domain is not defined until its clock has sampled its reset low at two edges.

``rst_n`` alone clears the compute domain: both spectrum buffers (free), the peak buffer and the pipeline, the programmed registers and active sets (to their reset values) and ``STATUS``. Records in flight are lost: ``rec_valid`` is low from the cycle after the third ``clk`` edge at which ``rst_n`` is low. ``spec_tready`` and ``peak_tready`` are low from the third ``clk`` edge at which ``rst_n`` is low, and rise at the third ``clk`` edge at which ``rst_n`` is high again. Each intake then discards beats up to and including the next beat with ``tlast``, because it cannot know where the stream stands. Both ``discard`` flags in ``STATUS`` are set at the third ``clk`` edge at which ``rst_n`` is high, with the ready outputs and before any beat. The stored spectra are not cleared, but they can only be read after they are loaded again. The pass-through has no reset and keeps running.

A register access that the ``clk`` side performs before ``rst_n`` falls, or at the first, second or third ``clk`` edge at which it is low, completes. A read performed at any of these edges returns the registers as they stood before the reset, and a write performed at any of them is overwritten by the reset. From the fourth ``clk`` edge at which ``rst_n`` is low to the third at which it is high again, the ``clk`` side performs no access and does not lower its acknowledge. A request that the ``clk`` side has not yet performed is held until ``rst_n`` has risen and is performed at the fourth ``clk`` edge at which ``rst_n`` is high at the earliest, so it reads or writes the registers after reset. ``reg_ack`` never rises for an access that was not performed.

The cycles above need ``rst_n`` high at four or more ``clk`` edges between two resets, which the 5-cycle limit in Clocks and resets gives with one edge to spare for a rise that lands close to an edge. The compute domain follows both edges of ``rst_n`` two ``clk`` edges late, so with ``rst_n`` high at fewer edges it runs for as many cycles while ``rst_n`` is already low again. The ready outputs are then high in those cycles, and a request held across the first reset can be performed inside the second one and its write lost.

``cfg_rst_n`` alone clears the ``cfg_clk`` side of the register port. ``reg_ack`` and ``reg_rdata`` are low from the third ``cfg_clk`` edge at which it is low, and a read acknowledged at the first or second such edge carries its whole word. After the reset, ``reg_ack`` stays low until the next access is acknowledged, and ``reg_rdata`` until the next read is. A request held high across it is performed again after it ends (a write is written twice). If ``cfg_rst_n`` falls while ``rst_n`` is low and a request is held high, the request is treated as after ``cfg_rst_n`` alone. It is performed after both resets have ended, a second time if the ``clk`` side had already performed it. A request raised in the first cycle after ``cfg_rst_n`` rises is performed normally. The compute domain is not affected.

The scan ports
--------------

In functional mode ``scan_en`` and ``scan_mode`` must be 0, and ``scan_in`` is ignored. Each ``scan_out`` then carries the inverted state of the last flip-flop of its chain, so it is known after reset but its value is not specified. The RTL has no chains and holds ``scan_out`` low. In shift mode both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, and every flip-flop but those of the reset synchronizers is on one of eight chains, seven on ``clk`` and one on ``cfg_clk``.
