"""Bit-exact transaction-level model of the echo validator.

Events are applied in the order in which the block sees them: spectrum
beats, peak beats, register accesses performed by the clk side, and the
compute reset. Time is not modelled, so the caller must apply events in
an order that the stream timing makes certain. The reset edges below say
where a reset falls in that order.
"""

# peaks per chirp and channel: 13 in release 1.0, 12 to 20 are legal
DEFAULT_PEAKS = 13
PEAKS_RANGE = range(12, 21)
BEATS_PER_POINT = 1024

CONTROL = 0x00
STATUS = 0x01
RANGE_WINDOW = 0x02
DOPPLER_WINDOW = 0x03
SHIFTS = 0x04
INFO = 0x05
CHANNEL0 = 0x08

SPEC_DISCARD = 1 << 0
SPEC_FRAMING = 1 << 1
PEAK_DISCARD = 1 << 2
PEAK_FRAMING = 1 << 3
SPEC_DROPPED = 1 << 4
PEAK_DROPPED = 1 << 5

RESET_VALUES = {
    CONTROL: 0x0000_0000,
    RANGE_WINDOW: 0x3FFF_4000,
    DOPPLER_WINDOW: 0x3FFF_4000,
    SHIFTS: 0x0000_0304,
    CHANNEL0 + 0: 0x0000_8000,
    CHANNEL0 + 1: 0x0000_8000,
    CHANNEL0 + 2: 0x0000_8000,
    CHANNEL0 + 3: 0x0000_8000,
}

WRITE_MASKS = {
    CONTROL: 0x0000_0001,
    RANGE_WINDOW: 0x7FFF_7FFF,
    DOPPLER_WINDOW: 0x7FFF_7FFF,
    SHIFTS: 0x0000_0F0F,
    CHANNEL0 + 0: 0xFFFF_FFFF,
    CHANNEL0 + 1: 0xFFFF_FFFF,
    CHANNEL0 + 2: 0xFFFF_FFFF,
    CHANNEL0 + 3: 0xFFFF_FFFF,
}

SET_REGISTERS = (RANGE_WINDOW, DOPPLER_WINDOW, SHIFTS,
                 CHANNEL0, CHANNEL0 + 1, CHANNEL0 + 2, CHANNEL0 + 3)

# reset edges at the pins, counted from 1
# The nth clk edge at which rst_n is low or high again, and the nth cfg_clk edge at which
# cfg_rst_n is low. A beat taken before RESET_EDGE is processed, and the one at it is lost.
RESET_EDGE = 3
LAST_ACCESS_EDGE = 3
READY_EDGE = 3
FIRST_ACCESS_EDGE = 4
CFG_RESET_EDGE = 3


# arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def lookup_bin(bin_q5):
    bin_lookup = (bin_q5 + 16) >> 5
    return -256 if bin_lookup == 256 else bin_lookup


def spectrum_index(bin_lookup):
    return bin_lookup if bin_lookup >= 0 else bin_lookup + 512


def reflectivity(range_q5, power, gain, offset):
    q1 = rnd(range_q5 * range_q5, 13)
    q2 = rnd(q1 * power, 16)
    q3 = rnd(q2 * gain, 15)
    return min(max(q3 + offset, 0), 65535)


# peaks and spectra

class Peak:
    def __init__(self, bin_q5, power):
        self.bin = bin_q5
        self.power = power

    @classmethod
    def from_word(cls, word):
        return cls(signed(word, 14), (word >> 14) & 0xFFFF)

    def word(self):
        return (self.bin & 0x3FFF) | ((self.power & 0xFFFF) << 14)

    def __repr__(self):
        return f"Peak({self.bin}, {self.power})"


class Settings:
    """An active register set, decoded."""

    def __init__(self, registers):
        self.words = {address: registers[address] for address in SET_REGISTERS}
        self.range_min = signed(registers[RANGE_WINDOW], 15)
        self.range_max = signed(registers[RANGE_WINDOW] >> 16, 15)
        self.doppler_min = signed(registers[DOPPLER_WINDOW], 15)
        self.doppler_max = signed(registers[DOPPLER_WINDOW] >> 16, 15)
        self.ratio_shift = registers[SHIFTS] & 0xF
        self.image_shift = (registers[SHIFTS] >> 8) & 0xF
        self.gains = [registers[CHANNEL0 + c] & 0xFFFF for c in range(4)]
        self.offsets = [signed(registers[CHANNEL0 + c] >> 16, 16) for c in range(4)]


class Spectrum:
    """One stored point: powers by chirp, channel and FFT index."""

    def __init__(self):
        self.up = [[0] * 512 for _ in range(4)]
        self.down = [[0] * 512 for _ in range(4)]

    def store(self, beat, data):
        chirp = self.up if beat < 512 else self.down
        for channel in range(4):
            chirp[channel][beat % 512] = (data >> (16 * channel)) & 0xFFFF

    def power(self, chirp, channel, bin_lookup):
        table = self.up if chirp == "up" else self.down
        return table[channel][spectrum_index(bin_lookup)]


