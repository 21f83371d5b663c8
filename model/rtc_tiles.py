"""Tile constructors for the model's self-check and the bench vectors."""

import random

from rtc_model import (BEATS, GROUPS, HEADER_BITS, VALUES, groups_to_tile, fp16_join,
                       prediction_source, zigzag)

MAX_DW = 5
MAX_MW = 11
FLAT_BITS = GROUPS * HEADER_BITS

FP16_NAN = 0x7E00
FP16_INF = 0x7C00
FP16_NEG_INF = 0xFC00
FP16_NEG_ZERO = 0x8000


def flat_tile(red, green, blue, alpha):
    pixel = red | (green << 16) | (blue << 32) | (alpha << 48)
    beat = 0
    for column in range(4):
        beat |= pixel << (64 * column)
    return [beat] * BEATS


def gradient_tile():
    """Mantissas rise by 16 a column and 4 a row at exponent 15 (every group dw 0, mw 6)."""
    groups = []
    for subblock in range(4):
        x0 = 4 * (subblock % 2)
        y0 = 4 * (subblock // 2)
        for channel in range(4):
            values = []
            for i in range(VALUES):
                row, column = divmod(i, 4)
                mantissa = 100 + 16 * (x0 + column) + 4 * (y0 + row) + 20 * channel
                values.append(fp16_join(0, 15, mantissa))
            groups.append(values)
    return groups_to_tile(groups)


def _residual_range(mw, predicted, lowest_mapped):
    """Residual intervals whose zigzag lies in [lowest_mapped, 2**mw - 1] and keep 0..1023."""
    if mw == 0:
        return [(0, 0)] if lowest_mapped == 0 else []
    highest_mapped = (1 << mw) - 1
    positive = (-(-lowest_mapped // 2), highest_mapped // 2)
    negative = (-((highest_mapped + 1) // 2), -((lowest_mapped + 2) // 2))
    ranges = []
    for low, high in (positive, negative):
        low = max(low, -predicted)
        high = min(high, 1023 - predicted)
        if low <= high:
            ranges.append((low, high))
    return ranges


def _pick(rng, ranges):
    low, high = rng.choice(ranges)
    return rng.randint(low, high)


def group_with_widths(rng, dw, mw):
    """16 FP16 values whose group has delta width dw and mantissa width mw exactly."""
    assert 0 <= dw <= MAX_DW and 0 <= mw <= MAX_MW
    while True:
        if dw == 0:
            base = rng.randint(0, 30)
            deltas = [0] * VALUES
        else:
            base = rng.randint(0, 30 - (1 << (dw - 1)))
            top = min((1 << dw) - 1, 30 - base)
            deltas = [rng.randint(0, top) for _ in range(VALUES)]
            low_at, high_at = rng.sample(range(VALUES), 2)
            deltas[low_at] = 0
            deltas[high_at] = rng.randint(1 << (dw - 1), top)

        forced = rng.randint(1, VALUES - 1) if mw else None
        mantissas = [rng.randint(0, 1023)] + [0] * (VALUES - 1)
        for i in range(1, VALUES):
            predicted = mantissas[prediction_source(i)]
            lowest = (1 << (mw - 1)) if i == forced else 0
            ranges = _residual_range(mw, predicted, lowest)
            if not ranges:
                break
            mantissas[i] = predicted + _pick(rng, ranges)
        else:
            signs = [rng.randint(0, 1) for _ in range(VALUES)]
            values = [fp16_join(signs[i], base + deltas[i], mantissas[i]) for i in range(VALUES)]
            mapped = [zigzag(mantissas[i] - mantissas[prediction_source(i)]) for i in range(1, VALUES)]
            assert max(mapped).bit_length() == mw
            return values


def tile_with_widths(rng, dws, mws):
    return groups_to_tile([group_with_widths(rng, dw, mw) for dw, mw in zip(dws, mws)])


def _spread(rng, total, limit):
    parts = [0] * GROUPS
    for _ in range(total):
        parts[rng.choice([g for g in range(GROUPS) if parts[g] < limit])] += 1
    return parts


def width_sums_for_bits(bits):
    """Every (sum of dw, sum of mw) that gives a tile of exactly this many bits."""
    extra = bits - FLAT_BITS
    solutions = []
    for mw_sum in range(GROUPS * MAX_MW + 1):
        rest = extra - (VALUES - 1) * mw_sum
        if rest >= 0 and rest % VALUES == 0 and rest // VALUES <= GROUPS * MAX_DW:
            solutions.append((rest // VALUES, mw_sum))
    return solutions


def tile_with_bits(rng, bits):
    """A tile that codes to exactly this many bits, or None where no widths give it."""
    solutions = width_sums_for_bits(bits)
    if not solutions:
        return None
    dw_sum, mw_sum = rng.choice(solutions)
    return tile_with_widths(rng, _spread(rng, dw_sum, MAX_DW), _spread(rng, mw_sum, MAX_MW))


def tile_with_sectors(rng, count):
    """A tile whose coded size is count sectors (3 to 17); 16 and 17 end up raw by size."""
    while True:
        bits = rng.randint(max(FLAT_BITS, 256 * (count - 1) + 1), 256 * count)
        tile = tile_with_bits(rng, bits)
        if tile is not None:
            return tile


def random_tile(rng):
    """Random widths in every group, above a floor drawn per tile, so sizes spread from 3 sectors to raw."""
    floor = rng.randint(0, 10)
    return tile_with_widths(rng, [rng.randint(0, MAX_DW) for _ in range(GROUPS)],
                            [rng.randint(floor, MAX_MW) for _ in range(GROUPS)])


def with_value(beats, beat, pixel, channel, value):
    shift = 64 * pixel + 16 * channel
    beats = list(beats)
    beats[beat] = (beats[beat] & ~(0xFFFF << shift)) | (value << shift)
    return beats


def seeded(seed):
    return random.Random(seed)
