#!/usr/bin/env python3
"""Self-check of the reference model: known answers, size rules and round trips."""

import contextlib
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import rtc_model  # noqa: E402
from rtc_model import Group, decode_tile, encode_tile, groups_to_tile, tile_to_groups, zigzag  # noqa: E402
from rtc_tiles import (FP16_INF, FP16_NAN, FP16_NEG_INF, FP16_NEG_ZERO, flat_tile,  # noqa: E402
                       gradient_tile, random_tile, seeded, tile_with_bits, tile_with_sectors,
                       tile_with_widths, with_value)

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def stream_of(sectors):
    return sum(sector << (256 * s) for s, sector in enumerate(sectors))


class KnownAnswers(unittest.TestCase):
    def test_zigzag(self):
        pairs = [(0, 0), (-1, 1), (1, 2), (-2, 3), (2, 4), (1023, 2046), (-1023, 2045)]
        for residual, mapped in pairs:
            self.assertEqual(zigzag(residual), mapped, residual)
            self.assertEqual(rtc_model.unzigzag(mapped), residual, mapped)

    def test_one_group_bit_by_bit(self):
        # Group 0 (subblock 0, R) holds 1.0 with a few changes; the other groups are zero.
        # Signs: value 3 negative. Exponents 15 and 16, so base 15 and dw 1.
        # Mapped residuals: 2, 1, 0, 6, 5, 0, 0, 5, then zeros, so mw 3.
        values = [0x3C00] * 16
        values[1] = 0x3C01
        values[3] = 0xBC00
        values[4] = 0x4003
        values[8] = 0x3C00
        groups = [values] + [[0] * 16 for _ in range(15)]
        beats = groups_to_tile(groups)

        expected = (
            "0001000000000000"  # sign plane 0x0008
            + "11110" + "100" + "1100" + "0000000000"  # base 15, dw 1, mw 3, mantissa 0
            + "0"  # value 0: delta only
            + "0" + "010"  # value 1: residual +1
            + "0" + "100"  # value 2: residual -1
            + "0" + "000"  # value 3
            + "1" + "011"  # value 4: exponent 16, residual +3 from value 0
            + "0" + "101"  # value 5: residual -3
            + "0000" * 2  # values 6 and 7
            + "0" + "101"  # value 8: residual -3 from value 4
            + "0000" * 7  # values 9 to 15
        )
        self.assertEqual(len(expected), 99)
        stream = int(expected[::-1], 2)

        result = encode_tile(beats)
        self.assertEqual(result.bits, 99 + 15 * 38)
        self.assertEqual(result.code, 3)
        self.assertEqual(stream_of(result.sectors), stream)
        self.assertEqual(decode_tile(result.sectors, 3), beats)

    def test_review_flat_tile(self):
        # RGBA (0.2, 0.4, 0.6, 1.0): 3 sectors, where a zero prediction of value 0 gave 10
        beats = flat_tile(0x3266, 0x3666, 0x38CD, 0x3C00)
        result = encode_tile(beats)
        self.assertFalse(result.raw)
        self.assertEqual((result.code, result.bits), (3, 608))
        stream = stream_of(result.sectors)
        for g, (base, mantissa) in enumerate([(12, 614), (13, 614), (14, 205), (15, 0)]):
            header = (stream >> (38 * g)) & ((1 << 38) - 1)
            self.assertEqual(header & 0xFFFF, 0)
            self.assertEqual((header >> 16) & 0x1F, base)
            self.assertEqual((header >> 21) & 0x7, 0)
            self.assertEqual((header >> 24) & 0xF, 0)
            self.assertEqual(header >> 28, mantissa)
        self.assertEqual(decode_tile(result.sectors, result.code), beats)

    def test_gradient(self):
        # residual +16 along a row and +4 down column 0: mw 6, dw 0, 128 bits a group
        beats = gradient_tile()
        for values in tile_to_groups(beats):
            group = Group(values)
            self.assertEqual((group.dw, group.mw), (0, 6))
        result = encode_tile(beats)
        self.assertEqual((result.code, result.bits), (8, 2048))
        self.assertEqual(decode_tile(result.sectors, 8), beats)


