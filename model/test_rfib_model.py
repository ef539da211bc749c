"""Checks of the reference model against values worked by hand."""

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rfib_model as model  # noqa: E402


def counts_with(entries):
    counts = [0] * model.BINS
    for index, value in entries.items():
        counts[index] = value
    return counts


def spectrum_rows(x_values, y_values=None, last_beat=255, beats=256):
    """Rows of one spectrum from per-channel X and Y values."""
    x_values = np.asarray(x_values, dtype=np.int64)
    y_values = np.zeros(model.CHANNELS, dtype=np.int64) if y_values is None else np.asarray(y_values)
    frames = np.stack([x_values, y_values], axis=1).reshape(model.BEATS, model.SLOTS, 2)
    return [(1, int(m == last_beat), frames[m]) for m in range(beats)]


def priming_row():
    return (1, 1, np.zeros((model.SLOTS, 2), dtype=np.int64))


def idle_row():
    return (0, 0, np.zeros((model.SLOTS, 2), dtype=np.int64))


def new_block(**writes):
    registers = model.Registers()
    for address, value in writes.items():
        registers.write(getattr(model, "ADDR_" + address.upper()), value)
    return model.RfibModel(registers)


# Binning

def test_binning_clamps_both_ends():
    samples = [0, 999, 1000, 1015, 1016, 1496, 1511, 1512, 65535]
    assert model.bin_index(samples, 1000, 4).tolist() == [0, 0, 0, 0, 1, 31, 31, 31, 31]


def test_binning_unit_width():
    assert model.bin_index([0, 5, 31, 32, 40], 0, 0).tolist() == [0, 5, 31, 31, 31]


# Refresh

def test_refresh_first_from_reset_window():
    result = model.refresh_histogram(counts_with({0: 10}), model.RESET_STATE)
    assert result.outcome == "update"
    assert (result.median_bin, result.distance) == (0, 0)
    assert result.state == (0, 9, 1024, 32768, 11)
    assert result.counts == counts_with({2: 5})


def test_refresh_second_narrows():
    result = model.refresh_histogram(counts_with({1: 8, 2: 5}), (0, 9, 1024, 32768, 11))
    assert (result.median_bin, result.distance) == (1, 0)
    assert result.state == (0, 7, 768, 32768, 9)
    assert result.counts == counts_with({6: 4, 10: 2})


def test_refresh_distance_and_reciprocal():
    counts = counts_with({10: 3, 11: 2, 12: 3, 13: 2})
    result = model.refresh_histogram(counts, (0, 4, 0, 32768, 5))
    assert (result.median_bin, result.distance) == (11, 1)
    assert result.state == (56, 3, 184, 10922, 4)
    assert result.counts == counts_with({14: 1, 16: 1, 18: 1, 20: 1})


def test_refresh_rebinning_saturates():
    counts = [65535] * model.BINS
    result = model.refresh_histogram(counts, (0, 0, 0, 32768, 5))
    assert (result.median_bin, result.distance) == (15, 8)
    assert result.state == (0, 2, 15, 1927, 0)
    assert result.counts == [65535] * 8 + [0] * 24


def test_refresh_width_is_capped():
    counts = [65535] * model.BINS
    result = model.refresh_histogram(counts, model.RESET_STATE)
    assert result.state == (0, 11, 31744, 1927, 11)
    assert result.counts == [32767] * model.BINS


def test_refresh_empty_keeps_everything():
    state = (56, 3, 184, 10922, 4)
    result = model.refresh_histogram([0] * model.BINS, state)
    assert result.outcome == "empty"
    assert result.state == state
    assert result.counts == [0] * model.BINS


@pytest.mark.parametrize("counts", [counts_with({0: 5, 20: 2}), counts_with({31: 5})])
def test_refresh_lost_window(counts):
    result = model.refresh_histogram(counts, (21504, 9, 29696, 32768, 11))
    assert result.outcome == "lost"
    assert result.state == model.RESET_STATE
    assert result.counts == [0] * model.BINS


def test_refresh_window_at_top_is_not_lost():
    result = model.refresh_histogram(counts_with({31: 4}), (49152, 9, 64512, 32768, 11))
    assert result.outcome == "update"
    assert result.state == (61440, 7, 65280, 32768, 9)
    assert result.counts == counts_with({30: 2})


# Normalizer

