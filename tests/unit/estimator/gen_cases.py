import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import estimator as est  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parents[2] / "cases" / "estimator"


def word(value, bits):
    return value & ((1 << bits) - 1)


def write(path, words, digits):
    with open(path, "w") as out:
        for value in words:
            out.write(f"{value:0{digits}x}\n")


def sample_word(i, q):
    return est.pack_sample(i, q)


def random_samples(rng, count, scale):
    i = np.clip(np.round(rng.normal(size=count) * scale), -32768, 32767).astype(int)
    q = np.clip(np.round(rng.normal(size=count) * scale), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


# ALIGNMENT

def align_case(rng, chain, delay, taps, count, scale, step=None):
    if step is None:
        streams = [random_samples(rng, count, scale) for _ in range(2)]
    else:
        streams = [[(int(i) * step, int(q) * step) for i, q in rng.integers(-8, 8, size=(count, 2))] for _ in range(2)]
    streams[chain][5] = (32767, -32768)
    streams[chain][6] = (-32768, -32768)
    r = est.align_stream(streams[chain], delay, taps)
    words = [chain, delay] + [est.pack_sample(i, q) for i, q in taps] + [count]
    words += [sample_word(*x) for x in streams[0]]
    words += [sample_word(*x) for x in streams[1]]
    words += [0xFFFFFFFF if value is None else 0 for value in r]
    words += [0 if value is None else sample_word(*value) for value in r]
    return words


def align_cases(rng):
    fraction = [0.02, -0.05, 0.12, 0.9, 0.12, -0.05, 0.02, 0.0]
    gain = 0.7 * np.exp(0.6j)
    soft = [(int(round((f * gain).real * 16384)), int(round((f * gain).imag * 16384))) for f in fraction]
    loud = [(32767, -32768)] * 8
    odd = [(int(v), int(w)) for v, w in rng.integers(-32768, 32768, size=(8, 2))]
    ties = [(0, 0)] * 8
    ties[3] = (1, -1)
    return {
        "align_ties": align_case(rng, 0, 3, ties, 200, 0, step=4096),
        "align_d2": align_case(rng, 0, 2, soft, 300, 6000),
        "align_d37": align_case(rng, 1, 37, odd, 300, 3000),
        "align_d1000": align_case(rng, 0, 1000, soft, 1300, 9000),
        "align_saturate": align_case(rng, 1, 5, loud, 200, 12000),
    }


# LOOPBACK INTAKE

def lb_cases(rng):
    words = []
    settings = [((0, 0), (0, 0)), ((123, -77), (300, -410)), ((-32768, 32767), (-32768, 32767))]
    count = 0
    body = []
    for lb_dc, lb_image in settings:
        for trial in range(40):
            scale = [2000, 12000, 40000][trial % 3]
            y = random_samples(rng, 1, scale)[0]
            window = random_samples(rng, 7, scale)
            if trial == 0:
                y = (-32768, -32768)
                window = [(-32768, -32768)] * 7
            corrected = est.lb_correct(y, lb_dc, lb_image)
            value = est.desired(corrected, window[0])
            body += [est.pack_sample(*lb_dc), est.pack_sample(*lb_image), sample_word(*y)]
            body += [sample_word(*x) for x in window]
            body += [(word(value[0], 19) << 19) | word(value[1], 19), est.energy(window)]
            count += 1

    # Constant windows read as zero energy, and the largest ones clip at 34 bits.
    lb_dc, lb_image = settings[1]
    largest = 26754
    windows = [
        [(12345, -23456)] * 7,
        [(32767, -32768)] * 7,
        [(68, 29), (-68, -29)] * 3 + [(68, 29)],
        [(largest, 0), (-largest, 0)] * 3 + [(largest, 0)],
        [(largest + 1, 0), (-largest - 1, 0)] * 3 + [(largest + 1, 0)],
        [(32767, -32768), (-32768, 32767)] * 3 + [(32767, -32768)],
    ]
    for window in windows:
        y = (-1000, 2000)
        value = est.desired(est.lb_correct(y, lb_dc, lb_image), window[0])
        body += [est.pack_sample(*lb_dc), est.pack_sample(*lb_image), sample_word(*y)]
        body += [sample_word(*x) for x in window]
        body += [(word(value[0], 19) << 19) | word(value[1], 19), est.energy(window)]
        count += 1
    words.append(count)
    words += body
    return {"lb_in": words}


# BACK-SUBSTITUTION

def float_snapshot(rng, conditioning, v_scale):
    size = est.UNKNOWNS
    rows = rng.normal(size=(400, size)) + 1j * rng.normal(size=(400, size))
    rows[:, :7] *= np.logspace(0, -conditioning, 7)
    rows[:, 7] = 0.5
    v = (rng.normal(size=size) + 1j * rng.normal(size=size)) * v_scale
    d = rows @ v + 1e-3 * (rng.normal(size=400) + 1j * rng.normal(size=400))
    q, r = np.linalg.qr(rows * 8000)
    z = q.conj().T @ (d * 8000)
    phase = np.exp(-1j * np.angle(np.diag(r)))
    r = phase[:, None] * r
    z = phase * z
    rii = [int(round(abs(r[i, i]))) for i in range(size)]
    cells = [None] * est.CELLS
    for i in range(1, size + 1):
        for j in range(i + 1, size + 1):
            value = r[i - 1, j - 1]
            cells[est.cell_index(i, j)] = (int(round(value.real)), int(round(value.imag)))
        cells[est.cell_index(i, size + 1)] = (int(round(z[i - 1].real)), int(round(z[i - 1].imag)))
    return rii, cells


def random_coefs(rng, count, scale):
    values = rng.normal(size=(count, 2)) * scale
    return [(int(a), int(b)) for a, b in np.clip(np.round(values), -131072, 131071)]


# Actions the testbench applies while a snapshot is live.
ACTIONS = {"none": 0, "coef_copy": 1, "coef_solve": 2, "break_copy": 3, "stop_load": 4, "coef_load": 5,
           "break_wait": 6}
STATUS = {"ok": 0, "floor": 1, "reciprocal": 2, "coef": 3, "break": 4, "stop": 5}


def backsub_case(rng, name, rii, cells, floor, alpha, chain, action="none", active=None, c_tap=None, c_dc=None):
    active = active or random_coefs(rng, 8, 3000)
    c_tap = c_tap or (int(46000), int(-47000))
    c_dc = c_dc or (int(52000), int(31000))
    status, new, solution_saturated, flags = est.back_substitute(rii, cells, floor, active, c_tap, c_dc, alpha)
    if action in ("coef_copy", "coef_solve", "coef_load"):
        status, new = "coef", None
    elif action in ("break_copy",):
        status, new = "break", None
    elif action == "stop_load":
        status, new = "stop", None
    load_flags = 0
    if flags:
        load_flags = sum(1 << k for k, flag in enumerate(flags) if flag)
    words = [STATUS[status], ACTIONS[action], chain, floor, alpha, est.pack_coef(*c_tap), est.pack_coef(*c_dc)]
    words += [word(value, 26) for value in rii]
    words += [(word(re, 26) << 26) | word(im, 26) for re, im in cells]
    words += [est.pack_coef(*w) for w in active]
    words += [est.pack_coef(*w) for w in (new or [(0, 0)] * 8)]
    words += [int(solution_saturated), load_flags]
    return name, words


def backsub_cases(rng):
    cases = []
    for trial in range(6):
        rii, cells = float_snapshot(rng, [0, 1, 2, 3, 1, 2][trial], 0.05)
        cases.append(backsub_case(rng, f"random{trial}", rii, cells, 64, trial % 4, trial % 2))
    rii, cells = float_snapshot(rng, 1, 0.05)
    cases.append(backsub_case(rng, "alpha7", rii, cells, 64, 7, 0))
    rii, cells = float_snapshot(rng, 1, 0.9)
    cases.append(backsub_case(rng, "large_v", rii, cells, 64, 0, 1, c_tap=(-131072, 131071)))
    zero = list(rii)
    zero[4] = 0
    cases.append(backsub_case(rng, "rii_zero_floor", zero, cells, 64, 0, 0))
    cases.append(backsub_case(rng, "rii_zero_reciprocal", zero, cells, 0, 0, 0))
    one = list(rii)
    one[6] = 1
    cases.append(backsub_case(rng, "rii_one_floor", one, cells, 64, 0, 0))
    cases.append(backsub_case(rng, "rii_one_saturates", one, cells, 0, 1, 1))
    cases.append(backsub_case(rng, "rii_at_floor", [max(v, 64) if k != 3 else 64 for k, v in enumerate(rii)],
                              cells, 64, 2, 0))
    full = [(2 ** 25 - 1, -2 ** 25)] * est.CELLS
    cases.append(backsub_case(rng, "cells_full_scale", [1 << 20] * 8, full, 64, 0, 0))
    cases.append(backsub_case(rng, "rii_largest", [2 ** 26 - 1] * 8, cells, 64, 1, 1))
    cases.append(backsub_case(rng, "load_saturates", rii, cells, 64, 0, 0, active=[(131071, -131072)] * 8,
                              c_tap=(131071, 131071), c_dc=(131071, -131072)))
    for action in ("coef_copy", "coef_solve", "break_copy", "stop_load", "coef_load", "break_wait"):
        rii, cells = float_snapshot(rng, 1, 0.05)
        cases.append(backsub_case(rng, action, rii, cells, 64, 2, 1, action=action))
    words = [len(cases)]
    for _, body in cases:
        words += body
    return {"backsub": words}, [name for name, _ in cases]


def reciprocal_cases(rng):
    values = [1, 2, 3, 5, 63, 64, 65, (1 << 25) - 1, 1 << 25, (1 << 25) + 1, (1 << 26) - 1]
    values += [1 << k for k in range(26)]
    values += [int(v) for v in rng.integers(1, 1 << 26, size=300)]
    values += [int(v) for v in rng.integers(1, 1 << 12, size=100)]
    words = [len(values)]
    for value in values:
        lz, q = est.reciprocal(value)
        words += [value, (lz << 20) | q]
    return {"reciprocal": words}


# ESTIMATOR INTAKE

def stream_case(rng, frame):
    """Two chains, a reference gap, a quiet stretch and misbehaving loopback samples."""
    count = 1200
    delay = 20
    chain = 0
    e_min = 40_000_000
    reg_period = 7
    reg_amp = 300
    lb_dc = (50, -20)
    lb_image = (200, 100)
    taps = [(0, 0), (300, -200), (900, 400), (15000, 6000), (900, 400), (300, -200), (0, 0), (-100, 50)]
    x = [random_samples(rng, count, 5000) for _ in range(2)]
    for j in range(800, 900):
        x[0][j] = (x[0][j][0] // 500, x[0][j][1] // 500)
    tx_cycles = [[], []]
    for j in range(count):
        tx_cycles[0].append(200 + 8 * j + (24 if j >= 500 else 0))
        tx_cycles[1].append(203 + 8 * j)
    clears = [6203] + [7003 + 600 * k + 8 * k for k in range(7)]
    lb = []
    cycle = 400
    while cycle < tx_cycles[0][-1]:
        lb.append((cycle, chain))
        if cycle % 1000 == 0:
            lb.append((cycle + 5, chain))
        if cycle % 1200 == 0:
            lb.append((cycle + 13, 1 - chain))
        cycle += frame
    lb.sort()
    y = random_samples(rng, len(lb), 6000)
    settings = dict(chain=chain, delay=delay, e_min=e_min, reg_period=reg_period, reg_amp=reg_amp,
                    lb_dc=lb_dc, lb_image=lb_image, taps=taps)
    return stream_words(settings, x, tx_cycles, lb, y, clears, frame)


def stream_words(settings, x, tx_cycles, lb, y, clears, frame):
    chain = settings["chain"]
    delay = settings["delay"]
    lb_dc = settings["lb_dc"]
    lb_image = settings["lb_image"]
    taps = settings["taps"]
    count = len(x[0])
    r = est.align_stream(x[chain], delay, taps)
    intake = est.Intake(e_min=settings["e_min"], reg_period=settings["reg_period"], reg_amp=settings["reg_amp"])
    rows = []
    outcomes = est.screen(lb, chain, delay, frame, tx_cycles[chain], clears)
    tally = {"wrong_chain": 0, "overrun": 0, "short": 0, "take": 0}
    edges = 0
    for (cycle, tag), (outcome, m) in zip(lb, outcomes):
        if outcome in ("short", "take") and est.contiguous_count(tx_cycles[chain], cycle, clears) == delay + 16:
            edges += 1
    for (outcome, m), value in zip(outcomes, y):
        tally[outcome] += 1
        if outcome != "take":
            continue
        kind, row = intake.take(est.window(r, m), value, lb_dc, lb_image)
        if row is not None:
            rows.append(row)
    words = [chain, delay, settings["e_min"], settings["reg_period"], settings["reg_amp"], est.pack_sample(*lb_dc),
             est.pack_sample(*lb_image)]
    words += [est.pack_sample(i, q) for i, q in taps]
    words += [count, len(lb), len(clears), len(rows), tally["wrong_chain"], tally["overrun"], intake.low_energy]
    for c in range(2):
        words += [(cycle << 32) | est.pack_sample(*value) for cycle, value in zip(tx_cycles[c], x[c])]
    words += [(cycle << 32) | (tag << 31) for cycle, tag in lb]
    words += [est.pack_sample(*value) for value in y]
    words += clears
    mask = (1 << 52) - 1
    for row in rows:
        packed = est.pack_row(row)
        words += [(packed >> (52 * e)) & mask for e in range(9)]
    summary = (f"{len(rows)} updates ({sum(1 for row in rows if row[7] == (0, 0))} regularization), "
               f"{tally['wrong_chain']} wrong chain, {tally['overrun']} overrun, {tally['short']} short, "
               f"{intake.low_energy} low energy, {edges} at a count of exactly D + 16")
    return words, summary


def dc_free_case(rng, frame):
    """Constant reference, then alternation just above E_MIN, then just below.

    The unit alignment tap makes r[n] equal x[n - D - 3]. With E_MIN at 131072
    the alternation at (68, 29) gives E = 131160 and at (68, 28) E = 129792.
    """
    count = 400
    x = [[(3000, -2000)] * count, [(-500, 700)] * count]
    for j in range(130, count):
        sign = 1 if j % 2 == 0 else -1
        x[0][j] = (sign * 68, sign * (29 if j < 260 else 28))
    tx_cycles = [[200 + 8 * j for j in range(count)], [203 + 8 * j for j in range(count)]]
    lb = [(cycle, 0) for cycle in range(400, tx_cycles[0][-1], frame)]
    y = random_samples(rng, len(lb), 6000)
    settings = dict(chain=0, delay=20, e_min=131072, reg_period=64, reg_amp=2048, lb_dc=(0, 0), lb_image=(0, 0),
                    taps=[(0, 0)] * 3 + [(16384, 0)] + [(0, 0)] * 4)
    return stream_words(settings, x, tx_cycles, lb, y, [], frame)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(CASES))
    out = pathlib.Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(11)
    for name, words in align_cases(rng).items():
        write(out / f"{name}.hex", words, 8)
    for name, words in lb_cases(rng).items():
        write(out / f"{name}.hex", words, 10)
    for name, words in reciprocal_cases(rng).items():
        write(out / f"{name}.hex", words, 8)
    files, names = backsub_cases(rng)
    for name, words in files.items():
        write(out / f"{name}.hex", words, 13)
    (out / "backsub_names.txt").write_text("\n".join(names) + "\n")
    for frame in (40, 56):
        words, summary = stream_case(rng, frame)
        write(out / f"stream_u{frame}.hex", words, 13)
        (out / f"stream_u{frame}.txt").write_text(summary + "\n")
    words, summary = dc_free_case(rng, 40)
    write(out / "stream_dc_free.hex", words, 13)
    (out / "stream_dc_free.txt").write_text(summary + "\n")


if __name__ == "__main__":
    main()
