import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import analog, corrector, signals, system  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def direct_image_dbc(taps, layout, seed=900, length=16384):
    """Image power straight from the spectrum of conj(s) filtered by the image taps."""
    wanted = signals.multicarrier(seed, length, layout, peak=0.9)
    x_i, x_q = signals.to_integers(wanted)
    s = corrector.samples_to_float(x_i, x_q)
    spectrum = np.fft.fft(np.conj(s)) * np.fft.fft(taps, length)
    return 10 * np.log10(np.sum(np.abs(spectrum) ** 2) / np.sum(np.abs(np.fft.fft(s)) ** 2))


zero = np.zeros(8, dtype=np.int64)

# FLAT IMAGE AND LEAKAGE

chain = analog.Chain(image_taps=[0.03 - 0.01j], leakage=0.002 + 0.001j, gain=0.5, delay=10)
image, leakage = system.judge(chain, zero, zero)
check("flat image", abs(image - 20 * np.log10(abs(0.03 - 0.01j))) < 0.05, image)
check("leakage", abs(leakage - 20 * np.log10(abs(0.002 + 0.001j))) < 0.01, leakage)

# FREQUENCY-DEPENDENT IMAGE

for layout in ("one", "four"):
    taps = analog.typical(0).image_taps
    chain = analog.Chain(image_taps=taps, leakage=0, gain=0.5, delay=10)
    image, _ = system.judge(chain, zero, zero, layout=layout)
    expected = direct_image_dbc(taps, layout)
    check(f"shaped image, {layout}", abs(image - expected) < 0.1, f"{image:.2f} against {expected:.2f}")

# CANCELLATION

chain = analog.typical(0)
ideal = np.concatenate([-chain.image_taps, np.zeros(4), [-chain.leakage]])
coef_i, coef_q = corrector.coef_from_float(ideal)
image, leakage = system.judge(chain, coef_i, coef_q)
check("ideal coefficients cancel", image < -80 and leakage < -60, f"{image:.1f} dBc {leakage:.1f} dBFS")
wrong = np.concatenate([-chain.image_taps * np.exp(0.2j), np.zeros(4), [-chain.leakage]])
coef_i, coef_q = corrector.coef_from_float(wrong)
image, _ = system.judge(chain, coef_i, coef_q)
expected = 20 * np.log10(abs(1 - np.exp(0.2j))) + direct_image_dbc(chain.image_taps, "four")
check("phase error seen", abs(image - expected) < 0.3, f"{image:.2f} against {expected:.2f}")

# LOOPBACK STREAM

chain = analog.Chain(image_taps=[0.02j], leakage=0.01, gain=0.5 - 0.25j, delay=37, noise_dbfs=-300)
tx = chain.transmit(signals.multicarrier(5, 1000, "two"))
indices, y_i, y_q = chain.loopback(tx, phase=3)
source = indices - 37
expected_i, expected_q = corrector.samples_from_float(np.where(source >= 0, chain.gain * tx[np.maximum(source, 0)], 0))
check("decimated by seven", np.array_equal(indices, np.arange(3, 1000, 7)))
check("loopback is h times the delayed output", np.array_equal(y_i, expected_i) and np.array_equal(y_q, expected_q))
check("silent before the loop delay", not np.any(y_i[source < 0]) and not np.any(y_q[source < 0]))

chain = analog.Chain(image_taps=[0], leakage=0, gain=1, delay=0, rx_dc=0.01 - 0.02j, rx_image=0.05, noise_dbfs=-300)
y_i, y_q = chain.receive(np.array([0.5 + 0.25j]))
expected = 0.5 + 0.25j + 0.05 * (0.5 - 0.25j) + 0.01 - 0.02j
check("receiver image and DC", abs(complex(y_i[0], y_q[0]) / 2 ** 15 - expected) < 2 ** -15,
      f"{complex(y_i[0], y_q[0]) / 2 ** 15} against {expected}")

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
