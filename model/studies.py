import argparse
import multiprocessing
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import analog, estimator, signals, system  # noqa: E402

IMAGE_TARGET = -50.0  # dBc
LEAKAGE_TARGET = -50.0  # dBFS
NOISE = -60.0  # loopback receiver noise, dBFS
E_MIN = system.Settings().e_min  # regressor energy freeze, the reset value
RX_DC = 0.004 + 0.003j
RX_IMAGE = 0.01 * np.exp(0.7j)
PEAK = 0.9


def stimulus(seed, frames, layout="four"):
    return signals.multicarrier(seed, frames * system.FRAME + 16, layout, peak=PEAK)


def outcome(loop, chain, layout="four"):
    coef_i, coef_q = loop.active_coefficients(chain)
    image, leakage = system.judge(loop.analog[chain], coef_i, coef_q, layout=layout)
    counters = loop.state[chain].counters
    return dict(image=image, leakage=leakage, updates=counters.updates, loads=counters.loads,
                discards=counters.discard_floor + counters.discard_break + counters.discard_coef,
                saturated=counters.load_saturated + counters.solution_saturated,
                largest=counters.largest_tap)


# CASES

def one_carrier(build):
    loop = build([analog.typical(0, noise_dbfs=NOISE)], [stimulus(31, 8000, "one")])
    loop.run(8000)
    return outcome(loop, 0, "one"), "8,000 frames, one carrier at +15 MHz"


def two_carriers(build):
    loop = build([analog.typical(0, noise_dbfs=NOISE)], [stimulus(32, 8000, "two")])
    loop.run(8000)
    return outcome(loop, 0, "two"), "8,000 frames, carriers at -28 and +4 MHz"


def zeros(build, settings, note):
    zero_frames = 21000
    signal = signals.with_silence(stimulus(33, zero_frames + 6000), 0, zero_frames * system.FRAME)
    loop = build([analog.typical(0, noise_dbfs=NOISE)], [signal], settings)
    loop.run(zero_frames)
    during = outcome(loop, 0)
    loop.run(6000)
    result = outcome(loop, 0)
    result["leakage"] = max(result["leakage"], during["leakage"])
    return result, note.replace("UPDATES", f"{during['updates']:,}") + f", image {during['image']:+.1f} dBc after the zeros"


def zeros_updating(build):
    settings = system.Settings(e_min=0.0)
    return zeros(build, settings, "UPDATES updates of zeros from power-up with the freeze off, then 6,000 frames of signal")


def zeros_unprotected(build):
    settings = system.Settings(e_min=0.0, reg_period=0, rii_floor=0)
    return zeros(build, settings, "as zeros_updating, with no regularization and no R_ii floor")


def zeros_frozen(build):
    zero_frames = 21000
    signal = signals.with_silence(stimulus(33, zero_frames + 6000), 0, zero_frames * system.FRAME)
    loop = build([analog.typical(0, noise_dbfs=NOISE)], [signal])
    loop.run(zero_frames)
    during = outcome(loop, 0)
    loop.run(6000)
    result = outcome(loop, 0)
    result["during_updates"] = during["updates"]
    return result, f"{during['updates']:,} updates in 21,000 frames of zeros with the freeze on, then 6,000 frames of signal"


def b1_after_powerup(build):
    settings = system.Settings(bs_period=1, load_latency=1)
    loop = build([analog.typical(0, noise_dbfs=NOISE)], [stimulus(34, 4000)], settings)
    loop.run(4000)
    return outcome(loop, 0), "B = 1, load in the next frame, 4,000 frames from power-up"


def smallest_b_d1000(build):
    settings = system.Settings(bs_period=32, delay=1000)
    loop = build([analog.typical(0, noise_dbfs=NOISE, delay=1000)], [stimulus(35, 6000)], settings)
    loop.run(6000)
    return outcome(loop, 0), "B = 32, D = 1,000, 6,000 frames"


def receiver_dc_image(build, corrected=True):
    settings = system.Settings(lb_dc=RX_DC if corrected else 0j, lb_image=RX_IMAGE if corrected else 0j)
    chain = analog.typical(0, noise_dbfs=NOISE, rx_dc=RX_DC, rx_image=RX_IMAGE)
    loop = build([chain], [stimulus(36, 6000)], settings)
    loop.run(6000)
    state = "with" if corrected else "without"
    return outcome(loop, 0), f"receiver image -40 dBc and DC -46 dBFS, {state} d_lb and k_lb"


def receiver_uncorrected(build):
    return receiver_dc_image(build, corrected=False)


def silence(build, freeze=True):
    settle, quiet = 4000, 8000
    signal = signals.with_silence(stimulus(37, settle + quiet), settle * system.FRAME, quiet * system.FRAME + 16)
    settings = system.Settings(e_min=E_MIN if freeze else 0.0)
    loop = build([analog.typical(0, noise_dbfs=NOISE)], [signal], settings)
    # Loads from snapshots taken before the loopback sees the silence are
    # legitimate, so the reference point waits for the loop delay and one load.
    wait = settings.delay // system.FRAME + 2 * settings.load_latency
    loop.run(settle + wait)
    before = loop.active_coefficients(0)
    loop.run(quiet - wait)
    after = loop.active_coefficients(0)
    result = outcome(loop, 0)
    result["unchanged"] = bool(np.array_equal(before[0], after[0]) and np.array_equal(before[1], after[1]))
    state = "on" if freeze else "off"
    return result, f"4,000 frames of signal, then 8,000 of zero samples, freeze {state}"


