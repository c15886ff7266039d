import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import corrector, estimator, studies, system  # noqa: E402

LSB = 1 / corrector.COEF_ONE
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def dbfs(value):
    return 20 * np.log10(max(abs(value), 1e-12))


# FLOATING-POINT TARGETS AGAINST THE BIT-EXACT LOAD

generator = random.Random(5)


def pair(bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return generator.randint(low, high), generator.randint(low, high)


# With alpha = 0 the bit-exact load writes its targets. The DC target sums
# seven rounded tap targets before the product with the active DC term, so
# the two paths may differ by a few LSB there.
tap_gap = dc_gap = 0
compared = 0
for trial in range(500):
    v = [pair(15) for _ in range(7)] + [pair(17)]
    c_tap, c_dc = pair(17), pair(17)
    active = [pair(18) for _ in range(8)]
    exact, flags = estimator.load(active, v, c_tap, c_dc, 0)
    target = system.load_targets(np.array([complex(*value) for value in v]) * LSB, complex(*c_tap) / 2 ** 16,
                                 complex(*c_dc) / 2 ** 16, complex(*active[7]) * LSB)
    target_i, target_q = corrector.coef_from_float(target)
    for index in range(8):
        if flags[index]:
            continue
        gap = max(abs(int(target_i[index]) - exact[index][0]), abs(int(target_q[index]) - exact[index][1]))
        if index < 7:
            tap_gap = max(tap_gap, gap)
        else:
            dc_gap = max(dc_gap, gap)
            compared += 1
check("tap targets agree", tap_gap <= 1, f"{tap_gap} LSB")
check("unsaturated DC targets compared", compared >= 100, compared)
check("DC targets agree", dc_gap <= 4, f"{dc_gap} LSB over {compared} loads")

# FIXED POINT OF THE LOAD

# With c_tap = c_dc = 1 the solution holds the image K at tap 0 and the
# leakage d at the DC term, so repeated loads settle at the DC term whose
# transmitted DC c + K conj(c) + d is zero.
image = 0.08 * np.exp(2.1j)
leakage = 0.08 * np.exp(-0.6j)
expected = -(leakage - image * np.conj(leakage)) / (1 - abs(image) ** 2)

v = np.zeros(8, dtype=complex)
v[0], v[7] = image, leakage
coefficients = np.zeros(8, dtype=complex)
for _ in range(80):
    target = system.load_targets(v, 1.0, 1.0, coefficients[7])
    coefficients = coefficients + (target - coefficients) / 4
residual = coefficients[7] + image * np.conj(coefficients[7]) + leakage
check("float load settles at the closed form", abs(coefficients[7] - expected) < 1e-9, coefficients[7])
check("float load cancels the TX DC", dbfs(residual) < -150, f"{dbfs(residual):.1f} dBFS")

v_int = [(0, 0)] * 8
v_int[0] = (round(image.real / LSB), round(image.imag / LSB))
v_int[7] = (round(leakage.real / LSB), round(leakage.imag / LSB))
active = [(0, 0)] * 8
for _ in range(80):
    active, _ = estimator.load(active, v_int, (1 << 16, 0), (1 << 16, 0), 2)
dc = complex(*active[7]) * LSB
residual = dc + image * np.conj(dc) + leakage
check("bit-exact load cancels the TX DC", dbfs(residual) < -80, f"{dbfs(residual):.1f} dBFS")

# CLOSED LOOP WITH A STRONG IMAGE OF THE DC TERM

names = [case[0] for case in studies.CASES]
for array in ("float", "fixed"):
    for name in ("imaged_dc", "imaged_dc_24"):
        _, result, _, _, good, _ = studies.run_case((array, names.index(name)))
        figures = f"{result['image']:.1f} dBc {result['leakage']:.1f} dBFS, {result['loads']} loads"
        check(f"{name} {array} leakage", result["leakage"] <= studies.LEAKAGE_TARGET, figures)
        check(f"{name} {array} image", result["image"] <= studies.IMAGE_TARGET, figures)
        check(f"{name} {array} meets its expectation", good, figures)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
