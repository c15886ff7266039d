from dataclasses import dataclass

import numpy as np

from model import analog, corrector, estimator, signals

FRAME = analog.DECIMATION
UNKNOWNS = 8
ONE = 0.5  # constant regressor, 2^14 in sample units
ARRAY_SCALE = 4 * (1 << 15)  # array integer per sample unit
SOLUTION_LIMIT = 4.0  # 20-bit v in units 2^-17


@dataclass
class Settings:
    sqrt_lambda: int = 261632  # units 2^-18
    reg_period: int = 64  # accepted samples per regularization update, 0 = none
    reg_amp: int = 2048  # sample units
    bs_period: int = 256  # B
    bs_alpha: int = 2  # load step 2^-value
    rii_floor: int = 64  # array units
    rii_init: int = 1024  # array units
    e_min: float = 8192 / (1 << 30)  # DC-free regressor energy, sample units squared
    delay: int = 1000  # D, equal to the loop delay of the analog model
    load_latency: int = 28  # frames from snapshot update K to swap
    copy_frames: int = 16  # frames from K to the snapshot copy being complete
    lb_dc: complex = 0j
    lb_image: complex = 0j
    per_chain_capture: bool = True  # False: one shared c_tap/c_dc, read at load time


# FLOATING-POINT ARRAY

class FloatArray:
    """QR-RLS array in sample units, with the rotation order of the hardware."""

    def __init__(self, rii_init):
        self.r = np.zeros((UNKNOWNS, UNKNOWNS + 1), dtype=complex)
        self.diagonal = np.full(UNKNOWNS, rii_init / ARRAY_SCALE)

    def update(self, row, sqrt_lambda):
        x = np.array(row, dtype=complex)
        for i in range(UNKNOWNS):
            magnitude = abs(x[i])
            phase = x[i] / magnitude if magnitude > 0 else 1.0
            rotated = x[i + 1:] * np.conj(phase)
            scaled_diagonal = sqrt_lambda * self.diagonal[i]
            new_diagonal = np.hypot(scaled_diagonal, magnitude)
            if new_diagonal > 0:
                cosine, sine = scaled_diagonal / new_diagonal, magnitude / new_diagonal
            else:
                cosine, sine = 1.0, 0.0
            scaled_row = sqrt_lambda * self.r[i, i + 1:]
            self.r[i, i + 1:] = cosine * scaled_row + sine * rotated
            x[i + 1:] = cosine * rotated - sine * scaled_row
            self.diagonal[i] = new_diagonal

    def snapshot(self):
        return self.r.copy(), self.diagonal.copy()

    @staticmethod
    def solve(snapshot, rii_floor):
        """Back-substitution. v is None when an R_ii is below the floor."""
        r, diagonal = snapshot
        if np.any(diagonal < rii_floor / ARRAY_SCALE):
            return None, False
        v = np.zeros(UNKNOWNS, dtype=complex)
        for i in range(UNKNOWNS - 1, -1, -1):
            v[i] = (r[i, UNKNOWNS] - np.dot(r[i, i + 1:UNKNOWNS], v[i + 1:])) / diagonal[i]
        clipped = np.clip(v.real, -SOLUTION_LIMIT, SOLUTION_LIMIT) + 1j * np.clip(v.imag, -SOLUTION_LIMIT, SOLUTION_LIMIT)
        return clipped, bool(np.any(clipped != v))


def quantize(value, lsb):
    return complex(round(value.real / lsb), round(value.imag / lsb)) * lsb


def saturate_coef(values):
    low, high = corrector.COEF_MIN / corrector.COEF_ONE, corrector.COEF_MAX / corrector.COEF_ONE
    return np.clip(values.real, low, high) + 1j * np.clip(values.imag, low, high)


def load_targets(v, c_tap, c_dc, active_dc):
    """Targets of taps 0..6 and the DC term, in coefficient units (w / 2^17)."""
    taps = saturate_coef(-c_tap * np.asarray(v[:7]))

    # The transmitter images the DC term through the sum of its image taps,
    # which is minus the sum of the tap targets.
    image = -np.sum(taps)
    return np.concatenate([taps, [-c_dc * v[7] - image * np.conj(active_dc)]])


# CLOSED LOOP

@dataclass
class Counters:
    updates: int = 0
    regularizations: int = 0
    low_energy: int = 0
    ignored: int = 0
    loads: int = 0
    discard_floor: int = 0
    discard_break: int = 0
    discard_coef: int = 0
    load_saturated: int = 0
    solution_saturated: int = 0
    largest_tap: int = 0


