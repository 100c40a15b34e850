import numpy as np

from engine import SEGMENTS, STATE_WORDS, BLOCK, trim_chips, dither_chips

LSB = 1 << 16
K_CURRENT = 1024
K_DELAY = 1024
DITHER = 4
P_GAIN = 0x7C00
P_OFFSET = 832

DAC_RATE = 2.52e9
DELAY_UNIT = 1.0 / (DAC_RATE * (1 << 24))


def random_errors(seed, current_sigma=0.25, delay_sigma=1e-12):
    """current errors in 2^-16 DAC LSB and delay errors in 2^-24 sample periods,
    each set with its mean removed"""
    rng = np.random.RandomState(seed)
    current = rng.normal(0.0, current_sigma * LSB, SEGMENTS)
    delay = rng.normal(0.0, delay_sigma / DELAY_UNIT, SEGMENTS)
    errors = np.zeros(STATE_WORDS, dtype=np.int64)
    errors[:SEGMENTS] = np.rint(current - current.mean()).astype(np.int64)
    errors[64:64 + SEGMENTS] = np.rint(delay - delay.mean()).astype(np.int64)
    return errors


class Plant:
    def __init__(self, errors, k_current=K_CURRENT, k_delay=K_DELAY,
                 dither=DITHER, gain=P_GAIN, offset=P_OFFSET):
        self.errors = np.asarray(errors, dtype=np.int64)
        self.k_current = k_current
        self.k_delay = k_delay
        self.dither = dither
        self.gain = gain
        self.offset = offset

    def analog(self, sample, prior, trims, chips):
        """DAC output at the observed instants, in 2^-16 DAC LSB"""
        sample = np.asarray(sample, dtype=np.int64)
        prior = np.asarray(prior, dtype=np.int64)
        trims = np.asarray(trims, dtype=np.int64)
        segment = np.arange(SEGMENTS)
        on = (sample >> 8)[:, None] > segment[None, :]
        was = prior[:, None] > segment[None, :]
        direction = np.where(on, 1, -1) * (on != was)

        # float sums are exact here, every partial sum stays below 2^53
        on = on.astype(np.float64)
        direction = direction.astype(np.float64)
        chips = np.asarray(chips, dtype=np.float64)
        current = self.errors[:SEGMENTS] + self.k_current * trims[:SEGMENTS]
        delay = self.errors[64:64 + SEGMENTS] + self.k_delay * trims[64:64 + SEGMENTS]
        a = (sample - 8192) * LSB
        a = a + (on @ current.astype(np.float64)).astype(np.int64)
        a = a + self.k_current * self.dither * (on * chips[:, :SEGMENTS]).sum(axis=1).astype(np.int64)
        a = a - (direction @ delay.astype(np.float64)).astype(np.int64)
        a = a - self.k_delay * self.dither * (direction * chips[:, 64:64 + SEGMENTS]).sum(axis=1).astype(np.int64)
        return a

    def adc(self, sample, prior, trims, chips):
        a = self.analog(sample, prior, trims, chips)
        y = (a * self.gain + self.offset * (1 << 25) + (1 << 32)) >> 33
        return np.clip(y, -2048, 2047)

    def static(self, sample, prior):
        """ADC samples with every trim at 0 and no dither"""
        count = len(sample)
        return self.adc(sample, prior, np.zeros(STATE_WORDS, dtype=np.int64),
                        np.zeros((count, STATE_WORDS), dtype=np.int64))


def instant_chips(instants, latency, scramble=True):
    """chips that reach observed instant i, the dither counter at instant i - latency;
    instants count from the release of the core reset"""
    source = np.asarray(instants, dtype=np.int64) - latency
    if scramble:
        return dither_chips(source)
    return trim_chips((source % BLOCK) >> 3)