def silence_unfrozen(build):
    return silence(build, freeze=False)


def chain_ctap(build, wait=1, capture=True):
    settings = system.Settings(per_chain_capture=capture)
    chains = [analog.typical(0, noise_dbfs=NOISE), analog.typical(1, noise_dbfs=NOISE)]
    frames = 12000
    loop = build(chains, [stimulus(38, frames), stimulus(39, frames, "three")], settings, active=(0, 1))
    loop.run(6000)
    while loop.pending is None or loop.pending["chain"] != 0:
        loop.run(1)
    before = loop.active_coefficients(0)
    loop.run(wait)

    loop.select_chain(1)
    loop.write_coef_config(1, np.conj(chains[1].gain) / chains[1].gain, 1 / (2 * chains[1].gain))
    loop.run(2 * settings.load_latency)
    kept = all(np.array_equal(a, b) for a, b in zip(before, loop.active_coefficients(0)))

    loop.run(frames - loop.frame)
    first, second = outcome(loop, 0), outcome(loop, 1, "three")
    result = dict(second)
    result["image"] = max(first["image"], second["image"])
    result["leakage"] = max(first["leakage"], second["leakage"])
    result["discards"] = first["discards"]
    result["unchanged"] = kept
    if capture:
        load = "chain 0 values captured"
    else:
        load = "one shared c_tap and c_dc"
    return result, f"chain 0 to 1 and C_TAP1/C_DC1 written in frame K + {wait} of a chain 0 snapshot, " \
                   f"{load}, worse of both chains"


def chain_ctap_late(build):
    return chain_ctap(build, wait=20)


def chain_ctap_shared(build):
    return chain_ctap(build, wait=20, capture=False)


class TwinArray:
    """Bit-exact array driving the loop, with the rounded floating-point array fed the same rows."""

    def __init__(self, rii_init):
        self.exact = system.BitExactArray(rii_init)
        self.reference = system.RoundedArray(rii_init)
        self.updates = 0
        self.differences = []

    def update(self, row, sqrt_lambda):
        self.exact.update(row, sqrt_lambda)
        self.reference.update(row, sqrt_lambda)
        self.updates += 1

    def snapshot(self):
        exact = self.exact.snapshot()
        solutions = [estimator.solve(rii, cells, 1).v for rii, cells in (exact, self.reference.snapshot())]
        if self.updates > 1000 and all(solutions):
            gap = [complex(*a) - complex(*b) for a, b in zip(*solutions)]
            self.differences.append((sum(abs(value) ** 2 for value in gap[:7]), abs(gap[7])))
        return exact


def fixed_against_float(build):
    chain = analog.typical(0, noise_dbfs=NOISE)
    loop = system.FixedLoop([chain], [stimulus(40, 4000)], system.Settings(), TwinArray)
    loop.run(4000)
    differences = loop.state[0].array.differences
    taps = 10 * np.log10(max(d[0] for d in differences) / 2 ** 34)
    dc = 20 * np.log10(max(d[1] for d in differences) / 2 ** 17 / (2 * abs(chain.gain)))
    result = outcome(loop, 0)
    result["taps_gap"], result["dc_gap"] = taps, dc
    return result, f"bit-exact array against the floating-point one on the same rows over {len(differences)} " \
                   f"snapshots, solutions differ by {taps:.1f} dBc (taps) and {dc:.1f} dBFS (DC) at most"


def imaged_dc(build, level=-22.0, seed=41):
    """One image tap and a leakage of the same level, with |h| at both ends of its range."""
    rng = np.random.default_rng(seed)
    magnitude = 10 ** (level / 20)
    chains = []
    for scale in (0.3, 1.0):
        gain = scale * np.exp(1j * rng.uniform(-np.pi, np.pi))
        image, leakage = magnitude * np.exp(1j * rng.uniform(-np.pi, np.pi, 2))
        chains.append(analog.Chain(image_taps=[image], leakage=leakage, gain=gain, delay=1000,
                                   noise_dbfs=NOISE, seed=seed + len(chains)))
    frames = 6400
    stimuli = []
    for chain in range(2):
        signal = stimulus(seed + 10 + chain, frames, "three")
        stimuli.append(signal * 0.2 / np.sqrt(np.mean(np.abs(signal) ** 2)))
    loop = build(chains, stimuli, system.Settings(bs_period=64), active=(0, 1))

    for chain in range(2):
        loop.select_chain(chain)
        counters = loop.state[chain].counters
        while counters.loads < 40 and loop.frame < frames:
            loop.run(1)
    first, second = outcome(loop, 0, "three"), outcome(loop, 1, "three")
    result = dict(second)
    result["image"] = max(first["image"], second["image"])
    result["leakage"] = max(first["leakage"], second["leakage"])
    for key in ("updates", "loads", "discards", "saturated"):
        result[key] += first[key]
    result["largest"] = max(first["largest"], second["largest"])
    return result, f"image {level:.0f} dBc, leakage {level:.0f} dBFS, |h| 0.3 on chain 0 and 1.0 on chain 1, " \
                   f"B = 64, 40 loads on each chain in turn, worse of both chains"


