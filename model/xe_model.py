import math

MASK32 = 0xFFFFFFFF
ID_VALUE = 0x58450001
WINDOW_BASE = 0x800
WINDOW_END = 0xA40
STATUS_LOADING = 1
STATUS_ARMED = 2
STATUS_INPUT_ERROR = 4

BASELINES = [(i, j) for i in range(8) for j in range(i, 8)]

# a blocking AHB transfer counts as this many clk cycles when deciding whether
# LOADING is still known to read 1 (about twice the bridge's eight fclk cycles)
BLOCKING_CYCLES = 24

# LOADING is taken as known only well inside the 144 beats of a load
LOADING_KNOWN_CYCLES = 120

# register accesses that the input stage can race are kept this many clk
# cycles behind the last stage event, so the stage latency cannot reorder them
SETTLE_CYCLES = 8

# a compute reset this close behind an emitting burst could drop a value
# still in flight on the visibility chain
RESET_GUARD_CYCLES = 100


class ModelError(Exception):
    pass


def quarter_table(width):
    points = 1 << width
    amplitude = (1 << (width - 1)) - 1
    table = []
    for m in range(points // 4):
        exact = amplitude * math.sin(2 * math.pi * (m + 0.5) / points) + 0.5
        entry = math.floor(exact)

        # refuse a table entry that floating point could put on either side
        if abs(exact - round(exact)) < 1e-9:
            raise ModelError("table entry %d too close to a rounding edge" % m)

        table.append(entry)
    return table


def sine_coefficient(table, width, index):
    quarter = len(table)
    index %= 1 << width
    quadrant = index >> (width - 2)
    m = index & (quarter - 1)
    if quadrant == 0:
        return table[m]
    if quadrant == 1:
        return table[quarter - 1 - m]
    if quadrant == 2:
        return -table[m]
    return -table[quarter - 1 - m]


def coefficients(width):
    table = quarter_table(width)
    points = 1 << width
    return [(sine_coefficient(table, width, p + points // 4),
             sine_coefficient(table, width, p))
            for p in range(points)]


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, low=-32, high=31):
    return max(low, min(high, value))


def rotate(x_real, x_imag, cosine, sine, width):
    shift = width - 3
    real = x_real * cosine - x_imag * sine
    imag = x_real * sine + x_imag * cosine
    return (saturate(round_half_even(real, shift)),
            saturate(round_half_even(imag, shift)))


def nibble(value):
    return value - 16 if value & 8 else value


def unpack(data):
    return [(nibble((data >> (8 * s + 4)) & 15), nibble((data >> (8 * s)) & 15))
            for s in range(8)]


def pack(samples):
    data = 0
    for s, (real, imag) in enumerate(samples):
        data |= ((real & 15) << 4 | (imag & 15)) << (8 * s)
    return data


class XeModel:

    def __init__(self, coef_width=8):
        if not 7 <= coef_width <= 10:
            raise ModelError("COEF_WIDTH must be 7 to 10")
        self.width = coef_width
        self.coefficients = coefficients(coef_width)

        # rotated sample per table index and packed 8-bit sample
        self.rotation = []
        for cosine, sine in self.coefficients:
            row = []
            for byte in range(256):
                row.append(rotate(nibble(byte >> 4), nibble(byte & 15),
                                  cosine, sine, coef_width))
            self.rotation.append(row)

        self.visibilities = []
        self.cycle = 0
        self.queue = []
        self._reset_state()

    # compute reset

    def _reset_state(self):
        self.int_sweeps = 1
        self.int_last = 0
        self.input_error = False
        self.pending_int_sweeps = None

        # loader: idle, loading (known), armed (known) or unknown
        self.loader = "idle"
        self.loading_cycles = 0
        self.loaded = None
        self.memory = [None] * 144

        self.model = [[0, 0, 0, 0] for _ in BASELINES]
        self.shadow = [[0, 0, 0, 0] for _ in BASELINES]

        self.in_step = False
        self.sample = 0
        self.channel = 0
        self.down = 0
        self.sweeps = 0
        self.integration = 0
        self.broken = set()
        self.dump = False
        self.burst = None
        self.banks = {}
        # the integration whose first sweep last wrote each channel's words
        self.held = {}

        self.last_event = -SETTLE_CYCLES
        self.last_emit = -RESET_GUARD_CYCLES

    def compute_reset(self, cycles=8):
        if cycles < 8:
            raise ModelError("rst_n must stay low for at least 8 cycles")
        if self.queue:
            raise ModelError("compute reset with queued AHB writes")
        if self.cycle - self.last_emit < RESET_GUARD_CYCLES:
            raise ModelError("compute reset while a value may be in flight")
        self.cycle += cycles
        self._reset_state()

    # time

    def _advance(self, cycles):
        self.cycle += cycles
        self._age_load(cycles)

    def _age_load(self, cycles):
        if self.loader == "loading":
            self.loading_cycles += cycles
            if self.loading_cycles >= LOADING_KNOWN_CYCLES:
                self.loader = "unknown"

    def idle(self, cycles):
        self._advance(cycles)

    # antenna bus

    def antenna(self, valid, burst, epoch, channel, data):
        self._advance(1)
        if not valid:
            return
        if self.in_step:
            if burst == (self.sample == 0) and channel == self.channel:
                self._accept(channel, burst and channel == 0, epoch, data, False)
                return
            self._framing_error()
            if burst and channel == 0:
                self._accept(0, True, epoch, data, True)
            return
        if burst and channel == 0:
            self._accept(0, True, epoch, data, True)
        elif epoch:
            raise ModelError("ant_epoch on a dropped sample is not defined")

    def _framing_error(self):
        self.input_error = True
        self.broken.add(self.integration)
        self.in_step = False
        self.burst = None
        self.last_event = self.cycle

    def _accept(self, channel, sweep_start, epoch, data, resync):
        if resync:
            self.sample = 0
            self.channel = 0
        if sweep_start:
            self._sweep_start(epoch, resync)
        elif epoch:
            self.input_error = True
            self.last_event = self.cycle
        self.in_step = True

        if self.sample == 0:
            self._burst_start(channel)
        self._accumulate(data)

        self.sample += 1
        if self.sample == 16:
            self._burst_end()
            self.sample = 0
            self.channel = (self.channel + 1) % 64

    def _sweep_start(self, epoch, resync):
        self.last_event = self.cycle
        commit = False
        if epoch:
            if self.loader == "unknown":
                raise ModelError("epoch while ARMED is not known")
            if self.loader == "armed":
                commit = True
                self.loader = "idle"

        if epoch or resync or self.down == 0:
            if self.pending_int_sweeps is not None:
                raise ModelError("integration start with an INT_SWEEPS write queued")
            self.integration += 1
            self.dump = True
            self.int_last = self.sweeps
            self.sweeps = 1
            self.down = self.int_sweeps - 1
        else:
            self.dump = False
            self.down -= 1
            self.sweeps += 1

        for lane in range(len(BASELINES)):
            if commit:
                self.model[lane] = list(self.shadow[lane])
            else:
                words = self.model[lane]
                words[0] = (words[0] + words[2]) & MASK32
                words[1] = (words[1] + words[3]) & MASK32

    def _burst_start(self, channel):
        shift = 32 - self.width
        indices = [((words[0] + channel * words[1]) & MASK32) >> shift
                   for words in self.model]
        self.burst = {
            "channel": channel,
            "dump": self.dump,
            "emit": self._whole_held(channel),
            "rows": [self.rotation[p] for p in indices],
            "real": [0] * len(BASELINES),
            "imag": [0] * len(BASELINES),
        }

    def _whole_held(self, channel):
        if not self.dump or channel not in self.held:
            return False
        return self.held[channel] not in self.broken

    def _accumulate(self, data):
        burst = self.burst
        stations = [(data >> (8 * s)) & 255 for s in range(8)]
        parts = unpack(data)
        real = burst["real"]
        imag = burst["imag"]
        rows = burst["rows"]
        for lane, (i, j) in enumerate(BASELINES):
            y_real, y_imag = rows[lane][stations[i]]
            z_real, z_imag = parts[j]
            real[lane] += y_real * z_real + y_imag * z_imag
            imag[lane] += y_imag * z_real - y_real * z_imag

    def _burst_end(self):
        burst = self.burst
        self.burst = None
        channel = burst["channel"]
        for lane in range(len(BASELINES)):
            real = burst["real"][lane]
            imag = burst["imag"][lane]
            if not (-32768 <= real < 32768 and -32768 <= imag < 32768):
                raise ModelError("burst sum outside 16 bits")
            key = (lane, channel)
            old = self.banks.get(key)
            if burst["dump"]:
                if burst["emit"]:
                    if old is None:
                        raise ModelError("emit of an undefined bank word")
                    self.visibilities.append((lane, channel, old[0], old[1]))
                    self.last_emit = self.cycle
                self.banks[key] = (real & MASK32, imag & MASK32)
                self.held[channel] = self.integration
            else:
                if old is None:
                    raise ModelError("accumulation into an undefined bank word")
                self.banks[key] = ((old[0] + real) & MASK32,
                                   (old[1] + imag) & MASK32)

    # AHB

    def _blocking(self, address=None):
        if self.queue:
            raise ModelError("blocking AHB transfer with queued writes pending")
        if address in (0x004, 0x008, 0x00C, 0x010):
            if self.cycle - self.last_event < SETTLE_CYCLES:
                raise ModelError("register access too close to a stage event")
        self._age_load(BLOCKING_CYCLES)

    def _window_ready(self):
        if self.loader == "unknown":
            raise ModelError("model window access while LOADING is not known")
        return self.loader != "loading"

    def _arm(self, queued):
        if any(word is None for word in self.memory):
            raise ModelError("ARM with undefined words in the model memory")
        self.loaded = list(self.memory)
        self.loading_cycles = 0
        self.loader = "unknown" if queued else "loading"

    # returns True for an ERROR response
    def write(self, address, data, queued=False):
        if queued:
            if address == 0x008:
                raise ModelError("queued STATUS write")
            self.queue.append((address, data))
        else:
            self._blocking(address)
        data &= MASK32

        if address & 3:
            return True
        if WINDOW_BASE <= address < WINDOW_END:
            if not self._window_ready():
                return True
            self.memory[(address - WINDOW_BASE) >> 2] = data
            return False
        if address == 0x004:
            if data & 1:
                self._arm(queued)
            return False
        if address == 0x008:
            if data & STATUS_INPUT_ERROR:
                self.input_error = False
            return False
        if address == 0x00C:
            value = data & 0x3FFFF
            if value == 0:
                return True
            if queued:
                self.pending_int_sweeps = value
            else:
                self.int_sweeps = value
            return False
        return True

    def read(self, address):
        self._blocking(address)
        if address & 3:
            return True, 0
        if address == 0x000:
            return False, ID_VALUE
        if WINDOW_BASE <= address < WINDOW_END:
            if not self._window_ready():
                return True, 0
            word = self.memory[(address - WINDOW_BASE) >> 2]
            if word is None:
                raise ModelError("read of an undefined model word")
            return False, word
        if address == 0x004:
            return False, 0
        if address == 0x008:
            return False, self.status()
        if address == 0x00C:
            return False, self.int_sweeps
        if address == 0x010:
            return False, self.int_last
        return True, 0

    def drain(self):
        self._age_load(BLOCKING_CYCLES)
        if self.pending_int_sweeps is not None:
            self.int_sweeps = self.pending_int_sweeps
            self.pending_int_sweeps = None
        self.queue = []

    def wait_armed(self):
        self.drain()
        if self.loader == "idle":
            raise ModelError("waiting for ARMED with no load under way")
        if self.loader != "armed":
            self.shadow = [list(self.loaded[4 * b:4 * b + 4])
                           for b in range(len(BASELINES))]
            self.loader = "armed"

    # registers

    def status(self):
        if self.loader == "unknown":
            raise ModelError("STATUS read while LOADING is not known")
        value = STATUS_INPUT_ERROR if self.input_error else 0
        if self.loader == "loading":
            value |= STATUS_LOADING
        if self.loader == "armed":
            value |= STATUS_ARMED
        return value
