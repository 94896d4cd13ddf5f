"""Bit-exact reference model of the Agusan-SLRX receiver core.

Every value is a Python integer, so shifts of negative values round toward
minus infinity exactly as the hardware does.
"""

from dataclasses import dataclass, field

# register map

REG_ID = 0x000
REG_STATUS = 0x008
REG_IRQ_EN = 0x00C
REG_RATE = 0x010
REG_COMMIT = 0x014
REG_CFG_FRAME = 0x020
REG_CFG_DMRS = 0x024
REG_CFG_DOPPLER = 0x028
REG_CFG_LLR = 0x02C
REG_CINIT0 = 0x030
REG_THRESH0 = 0x040
REG_WGT_ADDR = 0x080
REG_WGT_LO = 0x084
REG_WGT_HI = 0x088
REG_TAP_ADDR = 0x090
REG_TAP_DATA0 = 0x094

ID_VALUE = 0x534C5258

ST_CFG_PENDING = 1 << 0
ST_CFG_TAKEN = 1 << 1
ST_CFG_ERR = 1 << 2
ST_RATE_BUSY = 1 << 3
ST_RATE_DONE = 1 << 4
ST_RATE_SLOW = 1 << 5
ST_CORE_RESET = 1 << 6
ST_FRAME_ERR = 1 << 7

BITS_PER_RE = {0: 2, 1: 4, 2: 6, 3: 8}
MOD_NAME = {0: "QPSK", 1: "16QAM", 2: "64QAM", 3: "256QAM"}


# fixed-point helpers

def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return top if x > top else (-top - 1 if x < -top - 1 else x)


def usat(x, bits):
    top = (1 << bits) - 1
    return top if x > top else (0 if x < 0 else x)


def msb(x):
    assert x >= 1
    return x.bit_length() - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Gold sequence

GOLD_OFFSET = 1600
MASK31 = (1 << 31) - 1