def test_normalizer_reset_state_passes_samples():
    z, flag = model.normalize([0, 5, 96], 0, 32768, 5, 96, 0)
    assert z.tolist() == [0, 5, 96]
    assert flag.tolist() == [False, False, False]


def test_normalizer_rounding():
    z, _ = model.normalize([1100, 900], 1000, 10922, 4, 2047, 0)
    assert z.tolist() == [67, -67]

    # Halves round up, toward plus infinity
    z, _ = model.normalize([103, 97, 101, 99], 100, 32768, 6, 2047, 0)
    assert z.tolist() == [2, -1, 1, 0]


def test_normalizer_clip_and_zero():
    samples = [110, 111, 90, 89]
    z, flag = model.normalize(samples, 100, 32768, 5, 10, 0)
    assert z.tolist() == [10, 10, -10, -10]
    assert flag.tolist() == [False, True, False, True]

    # Zero mode pairs X and Y, so a flat list of samples is refused
    with pytest.raises(ValueError):
        model.normalize(samples, 100, 32768, 5, 10, 1)


# Beats of (X, Y) with med 100 and the reset scale, so z = x - 100, and K = 10
BEAT_CASES = {
    "neither": ((110, 90), (False, False), (10, -10), (10, -10)),
    "x only": ((111, 95), (True, False), (10, -5), (0, 0)),
    "y only": ((105, 89), (False, True), (5, -10), (0, 0)),
    "both": ((120, 80), (True, True), (10, -10), (0, 0)),
}


@pytest.mark.parametrize("name", list(BEAT_CASES))
def test_normalizer_beat(name):
    samples, flags, clipped, zeroed = BEAT_CASES[name]
    z, flag = model.normalize([samples], 100, 32768, 5, 10, 0)
    assert z.tolist() == [list(clipped)]
    assert flag.tolist() == [list(flags)]

    z, flag = model.normalize([samples], 100, 32768, 5, 10, 1)
    assert z.tolist() == [list(zeroed)]
    assert flag.tolist() == [list(flags)]


def test_zero_mode_beats_stay_apart():
    # All four beats in one call, each with its own state in X and Y
    names = list(BEAT_CASES)
    samples = np.array([BEAT_CASES[n][0] for n in names]) + [[0, 1000], [2000, 0], [0, 0], [3000, 3000]]
    median = np.array([[100, 1100], [2100, 100], [100, 100], [3100, 3100]])
    z, flag = model.normalize(samples, median, 32768, 5, 10, 1)
    assert z.tolist() == [list(BEAT_CASES[n][3]) for n in names]
    assert flag.tolist() == [list(BEAT_CASES[n][1]) for n in names]


@pytest.mark.parametrize("zero_mode, lane_out", [
    (0, [[96, 60], [50, 96], [96, 96], [50, 60]]),
    (1, [[0, 0], [0, 0], [0, 0], [50, 60]]),
])
def test_zero_mode_through_the_block(zero_mode, lane_out):
    # Spectrum 0 runs on the reset state, where z = x and K = 96
    x = np.full(model.CHANNELS, 50)
    y = np.full(model.CHANNELS, 60)
    x[0] = 200
    y[1] = 200
    x[2] = y[2] = 200
    block = new_block(control=zero_mode)
    block.run([priming_row()] + spectrum_rows(x, y))
    result = block.spectrum_results[0]
    assert result.lane_out[:4].tolist() == lane_out
    assert result.lane_flags[:4].tolist() == [[True, False], [False, True], [True, True], [False, False]]
    assert result.flags[:4].tolist() == [True, True, True, False]
    assert result.clipped == 3


# Zero-DM, output gain and burst flag

def zero_dm_of(v, registers=None, flags=None):
    registers = registers or model.Registers()
    v = np.asarray(v, dtype=np.int64)
    flags = np.zeros(model.CHANNELS, dtype=bool) if flags is None else flags
    return model.zero_dm(v, np.zeros_like(v), flags, np.zeros_like(flags), registers)


@pytest.mark.parametrize("total, mean", [(512, 1), (511, 0), (-512, 0), (-513, -1), (1535, 1), (1536, 2)])
def test_zero_dm_mean_rounding(total, mean):
    v = np.zeros(model.CHANNELS, dtype=np.int64)
    v[0] = total
    assert zero_dm_of(v).mean == mean


def test_output_rounding_and_sat8():
    v = np.zeros(model.CHANNELS, dtype=np.int64)
    v[:7] = [3, -2, -3, 1000, -1000, 2, 1]
    result = zero_dm_of(v)
    assert result.mean == 0
    assert result.out[:7].tolist() == [1, 0, -1, 127, -128, 1, 0]


