from dataclasses import dataclass, field

from model.corrector import pack_coef, pack_sample, unpack_coef, unpack_sample, wrap

TAPS = 7
UNKNOWNS = 8
HISTORY_DEPTH = 1024
ALIGN_TAPS = 8
GUARD = 4  # array integer per sample integer
ONE = (1 << 14) * GUARD  # constant regressor element, half of full scale
ARRAY_BITS = 26
SOLUTION_BITS = 20  # v, units 2^-17
SOLUTION_FRACTION = 17
COEF_BITS = 18
RECIPROCAL_BITS = 20
REG_PERIOD_BITS = 16
COUNT_BITS = 11
COUNT_MARGIN = 16
CELLS = 36
ENERGY_BITS = 34


# FIXED POINT

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


# HISTORY

class History:
    """Reference history of one chain, as the four banks hold it."""

    def __init__(self):
        self.words = [0] * HISTORY_DEPTH
        self.index = 0

    def write(self, word):
        self.words[self.index % HISTORY_DEPTH] = word
        self.index += 1

    @staticmethod
    def location(index):
        slot = index % HISTORY_DEPTH
        return slot % 4, slot // 4

    def read(self, index):
        return self.words[index % HISTORY_DEPTH]


# ALIGNMENT

def align_sample(samples, taps):
    """r for one index: samples[k] = x[n - D - k], taps[k] = (I, Q) in units 2^-14."""
    acc_i = 0
    acc_q = 0
    for k in range(ALIGN_TAPS):
        x_i, x_q = samples[k]
        a_i, a_q = taps[k]
        acc_i += a_i * x_i - a_q * x_q
        acc_q += a_i * x_q + a_q * x_i
    r_i, _ = saturate(round_shift(acc_i, 14), 16)
    r_q, _ = saturate(round_shift(acc_q, 14), 16)
    return r_i, r_q


def align_stream(x, delay, taps):
    """r[n] for every n of a contiguous stream x; None where x[n - D - 7] is before the stream."""
    r = []
    for n in range(len(x)):
        first = n - delay - (ALIGN_TAPS - 1)
        if first < 0:
            r.append(None)
            continue
        r.append(align_sample([x[n - delay - k] for k in range(ALIGN_TAPS)], taps))
    return r


def window(r, m):
    """Regressor window r[m], r[m-1], ..., r[m-6]."""
    return [r[m - e] for e in range(TAPS)]


# LOOPBACK CORRECTION

def lb_correct(y, lb_dc, lb_image):
    """y' = y - d_lb - k_lb * conj(y); y and d_lb in sample integers, k_lb in units 2^-15."""
    y_i, y_q = y
    k_i, k_q = lb_image
    image_i = round_shift(k_i * y_i + k_q * y_q, 15)
    image_q = round_shift(k_q * y_i - k_i * y_q, 15)
    return y_i - lb_dc[0] - image_i, y_q - lb_dc[1] - image_q


def desired(y_corrected, r_now):
    return y_corrected[0] - r_now[0], y_corrected[1] - r_now[1]


def energy(taps_window):
    """DC-free energy: |r[m-e] - r[m-e-1]|^2 summed over e = 0..5, clipped to 34 bits."""
    total = 0
    for (i, q), (older_i, older_q) in zip(taps_window, taps_window[1:]):
        total += (i - older_i) ** 2 + (q - older_q) ** 2
    return min(total, (1 << ENERGY_BITS) - 1)


# REGRESSOR

def regressor(taps_window, desired_value):
    """Nine array elements (Re, Im) of a loopback update."""
    row = [(GUARD * i, -GUARD * q) for i, q in taps_window]
    row.append((ONE, 0))
    row.append((GUARD * desired_value[0], GUARD * desired_value[1]))
    return row


def regularization(k, amp):
    row = [(0, 0)] * (UNKNOWNS + 1)
    row[k] = (GUARD * amp, 0)
    return row


def pack_row(row):
    word = 0
    mask = (1 << ARRAY_BITS) - 1
    for e, (re, im) in enumerate(row):
        word |= (((re & mask) << ARRAY_BITS) | (im & mask)) << (2 * ARRAY_BITS * e)
    return word


# INTAKE

def pairs_with(tx_cycles, lb_cycle):
    """Reference index m of a loopback sample, from the cycles of the chain's strobes."""
    earlier = [n for n, cycle in enumerate(tx_cycles) if cycle < lb_cycle]
    return earlier[-1] - 1 if earlier else None


def contiguous_count(tx_cycles, cycle, clears=()):
    """Contiguous samples of a chain as seen by a loopback sample taken in cycle.

    A clear in the same cycle as a strobe wins, so that strobe is not counted.
    """
    events = [(c, 0) for c in tx_cycles if c < cycle] + [(c, 1) for c in clears if c < cycle]
    count = 0
    last = None
    for when, kind in sorted(events):
        if kind == 1:
            count = 0
            continue
        if last is not None and when - last > 8:
            count = 0
        count = min(count + 1, (1 << COUNT_BITS) - 1)
        last = when
    if last is None or cycle - last > 8:
        return 0
    return count


