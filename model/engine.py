import numpy as np

SEGMENTS = 63
BLOCK = 1024
CODE_CHIPS = 128
STATE_WORDS = 128
MAGNITUDE_MAX = (1 << 19) - 1
ACCUMULATOR_BITS = 30
RESET_STEP_SHIFT = 0
LANE_COUNTS = (12, 13, 16, 21)

CURRENT_TRIMS = tuple(range(SEGMENTS))
DELAY_TRIMS = tuple(range(64, 64 + SEGMENTS))
TRIMS = CURRENT_TRIMS + DELAY_TRIMS


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def to_signed(word, bits):
    word = int(word) & ((1 << bits) - 1)
    return word - (1 << bits) if word >> (bits - 1) else word


def walsh_chip(code, n):
    return 1 - 2 * (bin(code & n).count("1") & 1)


def walsh_table():
    codes = np.arange(CODE_CHIPS)[:, None]
    chips = np.arange(CODE_CHIPS)[None, :]
    parity = np.zeros((CODE_CHIPS, CODE_CHIPS), dtype=np.int64)
    bits = codes & chips
    while bits.any():
        parity ^= bits & 1
        bits = bits >> 1
    return 1 - 2 * parity


WALSH = walsh_table()


def chip_table():
    """chip of every trim index (columns) for every chip number (rows), unused indices 0"""
    table = np.zeros((CODE_CHIPS, STATE_WORDS), dtype=np.int64)
    for k in TRIMS:
        table[:, k] = WALSH[k + 1]
    return table


CHIPS = chip_table()


def trim_chips(n):
    return CHIPS[np.asarray(n, dtype=np.int64)]


def chip_number(t, chip_phase):
    return ((np.asarray(t, dtype=np.int64) + chip_phase) % BLOCK) >> 3


# code signs

SIGN_SEED = 0x5A5A5A5A
PERIOD_CYCLES = 512
CHIP_CYCLES = 4

_terms = np.zeros(0, dtype=np.int64)


def sign_terms(count):
    """b_0 .. b_(count-1) of x_i = x_(i-28) xor x_(i-31), x_0 .. x_30 from the seed"""
    global _terms
    if len(_terms) < count:
        size = 31 + max(count, 2 * len(_terms))
        x = np.zeros(size, dtype=np.int64)
        x[:31] = [(SIGN_SEED >> i) & 1 for i in range(31)]

        # 28 terms at a time, each from terms at least 28 back
        for i in range(31, size, 28):
            end = min(i + 28, size)
            x[i:end] = x[i - 28:end - 28] ^ x[i - 31:end - 31]
        _terms = x[31:]
    return _terms[:count]


def sign_vector(period):
    """S(P), bit k inverts the code of trim k for the whole period"""
    if period < 0:
        raise ValueError(f"no period {period} before the release of the core reset")
    vector = np.zeros(STATE_WORDS, dtype=np.int64)
    if period > 0:
        vector[:] = sign_terms(CODE_CHIPS * period)[CODE_CHIPS * (period - 1):]
    return vector


def window_signs(period):
    """S(P - 1) and S(P) for a capture window that starts at the boundary of period P"""
    if period < 1:
        raise ValueError("a capture window starts at period 1 at the earliest")
    return sign_vector(period - 1), sign_vector(period)


def dither_chips(instants):
    """chip times sign of every trim for dither counter instants counted from the release"""
    instants = np.asarray(instants, dtype=np.int64)
    if (instants < 0).any():
        raise ValueError("dither instant before the release of the core reset")
    periods = instants // BLOCK
    first = int(periods.min())
    table = np.array([sign_vector(p) for p in range(first, int(periods.max()) + 1)])
    return CHIPS[(instants % BLOCK) >> 3] * (1 - 2 * table[periods - first])


def bus_bits(n, signs):
    bits = 0
    for position, k in enumerate(TRIMS):
        if (WALSH[k + 1][n] > 0) != bool(signs[k]):
            bits |= 1 << position
    return bits