class ChainState:
    def __init__(self, settings, make_array):
        self.array = make_array(settings.rii_init)
        self.accepted = 0
        self.reg_index = 0
        self.contiguous = 0
        self.since_snapshot = 0
        self.requested = False
        self.counters = Counters()


class Loop:
    """Corrector, analog model, loopback and estimator run frame by frame."""

    def __init__(self, chains, stimuli, settings=None, make_array=FloatArray, active=(0,)):
        self.settings = settings or Settings()
        self.analog = chains
        self.stimuli = [signals.to_integers(stimulus) for stimulus in stimuli]
        self.length = min(len(stimulus) for stimulus in stimuli)
        self.active = tuple(active)
        self.correctors = [corrector.Corrector() for _ in chains]
        self.out = [np.zeros(self.length, dtype=complex) for _ in chains]
        self.out_int = [np.zeros((2, self.length), dtype=np.int64) for _ in chains]
        self.tx = [np.zeros(self.length, dtype=complex) for _ in chains]
        self.make_array = make_array
        self.state = [ChainState(self.settings, make_array) for _ in chains]
        self.calibrated = 0
        self.align_gain = [quantize(chain.gain, 2 ** -14) for chain in chains]
        self.c_tap = [quantize(np.conj(chain.gain) / chain.gain, 2 ** -16) for chain in chains]
        self.c_dc = [quantize(1 / (2 * chain.gain), 2 ** -16) for chain in chains]
        self.pending = None
        self.frame = 0

    # CONFIGURATION WRITES

    def select_chain(self, chain):
        self.calibrated = chain
        for state in self.state:
            state.contiguous = 0
        if self.pending is not None and self.frame <= self.pending["ready"]:
            self.pending["discard"] = "break"

    def write_coef_config(self, chain, c_tap, c_dc):
        self.c_tap[chain] = quantize(c_tap, 2 ** -16)
        self.c_dc[chain] = quantize(c_dc, 2 ** -16)
        if self.pending is not None and self.pending["chain"] == chain and self.settings.per_chain_capture:
            self.pending["discard"] = "coef"

    def power_up(self):
        for chain in range(len(self.state)):
            self.state[chain] = ChainState(self.settings, self.make_array)
        self.pending = None

    # ESTIMATOR

    def intake(self, chain, y_i, y_q, m):
        settings = self.settings
        state = self.state[chain]
        if state.contiguous <= settings.delay + 16 or m < 6:
            state.counters.ignored += 1
            return
        y = complex(y_i, y_q) / (1 << 15)
        y = y - settings.lb_dc - settings.lb_image * np.conj(y)
        r = self.align_gain[chain] * self.out[chain][m - 6:m + 1][::-1]
        if np.sum(np.abs(np.diff(r)) ** 2) < settings.e_min:
            state.counters.low_energy += 1
            return

        state.accepted += 1
        sqrt_lambda = settings.sqrt_lambda / (1 << 18)
        if settings.reg_period and state.accepted % settings.reg_period == 0:
            row = np.zeros(UNKNOWNS + 1, dtype=complex)
            row[state.reg_index] = settings.reg_amp / (1 << 15)
            state.reg_index = (state.reg_index + 1) % 7
            state.counters.regularizations += 1
        else:
            row = np.concatenate([np.conj(r), [ONE, y - r[0]]])
        state.array.update(row, sqrt_lambda)
        state.counters.updates += 1
        self.after_update(chain, self.c_tap[chain], self.c_dc[chain])

    def after_update(self, chain, c_tap, c_dc):
        settings = self.settings
        state = self.state[chain]
        state.since_snapshot += 1
        if state.requested:
            self.pending = dict(chain=chain, due=self.frame + settings.load_latency,
                                ready=self.frame + min(settings.copy_frames, settings.load_latency),
                                snapshot=state.array.snapshot(), discard=None, c_tap=c_tap, c_dc=c_dc)
            state.requested = False

        # A request that finds a snapshot live waits for it. Update K is the
        # first one after the request.
        if state.since_snapshot >= settings.bs_period and self.pending is None:
            state.requested = True
            state.since_snapshot = 0

    def load(self):
        pending = self.pending
        self.pending = None
        chain = pending["chain"]
        counters = self.state[chain].counters
        if pending["discard"] == "break":
            counters.discard_break += 1
            return
        if pending["discard"] == "coef":
            counters.discard_coef += 1
            return
        v, saturated = self.state[chain].array.solve(pending["snapshot"], self.settings.rii_floor)
        if v is None:
            counters.discard_floor += 1
            return
        counters.solution_saturated += saturated

        if self.settings.per_chain_capture:
            c_tap, c_dc = pending["c_tap"], pending["c_dc"]
        else:
            c_tap, c_dc = self.c_tap[self.calibrated], self.c_dc[self.calibrated]
        active_i, active_q = self.correctors[chain].active_coefficients()
        target = load_targets(v, c_tap, c_dc, complex(active_i[7], active_q[7]) / corrector.COEF_ONE)
        target_i, target_q = corrector.coef_from_float(target)
        step = 2 ** -self.settings.bs_alpha
        new_i = np.round(active_i + step * (target_i - active_i))
        new_q = np.round(active_q + step * (target_q - active_q))
        clipped_i = np.clip(new_i, corrector.COEF_MIN, corrector.COEF_MAX)
        clipped_q = np.clip(new_q, corrector.COEF_MIN, corrector.COEF_MAX)
        saturated = bool(np.any(clipped_i != new_i) or np.any(clipped_q != new_q))
        self.apply_load(chain, clipped_i.astype(np.int64), clipped_q.astype(np.int64), saturated)

    def apply_load(self, chain, new_i, new_q, saturated):
        counters = self.state[chain].counters
        counters.load_saturated += saturated
        unit = self.correctors[chain]
        unit.load_shadow(new_i, new_q)
        unit.request_swap()
        counters.loads += 1
        counters.largest_tap = max(counters.largest_tap, int(np.max(np.abs(np.concatenate([new_i, new_q])))))

    # FRAMES

    def step(self):
        if self.pending is not None and self.pending["due"] <= self.frame:
            self.load()

        start = self.frame * FRAME
        stop = start + FRAME
        for chain in self.active:
            x_i, x_q = self.stimuli[chain]
            out_i, out_q = self.correctors[chain].run(x_i[start:stop], x_q[start:stop])
            self.out_int[chain][0, start:stop] = out_i
            self.out_int[chain][1, start:stop] = out_q
            self.out[chain][start:stop] = corrector.samples_to_float(out_i, out_q)
            self.tx[chain][start:stop] = self.analog[chain].transmit_range(self.out[chain], start, stop)
            self.state[chain].contiguous += FRAME

        chain = self.calibrated
        source = stop - 1 - self.analog[chain].delay
        if source >= 0:
            y_i, y_q = self.analog[chain].receive(self.tx[chain][source:source + 1])
            self.intake(chain, int(y_i[0]), int(y_q[0]), source)
        self.frame += 1

    def run(self, frames):
        for _ in range(frames):
            self.step()

    def active_coefficients(self, chain):
        return self.correctors[chain].active_coefficients()


