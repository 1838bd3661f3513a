#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ddn_model as model
from ddn_model import FRAME_WIDTH, Beat, Config

COLUMNS = np.arange(FRAME_WIDTH)
ASYMMETRIC_TAPS = (3, 1, 4, 1, 5, 9, 2, 6, 5)
CENTRE_TAPS = (0, 0, 0, 0, 1, 0, 0, 0, 0)


# scene

def surface(rows, frame=0, row_offset=0):
    row = np.arange(rows)[:, None] + row_offset
    column = COLUMNS[None, :].astype(float)
    shift = 3 * frame

    depth = 1500 - 2.2 * row + 0.6 * column
    depth = np.where(row > 130, np.minimum(depth, np.maximum(40, 300 + (191 - row) * 12.0)), depth)
    depth = np.where(row < 25, np.where(column > 200, 2040 + (column - 200) / 8, depth), depth)

    box = (row >= 30) & (row < 95) & (column >= 40 + shift) & (column < 100 + shift)
    depth = np.where(box, 520.0, depth)

    wedge = (row >= 20) & (row < 160) & (column >= 150) & (column < 186)
    depth = np.where(wedge, 700 + 6.0 * (column - 150), depth)

    pole = (row < 170) & (column >= 125 - frame) & (column < 132 - frame)
    depth = np.where(pole, 380.0, depth)

    distance = np.hypot(row - 140, column - (225 - shift))
    sphere = distance < 28
    depth = np.where(sphere, 450 - 4 * np.sqrt(np.maximum(0, 28 ** 2 - distance ** 2)), depth)
    return np.clip(depth, 0, 2047)


def pack(bins, counts, previous_depth, previous_valid, top=0):
    low = np.zeros(bins.shape[:-1], dtype=np.uint64)
    for slot in range(bins.shape[-1]):
        field = (counts[..., slot].astype(np.uint64) << np.uint64(11)) | bins[..., slot].astype(np.uint64)
        low |= field << np.uint64(16 * slot)
    high = (np.asarray(top, dtype=np.int64) << 14) | (np.asarray(previous_valid, dtype=np.int64) << 13)
    high = high | np.asarray(previous_depth, dtype=np.int64)
    return low, np.broadcast_to(high, low.shape).copy()


def place(rng, bins, counts):
    # present candidates first, the first four kept, then a random slot order
    present = counts > 0
    order = np.argsort(~present, axis=-1, kind="stable")[..., :4]
    bins = np.take_along_axis(bins, order, axis=-1)
    counts = np.take_along_axis(counts, order, axis=-1)
    shuffle = np.argsort(rng.random(counts.shape), axis=-1)
    bins = np.take_along_axis(bins, shuffle, axis=-1)
    counts = np.take_along_axis(counts, shuffle, axis=-1)

    # absent candidates keep a bin of 0 or of leftover histogram content
    leftover = rng.integers(0, 2048, counts.shape)
    bins = np.where(counts > 0, bins, np.where(rng.random(counts.shape) < 0.5, 0, leftover))
    return bins, counts


def photons(rng, truth):
    shape = truth.shape + (5,)
    bins = np.zeros(shape, dtype=np.int64)
    counts = np.zeros(shape, dtype=np.int64)
    rate = np.clip(30 * 400 / np.maximum(truth, 100), 1.5, 24)
    empty = rng.random(truth.shape) < np.clip(0.02 + truth / 6000, 0, 0.5)

    signal = np.clip(np.rint(truth + rng.normal(0, 0.6, truth.shape)), 0, 2047)
    bins[..., 0] = signal
    counts[..., 0] = np.clip(rng.poisson(rate), 1, 31)

    split = rng.random(truth.shape) < 0.35
    bins[..., 1] = np.clip(signal + rng.choice([-2, -1, 1, 2], truth.shape), 0, 2047)
    counts[..., 1] = np.where(split, np.clip(rng.poisson(rate / 2), 1, 31), 0)

    for slot, chance in ((2, 0.5), (3, 0.25)):
        bins[..., slot] = rng.integers(0, 2048, truth.shape)
        counts[..., slot] = np.where(rng.random(truth.shape) < chance, np.clip(rng.geometric(0.6, truth.shape), 1, 6), 0)

    outlier = rng.random(truth.shape) < 0.03
    bins[..., 4] = rng.integers(0, 2048, truth.shape)
    counts[..., 4] = np.where(outlier, rng.integers(10, 32, truth.shape), 0)

    counts = np.where(empty[..., None], 0, counts)
    return place(rng, bins, counts)


