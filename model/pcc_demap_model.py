# ============================================================================
# pcc_demap_model.py
# Bit-accurate reference model of pcc_demap
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Fixed figures
# ----------------------------------------------------------------------------

TAPS              = 8
PHASES            = 2
UPDATE_DELAY      = 6
WINDOW_SYMBOLS    = 12
TAG_COUNT         = 512
LAG_MIN           = 2
LAG_MAX           = 448
SEARCH_PASS_SLOTS = 268
SETTLE_SUM        = 8192
AVERAGE_SHIFT     = 8
DIVIDER_PERIOD    = 32
PHASE_BITS        = 24
SIGMA2_BITS       = 24

RECIP = [256, 241, 228, 216, 205, 195, 186, 178,
         171, 164, 158, 152, 146, 141, 137, 132]


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_multiply_conjugate(a, b):
    # a x conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def complex_shift(a, shift):
    return (a[0] >> shift, a[1] >> shift)


def complex_saturate(a, bits):
    return (saturate(a[0], bits), saturate(a[1], bits))


def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def complex_power(a):
    return a[0] * a[0] + a[1] * a[1]


def unpack_iq(word, bits):
    return (to_signed(word >> bits, bits), to_signed(word, bits))


def pack_iq(value, bits):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


# ----------------------------------------------------------------------------
# Reciprocal scheme
# ----------------------------------------------------------------------------

def reciprocal(value, q_min=0):
    """Leading-one position q and the 4 bits m below it, for a positive value."""
    assert value > 0
    q = value.bit_length() - 1
    if q < q_min:
        return q_min, 0
    m = ((value << 4) >> q) & 15
    return q, m


# ----------------------------------------------------------------------------
# Sine and cosine table
# ----------------------------------------------------------------------------

def build_quarter_wave():
    return [round(511 * math.cos(2 * math.pi * index / 256)) for index in range(65)]


def build_rotation_table():
    quarter = build_quarter_wave()
    cosine = []
    sine = []
    for index in range(256):
        quadrant = index >> 6
        offset = index & 63
        if quadrant == 0:
            c, s = quarter[offset], quarter[64 - offset]
        elif quadrant == 1:
            c, s = -quarter[64 - offset], quarter[offset]
        elif quadrant == 2:
            c, s = -quarter[offset], -quarter[64 - offset]
        else:
            c, s = quarter[64 - offset], -quarter[offset]
        cosine.append(c)
        sine.append(s)
    return cosine, sine


COS_TABLE, SIN_TABLE = build_rotation_table()