# FIXED-POINT ESTIMATOR

def to_integer_pair(value, lsb, bits):
    limit = (1 << (bits - 1)) - 1
    return (int(np.clip(round(value.real / lsb), -limit - 1, limit)),
            int(np.clip(round(value.imag / lsb), -limit - 1, limit)))


class RoundedArray:
    """Floating-point array on integer rows in array units, with an integer snapshot.

    It lets the bit-exact intake and back-substitution run ahead of the
    bit-exact array, and it is the reference that array is compared with.
    """

    def __init__(self, rii_init):
        self.array = FloatArray(rii_init * ARRAY_SCALE)

    def update(self, row, sqrt_lambda):
        self.array.update([complex(re, im) for re, im in row], sqrt_lambda / (1 << 18))

    def snapshot(self):
        r, diagonal = self.array.r, self.array.diagonal
        rii = [int(round(value)) for value in diagonal]
        cells = []
        for i in range(UNKNOWNS):
            for j in range(i + 1, UNKNOWNS + 1):
                cells.append((int(round(r[i, j].real)), int(round(r[i, j].imag))))
        return rii, cells


class BitExactArray:
    """The bit-exact array of one chain."""

    def __init__(self, rii_init):
        from model import qr_array
        self.array = qr_array.QrArray(rii_init=rii_init)

    def update(self, row, sqrt_lambda):
        self.array.sqrt_lambda = sqrt_lambda
        self.array.update(0, row)

    def snapshot(self):
        self.array.capture(0)
        return list(self.array.snapshot_rii), list(self.array.snapshot_cells)


