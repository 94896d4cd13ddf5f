"""Transmitter, channel and coefficient design for the Agusan-SLRX cases."""

import numpy as np

from agusan_model import (BITS_PER_RE, gold_sequence, tap_address, weight_address,
                          weight_word)

DMRS_AMPLITUDE = 1300
DATA_POWER = 2 * DMRS_AMPLITUDE ** 2
QAM_NORM = {0: 2, 1: 10, 2: 42, 3: 170}
THRESH_RATIO = [0.995, 0.99, 0.98, 0.96, 0.93, 0.88, 0.80]
DELAY_SPREAD = [0.003, 0.006, 0.01, 0.015, 0.02, 0.03, 0.045, 0.06]
TARGET_GAIN = {0: 12, 1: 8, 2: 6, 3: 4}


# constellation

def qam_levels(bits, mod):
    """NR mapping of bits (..., Q) to odd integer levels, I and Q."""
    signs = 1 - 2 * bits.astype(np.int64)
    depth = BITS_PER_RE[mod] // 2
    return _nested(signs[..., 0::2], depth), _nested(signs[..., 1::2], depth)


def _nested(signs, depth):
    """s0 (2^(d-1) - s1 (... (4 - s(d-2) (2 - s(d-1)))))"""
    if depth == 1:
        return signs[..., 0]
    inner = 2 - signs[..., depth - 1]
    for i in range(depth - 2, 0, -1):
        inner = 2 ** (depth - i) - signs[..., i] * inner
    return signs[..., 0] * inner


def qam_symbols(bits, mod):
    level_i, level_q = qam_levels(bits, mod)
    return (level_i + 1j * level_q) * np.sqrt(DATA_POWER / QAM_NORM[mod])


def qam_scale(mod):
    unit = np.sqrt(DATA_POWER / QAM_NORM[mod])
    return int(round(65536 * unit / (4 * DMRS_AMPLITUDE)))


# channel

class Channel:
    """Tapped delay line per layer and antenna, AR(1) in time."""

    def __init__(self, rng, delay_spread=0.01, paths=12):
        self.rng = rng
        self.delays = (rng.random(paths) - 0.5) * delay_spread
        profile = np.exp(-3 * rng.random(paths))
        self.power = profile / profile.sum()
        self.gain = self._draw()

    @classmethod
    def flat(cls, rng, entries):
        """A frequency-flat channel with the given entries (e = 2r + l)."""
        channel = cls(rng, 0.0, paths=1)
        channel.gain = np.array([entries], dtype=complex)
        return channel

    def _draw(self):
        shape = (len(self.delays), 4)
        g = (self.rng.standard_normal(shape) + 1j * self.rng.standard_normal(shape)) / np.sqrt(2)
        return g * np.sqrt(self.power)[:, None]

    def step(self, innovation):
        keep = np.sqrt(1 - innovation ** 2)
        self.gain = keep * self.gain + innovation * self._draw()

    def response(self, k):
        phase = np.exp(-2j * np.pi * np.outer(np.arange(k), self.delays))
        return phase @ self.gain  # (k, 4), entry e = 2r + l


def receive(h, x, sigma2, rng):
    """y (k, 2) for x (k, 2) through h (k, 4), rounded to 16 bits."""
    k = h.shape[0]
    y = np.empty((k, 2), dtype=complex)
    for r in range(2):
        y[:, r] = h[:, 2 * r] * x[:, 0] + h[:, 2 * r + 1] * x[:, 1]
    noise = (rng.standard_normal((k, 2)) + 1j * rng.standard_normal((k, 2))) * np.sqrt(sigma2 / 2)
    y = y + noise
    parts = np.stack([y[:, 0].real, y[:, 0].imag, y[:, 1].real, y[:, 1].imag], axis=1)
    parts = np.rint(parts)
    clipped = int(np.count_nonzero(np.abs(parts) > 32767))
    return [tuple(int(v) for v in row) for row in np.clip(parts, -32768, 32767)], clipped


