import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys
import time

import numpy as np

import engine
import ofdm
import plant

LATENCY = 77
TRAFFIC_SEED = 1
ERROR_SEEDS = (7, 8, 9)
FIRST_PERIOD = 1


def signed_gradients(words, chip_phase, signs):
    """current sums of the signed residual instead of its magnitude, for comparison"""
    prior, msb, r = engine.unpack_words(words)
    segment = np.arange(engine.SEGMENTS)
    on = msb[:, None] > segment[None, :]
    chips = engine.window_chips(chip_phase, signs)
    return (np.where(on, chips[:, :63], 0) * r[:, None]).sum(axis=0)


class Loop:
    """engine and plant on OFDM traffic, block b captured in the window of period
    FIRST_PERIOD + b; plain codes have every sign vector at 0"""

    def __init__(self, errors, dither, step_shift, plain=False, latency=LATENCY,
                 traffic_seed=TRAFFIC_SEED, lanes=16):
        self.plant = plant.Plant(errors, dither=dither)
        self.engine = engine.Engine(lanes)
        self.traffic = ofdm.Traffic(traffic_seed)
        self.step_shift = step_shift
        self.latency = latency
        self.chip_phase = (-latency) % engine.BLOCK
        self.plain = plain
        self.block = 0
        self.applied = [self.engine.trims().copy(), self.engine.trims().copy()]

    def capture(self, trims=None):
        period = FIRST_PERIOD + self.block
        instants = np.arange(period * engine.BLOCK, (period + 1) * engine.BLOCK)
        sample, prior = self.traffic.instants(self.block * engine.BLOCK, engine.BLOCK)
        chips = plant.instant_chips(instants, self.latency, scramble=not self.plain)
        if self.plain:
            zero = np.zeros(engine.STATE_WORDS, dtype=np.int64)
            signs = (zero, zero)
        else:
            signs = engine.window_signs(period)
        trims = self.applied[0] if trims is None else trims
        adc = self.plant.adc(sample, prior, trims, chips)
        self.block += 1
        return engine.capture_words(adc, sample, prior, plant.P_GAIN, plant.P_OFFSET), signs

    def step(self):
        words, signs = self.capture()
        self.engine.block(words, self.chip_phase, signs, self.step_shift)
        self.applied = [self.applied[1], self.engine.trims().copy()]

    def errors(self):
        trims = self.engine.trims()
        e = self.plant.errors
        current = (e[:63] + plant.K_CURRENT * trims[:63]) / plant.LSB
        delay = (e[64:127] + plant.K_DELAY * trims[64:127]) * plant.DELAY_UNIT * 1e12
        return current, delay

    def moves(self):
        """trim moves since the start, as current in LSB and delay in ps"""
        trims = self.engine.trims()
        current = plant.K_CURRENT * trims[:63] / plant.LSB
        delay = plant.K_DELAY * trims[64:127] * plant.DELAY_UNIT * 1e12
        return current, delay


def exercised(blocks=50):
    """segments that switch at 2% or more of the observed instants"""
    traffic = ofdm.Traffic(TRAFFIC_SEED)
    sample, prior = traffic.instants(0, blocks * engine.BLOCK)
    segment = np.arange(engine.SEGMENTS)
    on = (sample >> 8)[:, None] > segment[None, :]
    trans = on != (prior[:, None] > segment[None, :])
    return np.flatnonzero(trans.mean(axis=0) >= 0.02)


EVALUATION = ofdm.Traffic(TRAFFIC_SEED + 1).instants(0, 16 * engine.BLOCK)


def output_error(loop, trims=None):
    """rms of the static DAC error that the traffic sees, in DAC LSB"""
    sample, prior = EVALUATION
    trims = loop.engine.trims() if trims is None else trims
    chips = np.zeros((len(sample), engine.STATE_WORDS), dtype=np.int64)
    error = loop.plant.analog(sample, prior, trims, chips) - (sample - 8192) * plant.LSB
    return rms(error / plant.LSB)


def rms(values):
    return float(np.sqrt(np.mean(np.square(values))))


def mean_gradients(errors, dither, plain, blocks, signed=False):
    loop = Loop(errors, dither, 0, plain)
    values = []
    for _ in range(blocks):
        words, signs = loop.capture()
        if signed:
            values.append(signed_gradients(words, loop.chip_phase, signs))
        else:
            values.append(engine.gradients(words, loop.chip_phase, signs))
    values = np.array(values, dtype=np.float64)
    return values.mean(axis=0), values.std(axis=0) / np.sqrt(blocks)


def one_error(k, value):
    errors = np.zeros(engine.STATE_WORDS, dtype=np.int64)
    errors[k] = value
    return errors


def current_units(lsb):
    return int(round(lsb * plant.LSB))