def history(rng, truth, valid_fraction):
    depth = np.clip(np.rint(4 * truth + rng.normal(0, 2, truth.shape)), 0, 8191).astype(np.int64)
    valid = (rng.random(truth.shape) < valid_fraction).astype(np.int64)
    stale = np.where(rng.random(truth.shape) < 0.5, 0, rng.integers(0, 8192, truth.shape))
    return np.where(valid == 1, depth, stale), valid


def scene_frame(rng, rows, frame, row_offset=0, valid_fraction=0.9, offset=0.0):
    truth = np.clip(surface(rows, frame, row_offset) + offset, 0, 2047)
    bins, counts = photons(rng, truth)
    if frame == 0:
        valid_fraction = 0.0
    previous = np.clip(surface(rows, frame - 1, row_offset) + offset, 0, 2047)
    previous_depth, previous_valid = history(rng, previous, valid_fraction)
    # bits 79:78 are ignored by the design, so they carry noise here
    top = rng.integers(0, 4, truth.shape)
    return pack(bins, counts, previous_depth, previous_valid, top)


# beats

def raster(low, high):
    low = low.reshape(-1, FRAME_WIDTH)
    high = high.reshape(-1, FRAME_WIDTH)
    beats = []
    for row in range(low.shape[0]):
        for column in range(FRAME_WIDTH):
            beats.append(Beat((int(high[row, column]) << 64) | int(low[row, column]),
                              row == 0 and column == 0, column == FRAME_WIDTH - 1))
    return beats


def junk(rng, count, last_at=()):
    return [Beat(int(rng.integers(0, 1 << 62)) | (int(rng.integers(0, 1 << 16)) << 64), False, index in last_at)
            for index in range(count)]


# cases

def workload(rng):
    config = Config(192, 12, 0x0040, model.DEFAULT_TAPS)
    beats = []
    for frame in range(3):
        beats += raster(*scene_frame(rng, 192, frame))
    return [config] * 3, beats


def short(rng):
    configs = [
        Config(5, 8, 0x0000, model.DEFAULT_TAPS),
        Config(5, 0, 0x0020, model.DEFAULT_TAPS),
        Config(5, 0x7FF, 0x0010, ASYMMETRIC_TAPS),
        Config(5, 10, 0x0010, (0,) * 9),
        Config(5, 20, 0x0000, (255,) * 9),
        Config(5, 6, 0xFFFF, (255,) * 9),
        Config(5, 8, 0x0000, (0,) * 9),
        Config(5, 4, 0x0100, (7, 0, 3, 1, 9, 2, 0, 5, 8)),
    ]
    offsets = (0, 27, 45, 90, 128, 140, 165, 187)
    beats = []
    for frame, row_offset in enumerate(offsets):
        beats += raster(*scene_frame(rng, 5, frame + 1, row_offset, valid_fraction=0.5 + frame / 16))
    return configs, beats


