Release 2.2
===========

Release 2.2 is the ECO layout that ``make signoff`` built from a clean
clone of commit b04bff0: release 2.0's layout rebuilt from the same flow
(final DEF sha256
d52bf0a70fc5816782799fa0532dd207a6037b3bd8a09c42cf104657a37b1a2b), release
2.1's ECO on it (sha256
6158c14ff2cec0ff57bd8e2c7589cd04aa8528191079e1cd7a79459bc3495060), both
the digests of their releases, and on that the metal-only change that
gives a committed set only to a slot whose first RE was accepted after
clk_core had seen the COMMIT, on 32 spare cells (ECO record of release
2.2). The ECO layout's DEF has sha256
65ba02e48e99678e0d9a30f7cb495268da7dc3e768e8c699215777e28308373b, the same
in the clean clone and in the working build. The commits after b04bff0 add
documents and records; none changes an input of a stage of the flow or of
the ECOs.

Runs
----

``signoff-b04bff0``: ``make signoff`` on a clean clone of b04bff0 with an
empty build folder. The layouts were built first (``make eco3-views
build/eco3/final/clock.txt``, 41 minutes beside a CI run), then ``make
signoff`` in the same clone, its stages up to date, ran the views again
and the whole sign-off of ``signoff/agusan_slrx_eco3.toml`` with
``--record`` from 02:39 to 03:25, beside the last minutes of that CI run
and then two DRC draws::

    PASS  frozen       6 of 6 items passed, 370 s
    PASS  bench        18 of 18 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  crossings    12 of 12 items passed, 591 s
    PASS  coverage     3 of 3 items passed, 598 s
    PASS  electrical   19 of 19 items passed, 697 s
    PASS  slack        84 of 84 items passed, 706 s
    PASS  power        6 of 6 items passed, 1723 s
    PASS  routing      6 of 6 items passed, 1748 s
    PASS  ir           2 of 2 items passed, 2076 s
    PASS  gatesim      24 of 24 items passed, 2168 s
    PASS  sdc          32 of 32 items passed, 2565 s
    PASS  mutants      2 of 2 items passed, 2676 s
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS agusan_slrx_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals (sign-off's lines)::

    goals cells_added pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals nets_rerouted pass 69 (at most 69)
    goals power_mw pass 63.429 (at most 124)

The frozen check against release 2.1's final DEF, with ports, pins,
pin_order, outline, base_layers and clock_tree kept: 0 changes in each,
cells_resized 0. runs/signoff.csv gained the 17 figures of
agusan_slrx_eco3 written by this run.

The project's own checks on the ECO layout (build/signoff/eco3-own.txt)::

    sign-off exit 0
    eco3-check-layout pass
    eco3-check-spares-bad pass
    eco3-check-scan pass
    eco3-netsim pass
    eco3-modeswitch pass
    eco3-resets pass
    eco3-clock-duty FAIL, open in signoff/pending
    eco3-modeswitch-timed FAIL, open in signoff/pending
    eco3-views-check pass
    eco3-equiv pass

``make signoff`` therefore ended in error after 87 minutes (exit 2), as it
does while clock-duty and modeswitch-timed stay open. The equivalence proof showed the
ECO's netlist equal to the patched RTL (EQUIVALENT, 3,594 compare points,
308 s), and views-check read every view back (251,894 instances, 132,373
signal nets, 402 pins) with a largest model difference of 1.5 ps (SHIFT
SS, llr_data[129]), as release 2.1.

check-layout passed with release 2.0's outline, pins, macros and SLVT
share (8.7%, 10,673 of 122,537, the same cells), the skew over every
clk_core sink (below), insertion 374.1 / 364.0 ps, no router violation and
the flow's own slack (fast SS +0.3 ps, as release 2.1), and
flow/eco_wires.py found no net rerouted outside the edit's 69 and no clock
net moved. The spare check judged both ECOs' 54 used cells as connected
and the free ones as release 2.0's check does: 2,503 free landings clear,
2,730 spares free; the seventh broken copy (a used input of release 2.2's
edit left on its tie) failed under its item with the six of release 2.0.
The scan shift moved 34,989 bits through the 16 chains with none wrong,
release 2.2's three registers among them. The four-state runs counted no
unknown control output in 108,412, 44,705, 72,804, 172,876 and 86,129
samples, and the reset sweep passed 12 of 12 cases with the patched
bench. The untimed mode-switch run on the final netlist held every
clk_core phase at 476 ps or more over the rate run's nine switches. The
timed mode switch was bit-exact over nine switches at SS and FF (3,071 of
3,071 beats and 17,400 REs; the rate run now ends with the new case's
switch), no output moved inside its window, and clk_core's shortest phase
was 474.8 ps (high, SS) and 475.9 ps (low, FF) and the mux output's 475.1
and 475.7 ps, as on release 2.1. The clock duty report gives release
2.1's figures to the hundredth: 470.28 ps (high, SS) and 472.83 ps (low,
FF) at the registers, 475.06 and 475.70 ps at the mux output.

