Release 2.3
===========

Release 2.3 is the ECO layout that ``make signoff`` built from a clean
clone of commit 725e695: release 2.0's layout rebuilt from the same flow
(final DEF sha256
d52bf0a70fc5816782799fa0532dd207a6037b3bd8a09c42cf104657a37b1a2b),
release 2.1's ECO on it (6158c14ff2cec0ff57bd8e2c7589cd04aa8528191079e1cd7a79459bc3495060),
release 2.2's on that
(65ba02e48e99678e0d9a30f7cb495268da7dc3e768e8c699215777e28308373b), all
the digests of their releases, and on release 2.2's layout the metal-only
change that lets a slot claim a set only with the request that clk_core
had seen when its first RE was accepted, on 4 spare cells (ECO record of
release 2.3). The ECO layout's DEF has sha256
e61b7febb5e0aa2df72722862ab99fc4f0b7adc709e9e6771f7d65581618de82, the same
in the clean clone, in the earlier clean clone of a4b6f0f and in the
working build. Commit 725e695 changes only the spare check against
43465ef, whose ECO it is; the commits after 725e695 add documents and
records, and none changes an input of a stage of the flow or of the ECOs.

Runs
----

``signoff-a4b6f0f``: ``make signoff`` on a clean clone of a4b6f0f, the
layouts built first (``make eco4-views build/eco4/final/clock.txt``, 38.9
minutes). Sign-off passed (below), but the own check
``eco4-check-spares-bad`` failed on a fault of the check itself: it read
release 2.2's two flag registers with the D nets that release 2.2's edit
gave them, not release 2.3's::

    check_spares: FAIL used: spare_g060_sdfh_1 D is on eco4_spare_kept, the edit has eco3_spare_next
    check_spares: FAIL used: spare_g061_sdfh_1 D is on eco4_head_kept, the edit has eco3_head_next

Commit 725e695 has ``flow/check_spares.py`` apply each later edit's
rewiring of an earlier edit's spare pins; a drive whose old net differs
from the earlier edit's is a read error (seen failing with release 2.3's
edit given twice). The own checks of that run were stopped after the
four-state runs, and the release was built again from a clean clone of
725e695.

``signoff-725e695``: ``make signoff`` on a clean clone of 725e695 with an
empty build folder, the layouts built first (34.8 minutes, beside the end
of a CI run), then ``make signoff`` in the same clone, its stages up to
date, from 09:19 to 10:27: the views, the whole sign-off of
``signoff/agusan_slrx_eco4.toml`` with ``--record`` (39.5 minutes, beside
two DRC draws and a release run that the kernel ended, below), then the
own checks::

    PASS  bench        18 of 18 items passed, 344 s
    PASS  frozen       6 of 6 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 489 s
    PASS  slack        84 of 84 items passed, 619 s
    PASS  power        6 of 6 items passed, 1114 s
    PASS  routing      6 of 6 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1508 s
    PASS  gatesim      24 of 24 items passed, 1667 s
    PASS  sdc          32 of 32 items passed, 2221 s
    PASS  drc          3 of 3 items passed, 2358 s
    PASS  mutants      2 of 2 items passed, 2369 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS agusan_slrx_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals (sign-off's lines)::

    goals cells_added pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals nets_rerouted pass 10 (at most 10)
    goals power_mw pass 63.429 (at most 124)

The frozen check against release 2.2's final DEF, with ports, pins,
pin_order, outline, base_layers and clock_tree kept: 0 changes in each.
Every one of sign-off's 364 items reads the same as in signoff-a4b6f0f.
runs/signoff.csv gained the 17 figures of agusan_slrx_eco4 written by this
run.

The project's own checks on the ECO layout (build/signoff/eco4-own.txt)::

    sign-off exit 0
    eco4-check-layout pass
    eco4-check-spares-bad pass
    eco4-check-scan pass
    eco4-netsim pass
    eco4-modeswitch pass
    eco4-resets pass
    eco4-clock-duty FAIL, open in signoff/pending
    eco4-modeswitch-timed FAIL, open in signoff/pending
    eco4-views-check pass
    eco4-equiv pass

``make signoff`` therefore ended in error after 68 minutes (exit 2), as it
does while clock-duty and modeswitch-timed stay open. The equivalence
proof passed for the ECO's netlist against the patched RTL (EQUIVALENT,
3,594 compare points, 238 s), and views-check read every view back
(251,894 instances, 132,377 signal nets, 402 pins) with a largest model
difference of 1.5 ps (SHIFT SS, llr_data[129]), as release 2.2.

