import numpy as np

TAPS = 7
SAMPLE_BITS = 16
COEF_BITS = 18
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_ONE = 1 << 17
SAMPLE_ONE = 1 << 15


# PACKING

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def pack_coef(i, q):
    return ((i & 0x3FFFF) << 18) | (q & 0x3FFFF)


def unpack_coef(word):
    return wrap(word >> 18, 18), wrap(word, 18)


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def coef_from_float(values):
    values = np.asarray(values, dtype=complex)
    i = saturate(np.round(values.real * COEF_ONE), COEF_MIN, COEF_MAX).astype(np.int64)
    q = saturate(np.round(values.imag * COEF_ONE), COEF_MIN, COEF_MAX).astype(np.int64)
    return i, q


def samples_from_float(values):
    values = np.asarray(values, dtype=complex)
    i = saturate(np.round(values.real * SAMPLE_ONE), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    q = saturate(np.round(values.imag * SAMPLE_ONE), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return i, q


def samples_to_float(i, q):
    return (np.asarray(i, dtype=float) + 1j * np.asarray(q, dtype=float)) / SAMPLE_ONE


# DATAPATH

def correct_block(x_i, x_q, w_i, w_q, history_i=None, history_q=None):
    """Outputs for a run of samples under one coefficient set.

    w_i, w_q hold taps 0..6 and the DC term at index 7. history holds the six
    previous accepted samples, newest first, and defaults to zero.
    """
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    w_i = np.asarray(w_i, dtype=np.int64)
    w_q = np.asarray(w_q, dtype=np.int64)
    if history_i is None:
        history_i = np.zeros(TAPS - 1, dtype=np.int64)
        history_q = np.zeros(TAPS - 1, dtype=np.int64)
    count = len(x_i)
    line_i = np.concatenate([np.asarray(history_i, dtype=np.int64)[::-1], x_i])
    line_q = np.concatenate([np.asarray(history_q, dtype=np.int64)[::-1], x_q])

    acc_i = x_i * (1 << 17) + w_i[7] * (1 << 15)
    acc_q = x_q * (1 << 17) + w_q[7] * (1 << 15)
    for k in range(TAPS):
        past_i = line_i[TAPS - 1 - k:TAPS - 1 - k + count]
        past_q = line_q[TAPS - 1 - k:TAPS - 1 - k + count]
        acc_i = acc_i + w_i[k] * past_i + w_q[k] * past_q
        acc_q = acc_q + w_q[k] * past_i - w_i[k] * past_q

    out_i = saturate((acc_i + (1 << 16)) >> 17, SAMPLE_MIN, SAMPLE_MAX)
    out_q = saturate((acc_q + (1 << 16)) >> 17, SAMPLE_MIN, SAMPLE_MAX)
    next_i = line_i[::-1][:TAPS - 1].copy()
    next_q = line_q[::-1][:TAPS - 1].copy()
    return out_i, out_q, next_i, next_q


class Corrector:
    """One chain: delay line, two banks and the swap rule."""

    def __init__(self):
        self.banks_i = np.zeros((2, TAPS + 1), dtype=np.int64)
        self.banks_q = np.zeros((2, TAPS + 1), dtype=np.int64)
        self.active = 0
        self.history_i = np.zeros(TAPS - 1, dtype=np.int64)
        self.history_q = np.zeros(TAPS - 1, dtype=np.int64)
        self.swap_pending = False

    @property
    def shadow(self):
        return 1 - self.active

    def write_shadow(self, index, value_i, value_q):
        self.banks_i[self.shadow, index] = wrap(int(value_i), COEF_BITS)
        self.banks_q[self.shadow, index] = wrap(int(value_q), COEF_BITS)

    def load_shadow(self, values_i, values_q):
        for index in range(TAPS + 1):
            self.write_shadow(index, values_i[index], values_q[index])

    def request_swap(self):
        self.swap_pending = True

    def active_coefficients(self):
        return self.banks_i[self.active].copy(), self.banks_q[self.active].copy()

    def run(self, x_i, x_q):
        if self.swap_pending:
            self.active = self.shadow
            self.swap_pending = False
        out_i, out_q, self.history_i, self.history_q = correct_block(
            x_i, x_q, self.banks_i[self.active], self.banks_q[self.active],
            self.history_i, self.history_q)
        return out_i, out_q

    def step(self, x_i, x_q):
        out_i, out_q = self.run([x_i], [x_q])
        return int(out_i[0]), int(out_q[0])
