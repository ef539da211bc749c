"""Bit-exact reference model of Quillwort-RFIB."""

from dataclasses import dataclass

import numpy as np

CHANNELS = 1024
SLOTS = 4
BEATS = 256
BINS = 32
COUNT_MAX = 65535
FULL_RANGE = 65536

# Registers
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_CLIP_LEVEL = 0x02
ADDR_EPOCH_LENGTH = 0x03
ADDR_OUTPUT_GAIN = 0x04
ADDR_BURST_MEAN = 0x05
ADDR_BURST_COUNT = 0x06

REGISTER_RESET = {
    ADDR_CONTROL: 0,
    ADDR_CLIP_LEVEL: 96,
    ADDR_EPOCH_LENGTH: 4096,
    ADDR_OUTPUT_GAIN: 8,
    ADDR_BURST_MEAN: 48,
    ADDR_BURST_COUNT: 256,
}

REGISTER_MASK = {
    ADDR_CONTROL: 0x0001,
    ADDR_CLIP_LEVEL: 0x07FF,
    ADDR_EPOCH_LENGTH: 0xFFFF,
    ADDR_OUTPUT_GAIN: 0x00FF,
    ADDR_BURST_MEAN: 0x1FFF,
    ADDR_BURST_COUNT: 0x07FF,
}

EPOCH_MIN = 512

# State word reset value: O, w, med, R, e
RESET_STATE = (0, 11, 0, 32768, 5)


class Registers:
    """Writable ring registers as the core sees them."""

    def __init__(self):
        self.values = dict(REGISTER_RESET)

    def write(self, address, value):
        if address not in REGISTER_MASK:
            return
        value &= REGISTER_MASK[address]
        if address == ADDR_EPOCH_LENGTH and value < EPOCH_MIN:
            value = EPOCH_MIN
        self.values[address] = value

    @property
    def zero_mode(self):
        return self.values[ADDR_CONTROL] & 1

    @property
    def clip_level(self):
        return self.values[ADDR_CLIP_LEVEL]

    @property
    def epoch_length(self):
        return self.values[ADDR_EPOCH_LENGTH]

    @property
    def output_gain(self):
        return self.values[ADDR_OUTPUT_GAIN]

    @property
    def burst_mean(self):
        return self.values[ADDR_BURST_MEAN]

    @property
    def burst_count(self):
        return self.values[ADDR_BURST_COUNT]


@dataclass
class RefreshResult:
    outcome: str            # "empty", "lost" or "update"
    state: tuple            # (O, w, med, R, e) after the refresh
    counts: list            # 32 counts after the refresh
    total: int = 0
    median_bin: int = 0
    distance: int = 0


def refresh_histogram(counts, state):
    """Refresh steps 1 to 9 for one histogram with state (O, w, med, R, e)."""
    counts = [int(c) for c in counts]
    origin, width = state[0], state[1]

    # Step 1, empty histogram
    total = sum(counts)
    if total == 0:
        return RefreshResult("empty", tuple(state), counts)

    # Step 2, median bin
    running = 0
    for median_bin in range(BINS):
        running += counts[median_bin]
        if 2 * running >= total:
            break

    # Step 3, distance for the MAD
    distance = 0
    while True:
        low = max(0, median_bin - distance)
        high = min(BINS - 1, median_bin + distance)
        if 2 * sum(counts[low:high + 1]) >= total:
            break
        distance += 1

    # Step 4, lost window
    window_top = origin + (BINS << width)
    if (median_bin == 0 and origin != 0) or (median_bin == BINS - 1 and window_top != FULL_RANGE):
        return RefreshResult("lost", RESET_STATE, [0] * BINS, total, median_bin, distance)

    # Steps 5 and 6, median and new window
    median = origin + (median_bin << width) + ((1 << width) >> 1)
    twice_mad = (2 * distance + 1) << width
    new_width = min(max(twice_mad.bit_length() - 1 - 2, 0), 11)
    new_origin = min(max(median - (16 << new_width), 0), FULL_RANGE - (BINS << new_width))

    # Step 7, scale
    reciprocal = 32768 // (2 * distance + 1)
    exponent = width

    # Step 8, halve and rebin
    new_counts = [0] * BINS
    for i in range(BINS):
        centre = origin + (i << width) + ((1 << width) >> 1)
        target = min(max((centre - new_origin) >> new_width, 0), BINS - 1)
        new_counts[target] += counts[i] >> 1
    new_counts = [min(c, COUNT_MAX) for c in new_counts]

    new_state = (new_origin, new_width, median, reciprocal, exponent)
    return RefreshResult("update", new_state, new_counts, total, median_bin, distance)