check-layout passed with release 2.0's outline, pins, macros and SLVT
share (8.7%, 10,673 of 122,537, the same cells), clk_core skew 36.5 ps
over 13,719 flops and 26 memory clock pins in both functional modes,
insertion 374.2 ps (clk_fast) and 364.0 ps (clk_slow), no router
violation and the flow's own slack (fast SS +0.3 ps), and
flow/eco_wires.py found no net rerouted outside the edit's 10 and no
clock net moved. The spare check judged the three ECOs' 58 used cells as
connected and the free ones as release 2.0's check does: 2,499 free
landings clear, 2,726 spares free; the seventh broken copy (a used input
of release 2.3's edit left on its tie) failed under its item with the six
of release 2.0. The scan shift moved 34,989 bits through the 16 chains
with none wrong. The four-state runs counted no unknown control output in
108,412, 44,705, 72,804, 172,876 and 86,129 samples, and the reset sweep
passed 12 of 12 cases with the patched bench. The timed mode switch was
bit-exact over nine switches at SS and FF (3,071 of 3,071 beats, 17,400
REs), no output moved inside its window, and clk_core's shortest phase was
474.8 ps (high, SS) and 475.9 ps (low, FF), the mux output's 475.1 and
475.7 ps, as on release 2.2. The clock duty report gives release 2.2's
figures to the hundredth: 470.28 ps (high, SS) and 472.83 ps (low, FF) at
the registers, 475.06 and 475.70 ps at the mux output.

Sign-off figures, release 2.2 against release 2.3 (ps; TNS 0 in every
mode and corner of both; each figure is the least of the register, port
and clock-gating checks of its mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, 2.2
     - Setup SS / TT / FF, 2.3
     - Hold SS / TT / FF, 2.2 and 2.3
   * - fast
     - +6.7 / +211.3 / +280.5
     - +6.7 / +211.0 / +279.5
     - +27.2 / +21.0 / +8.9
   * - slow, shift
     - +346.9 / +381.5 / +399.5
     - +346.9 / +381.5 / +399.5
     - +27.2 / +21.0 / +8.9

The worst paths are release 2.2's: fast SS setup
u_lane[0].u_pipe/est_real[2][1] to mf_common[0][25] (+6.7 ps); fast TT and
FF the core reset synchronizer's output to grid_ready (+211.0 and +279.5
ps, 0.3 and 1.0 ps below release 2.2: the output path passes beside the
input buffer's rerouted nets, whose coupling the route does not hold for
paths this far from failing); FF hold u_dmrs_est/u_smooth/hs_wr_data[49]
to the H store's macro 9 (+8.9 ps); in slow and shift the clock mux's
enable to its latch. The port skew check puts every port register within
14.6 ps of its clock's mean in FAST and SLOW and within 29.5 ps in SHIFT.
Power on the workload at SS in FAST 63.43 mW; static IR drop 0.88% on VDD
and VSS; coverage 99.25% of lines and 97.97% of branches; mutants 28 of
30 and 18 of 20 (the four survivors of release 2.2); equivalence of the
final netlist with the patched synthesis: 236 outputs, 14,683 registers'
next states, 14,542 clocks and resets and 3,228 macro inputs.

DRC draws
---------

``signoff run signoff/agusan_slrx_eco4.toml --only drc --seed N -j 2`` for
N of 1 and 2, each with its own ``--out``, on release 2.3's layout as the
clean clone of a4b6f0f built it (the same DEF digest), started at 09:28
beside the sign-off run: both passed with no marker of a judged rule
(3,134 and 3,094 s). The unjudged markers, in the 15 and 14 rules that
stock blocks break too, were 76,121 and 75,280 (the default draw:
77,474). With the default draw the three draws checked 270 distinct
windows of the die's 726 (runs/drc_windows.py: 146, then 70 and 54 new
windows). Seeds 3 and 4 were not drawn for this release.

Release run
-----------

A first release run (``signoff run signoff/agusan_slrx_eco4.toml
--release -j 4``, on the layout of signoff-a4b6f0f, started at 09:01
beside the clean build of 725e695) was ended by the kernel's
out-of-memory killer at 09:24, after 23 minutes and its equiv check (exit
137, the sign-off process at 11 GB), when that build's ``make signoff``
had started its own sign-off run beside it. The second,
``release-2.3``, ran on the layout of signoff-725e695 in the same clone,
alone on the machine, with ``-j 6`` and its own ``--out``, from 10:30. It
ended in SIGNOFF PASS with the release bars in 65 minutes, the record
equal, so it measured the same layout as ``signoff-725e695``::

    PASS  drc          3 of 3 items passed, 3200 s
    PASS  mutants      2 of 2 items passed, 3221 s
    PASS  sdc          32 of 32 items passed, 3887 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS agusan_slrx_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``ci-a4b6f0f``: CI=true bash .ci/run on a clean clone of a4b6f0f with an
empty HOME, started at 08:16 beside the sign-off run of signoff-a4b6f0f
and ending beside the layout build of signoff-725e695: exit 0 in 2,600 s
(43 minutes), against the aim of 30. A first start at 07:55 was stopped
by hand after 8 minutes, when it and that sign-off run's timing left 6 GB
of memory. Steps from its start::

    flow build/cts/4_2_cts.odb              done at   13.4 min
    flow build/final/agusan_slrx.def        done at   24.9 min
    step function                0.3 to    7.2 min,   7.0 min, exit 0
    step early                   7.4 to   13.5 min,   6.1 min, exit 0
    step equiv                  25.4 to   30.0 min,   4.7 min, exit 0
    step signoff-layout         25.4 to   38.6 min,  13.2 min, exit 0
    step eco                    25.4 to   39.2 min,  13.8 min, exit 0
    step eco-equiv              39.2 to   43.3 min,   4.1 min, exit 0

The three ECOs and the last one's proof end CI, 18 minutes after the
final DEF. Commit 725e695 changes only the spare check, which CI runs on
release 2.0's layout without an ECO's edit, where the change does not
apply.