def delay_units(ps):
    return int(round(ps * 1e-12 / plant.DELAY_UNIT))


def sign_rows(dither, plain, blocks, segment=30):
    """gradient of one segment against its own error, every other error at zero"""
    rows = []
    for step in (-2, -1, 0, 1, 2):
        current, current_error = mean_gradients(one_error(segment, current_units(0.25 * step)),
                                                dither, plain, blocks)
        delay, delay_error = mean_gradients(one_error(64 + segment, delay_units(1.0 * step)),
                                            dither, plain, blocks)
        rows.append((0.25 * step, current[segment], current_error[segment],
                     1.0 * step, delay[64 + segment], delay_error[64 + segment]))
    return rows


def bias_rows(dither, plain, blocks, segments=(10, 30, 45)):
    """mean gradient at zero error, and the error of the trim's own segment that
    would give the same gradient"""
    zero, zero_error = mean_gradients(np.zeros(engine.STATE_WORDS, dtype=np.int64),
                                      dither, plain, blocks)
    rows = []
    for s in segments:
        slopes = []
        for k, unit in ((s, current_units(0.25)), (64 + s, delay_units(1.0))):
            plus, _ = mean_gradients(one_error(k, unit), dither, plain, blocks)
            minus, _ = mean_gradients(one_error(k, -unit), dither, plain, blocks)
            slopes.append((plus[k] - minus[k]) / 2)
        rows.append((s, zero[s], zero_error[s], 0.25 * zero[s] / slopes[0],
                     zero[64 + s], zero_error[64 + s], zero[64 + s] / slopes[1]))
    return rows


def convergence(blocks, dither, step_shift, plain, seed, every):
    errors = plant.random_errors(seed)
    loop = Loop(errors, dither, step_shift, plain)
    active = exercised()
    rare = np.setdiff1d(np.arange(engine.SEGMENTS), active)
    history = []
    for b in range(blocks + 1):
        if b % every == 0:
            current, delay = loop.errors()
            current_move, delay_move = loop.moves()
            history.append((b, output_error(loop), rms(current[active]), rms(delay[active]),
                            float(np.abs(current).max()), float(np.abs(delay).max()),
                            float(np.abs(current_move[rare]).max()),
                            float(np.abs(delay_move[rare]).max()),
                            loop.engine.residual_sum))
        if b < blocks:
            loop.step()
    return history


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=["sign", "bias", "converge"])
    parser.add_argument("--blocks", type=int, default=200)
    parser.add_argument("--dither", type=int, default=plant.DITHER)
    parser.add_argument("--step-shift", type=int, default=engine.RESET_STEP_SHIFT)
    parser.add_argument("--plain", action="store_true", help="Walsh codes without signs")
    parser.add_argument("--seed", type=int, default=ERROR_SEEDS[0])
    parser.add_argument("--every", type=int, default=100)
    arguments = parser.parse_args()
    start = time.time()
    codes = "plain" if arguments.plain else "scrambled"
    label = f"dither {arguments.dither}, {codes} codes"

    if arguments.part == "sign":
        print(f"sign test, segment 30, {arguments.blocks} blocks, {label}")
        print("current(LSB)  gradient  stderr   delay(ps)  gradient  stderr")
        for row in sign_rows(arguments.dither, arguments.plain, arguments.blocks):
            print("%8.2f %11.0f %7.0f %9.1f %11.0f %7.0f" % row)
        signed, error = mean_gradients(np.zeros(engine.STATE_WORDS, dtype=np.int64),
                                       arguments.dither, arguments.plain, arguments.blocks,
                                       signed=True)
        print("signed residual at zero error, segment 30: %.0f (stderr %.0f)" % (signed[30], error[30]))

    if arguments.part == "bias":
        print(f"bias at zero error, {arguments.blocks} blocks, {label}")
        print("segment  current  stderr  equivalent(LSB)  delay  stderr  equivalent(ps)")
        for row in bias_rows(arguments.dither, arguments.plain, arguments.blocks):
            print("%5d %10.0f %7.0f %10.3f %10.0f %7.0f %10.3f" % row)

    if arguments.part == "converge":
        print(f"convergence, seed {arguments.seed}, step shift {arguments.step_shift}, {label}")
        print("block  output_rms(LSB)  current_rms(LSB)  delay_rms(ps)  current_max  delay_max"
              "  rare_current_move(LSB)  rare_delay_move(ps)  residual_sum")
        for row in convergence(arguments.blocks, arguments.dither, arguments.step_shift,
                               arguments.plain, arguments.seed, arguments.every):
            print("%5d %10.4f %10.4f %12.4f %12.4f %10.4f %10.4f %10.4f %12d" % row)

    print(f"seconds {time.time() - start:.1f}", file=sys.stderr)


if __name__ == "__main__":
    main()
