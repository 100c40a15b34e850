# transmitter of the master's thesis "VHDL Kullanarak OFDM Gerçeklenmesi"
# (OFDM implementation using VHDL), sections 4.3 and 5.2 to 5.3

import numpy as np

CARRIERS = 64
PREFIX = 16
SYMBOL = CARRIERS + PREFIX
UPSAMPLE = 4
HALF = 8
DAC_PER_INSTANT = 16
LEAD = 4

# 16-QAM levels by two bits, real part from bits 1:0 and imaginary from 3:2
LEVELS = np.array([3, 1, -3, -1], dtype=np.int64)

# twiddles and interpolation taps are rounded to the nearest integer at 2^14
TWIDDLE_SHIFT = 14
angle = 2.0 * np.pi * np.outer(np.arange(CARRIERS), np.arange(CARRIERS)) / CARRIERS
COSINE = np.rint(np.cos(angle) * (1 << TWIDDLE_SHIFT))
SINE = np.rint(np.sin(angle) * (1 << TWIDDLE_SHIFT))

taps = np.arange(-UPSAMPLE * HALF, UPSAMPLE * HALF + 1)
FILTER = np.rint(np.sinc(taps / UPSAMPLE) * np.kaiser(len(taps), 6.0)
                 * (1 << TWIDDLE_SHIFT)).astype(np.int64)

# dac code = 8192 + round(x * SCALE / 2^32), about 2,400 LSB rms before clipping
SCALE = 2200
DAC_SHIFT = 32


def qam16(symbols):
    symbols = np.asarray(symbols, dtype=np.int64)
    return LEVELS[symbols & 3], LEVELS[(symbols >> 2) & 3]


def ifft64(real, imag):
    """s[n] = sum of S[k] exp(j 2 pi k n / 64), scaled by 2^14"""
    # sums stay below 2^22, so the float products and sums are exact
    real = real.astype(np.float64)
    imag = imag.astype(np.float64)
    out_real = real @ COSINE - imag @ SINE
    out_imag = real @ SINE + imag @ COSINE
    return out_real.astype(np.int64), out_imag.astype(np.int64)


def modulate(symbols):
    """rows of 64 4-bit symbols to OFDM samples with their cyclic prefix"""
    real, imag = qam16(symbols)
    real, imag = ifft64(real, imag)
    real = np.concatenate([real[:, -PREFIX:], real], axis=1)
    imag = np.concatenate([imag[:, -PREFIX:], imag], axis=1)
    return real.reshape(-1), imag.reshape(-1)


class Traffic:
    """DAC samples of a random OFDM stream; periodic when symbols is given"""

    def __init__(self, seed, symbols=None, chunk=512):
        self.rng = np.random.RandomState(seed)
        self.chunk = chunk
        self.periodic = symbols is not None
        self.base = 0
        if self.periodic:
            self.real, self.imag = modulate(self.rng.randint(0, 16, (symbols, CARRIERS)))
        else:
            self.real = np.zeros(0, dtype=np.int64)
            self.imag = np.zeros(0, dtype=np.int64)

    def _ofdm(self, index):
        if self.periodic:
            index = index % len(self.real)
            return self.real[index], self.imag[index]
        needed = int(index.max()) + 1
        while self.base + len(self.real) < needed:
            real, imag = modulate(self.rng.randint(0, 16, (self.chunk, CARRIERS)))
            self.real = np.concatenate([self.real, real])
            self.imag = np.concatenate([self.imag, imag])
        low = int(index.min())
        if low - self.base > 4 * self.chunk * SYMBOL:
            drop = low - self.base - SYMBOL
            self.real = self.real[drop:]
            self.imag = self.imag[drop:]
            self.base += drop
        return self.real[index - self.base], self.imag[index - self.base]

    def dac(self, q):
        """DAC codes at full-rate sample indices q"""
        q = np.asarray(q, dtype=np.int64)
        j = q >> 2
        n = j[:, None] + np.arange(-HALF, HALF + 2)[None, :]
        m = q[:, None] - UPSAMPLE * n
        inside = np.abs(m) <= UPSAMPLE * HALF
        h = np.where(inside, FILTER[np.clip(m + UPSAMPLE * HALF, 0, len(FILTER) - 1)], 0)
        real, imag = self._ofdm(n)
        up_real = (real * h).sum(axis=1)
        up_imag = (imag * h).sum(axis=1)

        # mix up by a quarter of the DAC rate
        phase = q & 3
        x = np.select([phase == 0, phase == 1, phase == 2], [up_real, -up_imag, -up_real], up_imag)
        code = 8192 + ((x * SCALE + (1 << (DAC_SHIFT - 1))) >> DAC_SHIFT)
        return np.clip(code, 0, 16383)

    def instants(self, first, count):
        """DAC sample and prior MSB code of observed instants first .. first + count - 1"""
        i = np.arange(first, first + count, dtype=np.int64) + LEAD
        sample = self.dac(DAC_PER_INSTANT * i)
        prior = self.dac(DAC_PER_INSTANT * i - 1) >> 8
        return sample, prior


def reference_words(sample, prior):
    return (np.asarray(prior, dtype=np.int64) << 14) | np.asarray(sample, dtype=np.int64)
