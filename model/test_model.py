import unittest

import random

from xe_model import (ModelError, XeModel, coefficients, pack, quarter_table,
                      round_half_even, rotate, unpack)
from xe_tile_model import TileModel

QUARTER = 0x40000000


def load(model, words):
    for baseline in range(36):
        for word in range(4):
            model.write(0x800 + 16 * baseline + 4 * word, words[word])
    model.write(0x004, 1)
    model.wait_armed()


def burst(model, channel, samples, epoch=False):
    for index, data in enumerate(samples):
        model.antenna(True, index == 0, epoch and index == 0, channel, data)


def sweep(model, bursts=None, epoch=False, channels=64):
    bursts = bursts or {}
    for channel in range(channels):
        burst(model, channel, bursts.get(channel, [0] * 16), epoch and channel == 0)


WIDTH_8_TABLE = [
    2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32, 35, 38, 41, 44, 47,
    50, 53, 56, 58, 61, 64, 67, 69, 72, 74, 77, 79, 82, 84, 86, 89,
    91, 93, 95, 97, 99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127,
]


class Tables(unittest.TestCase):

    def test_width_8_entries(self):
        table = quarter_table(8)
        self.assertEqual(table[0], 2)
        self.assertEqual(table[63], 127)
        self.assertEqual(table, WIDTH_8_TABLE)

    def test_every_width_stays_below_one(self):
        for width in range(7, 11):
            table = quarter_table(width)
            self.assertEqual(len(table), 1 << (width - 2))
            self.assertEqual(max(table), (1 << (width - 1)) - 1)
            self.assertEqual(table, sorted(table))

    def test_quadrants(self):
        table = quarter_table(8)
        pairs = coefficients(8)
        self.assertEqual(pairs[0], (127, 2))
        self.assertEqual(pairs[64], (-2, 127))
        self.assertEqual(pairs[128], (-127, -2))
        self.assertEqual(pairs[192], (2, -127))
        self.assertEqual(pairs[32], (table[31], table[32]))


class Rounding(unittest.TestCase):

    def test_ties_go_to_even(self):
        cases = {16: 0, 48: 2, 80: 2, 112: 4, -16: 0, -48: -2, -80: -2,
                 17: 1, 15: 0, -17: -1, -15: 0, 0: 0}
        for value, expected in cases.items():
            self.assertEqual(round_half_even(value, 5), expected, value)

    def test_forty_five_degrees(self):
        cosine, sine = coefficients(8)[32]
        self.assertEqual((cosine, sine), (89, 91))

        # -8-8j: real part lands on a tie (16/32), imaginary part saturates
        self.assertEqual(rotate(-8, -8, cosine, sine, 8), (0, -32))
        self.assertEqual(rotate(7, 7, cosine, sine, 8), (0, 31))

    def test_saturation_bounds(self):
        for cosine, sine in coefficients(8):
            for byte in range(256):
                real, imag = unpack(byte)[0]
                y_real, y_imag = rotate(real, imag, cosine, sine, 8)
                self.assertTrue(-32 <= y_real <= 31 and -32 <= y_imag <= 31)
        self.assertEqual(rotate(-8, 0, 127, 2, 8), (-32, -0))
        self.assertEqual(rotate(7, 0, 127, 2, 8), (28, 0))


class Bursts(unittest.TestCase):

    def test_hand_computed_burst(self):
        model = XeModel(8)
        load(model, [QUARTER, 0, 0, 0])

        # quarter turn: cos = -2, sin = 127, so 1+0j rotates to 0+4j
        first = pack([(1, 0), (2, 1)] + [(0, 0)] * 6)
        second = pack([(1, 0), (-1, 3)] + [(0, 0)] * 6)
        sweep(model, {0: [first, second] * 8}, epoch=True)
        sweep(model, channels=1)

        values = {(b, c): (re, im) for b, c, re, im in model.visibilities}
        self.assertEqual(len(values), 36)
        self.assertEqual(values[(0, 0)], (0, 64))
        self.assertEqual(values[(1, 0)], (128, 32))
        self.assertEqual(values[(2, 0)], (0, 0))

    def test_accumulation_and_dump(self):
        model = XeModel(8)
        model.write(0x00C, 2)
        load(model, [0, 0, 0, 0])
        data = pack([(1, 0)] * 8)
        sweep(model, {5: [data] * 16}, epoch=True)
        sweep(model, {5: [data] * 16})
        sweep(model, {5: [data] * 16})
        sweep(model, {5: [data] * 16})
        sweep(model, channels=6)

        # theta 0 gives cos 127 and sin 2, so 1+0j rotates to 4+0j
        values = [(re, im) for b, c, re, im in model.visibilities if (b, c) == (0, 5)]
        self.assertEqual(values, [(128, 0), (128, 0)])
        self.assertEqual(model.int_last, 2)