def mixed_pixels(rng, depth):
    # every pixel also sees the surfaces of a few neighbours, so the median decides what survives
    rows = depth.shape[0]
    padded = np.pad(depth, 1, mode="edge")
    shape = depth.shape + (5,)
    bins = np.zeros(shape, dtype=np.int64)
    counts = np.zeros(shape, dtype=np.int64)
    bins[..., 0] = depth
    counts[..., 0] = rng.integers(3, 32, depth.shape)
    offsets = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if (dr, dc) != (0, 0)]
    for slot in (1, 2, 3):
        pick = rng.integers(0, 8, depth.shape)
        rows_index = np.arange(rows)[:, None] + 1 + np.take([o[0] for o in offsets], pick)
        columns_index = COLUMNS[None, :] + 1 + np.take([o[1] for o in offsets], pick)
        bins[..., slot] = padded[rows_index, columns_index]
        counts[..., slot] = rng.integers(1, 32, depth.shape)
    bins[..., 4] = rng.integers(0, 2048, depth.shape)
    counts[..., 4] = np.where(rng.random(depth.shape) < 0.2, rng.integers(1, 4, depth.shape), 0)
    return place(rng, bins, counts)


def edges(rng):
    features = [0, 1, 2, 253, 254, 255] + [column for base in (64, 128, 192) for column in range(base - 2, base + 3)]
    tap_sets = [
        model.DEFAULT_TAPS,
        ASYMMETRIC_TAPS,
        (5, 7, 3, 6, 0, 2, 1, 8, 4),
        (9, 0, 0, 9, 0, 0, 9, 0, 0),
        (0, 0, 9, 0, 0, 9, 0, 0, 9),
        (9, 9, 9, 1, 1, 1, 0, 0, 0),
        (0, 0, 0, 1, 1, 1, 9, 9, 9),
    ]
    configs = [Config(3, 4, 0x0000 if index < 5 else 0x0008, taps) for index, taps in enumerate(tap_sets)]
    beats = []
    for index in range(len(configs)):
        depth = np.rint(900 + 0.5 * COLUMNS[None, :] + np.zeros((3, 1))).astype(np.int64)
        depth[:, features] = rng.choice(np.arange(200, 1900, 37), (3, len(features)))
        depth[0, :] += rng.integers(150, 300)
        depth[2, :] -= rng.integers(150, 300)
        depth = np.clip(depth, 0, 2047)
        bins, counts = mixed_pixels(rng, depth)
        truth = depth.astype(float)
        previous_depth, previous_valid = history(rng, truth, 0.7)
        beats += raster(*pack(bins, counts, previous_depth, previous_valid))
    return configs, beats


def rows7(rng):
    configs = [Config(7, 10, 0x0030, model.DEFAULT_TAPS), Config(7, 10, 0x0030, ASYMMETRIC_TAPS),
               Config(7, 10, 0x0030, model.DEFAULT_TAPS)]
    beats = []
    for frame, (row_offset, offset) in enumerate(((0, 0.0), (60, 600.0), (140, -250.0))):
        beats += raster(*scene_frame(rng, 7, frame + 1, row_offset, offset=offset))
    return configs, beats