def _x1_step(state):
    bit = (state ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def _x2_step(state):
    bit = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def gold_start(c_init):
    """x1 and x2 states at n = 1600, bit j holding x(1600 + j)."""
    x1 = 1
    x2 = c_init & MASK31
    for _ in range(GOLD_OFFSET):
        x1 = _x1_step(x1)
        x2 = _x2_step(x2)
    return x1, x2


def gold_sequence(c_init, length):
    x1, x2 = gold_start(c_init)
    out = []
    for _ in range(length):
        out.append((x1 ^ x2) & 1)
        x1 = _x1_step(x1)
        x2 = _x2_step(x2)
    return out


def gold_jump_matrix(step, steps=GOLD_OFFSET):
    """Columns of the GF(2) matrix that advances a 31-bit state by steps."""
    columns = []
    for j in range(31):
        state = 1 << j
        for _ in range(steps):
            state = step(state)
        columns.append(state)
    return columns


def gf2_apply(columns, vector):
    out = 0
    for j in range(31):
        if (vector >> j) & 1:
            out ^= columns[j]
    return out


# configuration

@dataclass
class Config:
    n_rb: int = 10
    sym_last: int = 13
    mod: int = 0
    delay_class: int = 0
    table: int = 0
    dmrs_mask: int = 0
    iir_shift: int = 0
    qam_scale: int = 0
    llr_shift: int = 0
    class_sel: int = 0
    class_force: int = 0
    cinit: list = field(default_factory=lambda: [0, 0, 0, 0])
    thresh: list = field(default_factory=lambda: [0] * 7)

    @property
    def k(self):
        return 12 * self.n_rb

    @property
    def pairs(self):
        return 6 * self.n_rb

    @property
    def q(self):
        return BITS_PER_RE[self.mod]

    def dmrs_symbols(self):
        return [s for s in range(16) if (self.dmrs_mask >> s) & 1]

    def violations(self):
        """Rules of the supported time patterns that this set breaks."""
        broken = []
        if not 10 <= self.n_rb <= 106:
            broken.append("n_rb")
        dmrs = self.dmrs_symbols()
        if not 2 <= len(dmrs) <= 4:
            broken.append("dmrs_count")
        if any(s > 13 for s in dmrs):
            broken.append("dmrs_range")
        for a, b in zip(dmrs, dmrs[1:]):
            if not 1 <= b - a - 1 <= 4:
                broken.append("dmrs_gap")
                break
        if dmrs:
            last = dmrs[-1]
            if self.sym_last > 13 or self.sym_last < last or self.sym_last > last + 4:
                broken.append("sym_last")
        return broken

    def symbols(self):
        dmrs = self.dmrs_symbols()
        return list(range(dmrs[0], self.sym_last + 1))

    def frame_word(self):
        return (self.n_rb & 0x7F) | (self.sym_last & 0xF) << 8 | (self.mod & 3) << 12 \
            | (self.delay_class & 7) << 16 | (self.table & 7) << 20

    def doppler_word(self):
        return (self.iir_shift & 7) | (self.class_sel & 7) << 4 | (self.class_force & 1) << 8

    def weight_class(self, tracked):
        """Class of a span's weight address, from the tracker's class and the override."""
        return self.class_sel & 7 if self.class_force else tracked

    def registers(self):
        regs = [
            (REG_CFG_FRAME, self.frame_word()),
            (REG_CFG_DMRS, self.dmrs_mask & 0x3FFF),
            (REG_CFG_DOPPLER, self.doppler_word()),
            (REG_CFG_LLR, (self.qam_scale & 0xFFFF) | (self.llr_shift & 0x1F) << 16),
        ]
        regs += [(REG_CINIT0 + 4 * i, self.cinit[i] & MASK31) for i in range(4)]
        regs += [(REG_THRESH0 + 4 * i, self.thresh[i] & 0xFFFF) for i in range(7)]
        return regs


# memory words

def weight_word(w0, w1, s2):
    return (w0 & 0xFFFF) | (w1 & 0xFFFF) << 16 | (s2 & 0xFFFF) << 32


def weight_fields(word):
    return signed(word, 16), signed(word >> 16, 16), (word >> 32) & 0xFFFF


def weight_address(table, span, cls):
    return (table & 7) << 5 | (span & 3) << 3 | (cls & 7)


def tap_address(delay_class, phase, offset):
    return (delay_class & 7) << 4 | (phase & 1) << 3 | (offset & 7)


def tap_registers(taps):
    """TAP_DATA0 to TAP_DATA3 for eight signed taps."""
    return [(taps[2 * i] & 0xFFFF) | (taps[2 * i + 1] & 0xFFFF) << 16 for i in range(4)]


def store_address(sel, pair):
    """Group, macro and address of a pair in the H store or the grid buffer."""
    return sel & 1, pair % 5, 128 * ((sel >> 1) & 1) + pair // 5


# LLR beats

@dataclass
class Beat:
    llrs: list
    last: bool
    flags: int = 0
    where: str = ""

    @property
    def count(self):
        return len(self.llrs)

    def data(self):
        word = 0
        for j, value in enumerate(self.llrs):
            word |= (value & 0x3F) << (6 * j)
        return word


def pack_symbol(llrs, q, span_first):
    beats = []
    start = 0
    if span_first:
        beats.append(llrs[:4 * q])
        start = 4 * q
    while start < len(llrs):
        beats.append(llrs[start:start + 32])
        start += 32
    return [Beat(chunk, last=(i == len(beats) - 1)) for i, chunk in enumerate(beats)]


# detection lane

def interpolate(h0, h1, w0, w1):
    return [sat((w0 * a + w1 * b + (1 << 14)) >> 15, 12) for a, b in zip(h0, h1)]


def pair_terms(h, s2, qam_scale, llr_shift):
    """Gram matrix, gains and reciprocals of one pair (per-pair steps 2 to 4)."""
    def entry(r, l):
        e = 2 * r + l
        return h[2 * e], h[2 * e + 1]

    g00 = sum(entry(r, 0)[0] ** 2 + entry(r, 0)[1] ** 2 for r in range(2))
    g11 = sum(entry(r, 1)[0] ** 2 + entry(r, 1)[1] ** 2 for r in range(2))
    g01i = sum(entry(r, 0)[0] * entry(r, 1)[0] + entry(r, 0)[1] * entry(r, 1)[1] for r in range(2))
    g01q = sum(entry(r, 0)[0] * entry(r, 1)[1] - entry(r, 0)[1] * entry(r, 1)[0] for r in range(2))
    a00 = min(65535, (g00 >> 6) + s2)
    a11 = min(65535, (g11 >> 6) + s2)
    a01i = sat(g01i >> 6, 16)
    a01q = sat(g01q >> 6, 16)

    det = max(a00 * a11 - a01i * a01i - a01q * a01q, 1)
    dens = [max(s2 * a11, 1), max(s2 * a00, 1)]
    gains = [max(det - s2 * a11, 0), max(det - s2 * a00, 0)]
    n = max(msb(det) - 14, 0)
    gl = [((g >> n) * qam_scale) >> 16 for g in gains]

    recip = []
    shift = []
    for d in dens:
        e = msb(d)
        mq = d >> (e - 8) if e >= 8 else d << (8 - e)
        assert 256 <= mq <= 511
        recip.append(131072 // mq)
        shift.append(min(max(e + 9 - n - llr_shift, 0), 31))
    return dict(h=h, a00=a00, a11=a11, a01=(a01i, a01q), det=det, n=n, gl=gl, r=recip, t=shift)


def re_llrs(terms, y, mod):
    """LLRs of one RE, layer 0 bits then layer 1 bits."""
    h = terms["h"]
    a00, a11 = terms["a00"], terms["a11"]
    a01i, a01q = terms["a01"]
    n = terms["n"]

    v = []
    for l in range(2):
        acc_i = acc_q = 0
        for r in range(2):
            e = 2 * r + l
            hi, hq = h[2 * e], h[2 * e + 1]
            yi, yq = y[2 * r], y[2 * r + 1]
            acc_i += hi * yi + hq * yq
            acc_q += hi * yq - hq * yi
        v.append((sat((acc_i + 256) >> 9, 16), sat((acc_q + 256) >> 9, 16)))
    (v0i, v0q), (v1i, v1q) = v

    z = [
        (a11 * v0i - (a01i * v1i - a01q * v1q), a11 * v0q - (a01i * v1q + a01q * v1i)),
        (a00 * v1i - (a01i * v0i + a01q * v0q), a00 * v1q - (a01i * v0q - a01q * v0i)),
    ]

    q = BITS_PER_RE[mod]
    out = []
    for l in range(2):
        r, t, gl = terms["r"][l], terms["t"][l], terms["gl"][l]
        u = [sat((sat(comp >> n, 18) * r) >> t, 14) for comp in z[l]]
        g = min((gl * r) >> t, 1023)
        for bit in range(q):
            out.append(max(-31, min(31, llr_function(bit >> 1, u[bit & 1], g, mod))))
    return out


def llr_function(i, u, g, mod):
    if i == 0:
        return u
    a = abs(u)
    if mod == 1:
        return 2 * g - a
    if mod == 2:
        return 4 * g - a if i == 1 else 2 * g - abs(a - 4 * g)
    if i == 1:
        return 8 * g - a
    if i == 2:
        return 4 * g - abs(a - 8 * g)
    return 2 * g - abs(abs(a - 8 * g) - 4 * g)


# DMRS estimator

def despread(symbol, c_init, k):
    """D[q] for q = 0 to 3 N_RB - 1, eight components each (entry e, I then Q)."""
    c = gold_sequence(c_init, k)
    z = []
    for m in range(k // 2):
        a = 1 - 2 * c[2 * m]
        b = 1 - 2 * c[2 * m + 1]
        y = symbol[2 * m]
        z.append([(a * y[2 * r] + b * y[2 * r + 1], a * y[2 * r + 1] - b * y[2 * r]) for r in range(2)])
    points = []
    for q in range(k // 4):
        first, second = z[2 * q], z[2 * q + 1]
        word = [0] * 8
        for r in range(2):
            for iq in range(2):
                word[2 * (2 * r) + iq] = sat((first[r][iq] + second[r][iq]) >> 2, 16)
                word[2 * (2 * r + 1) + iq] = sat((first[r][iq] - second[r][iq]) >> 2, 16)
        points.append(word)
    return points


def smooth(points, taps, delay_class):
    m_count = len(points)
    out = []
    for n in range(2 * m_count):
        m, f = n >> 1, n & 1
        s = min(max(m - 3, 0), m_count - 8)
        o = m - s
        t = taps[tap_address(delay_class, f, o)]
        out.append([sat((sum(t[j] * points[s + j][c] for j in range(8)) + (1 << 13)) >> 14, 16)
                    for c in range(8)])
    return out


def correlate(previous, points):
    c_sum = e_sum = 0
    for q, d in enumerate(points):
        p = previous[2 * q]
        c_sum += sum(p[c] * d[c] for c in range(8))
        e_sum += sum(p[c] * p[c] for c in range(8))
    return sat(c_sum >> 16, 24), usat(e_sum >> 16, 24)


def speed_class(cs, es, thresh):
    return sum(1 for t in thresh if cs * 65536 < t * es)


# receiver core

@dataclass
class Span:
    number: int
    slot: int
    index: int
    symbols: list
    extrap: bool
    cls: int
    h_counters: tuple
    last_data: int
    tracked: int


class Core:
    """The clk_core datapath: memories, Doppler state and counters."""

    def __init__(self):
        self.taps = [[0] * 8 for _ in range(128)]
        self.weights = [[0] * 256 for _ in range(4)]
        self.hstore = {}
        self.gridbuf = {}
        self.reset()

    def reset(self):
        """rst_n: control state clears, SRAM contents stay."""
        self.iir_loaded = False
        self.cs = 0
        self.es = 0
        self.dmrs_count = 0
        self.data_count = 0
        self.span_count = 0
        self.slot_count = 0
        self.open_spans = []
        self.hazards = []

    def store_weight(self, mem, addr, word):
        self.weights[mem][addr & 0xFF] = word & ((1 << 64) - 1)

    def store_taps(self, addr, taps):
        self.taps[addr & 0x7F] = [signed(t, 16) for t in taps]

    # stores

    def _write_store(self, store, sel, rows, tag):
        for p, row in enumerate(rows):
            store[store_address(sel, p)] = (tag, row)

    def _read_store(self, store, sel, p, tag):
        got_tag, row = store[store_address(sel, p)]
        assert got_tag == tag, "store slot overwritten before its span drained"
        return row

    def _check_overwrite(self, counter):
        for span in self.open_spans:
            if counter % 4 in [h % 4 for h in span.h_counters] and self.data_count < span.last_data + 5:
                self.hazards.append((span.number, counter))
        self.open_spans = [s for s in self.open_spans if self.data_count < s.last_data + 5]

    # slot

    def slot(self, cfg, grid):
        """Receive one slot; grid maps symbol index to K REs of four ints."""
        assert not cfg.violations(), cfg.violations()
        k = cfg.k
        dmrs = cfg.dmrs_symbols()
        slot_number = self.slot_count
        self.slot_count += 1
        pending = []
        est = []
        result = SlotResult(cfg=cfg)

        for sym in cfg.symbols():
            rows = grid[sym]
            assert len(rows) == k
            if sym in dmrs:
                i = dmrs.index(sym)
                counter = self.dmrs_count
                self.dmrs_count += 1
                self._check_overwrite(counter)
                points = despread(rows, cfg.cinit[i], k)
                h = smooth(points, self.taps, cfg.delay_class)
                self._write_store(self.hstore, counter % 4, h, ("h", counter))
                est.append(counter)
                if i == 0:
                    continue
                prev = [self._read_store(self.hstore, est[i - 1] % 4, p, ("h", est[i - 1]))
                        for p in range(cfg.pairs)]
                cn, en = correlate(prev, points)
                if self.iir_loaded:
                    self.cs += (cn - self.cs) >> cfg.iir_shift
                    self.es += (en - self.es) >> cfg.iir_shift
                else:
                    self.cs, self.es = cn, en
                    self.iir_loaded = True
                cls = speed_class(self.cs, self.es, cfg.thresh)
                result.doppler.append((sym, cn, en, self.cs, self.es, cls))
                spans = [(i - 1, pending, False, (est[i - 1], est[i]))]
                pending = []
                if i == len(dmrs) - 1 and cfg.sym_last > sym:
                    extrap = list(range(sym + 1, cfg.sym_last + 1))
                    spans.append((i, extrap, True, (est[i - 1], est[i])))
                for index, syms, is_extrap, counters in spans:
                    self._drain(cfg, grid, result, slot_number, index, syms, is_extrap, cls, counters)
            elif sym < dmrs[-1]:
                b = self.data_count
                self.data_count += 1
                self._write_store(self.gridbuf, b % 4, [rows[2 * p] + rows[2 * p + 1] for p in range(cfg.pairs)],
                                  ("grid", b))
                result.data_index[sym] = b
                pending.append(sym)
        return result

    def _drain(self, cfg, grid, result, slot_number, index, syms, extrap, tracked, counters):
        cls = cfg.weight_class(tracked)
        addr = weight_address(cfg.table, index, cls)
        words = [self.weights[j][addr] for j in range(4)]
        span = Span(self.span_count, slot_number, index, syms, extrap, cls, counters, -1, tracked)
        self.span_count += 1
        result.spans.append(span)
        h0_counter, h1_counter = counters
        for pos, sym in enumerate(syms):
            if extrap:
                # extrapolation symbols arrive after the closing DMRS symbol
                b = self.data_count
                self.data_count += 1
                rows = grid[sym]
                self._write_store(self.gridbuf, b % 4, [rows[2 * p] + rows[2 * p + 1] for p in range(cfg.pairs)],
                                  ("grid", b))
                result.data_index[sym] = b
            b = result.data_index[sym]
            span.last_data = b
            w0, w1, s2 = weight_fields(words[pos])
            llrs = []
            for p in range(cfg.pairs):
                y = self._read_store(self.gridbuf, b % 4, p, ("grid", b))
                h0 = self._read_store(self.hstore, h0_counter % 4, p, ("h", h0_counter))
                h1 = self._read_store(self.hstore, h1_counter % 4, p, ("h", h1_counter))
                terms = pair_terms(interpolate(h0, h1, w0, w1), s2, cfg.qam_scale, cfg.llr_shift)
                llrs += re_llrs(terms, y[:4], cfg.mod)
                llrs += re_llrs(terms, y[4:], cfg.mod)
                result.gains.append(terms["gl"][0] * terms["r"][0] >> terms["t"][0])
            result.llrs[sym] = llrs
            beats = pack_symbol(llrs, cfg.q, pos == 0)
            for n, beat in enumerate(beats):
                beat.where = "slot %d span %d symbol %d beat %d" % (slot_number, span.number, sym, n)
            if pos == 0 and not extrap:
                beats[0].flags |= 1
            result.beats += beats
            result.beat_symbols.append((sym, len(beats)))
        self.open_spans.append(span)


@dataclass
class SlotResult:
    cfg: Config
    beats: list = field(default_factory=list)
    spans: list = field(default_factory=list)
    doppler: list = field(default_factory=list)
    llrs: dict = field(default_factory=dict)
    data_index: dict = field(default_factory=dict)
    beat_symbols: list = field(default_factory=list)
    gains: list = field(default_factory=list)
