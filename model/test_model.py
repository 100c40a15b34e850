import os
import sys
import tempfile

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import numpy as np

import engine
import gen_cases
import ofdm
import plant


def check_walsh(table):
    for code in (1, 2, 63, 65, 127):
        for n in range(engine.CODE_CHIPS):
            if table[code, n] != engine.walsh_chip(code, n):
                raise AssertionError(f"code {code} chip {n} breaks the parity rule")
    used = [k + 1 for k in engine.TRIMS]
    codes = table[used]
    if not np.isin(codes, (-1, 1)).all():
        raise AssertionError("chips must be +1 or -1")
    if (np.abs(codes.sum(axis=1)) == engine.CODE_CHIPS).any():
        raise AssertionError("a used code is constant")
    for shift in (0, 1, 77, 127):
        rotated = np.roll(codes, shift, axis=1)
        product = codes @ rotated.T if shift == 0 else rotated @ rotated.T
        if not (product == engine.CODE_CHIPS * np.eye(len(used), dtype=np.int64)).all():
            raise AssertionError(f"codes not orthogonal at rotation {shift}")


def check_residual(residual):
    cases = [
        # adc, sample, gain, offset, expected
        (100, 8292, 0x8000, 0, 19200),
        (0, 8191, 1, 0, 1),
        (-5, 8192, 0x8000, -3, -1277),
        (2047, 0, 0xFFFF, 0, (1 << 19) - 1),
        (-2048, 16383, 0xFFFF, 0, -(1 << 19)),
        (-2048, 8192, 0, 32767, -(1 << 19)),
        (2047, 8192, 0, -32768, (1 << 19) - 1),
        (2047, 8192, 0, 0, 524032),
    ]
    for adc, sample, gain, offset, expected in cases:
        got = int(residual(adc, sample, gain, offset))
        if got != expected:
            raise AssertionError(f"residual({adc}, {sample}, {gain:#x}, {offset}) = {got}, expected {expected}")


def hand_block():
    """three instants with a residual, all others zero"""
    msb = np.zeros(engine.BLOCK, dtype=np.int64)
    prior = np.zeros(engine.BLOCK, dtype=np.int64)
    r = np.zeros(engine.BLOCK, dtype=np.int64)
    msb[0], prior[0], r[0] = 5, 3, 1000
    msb[9], prior[9], r[9] = 2, 2, -2000
    msb[20], prior[20], r[20] = 1, 0, -(1 << 19)
    words = (prior << 26) | (msb << 20) | (r & 0xFFFFF)

    # chip phase 0: t = 0, 9, 20 fall on chips 0, 1, 2
    expected = np.zeros(engine.STATE_WORDS, dtype=np.int64)
    expected[0] = 1000 - 2000 + 524287
    expected[1] = 1000 + 2000
    expected[2:5] = 1000
    expected[64 + 3] = 1000
    expected[64 + 4] = 1000
    expected[64 + 0] = 524287
    return words, expected


def check_gradients(gradients):
    words, expected = hand_block()
    zero = np.zeros(engine.STATE_WORDS, dtype=np.int64)
    got = np.asarray(gradients(words, 0, (zero, zero)))
    if not (got == expected).all():
        raise AssertionError(f"gradients differ at trims {np.flatnonzero(got != expected).tolist()}")

    # at phase 0 every sample takes S(P - 1)
    before = zero.copy()
    before[[0, 67]] = 1
    after = 1 - zero
    expected[[0, 67]] *= -1
    got = np.asarray(gradients(words, 0, (before, after)))
    if not (got == expected).all():
        raise AssertionError(f"signed gradients differ at trims {np.flatnonzero(got != expected).tolist()}")


def serial_terms(count):
    x = [(engine.SIGN_SEED >> i) & 1 for i in range(31)]
    while len(x) < 31 + count:
        x.append(x[-28] ^ x[-31])
    return x[31:]