def imaged_dc_24(build):
    return imaged_dc(build, level=-24.0)


def uncorrected(build):
    chain = analog.typical(0)
    zero = np.zeros(8, dtype=np.int64)
    image, leakage = system.judge(chain, zero, zero)
    return dict(image=image, leakage=leakage, updates=0, loads=0, discards=0, saturated=0, largest=0), \
        "chain 0 impairments with all coefficients zero"


# Each case: function, whether it should meet both targets and its own check.
# A case expected to miss shows a fault that the design removes, so meeting
# there means the model no longer reproduces that fault.
CASES = [
    ("uncorrected", uncorrected, False, None),
    ("one_carrier", one_carrier, True, None),
    ("two_carriers", two_carriers, True, None),
    ("zeros_updating", zeros_updating, True, lambda r: r["largest"] < 1 << 14 and r["saturated"] == 0),
    ("zeros_frozen", zeros_frozen, True, lambda r: r["during_updates"] == 0 and r["saturated"] == 0),
    ("zeros_unprotected", zeros_unprotected, False, lambda r: r["largest"] < 1 << 14 and r["saturated"] == 0),
    ("b1_after_powerup", b1_after_powerup, True, lambda r: r["saturated"] == 0),
    ("smallest_b_d1000", smallest_b_d1000, True, lambda r: r["saturated"] == 0),
    ("receiver_dc_image", receiver_dc_image, True, None),
    ("receiver_uncorrected", receiver_uncorrected, False, None),
    ("silence", silence, True, lambda r: r["unchanged"]),
    ("silence_unfrozen", silence_unfrozen, False, None),
    ("chain_ctap", chain_ctap, True, lambda r: r["unchanged"] and r["discards"] >= 1),
    ("chain_ctap_late", chain_ctap_late, True, lambda r: not r["unchanged"] and r["discards"] == 0),
    ("chain_ctap_shared", chain_ctap_shared, False, None),
    ("fixed_against_float", fixed_against_float, True, lambda r: r["taps_gap"] < -60 and r["dc_gap"] < -60),
    ("imaged_dc", imaged_dc, True, lambda r: r["loads"] == 80 and r["saturated"] == 0),
    ("imaged_dc_24", imaged_dc_24, True, lambda r: r["loads"] == 80 and r["saturated"] == 0),
]


def builder(kind):
    arrays = {"float": system.FloatArray, "rounded": system.RoundedArray, "fixed": system.BitExactArray}

    def build(chains, stimuli, settings=None, active=(0,)):
        loop = system.Loop if kind == "float" else system.FixedLoop
        return loop(chains, stimuli, settings, arrays[kind], active)
    return build


def run_case(job):
    kind, index = job
    name, function, must_meet, extra = CASES[index]
    start = time.time()
    result, note = function(builder(kind))
    meets = result["image"] <= IMAGE_TARGET and result["leakage"] <= LEAKAGE_TARGET
    meets = meets and (extra is None or extra(result))
    return name, result, note, must_meet, meets == must_meet, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--array", choices=["float", "rounded", "fixed"], default="float")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=1, choices=[1, 2])
    arguments = parser.parse_args()
    if arguments.only:
        unknown = set(arguments.only) - {case[0] for case in CASES}
        if unknown:
            parser.error(f"no study named {', '.join(sorted(unknown))}")
    jobs = [(arguments.array, index) for index, case in enumerate(CASES)
            if not arguments.only or case[0] in arguments.only]

    if arguments.jobs > 1:
        with multiprocessing.Pool(arguments.jobs) as pool:
            outcomes = pool.map(run_case, jobs, chunksize=1)
    else:
        outcomes = [run_case(job) for job in jobs]

    header = f"{'study':22} {'image dBc':>9} {'LO dBFS':>8} {'updates':>8} {'loads':>6} {'disc':>5} " \
             f"{'sat':>4} {'max tap':>8}  {'expect':6} {'result':6} setup"
    print(f"array model: {arguments.array}")
    print(header)
    print("-" * len(header))
    failures = 0
    for name, result, note, must_meet, good, seconds in outcomes:
        failures += not good
        print(f"{name:22} {result['image']:9.1f} {result['leakage']:8.1f} {result['updates']:8d} "
              f"{result['loads']:6d} {result['discards']:5d} {result['saturated']:4d} {result['largest']:8d}  "
              f"{'meet' if must_meet else 'miss':6} {'ok' if good else 'FAIL':6} {note} ({seconds:.0f} s)")
    print(f"{failures} studies off their expectation")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