def bin_index(samples, origin, width):
    """Histogram bin of each sample, samples below or above the window clamped."""
    offset = np.asarray(samples, dtype=np.int64) - origin
    return np.clip(offset >> width, 0, BINS - 1)


def normalize(samples, median, reciprocal, exponent, clip_level, zero_mode):
    """Lane normalizer, returns (output, flag) as int64 and bool arrays.

    In zero mode the last axis must hold the X and Y samples of a beat,
    since a flag on either one zeroes both outputs.
    """
    diff = np.asarray(samples, dtype=np.int64) - median
    product = diff * reciprocal
    exponent = np.asarray(exponent, dtype=np.int64)
    z = (product + (np.int64(1) << (9 + exponent))) >> (10 + exponent)
    flag = np.abs(z) > clip_level
    if zero_mode:
        if z.ndim == 0 or z.shape[-1] != 2:
            raise ValueError("zero mode needs X and Y of each beat on the last axis")
        blank = np.broadcast_to(flag.any(axis=-1, keepdims=True), z.shape)
        return np.where(blank, 0, z), flag
    return np.where(flag, np.sign(z) * clip_level, z), flag


def sat8(values):
    return np.clip(values, -128, 127)


@dataclass
class SpectrumResult:
    """Top-level result of one complete spectrum."""
    out: np.ndarray         # 1,024 signed 8-bit outputs
    flags: np.ndarray       # 1,024 clip flags f
    mean: int
    clipped: int
    burst: bool
    lane_out: np.ndarray = None     # (1,024, 2) normalizer outputs
    lane_flags: np.ndarray = None   # (1,024, 2) normalizer flags
    spectrum: int = 0
    epoch: int = 0


def zero_dm(zx, zy, flag_x, flag_y, registers):
    """X+Y, zero-DM mean, output gain and burst flag for one spectrum."""
    v = np.asarray(zx, dtype=np.int64) + np.asarray(zy, dtype=np.int64)
    flags = np.asarray(flag_x, dtype=bool) | np.asarray(flag_y, dtype=bool)
    total = int(v.sum())
    mean = (total + 512) >> 10
    y = v - mean
    out = sat8((y * registers.output_gain + 16) >> 5)
    clipped = int(flags.sum())
    burst = abs(mean) > registers.burst_mean or clipped > registers.burst_count
    return SpectrumResult(out, flags, mean, clipped, bool(burst))


@dataclass
class OutputBeat:
    line: int               # input line of the beat whose result this is
    last: int
    user: int
    data: int


def pack_output(result, lines):
    beats = []
    for m in range(BEATS):
        data = 0
        user = 0
        for k in range(SLOTS):
            channel = SLOTS * m + k
            data |= (int(result.out[channel]) & 0xFF) << (8 * k)
            user |= int(result.flags[channel]) << k
        user |= int(result.burst) << 4
        beats.append(OutputBeat(lines[m], int(m == BEATS - 1), user, data))
    return beats


def unpack_tdata(tdata):
    """128-bit input word to a (4, 2) array of X and Y power per slot."""
    samples = np.zeros((SLOTS, 2), dtype=np.int64)
    for k in range(SLOTS):
        word = (tdata >> (32 * k)) & 0xFFFFFFFF
        samples[k, 0] = word & 0xFFFF
        samples[k, 1] = word >> 16
    return samples


def pack_tdata(samples):
    tdata = 0
    for k in range(SLOTS):
        tdata |= (int(samples[k][0]) | int(samples[k][1]) << 16) << (32 * k)
    return tdata


@dataclass
class RefreshEvent:
    spectrum: int           # spectrum index s in the epoch
    epoch: int              # epochs completed since start-up
    channel: int
    polarization: int
    result: RefreshResult


@dataclass
class Counters:
    spectra: int = 0
    bursts: int = 0
    align_errors: int = 0
    dropped: int = 0
    beats_taken: int = 0