# The folded table must equal the direct definition.
assert COS_TABLE == [round(511 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
assert SIN_TABLE == [round(511 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

AON_FIELDS = {
    0x00: ("MODE",      1),
    0x01: ("R1",        12),
    0x02: ("R2",        12),
    0x03: ("R3",        12),
    0x04: ("NT_SHIFT",  4),
    0x05: ("LLR_SHIFT", 4),
    0x06: ("RES_GAIN",  8),
}

AON_RESET = {
    "MODE":      0,
    "R1":        360,
    "R2":        1026,
    "R3":        1897,
    "NT_SHIFT":  8,
    "LLR_SHIFT": 6,
    "RES_GAIN":  0x10,
}

CANCELLER_FIELDS = {
    0x01: ("MU",            8),
    0x02: ("EPS",           16),
    0x03: ("KF",            4),
    0x04: ("FREQ_LO",       16),
    0x05: ("FREQ_HI",       8),
    0x06: ("PTR_INIT",      10),
    0x07: ("DL_THR",        16),
    0x08: ("DL_HOLD",       8),
    0x09: ("SEARCH_PASSES", 7),
}

CANCELLER_RESET = {
    "ADAPT_EN":      1,
    "DL_EN":         1,
    "MU":            0x40,
    "EPS":           0x0400,
    "KF":            8,
    "FREQ_LO":       0,
    "FREQ_HI":       0,
    "PTR_INIT":      16,
    "DL_THR":        0x4000,
    "DL_HOLD":       64,
    "SEARCH_PASSES": 16,
}


def ring_header(node, address, write=True):
    return (int(write) << 15) | ((node & 7) << 12) | (address & 0xFF)


class AonRegisters:
    def __init__(self):
        self.values = dict(AON_RESET)
        self.committed = self.point_set()

    def point_set(self):
        return (self.values["MODE"], self.values["R1"], self.values["R2"], self.values["R3"])

    def write(self, address, data):
        if address not in AON_FIELDS:
            return
        name, width = AON_FIELDS[address]
        self.values[name] = data & ((1 << width) - 1)

        # MODE commits the shadowed radii
        if name == "MODE":
            self.committed = self.point_set()


class CancellerRegisters:
    def __init__(self):
        self.values = dict(CANCELLER_RESET)
        self.freq_word = 0
        self.search_request = False
        self.pointer_load = False

    def write(self, address, data):
        if address == 0x00:
            self.values["ADAPT_EN"] = data & 1
            self.values["DL_EN"] = (data >> 1) & 1
            if (data >> 2) & 1:
                self.search_request = True
            return
        if address not in CANCELLER_FIELDS:
            return
        name, width = CANCELLER_FIELDS[address]
        self.values[name] = data & ((1 << width) - 1)

        # FREQ_HI commits the shadowed low word
        if name == "FREQ_HI":
            self.freq_word = (self.values["FREQ_HI"] << 16) | self.values["FREQ_LO"]

        # PTR_INIT reloads the pointer at the next symbol boundary
        if name == "PTR_INIT":
            self.pointer_load = True


# ----------------------------------------------------------------------------
# Replica window
# ----------------------------------------------------------------------------

class ReplicaWindow:
    """Replica symbols by number since the reset, and the register window fill.

    Symbol numbers are not taken modulo 1,024. The replica port holds back a
    write that would overwrite a needed symbol, so every symbol of the list
    counts as written by the time the pointer reaches it.
    """

    def __init__(self, symbols):
        self.symbols = symbols
        self.first_loaded = None

    def mark_empty(self):
        self.first_loaded = None

    def load(self, pointer):
        # One read a symbol slot at the pointer, two after an advance, none
        # after a retreat, so the loaded symbols always form one run.
        if self.first_loaded is None:
            self.first_loaded = pointer

    def written(self, address):
        return 0 <= address < len(self.symbols)

    def full(self, pointer):
        if self.first_loaded is None or pointer - (WINDOW_SYMBOLS - 1) < self.first_loaded:
            return False
        return all(self.written(pointer - k) for k in range(WINDOW_SYMBOLS))

    def taps(self, pointer):
        return [self.symbols[pointer - k] for k in range(TAPS)]


# ----------------------------------------------------------------------------
# Coefficient store
# ----------------------------------------------------------------------------

class CoefStore:
    def __init__(self):
        self.clear()

    def clear(self):
        self.w20 = [[(0, 0)] * TAPS for _ in range(PHASES)]

    def w12(self, phase, tap):
        return complex_shift(self.w20[phase][tap], 8)

    def add(self, phase, tap, delta):
        self.w20[phase][tap] = complex_saturate(complex_add(self.w20[phase][tap], delta), 20)

    def shift_up(self):
        for phase in range(PHASES):
            self.w20[phase] = [(0, 0)] + self.w20[phase][:-1]

    def shift_down(self):
        for phase in range(PHASES):
            self.w20[phase] = self.w20[phase][1:] + [(0, 0)]

    def tap_energy(self, tap):
        return sum(complex_power(self.w12(phase, tap)) for phase in range(PHASES))

    def tap_metric(self, tap):
        return sum(abs(part) for phase in range(PHASES) for part in self.w12(phase, tap))


# ----------------------------------------------------------------------------
# MAC lanes: replica filter
# ----------------------------------------------------------------------------

def replica_filter(coefficients, phase, taps):
    total = (0, 0)
    for tap, symbol in enumerate(taps):
        total = complex_add(total, complex_multiply(coefficients.w12(phase, tap), symbol))
    return complex_saturate(complex_shift(total, 6), 16)


# ----------------------------------------------------------------------------
# NCO and rotator
# ----------------------------------------------------------------------------

class Nco:
    def __init__(self):
        self.phase = 0
        self.freq_corr = 0

    def rotation(self):
        index = self.phase >> 16
        return COS_TABLE[index], SIN_TABLE[index]

    def advance(self, freq_word):
        self.phase = (self.phase + freq_word + self.freq_corr) % (1 << PHASE_BITS)

    def correct(self, pd, kf):
        if kf:
            self.freq_corr = (self.freq_corr + ((pd + (1 << (kf - 1))) >> kf)) % (1 << PHASE_BITS)


def rotate(value, cosine, sine):
    return complex_saturate(complex_shift(complex_multiply(value, (cosine, sine)), 9), 16)


def derotate(value, cosine, sine):
    return complex_shift(complex_multiply(value, (cosine, -sine)), 9)


def phase_detector(error_derotated, echo):
    return saturate((complex_multiply_conjugate(error_derotated, echo)[1] + (1 << 15)) >> 16, 16)


# ----------------------------------------------------------------------------
# NLMS gain and update
# ----------------------------------------------------------------------------

def nlms_gain(window_power, mu, eps):
    q, m = reciprocal(window_power + eps, q_min=12)
    return (mu * RECIP[m]) >> (q - 12)


def nlms_deltas(gain, error_derotated, taps):
    deltas = []
    for symbol in taps:
        product = complex_multiply_conjugate(error_derotated, symbol)
        deltas.append(complex_shift((gain * product[0], gain * product[1]), 14))
    return deltas


class Update:
    """Update of one sample, waiting D samples for its slot."""

    def __init__(self, phase, offset, deltas, pd):
        self.phase = phase
        self.offset = offset
        self.deltas = deltas
        self.pd = pd


# ----------------------------------------------------------------------------
# Delay loop
# ----------------------------------------------------------------------------

class DelayLoop:
    def __init__(self):
        self.restart()

    def restart(self):
        self.settle = 0
        self.clear()

    def clear(self):
        self.advance_count = 0
        self.retreat_count = 0

    def settled(self, mu, adapt):
        """Adds the symbol's MU to the settling sum and tells whether it is full."""
        if adapt:
            self.settle = min(SETTLE_SUM, self.settle + mu)
        return self.settle >= SETTLE_SUM

    def evaluate(self, coefficients, threshold, hold):
        """Step for this symbol boundary: +1, -1 or 0."""
        first = coefficients.tap_energy(0)
        last = coefficients.tap_energy(TAPS - 1)
        self.advance_count = self.advance_count + 1 if first > last + threshold else 0
        self.retreat_count = self.retreat_count + 1 if last > first + threshold else 0
        hold = max(1, hold)
        if self.advance_count >= hold:
            self.clear()
            return 1
        if self.retreat_count >= hold:
            self.clear()
            return -1
        return 0


# ----------------------------------------------------------------------------
# Coarse search
# ----------------------------------------------------------------------------

class CoarseSearch:
    def __init__(self):
        self.active = False
        self.done = False
        self.lag = 0

    def start(self, slot, origin, passes):
        self.active = True
        self.first_slot = slot
        self.origin = origin
        self.passes = max(1, passes)
        self.best_metric = -1
        self.best_pass = 0
        self.best_tap = 0

    def position(self, slot):
        return divmod(slot - self.first_slot, SEARCH_PASS_SLOTS)

    def record(self, pass_index, coefficients):
        for tap in range(TAPS):
            metric = coefficients.tap_metric(tap)
            if metric > self.best_metric:
                self.best_metric = metric
                self.best_pass = pass_index
                self.best_tap = tap

    def pass_offset(self, pass_index):
        return self.origin + 8 * pass_index + 3

    def finish(self):
        self.active = False
        self.done = True
        self.lag = 8 * self.best_pass + 3 - self.best_tap
        return self.origin + 8 * self.best_pass + 6 - self.best_tap


# ----------------------------------------------------------------------------
# Residual estimator
# ----------------------------------------------------------------------------

def quotient(dividend, divisor):
    """65536 x dividend / divisor, floored, 0 to 65535, and 0 without a positive divisor."""
    if divisor <= 0:
        return 0
    return min(65535, (dividend << 16) // divisor)


class ResidualEstimator:
    def __init__(self, registers):
        self.registers = registers
        self.my = 0
        self.me = 0
        self.cyy = 0
        self.cey = 0
        self.latched = None
        self.rho = 0

    def divider_step(self, slot):
        # rho takes the quotients of the averages latched 32 slots earlier
        if slot % DIVIDER_PERIOD:
            return
        if self.latched is not None:
            cey, cyy, me, my, mu = self.latched
            slope = quotient(cey, cyy) if cey > 0 else 0
            adaptation = quotient(mu * me, my << 9)
            self.rho = min(65535, slope + adaptation)
        self.latched = (self.cey, self.cyy, self.me, self.my, self.registers.values["MU"])

    def symbol(self, echo_power, error_power):
        residual = min(65535, (self.rho * echo_power) >> 16)

        echo_deviation = echo_power - self.my
        error_deviation = error_power - self.me
        self.my += echo_deviation >> AVERAGE_SHIFT
        self.me += error_deviation >> AVERAGE_SHIFT
        self.cyy += (echo_deviation * echo_deviation - self.cyy) >> AVERAGE_SHIFT
        self.cey += (error_deviation * echo_deviation - self.cey) >> AVERAGE_SHIFT
        return residual


# ----------------------------------------------------------------------------
# Canceller
# ----------------------------------------------------------------------------

class SampleTrace:
    """Per-sample values kept for the figures."""

    def __init__(self, echo_valid=False, echo_rotated=None):
        self.echo_valid = echo_valid
        self.echo_rotated = echo_rotated


class Canceller:
    def __init__(self, registers, replica):
        self.registers = registers
        self.window = ReplicaWindow(replica)
        self.coefficients = CoefStore()
        self.nco = Nco()
        self.delay_loop = DelayLoop()
        self.search = CoarseSearch()
        self.residual = ResidualEstimator(registers)
        self.previous_tag = None
        self.sample_number = None
        self.offset = registers.values["PTR_INIT"]
        self.in_flight = {}
        self.steps = []
        self.symbol_valid = False
        self.symbol_full = False
        self.symbol_samples = []

    # Slot and phase counting
    def count(self, tag):
        if self.sample_number is None:
            # The first sample after the reset has no predecessor and counts as a tag change.
            if self.previous_tag is not None and tag == self.previous_tag:
                return None
            self.sample_number = 0
        else:
            self.sample_number += 1
        self.previous_tag = tag
        return self.sample_number

    def pointer(self, slot):
        return slot + self.offset

    def clear_adaptation(self):
        self.coefficients.clear()
        self.in_flight.clear()
        self.window.mark_empty()
        self.delay_loop.restart()

    # Symbol boundary: search passes, divider, window read, start-up gate
    def start_symbol(self, slot):
        values = self.registers.values

        # A reload waits for the end of a search and defers a search request
        # at the same boundary to the next one.
        loaded = False
        if self.registers.pointer_load and not self.search.active:
            self.registers.pointer_load = False
            self.offset = values["PTR_INIT"]
            self.clear_adaptation()
            self.delay_loop.clear()
            loaded = True

        if self.registers.search_request and not loaded:
            self.registers.search_request = False
            if not self.search.active:
                self.search.start(slot, self.offset, values["SEARCH_PASSES"])
                self.delay_loop.clear()

        if self.search.active:
            pass_index, pass_slot = self.search.position(slot)
            if pass_slot == 0:
                if pass_index < self.search.passes:
                    self.offset = self.search.pass_offset(pass_index)
                else:
                    self.offset = self.search.finish()
                    self.delay_loop.clear()
                self.clear_adaptation()

        self.residual.divider_step(slot)

        pointer = self.pointer(slot)
        self.window.load(pointer)
        self.symbol_full = self.window.full(pointer)
        self.symbol_valid = self.symbol_full and not self.search.active
        self.symbol_samples = []

    # Symbol end: residual write, delay loop, search metric
    def end_symbol(self, slot):
        values = self.registers.values
        residual_write = None

        if self.symbol_valid:
            echo_power = sum(complex_power(sample[0]) for sample in self.symbol_samples)
            error_power = sum(complex_power(sample[1]) for sample in self.symbol_samples)
            residual_write = self.residual.symbol(echo_power, error_power)

            settled = self.delay_loop.settled(values["MU"], values["ADAPT_EN"])
            if values["DL_EN"] and settled:
                step = self.delay_loop.evaluate(self.coefficients, values["DL_THR"], values["DL_HOLD"])
                if step:
                    self.apply_step(slot, step)
            else:
                self.delay_loop.clear()

        if self.search.active:
            pass_index, pass_slot = self.search.position(slot)
            if pass_slot == SEARCH_PASS_SLOTS - 1:
                self.search.record(pass_index, self.coefficients)

        return residual_write

    def apply_step(self, slot, step):
        self.offset += step
        if step > 0:
            self.coefficients.shift_up()
        else:
            self.coefficients.shift_down()
        self.steps.append((slot, step))

    # One received sample
    def process(self, rx):
        """Returns e (or rx), the residual written at this sample or None, and the trace."""
        values = self.registers.values
        number = self.sample_number
        slot, phase = divmod(number, 2)
        if phase == 0:
            self.start_symbol(slot)

        pointer = self.pointer(slot)
        cosine, sine = self.nco.rotation()

        # Filter and rotator
        if self.symbol_valid:
            taps = self.window.taps(pointer)
            echo = replica_filter(self.coefficients, phase, taps)
            echo_rotated = rotate(echo, cosine, sine)
            error = complex_saturate((rx[0] - echo_rotated[0], rx[1] - echo_rotated[1]), 13)
            trace = SampleTrace(True, echo_rotated)
        else:
            error = rx
            trace = SampleTrace()

        # Error de-rotation
        error_derotated = derotate(error, cosine, sine)
        if self.symbol_valid:
            self.symbol_samples.append((echo, error_derotated))

        # Update of this sample, applied D samples later
        if (self.symbol_valid and values["ADAPT_EN"]) or (self.search.active and self.symbol_full):
            taps = self.window.taps(pointer)
            window_power = sum(complex_power(symbol) for symbol in taps)
            gain = nlms_gain(window_power, values["MU"], values["EPS"])
            deltas = nlms_deltas(gain, error_derotated, taps)
            pd = phase_detector(error_derotated, echo) if self.symbol_valid else None
            self.in_flight[number + UPDATE_DELAY] = Update(phase, self.offset, deltas, pd)

        # Delayed update, after this slot's filter read. The lanes' writes
        # land during the next slot, some after a step at this boundary, but
        # each on its own coefficient and before the next read of it, so the
        # whole update is applied here.
        update = self.in_flight.pop(number, None)
        if update is not None:
            shift = self.offset - update.offset
            for tap, delta in enumerate(update.deltas):
                target = tap + shift
                if 0 <= target < TAPS:
                    self.coefficients.add(update.phase, target, delta)
            if update.pd is not None:
                self.nco.correct(update.pd, values["KF"])

        self.nco.advance(self.registers.freq_word)

        residual_write = None
        if phase == 1:
            residual_write = self.end_symbol(slot)
        return error, residual_write, trace


# ----------------------------------------------------------------------------
# Residual table
# ----------------------------------------------------------------------------

class ResidualTable:
    def __init__(self):
        self.entries = [0] * TAG_COUNT

    def write(self, tag, value):
        self.entries[tag % TAG_COUNT] = value

    def read(self, tag):
        return self.entries[tag % TAG_COUNT]


# ----------------------------------------------------------------------------
# Demapper
# ----------------------------------------------------------------------------

RING_LAYOUT = [
    (4,  math.pi / 4,  math.pi / 2),
    (12, math.pi / 12, math.pi / 6),
    (16, 0.0,          math.pi / 8),
]

K_VALUES = (0, 133, 196, 362, 473, 495, 512)


def point_coordinate(radius, value):
    k = round(512 * abs(value))
    assert k in K_VALUES
    magnitude = (radius * k + 256) >> 9
    return -magnitude if value < 0 and k else magnitude


def build_point_table(apsk32, radii):
    rings = 3 if apsk32 else 2
    points = []
    for ring in range(rings):
        count, first_angle, spacing = RING_LAYOUT[ring]
        for index in range(count):
            angle = first_angle + index * spacing
            points.append((point_coordinate(radii[ring], math.cos(angle)),
                           point_coordinate(radii[ring], math.sin(angle))))
    return points


class Demapper:
    def __init__(self, point_set):
        self.rebuild(point_set)

    def rebuild(self, point_set):
        mode, r1, r2, r3 = point_set
        self.apsk32 = bool(mode)
        self.bits = 5 if self.apsk32 else 4
        self.points = build_point_table(self.apsk32, (r1, r2, r3))

    def distances(self, symbol):
        return [(symbol[0] - x) ** 2 + (symbol[1] - y) ** 2 for x, y in self.points]

    def demap(self, symbol, weight_value, llr_shift):
        """LLR word and nearest-point distance of one symbol."""
        distances = self.distances(symbol)
        q, m = reciprocal(weight_value)
        word = 0
        for bit in range(self.bits):
            dmin0 = min(d for index, d in enumerate(distances) if not (index >> bit) & 1)
            dmin1 = min(d for index, d in enumerate(distances) if (index >> bit) & 1)
            llr = saturate(((dmin1 - dmin0) * RECIP[m]) >> (q + llr_shift), 6)
            word |= (llr & 0x3F) << (6 * bit)
        return word, min(distances)


# ----------------------------------------------------------------------------
# Noise tracker
# ----------------------------------------------------------------------------

class NoiseTracker:
    def __init__(self):
        self.sigma2 = 0x0400

    def update(self, nearest, r_scaled, nt_shift):
        x = nearest - r_scaled
        value = self.sigma2 + ((x - self.sigma2) >> nt_shift)
        self.sigma2 = min((1 << SIGMA2_BITS) - 1, max(1, value))


def scale_residual(r, res_gain):
    return min(65535, (r * res_gain) >> 4)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class PccDemapModel:
    """pcc_demap from the end of its resets: ring writes, then traffic.

    The canceller takes PTR_INIT when its reset ends, and a later PTR_INIT
    write reloads the pointer at the next symbol boundary.
    """

    def __init__(self, replica, canceller_on=True):
        self.aon = AonRegisters()
        self.canceller_registers = CancellerRegisters()
        self.canceller_on = canceller_on
        self.canceller = Canceller(self.canceller_registers, replica) if canceller_on else None
        self.residual_table = ResidualTable()
        self.demapper = Demapper(self.aon.committed)
        self.noise = NoiseTracker()
        self.lag_error = False

    def ring_write(self, word):
        header = word >> 16
        data = word & 0xFFFF
        if not header >> 15:
            return
        node = (header >> 12) & 7
        address = header & 0xFF
        if node == 0:
            self.aon.write(address, data)
        elif node == 1 and self.canceller_on:
            self.canceller_registers.write(address, data)

    def run(self, rx_words, lag, frame_length, gain_shift):
        """rx_words: {tag, data} per sample. Returns dem_smp words, LLR words and traces."""
        smp_words = []
        traces = []
        residual_writes = {}
        llr_words = []
        returned = 0

        for index, word in enumerate(rx_words):
            tag = word >> 24
            rx = unpack_iq(word & 0xFFFFFF, 12)
            error = rx
            trace = SampleTrace()
            if self.canceller is not None and self.canceller.count(tag) is not None:
                error, residual, trace = self.canceller.process(rx)
                if residual is not None:
                    self.residual_table.write(tag, residual)
                    residual_writes[index // 2] = residual
            smp_words.append((tag << 24) | pack_iq(complex_saturate(error, 12), 12))
            traces.append(trace)

            # Symbol of sequence number (current - lag) returns after this sample
            if index % 2 == 1 and index // 2 >= lag:
                sequence = index // 2 - lag
                last = frame_length > 0 and (returned + 1) % frame_length == 0
                llr_words.append(self.demap_symbol(smp_words, sequence, tag, last, gain_shift))
                returned += 1

        return smp_words, llr_words, traces, residual_writes

    def demap_symbol(self, smp_words, sequence, latest_tag, last, gain_shift):
        first = unpack_iq(smp_words[2 * sequence] & 0xFFFFFF, 12)
        second = unpack_iq(smp_words[2 * sequence + 1] & 0xFFFFFF, 12)
        symbol = (saturate((first[0] + second[0]) << gain_shift, 12),
                  saturate((first[1] + second[1]) << gain_shift, 12))
        tag = smp_words[2 * sequence] >> 24

        # Return lag
        lag = (latest_tag - tag) % TAG_COUNT
        if lag < LAG_MIN or lag > LAG_MAX:
            self.lag_error = True

        values = self.aon.values
        r = self.residual_table.read(tag) if self.canceller_on else 0
        r_scaled = scale_residual(r, values["RES_GAIN"])
        word, nearest = self.demapper.demap(symbol, self.noise.sigma2 + r_scaled, values["LLR_SHIFT"])
        self.noise.update(nearest, r_scaled, values["NT_SHIFT"])

        # A committed point set takes effect after a frame's last symbol
        if last:
            self.demapper.rebuild(self.aon.committed)
        return word
