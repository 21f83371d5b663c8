#!/usr/bin/env python3
"""Reference encoder and decoder of the Kopje-RTC coded tile format."""

import argparse
import sys

BEATS = 16
GROUPS = 16
VALUES = 16
SECTOR_BITS = 256
HEADER_BITS = 38
EXP_SPECIAL = 31


def bits_needed(value):
    return value.bit_length()


def zigzag(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unzigzag(mapped):
    return mapped // 2 if mapped % 2 == 0 else -(mapped + 1) // 2


def fp16_fields(value):
    return (value >> 15) & 1, (value >> 10) & 0x1F, value & 0x3FF


def fp16_join(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 10) | mantissa


def prediction_source(i):
    return i - 1 if i % 4 else i - 4


# Tile layout

def tile_to_groups(beats):
    groups = []
    for subblock in range(4):
        for channel in range(4):
            values = []
            for row in range(4):
                beat = beats[4 * subblock + row]
                for column in range(4):
                    values.append((beat >> (64 * column + 16 * channel)) & 0xFFFF)
            groups.append(values)
    return groups


def groups_to_tile(groups):
    beats = [0] * BEATS
    for g, values in enumerate(groups):
        subblock, channel = divmod(g, 4)
        for i, value in enumerate(values):
            row, column = divmod(i, 4)
            beats[4 * subblock + row] |= value << (64 * column + 16 * channel)
    return beats


# Group coding

class Group:
    def __init__(self, values):
        fields = [fp16_fields(v) for v in values]
        self.signs = [f[0] for f in fields]
        self.exponents = [f[1] for f in fields]
        self.mantissas = [f[2] for f in fields]
        self.special = any(e == EXP_SPECIAL for e in self.exponents)
        self.base = min(self.exponents)
        self.dw = bits_needed(max(self.exponents) - self.base)
        self.mapped = [0] + [zigzag(self.mantissas[i] - self.mantissas[prediction_source(i)])
                             for i in range(1, VALUES)]
        self.mw = bits_needed(max(self.mapped))

    @property
    def bits(self):
        return HEADER_BITS + VALUES * self.dw + (VALUES - 1) * self.mw

    def sign_plane(self):
        return sum(s << i for i, s in enumerate(self.signs))


class BitWriter:
    def __init__(self):
        self.stream = 0
        self.position = 0

    def put(self, value, width):
        if width == 0:
            return
        assert 0 <= value < (1 << width), (value, width)
        self.stream |= value << self.position
        self.position += width


class BitReader:
    def __init__(self, stream):
        self.stream = stream
        self.position = 0

    def get(self, width):
        value = (self.stream >> self.position) & ((1 << width) - 1)
        self.position += width
        return value


def tile_bits(beats):
    return sum(Group(values).bits for values in tile_to_groups(beats))


def sectors_for_bits(bits):
    return (bits + SECTOR_BITS - 1) // SECTOR_BITS


class Encoded:
    def __init__(self, sectors, code, raw, bits, reason):
        self.sectors = sectors
        self.code = code
        self.raw = raw
        self.bits = bits
        self.reason = reason


def encode_tile(beats, code_en=1, max_sectors=15):
    assert len(beats) == BEATS
    groups = [Group(values) for values in tile_to_groups(beats)]
    bits = sum(g.bits for g in groups)
    count = sectors_for_bits(bits)

    reason = None
    if not code_en:
        reason = "code_en"
    elif any(g.special for g in groups):
        reason = "special"
    elif count >= 16:
        reason = "size"
    elif count > max_sectors:
        reason = "max_sectors"
    if reason is not None:
        return Encoded(list(beats), 0, True, bits, reason)

    writer = BitWriter()
    for g in groups:
        writer.put(g.sign_plane(), 16)
        writer.put(g.base, 5)
        writer.put(g.dw, 3)
        writer.put(g.mw, 4)
        writer.put(g.mantissas[0], 10)
        writer.put(g.exponents[0] - g.base, g.dw)
        for i in range(1, VALUES):
            writer.put(g.exponents[i] - g.base, g.dw)
            writer.put(g.mapped[i], g.mw)
    assert writer.position == bits
    mask = (1 << SECTOR_BITS) - 1
    sectors = [(writer.stream >> (SECTOR_BITS * s)) & mask for s in range(count)]
    return Encoded(sectors, count, False, bits, None)


class DecodeError(Exception):
    pass


def decode_tile(sectors, code):
    """Return the 16 beats of a tile from its sectors and sector code."""
    if code == 0:
        if len(sectors) != BEATS:
            raise DecodeError("raw tile needs 16 sectors")
        return list(sectors)
    if len(sectors) != code:
        raise DecodeError(f"code {code} with {len(sectors)} sectors")
    stream = 0
    for s, sector in enumerate(sectors):
        stream |= sector << (SECTOR_BITS * s)
    reader = BitReader(stream)
    groups = []
    for _ in range(GROUPS):
        plane = reader.get(16)
        base = reader.get(5)
        dw = reader.get(3)
        mw = reader.get(4)
        mantissa0 = reader.get(10)
        if dw > 5 or mw > 11:
            raise DecodeError(f"widths dw={dw} mw={mw}")
        exponents = [0] * VALUES
        mantissas = [0] * VALUES
        mantissas[0] = mantissa0
        exponents[0] = base + reader.get(dw)
        for i in range(1, VALUES):
            exponents[i] = base + reader.get(dw)
            mantissas[i] = mantissas[prediction_source(i)] + unzigzag(reader.get(mw))
        if any(e > 30 for e in exponents) or any(not 0 <= m <= 1023 for m in mantissas):
            raise DecodeError("value out of range")
        groups.append([fp16_join((plane >> i) & 1, exponents[i], mantissas[i]) for i in range(VALUES)])
    if reader.position > SECTOR_BITS * code:
        raise DecodeError("stream longer than its sectors")
    if stream >> reader.position:
        raise DecodeError("padding not zero")
    if sectors_for_bits(reader.position) != code:
        raise DecodeError("sector code does not match the stream length")
    return groups_to_tile(groups)


# Command line

def parse_beats(words):
    if len(words) != BEATS:
        raise SystemExit(f"need 16 beats, got {len(words)}")
    beats = []
    for word in words:
        value = int(word, 16)
        if value >> 256:
            raise SystemExit(f"beat wider than 256 bits: {word}")
        beats.append(value)
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Code one tile given as 16 beats of 64 hex digits, beat 0 first.")
    parser.add_argument("beats", nargs="*", help="16 beats in hex; none to read them from stdin")
    parser.add_argument("--code-en", type=int, choices=(0, 1), default=1, help="CTRL.CODE_EN (default 1)")
    parser.add_argument("--max-sectors", type=int, choices=range(16), default=15, metavar="N",
                        help="CTRL.MAX_SECTORS, 0 to 15 (default 15)")
    parser.add_argument("--groups", action="store_true", help="also print each group's base and widths")
    args = parser.parse_args(argv)

    words = args.beats if args.beats else sys.stdin.read().split()
    beats = parse_beats(words)
    result = encode_tile(beats, args.code_en, args.max_sectors)

    print(f"code {result.code}")
    print(f"raw {int(result.raw)}" + (f" ({result.reason})" if result.raw else ""))
    print(f"bits {result.bits}")
    if args.groups:
        for g, values in enumerate(tile_to_groups(beats)):
            group = Group(values)
            print(f"group {g:2d} base {group.base:2d} dw {group.dw} mw {group.mw:2d} bits {group.bits}"
                  + (" special" if group.special else ""))
    for s, sector in enumerate(result.sectors):
        print(f"sector {s:2d} {sector:064x}")

    if decode_tile(result.sectors, result.code) != beats:
        print("decode mismatch", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
