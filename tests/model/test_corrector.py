import math
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import corrector  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


# REFERENCE

def signed(value, bits):
    value %= 1 << bits
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def reference(samples, coefficients):
    """Exact rational evaluation, then round half up and clip to 16 bits."""
    line = [(0, 0)] * 6
    outputs = []
    for sample in samples:
        line = [sample] + line
        x = [complex_fraction(i, q, 15) for i, q in line[:7]]
        w = [complex_fraction(i, q, 17) for i, q in coefficients]
        real = x[0][0] + w[7][0]
        imag = x[0][1] + w[7][1]
        for k in range(7):
            real += w[k][0] * x[k][0] + w[k][1] * x[k][1]
            imag += w[k][1] * x[k][0] - w[k][0] * x[k][1]
        outputs.append((clip(math.floor(real * 2 ** 15 + Fraction(1, 2))),
                        clip(math.floor(imag * 2 ** 15 + Fraction(1, 2)))))
        line = line[:6]
    return outputs


def complex_fraction(i, q, scale):
    return Fraction(i, 2 ** scale), Fraction(q, 2 ** scale)


def clip(value):
    return max(-32768, min(32767, value))


def model_block(samples, coefficients):
    out_i, out_q, _, _ = corrector.correct_block(
        [s[0] for s in samples], [s[1] for s in samples],
        [c[0] for c in coefficients], [c[1] for c in coefficients])
    return list(zip([int(v) for v in out_i], [int(v) for v in out_q]))


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return None if len(left) == len(right) else min(len(left), len(right))


# VECTOR FILES

coef_words = read_hex(os.path.join(CASES, "coef_a.hex"))
check("coef_a lines", len(coef_words) == 16, len(coef_words))
for chain in range(2):
    samples = [(signed(w >> 16, 16), signed(w, 16)) for w in read_hex(os.path.join(CASES, f"tx_mc{chain}.hex"))]
    expected = [(signed(w >> 16, 16), signed(w, 16)) for w in read_hex(os.path.join(CASES, f"out_a{chain}.hex"))]
    coefficients = [(signed(w >> 18, 18), signed(w, 18)) for w in coef_words[8 * chain:8 * chain + 8]]
    check(f"tx_mc{chain} length", len(samples) == 2048, len(samples))
    if len(coefficients) != 8:
        check(f"out_a{chain} against exact formula", False, "coefficients missing")
        continue
    exact = reference(samples, coefficients)
    check(f"out_a{chain} against exact formula", exact == expected, first_difference(exact, expected))
    check(f"out_a{chain} saturates", any(abs(v) >= 32767 for pair in exact for v in pair))
    check(f"model on tx_mc{chain}", model_block(samples, coefficients) == exact)

# RANDOM AND EXTREME OPERANDS

generator = random.Random(7)
for trial in range(40):
    extreme = trial % 4 == 0
    coefficients = []
    for _ in range(8):
        if extreme:
            coefficients.append((generator.choice([-131072, 131071, 0, -1]), generator.choice([-131072, 131071, 0, 1])))
        else:
            scale = generator.choice([100, 3000, 40000, 131071])
            coefficients.append((generator.randint(-scale - 1, scale), generator.randint(-scale - 1, scale)))
    samples = [(generator.choice([-32768, 32767, generator.randint(-32768, 32767)]),
                generator.choice([-32768, 32767, generator.randint(-32768, 32767)])) for _ in range(50)]
    exact = reference(samples, coefficients)
    check(f"random trial {trial}", model_block(samples, coefficients) == exact,
          first_difference(model_block(samples, coefficients), exact))

# ROUNDING TIES

for dc, expected in [(2, 1), (-2, 0), (6, 2), (-6, -1), (1, 0), (3, 1), (-3, -1)]:
    coefficients = [(0, 0)] * 7 + [(dc, -dc)]
    out = model_block([(0, 0)], coefficients)[0]
    check(f"tie dc {dc}", out[0] == expected and out[1] == reference([(0, 0)], coefficients)[0][1],
          f"{out} expected I {expected}")

# DELAY LINE ACROSS BLOCKS AND BANK SWAP

samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(40)]
first = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000)) for _ in range(8)]
second = [(generator.randint(-20000, 20000), generator.randint(-20000, 20000)) for _ in range(8)]
unit = corrector.Corrector()
unit.load_shadow([c[0] for c in first], [c[1] for c in first])
unit.request_swap()
outputs = []
for start, stop in [(0, 5), (5, 17), (17, 18)]:
    out_i, out_q = unit.run([s[0] for s in samples[start:stop]], [s[1] for s in samples[start:stop]])
    outputs += list(zip(out_i.tolist(), out_q.tolist()))
unit.load_shadow([c[0] for c in second], [c[1] for c in second])
unit.request_swap()
unit.request_swap()
for sample in samples[18:]:
    outputs.append(unit.step(*sample))
expected = reference(samples, first)[:18] + reference(samples, second)[18:]
check("split blocks and swap", outputs == expected, first_difference(outputs, expected))
check("merged swaps keep second bank", unit.active_coefficients()[0].tolist() == [c[0] for c in second])

# NEGATIVE CONTROLS

broken = list(expected)
broken[25] = (broken[25][0] ^ 1, broken[25][1])
check("one flipped bit is seen", first_difference(outputs, broken) == 25)
coefficients = [(0, 0)] * 7 + [(2, 2)]
half_even = [(round(Fraction(2, 4)), round(Fraction(2, 4)))]
check("half-even rounding is told apart", reference([(0, 0)], coefficients) != half_even)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
