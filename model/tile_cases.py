#!/usr/bin/env python3
# tests/cases/tile/stim.hex and tests/cases/tile/result_w*_t*.hex are generated
# by this script from the tile model (xe_tile_model.py) and are not edited by
# hand. The seed is fixed, so the output is identical on every run.
#
# stim.hex holds one line per cycle of the tile's chain bus input:
#   117 rst_n, 116 valid, 115:52 data, 51:46 channel, 45 burst, 44 commit,
#   43 dump, 42 emit, 41 abort, 40 model_valid, 39:34 model_baseline,
#   33:32 model_word, 31:0 model_data
# result_wW_tT.hex holds the result beats of tile T at COEF_WIDTH W, in order:
#   71:48 cycle, 47:44 lane, 43:36 channel, 33 dump, 32 emit, 31:16 real, 15:0 imag

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

from xe_model import BASELINES, MASK32, pack
from xe_tile_model import TileModel

WIDTHS = (7, 8, 9, 10)
TILES = range(6)
CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "tile"

# every station at -8-8j, the one sample that a rotation near zero turns into
# -32-32j, so that its product with a conjugate -8-8j reaches +512
CORNER = 0x8888888888888888

# theta below 2^22 or above 2^32 - 2^22 has table index 0 or N-1 at every width
NEAR_ZERO = 1 << 22

# the loader sends no beat in the 16 cycles that follow a commit
COMMIT_QUIET = 16