def temporal(rng):
    taps = (16,) * 9
    configs = [Config(4, 8, 0x4000, taps), Config(4, 8, 0x4000, taps), Config(4, 0, 0x4000, taps)]
    shape = (4, FRAME_WIDTH)
    beats = []

    # first exposure, no valid history, garbage under the cleared valid bit in half the rows
    bins = np.zeros(shape + (3,), dtype=np.int64)
    counts = np.zeros(shape + (3,), dtype=np.int64)
    bins[..., 0] = 1000
    counts[..., 0] = 5
    bins[..., 1] = rng.integers(0, 2048, shape)
    counts[..., 1] = np.where(np.abs(bins[..., 1] - 1000) > 8, rng.integers(0, 5, shape), 0)
    bins[..., 2] = rng.integers(0, 2048, shape)
    bins, counts = place(rng, bins, counts)
    stale = np.where(np.arange(4)[:, None] % 2 == 1, rng.integers(0, 8192, shape), 0)
    beats += raster(*pack(bins, counts, stale, 0))

    # history at the top of the range, where the tap saturates at 2047
    bins = np.zeros(shape + (3,), dtype=np.int64)
    counts = np.zeros(shape + (3,), dtype=np.int64)
    bins[..., 0], counts[..., 0] = 2045, 5
    bins[..., 1], counts[..., 1] = 2047, 3
    bins[..., 2], counts[..., 2] = 1500, 4
    bins, counts = place(rng, bins, counts)
    history_depth = np.full(shape, 0x1FFE)
    history_depth[1] = rng.choice([0x1FFC, 0x1FFD, 0x1FFE, 0x1FFF], FRAME_WIDTH)
    history_depth[3] = rng.choice([0x1FF9, 0x1FFA, 0x1FFE], FRAME_WIDTH)
    beats += raster(*pack(bins, counts, history_depth, 1))

    # tap rounding: a history of b + 0.50 gives tap b + 1, and threshold 0 keeps only that bin
    base = rng.integers(100, 1900, shape)
    bins = np.stack([base, base + 1, rng.integers(0, 2048, shape)], axis=-1)
    counts = np.stack([np.full(shape, 5), np.full(shape, 3), rng.integers(0, 3, shape)], axis=-1)
    bins, counts = place(rng, bins, counts)
    fraction = rng.integers(0, 4, shape)
    beats += raster(*pack(bins, counts, 4 * base + fraction, 1))
    return configs, beats


def protocol(rng):
    config = Config(4, 10, 0x0020, model.DEFAULT_TAPS)
    frames = [raster(*scene_frame(rng, 4, frame + 1, 40 * frame)) for frame in range(6)]
    beats = junk(rng, 100, last_at=(59,))

    # good frame
    beats += frames[0]

    # early tlast at column 100 of row 1, the source then sends rows 2 and 3
    source = frames[1]
    short_row = source[256:357]
    short_row[-1] = short_row[-1]._replace(last=True)
    beats += source[:256] + short_row + source[512:]

    # tuser at column 50 of row 2, which is held and starts the next frame
    beats += frames[2][:2 * 256 + 50]

    # tlast missing at column 255 of row 1 and sent one pixel late
    source = frames[3]
    long_row = source[256:512]
    long_row[-1] = long_row[-1]._replace(last=False)
    long_row.append(Beat(source[511].data ^ 0x55, False, True))
    beats += source[:256] + long_row + source[512:]

    # good frame, then pixels without tuser
    beats += frames[4]
    beats += junk(rng, 40, last_at=(20,))

    beats += frames[5]
    return [config] * 6, beats


def markers(rng):
    config = Config(2, 8, 0x0020, ASYMMETRIC_TAPS)
    frames = [raster(*scene_frame(rng, 2, frame + 1, 60 + 20 * frame)) for frame in range(8)]
    beats = junk(rng, 30, last_at=(0, 29))

    # good frame, directly followed by the next tuser
    beats += frames[0]

    # tuser again at (0, 1)
    beats += frames[1][:1]
    beats += frames[2][:256]

    # that frame is cut by a tuser at (1, 0)
    beats += frames[3]

    # tlast early at column 0 of row 1
    source = frames[4]
    beats += source[:256] + [source[256]._replace(last=True)] + source[257:]

    # tlast missing on the last pixel, one void pixel completes the frame
    source = frames[5]
    beats += source[:-1] + [source[-1]._replace(last=False)]

    # tlast at column 37 of row 0
    source = frames[6]
    beats += source[:37] + [source[37]._replace(last=True)] + source[38:256]

    beats += frames[7]
    return [config] * 8, beats


def double_markers(rng):
    config = Config(2, 8, 0x0020, model.DEFAULT_TAPS)
    frames = [raster(*scene_frame(rng, 2, frame + 1, 100 + 30 * frame)) for frame in range(4)]
    both = Beat(frames[0][0].data, True, True)

    # in SYNC: discarded
    beats = [both] + frames[0]

    # in WAIT: a mismatch, discarded
    beats += [both] + frames[1]

    # inside a frame: closes it and is discarded, never held
    beats += frames[2][:300] + [both] + frames[2][300:]
    beats += frames[3]
    return [config] * 4, beats