class RfibModel:
    """The whole block from s_axis to m_axis, from the end of the initialization sweep."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.reset()

    def reset(self):
        """Core reset followed by the initialization sweep."""
        self.origin = np.full((CHANNELS, 2), RESET_STATE[0], dtype=np.int64)
        self.width = np.full((CHANNELS, 2), RESET_STATE[1], dtype=np.int64)
        self.median = np.full((CHANNELS, 2), RESET_STATE[2], dtype=np.int64)
        self.reciprocal = np.full((CHANNELS, 2), RESET_STATE[3], dtype=np.int64)
        self.exponent = np.full((CHANNELS, 2), RESET_STATE[4], dtype=np.int64)
        self.counts = np.zeros((CHANNELS, 2, BINS), dtype=np.int64)

        self.waiting = True
        self.refresh_line = None
        self.accept_line = None
        self.spectrum = 0
        self.epoch = 0
        self.beat_samples = []
        self.beat_lines = []
        self.counters = Counters()
        self.refresh_events = []
        self.spectrum_results = []

    def state(self, channel, polarization):
        return (int(self.origin[channel, polarization]),
                int(self.width[channel, polarization]),
                int(self.median[channel, polarization]),
                int(self.reciprocal[channel, polarization]),
                int(self.exponent[channel, polarization]))

    def cycle(self, valid, last, samples=None, line=0):
        """One core clock cycle of input, returns the output beats it completes."""
        if not valid:
            return []

        # Start-up and resynchronization
        if self.waiting:
            if last and self._resync_clear(line):
                self.waiting = False
            return []

        # Beat alignment
        beat = len(self.beat_samples)
        if bool(last) != (beat == BEATS - 1):
            self.counters.align_errors = min(self.counters.align_errors + 1, COUNT_MAX)
            self.counters.dropped += 1
            self._take_spectrum(complete=False)
            self._advance_spectrum()
            self.waiting = True
            return []

        self.beat_samples.append(np.asarray(samples, dtype=np.int64).reshape(SLOTS, 2))
        self.beat_lines.append(line)
        self.accept_line = line
        if beat == self.spectrum:
            self.refresh_line = line
        if beat < BEATS - 1:
            return []

        beats = self._take_spectrum(complete=True)
        self._advance_spectrum()
        return beats

    def _resync_clear(self, line):
        # A resynchronizing tlast must come 256 cycles after the beat that
        # started the last refresh, or the refresh could still be running
        # when its channel's next sample arrives. It must also come three
        # cycles after the last accepted beat, so that beat 0 reaches a bank
        # at least four cycles after the increment that the bank still holds.
        refresh_clear = self.refresh_line is None or line - self.refresh_line >= BEATS
        accept_clear = self.accept_line is None or line - self.accept_line >= 3
        return refresh_clear and accept_clear

    def run(self, rows):
        """rows: (valid, last, samples) per cycle, line number = position."""
        output = []
        for line, (valid, last, samples) in enumerate(rows):
            output.extend(self.cycle(valid, last, samples, line))
        return output

    def _advance_spectrum(self):
        if self.spectrum + 1 >= self.registers.epoch_length:
            self.spectrum = 0
            self.epoch += 1
        else:
            self.spectrum += 1

    def _take_spectrum(self, complete):
        taken = len(self.beat_samples)
        self.counters.beats_taken += taken
        if taken == 0:
            return []

        # A whole spectrum is binned and normalized with the state it started
        # with. This matches the block because a refresh in spectrum s only
        # changes lane channel s, which has already been taken.
        samples = np.stack(self.beat_samples).reshape(taken * SLOTS, 2)
        channels = slice(0, taken * SLOTS)
        bins = bin_index(samples, self.origin[channels], self.width[channels])
        rows = np.arange(taken * SLOTS)[:, None]
        polarizations = np.arange(2)[None, :]
        counts = self.counts[rows, polarizations, bins]
        self.counts[rows, polarizations, bins] = np.minimum(counts + 1, COUNT_MAX)

        z, flag = normalize(samples,
                            self.median[channels],
                            self.reciprocal[channels],
                            self.exponent[channels],
                            self.registers.clip_level,
                            self.registers.zero_mode)

        # Refresh of lane channel j = s, after beat j was taken
        j = self.spectrum
        if j < BEATS and j < taken:
            for k in range(SLOTS):
                channel = SLOTS * j + k
                for p in range(2):
                    self._refresh(channel, p)

        lines = self.beat_lines
        self.beat_samples = []
        self.beat_lines = []
        if not complete:
            return []

        result = zero_dm(z[:, 0], z[:, 1], flag[:, 0], flag[:, 1], self.registers)
        result.lane_out = z
        result.lane_flags = flag
        result.spectrum = self.spectrum
        result.epoch = self.epoch
        self.spectrum_results.append(result)
        self.counters.spectra += 1
        self.counters.bursts += int(result.burst)
        return pack_output(result, lines)

    def _refresh(self, channel, polarization):
        result = refresh_histogram(self.counts[channel, polarization], self.state(channel, polarization))
        origin, width, median, reciprocal, exponent = result.state
        self.origin[channel, polarization] = origin
        self.width[channel, polarization] = width
        self.median[channel, polarization] = median
        self.reciprocal[channel, polarization] = reciprocal
        self.exponent[channel, polarization] = exponent
        self.counts[channel, polarization] = result.counts
        self.refresh_events.append(RefreshEvent(self.spectrum, self.epoch, channel, polarization, result))
