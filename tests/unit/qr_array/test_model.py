import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))))

from model import cordic, qr_array, schedule  # noqa: E402

# Fixed point against floating point, judged like the correction targets:
# the residual that the tap error leaves on the regressors, relative to the
# signal, and the DC error relative to full scale.
IMAGE_LIMIT_DBC = -60.0
DC_LIMIT_DBFS = -70.0
RII_TOLERANCE = 5e-3      # of R_11; rounding bias builds up by 1/(1 - sqrt(lambda))

results = []


def check(ok, what):
    results.append((bool(ok), what))
    if not ok:
        print('FAIL ' + what)


def band_limited(generator, count, rms, band):
    taps = np.sinc(np.arange(-32, 33) * band) * np.hamming(65)
    noise = generator.normal(size=count + 64) + 1j * generator.normal(size=count + 64)
    signal = np.convolve(noise, taps, 'same')[32:32 + count]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2)) * rms


def quantize(value):
    return (int(np.clip(np.round(value.real * 32768), -32768, 32767)) * 4,
            int(np.clip(np.round(value.imag * 32768), -32768, 32767)) * 4)


def run_case(seed, rms, band, count, sqrt_lambda, regularize):
    generator = np.random.default_rng(seed)
    signal = band_limited(generator, count + 8, rms, band)
    impairment = np.array([0.03 * np.exp(0.7j), 0.003, -0.002j, 0.001, 0, 0, 0.0005, 0.006 - 0.002j])
    fixed = qr_array.QrArray(sqrt_lambda, 1024)
    floating = qr_array.FloatQrRls((sqrt_lambda / 2 ** 18) ** 2, 1024)
    rows = []
    for m in range(count):
        n = m + 8
        if regularize and m % 64 == 63:
            x = [(0, 0)] * 9
            x[(m // 64) % 7] = (256 * 4, 0)
        else:
            x = [quantize(np.conj(signal[n - e])) for e in range(7)]
            rows.append([complex(*value) for value in x])
            x.append((qr_array.ONE, 0))
            desired = sum(impairment[e] * complex(*x[e]) / 4 / 32768 for e in range(7)) + impairment[7] * 0.5
            desired += (generator.normal() + 1j * generator.normal()) * 1e-4
            x.append(quantize(desired))
        fixed.update(0, x)
        floating.update(x)
    difference = fixed.solve(0) - floating.solve()
    regressors = np.array(rows) / 4 / 32768
    residual = regressors @ difference[:7]
    image = 10 * math.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(signal) ** 2))
    dc = 20 * math.log10(max(abs(difference[7]) * 0.5, 1e-12))
    rii_error = max(abs(fixed.rii[0][i] - floating.r[i, i].real) for i in range(8)) / floating.r[0, 0].real
    return image, dc, rii_error


def test_against_float():
    cases = [
        ('two carriers, -14 dBFS', 1, 0.2, 0.45, 1500, 261632, True),
        ('one carrier, -20 dBFS', 2, 0.1, 0.2, 1500, 261632, True),
        ('wide band, -14 dBFS, fast forgetting', 3, 0.2, 0.8, 800, 258048, False),
    ]
    for name, seed, rms, band, count, sqrt_lambda, regularize in cases:
        image, dc, rii_error = run_case(seed, rms, band, count, sqrt_lambda, regularize)
        print('%-40s image %6.1f dBc  DC %6.1f dBFS  R_ii error %.1e of R_11' % (name, image, dc, rii_error))
        check(image < IMAGE_LIMIT_DBC, '%s: residual image %.1f dBc, limit %.0f' % (name, image, IMAGE_LIMIT_DBC))
        check(dc < DC_LIMIT_DBFS, '%s: DC error %.1f dBFS, limit %.0f' % (name, dc, DC_LIMIT_DBFS))
        check(rii_error < RII_TOLERANCE, '%s: R_ii error %.1e of R_11' % (name, rii_error))