def ties(rng):
    configs = [Config(6, 3, 0x0004, (1,) * 9), Config(6, 5, 0x0000, model.DEFAULT_TAPS),
               Config(6, 5, 0x0000, (1, 1, 1, 1, 0, 1, 1, 1, 1))]
    shape = (6, FRAME_WIDTH)
    beats = []

    # two surfaces with equal weights, so the lower median and the level 0 index decide
    parity = (np.arange(6)[:, None] + COLUMNS[None, :]) % 2
    own = np.where(parity == 0, 400, 408)
    other = np.where(parity == 0, 408, 400)
    both = rng.random(shape) < 0.5
    bins = np.stack([own, other, np.zeros(shape, dtype=np.int64)], axis=-1)
    counts = np.stack([np.where(both, 2, 4), np.where(both, 2, 0), np.zeros(shape, dtype=np.int64)], axis=-1)
    bins, counts = place(rng, bins, counts)
    history_depth = 4 * rng.choice([400, 408], shape)
    beats += raster(*pack(bins, counts, history_depth, 1))

    # empty areas (W = 0 inside), empty pixels in a surface, and outliers that are all censored
    depth = np.full(shape, 600)
    bins = np.zeros(shape + (3,), dtype=np.int64)
    counts = np.zeros(shape + (3,), dtype=np.int64)
    bins[..., 0] = depth
    counts[..., 0] = rng.integers(8, 16, shape)
    bins[..., 1] = depth + rng.integers(-1, 2, shape)
    counts[..., 1] = rng.integers(0, 4, shape)
    bins[..., 2] = rng.integers(1, 2048, shape)
    counts[:, :40] = 0
    counts[:, 40:80] = np.where(rng.random((6, 40, 1)) < 0.3, 0, counts[:, 40:80])
    outlier = np.zeros(shape, dtype=bool)
    outlier[:, 81:200] = rng.random((6, 119)) < 0.2
    bins[outlier] = rng.integers(1200, 1211, (outlier.sum(), 3))
    counts[outlier] = rng.integers(1, 3, (outlier.sum(), 3))
    bins[:, 200:] = rng.integers(0, 2048, (6, 56, 3))
    counts[:, 200:][..., 0] = np.where(rng.random((6, 56)) < 0.15, 2, 0)
    counts[:, 200:][..., 1:] = 0
    bins, counts = place(rng, bins, counts)
    beats += raster(*pack(bins, counts, rng.integers(0, 8192, shape), 0))

    # striped columns and a blind centre tap: every candidate is censored, then W = 0 on later iterations
    stripe = np.where(COLUMNS % 2 == 0, 700, 720)[None, :] + np.zeros((6, 1), dtype=np.int64)
    bins = np.stack([stripe, stripe + rng.integers(-1, 2, shape), rng.integers(0, 2048, shape)], axis=-1)
    counts = np.stack([rng.integers(3, 9, shape), rng.integers(0, 3, shape), np.zeros(shape, dtype=np.int64)], axis=-1)
    bins, counts = place(rng, bins, counts)
    beats += raster(*pack(bins, counts, 4 * stripe, 1))
    return configs, beats


def tiny(rng):
    heights = (1, 2, 1, 3, 2)
    configs = [Config(rows, 9, 0x0018, ASYMMETRIC_TAPS if rows == 2 else model.DEFAULT_TAPS) for rows in heights]
    beats = []
    for frame, rows in enumerate(heights):
        beats += raster(*scene_frame(rng, rows, frame + 1, 35 * frame))
    return configs, beats


def rows256(rng):
    config = Config(0, 12, 0x0040, model.DEFAULT_TAPS)
    return [config], raster(*scene_frame(rng, 256, 1, -32))


