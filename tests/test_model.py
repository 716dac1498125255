#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import echo_validator_model as m


# rounding half up
assert m.rnd(3, 1) == 2
assert m.rnd(5, 2) == 1
assert m.rnd(6, 2) == 2
assert m.rnd(-3, 1) == -1

# lookup bins, with the wrap of +256
assert m.lookup_bin(15) == 0
assert m.lookup_bin(16) == 1
assert m.lookup_bin(-16) == 0
assert m.lookup_bin(-17) == -1
assert m.lookup_bin(8175) == 255
assert m.lookup_bin(8176) == -256
assert m.lookup_bin(8191) == -256
assert m.lookup_bin(-8192) == -256
assert m.lookup_bin(-8177) == -256
assert m.lookup_bin(-8176) == -255
assert m.spectrum_index(-256) == 256
assert m.spectrum_index(-1) == 511

# products in order: 100 bins of range, power 1000, gain 0.5
# q1 = 3200^2 / 2^13 = 1250, q2 = 1250 * 1000 / 2^16 = 19.07 -> 19, q3 = 19 / 2 = 9.5 -> 10
assert m.reflectivity(3200, 1000, 0x4000, 0) == 10
assert m.reflectivity(3200, 1000, 0x8000, 0) == 19
assert m.reflectivity(-3200, 1000, 0x8000, -5) == 14

# small power: q1 = 1250, q2 = 1250 * 3 / 2^16 = 0.057 -> 0
assert m.reflectivity(3200, 3, 0x8000, 7) == 7

# largest products and saturation
assert m.reflectivity(-16384, 65535, 0xFFFF, 0) == 65535
assert m.reflectivity(-16384, 65535, 0xFFFF, 0x7FFF) == 65535
assert m.reflectivity(3200, 1000, 0x8000, -32768) == 0

# self-mirror bins are never images
spectrum = m.Spectrum()
for channel in range(4):
    spectrum.up[channel][0] = 100
    spectrum.up[channel][256] = 100
    spectrum.up[channel][5] = 100
    spectrum.up[channel][507] = 13
assert not m.is_image(spectrum, "up", 0, 0, 3)
assert not m.is_image(spectrum, "up", 0, -256, 3)
assert m.is_image(spectrum, "up", 0, 5, 3)
assert not m.is_image(spectrum, "up", 0, 5, 2)
assert m.is_image(spectrum, "up", 0, -5, 0)

# crosstalk only from neighbours inside the group
spectrum.up[3][7] = 50
spectrum.up[2][7] = 40
spectrum.up[0][7] = 60
assert m.is_crosstalk(spectrum, "up", 2, 7)
assert not m.is_crosstalk(spectrum, "up", 3, 7)
assert m.is_crosstalk(spectrum, "up", 1, 7)
assert not m.is_crosstalk(spectrum, "up", 0, 7)

# claims and ties
settings = m.Settings(m.RESET_VALUES)
ups = [m.Peak(100, 1000), m.Peak(120, 1000), m.Peak(140, 1000)]
downs = [m.Peak(300, 990), m.Peak(310, 1010), m.Peak(0, 0)]
assert m.pair_channel(ups, downs, settings) == [0, 1, None]

# power ratio at the shift's limit
ups = [m.Peak(0, 100)]
assert m.pair_channel(ups, [m.Peak(0, 1600)], settings) == [0]
assert m.pair_channel(ups, [m.Peak(0, 1601)], settings) == [None]

# record packing
word = m.pack_record({"channel": 2, "up_index": 15, "empty": 1, "unpaired": 1})
assert word == (2 << 46) | (15 << 48) | (1 << 58) | (1 << 59)
word = m.pack_record({"channel": 0, "up_index": 0, "range": -1, "doppler": -16383,
                      "reflectivity": 65535, "down_index": 31, "down_crosstalk": 1})
assert word == 0x7FFF | (0x4001 << 15) | (0xFFFF << 30) | (31 << 53) | (1 << 63)

# register map
block = m.EchoValidator()
assert block.read(m.STATUS) == m.SPEC_DISCARD | m.PEAK_DISCARD
block.write(m.STATUS, m.SPEC_DISCARD)
assert block.read(m.STATUS) == m.PEAK_DISCARD
block.write(m.SHIFTS, 0xFFFFFFFF)
assert block.read(m.SHIFTS) == 0x0F0F
block.write(m.INFO, 0)
assert block.read(m.INFO) == 13
block.write(0x47, 5)
assert block.read(0x47) == 0

# both configurations: full sets, the last slots and a short set
for peaks in (13, 20):
    block = m.EchoValidator(peaks)
    assert block.read(m.INFO) == peaks
    block.spectrum_beat(0, 0, True)
    block.peak_beat(0, 0, True, None)
    for beat in range(m.BEATS_PER_POINT):
        block.spectrum_beat(0, 5, beat == m.BEATS_PER_POINT - 1)
    ups = [m.Peak(100 * i, 1000 + 10 * i) for i in range(peaks)]
    downs = list(reversed([m.Peak(100 * i + 50, 1000 + 10 * i) for i in range(peaks)]))
    words = [p.word() for p in ups + downs] * 4
    for position, word in enumerate(words):
        block.peak_beat(word, 5, position == len(words) - 1, 1)
    fields = [m.unpack_record(record) for tag, record in block.records]
    assert len(fields) == 4 * peaks
    assert [f["channel"] for f in fields] == [c for c in range(4) for _ in range(peaks)]
    assert [f["up_index"] for f in fields] == list(range(peaks)) * 4
    assert [f["down_index"] for f in fields] == list(reversed(range(peaks))) * 4
    assert not any(f["unpaired"] for f in fields)
    assert block.free_buffers() == 2

    for beat in range(m.BEATS_PER_POINT):
        block.spectrum_beat(0, 6, beat == m.BEATS_PER_POINT - 1)
    for position, word in enumerate(words[:-1]):
        block.peak_beat(word, 6, position == len(words) - 2, 2)
    assert len(block.records) == 4 * peaks + 3 * peaks
    assert block.read(m.STATUS) & m.PEAK_FRAMING
    assert block.free_buffers() == 2