def test_output_subtracts_mean():
    v = np.full(model.CHANNELS, 40, dtype=np.int64)
    v[0] = 72
    result = zero_dm_of(v)
    assert result.mean == 40
    assert result.out[:2].tolist() == [8, 0]


@pytest.mark.parametrize("level, burst", [(48, False), (49, True), (-48, False), (-49, True)])
def test_burst_by_mean(level, burst):
    assert zero_dm_of(np.full(model.CHANNELS, level)).burst == burst


@pytest.mark.parametrize("clipped, burst", [(256, False), (257, True)])
def test_burst_by_count(clipped, burst):
    flags = np.zeros(model.CHANNELS, dtype=bool)
    flags[:clipped] = True
    assert zero_dm_of(np.zeros(model.CHANNELS), flags=flags).burst == burst


# Beat formats

def test_tdata_slot_order():
    samples = [[0x1111, 0x2222], [0x3333, 0x4444], [0x5555, 0x6666], [0xAAAA, 0xBBBB]]
    tdata = model.pack_tdata(samples)
    assert f"{tdata:032x}" == "bbbbaaaa6666555544443333" + "22221111"
    assert model.unpack_tdata(tdata).tolist() == samples


def test_output_beat_packing():
    result = zero_dm_of(np.zeros(model.CHANNELS))
    result.out[4:8] = [1, -1, 127, -128]
    result.flags[5] = True
    result.burst = True
    beats = model.pack_output(result, list(range(100, 356)))
    assert (beats[1].line, beats[1].last, beats[1].user, beats[1].data) == (101, 0, 0x12, 0x807FFF01)
    assert beats[255].last == 1


# Registers

def test_register_masks_and_epoch_floor():
    registers = model.Registers()
    registers.write(model.ADDR_EPOCH_LENGTH, 256)
    registers.write(model.ADDR_CLIP_LEVEL, 0xFFFF)
    registers.write(model.ADDR_ID, 0x1234)
    assert registers.epoch_length == 512
    assert registers.clip_level == 2047
    assert model.ADDR_ID not in registers.values


# Stream, alignment and schedule

def test_startup_ignores_beats_through_first_tlast():
    block = new_block()
    junk = np.full((model.SLOTS, 2), 7, dtype=np.int64)
    rows = [(1, 0, junk), (0, 1, junk), (1, 0, junk), priming_row()]
    rows += spectrum_rows(np.zeros(model.CHANNELS))
    outputs = block.run(rows)
    assert len(outputs) == 256
    assert [beat.line for beat in outputs[:2]] == [4, 5]
    assert outputs[-1].last == 1 and outputs[-1].line == 259


def test_gap_does_not_count_as_beat():
    block = new_block()
    rows = [priming_row()] + spectrum_rows(np.zeros(model.CHANNELS))
    rows.insert(3, (0, 1, np.zeros((model.SLOTS, 2), dtype=np.int64)))
    outputs = block.run(rows)
    assert len(outputs) == 256
    assert [beat.line for beat in outputs[:3]] == [1, 2, 4]


def test_refresh_uses_own_beat_and_takes_effect_next_spectrum():
    block = new_block()
    x = np.zeros(model.CHANNELS, dtype=np.int64)
    x[0] = 5000
    rows = [priming_row()] + spectrum_rows(x)
    x = x.copy()
    x[0] = 6144
    rows += spectrum_rows(x)
    outputs = block.run(rows)

    # Beat 0 of spectrum 0 is normalized with the reset state and clipped
    assert block.spectrum_results[0].lane_out[0, 0] == 96
    assert block.spectrum_results[0].lane_flags[0, 0]
    assert block.state(0, 0) == (0, 9, 5120, 32768, 11)
    assert block.spectrum_results[1].lane_out[0, 0] == 16
    assert len(outputs) == 512