def dither_bus(cycle):
    """dither_chip in clk_core cycle `cycle` after the release, cycle 0 reading counter 0"""
    if cycle < 1:
        return 0
    count = cycle - 1
    n = (count % PERIOD_CYCLES) // CHIP_CYCLES
    return bus_bits(n, sign_vector(count // PERIOD_CYCLES))


class Dither:
    """cal_dither cycle by cycle from the release; `bus` is the value in the current cycle"""

    def __init__(self):
        self.counter = 0
        self.register = SIGN_SEED & 0x7FFFFFFF
        self.collected = 0
        self.signs = np.zeros(STATE_WORDS, dtype=np.int64)
        self.bus = 0

    def clock(self):
        n = self.counter // CHIP_CYCLES
        self.bus = bus_bits(n, self.signs)

        # register bit j holds x_(i-31+j) for the next term x_i
        if self.counter % CHIP_CYCLES == CHIP_CYCLES - 1:
            term = (self.register ^ (self.register >> 3)) & 1
            self.register = (self.register >> 1) | (term << 30)
            self.collected |= term << n
        if self.counter == PERIOD_CYCLES - 1:
            self.signs = np.array([(self.collected >> k) & 1 for k in range(STATE_WORDS)],
                                  dtype=np.int64)
            self.collected = 0
        self.counter = (self.counter + 1) % PERIOD_CYCLES


def window_chips(chip_phase, signs):
    """chip times sign of every trim for window samples 0 .. 1023"""
    before, after = (np.asarray(vector, dtype=np.int64) for vector in signs)
    u = np.arange(BLOCK, dtype=np.int64) + chip_phase
    sign = np.where((u < BLOCK)[:, None], 1 - 2 * before[None, :], 1 - 2 * after[None, :])
    return CHIPS[(u % BLOCK) >> 3] * sign


# capture

def residual(adc, sample, gain, offset):
    adc = np.asarray(adc, dtype=np.int64)
    x = np.asarray(sample, dtype=np.int64) - 8192
    term = (x * gain) >> 9
    full = (adc << 8) - term - offset
    return saturate(full, 20)


def magnitude(r):
    return np.minimum(np.abs(np.asarray(r, dtype=np.int64)), MAGNITUDE_MAX)


def capture_words(adc, sample, prior, gain, offset):
    sample = np.asarray(sample, dtype=np.int64)
    r = residual(adc, sample, gain, offset)
    msb = sample >> 8
    return (np.asarray(prior, dtype=np.int64) << 26) | (msb << 20) | (r & 0xFFFFF)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    prior = (words >> 26) & 63
    msb = (words >> 20) & 63
    r = words & 0xFFFFF
    r = np.where(r >= 1 << 19, r - (1 << 20), r)
    return prior, msb, r


def residual_sum(words):
    _, _, r = unpack_words(words)
    return int(magnitude(r).sum())


def split_reference(word):
    word = np.asarray(word, dtype=np.int64)
    return word & 0x3FFF, (word >> 14) & 63


# correlation

def passes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"LANES must be one of {LANE_COUNTS}, got {lanes}")
    count = -(-SEGMENTS // lanes)
    schedule = []
    for q in range(count):
        held = []
        for lane in range(lanes):
            s = q * lanes + lane
            if s < SEGMENTS:
                held.append((lane, s))
        schedule.append(held)
    return schedule


class Lane:
    def __init__(self):
        self.segment = None
        self.current = 0
        self.delay = 0

    def start(self, segment):
        self.segment = segment
        self.current = 0
        self.delay = 0

    def accumulate(self, msb, prior, m, chip_current, chip_delay):
        s = self.segment
        on = msb > s
        trans = on != (prior > s)
        if on:
            self.current += chip_current * m
        if trans:
            self.delay += chip_delay * m
        limit = 1 << (ACCUMULATOR_BITS - 1)
        if not (-limit <= self.current < limit and -limit <= self.delay < limit):
            raise OverflowError("lane accumulator left 30 bits")


def gradients_by_lane(words, chip_phase, signs, lanes):
    """gradient of every trim from one replayed block, pass by pass and lane by lane"""
    prior, msb, r = unpack_words(words)
    m = magnitude(r)
    before, after = signs
    result = np.zeros(STATE_WORDS, dtype=np.int64)
    for held in passes(lanes):
        units = [Lane() for _ in range(lanes)]
        for lane, s in held:
            units[lane].start(s)
        for t in range(BLOCK):
            u = t + chip_phase
            n = (u % BLOCK) >> 3
            vector = before if u < BLOCK else after
            for lane, s in held:
                current = WALSH[s + 1][n] * (-1 if vector[s] else 1)
                delay = WALSH[s + 65][n] * (-1 if vector[64 + s] else 1)
                units[lane].accumulate(int(msb[t]), int(prior[t]), int(m[t]),
                                       int(current), int(delay))
        for lane, s in held:
            result[s] = units[lane].current
            result[64 + s] = units[lane].delay
    return result


def gradients(words, chip_phase, signs):
    prior, msb, r = unpack_words(words)
    m = magnitude(r)
    segment = np.arange(SEGMENTS)
    on = msb[:, None] > segment[None, :]
    trans = on != (prior[:, None] > segment[None, :])
    chips = window_chips(chip_phase, signs)
    current = (np.where(on, chips[:, :SEGMENTS], 0) * m[:, None]).sum(axis=0)
    delay = (np.where(trans, chips[:, 64:64 + SEGMENTS], 0) * m[:, None]).sum(axis=0)
    result = np.zeros(STATE_WORDS, dtype=np.int64)
    result[:SEGMENTS] = current
    result[64:64 + SEGMENTS] = delay
    return result


# trim update

def update_order(lanes):
    order = []
    for held in passes(lanes):
        for _, s in held:
            order.append(s)
            order.append(64 + s)
    return order


def integrate(state, gradient, step_shift):
    state = np.asarray(state, dtype=np.int64)
    gradient = np.asarray(gradient, dtype=np.int64)
    return saturate(state - (gradient >> step_shift), 32)


def trim_value(state):
    return np.asarray(state, dtype=np.int64) >> 13


def trim_word(k, state):
    return (k << 19) | (int(trim_value(state)) & 0x7FFFF)


class Engine:
    def __init__(self, lanes=16):
        self.lanes = lanes
        self.state = np.zeros(STATE_WORDS, dtype=np.int64)
        self.gradient_memory = np.zeros(2 * STATE_WORDS, dtype=np.int64)
        self.half = 0
        self.block_count = 0
        self.residual_sum = 0

    def block(self, words, chip_phase, signs, step_shift=RESET_STEP_SHIFT,
              update_enable=True, by_lane=False):
        """replay one captured window with its signs (S(P - 1), S(P)) stored at
        capture; returns the trim words sent, in port order"""
        self.residual_sum = residual_sum(words)
        if by_lane:
            sums = gradients_by_lane(words, chip_phase, signs, self.lanes)
        else:
            sums = gradients(words, chip_phase, signs)
        base = self.half * STATE_WORDS
        for k in TRIMS:
            self.gradient_memory[base + k] = sums[k]
        half = self.half
        self.half ^= 1
        if not update_enable:
            return []
        index = np.array(TRIMS)
        g = self.gradient_memory[half * STATE_WORDS + index]
        self.state[index] = integrate(self.state[index], g, step_shift)
        self.block_count = (self.block_count + 1) & 0xFFFF
        return [trim_word(k, self.state[k]) for k in update_order(self.lanes)]

    def trims(self):
        return trim_value(self.state)