def is_image(spectrum, chirp, channel, bin_lookup, image_shift):
    if bin_lookup in (0, -256):
        return False
    own = spectrum.power(chirp, channel, bin_lookup)
    mirror = spectrum.power(chirp, channel, -bin_lookup)
    return (mirror << image_shift) > own


def is_crosstalk(spectrum, chirp, channel, bin_lookup):
    own = spectrum.power(chirp, channel, bin_lookup)
    for neighbour in (channel - 1, channel + 1):
        if 0 <= neighbour < 4 and spectrum.power(chirp, neighbour, bin_lookup) > own:
            return True
    return False


# pairing

def consistent(up, down, settings):
    if up.power == 0 or down.power == 0:
        return False
    range_q5 = up.bin + down.bin
    doppler_q5 = down.bin - up.bin
    if not settings.range_min <= range_q5 <= settings.range_max:
        return False
    if not settings.doppler_min <= doppler_q5 <= settings.doppler_max:
        return False
    if down.power > up.power << settings.ratio_shift:
        return False
    if up.power > down.power << settings.ratio_shift:
        return False
    return True


def pair_channel(ups, downs, settings):
    """Down index paired with each up peak, or None."""
    claimed = [False] * len(downs)
    pairs = []
    for up in ups:
        best = None
        best_difference = None
        for index, down in enumerate(downs):
            if claimed[index] or not consistent(up, down, settings):
                continue
            difference = abs(up.power - down.power)
            if best is None or difference < best_difference:
                best = index
                best_difference = difference
        if best is not None:
            claimed[best] = True
        pairs.append(best)
    return pairs


# records

def pack_record(fields):
    word = fields.get("range", 0) & 0x7FFF
    word |= (fields.get("doppler", 0) & 0x7FFF) << 15
    word |= (fields.get("reflectivity", 0) & 0xFFFF) << 30
    word |= (fields["channel"] & 0x3) << 46
    word |= (fields["up_index"] & 0x1F) << 48
    word |= (fields.get("down_index", 0) & 0x1F) << 53
    flags = ("unpaired", "empty", "up_image", "down_image", "up_crosstalk", "down_crosstalk")
    for position, name in enumerate(flags):
        if fields.get(name):
            word |= 1 << (58 + position)
    return word


def unpack_record(word):
    fields = {
        "range": signed(word, 15),
        "doppler": signed(word >> 15, 15),
        "reflectivity": (word >> 30) & 0xFFFF,
        "channel": (word >> 46) & 0x3,
        "up_index": (word >> 48) & 0x1F,
        "down_index": (word >> 53) & 0x1F,
    }
    flags = ("unpaired", "empty", "up_image", "down_image", "up_crosstalk", "down_crosstalk")
    for position, name in enumerate(flags):
        fields[name] = (word >> (58 + position)) & 1
    return fields


def channel_records(channel, ups, downs, spectrum, settings):
    records = []
    pairs = pair_channel(ups, downs, settings)
    for up_index, (up, down_index) in enumerate(zip(ups, pairs)):
        fields = {"channel": channel, "up_index": up_index}
        if up.power == 0:
            fields["empty"] = 1
            fields["unpaired"] = 1
            records.append(pack_record(fields))
            continue
        up_lookup = lookup_bin(up.bin)
        fields["up_image"] = is_image(spectrum, "up", channel, up_lookup, settings.image_shift)
        fields["up_crosstalk"] = is_crosstalk(spectrum, "up", channel, up_lookup)
        if down_index is None:
            fields["unpaired"] = 1
            records.append(pack_record(fields))
            continue
        down = downs[down_index]
        down_lookup = lookup_bin(down.bin)
        range_q5 = up.bin + down.bin
        fields["range"] = range_q5
        fields["doppler"] = down.bin - up.bin
        fields["reflectivity"] = reflectivity(range_q5, up.power, settings.gains[channel],
                                              settings.offsets[channel])
        fields["down_index"] = down_index
        fields["down_image"] = is_image(spectrum, "down", channel, down_lookup, settings.image_shift)
        fields["down_crosstalk"] = is_crosstalk(spectrum, "down", channel, down_lookup)
        records.append(pack_record(fields))
    return records


# the block

class Buffer:
    def __init__(self):
        self.state = "free"
        self.number = 0
        self.settings = None
        self.spectrum = Spectrum()


class OrderError(Exception):
    """The caller applied an event that the block could not take then."""


