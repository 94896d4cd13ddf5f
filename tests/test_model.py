"""Self-test of the Agusan-SLRX reference model.

Runs under pytest, or alone: python3 tests/test_model.py [--bad]
(--bad feeds the decision check corrupted bits, which must make it fail).
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import agusan_model as m  # noqa: E402
import agusan_stimulus as st  # noqa: E402

THREE_DMRS = (1 << 1) | (1 << 6) | (1 << 11)


def make_slot(mod, snr, delay_spread, innovation, delay_class, seed, llr_shift=0, n_rb=10, mask=THREE_DMRS,
              sym_last=13, noise_floor=0.0, channel=None):
    rng = np.random.default_rng(seed)
    cfg = m.Config(n_rb=n_rb, sym_last=sym_last, mod=mod, delay_class=delay_class, table=0, dmrs_mask=mask,
                   iir_shift=1, qam_scale=st.qam_scale(mod), llr_shift=llr_shift,
                   cinit=[int(rng.integers(0, 1 << 31)) for _ in range(4)], thresh=st.thresholds())
    core = m.Core()
    for addr, taps in st.smoother_taps(delay_class).items():
        core.store_taps(addr, taps)
    sigma2 = st.DATA_POWER / 10 ** (snr / 10)
    s2 = st.noise_term(sigma2 + st.DATA_POWER * noise_floor)
    for (mem, addr), word in st.weight_table(cfg, s2).items():
        core.store_weight(mem, addr, word)
    if channel is not None:
        channel = st.Channel.flat(rng, channel)
    grid, bits, _, info = st.build_slot(cfg, rng, snr, innovation, delay_spread=delay_spread, channel=channel)
    assert info["clipped"] == 0
    return cfg, core.slot(cfg, grid), bits


def decision_errors(cfg, result, bits):
    """Bits whose LLR sign disagrees with the transmitted bit (zero counts as wrong)."""
    errors = 0
    for sym, values in result.llrs.items():
        llr = np.array(values).reshape(cfg.k, 2, cfg.q)
        hard = np.where(llr > 0, 0, 1)
        errors += int(np.count_nonzero(hard != bits[sym]))
    return errors


def check_decisions(cfg, result, bits):
    errors = decision_errors(cfg, result, bits)
    assert errors == 0, "%s: %d hard decisions differ from the transmitted bits" % (m.MOD_NAME[cfg.mod], errors)


# sequence

def test_gold_jump_matches_iteration():
    jump1 = m.gold_jump_matrix(m._x1_step)
    jump2 = m.gold_jump_matrix(m._x2_step)
    for c_init in (0, 1, 0x12345678 & m.MASK31, m.MASK31):
        x1, x2 = m.gold_start(c_init)
        assert m.gf2_apply(jump1, 1) == x1
        assert m.gf2_apply(jump2, c_init) == x2


def test_gold_definition():
    n = 40
    x1 = [1] + [0] * 30
    x2 = [(0x2A5 >> j) & 1 for j in range(31)]
    for i in range(m.GOLD_OFFSET + n):
        x1.append(x1[i + 3] ^ x1[i])
        x2.append(x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i])
    expect = [x1[i + m.GOLD_OFFSET] ^ x2[i + m.GOLD_OFFSET] for i in range(n)]
    assert m.gold_sequence(0x2A5, n) == expect


# constellation and helpers

def test_qam_levels():
    for mod, norm in st.QAM_NORM.items():
        q = m.BITS_PER_RE[mod]
        bits = np.array([[(v >> j) & 1 for j in range(q)] for v in range(1 << q)])
        level_i, level_q = st.qam_levels(bits, mod)
        assert np.mean(level_i ** 2 + level_q ** 2) == norm
        # bit 0 gives the sign of I, bit 1 the sign of Q
        assert np.all((level_i > 0) == (bits[:, 0] == 0))
        assert np.all((level_q > 0) == (bits[:, 1] == 0))


def test_reciprocal_range():
    seen = set()
    for d in list(range(1, 5000)) + [65535 * 65535, 1 << 31, (1 << 32) - 1]:
        e = m.msb(d)
        mq = d >> (e - 8) if e >= 8 else d << (8 - e)
        assert 256 <= mq <= 511
        seen.add(131072 // mq)
    assert min(seen) == 256 and max(seen) == 512


def test_saturation_helpers():
    assert m.sat(40000, 16) == 32767 and m.sat(-40000, 16) == -32768
    assert m.usat(-1, 24) == 0 and m.usat(1 << 25, 24) == (1 << 24) - 1
    assert (-5) >> 1 == -3


def test_speed_class():
    thresh = st.thresholds()
    assert m.speed_class(1000, 1000, thresh) == 0
    assert m.speed_class(-1, 1000, thresh) == 7
    assert m.speed_class(900, 1000, thresh) == 5


# configuration rules

def test_config_rules():
    good = m.Config(n_rb=10, sym_last=13, dmrs_mask=THREE_DMRS)
    assert good.violations() == []
    assert m.Config(n_rb=106, sym_last=9, dmrs_mask=(1 << 0) | (1 << 5)).violations() == []
    cases = [
        (dict(n_rb=9), "n_rb"), (dict(n_rb=107), "n_rb"),
        (dict(dmrs_mask=1 << 6), "dmrs_count"), (dict(dmrs_mask=0x2AA), "dmrs_count"),
        (dict(dmrs_mask=(1 << 1) | (1 << 2) | (1 << 11)), "dmrs_gap"),
        (dict(dmrs_mask=(1 << 1) | (1 << 7)), "dmrs_gap"),
        (dict(sym_last=14), "sym_last"), (dict(sym_last=10), "sym_last"),
        (dict(dmrs_mask=(1 << 1) | (1 << 6), sym_last=11), "sym_last"),
    ]
    for change, rule in cases:
        cfg = m.Config(n_rb=10, sym_last=13, dmrs_mask=THREE_DMRS)
        for key, value in change.items():
            setattr(cfg, key, value)
        assert rule in cfg.violations(), (change, cfg.violations())


# packing

def test_packing_rules():
    for mod in range(4):
        q = m.BITS_PER_RE[mod]
        llrs = [(i % 63) - 31 for i in range(120 * 2 * q)]
        first = m.pack_symbol(llrs, q, True)
        other = m.pack_symbol(llrs, q, False)
        assert first[0].count == 4 * q
        assert all(b.count == 32 for b in first[1:-1]) and all(b.count == 32 for b in other[:-1])
        assert [b.last for b in first].count(True) == 1 and first[-1].last
        assert sum(b.count for b in first) == len(llrs) == sum(b.count for b in other)
        assert sum((b.llrs for b in other), []) == llrs
        word = other[0].data()
        assert [m.signed(word >> (6 * j), 6) for j in range(32)] == llrs[:32]


def test_slot_beats_in_order():
    cfg, result, _ = make_slot(1, 18, 0.004, 0.05, 1, seed=5)
    expect = 0
    for sym in (2, 3, 4, 5, 7, 8, 9, 10, 12, 13):
        expect += len(m.pack_symbol(result.llrs[sym], cfg.q, sym in (2, 7, 12)))
    assert len(result.beats) == expect
    assert [b.flags & 1 for b in result.beats].count(1) == 2
    assert [s.symbols for s in result.spans] == [[2, 3, 4, 5], [7, 8, 9, 10], [12, 13]]
    assert result.spans[1].cls == result.spans[2].cls


# arithmetic

def test_static_channel_levels():
    """With H = I and no noise, u / G gives the transmitted level."""
    a = 1300
    h = [0] * 8
    h[2 * 0] = a // 2     # antenna 0, layer 0
    h[2 * 3] = a // 2     # antenna 1, layer 1
    terms = m.pair_terms(h, 1, st.qam_scale(3), 0)
    unit = np.sqrt(st.DATA_POWER / st.QAM_NORM[3])
    for level in (-15, -9, -1, 3, 7, 13):
        x = int(round(level * unit))
        llr = m.re_llrs(terms, (x, -x, x, x), 3)
        bits = np.zeros(8, dtype=int)
        signs = 1 if level > 0 else 0
        assert (llr[0] > 0) == bool(signs)
        assert (llr[1] > 0) != bool(signs)


def test_hard_decisions_high_snr():
    # a well-conditioned flat channel leaves no error at any order
    for mod in range(4):
        cfg, result, bits = make_slot(mod, 45, 0.0, 0.0, 0, seed=10 + mod, channel=[1.0, 0.3j, -0.2, 0.8 + 0.3j])
        check_decisions(cfg, result, bits)
    # on Rayleigh channels the lower orders are still error-free, 256QAM loses a few ill-conditioned REs
    for seed in range(40, 44):
        for mod in range(3):
            cfg, result, bits = make_slot(mod, 45, 0.001, 0.002, 0, seed=seed)
            check_decisions(cfg, result, bits)
        cfg, result, bits = make_slot(3, 45, 0.001, 0.002, 0, seed=seed)
        assert decision_errors(cfg, result, bits) < 2e-3 * 2 * cfg.q * cfg.k * 10


def test_decision_check_rejects_bad_bits():
    cfg, result, bits = make_slot(2, 45, 0.001, 0.002, 0, seed=12)
    bad = {sym: b.copy() for sym, b in bits.items()}
    sym = sorted(bad)[3]
    bad[sym][17, 1, 4] ^= 1
    assert decision_errors(cfg, result, bad) == 1
    try:
        check_decisions(cfg, result, bad)
    except AssertionError:
        return
    raise AssertionError("the decision check passed corrupted bits")


def test_llr_spread():
    for mod, snr, shift in ((0, 8, 3), (1, 16, 2), (2, 24, 1), (3, 30, 0)):
        cfg, result, bits = make_slot(mod, snr, 0.004, 0.03, 1, seed=20 + mod, llr_shift=shift, noise_floor=10 ** -3.3)
        llrs = np.concatenate([np.array(v) for v in result.llrs.values()])
        assert np.mean(np.abs(llrs) == 31) < 0.9
        assert np.mean(llrs == 0) < 0.1
        assert len(set(llrs.tolist())) > 40
        assert decision_errors(cfg, result, bits) < 0.2 * llrs.size


def test_doppler_classes_follow_the_channel():
    mask = (1 << 1) | (1 << 3) | (1 << 5) | (1 << 7)

    def mean_class(innovation):
        classes = []
        for seed in range(30, 38):
            result = make_slot(1, 25, 0.004, innovation, 1, seed=seed, mask=mask, sym_last=9)[1]
            classes += [s.cls for s in result.spans]
        return np.mean(classes)

    assert mean_class(0.0) < 0.5
    assert mean_class(0.3) > 2.0


# class override

def test_doppler_word():
    cfg = m.Config(iir_shift=5, class_sel=2, class_force=1)
    assert cfg.doppler_word() == 0x125
    assert (m.REG_CFG_DOPPLER, 0x125) in cfg.registers()
    assert m.Config(iir_shift=7).doppler_word() == 7


def override_slots(first, seed=9):
    """Two slots on one core, the first with the override settings in first, the second without."""
    rng = np.random.default_rng(seed)
    cfg = m.Config(n_rb=10, sym_last=13, mod=1, delay_class=1, table=0, dmrs_mask=THREE_DMRS, iir_shift=1,
                   qam_scale=st.qam_scale(1), cinit=[int(rng.integers(0, 1 << 31)) for _ in range(4)],
                   thresh=st.thresholds())
    core = m.Core()
    for addr, taps in st.smoother_taps(1).items():
        core.store_taps(addr, taps)
    for (mem, addr), word in st.weight_table(cfg, st.noise_term(st.DATA_POWER / 10 ** 2.5)).items():
        core.store_weight(mem, addr, word)
    grids = [st.build_slot(cfg, rng, 25, innovation, delay_spread=0.004)[0] for innovation in (0.2, 0.1)]
    overridden = m.Config(**{**cfg.__dict__, **first})
    return core.slot(overridden, grids[0]), core.slot(cfg, grids[1])


def test_class_override():
    plain, plain_next = override_slots({})
    tracked = [s.cls for s in plain.spans]
    assert plain.spans[-1].extrap
    forced_class = next(c for c in range(8) if c not in tracked)
    forced, forced_next = override_slots(dict(class_sel=forced_class, class_force=1))
    # every span takes CLASS, the extrapolation span too, and the tracker runs as without it
    assert [s.cls for s in forced.spans] == [forced_class] * len(tracked)
    assert [s.tracked for s in forced.spans] == tracked
    assert forced.doppler == plain.doppler
    assert forced.llrs != plain.llrs
    # a later slot without FORCE is decoded as if FORCE had never been set
    assert [b.data() for b in forced_next.beats] == [b.data() for b in plain_next.beats]
    # CLASS alone changes nothing
    idle, _ = override_slots(dict(class_sel=forced_class))
    assert [b.data() for b in idle.beats] == [b.data() for b in plain.beats]


def test_stall_hazard_is_reported():
    core = m.Core()
    for addr, taps in st.smoother_taps(0).items():
        core.store_taps(addr, taps)
    rng = np.random.default_rng(3)
    cfg = m.Config(n_rb=10, sym_last=2, mod=0, dmrs_mask=(1 << 0) | (1 << 2), qam_scale=16384,
                   thresh=st.thresholds())
    for _ in range(3):
        grid, _, _, _ = st.build_slot(cfg, rng, 20, 0.0)
        core.slot(cfg, grid)
    assert core.hazards


def main(argv):
    if "--bad" in argv:
        cfg, result, bits = make_slot(2, 45, 0.001, 0.002, 0, seed=12)
        bits[sorted(bits)[3]][17, 1, 4] ^= 1
        check_decisions(cfg, result, bits)
        return 0
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    print("%d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