def test_cordic():
    generator = np.random.default_rng(7)
    # relative terms: KINV is 2e-6 short of 1/K, and 18 micro-rotations leave
    # up to atan(2^-17) of angle
    worst_magnitude = 0.0
    worst_angle = 0.0
    for _ in range(2000):
        x = int(generator.integers(cordic.WORD_MIN, cordic.WORD_MAX + 1))
        y = int(generator.integers(cordic.WORD_MIN, cordic.WORD_MAX + 1))
        raw, residue, directions = cordic.vector(x, y)
        magnitude = cordic.compensate(raw)
        exact = min(math.hypot(x, y), cordic.WORD_MAX)
        worst_magnitude = max(worst_magnitude, abs(magnitude - exact) - 3e-6 * exact)
        # the same directions rotate the vector onto the positive x axis
        u = int(generator.integers(cordic.WORD_MIN // 2, cordic.WORD_MAX // 2))
        v = int(generator.integers(cordic.WORD_MIN // 2, cordic.WORD_MAX // 2))
        rotated = cordic.rotate(u, v, directions)
        angle = -math.atan2(y, x)
        expected = complex(u, v) * complex(math.cos(angle), math.sin(angle))
        got = complex(cordic.compensate(rotated[0]), cordic.compensate(rotated[1]))
        worst_angle = max(worst_angle, abs(got - expected) - 1e-5 * abs(expected))
    print('CORDIC error beyond the relative terms: magnitude %.1f LSB, rotation %.1f LSB' % (worst_magnitude, worst_angle))
    check(worst_magnitude <= 4, 'vectoring magnitude error %.1f LSB beyond 3e-6' % worst_magnitude)
    check(worst_angle <= 4, 'rotation error %.1f LSB beyond 1e-5' % worst_angle)

    # extreme operands fit the internal word
    for x, y in ((cordic.WORD_MIN, cordic.WORD_MIN), (cordic.WORD_MAX, cordic.WORD_MIN), (cordic.WORD_MIN, 0)):
        try:
            cordic.vector(x, y)
            cordic.rotate(x, y, 0xFFFFF)
            fits = True
        except cordic.Overflow:
            fits = False
        check(fits, 'operands %d, %d fit %d bits' % (x, y, cordic.WORD))
    try:
        rii, d1, d2 = cordic.boundary(cordic.MAGNITUDE_MAX, (cordic.WORD_MIN, cordic.WORD_MIN), 262143)
        check(rii == cordic.MAGNITUDE_MAX, 'largest R_ii saturates to %d, got %d' % (cordic.MAGNITUDE_MAX, rii))
    except cordic.Overflow:
        check(False, 'largest boundary operands fit')

    check(cordic.forget(-3, 131072) == -1, 'forgetting rounds half up')
    check(cordic.compensate(1 << 40) == cordic.WORD_MAX, 'compensation saturates high')
    check(cordic.compensate(-(1 << 40)) == cordic.WORD_MIN, 'compensation saturates low')
    check(abs(cordic.KINV / 2 ** 18 * cordic.GAIN - 1) < 1e-5, 'KINV is the inverse gain')


def test_schedule():
    for n_rot in (3, 2):
        good = schedule.solve(n_rot)
        proof = schedule.prove(good)
        check(not proof.errors, 'N_ROT = %d schedule holds: %s' % (n_rot, proof.errors[:1]))
        check(proof.read_latency <= good.frame, 'N_ROT = %d snapshot read within U' % n_rot)

        # a pass moved by one cycle collides in its unit
        bad = schedule.perturb(good, (2, 5), 1)
        check(schedule.prove(bad).errors, 'N_ROT = %d: one-cycle move is rejected' % n_rot)

        # a pass moved by a whole frame keeps its slots but breaks row data and directions
        bad = schedule.perturb(good, (3, 9), good.frame)
        errors = schedule.prove(bad).errors
        check(any('row data' in error or 'directions' in error for error in errors),
              'N_ROT = %d: one-frame move is rejected as a hazard' % n_rot)

        # a write-back that comes too late overwrites the next update's read
        late = schedule.Schedule(n_rot, good.pass_1, good.pass_a)
        late.timing.write = lambda a, base=late.timing.write, frame=good.frame: base(a) + frame
        errors = schedule.prove(late).errors
        check(any('R store word' in error for error in errors), 'N_ROT = %d: late write-back is rejected' % n_rot)


def main():
    test_cordic()
    test_schedule()
    test_against_float()
    passed = sum(1 for ok, what in results if ok)
    failed = len(results) - passed
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
