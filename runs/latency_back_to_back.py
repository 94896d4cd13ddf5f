"""Latency of a span that queues behind the one before, with symbols back to back.

python3 runs/latency_back_to_back.py SRC CASES [WAIT]

Writes, with the case generator of the source copy SRC (a patched copy under build/),
a run named workload into the folder CASES: one slot of 106 RBs at 256QAM with DMRS at 0, 5
and 7, whose REs come one a cycle, so span 1 (one data symbol) closes 2,544 REs after span 0
(four data symbols). Every span is timed against the 34-cycle limit, so the bench reports the
latency of span 1 as a failure ("latency N cycles at beat B"). Run the bench on it with
+test=workload +cases=CASES.
WAIT clk_core cycles before the slot shift its REs against the block's internal phases, on which
the cycles that grid_ready is held low inside the slot, and so span 1's latency, depend.
"""
import os
import sys

source, cases = sys.argv[1], sys.argv[2]
wait = int(sys.argv[3]) if len(sys.argv) > 3 else 0
sys.path.insert(0, os.path.join(source, "tests"))
import gen_cases as g  # noqa: E402

run = g.Run("workload", 5)
g.power_on(run)
cfg = run.config(106, [0, 5, 7], 7, 3, 32, delay_class=1, iir_shift=2)
run.load_taps(1)
run.tables([cfg])
if wait:
    run.op(g.OP_WAIT_CYCLES, 0, wait)
run.slot(cfg, innovation=0.02)
g.end(run)
for beat in run.beats:
    beat.flags &= ~g.BEAT_UNTIMED
print("latency_back_to_back: ops %d, REs %d, beats %d, watchdog %d us" % run.write_files(cases))