def screen(lb, chain, delay, frame, tx_cycles, clears=()):
    """Intake tests of loopback samples lb = [(cycle, chain)] for the calibrated chain.

    Returns one (outcome, m) per sample, outcome 'wrong_chain', 'overrun', 'short' or 'take'.
    """
    out = []
    opened = None
    for cycle, tag in lb:
        if tag != chain:
            out.append(("wrong_chain", None))
            continue
        if opened is not None and cycle - opened < frame:
            out.append(("overrun", None))
            continue
        opened = cycle
        if contiguous_count(tx_cycles, cycle, clears) <= delay + COUNT_MARGIN:
            out.append(("short", None))
            continue
        out.append(("take", pairs_with(tx_cycles, cycle)))
    return out


@dataclass
class Intake:
    """Decisions for loopback samples that passed the chain, frame and count tests."""

    e_min: int = 8192
    reg_period: int = 64
    reg_amp: int = 2048
    reg_count: int = 0
    reg_index: int = 0
    frozen: bool = False
    low_energy: int = 0

    def take(self, taps_window, y, lb_dc=(0, 0), lb_image=(0, 0)):
        """Returns (kind, row) with kind 'update', 'regularization' or 'low_energy'."""
        if energy(taps_window) < self.e_min:
            self.frozen = True
            self.low_energy += 1
            return "low_energy", None
        self.frozen = False
        self.reg_count = min(self.reg_count + 1, (1 << REG_PERIOD_BITS) - 1)
        if self.reg_period != 0 and self.reg_count >= self.reg_period:
            self.reg_count = 0
            row = regularization(self.reg_index, self.reg_amp)
            self.reg_index = (self.reg_index + 1) % TAPS
            return "regularization", row
        value = desired(lb_correct(y, lb_dc, lb_image), taps_window[0])
        return "update", regressor(taps_window, value)


# BACK-SUBSTITUTION

def cell_index(i, j):
    """Snapshot index s of cell (i, j), rows and columns 1..8, column 9 is z."""
    base = sum(UNKNOWNS + 1 - row for row in range(1, i))
    return base + j - i - 1


def reciprocal(rii):
    """(lz, q) with q = floor((2^45 - 1) / (R_ii << lz)); None for R_ii = 0."""
    if rii == 0:
        return None
    lz = ARRAY_BITS - rii.bit_length()
    q = ((1 << 45) - 1) // (rii << lz)
    return lz, q


def divide(acc, lz, q):
    """v = acc / R_ii, with acc in units 2^-17 of the array value."""
    saturated = False
    out = []
    for part in acc:
        scaled, clipped = saturate((part << lz) >> 20, ARRAY_BITS)
        value, overflow = saturate(round_shift(scaled * q, 25), SOLUTION_BITS)
        saturated |= clipped or overflow
        out.append(value)
    return tuple(out), saturated


@dataclass
class Solve:
    status: str  # 'ok', 'floor' or 'reciprocal'
    v: list = field(default_factory=list)  # rows 1..8 at 0..7
    saturated: bool = False


def solve(rii, cells, floor):
    """Back-substitution R v = z from a snapshot: rii[0..7], cells[s] = (Re, Im)."""
    if any(value < floor for value in rii):
        return Solve("floor")
    if any(value == 0 for value in rii):
        return Solve("reciprocal")
    v = [None] * UNKNOWNS
    saturated = False
    for i in range(UNKNOWNS, 0, -1):
        z = cells[cell_index(i, UNKNOWNS + 1)]
        acc = (z[0] << SOLUTION_FRACTION, z[1] << SOLUTION_FRACTION)
        for j in range(UNKNOWNS, i, -1):
            term = cmul(cells[cell_index(i, j)], v[j - 1])
            acc = (acc[0] - term[0], acc[1] - term[1])
        lz, q = reciprocal(rii[i - 1])
        v[i - 1], clipped = divide(acc, lz, q)
        saturated |= clipped
    return Solve("ok", v, saturated)


def load(active, v, c_tap, c_dc, alpha):
    """New shadow coefficients (index 0..6 taps, 7 DC) and their saturation flags."""
    out = []
    flags = []
    image = (0, 0)
    for index in range(UNKNOWNS):
        if index == TAPS:
            # The transmitter images the DC term through the sum of its
            # image taps, which is minus the sum of the tap targets.
            product = cmul(c_dc, v[index])
            imaged = cmul(image, conj(active[index]))
            doubled = (2 * product[0] - imaged[0], 2 * product[1] - imaged[1])
            target = (round_shift(-doubled[0], 17), round_shift(-doubled[1], 17))
        else:
            product = cmul(c_tap, v[index])
            target = (round_shift(-product[0], 16), round_shift(-product[1], 16))
            image = (image[0] + saturate(target[0], COEF_BITS)[0], image[1] + saturate(target[1], COEF_BITS)[0])
        new = []
        clipped = False
        for part in range(2):
            step = (target[part] - active[index][part]) >> alpha
            value, overflow = saturate(active[index][part] + step, COEF_BITS)
            clipped |= overflow
            new.append(value)
        out.append(tuple(new))
        flags.append(clipped)
    return out, flags


def back_substitute(rii, cells, floor, active, c_tap, c_dc, alpha):
    """Whole snapshot outcome: (status, new coefficients or None, solution saturated, load flags)."""
    result = solve(rii, cells, floor)
    if result.status != "ok":
        return result.status, None, False, None
    new, flags = load(active, result.v, c_tap, c_dc, alpha)
    return "ok", new, result.saturated, flags