def candidates3(rng):
    configs = [Config(5, 8, 0x0020, model.DEFAULT_TAPS), Config(5, 0x7FF, 0x0000, ASYMMETRIC_TAPS),
               Config(5, 3, 0x0100, model.DEFAULT_TAPS)]
    beats = []
    for frame in range(3):
        low, high = scene_frame(rng, 5, frame + 1, 50 * frame)
        # candidate 3 is often the strongest here, so a build that reads it shows
        strong = rng.random(low.shape) < 0.4
        field = (np.uint64(31) << np.uint64(11)) | rng.integers(0, 2048, low.shape).astype(np.uint64)
        low = np.where(strong, (low & np.uint64(0x0000FFFFFFFFFFFF)) | (field << np.uint64(48)), low)
        beats += raster(low, high)
    return configs, beats


def defaults(rng):
    # the set that hresetn sends by itself, so the frame runs with no commit
    config = Config(192, 8, 0x0000, model.DEFAULT_TAPS)
    return [config], raster(*scene_frame(rng, 192, 1))


# minimum-range gate (release 1.2)

def exact_pixels(rng, depths):
    # candidates whose count-weighted mean is depth / 4, for a centre-only kernel at threshold 1
    depths = np.asarray(depths, dtype=np.int64)
    whole, fraction = depths >> 2, depths & 3
    bins = np.stack([whole, whole + 1, rng.integers(0, 2048, depths.shape), rng.integers(0, 2048, depths.shape)], axis=-1)
    counts = np.zeros(depths.shape + (4,), dtype=np.int64)
    counts[..., 0] = np.choose(fraction, [4, 3, 2, 1])
    counts[..., 1] = np.choose(fraction, [0, 1, 2, 3])
    bins[..., 1] = np.where(counts[..., 1] > 0, bins[..., 1], rng.integers(0, 2048, depths.shape))
    return bins, counts


def empty_pixels(rng, level_zero):
    # no count at all, so W = 0 and the output is invalid at four times candidate 0's bin
    shape = np.shape(level_zero)
    bins = rng.integers(0, 2048, shape + (4,))
    bins[..., 0] = level_zero
    return bins, np.zeros(shape + (4,), dtype=np.int64)


def gate_frame(rng, config, depths, empty):
    # depths holds each position's output depth, valid but where empty is set
    rows = config.rows
    depths = np.asarray(depths, dtype=np.int64).reshape(rows, FRAME_WIDTH)
    empty = np.asarray(empty, dtype=bool).reshape(rows, FRAME_WIDTH)
    bins, counts = exact_pixels(rng, depths)
    empty_bins, empty_counts = empty_pixels(rng, depths >> 2)
    bins = np.where(empty[..., None], empty_bins, bins)
    counts = np.where(empty[..., None], empty_counts, counts)
    history = rng.integers(0, 1 << 16, (rows, FRAME_WIDTH))
    beats = raster(*pack(bins, counts, history & 0x1FFF, (history >> 13) & 1, history >> 14))

    # the frame must give exactly those outputs before the gate
    expected = np.where(empty, (depths >> 2) << 2, model.VALID | depths).ravel()
    for candidates in (3, 4):
        output = model.run(beats, [config._replace(min_range=0)], candidates).output
        if [beat.data for beat in output] != expected.tolist():
            raise RuntimeError(f"gate frame at MIN_RANGE {config.min_range} misses its depths")
    return beats


