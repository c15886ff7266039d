import numpy as np

SAMPLE_RATE = 122.88e6
FFT_SIZE = 4096
SPACING = 30e3
CYCLIC_PREFIX = 288
CARRIER_SUBCARRIERS = 612  # 51 resource blocks, 20 MHz at 30 kHz spacing
CARRIER_HALF_WIDTH = CARRIER_SUBCARRIERS * SPACING / 2

ORDERS = {"qpsk": 4, "qam16": 16, "qam64": 64}

# Carrier layouts, offsets in Hz. They are placed off centre so that most of
# every image band falls outside the wanted carriers.
LAYOUTS = {
    "one": [15e6],
    "two": [-28e6, 4e6],
    "three": [-36e6, -12e6, 22e6],
    "four": [-40e6, -18e6, 6e6, 30e6],
}


# SYMBOLS

def constellation(rng, order, count):
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    points = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return points / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


def carrier(rng, length, offset, order):
    centre = int(round(offset / SPACING))
    bins = centre + np.arange(CARRIER_SUBCARRIERS) - CARRIER_SUBCARRIERS // 2
    symbol_length = FFT_SIZE + CYCLIC_PREFIX
    symbols = -(-length // symbol_length)
    pieces = []
    for _ in range(symbols):
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[bins % FFT_SIZE] = constellation(rng, order, CARRIER_SUBCARRIERS)
        body = np.fft.ifft(spectrum) * np.sqrt(FFT_SIZE / CARRIER_SUBCARRIERS)
        pieces.append(np.concatenate([body[-CYCLIC_PREFIX:], body]))
    return np.concatenate(pieces)[:length]


def band_mask(length, offsets):
    frequency = np.fft.fftfreq(length, 1 / SAMPLE_RATE)
    mask = np.zeros(length, dtype=bool)
    for offset in offsets:
        mask |= np.abs(frequency - offset) <= CARRIER_HALF_WIDTH + SPACING
    return mask


# CREST FACTOR LIMIT

def limit_crest(signal, offsets, papr_db, passes=4):
    mask = band_mask(len(signal), offsets)
    for _ in range(passes):
        rms = np.sqrt(np.mean(np.abs(signal) ** 2))
        limit = rms * 10 ** (papr_db / 20)
        magnitude = np.abs(signal)
        over = magnitude > limit
        signal = signal.copy()
        signal[over] *= limit / magnitude[over]
        spectrum = np.fft.fft(signal)
        spectrum[~mask] = 0
        signal = np.fft.ifft(spectrum)
    return signal


# STIMULI

def multicarrier(seed, length, layout="four", peak=0.97, papr_db=8.0):
    """Sum of 20 MHz carriers in sample units, largest I or Q component = peak."""
    rng = np.random.default_rng(seed)
    offsets = LAYOUTS[layout] if isinstance(layout, str) else list(layout)
    signal = np.zeros(length, dtype=complex)
    for offset in offsets:
        order = ORDERS[rng.choice(list(ORDERS))]
        gain = 10 ** (rng.uniform(-1.5, 1.5) / 20)
        start = int(rng.integers(0, FFT_SIZE))
        signal += gain * carrier(rng, length + start, offset, order)[start:]
    signal = limit_crest(signal, offsets, papr_db)
    return signal * peak / np.max(np.maximum(np.abs(signal.real), np.abs(signal.imag)))


def zeros(length):
    return np.zeros(length, dtype=complex)


def with_silence(signal, start, length):
    signal = signal.copy()
    signal[start:start + length] = 0
    return signal


def to_integers(signal):
    scaled = np.asarray(signal) * (1 << 15)
    i = np.clip(np.round(scaled.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(scaled.imag), -32768, 32767).astype(np.int64)
    return i, q