def channels(gain, offsets):
    return {m.CHANNEL0 + c: gain | (offset & 0xFFFF) << 16 for c, offset in enumerate(offsets)}


def program(block, values):
    for address, data in values.items():
        block.write(address, data)


def load_point(block, number):
    for beat in range(m.BEATS_PER_POINT):
        block.spectrum_beat(0, number, beat == m.BEATS_PER_POINT - 1)
    return next(b for b in block.buffers if b.state == "loaded" and b.number == number)


def active(buffer):
    return buffer.settings.gains, buffer.settings.offsets


def send_set(block, number, last_at, extra, tag):
    beats = 8 * block.peaks + extra
    for position in range(beats):
        last = position == last_at if last_at is not None else position == beats - 1
        block.peak_beat(0, number if position == 0 else 0, last, tag)
        if last:
            return


# the held copy
old = channels(0x4000, (10, 20, 30, 40))
new = channels(0x8000, (100, 200, 300, 400))
newest = channels(0xC000, (1000, 2000, 3000, 4000))
block = m.EchoValidator()
block.spectrum_beat(0, 0, True)
block.peak_beat(0, 0, True, None)
program(block, old)
assert active(load_point(block, 1)) == ([0x4000] * 4, [10, 20, 30, 40])
block.write(m.CONTROL, 1)
program(block, new)
block.write(m.CONTROL, 0)
block.write(m.CONTROL, 1)
program(block, newest)
assert block.read(m.CHANNEL0 + 3) == newest[m.CHANNEL0 + 3]
assert active(load_point(block, 2)) == ([0x8000] * 4, [100, 200, 300, 400])
block.write(m.CONTROL, 0)

# a second write of 1 under hold takes no new copy
block = m.EchoValidator()
block.spectrum_beat(0, 0, True)
block.write(m.CONTROL, 1)
program(block, new)
block.write(m.CONTROL, 1)
program(block, newest)
assert active(load_point(block, 3)) == ([0x8000] * 4, [0] * 4)
block.write(m.CONTROL, 0)
assert active(load_point(block, 4)) == ([0xC000] * 4, [1000, 2000, 3000, 4000])

# hold set after rst_n
block.reset_compute()
block.spectrum_beat(0, 0, True)
program(block, new)
block.write(m.CONTROL, 1)
program(block, newest)
assert active(load_point(block, 5)) == ([0x8000] * 4, [100, 200, 300, 400])

# a dropped set is framed beat by beat
for peaks in (13, 20):
    last = 8 * peaks - 1
    early = [0, 1, peaks, 2 * peaks - 1, 5 * peaks, 8 * peaks - 2]
    shapes = [(position, 0, 0x28) for position in early]
    shapes += [(None, extra, 0x2C) for extra in (1, 3, 8 * peaks + 2)] + [(last, 0, 0x20)]
    block = m.EchoValidator(peaks)
    block.spectrum_beat(0, 0, True)
    block.peak_beat(0, 0, True, None)
    for index, (last_at, extra, status) in enumerate(shapes):
        number = 10 + index
        load_point(block, number)
        block.write(m.STATUS, 0x3F)
        send_set(block, number - 1, last_at, extra, None)
        assert block.read(m.STATUS) == status, (peaks, last_at, extra)
        assert block.loaded_numbers() == [number]
        before = len(block.records)
        send_set(block, number, last, 0, index)
        assert len(block.records) == before + 4 * peaks
        assert block.read(m.STATUS) == status
        assert block.free_buffers() == 2

# accesses around rst_n
assert (m.RESET_EDGE, m.LAST_ACCESS_EDGE, m.READY_EDGE, m.FIRST_ACCESS_EDGE, m.CFG_RESET_EDGE) == (3, 3, 3, 4, 3)
before = 0x2345_6789 & m.WRITE_MASKS[m.DOPPLER_WINDOW]
for edge in range(m.FIRST_ACCESS_EDGE + 2):
    performed = edge <= m.LAST_ACCESS_EDGE
    block = m.EchoValidator()
    block.write(m.DOPPLER_WINDOW, before)
    value = block.reset_around_access(False, m.DOPPLER_WINDOW, None, edge)
    assert value == (before if performed else m.RESET_VALUES[m.DOPPLER_WINDOW]), edge
    assert block.read(m.DOPPLER_WINDOW) == m.RESET_VALUES[m.DOPPLER_WINDOW]
    block.write(m.STATUS, 0x3F)
    status = block.reset_around_access(False, m.STATUS, None, edge)
    assert status == (0 if performed else m.SPEC_DISCARD | m.PEAK_DISCARD), edge

    block = m.EchoValidator()
    assert block.reset_around_access(True, m.CHANNEL0 + 2, 0xFFFF_FFFF, edge) is None
    kept = 0xFFFF_FFFF if not performed else m.RESET_VALUES[m.CHANNEL0 + 2]
    assert block.read(m.CHANNEL0 + 2) == kept, edge

for peaks in (11, 21):
    try:
        m.EchoValidator(peaks)
    except ValueError:
        continue
    raise AssertionError(f"PEAKS of {peaks} accepted")

print("model checks passed")