class TileAgainstTop(unittest.TestCase):

    # the tile model's burst sums are the bank words that the reference model
    # writes at the first sweep of an integration, at every width
    def test_burst_sums_match(self):
        rng = random.Random(11)
        models = [[rng.getrandbits(32) for _ in range(4)] for _ in range(36)]
        sweeps = [[[rng.getrandbits(64) for _ in range(16)] for _ in range(64)] for _ in range(2)]
        for width in range(7, 11):
            top = XeModel(width)
            for baseline in range(36):
                for word in range(4):
                    top.write(0x800 + 16 * baseline + 4 * word, models[baseline][word])
            top.write(0x004, 1)
            top.wait_armed()
            tiles = [TileModel(width, tile) for tile in range(6)]
            for tile in tiles:
                for baseline in range(36):
                    for word in range(4):
                        tile.step(beat=(baseline, word, models[baseline][word]))

            for number, bursts in enumerate(sweeps):
                sweep(top, dict(enumerate(bursts)), epoch=number == 0)
                for tile in tiles:
                    tile.beats = []
                    for channel, samples in enumerate(bursts):
                        for index, data in enumerate(samples):
                            tile.step(valid=True, data=data, channel=channel, burst=index == 0,
                                      commit=number == 0, dump=True)
                for tile_index, tile in enumerate(tiles):
                    for _, lane, channel, dump, emit, real, imag in tile.ordered_beats():
                        word = top.banks[(6 * tile_index + lane, channel)]
                        self.assertEqual(word, (real & 0xFFFFFFFF, imag & 0xFFFFFFFF),
                                         (width, number, tile_index, lane, channel))
                    self.assertEqual(len(tile.beats), 6 * 64)