Sign-off figures, release 2.1 against release 2.2 (ps; TNS 0 in every
mode and corner of both; each figure is the least of the register, port
and clock-gating checks of its mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, 2.1
     - Setup SS / TT / FF, 2.2
     - Hold SS / TT / FF, 2.1 and 2.2
   * - fast
     - +6.7 / +210.8 / +280.6
     - +6.7 / +211.3 / +280.5
     - +27.2 / +21.0 / +8.9
   * - slow, shift
     - +346.9 / +381.5 / +399.5
     - +346.9 / +381.5 / +399.5
     - +27.2 / +21.0 / +8.9

The worst paths are release 2.1's: fast SS setup
u_lane[0].u_pipe/est_real[2][1] to mf_common[0][25] (+6.7 ps), fast TT
and FF the core reset synchronizer's output to grid_ready (+211.3 and
+280.5 ps), FF hold u_dmrs_est/u_smooth/hs_wr_data[49] to the H store's
macro 9 (+8.9 ps), and in slow and shift the clock mux's enable to its
latch. The port skew check puts every port register within 14.6 ps of its
clock's mean in FAST and SLOW and within 29.5 ps in SHIFT. Power on the
workload at SS in FAST 63.43 mW; static IR drop 0.88% on VDD and VSS;
coverage 99.26% of lines and 97.98% of branches; mutants 28 of 30 and 18
of 20 (the four survivors of release 2.1); equivalence of the final
netlist with the patched synthesis: 236 outputs, 14,683 registers' next
states, 14,542 clocks and resets and 3,228 macro inputs.

clk_core skew over every sink
-----------------------------

check-layout (``make eco3-check-layout``, in the run above) judges the
skew over all clk_core sinks, the memories' clock pins included::

    fast  clk_fast   13719 flops  26 macros  skew   36.5 ps pass (limit 60) over all sinks flops alone   36.5 ps  macros   +5.2 to  +26.0 ps from the flop mean  insertion  374.1 ps pass (limit 380)
    slow  clk_slow   13719 flops  26 macros  skew   36.5 ps pass (limit 60) over all sinks flops alone   36.5 ps  macros   +5.2 to  +26.0 ps from the flop mean  insertion  364.0 ps pass (limit 380)

Release 2.1's layout, rebuilt in the same clone (build/eco2/final): 36.4
ps in both modes, the memories +5.2 to +26.0 ps from the flops' mean.

Latency with symbols back to back
---------------------------------

``runs/latency_back_to_back.py`` writes one slot of 106 RBs at 256QAM with
DMRS at 0, 5 and 7 and its REs one a cycle, and marks every span as timed;
the bench on the patched RTL (the workload run with +cases on that folder)
then reports span 1's latency as a miss against the 34-cycle limit::

    BENCH FAIL at 16788.244 ns, op 352: latency 2567 cycles at beat 2544, limit 34

Span 1 (symbol 6) closes 2,544 cycles after span 0 (symbols 1 to 4), which
the lane drains in 5,088 cycles. By count no other pattern at 106 RBs
waits longer: a span of d data symbols closes d + 1 symbols after the one
before and the lane drains it in d symbols, so the lane falls behind only
where a long span is followed by a short one; a span holds one to four
data symbols, so a span waits at most 4 - 2 = 2 symbols of drain (2,544
cycles) plus the pipeline. Across a slot boundary the next slot's first
span closes at least three symbols after the last one, which leaves less
(specification, Pipeline and latency).

Release run
-----------

``release-2.2``: ``signoff run signoff/agusan_slrx_eco3.toml --release -j 5``
in the same clone, on that layout, with its own ``--out``, started at
03:25 beside the last own checks and four DRC draws. It ended in SIGNOFF
PASS with the release bars in 101 minutes, the record equal, so it
measured the same layout as ``signoff-b04bff0``::

    PASS  drc          3 of 3 items passed, 5120 s
    PASS  mutants      2 of 2 items passed, 5176 s
    PASS  sdc          32 of 32 items passed, 6015 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS agusan_slrx_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC draws
---------

``signoff run signoff/agusan_slrx_eco3.toml --only drc --seed N -j 2`` for
N of 1 to 4 on the layout of ``signoff-b04bff0``, each with its own
``--out``, seeds 1 and 2 started at 03:18 and seeds 3 and 4 at 03:50. All
four passed with no marker of a judged rule (4,312, 4,284, 4,466 and 4,652
s, beside the release run). The unjudged markers, in the 14 or 15 rules
that stock blocks break too, were 76,113, 75,281, 76,702 and 79,872 (the
default draw: 77,474). With the default draw the five draws checked 308
distinct windows of the die's 726 (runs/drc_windows.py: 146, then 70, 54,
24 and 14 new windows), the windows of release 2.1's draws.

CI
--

``ci-b04bff0``: CI=true bash .ci/run on a clean clone of b04bff0 with an
empty HOME, beside the layout build of signoff-b04bff0 for all its length
(and then the start of that sign-off): exit 0 in 2,649 s (44 minutes),
against the aim of 30. Steps from its start: flow to the final DEF 27.5
minutes (14.8 alone in ci-ca070c0), function 7.9, early 7.8, equiv 4.3,
both ECOs 10.4, signoff-layout 14.1, the ECO proof 5.7 minutes, ending at
44.1.

``ci-43862a4``: the same on a clean clone of 43862a4 (release 2.2's build
inputs with the first documents), empty HOME, alone on the machine from
05:07: exit 0 in 2,377 s (39.6 minutes), against the aim of 30::

    flow build/cts/4_2_cts.odb              done at    9.4 min
    flow build/leakage/5_4_leakage.odb      done at   22.8 min
    flow build/final/agusan_slrx.def        done at   22.9 min
    step function                0.3 to    7.4 min,   7.1 min, exit 0
    step early                   7.5 to   15.4 min,   7.8 min, exit 0
    step equiv                  23.4 to   27.8 min,   4.4 min, exit 0
    step eco                    23.4 to   34.6 min,  11.1 min, exit 0
    step signoff-layout         23.4 to   39.3 min,  15.8 min, exit 0
    step eco-equiv              34.6 to   39.5 min,   5.0 min, exit 0

The flow's stage inputs are those of ci-ca070c0, whose flow reached the
final DEF at 14.8 minutes and whose signoff-layout took 10.6; here the
tree stage took 7.5 minutes and leakage recovery 6.7. The ECO lane (both
ECOs, then the proof of release 2.2's netlist) now ends CI, 16 minutes
after the final DEF.
