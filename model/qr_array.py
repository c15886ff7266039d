import numpy as np

from model import cordic
from model.schedule import CELL_INDEX, CELLS, ROWS, Z_COLUMN, live_word, snapshot_word

ELEMENTS = 9
ONE = 65536                     # constant regressor, 2^14 sample units times 4
SQRT_LAMBDA_RESET = 261632
RII_INIT_RESET = 1024


class QrArray:
    """Bit-exact state of the array for both chains. Updates are applied one
    after another, which is what the pipelined hardware gives."""

    def __init__(self, sqrt_lambda=SQRT_LAMBDA_RESET, rii_init=RII_INIT_RESET):
        self.sqrt_lambda = sqrt_lambda
        self.reset(rii_init)

    def reset(self, rii_init=None):
        if rii_init is not None:
            self.rii_init = rii_init
        self.rii = [[self.rii_init] * ROWS for _ in range(2)]
        self.cells = [[(0, 0)] * CELLS for _ in range(2)]
        self.snapshot_cells = [(0, 0)] * CELLS
        self.snapshot_rii = [0] * ROWS

    def update(self, chain, x):
        """x holds nine (re, im) integers: elements 0..6 (taps), 7 (constant), 8 (desired)."""
        if len(x) != ELEMENTS:
            raise ValueError('an update has nine elements')
        row_data = {column: tuple(x[column - 1]) for column in range(1, ELEMENTS + 1)}
        for value in row_data.values():
            for part in value:
                if not cordic.WORD_MIN <= part <= cordic.WORD_MAX:
                    raise ValueError('element %d does not fit 26 bits' % part)
        directions = []
        for row in range(1, ROWS + 1):
            new_rii, d1, d2 = cordic.boundary(self.rii[chain][row - 1], row_data[row], self.sqrt_lambda)
            self.rii[chain][row - 1] = new_rii
            directions.append((d1, d2))
            following = {}
            for column in range(row + 1, ROWS + 2):
                s = CELL_INDEX[(row, column)]
                new_r, x_out = cordic.internal(self.cells[chain][s], row_data[column], d1, d2, self.sqrt_lambda)
                self.cells[chain][s] = new_r
                following[column] = x_out
            row_data = following
        return directions

    def capture(self, chain):
        self.snapshot_cells = list(self.cells[chain])
        self.snapshot_rii = list(self.rii[chain])

    def words(self):
        """The 128 words of the R store as {Re, Im} integers."""
        memory = [(0, 0)] * 128
        for chain in (0, 1):
            for s in range(CELLS):
                memory[live_word(chain, s)] = self.cells[chain][s]
        for s in range(CELLS):
            memory[snapshot_word(s)] = self.snapshot_cells[s]
        return memory

    def matrices(self, chain):
        """R (8 x 8, complex, upper triangular with real diagonal) and z, in array units."""
        return matrices(self.rii[chain], self.cells[chain])

    def solve(self, chain):
        r, z = self.matrices(chain)
        return back_substitute(r, z)


def matrices(rii, cells):
    r = np.zeros((ROWS, ROWS), dtype=complex)
    z = np.zeros(ROWS, dtype=complex)
    for row in range(1, ROWS + 1):
        r[row - 1, row - 1] = rii[row - 1]
        for column in range(row + 1, ROWS + 2):
            value = complex(*cells[CELL_INDEX[(row, column)]])
            if column == Z_COLUMN:
                z[row - 1] = value
            else:
                r[row - 1, column - 1] = value
    return r, z


def back_substitute(r, z):
    v = np.zeros(ROWS, dtype=complex)
    for i in range(ROWS - 1, -1, -1):
        v[i] = (z[i] - np.dot(r[i, i + 1:], v[i + 1:])) / r[i, i]
    return v


def pack_word(value):
    """R store word: Re and Im sign-extended to 32 bits each, Re in bits 63:32."""
    re, im = value
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)


def pack_element(value):
    re, im = value
    return ((re & 0x3FFFFFF) << 26) | (im & 0x3FFFFFF)


def pack_update(x):
    packed = 0
    for e, value in enumerate(x):
        packed |= pack_element(value) << (52 * e)
    return packed


class FloatQrRls:
    """Floating-point complex QR-RLS with the same row structure: a phase
    rotation of the incoming row, then a real Givens rotation against the
    forgotten row of R."""

    def __init__(self, lam, rii_init):
        self.sqrt_lambda = np.sqrt(lam)
        self.r = np.zeros((ROWS, ROWS + 1), dtype=complex)
        for i in range(ROWS):
            self.r[i, i] = rii_init

    def update(self, x):
        x = np.array([complex(*value) for value in x], dtype=complex)
        for i in range(ROWS):
            phase = np.exp(-1j * np.angle(x[i])) if x[i] != 0 else 1.0
            x = x * phase
            a = self.sqrt_lambda * self.r[i, i].real
            b = abs(x[i])
            norm = np.hypot(a, b)
            c, s = (a / norm, b / norm) if norm > 0 else (1.0, 0.0)
            stored = self.sqrt_lambda * self.r[i, i + 1:]
            incoming = x[i + 1:].copy()
            self.r[i, i] = norm
            self.r[i, i + 1:] = c * stored + s * incoming
            x[i + 1:] = -s * stored + c * incoming
            x[i] = 0

    def solve(self):
        return back_substitute(self.r[:, :ROWS], self.r[:, ROWS])