def check_signs(sign_vector):
    if np.asarray(sign_vector(0)).any():
        raise AssertionError("S(0) must be 0")

    # b_0 .. b_7 = x_3^x_0 .. x_10^x_7 of 0x5A5A5A5A, and b_28 = b_0 ^ x_28
    first = np.asarray(sign_vector(1))
    if first[:8].tolist() != [1, 0, 0, 0, 1, 0, 0, 0] or first[28] != 0:
        raise AssertionError(f"S(1) starts {first[:8].tolist()}, b_28 {first[28]}")
    terms = serial_terms(128 * 40)
    for period in (1, 2, 3, 39):
        vector = np.asarray(sign_vector(period))
        if vector.tolist() != terms[128 * (period - 1):128 * period]:
            raise AssertionError(f"S({period}) is not b_{128 * (period - 1)} onwards")


def check_window(window_chips):
    period = 3
    signs = engine.window_signs(period)
    for phase in (0, 1, 437, 947, 1023):
        latency = engine.BLOCK - phase
        first = period * engine.BLOCK - latency
        dither = engine.dither_chips(np.arange(first, first + engine.BLOCK))
        if not (np.asarray(window_chips(phase, signs)) == dither).all():
            raise AssertionError(f"lanes miss the dither of latency {latency} at phase {phase}")