class FixedLoop(Loop):
    """The loop with the bit-exact intake, regressor, back-substitution and load."""

    def __init__(self, chains, stimuli, settings=None, make_array=RoundedArray, active=(0,)):
        super().__init__(chains, stimuli, settings, make_array, active)
        settings = self.settings
        self.align_taps = [[to_integer_pair(chain.gain, 2 ** -14, 16)] + [(0, 0)] * 7 for chain in chains]
        self.c_tap_int = [to_integer_pair(value, 2 ** -16, 18) for value in self.c_tap]
        self.c_dc_int = [to_integer_pair(value, 2 ** -16, 18) for value in self.c_dc]
        self.lb_dc_int = to_integer_pair(settings.lb_dc, 2 ** -15, 16)
        self.lb_image_int = to_integer_pair(settings.lb_image, 2 ** -15, 16)
        self.power_up()

    def power_up(self):
        super().power_up()
        settings = self.settings
        for state in self.state:
            state.intake = estimator.Intake(e_min=int(round(settings.e_min * (1 << 30))),
                                            reg_period=settings.reg_period, reg_amp=settings.reg_amp)

    def write_coef_config(self, chain, c_tap, c_dc):
        super().write_coef_config(chain, c_tap, c_dc)
        self.c_tap_int[chain] = to_integer_pair(self.c_tap[chain], 2 ** -16, 18)
        self.c_dc_int[chain] = to_integer_pair(self.c_dc[chain], 2 ** -16, 18)

    def intake(self, chain, y_i, y_q, m):
        settings = self.settings
        state = self.state[chain]
        if state.contiguous <= settings.delay + 16 or m < 6 + estimator.ALIGN_TAPS:
            state.counters.ignored += 1
            return
        out_i, out_q = self.out_int[chain]
        taps = self.align_taps[chain]
        window = []
        for e in range(estimator.TAPS):
            samples = [(int(out_i[m - e - k]), int(out_q[m - e - k])) for k in range(estimator.ALIGN_TAPS)]
            window.append(estimator.align_sample(samples, taps))
        kind, row = state.intake.take(window, (y_i, y_q), self.lb_dc_int, self.lb_image_int)
        if kind == "low_energy":
            state.counters.low_energy += 1
            return

        state.array.update(row, settings.sqrt_lambda)
        state.counters.updates += 1
        state.counters.regularizations += kind == "regularization"
        self.after_update(chain, self.c_tap_int[chain], self.c_dc_int[chain])

    def load(self):
        pending = self.pending
        self.pending = None
        chain = pending["chain"]
        counters = self.state[chain].counters
        if pending["discard"] == "break":
            counters.discard_break += 1
            return
        if pending["discard"] == "coef":
            counters.discard_coef += 1
            return
        if self.settings.per_chain_capture:
            c_tap, c_dc = pending["c_tap"], pending["c_dc"]
        else:
            c_tap, c_dc = self.c_tap_int[self.calibrated], self.c_dc_int[self.calibrated]
        active_i, active_q = self.correctors[chain].active_coefficients()
        active = [(int(i), int(q)) for i, q in zip(active_i, active_q)]
        rii, cells = pending["snapshot"]
        status, new, solution_saturated, flags = estimator.back_substitute(
            rii, cells, self.settings.rii_floor, active, c_tap, c_dc, self.settings.bs_alpha)
        if status != "ok":
            counters.discard_floor += 1
            return
        counters.solution_saturated += solution_saturated
        self.apply_load(chain, np.array([value[0] for value in new], dtype=np.int64),
                        np.array([value[1] for value in new], dtype=np.int64), any(flags))


# JUDGING AT THE TX OUTPUT

def judge(chain, coef_i, coef_q, layout="four", seed=900, length=16384):
    """Residual image (dBc) and LO leakage (dBFS) of the analog output.

    The corrector and transmitter are widely linear, so the output for s and
    for j*s separates the part in s from the part in conj(s).
    """
    wanted = signals.multicarrier(seed, length, layout, peak=0.9)
    outputs = []
    for stimulus in (wanted, 1j * wanted, signals.zeros(length)):
        x_i, x_q = signals.to_integers(stimulus)
        out_i, out_q, _, _ = corrector.correct_block(x_i, x_q, coef_i, coef_q)
        outputs.append(chain.transmit(corrector.samples_to_float(out_i, out_q)))
    plain, turned, silent = outputs
    dc = silent[-1]
    direct = (plain - dc - 1j * (turned - dc)) / 2
    image = (plain - dc + 1j * (turned - dc)) / 2
    skip = 16
    image_dbc = 10 * np.log10(np.mean(np.abs(image[skip:]) ** 2) / np.mean(np.abs(direct[skip:]) ** 2))
    leakage_dbfs = 20 * np.log10(max(abs(dc), 1e-12))
    return image_dbc, leakage_dbfs
