#!/usr/bin/env python3
"""Write the reset sweep cases of Agusan-SLRX.

Usage: python3 tests/resets/gen_resets.py OUT_DIR [SWEEP ...]
"""

import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

import gen_cases as g  # noqa: E402

m = g.m

# A write of MARK carries the next point: the sweep bench asserts the resets OFFSET after the address
# phase of the next write to the named register, for 100 ns. A write of RESUME turns the
# testbench's own checks on again after a point that turned them off. Both addresses are unlisted,
# so the block answers ERROR and nothing else changes.
MARK = 0xFF0
RESUME = 0xFF4

KINDS = {"core": 1, "bus": 2, "both": 3}
STEP_PS = 900
PULSE_NS = 100
SETTLE_NS = 60

# window of each transfer from the address phase of its first write, in ns
WINDOWS = {"store": 27, "tap": 27, "commit": 40, "rate": 45}

# idle cycles before the lone RE that completes the commit handshake
COMMIT_GAP = 16


def marker(kind, trigger, offset_ps, quiet=False):
    return KINDS[kind] << 30 | int(quiet) << 29 | ((trigger >> 2) & 0xFF) << 20 | (offset_ps // 100)


def offsets(window_ns):
    return range(0, window_ns * 1000 + 1, STEP_PS)


class Sweep(g.Run):
    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.points = 0

    def point(self, kind, trigger, offset_ps, quiet=False):
        self.write(MARK, marker(kind, trigger, offset_ps, quiet), resp=g.RESP_ERROR)
        self.points += 1

    def after_pulse(self, kind, window_ns):
        self.wait_ns(window_ns + PULSE_NS + SETTLE_NS)
        self.poll(m.REG_STATUS, 0, m.ST_CORE_RESET)
        if KINDS[kind] & g.RST_CORE:
            self.core.reset()

    def recommit(self, cfg, kind):
        """A set committed again whatever the pulse left: refused while a commit is still pending,
        whose set is the same, and accepted otherwise."""
        self.write(m.REG_STATUS, 0xFF)
        if KINDS[kind] & g.RST_BUS:
            for addr, value in cfg.registers():
                self.write(addr, value, resp=g.RESP_ANY)
        self.write(m.REG_COMMIT, 1, resp=g.RESP_ANY)
        self.read(m.REG_STATUS, m.ST_CFG_PENDING, m.ST_CFG_PENDING | m.ST_CFG_ERR)
        self.committed = copy.deepcopy(cfg)

    def recover(self, cfg, kind):
        """The next slot, bit-exact, then the block idle again."""
        self.recommit(cfg, kind)
        # LLRs only have to match the model here, so a faded slot is no fault of the case
        self.slot(cfg, innovation=0.05, commit=False, clipped=True)
        self.poll(m.REG_STATUS, m.ST_CFG_TAKEN, m.ST_CFG_TAKEN | m.ST_CFG_PENDING)
        self.op(g.OP_WAIT_BEATS, 0, self.beat_ends[-1])
        self.wait_ns(SETTLE_NS)


def setup(run):
    g.power_on(run)
    # zero thresholds hold every span in class 0, so span 0 reads word 0 of each weight memory
    # and the gain, which then follows the channel of each slot, needs no LLR_SHIFT
    cfg = run.config(10, [2, 4], 4, 1, 18, delay_class=1, table=0, llr_shift=0)
    cfg.thresh = [0] * 7
    run.load_taps(1)
    run.tables([cfg])
    run.slot(cfg, innovation=0.05)
    run.op(g.OP_WAIT_BEATS, 0, run.beat_ends[-1])
    run.wait_ns(SETTLE_NS)
    return cfg


def sweep_store(run, cfg, kinds):
    """WGT_HI stores word 0 of memory 0 again, with the value it holds."""
    word = run.core.weights[0][0]
    for kind in kinds:
        for offset in offsets(WINDOWS["store"]):
            run.point(kind, m.REG_WGT_HI, offset)
            run.write(m.REG_WGT_ADDR, 0)
            run.write(m.REG_WGT_LO, word & 0xFFFFFFFF)
            run.write(m.REG_WGT_HI, word >> 32, resp=g.RESP_ANY)
            run.after_pulse(kind, WINDOWS["store"])
            # a store to a word that no slot reads must complete and step the address
            run.write(m.REG_WGT_ADDR, 3 << 8 | 0xFF)
            run.write(m.REG_WGT_LO, 0x5A5A5A5A)
            run.write(m.REG_WGT_HI, 0xA5A5)
            run.read(m.REG_WGT_ADDR, 3 << 8)
            run.core.store_weight(3, 0xFF, 0xA5A55A5A5A5A)
            run.recover(cfg, kind)


def sweep_tap(run, cfg, kinds):
    """TAP_DATA3 stores the first tap word of delay class 1 again."""
    addr = m.tap_address(1, 0, 0)
    values = m.tap_registers(run.core.taps[addr])
    for kind in kinds:
        for offset in offsets(WINDOWS["tap"]):
            run.point(kind, m.REG_TAP_DATA0 + 12, offset)
            run.write(m.REG_TAP_ADDR, addr)
            for i in range(3):
                run.write(m.REG_TAP_DATA0 + 4 * i, values[i])
            run.write(m.REG_TAP_DATA0 + 12, values[3], resp=g.RESP_ANY)
            run.after_pulse(kind, WINDOWS["tap"])
            run.write(m.REG_TAP_ADDR, 0x7F)
            for i in range(4):
                run.write(m.REG_TAP_DATA0 + 4 * i, 0x11111111 * (i + 1))
            run.read(m.REG_TAP_ADDR, 0)
            run.core.store_taps(0x7F, [0x1111, 0x1111, 0x2222, 0x2222, 0x3333, 0x3333, 0x4444, 0x4444])
            run.recover(cfg, kind)


def lone_first(cfg, gap):
    """A slot's first RE that names the wrong symbol: it completes the commit handshake at the slot
    start and is dropped there, so no LLR depends on when the pulse came."""
    sym = cfg.dmrs_symbols()[0] + 1
    return (sym & 0xF) << 64 | 1 << 68 | gap << 72


def sweep_commit(run, cfg, kinds):
    for kind in kinds:
        for offset in offsets(WINDOWS["commit"]):
            run.point(kind, m.REG_COMMIT, offset)
            run.grid.append(lone_first(cfg, COMMIT_GAP))
            run.op(g.OP_GRID_UNTIL, 0, len(run.grid))
            run.write(m.REG_COMMIT, 1, resp=g.RESP_ANY)
            run.after_pulse(kind, WINDOWS["commit"])
            run.recover(cfg, kind)


def sweep_rate(run, cfg, kinds):
    """FAST to SLOW with the core idle; afterwards the block is brought back to FAST. Both resets
    end in FAST, and rst_n alone lets the switch complete. hresetn alone may come before or after
    the select has moved, so either rate is right. The bench's own checks are off from the RATE
    write until FAST is back, because the bench times the streams on the rate it was told."""
    switched = m.ST_RATE_DONE | m.ST_RATE_SLOW
    for kind in kinds:
        for offset in offsets(WINDOWS["rate"]):
            run.point(kind, m.REG_RATE, offset, quiet=True)
            run.write(m.REG_RATE, 1, resp=g.RESP_ANY)
            run.after_pulse(kind, WINDOWS["rate"])
            if kind == "both":
                run.poll(m.REG_STATUS, 0, m.ST_RATE_BUSY | switched)
                run.read(m.REG_RATE, 0)
            elif kind == "core":
                run.poll(m.REG_STATUS, switched, m.ST_RATE_BUSY | switched)
                run.read(m.REG_RATE, 1)
            run.poll(m.REG_STATUS, 0, m.ST_RATE_BUSY)
            run.write(m.REG_RATE, 0)
            run.poll(m.REG_STATUS, 0, m.ST_RATE_BUSY | m.ST_RATE_SLOW)
            run.read(m.REG_RATE, 0)
            run.write(RESUME, 0, resp=g.RESP_ERROR)
            run.recover(cfg, kind)


SWEEPS = {
    "store": (sweep_store, 2101),
    "tap": (sweep_tap, 2102),
    "commit": (sweep_commit, 2103),
    "rate": (sweep_rate, 2104),
}


CASES = ["%s_%s" % (sweep, kind) for sweep in SWEEPS for kind in KINDS]


def build(name):
    """One case for each transfer and reset, within the testbench's memories."""
    sweep, kind = name.split("_")
    function, seed = SWEEPS[sweep]
    run = Sweep("resets_" + name, seed + 10 * KINDS[kind])
    cfg = setup(run)
    function(run, cfg, [kind])
    g.end(run)
    return run


def main(args):
    folder = args[0]
    for name in args[1:] or CASES:
        run = build(name)
        ops, grid, beats, watchdog = run.write_files(folder)
        assert ops < 4096 and grid <= 65536 and beats <= 16384, run.name
        print("%-18s points %4d  ops %5d  REs %6d  beats %5d  watchdog %d us" % (
            run.name, run.points, ops, grid, beats, watchdog))


if __name__ == "__main__":
    main(sys.argv[1:])