def reference_bus(cycle):
    if cycle == 0:
        return 0
    count = cycle - 1
    signs = engine.sign_vector(count // 512)
    n = count % 512 // 4
    bits = 0
    for position, k in enumerate(engine.TRIMS):
        if (engine.walsh_chip(k + 1, n) == 1) != bool(signs[k]):
            bits |= 1 << position
    return bits


def check_dither_bus(bus):
    ones = (1 << 126) - 1
    if bus(0) != 0 or bus(1) != ones or bus(4) != ones:
        raise AssertionError("the bus is 0 in the release cycle, then chip 0 of period 0")
    chip1 = bus(5)
    if chip1 & 1 or not chip1 & 2 or chip1 >> 63 & 1 or not chip1 >> 64 & 1:
        raise AssertionError("chip 1 of codes 1, 2, 65 and 66")
    inverted = [1 - engine.sign_vector(1)[k] for k in engine.TRIMS]
    if [bus(513) >> position & 1 for position in range(126)] != inverted:
        raise AssertionError("chip 0 of period 1 must show S(1) inverted")
    for cycle in range(1600):
        if bus(cycle) != reference_bus(cycle):
            raise AssertionError(f"bus differs in cycle {cycle}")


def check_integrator(integrate):
    top = (1 << 31) - 1
    bottom = -(1 << 31)
    cases = [
        # state, gradient, step shift, expected
        (top - 10, -100, 0, top),
        (bottom + 10, 100, 0, bottom),
        (top, -(1 << 29), 3, top),
        (bottom, (1 << 29) - 1, 0, bottom),
        (0, -5, 1, 3),
        (0, 5, 1, -2),
        (1000, 4096, 12, 999),
        (bottom + 4, 1 << 12, 10, bottom),
    ]
    for state, gradient, shift, expected in cases:
        got = int(integrate(state, gradient, shift))
        if got != expected:
            raise AssertionError(f"integrate({state}, {gradient}, {shift}) = {got}, expected {expected}")


def check_cases(folder):
    with tempfile.TemporaryDirectory() as fresh:
        gen_cases.generate(fresh)
        names = sorted(name for name in os.listdir(fresh))
        committed = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
        if names != committed:
            raise AssertionError(f"case files differ: {set(names) ^ set(committed)}")
        for name in names:
            with open(os.path.join(fresh, name)) as one, open(os.path.join(folder, name)) as two:
                if one.read() != two.read():
                    raise AssertionError(f"{name} does not match its generator")


def test_walsh():
    check_walsh(engine.WALSH)


def register_bus(cycles):
    unit = engine.Dither()
    values = []
    for _ in range(cycles):
        values.append(unit.bus)
        unit.clock()
    return values


def test_signs():
    check_signs(engine.sign_vector)
    if [v.tolist() for v in engine.window_signs(5)] != [engine.sign_vector(4).tolist(),
                                                       engine.sign_vector(5).tolist()]:
        raise AssertionError("a window of period P takes S(P - 1) and S(P)")


def test_window():
    check_window(engine.window_chips)


def test_dither_bus():
    check_dither_bus(engine.dither_bus)
    check_dither_bus(register_bus(1600).__getitem__)


def test_residual():
    check_residual(engine.residual)


def test_gradients():
    check_gradients(engine.gradients)
    for lanes in (16, 21):
        check_gradients(lambda words, phase, signs: engine.gradients_by_lane(words, phase, signs, lanes))


def test_integrator():
    check_integrator(engine.integrate)


def test_trim_port():
    unit = engine.Engine(16)
    unit.state[:] = -1
    words, _ = hand_block()
    sent = unit.block(words, 0, engine.window_signs(1), step_shift=31)
    if len(sent) != 126:
        raise AssertionError("an update must send 126 trims")
    if [word >> 19 for word in sent[:4]] != [0, 64, 1, 65] or sent[-1] >> 19 != 126:
        raise AssertionError("trim order")
    if sent[0] & 0x7FFFF != 0x7FFFF or unit.block_count != 1:
        raise AssertionError("trim value of state -1 must be -1")
    if engine.update_order(13) != engine.update_order(21):
        raise AssertionError("trim order must not depend on LANES")


def test_residual_sum():
    words, _ = hand_block()
    if engine.residual_sum(words) != 1000 + 2000 + 524287:
        raise AssertionError("residual sum")


def test_plant_and_traffic():
    traffic = ofdm.Traffic(3)
    sample, prior = traffic.instants(0, 64)
    full = traffic.dac(np.arange(16 * ofdm.LEAD - 1, 16 * (ofdm.LEAD + 64)))
    if not (full[1::16] == sample).all() or not (full[0:-1:16] >> 8 == prior).all():
        raise AssertionError("instants must be every 16th DAC sample")
    ideal = plant.Plant(np.zeros(engine.STATE_WORDS, dtype=np.int64), gain=1 << 15, offset=0)
    adc = ideal.static(sample, prior)
    if not (adc == np.clip((sample - 8192 + 2) >> 2, -2048, 2047)).all():
        raise AssertionError("ideal plant must be the DAC code rounded to the ADC")


def test_cases_match_generator():
    check_cases(os.path.join(HERE, "..", "tests", "cases"))


def test_checks_catch_bad_input():
    walsh = engine.WALSH.copy()
    walsh[5, 3] *= -1

    def unsaturated(adc, sample, gain, offset):
        return (np.int64(adc) << 8) - ((np.int64(sample) - 8192) * gain >> 9) - offset

    def signed_lanes(words, phase, signs):
        saved = engine.magnitude
        engine.magnitude = lambda r: np.asarray(r, dtype=np.int64)
        try:
            return engine.gradients(words, phase, signs)
        finally:
            engine.magnitude = saved

    def unsigned_lanes(words, phase, signs):
        return engine.gradients(words, phase, (signs[0] * 0, signs[1] * 0))

    def study_indexing(period):
        return engine.sign_vector(period + 2)

    def late_period(period):
        return engine.sign_vector(period + 1) if period else engine.sign_vector(0)

    def one_period(phase, signs):
        return engine.window_chips(phase, (signs[1], signs[1]))

    def unregistered(cycle):
        return engine.dither_bus(cycle + 1)

    def wrapping(state, gradient, shift):
        total = int(state) - (int(gradient) >> shift)
        return (total + (1 << 31)) % (1 << 32) - (1 << 31)

    folder = tempfile.mkdtemp()
    gen_cases.generate(folder)
    with open(os.path.join(folder, "block_ofdm_gradients.hex"), "a") as handle:
        handle.write("00000000\n")

    bad = [
        (check_walsh, walsh),
        (check_residual, unsaturated),
        (check_gradients, signed_lanes),
        (check_gradients, unsigned_lanes),
        (check_signs, study_indexing),
        (check_signs, late_period),
        (check_window, one_period),
        (check_dither_bus, unregistered),
        (check_integrator, wrapping),
        (check_cases, folder),
    ]
    for check, argument in bad:
        try:
            check(argument)
        except AssertionError as error:
            print(f"{check.__name__} rejects a bad input: {error}")
            continue
        raise AssertionError(f"{check.__name__} passed a bad input")


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failed else 0)
