import numpy as np

from model import corrector

DECIMATION = 7  # U = 56 cycles with two rotation units


class Chain:
    """Transmitter and loopback of one chain, in sample units.

    The receiver's image and DC are added after the loop gain h, ahead of
    the 16-bit converter.
    """

    def __init__(self, image_taps, leakage, gain, delay, rx_dc=0j, rx_image=0j, noise_dbfs=-70.0, seed=0):
        self.image_taps = np.asarray(image_taps, dtype=complex)
        self.leakage = complex(leakage)
        self.gain = complex(gain)
        self.delay = int(delay)
        self.rx_dc = complex(rx_dc)
        self.rx_image = complex(rx_image)
        self.noise_rms = 10 ** (noise_dbfs / 20)
        self.rng = np.random.default_rng(seed)

    # TRANSMITTER

    def transmit(self, out):
        """Analog output for a whole record of corrector outputs (sample units)."""
        out = np.asarray(out, dtype=complex)
        image = np.convolve(np.conj(out), self.image_taps)[:len(out)]
        return out + image + self.leakage

    def transmit_range(self, out, start, stop):
        """Analog output for out[start:stop], using earlier entries of out as history."""
        first = max(0, start - len(self.image_taps) + 1)
        return self.transmit(out[first:stop])[start - first:]

    # LOOPBACK RECEIVER

    def receive(self, tx):
        """Loopback input (integers) for analog samples that have already been delayed."""
        tx = np.asarray(tx, dtype=complex)
        y = self.gain * tx
        noise = self.noise_rms / np.sqrt(2) * (self.rng.standard_normal(len(y))
                                                + 1j * self.rng.standard_normal(len(y)))
        y = y + self.rx_image * np.conj(y) + self.rx_dc + noise
        return corrector.samples_from_float(y)

    def loopback(self, tx, phase=0):
        """Loopback stream decimated by five: sample j holds tx[phase + 5j - delay]."""
        tx = np.asarray(tx, dtype=complex)
        indices = np.arange(phase, len(tx), DECIMATION)
        source = indices - self.delay
        delayed = np.where(source >= 0, tx[np.maximum(source, 0)], 0)
        y_i, y_q = self.receive(delayed)
        return indices, y_i, y_q


def typical(chain=0, **changes):
    """Impairments used by the studies, about -30 dBc image and -35 dBFS leakage."""
    if chain == 0:
        settings = dict(image_taps=[0.026 - 0.014j, -0.0042 + 0.0031j, 0.0011 - 0.0006j],
                        leakage=0.012 - 0.013j, gain=0.55 * np.exp(0.9j), delay=1000, seed=11)
    else:
        settings = dict(image_taps=[-0.019 + 0.022j, 0.0035 + 0.0018j, -0.0007 + 0.0009j],
                        leakage=-0.016 + 0.006j, gain=0.4 * np.exp(-2.3j), delay=1000, seed=12)
    settings.update(changes)
    return Chain(**settings)