class EchoValidator:
    def __init__(self, peaks=DEFAULT_PEAKS):
        if peaks not in PEAKS_RANGE:
            raise ValueError(f"PEAKS of {peaks} is outside 12 to 20")
        self.peaks = peaks
        self.set_beats = 8 * peaks
        self.records = []
        self.reset_compute()

    # registers

    def reset_compute(self):
        self.registers = dict(RESET_VALUES)
        self.status = 0
        self.held_settings = None
        self.buffers = [Buffer(), Buffer()]
        self.spec_state = "discard"
        self.spec_buffer = None
        self.spec_count = 0
        self.peak_state = "discard"
        self.peak_waiting = []
        self.peak_buffer = None
        self.peak_count = 0
        self.peak_tag = None
        self.peak_words = []
        self.status |= SPEC_DISCARD | PEAK_DISCARD

    def write(self, address, data):
        address &= 0xFF
        if address == STATUS:
            self.status &= ~data & 0x3F
        elif address in WRITE_MASKS:
            if address == CONTROL and data & 1 and not self.registers[CONTROL] & 1:
                self.held_settings = Settings(self.registers)
            self.registers[address] = data & WRITE_MASKS[address]

    def read(self, address):
        address &= 0xFF
        if address == STATUS:
            return self.status
        if address == INFO:
            return self.peaks
        return self.registers.get(address, 0)

    def reset_around_access(self, write, address, data, edge):
        """rst_n with one access whose performing edge is the edge-th clk edge at which
        rst_n is low (0 before it falls). Returns the read data, or None for a write."""
        performed = edge <= LAST_ACCESS_EDGE
        if not performed:
            self.reset_compute()
        value = None
        if write:
            self.write(address, data)
        else:
            value = self.read(address)
        if performed:
            self.reset_compute()
        return value

    # spectrum intake

    def spectrum_beat(self, data, user, last):
        if self.spec_state == "discard":
            if last:
                self.spec_state = "idle"
            return

        if self.spec_state == "idle":
            free = [b for b in self.buffers if b.state == "free"]
            if not free:
                raise OrderError("spectrum beat with no free buffer")
            buffer = free[0]
            buffer.state = "loading"
            buffer.number = user & 0xFF
            if self.registers[CONTROL] & 1:
                buffer.settings = self.held_settings
            else:
                buffer.settings = Settings(self.registers)
            self.spec_buffer = buffer
            self.spec_count = 0
            self.spec_state = "loading"

        buffer = self.spec_buffer
        buffer.spectrum.store(self.spec_count, data)
        self.spec_count += 1
        if last and self.spec_count == BEATS_PER_POINT:
            buffer.state = "loaded"
            self.spec_state = "idle"
            self.match_waiting()
        elif last:
            buffer.state = "free"
            self.status |= SPEC_FRAMING
            self.spec_state = "idle"
        elif self.spec_count == BEATS_PER_POINT:
            buffer.state = "free"
            self.status |= SPEC_FRAMING | SPEC_DISCARD
            self.spec_state = "discard"

    # peak intake

    def peak_beat(self, word, user, last, tag):
        self.peak_waiting.append((word, user, last, tag))
        self.drain_peaks()

    def match_waiting(self):
        self.drain_peaks()

    def drain_peaks(self):
        while self.peak_waiting:
            word, user, last, tag = self.peak_waiting[0]
            if self.peak_state == "idle" and not self.match(user & 0xFF):
                return
            self.peak_waiting.pop(0)
            self.take_peak(word, last, tag)

    def match(self, number):
        """Start a set; False while it must wait for a spectrum."""
        loaded = [b for b in self.buffers if b.state == "loaded"]
        for buffer in loaded:
            difference = signed(number - buffer.number, 8)
            if 1 <= difference <= 127:
                buffer.state = "free"
                self.status |= SPEC_DROPPED
        loaded = [b for b in self.buffers if b.state == "loaded"]
        for buffer in loaded:
            if buffer.number == number:
                buffer.state = "checking"
                self.peak_buffer = buffer
                self.peak_state = "checking"
                self.peak_count = 0
                self.peak_words = []
                return True
        if loaded:
            self.status |= PEAK_DROPPED
            self.peak_state = "dropping"
            self.peak_count = 0
            return True
        return False

    def take_peak(self, word, last, tag):
        if self.peak_state == "discard":
            if last:
                self.peak_state = "idle"
            return

        # a dropped set is framed like any other but stores nothing
        position = self.peak_count
        self.peak_count += 1
        final = position == self.set_beats - 1
        error = (last and not final) or (final and not last)

        if self.peak_state == "checking":
            self.check_peak(word, position, error, tag)
            if last or final:
                self.peak_buffer.state = "free"
                self.peak_buffer = None

        if last or final:
            self.peak_state = "idle"
        if error:
            self.status |= PEAK_FRAMING
            if not last:
                self.status |= PEAK_DISCARD
                self.peak_state = "discard"

    def check_peak(self, word, position, error, tag):
        self.peak_words.append(word)
        channel_beats = 2 * self.peaks
        channel = position // channel_beats
        if error or position % channel_beats != channel_beats - 1:
            return
        words = self.peak_words[channel * channel_beats:(channel + 1) * channel_beats]
        ups = [Peak.from_word(w) for w in words[:self.peaks]]
        downs = [Peak.from_word(w) for w in words[self.peaks:]]
        buffer = self.peak_buffer
        for record in channel_records(channel, ups, downs, buffer.spectrum, buffer.settings):
            self.records.append((tag, record))

    # queries for the caller

    def free_buffers(self):
        return sum(1 for b in self.buffers if b.state == "free")

    def loaded_numbers(self):
        return sorted(b.number for b in self.buffers if b.state == "loaded")