def test_early_tlast_drops_spectrum():
    block = new_block()
    x = np.arange(model.CHANNELS) % 50
    rows = [priming_row()] + spectrum_rows(x)
    rows += spectrum_rows(x, beats=11, last_beat=10)
    rows += [(1, 0, np.zeros((model.SLOTS, 2), dtype=np.int64))] * 5
    rows += [(0, 0, np.zeros((model.SLOTS, 2), dtype=np.int64))] * 251 + [priming_row()]
    rows += spectrum_rows(x)
    outputs = block.run(rows)

    assert block.counters.align_errors == 1
    assert [r.spectrum for r in block.spectrum_results] == [0, 2]
    assert len(outputs) == 512
    assert outputs[256].line == 1 + 256 + 11 + 6 + 251

    # Beats 0 to 9 of the dropped spectrum are counted and beat 1 refreshed,
    # but the inconsistent beat 10 is discarded
    assert sorted({e.channel // model.SLOTS for e in block.refresh_events}) == [0, 1, 2]
    assert int(block.counts[36].sum()) == 3 * 2
    assert int(block.counts[40].sum()) == 2 * 2


def test_resync_waits_for_refresh():
    # The refresh of channel 1 started at line 258, so a tlast 15 cycles
    # later must not end the resynchronization
    block = new_block()
    x = np.arange(model.CHANNELS) % 50
    rows = [priming_row()] + spectrum_rows(x)
    rows += spectrum_rows(x, beats=11, last_beat=10)
    rows += [(1, 0, np.zeros((model.SLOTS, 2), dtype=np.int64))] * 5 + [priming_row()]
    rows += spectrum_rows(x) + spectrum_rows(x)
    outputs = block.run(rows)

    assert block.counters.align_errors == 1
    assert [r.spectrum for r in block.spectrum_results] == [0, 2]
    assert outputs[256].line == 1 + 256 + 11 + 6 + 256


def test_missing_tlast_on_beat_255():
    block = new_block()
    x = np.zeros(model.CHANNELS)
    rows = [priming_row()] + spectrum_rows(x, last_beat=-1)
    rows += [idle_row(), priming_row()] + spectrum_rows(x)
    outputs = block.run(rows)
    assert block.counters.align_errors == 1
    assert block.counters.beats_taken == 255 + 256
    assert [r.spectrum for r in block.spectrum_results] == [1]
    assert len(outputs) == 256


def test_tlast_on_beat_zero_advances_epoch():
    block = new_block(epoch_length=512)
    x = np.full(model.CHANNELS, 1000)
    rows = [priming_row()] + spectrum_rows(x) + [idle_row()]
    rows += [priming_row(), priming_row()] * 511
    rows += spectrum_rows(x)
    block.run(rows)
    assert block.counters.align_errors == 511
    assert [(r.epoch, r.spectrum) for r in block.spectrum_results] == [(0, 0), (1, 0)]
    assert [e.epoch for e in block.refresh_events if e.channel == 0] == [0, 0, 1, 1]


def test_increment_saturates():
    block = new_block()
    block.spectrum = 300
    block.counts[0, 0, 0] = 65535
    block.run([priming_row()] + spectrum_rows(np.zeros(model.CHANNELS)))
    assert block.counts[0, 0, 0] == 65535
    assert block.counts[0, 1, 0] == 1
    assert block.refresh_events == []


@pytest.mark.parametrize("error_beat, refreshed", [(5, []), (6, [5])])
def test_dropped_spectrum_refreshes_only_if_beat_was_taken(error_beat, refreshed):
    block = new_block()
    block.waiting = False
    block.spectrum = 5
    block.run(spectrum_rows(np.full(model.CHANNELS, 1000), beats=error_beat + 1, last_beat=error_beat))
    assert sorted({e.channel // model.SLOTS for e in block.refresh_events}) == refreshed
    assert block.spectrum == 6


# Beat 4 is taken on line 4 and line 5 carries an early tlast. The tlast that
# ends the resynchronization must come on line 7 or later, so a tlast on line
# 6 is ignored and so is every beat up to the next tlast.
@pytest.mark.parametrize("after_error, first_line", [
    ([priming_row(), priming_row()], 8),
    ([idle_row(), priming_row()], 8),
    ([priming_row()], 7 + 256),
    ([], 6 + 256),
])
def test_resync_ends_three_cycles_after_last_beat(after_error, first_line):
    block = new_block(epoch_length=512)
    block.waiting = False
    block.spectrum = 300
    x = np.full(model.CHANNELS, 1000)
    rows = spectrum_rows(x, beats=5) + [priming_row()] + after_error
    rows += spectrum_rows(x) + spectrum_rows(x)
    outputs = block.run(rows)
    assert block.counters.align_errors == 1
    assert outputs[0].line == first_line
    assert len(outputs) == 256 * (2 if first_line == 8 else 1)