def dmrs_symbols(c_init, k):
    c = np.array(gold_sequence(c_init, k))
    m = np.arange(k // 2)
    s = DMRS_AMPLITUDE * ((1 - 2 * c[2 * m]) + 1j * (1 - 2 * c[2 * m + 1]))
    x = np.zeros((k, 2), dtype=complex)
    x[0::2, 0] = s
    x[0::2, 1] = s * np.where(m & 1, -1, 1)
    return x


def build_slot(cfg, rng, snr_db, innovation, channel=None, delay_spread=0.01):
    """Grid of one slot and the transmitted bits of its data symbols.

    innovation gives the AR(1) step before each symbol (a number, or a dict
    of symbol index to step)."""
    k = cfg.k
    q = cfg.q
    sigma2 = DATA_POWER / 10 ** (snr_db / 10)
    channel = channel or Channel(rng, delay_spread)
    if innovation is None:
        innovation = 0.0
    dmrs = cfg.dmrs_symbols()
    grid = {}
    bits = {}
    clipped = 0
    for sym in cfg.symbols():
        step = innovation.get(sym, 0.0) if isinstance(innovation, dict) else innovation
        if sym != dmrs[0]:
            channel.step(step)
        h = channel.response(k)
        if sym in dmrs:
            x = dmrs_symbols(cfg.cinit[dmrs.index(sym)], k)
            # odd subcarriers carry another group's signal, which is dropped
            junk = (rng.choice([-1, 1], (k // 2, 2)) + 1j * rng.choice([-1, 1], (k // 2, 2)))
            x[1::2] = junk * DMRS_AMPLITUDE
        else:
            b = rng.integers(0, 2, (k, 2, q))
            bits[sym] = b
            x = np.stack([qam_symbols(b[:, 0], cfg.mod), qam_symbols(b[:, 1], cfg.mod)], axis=1)
        grid[sym], n = receive(h, x, sigma2, rng)
        clipped += n
    return grid, bits, channel, dict(sigma2=sigma2, clipped=clipped)


# coefficients

def noise_term(sigma2):
    return max(1, int(round(sigma2 * DMRS_AMPLITUDE ** 2 / (256 * DATA_POWER))))


def q14(value):
    return int(max(-32768, min(32767, round(value * 16384))))


def smoother_taps(delay_class, noise=0.02):
    """Wiener interpolator per phase and window offset, DC gain one."""
    tau = DELAY_SPREAD[delay_class]
    points = 4 * np.arange(8)
    corr = np.sinc(np.subtract.outer(points, points) * tau)
    words = {}
    for f in range(2):
        for o in range(8):
            target = 4 * o + 2 * f - 0.5
            cross = np.sinc((target - points) * tau)
            w = np.linalg.solve(corr + noise * np.eye(8), cross)
            w = w / w.sum()
            taps = [q14(v) for v in w]
            taps[int(np.argmax(np.abs(w)))] += 16384 - sum(taps)
            words[tap_address(delay_class, f, o)] = taps
    return words


def weight_table(cfg, s2):
    """Weight words of one table for the DMRS pattern of cfg, by memory and address."""
    dmrs = cfg.dmrs_symbols()
    words = {}
    for span in range(4):
        for cls in range(8):
            beta = cls / 7
            noise = max(1, int(round(s2 * (1 + cls / 4))))
            for pos in range(4):
                if span < len(dmrs) - 1:
                    t0, t1 = dmrs[span], dmrs[span + 1]
                    t = t0 + 1 + pos
                elif span == len(dmrs) - 1 and len(dmrs) >= 2:
                    t0, t1 = dmrs[span - 1], dmrs[span]
                    t = t1 + 1 + pos
                else:
                    t0, t1, t = 0, 2, 1
                lin = (t - t0) / (t1 - t0)
                w1 = min(1.99, 0.5 * (1 - beta) + beta * lin)
                w0 = 1 - w1
                words[(pos, weight_address(cfg.table, span, cls))] = weight_word(q14(w0), q14(w1), noise)
    return words


def thresholds():
    return [int(round(r * 65536)) for r in THRESH_RATIO]
