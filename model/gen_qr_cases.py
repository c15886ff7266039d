import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import qr_array  # noqa: E402
from model.cordic import MAGNITUDE_MAX, WORD_MAX, WORD_MIN  # noqa: E402
from model.schedule import ROWS  # noqa: E402

SNAPSHOT_SPACING = 80      # frames between snapshot requests, enough to read one back
RESET_FRAME = 250


class Frame:
    def __init__(self, valid=False, chain=0, x=None, snap=False, snap_chain=0, reset=False):
        self.valid = valid
        self.chain = chain
        self.x = x if x is not None else [(0, 0)] * 9
        self.snap = snap
        self.snap_chain = snap_chain
        self.reset = reset

    def word(self):
        value = qr_array.pack_update(self.x)
        value |= int(self.chain) << 468
        value |= int(self.valid) << 469
        value |= int(self.snap_chain) << 470
        value |= int(self.snap) << 471
        value |= int(self.reset) << 472
        return value


def quantize(value):
    """Sample-unit value to array units, rounded to the 16-bit sample grid first."""
    re = int(np.clip(np.round(value.real * 32768), -32768, 32767)) * 4
    im = int(np.clip(np.round(value.imag * 32768), -32768, 32767)) * 4
    return re, im


def band_limited(generator, count, rms, band):
    taps = np.sinc(np.arange(-32, 33) * band) * np.hamming(65)
    noise = generator.normal(size=count + 64) + 1j * generator.normal(size=count + 64)
    signal = np.convolve(noise, taps, 'same')[32:32 + count]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2)) * rms


def realistic_frames(generator, count):
    """Regressor rows as the estimator forms them, two chains with their own
    impairment, regularization updates, frames without an update, a snapshot
    every SNAPSHOT_SPACING frames and one reset in mid-traffic."""
    signals = [band_limited(generator, count + 8, 0.2, 0.45), band_limited(generator, count + 8, 0.1, 0.3)]
    impairments = [
        np.array([0.03 * np.exp(0.4j), 0.004 - 0.002j, 0.001j, 0, 0, 0, -0.0005, 0.004 + 0.002j]),
        np.array([0.02 * np.exp(-1.1j), 0.002, 0, 0.001, 0, 0, 0, -0.003j]),
    ]
    frames = []
    regularization = 0
    for m in range(count):
        frame = Frame()
        if m % 7 == 3:
            frames.append(frame)
            continue
        chain = (m // 50) % 2
        signal = signals[chain]
        n = m + 8
        if m % 16 == 5:
            x = [(0, 0)] * 9
            x[regularization] = (256 * 4, 0)
            regularization = (regularization + 1) % 7
        else:
            reference = [np.conj(signal[n - e]) for e in range(7)]
            x = [quantize(value) for value in reference]
            x.append((qr_array.ONE, 0))
            desired = sum(impairments[chain][e] * complex(*x[e]) / 4 / 32768 for e in range(7))
            desired += impairments[chain][7] * 0.5
            desired += (generator.normal() + 1j * generator.normal()) * 2e-4
            x.append(quantize(desired))
        frame.valid = True
        frame.chain = chain
        frame.x = x
        frames.append(frame)
    for f in range(20, count - 60, SNAPSHOT_SPACING):
        frames[f].snap = True
        frames[f].snap_chain = (f // SNAPSHOT_SPACING) % 2
    # away from the snapshots, which take about 55 frames to capture and read
    frames[RESET_FRAME].reset = True
    return frames


def stress_frames(generator, count):
    """Full-scale random elements, saturating results and fast forgetting."""
    frames = []
    for m in range(count):
        frame = Frame()
        if generator.random() < 0.15:
            frames.append(frame)
            continue
        frame.valid = True
        frame.chain = int(generator.random() < 0.5)
        scale = [WORD_MAX, WORD_MAX >> 8, WORD_MAX >> 16][m % 3]
        frame.x = [(int(generator.integers(-scale - 1, scale + 1)), int(generator.integers(-scale - 1, scale + 1)))
                   for _ in range(9)]
        if m % 11 == 0:
            frame.x[m % 9] = (WORD_MIN, WORD_MIN)
        frames.append(frame)
    for f in range(10, count - 60, SNAPSHOT_SPACING):
        frames[f].snap = True
        frames[f].snap_chain = (f // SNAPSHOT_SPACING) % 2
    return frames


def saturating_frames(generator, count):
    """Full-scale elements against R_ii at its largest value with almost no
    forgetting, so that new R_ii saturate."""
    frames = []
    for m in range(count):
        x = [(int(generator.integers(WORD_MIN, WORD_MAX + 1)), int(generator.integers(WORD_MIN, WORD_MAX + 1)))
             for _ in range(9)]
        frames.append(Frame(valid=True, chain=m % 2, x=x))
    frames[30].snap = True
    frames[30].snap_chain = 1
    return frames


def expected(frames, sqrt_lambda, rii_init):
    """Apply the frames to the model the way the hardware takes them: a
    request arms the capture of the next update of its chain in a later frame."""
    array = qr_array.QrArray(sqrt_lambda, rii_init)
    snapshots = []
    armed = None
    for frame in frames:
        if frame.reset:
            array.reset()
            armed = None
            continue
        if frame.valid:
            array.update(frame.chain, frame.x)
            if armed is not None and frame.chain == armed:
                array.capture(frame.chain)
                snapshots.append((list(array.snapshot_cells), list(array.snapshot_rii)))
                armed = None
        if frame.snap:
            armed = frame.snap_chain
    return array, snapshots


def write_case(directory, name, frames, sqrt_lambda, rii_init):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    array, snapshots = expected(frames, sqrt_lambda, rii_init)
    with open(os.path.join(path, 'config.hex'), 'w') as handle:
        handle.write('%05x\n%07x\n%x\n%x\n' % (sqrt_lambda, rii_init, len(frames), len(snapshots)))
    with open(os.path.join(path, 'frames.hex'), 'w') as handle:
        for frame in frames:
            handle.write('%0119x\n' % frame.word())
    with open(os.path.join(path, 'snap_cells.hex'), 'w') as handle:
        for cells, rii in snapshots:
            for value in cells:
                handle.write('%013x\n' % qr_array.pack_element(value))
    with open(os.path.join(path, 'snap_rii.hex'), 'w') as handle:
        for cells, rii in snapshots:
            packed = 0
            for row in range(ROWS):
                packed |= rii[row] << (26 * row)
            handle.write('%052x\n' % packed)
    with open(os.path.join(path, 'final_words.hex'), 'w') as handle:
        for value in array.words():
            handle.write('%016x\n' % qr_array.pack_word(value))
    with open(os.path.join(path, 'final_rii.hex'), 'w') as handle:
        for chain in (0, 1):
            for row in range(ROWS):
                handle.write('%07x\n' % array.rii[chain][row])
    return len(frames), len(snapshots)


def main(argv=None):
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument('--out', default=os.path.join(root, 'tests', 'cases', 'qr_array'))
    args = parser.parse_args(argv)
    generator = np.random.default_rng(2024)
    cases = [
        ('realistic', realistic_frames(generator, 560), 261632, 1024),
        ('stress', stress_frames(generator, 260), 190000, MAGNITUDE_MAX),
        ('saturating', saturating_frames(generator, 120), 262143, MAGNITUDE_MAX),
    ]
    for name, frames, sqrt_lambda, rii_init in cases:
        count, snapshots = write_case(args.out, name, frames, sqrt_lambda, rii_init)
        print('%s: %d frames, %d snapshots' % (name, count, snapshots))
    return 0


if __name__ == '__main__':
    sys.exit(main())