def boundary_depths(rng, min_range, size):
    # each boundary pair, its neighbours, both ends of the depth range, then random depths
    edge = 4 * min_range
    listed = [edge - 1, edge, edge - 2, edge + 1, edge - 4, edge + 3, 0, 1, 2, 3, 4, 5, 8187, 8188]
    listed = [depth for depth in listed if 0 <= depth <= 8188]
    pattern = np.resize(np.array(listed), size // 2)
    spread = rng.integers(0, 8189, size - pattern.size)
    near = np.clip(edge + rng.integers(-16, 16, spread.size), 0, 8188)
    spread = np.where(rng.random(spread.size) < 0.5, near, spread)
    return np.concatenate([pattern, spread])


def band_depths(rng, low, high, size):
    # mostly between the two gates, so every position shows which one it ran on
    depths = rng.integers(4 * low, 4 * high, size)
    other = rng.integers(0, 8189, size)
    mixed = rng.random(size) < 0.2
    mixed[:16] = False
    mixed[-16:] = False
    return np.where(mixed, other, depths)


GATE_BOUNDARIES = (1, 0x555, 0x7FF, 0x2AA, 0)
GATE_BANDS = (400, 600)


def gate(rng):
    configs = []
    beats = []

    # Boundary frames of two rows. The frame at MIN_RANGE 0 takes the depths of MIN_RANGE 1, and empty
    # positions at or above the gate must stay invalid.
    for min_range in GATE_BOUNDARIES:
        size = 2 * FRAME_WIDTH
        shown = min_range or GATE_BOUNDARIES[0]
        depths = boundary_depths(rng, shown, size)
        empty = np.zeros(size, dtype=bool)
        empty[size // 2 - 24:size // 2] = True
        depths[size // 2 - 24:size // 2 - 12] = np.minimum(8188, 4 * shown + 4 * rng.integers(0, 8, 12))
        configs.append(Config(2, 1, 0x0000, CENTRE_TAPS, min_range))
        beats += gate_frame(rng, configs[-1], depths, empty)

    # two frames of five rows whose depths lie between the two gates
    low, high = GATE_BANDS
    for min_range in GATE_BANDS:
        size = 5 * FRAME_WIDTH
        depths = band_depths(rng, low, high, size)
        empty = rng.random(size) < 0.05
        empty[:16] = False
        empty[-16:] = False
        configs.append(Config(5, 1, 0x0000, CENTRE_TAPS, min_range))
        beats += gate_frame(rng, configs[-1], depths, empty)
    return configs, beats


GATE_VOID_RANGE = 0x2D5


def gate_void(rng):
    config = Config(3, 10, 0x0020, model.DEFAULT_TAPS, GATE_VOID_RANGE)
    frames = [raster(*scene_frame(rng, 3, frame + 1, 30 * frame)) for frame in range(3)]

    # early tlast at column 100 of row 1, the source then sends row 2
    source = frames[0]
    short_row = source[256:357]
    short_row[-1] = short_row[-1]._replace(last=True)
    beats = source[:256] + short_row + source[512:]

    # tuser at column 50 of row 2, which is held and starts the next frame
    beats += frames[1][:2 * 256 + 50]
    beats += frames[2]
    return [config] * 3, beats


WORKLOAD_GATE_RANGE = 0x2A5


def workload_gate(rng):
    # the workload's own input, so it shares workload.in
    configs, beats = workload(rng)
    return [config._replace(min_range=WORKLOAD_GATE_RANGE) for config in configs], beats


TINY_GATE_RANGES = (0x62A, 0x555, 0x2AA, 0x51A, 0x381)


def tiny_gate(rng):
    # tiny's input with a MIN_RANGE per frame, so that successive sets differ in most MIN_RANGE bits
    configs, beats = tiny(rng)
    return [config._replace(min_range=value) for config, value in zip(configs, TINY_GATE_RANGES)], beats


# discard flag (release 1.4)

def frame_discards(rng):
    # Each discard is the pixel of a running frame whose markers are wrong, and the next frame's tuser follows it,
    # so no pixel is discarded while the block looks for a frame start.
    config = Config(2, 8, 0x0020, model.DEFAULT_TAPS)
    frames = [raster(*scene_frame(rng, 2, frame + 1, 70 + 25 * frame)) for frame in range(5)]
    beats = list(frames[0])

    # tlast missing on the last pixel
    source = frames[1]
    beats += source[:-1] + [source[-1]._replace(last=False)]

    # tlast at column 37 of row 0
    source = frames[2]
    beats += source[:37] + [source[37]._replace(last=True)]

    # tuser and tlast on the last pixel
    source = frames[3]
    beats += source[:-1] + [source[-1]._replace(user=True)]
    beats += frames[4]
    return [config] * 5, beats


def short_frames(rng):
    # frames cut by the next frame's tuser at (0, 100) and at (1, 0): errors without a discard
    config = Config(2, 8, 0x0020, ASYMMETRIC_TAPS)
    frames = [raster(*scene_frame(rng, 2, frame + 1, 110 + 20 * frame)) for frame in range(4)]
    beats = frames[0][:100] + frames[1] + frames[2][:256] + frames[3]
    return [config] * 4, beats


# name, generator, seed
CASE_LIST = [
    ("workload", workload, 1),
    ("short", short, 2),
    ("edges", edges, 3),
    ("rows7", rows7, 4),
    ("temporal", temporal, 5),
    ("protocol", protocol, 6),
    ("markers", markers, 7),
    ("double_markers", double_markers, 8),
    ("ties", ties, 9),
    ("tiny", tiny, 10),
    ("rows256", rows256, 11),
    ("candidates3", candidates3, 12),
    ("defaults", defaults, 13),
]

# release 1.2 adds these with the minimum-range patch; workload_gate and tiny_gate take the seed and input of
# workload and tiny
ECO_CASE_LIST = [
    ("gate", gate, 14),
    ("gate_void", gate_void, 15),
    ("workload_gate", workload_gate, 1),
    ("tiny_gate", tiny_gate, 10),
]

# release 1.4 adds these with the discard interrupt patch
DISCARD_CASE_LIST = [
    ("frame_discards", frame_discards, 16),
    ("short_frames", short_frames, 17),
]

# The crossing mends count an error for a pixel with tuser and tlast wherever it arrives. Of all cases only
# this one has such a pixel outside a frame and not after a clean frame end, so only its counts change.
CROSSING_CASE_LIST = [
    ("double_markers", double_markers, 8),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Ophicleide-DDN test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(model.CASES), help="case directory")
    parser.add_argument("--candidates", type=int, default=None, help="candidates per pixel (default from ddn_pkg)")
    release = parser.add_mutually_exclusive_group()
    release.add_argument("--eco", action="store_true", help="write the release 1.2 cases instead of those of 1.1")
    release.add_argument("--discard", action="store_true", help="write the release 1.4 cases instead of those of 1.1")
    release.add_argument("--crossing", action="store_true",
                         help="write the cases that the crossing mends change, with their error count")
    arguments = parser.parse_args(argv)

    default_candidates = arguments.candidates or model.package_candidates()
    every_case = CASE_LIST + ECO_CASE_LIST + DISCARD_CASE_LIST
    known = [entry[0] for entry in every_case]
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}, known: {' '.join(known)}")

    # named cases come from any list; without names, one whole list
    selected = CASE_LIST
    if arguments.eco:
        selected = ECO_CASE_LIST
    elif arguments.discard:
        selected = DISCARD_CASE_LIST
    elif arguments.crossing:
        selected = CROSSING_CASE_LIST
    for name, generate, seed in every_case:
        if arguments.names and name not in arguments.names:
            continue
        if not arguments.names and (name, generate, seed) not in selected:
            continue
        candidates = model.CASE_CANDIDATES.get(name, default_candidates)
        rng = np.random.default_rng(seed)
        configs, beats = generate(rng)
        result = model.run(beats, configs, candidates, pair_errors=arguments.crossing)
        if result.open_frame is not None or len(result.frames) != len(configs):
            raise RuntimeError(f"{name}: {len(result.frames)} frames for {len(configs)} configurations")
        model.write_case(name, configs, beats, result, arguments.out)
        print(f"{name}: CANDIDATES {candidates}, {len(beats)} input beats, {len(result.output)} output beats, "
              f"{len(result.frames)} frames, {result.discards} discards, {result.errors} errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