class Stage(unittest.TestCase):

    def test_short_burst_and_resync(self):
        model = XeModel(8)
        sweep(model)
        sweep(model)
        self.assertEqual(len(model.visibilities), 36 * 64)
        model.visibilities.clear()

        burst(model, 0, [1] * 16)
        burst(model, 1, [1] * 15)
        burst(model, 2, [1] * 16)
        self.assertTrue(model.status() & 4)
        self.assertEqual(len(model.visibilities), 36)

        # channels 1 to 63 still hold the whole integration before the break
        sweep(model)
        self.assertEqual(len(model.visibilities), 36 * 64)
        self.assertEqual({v[1] for v in model.visibilities[36:]}, set(range(1, 64)))
        sweep(model)
        self.assertEqual(len(model.visibilities), 2 * 36 * 64)

    def test_break_at_channel_40_of_first_sweep(self):
        model = XeModel(8)
        sweep(model)
        sweep(model)
        model.visibilities.clear()
        sweep(model, channels=40)
        burst(model, 40, [1] * 3)
        model.antenna(True, False, False, 41, 1)
        self.assertEqual(len(model.visibilities), 36 * 40)
        sweep(model)
        self.assertEqual([v[1] for v in model.visibilities[36 * 40:]],
                         [c for c in range(40, 64) for _ in range(36)])

    def test_break_inside_channel_0_burst(self):
        model = XeModel(8)
        sweep(model)
        sweep(model)
        model.visibilities.clear()
        burst(model, 0, [1] * 5)
        model.antenna(True, False, False, 1, 1)
        sweep(model)
        self.assertEqual(len(model.visibilities), 36 * 64)

    def test_second_break_before_the_first(self):
        model = XeModel(8)
        sweep(model)
        sweep(model)
        model.visibilities.clear()
        sweep(model, channels=40)
        burst(model, 40, [1] * 3)
        model.antenna(True, False, False, 41, 1)
        self.assertEqual(len(model.visibilities), 36 * 40)
        sweep(model, channels=20)
        burst(model, 20, [1] * 2)
        model.antenna(True, True, False, 21, 1)
        sweep(model)
        self.assertEqual([v[1] for v in model.visibilities[36 * 40:]],
                         [c for c in range(40, 64) for _ in range(36)])

    def test_break_after_a_completed_first_sweep(self):
        model = XeModel(8)
        model.write(0x00C, 3)
        sweep(model)
        sweep(model)
        burst(model, 5, [1] * 4)
        sweep(model)
        self.assertEqual(len(model.visibilities), 0)

    def test_offending_sweep_start_commits(self):
        model = XeModel(8)
        load(model, [0, 0, 1 << 28, 0])
        sweep(model, epoch=True)
        model.write(0x004, 1)
        model.wait_armed()
        burst(model, 0, [0] * 16)
        burst(model, 1, [0] * 3)
        self.assertEqual(model.model[0][0], 1 << 28)
        burst(model, 0, [0] * 16, epoch=True)
        self.assertEqual(model.model[0][0], 0)
        self.assertEqual(model.loader, "idle")
        self.assertTrue(model.status() & 4)

    def test_misplaced_epoch_breaks_nothing(self):
        model = XeModel(8)
        load(model, [0, 0, 0, 0])
        sweep(model)
        model.antenna(True, True, False, 0, 0)
        model.antenna(True, False, True, 0, 0)
        self.assertEqual(model.status(), 6)
        self.assertNotIn(model.integration, model.broken)

    def test_abort_keeps_sweep_update(self):
        model = XeModel(8)
        load(model, [0, 0, 1 << 20, 1 << 10])
        sweep(model, epoch=True)
        burst(model, 0, [0] * 4)
        model.antenna(True, False, False, 7, 0)
        self.assertEqual(model.model[0][:2], [1 << 20, 1 << 10])
        burst(model, 0, [0] * 16)
        self.assertEqual(model.model[0][:2], [2 << 20, 2 << 10])


class Registers(unittest.TestCase):

    def test_reset_values_and_errors(self):
        model = XeModel(8)
        self.assertEqual(model.read(0x000), (False, 0x58450001))
        self.assertEqual(model.read(0x00C), (False, 1))
        self.assertEqual(model.read(0x010), (False, 0))
        self.assertEqual(model.read(0x014), (True, 0))
        self.assertEqual(model.read(0xA40), (True, 0))
        self.assertTrue(model.write(0x00C, 0))
        self.assertTrue(model.write(0x00C, 1 << 18))
        self.assertFalse(model.write(0x00C, 0xFFFC0007))
        self.assertEqual(model.read(0x00C), (False, 7))
        self.assertTrue(model.write(0x000, 1))
        self.assertTrue(model.write(0x010, 1))

    def test_window_while_loading(self):
        model = XeModel(8)
        for address in range(0x800, 0xA40, 4):
            model.write(address, address)
        model.write(0x004, 1)
        self.assertEqual(model.status(), 1)
        self.assertTrue(model.write(0x800, 5))
        self.assertEqual(model.read(0x804), (True, 0))
        model.wait_armed()
        self.assertEqual(model.read(0x800), (False, 0x800))

    def test_arm_after_reset_needs_full_window(self):
        model = XeModel(8)
        load(model, [1, 2, 3, 4])
        model.compute_reset(8)
        self.assertEqual(model.status(), 0)
        for address in range(0x800, 0xA3C, 4):
            model.write(address, 0)
        with self.assertRaises(ModelError):
            model.write(0x004, 1)
        model.write(0xA3C, 0)
        model.write(0x004, 1)

    def test_epoch_with_queued_arm_is_refused(self):
        model = XeModel(8)
        load(model, [0, 0, 0, 0])
        sweep(model, epoch=True)
        model.write(0x004, 1, queued=True)
        sweep(model)
        with self.assertRaises(ModelError):
            burst(model, 0, [0], epoch=True)


if __name__ == "__main__":
    unittest.main()
