from xe_model import BASELINES, MASK32, ModelError, coefficients, rotate, unpack

# a result beat leaves this many cycles after the chain register holds the
# burst's 16th sample, and each lane two cycles after the one before
BEAT_LATENCY = 7
BEAT_SPACING = 2


class Lane:

    def __init__(self, stations):
        self.stations = stations
        self.reset()

    def reset(self):
        self.shadow = [0, 0, 0, 0]
        self.model = [0, 0, 0, 0]
        self.theta = 0
        self.burst = None


class TileModel:

    def __init__(self, coef_width, tile_index):
        if not 7 <= coef_width <= 10:
            raise ModelError("COEF_WIDTH must be 7 to 10")
        if not 0 <= tile_index <= 5:
            raise ModelError("tile_index must be 0 to 5")
        self.width = coef_width
        self.baselines = [6 * tile_index + lane for lane in range(6)]
        self.lanes = [Lane(BASELINES[b]) for b in self.baselines]

        # rotated sample per table index and packed 8-bit sample
        self.parts = [unpack(byte)[0] for byte in range(256)]
        self.rotation = []
        for cosine, sine in coefficients(coef_width):
            self.rotation.append([rotate(real, imag, cosine, sine, coef_width)
                                  for real, imag in self.parts])

        self.cycle = 0
        self.beats = []

    # one cycle of the chain register, as the lanes see it

    def step(self, rst_n=True, valid=False, data=0, channel=0, burst=False, commit=False,
             dump=False, emit=False, abort=False, beat=None):
        cycle = self.cycle
        self.cycle += 1
        if not rst_n:
            for lane in self.lanes:
                lane.reset()
            self.beats = [b for b in self.beats if b[0] < cycle]
            return

        for number, lane in enumerate(self.lanes):
            if valid and burst:
                self._burst_start(lane, channel, commit, dump, emit)
            elif abort:
                lane.burst = None
            if valid and lane.burst is not None:
                self._accumulate(number, lane, data, cycle)

        # a beat writes the shadow after the lanes have read it
        if beat is not None:
            baseline, word, value = beat
            if baseline in self.baselines:
                self.lanes[self.baselines.index(baseline)].shadow[word] = value & MASK32

    def _burst_start(self, lane, channel, commit, dump, emit):
        words = lane.model
        if channel == 0:
            if commit:
                lane.model = list(lane.shadow)
            else:
                words[0] = (words[0] + words[2]) & MASK32
                words[1] = (words[1] + words[3]) & MASK32
            lane.theta = lane.model[0]
        else:
            lane.theta = (lane.theta + words[1]) & MASK32
        lane.burst = {
            "channel": channel,
            "dump": bool(dump),
            "emit": bool(emit),
            "row": self.rotation[lane.theta >> (32 - self.width)],
            "real": 0,
            "imag": 0,
            "count": 0,
        }

    def _accumulate(self, number, lane, data, cycle):
        burst = lane.burst
        station_i, station_j = lane.stations
        y_real, y_imag = burst["row"][(data >> (8 * station_i)) & 255]
        z_real, z_imag = self.parts[(data >> (8 * station_j)) & 255]
        burst["real"] += y_real * z_real + y_imag * z_imag
        burst["imag"] += y_imag * z_real - y_real * z_imag
        burst["count"] += 1
        if burst["count"] < 16:
            return
        lane.burst = None
        self.beats.append((cycle + BEAT_LATENCY + BEAT_SPACING * number, number,
                           burst["channel"], burst["dump"], burst["emit"],
                           burst["real"], burst["imag"]))

    def ordered_beats(self):
        return sorted(self.beats)