class TileCase:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.beats = []
        self.since_commit = COMMIT_QUIET

    def _line(self, rst_n, valid, data, channel, burst, commit, dump, emit, abort):
        beat = None
        if rst_n and self.beats and self.since_commit >= COMMIT_QUIET:
            beat = self.beats.pop(0)
        fields = dict(rst_n=rst_n, valid=valid, data=data, channel=channel, burst=burst,
                      commit=commit, dump=dump, emit=emit, abort=abort, beat=beat)
        self.lines.append(fields)
        self.since_commit = 0 if (commit and valid and burst and channel == 0) else self.since_commit + 1

    # valid is 0, so the lanes read only abort and the model beat
    def garbage(self, abort=False):
        rng = self.rng
        self._line(True, False, rng.getrandbits(64), rng.randrange(64), rng.random() < 0.5,
                   rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5, abort)

    def idle(self, cycles):
        for _ in range(cycles):
            self.garbage()

    def reset(self, cycles):
        rng = self.rng
        self.beats = []
        for _ in range(cycles):
            self._line(False, rng.random() < 0.5, rng.getrandbits(64), rng.randrange(64),
                       rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5,
                       rng.random() < 0.5, rng.random() < 0.5)

    def sample(self, channel, sample, data, commit=False, dump=False, emit=False, abort=False):
        first = sample == 0
        self._line(True, True, data, channel, first, commit and first and channel == 0,
                   dump, emit, abort)

    def load(self, models):
        if self.beats:
            raise ValueError("a load is still being sent")
        self.beats = [(b, w, models[b][w]) for b in range(len(BASELINES)) for w in range(4)]

    # bursts in channel order with idle cycles between samples, ending before
    # the sample that stop names
    def sweep(self, source, commit=False, dump=False, emit=None, gaps=0.1, stop=(64, 0),
              start_abort=False):
        if commit and self.beats:
            raise ValueError("commit while a load is still being sent")
        emit = emit or (lambda channel: False)
        for channel in range(64):
            burst = source(channel)
            for number, data in enumerate(burst):
                if (channel, number) >= stop:
                    return
                while gaps and self.rng.random() < gaps:
                    self.garbage()
                self.sample(channel, number, data, commit=commit, dump=dump,
                            emit=emit(channel),
                            abort=start_abort and channel == 0 and number == 0)

    def write(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.hex").write_text("".join(stim_word(f) + "\n" for f in self.lines))
        for width in WIDTHS:
            for tile in TILES:
                model = TileModel(width, tile)
                for fields in self.lines:
                    model.step(**fields)
                words = [result_word(beat) for beat in model.ordered_beats()]
                (folder / ("result_w%d_t%d.hex" % (width, tile))).write_text(
                    "".join(word + "\n" for word in words))


def stim_word(f):
    value = (int(f["rst_n"]) << 117 | int(f["valid"]) << 116 | (f["data"] & (2**64 - 1)) << 52
             | (f["channel"] & 63) << 46 | int(f["burst"]) << 45 | int(f["commit"]) << 44
             | int(f["dump"]) << 43 | int(f["emit"]) << 42 | int(f["abort"]) << 41)
    if f["beat"] is not None:
        baseline, word, data = f["beat"]
        value |= 1 << 40 | baseline << 34 | word << 32 | (data & MASK32)
    return "%030X" % value


def result_word(beat):
    cycle, lane, channel, dump, emit, real, imag = beat
    return "%018X" % (cycle << 48 | lane << 44 | channel << 36 | int(dump) << 33
                      | int(emit) << 32 | (real & 0xFFFF) << 16 | (imag & 0xFFFF))


# samples

def random_byte(rng):
    return 0x88 if rng.random() < 0.3 else rng.getrandbits(8)


def random_burst(rng, corner_share=0.25):
    if rng.random() < corner_share:
        return [CORNER] * 16
    return [pack_bytes([random_byte(rng) for _ in range(8)]) for _ in range(16)]


def pack_bytes(values):
    return sum(value << (8 * station) for station, value in enumerate(values))


def near_zero(rng):
    offset = rng.randrange(NEAR_ZERO)
    return offset if rng.random() < 0.5 else (-1 - offset) & MASK32


# models: a third hold theta near zero in every channel, a third step through
# zero every few channels, and a third are random
def tile_models(rng):
    models = []
    for baseline in range(len(BASELINES)):
        kind = baseline % 3
        if kind == 0:
            words = [near_zero(rng), rng.randrange(NEAR_ZERO // 64), 0, 0]
        elif kind == 1:
            words = [near_zero(rng), (rng.choice([4, 8, 16]) << 26) + rng.randrange(1 << 12),
                     rng.getrandbits(12), rng.getrandbits(12)]
        else:
            words = [rng.getrandbits(32) for _ in range(4)]
        models.append(words)
    return models


def build():
    case = TileCase(3707)
    rng = case.rng
    first = tile_models(rng)
    second = tile_models(rng)

    # from reset every model is zero, so theta is 0 in every channel
    case.reset(8)
    case.idle(6)
    corner_first = {0: [CORNER] * 16, 1: [pack([(7, 7)] * 8)] * 16}

    def from_reset(channel):
        return corner_first.get(channel) or random_burst(rng)

    case.load(first)
    case.sweep(from_reset, dump=True)

    # first model committed, the second loaded during the sweep
    case.idle(3)

    def loading(channel):
        if channel == 2:
            case.load(second)
        return random_burst(rng)

    case.sweep(loading, commit=True, dump=True, emit=lambda channel: True)
    case.idle(2)

    # rates applied, then the second model committed
    case.sweep(lambda channel: random_burst(rng))
    case.idle(4)
    case.sweep(lambda channel: random_burst(rng), commit=True, dump=True,
               emit=lambda channel: True, stop=(20, 7))

    # a dropped offending sample aborts channel 20's burst, and the stage
    # drops samples until a sweep start resynchronizes it
    case.garbage(abort=True)
    case.idle(9)
    case.sweep(lambda channel: random_burst(rng), dump=True, emit=lambda channel: channel >= 20,
               stop=(5, 15), start_abort=True)

    # an offending sweep start in place of channel 5's 16th sample
    case.sweep(lambda channel: random_burst(rng), dump=True, emit=lambda channel: channel >= 5,
               start_abort=True, stop=(30, 10))

    # compute reset while channel 29's beats are leaving
    case.reset(5)
    case.idle(4)
    case.sweep(from_reset, dump=True, gaps=0.0)
    case.idle(40)
    return case


def generate(folder):
    build().write(folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(CASE_DIR))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()

    if not args.check:
        generate(args.out)
        return

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        names = sorted(p.name for p in Path(scratch).iterdir())
        differences = [name for name in names
                       if not (Path(args.out) / name).exists()
                       or not filecmp.cmp(Path(scratch) / name, Path(args.out) / name, shallow=False)]
    for name in differences:
        print("differs from the generator:", Path(args.out) / name)
    if differences:
        sys.exit(1)
    print("tile case matches the generator")


if __name__ == "__main__":
    main()