class SizeRules(unittest.TestCase):
    def check_coded(self, beats, code, bits=None):
        result = encode_tile(beats)
        self.assertFalse(result.raw, result.reason)
        self.assertEqual(result.code, code)
        self.assertEqual(len(result.sectors), code)
        if bits is not None:
            self.assertEqual(result.bits, bits)
        self.assertEqual(decode_tile(result.sectors, result.code), beats)

    def check_raw(self, beats, reason, code_en=1, max_sectors=15):
        result = encode_tile(beats, code_en, max_sectors)
        self.assertTrue(result.raw)
        self.assertEqual(result.reason, reason)
        self.assertEqual(result.code, 0)
        self.assertEqual(result.sectors, beats)
        self.assertEqual(decode_tile(result.sectors, 0), beats)

    def test_flat_tiles(self):
        for pixel in [(0, 0, 0, 0), (0x3C00,) * 4, (0xC500, 0x0001, 0x7BFF, FP16_NEG_ZERO),
                      (0x03FF, 0x8001, 0x3555, 0x0400)]:
            self.check_coded(flat_tile(*pixel), 3, 608)

    def test_sector_boundaries(self):
        rng = seeded(1)
        self.check_coded(tile_with_bits(rng, 768), 3, 768)
        self.check_coded(tile_with_bits(rng, 773), 4, 773)
        self.check_coded(tile_with_bits(rng, 3840), 15, 3840)
        self.check_raw(tile_with_bits(rng, 3841), "size")

    def test_fifteen_and_sixteen_sectors(self):
        rng = seeded(2)
        for _ in range(20):
            self.check_coded(tile_with_sectors(rng, 15), 15)
            beats = tile_with_sectors(rng, 16)
            self.assertEqual(rtc_model.sectors_for_bits(encode_tile(beats).bits), 16)
            self.check_raw(beats, "size")

    def test_every_sector_count(self):
        rng = seeded(3)
        for count in range(3, 16):
            self.check_coded(tile_with_sectors(rng, count), count)

    def test_worst_case_widths(self):
        rng = seeded(4)
        beats = tile_with_widths(rng, [5] * 16, [11] * 16)
        self.assertEqual(encode_tile(beats).bits, 16 * (38 + 80 + 165))
        self.check_raw(beats, "size")
        beats = tile_with_widths(rng, [3] * 16, [11] * 16)
        self.assertEqual(encode_tile(beats).bits, 16 * 251)
        self.check_raw(beats, "size")
        self.check_coded(tile_with_widths(rng, [5] * 16, [0] * 16), 8, 608 + 16 * 80)
        self.check_coded(tile_with_widths(rng, [0] * 16, [11] * 16), 13, 608 + 16 * 165)

    def test_nan_and_infinity(self):
        rng = seeded(5)
        for value in (FP16_NAN, FP16_INF, FP16_NEG_INF, 0xFFFF, 0x7C01):
            for beat, pixel, channel in ((0, 0, 0), (15, 3, 3), (6, 2, 1)):
                beats = with_value(tile_with_sectors(rng, 3), beat, pixel, channel, value)
                self.check_raw(beats, "special")

    def test_denormals(self):
        beats = gen_cases.denormal_tile(seeded(6))
        result = encode_tile(beats)
        self.assertFalse(result.raw)
        self.assertEqual(decode_tile(result.sectors, result.code), beats)
        self.check_coded(flat_tile(0x0001, 0x0002, 0x8003, 0x03FF), 3, 608)

    def test_negative_zero(self):
        beats = gen_cases.signed_zero_tile()
        result = encode_tile(beats)
        self.assertEqual(result.code, 3)
        stream = stream_of(result.sectors)
        self.assertEqual(stream & 0xFFFF, sum(1 << i for i in range(16) if i % 3 == 0))
        self.assertEqual(decode_tile(result.sectors, 3), beats)
        self.assertNotEqual(encode_tile(flat_tile(0, 0, 0, 0)).sectors, encode_tile(flat_tile(
            FP16_NEG_ZERO, 0, 0, 0)).sectors)

    def test_random_round_trip(self):
        rng = seeded(7)
        raw = 0
        for _ in range(300):
            beats = random_tile(rng)
            result = encode_tile(beats)
            raw += result.raw
            self.assertEqual(decode_tile(result.sectors, result.code), beats)
        self.assertTrue(0 < raw < 300)

    def test_max_sectors_and_code_en(self):
        rng = seeded(8)
        beats = tile_with_sectors(rng, 8)
        for max_sectors in range(16):
            result = encode_tile(beats, 1, max_sectors)
            self.assertEqual(result.code, 8 if max_sectors >= 8 else 0)
            self.assertEqual(decode_tile(result.sectors, result.code), beats)
        self.check_raw(beats, "max_sectors", 1, 7)
        self.check_raw(beats, "code_en", 0, 15)
        self.check_raw(flat_tile(0, 0, 0, 0), "code_en", 0, 15)
        self.check_raw(flat_tile(0, 0, 0, 0), "max_sectors", 1, 2)
        self.assertEqual(encode_tile(flat_tile(0, 0, 0, 0), 1, 3).code, 3)


class DecoderChecks(unittest.TestCase):
    def test_rejects_bad_streams(self):
        result = encode_tile(flat_tile(0x3C00, 0, 0, 0))
        with self.assertRaises(rtc_model.DecodeError):
            decode_tile(result.sectors[:2] + [result.sectors[2] | (1 << 255)], 3)
        with self.assertRaises(rtc_model.DecodeError):
            decode_tile(result.sectors + [0], 4)
        with self.assertRaises(rtc_model.DecodeError):
            decode_tile(result.sectors[:2], 3)


class Tools(unittest.TestCase):
    def test_command_line(self):
        beats = flat_tile(0x3266, 0x3666, 0x38CD, 0x3C00)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = rtc_model.main(["--max-sectors", "15"] + [f"{b:064x}" for b in beats])
        lines = output.getvalue().splitlines()
        self.assertEqual(status, 0)
        self.assertEqual(lines[:3], ["code 3", "raw 0", "bits 608"])
        self.assertEqual(len([line for line in lines if line.startswith("sector")]), 3)

    def test_vector_files_current(self):
        for name, cases in (("tiles_directed.hex", gen_cases.directed_cases()),
                            ("tiles_random.hex", gen_cases.random_cases(48, 7))):
            with open(os.path.join(REPOSITORY, "tests", "cases", name)) as handle:
                committed = handle.read()
            self.assertLess(len(committed), 200_000)
            command = committed.splitlines()[0].split("(", 1)[1].split(")", 1)[0]
            with tempfile.TemporaryDirectory() as scratch:
                path = os.path.join(scratch, name)
                gen_cases.write_cases(path, cases, command)
                with open(path) as handle:
                    self.assertEqual(handle.read(), committed, name)

if __name__ == "__main__":
    unittest.main(verbosity=2)
