Release 2.1
===========

Release 2.1 is the ECO layout that ``make signoff`` built from a clean
clone of commit c05a439: release 2.0's layout, rebuilt from the same flow
(final DEF sha256 d52bf0a70fc5816782799fa0532dd207a6037b3bd8a09c42cf104657a37b1a2b,
the digest of release 2.0's clean clone), and on it the metal-only change
that adds STORE_ERR and IRQ_EN[8] on 22 spare cells (ECO record of release
2.1). The ECO layout's DEF has sha256
6158c14ff2cec0ff57bd8e2c7589cd04aa8528191079e1cd7a79459bc3495060, the same
in the clean clone and in the working build. The commits after c05a439 add
documents, records, a timing report of the routed ECO layout
(``make eco2-timing-final``) and CI's new order of steps (ca070c0); none
changes an input of a stage of the flow or of the ECO.

Runs
----

``signoff-c05a439``: ``make signoff`` on a clean clone of c05a439 with an
empty build folder, started at 16:01 beside the second half of a CI run.
The flow rebuilt release 2.0's final DEF in 22 minutes, the ECO and its
views took 6, and the whole sign-off of ``signoff/agusan_slrx_eco2.toml``
with ``--record`` ran from 16:29 to 17:11 beside two, then four DRC draws::

    PASS  frozen       6 of 6 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  bench        18 of 18 items passed, 457 s
    PASS  coverage     3 of 3 items passed, 492 s
    PASS  electrical   19 of 19 items passed, 574 s
    PASS  slack        84 of 84 items passed, 579 s
    PASS  power        6 of 6 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  routing      6 of 6 items passed, 1175 s
    PASS  gatesim      24 of 24 items passed, 1669 s
    PASS  rtl          7 of 7 items passed, 1817 s
    PASS  sdc          32 of 32 items passed, 2509 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS agusan_slrx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals (sign-off's lines)::

    goals cells_added pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals nets_rerouted pass 51 (at most 51)
    goals power_mw pass 63.427 (at most 124)

The frozen check against release 2.0's final DEF, with ports, pins,
pin_order, outline, base_layers and clock_tree kept: 0 changes in each,
cells_resized 0. runs/signoff.csv gained the 17 figures of
agusan_slrx_eco2 written by this run.

The project's own checks on the ECO layout (build/signoff/eco2-own.txt)::

    sign-off exit 0
    eco2-check-layout pass
    eco2-check-spares-bad pass
    eco2-check-scan pass
    eco2-netsim pass
    eco2-modeswitch pass
    eco2-resets pass
    eco2-clock-duty FAIL, open in signoff/pending
    eco2-modeswitch-timed FAIL, open in signoff/pending
    eco2-views-check pass
    eco2-equiv pass
    eco2-signoff: a step failed

``make signoff`` therefore ended in error after 96 minutes, as it does
while clock-duty and modeswitch-timed stay open. The equivalence proof showed the ECO's
netlist equal to the patched RTL (EQUIVALENT, 3,594 compare points,
213 s), and views-check read every view back with a largest model
difference of 1.5 ps (SHIFT SS, llr_data[129]).

check-layout passed with release 2.0's outline, pins, macros, SLVT share
(8.7%, 10,673 of 122,537, the same cells), skew and insertion, no router
violation and the flow's own slack (fast SS +0.3 ps, as release 2.0), and
flow/eco_wires.py found no net rerouted outside the edit's 51 and no clock
net moved. The spare check judged the 22 used cells as connected and the
2,994 free ones as release 2.0's check does: 2,532 free landings clear,
2,762 spares free; the seventh broken copy (a used input left on its tie)
failed under its item with the six of release 2.0. The scan shift moved
34,989 bits through the 16 chains with none wrong, the two used registers
on chain 0 among them. The four-state runs counted no unknown control output in
95,829, 44,705, 72,804, 172,876 and 86,129 samples (the last reset_core,
with the STORE_ERR checks), and the reset sweep passed 12 of 12 cases with
the patched bench. The timed mode switch was
bit-exact over eight switches at SS and FF (2,917 of 2,917 beats, no
output move inside its window), with clk_core's shortest phase at 474.8 ps
(high, SS) and 475.9 ps (low, FF) and the mux output's at 475.1 and 475.7
ps, as on release 2.0.

Sign-off figures, release 2.0 against release 2.1 (ps; TNS 0 in every
mode and corner of both):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, 2.0
     - Setup SS / TT / FF, 2.1
     - Hold SS / TT / FF, 2.0
     - Hold SS / TT / FF, 2.1
   * - fast
     - +6.7 / +212.0 / +279.9
     - +6.7 / +210.8 / +280.6
     - +27.2 / +21.0 / +8.9
     - +27.2 / +21.0 / +8.9
   * - slow
     - +346.9 / +381.5 / +399.5
     - +346.9 / +381.5 / +399.5
     - +27.2 / +21.0 / +8.9
     - +27.2 / +21.0 / +8.9
   * - shift
     - +346.9 / +381.5 / +399.5
     - +346.9 / +381.5 / +399.5
     - +27.2 / +21.0 / +8.9
     - +27.2 / +21.0 / +8.9

The fast mode's worst TT setup path is now the core reset synchronizer's
output to grid_ready, +210.8 ps (on release 2.0 the worst was llr_pack's
select to llr_data[81] at +212.0); at FF the same path gained 0.7 ps
(+279.9 to +280.6). It holds no cell or net of the edit, so the change
reaches it through the coupling of rerouted wires; the route held a track
away only from the paths within 10 ps at fast SS, and this path has over
200 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - skew at SS
     - 36.5 ps
     - 36.4 ps
   * - insertion clk_fast / clk_slow
     - 374.1 / 364.0 ps
     - 374.1 / 363.9 ps
   * - shortest phase at the registers, SS / FF
     - 470.28 / 472.83 ps
     - 470.28 / 472.83 ps
   * - mux output, SS high / FF low
     - 475.06 / 475.70 ps
     - 475.06 / 475.70 ps
   * - SLVT share, cell count
     - 8.7% (10,673 of 122,537)
     - 8.7% (10,673 of 122,537)
   * - drop VDD / VSS
     - 0.88% / 0.88%
     - 0.88% / 0.88%
   * - power, fast mode at SS
     - 63.43 mW
     - 63.43 mW
   * - latency, span
     - 28 cycles, 5,087 cycles
     - 28 cycles, 5,087 cycles
   * - coverage, lines / branches
     - 99.03% / 97.55%
     - 99.25% / 97.87%
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, as sign-off's
timing reports give them (runs/worst_paths.py on the run folder of
``signoff-c05a439``). They are release 2.0's paths at SS and FF, with the
same slack but the fast FF setup (0.7 ps more); the change's own paths
have hundreds of picoseconds (ECO record, Timing before routing)::

    fast SS setup: +6.7 ps, group clk_core
        Startpoint: u_lane[0].u_pipe/est_real[2][1]$_DFF_P_ (detection lane)
        Endpoint: u_lane[0].u_pipe/mf_common[0][25]$_DFF_P_ (detection lane)
        0.0067   slack (MET)
    fast SS hold: +27.2 ps, group clk_core
        Startpoint: u_dmrs_est/u_smooth/half_select[29]$_DFF_P_ (DMRS estimator)
        Endpoint: u_dmrs_est/u_smooth/window[787]$_DFFE_PP_ (DMRS estimator)
        0.0272   slack (MET)
    fast FF setup: +280.6 ps, group clk_core
        Startpoint: u_clk_rst/u_core_rst_sync/q$_DFF_PN0_ (clocks and resets)
        Endpoint: grid_ready (ports)
        0.2806   slack (MET)
    fast FF hold: +8.9 ps, group clk_core
        Startpoint: u_dmrs_est/u_smooth/hs_wr_data[49]$_DFFE_PP_ (DMRS estimator)
        Endpoint: u_hstore/g_macro[9].u_ram/u_macro (H store)
        0.0089   slack (MET)
    slow SS setup: +346.9 ps, group clk_fast
        Startpoint: u_clk_rst/u_clk_mux/fast_on$_DFF_P_ (clocks and resets)
        Endpoint: u_clk_rst/u_clk_mux/u_fast_latch (clocks and resets)
        0.3469   slack (MET)
    slow SS hold: +27.2 ps, group clk_core
        Startpoint: u_dmrs_est/u_smooth/half_select[29]$_DFF_P_ (DMRS estimator)
        Endpoint: u_dmrs_est/u_smooth/window[787]$_DFFE_PP_ (DMRS estimator)
        0.0272   slack (MET)
    slow FF setup: +399.5 ps, group clk_fast
        Startpoint: u_clk_rst/u_clk_mux/fast_on$_DFF_P_ (clocks and resets)
        Endpoint: u_clk_rst/u_clk_mux/u_fast_latch (clocks and resets)
        0.3995   slack (MET)
    slow FF hold: +8.9 ps, group clk_core
        Startpoint: u_dmrs_est/u_smooth/hs_wr_data[49]$_DFFE_PP_ (DMRS estimator)
        Endpoint: u_hstore/g_macro[9].u_ram/u_macro (H store)
        0.0089   slack (MET)
    shift SS setup: +346.9 ps, group clk_fast
        Startpoint: u_clk_rst/u_clk_mux/fast_on$_DFF_P_ (clocks and resets)
        Endpoint: u_clk_rst/u_clk_mux/u_fast_latch (clocks and resets)
        0.3469   slack (MET)
    shift SS hold: +27.2 ps, group scan_clk
        Startpoint: u_dmrs_est/u_smooth/half_select[29]$_DFF_P_ (DMRS estimator)
        Endpoint: u_dmrs_est/u_smooth/window[787]$_DFFE_PP_ (DMRS estimator)
        0.0272   slack (MET)
    shift FF setup: +399.5 ps, group clk_fast
        Startpoint: u_clk_rst/u_clk_mux/fast_on$_DFF_P_ (clocks and resets)
        Endpoint: u_clk_rst/u_clk_mux/u_fast_latch (clocks and resets)
        0.3995   slack (MET)
    shift FF hold: +8.9 ps, group scan_clk
        Startpoint: u_dmrs_est/u_smooth/hs_wr_data[49]$_DFFE_PP_ (DMRS estimator)
        Endpoint: u_hstore/g_macro[9].u_ram/u_macro (H store)
        0.0089   slack (MET)

Release run
-----------

``release-2.1``: ``signoff run signoff/agusan_slrx_eco2.toml --release -j 5``
in the same clone, on that layout, with its own ``--out``, started at
17:12 beside the last own checks and the DRC draws. It ended in SIGNOFF
PASS with the release bars in 63 minutes, the record equal, so it measured
the same layout as ``signoff-c05a439``::

    PASS  drc          3 of 3 items passed, 3245 s
    PASS  mutants      2 of 2 items passed, 3346 s
    PASS  sdc          32 of 32 items passed, 3747 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS agusan_slrx_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC draws
---------

``signoff run signoff/agusan_slrx_eco2.toml --only drc --seed N -j 2`` for
N of 1 to 4 on the layout of ``signoff-c05a439``, each with its own
``--out``, seeds 1 and 2 started at 16:28 and seeds 3 and 4 at 16:58. All
four passed with no marker of a judged rule (3,076, 3,046, 3,036 and
3,146 s). The unjudged markers, in the 14 or 15 rules that stock blocks
break too, were 76,016, 75,262, 76,622 and 79,800 (the default draw:
77,407). With the default draw the five draws checked 308 distinct windows
of the die's 726 (runs/drc_windows.py: 146, then 70, 54, 24 and 14 new
windows).

CI
--

``ci-c05a439``: ``CI=true bash .ci/run`` on a clean clone of c05a439 with
an empty HOME, from 15:47 to 16:23; ``make signoff`` of the release ran
beside it from 16:01. Exit 0 in 2,167 s (36.1 minutes). ``make ci`` now
prints each step's minutes from its start (build/ci/steps.txt, and the
flow's stages by their databases' dates)::

    flow build/synth/agusan_slrx.v          done at    0.2 min
    flow build/floorplan/2_5_scan.odb       done at    0.7 min
    flow build/place/3_2_detail.odb         done at    1.8 min
    flow build/cts/4_2_cts.odb              done at    8.3 min
    flow build/route/5_2_route.odb          done at   11.7 min
    flow build/eco/5_3_eco.odb              done at   12.9 min
    flow build/leakage/5_4_leakage.odb      done at   18.7 min
    flow build/final/agusan_slrx.def        done at   18.8 min
    step eco-synth               0.2 to    0.5 min,   0.3 min, exit 0
    step function                0.2 to    6.1 min,   5.8 min, exit 0
    step placed-checks           6.1 to    6.2 min,   0.1 min, exit 0
    step early                   6.2 to   11.7 min,   5.5 min, exit 0
    step final-checks           20.2 to   22.2 min,   1.9 min, exit 0
    step equiv                  20.2 to   25.4 min,   5.2 min, exit 0
    step final-sims             22.2 to   25.6 min,   3.4 min, exit 0
    step eco                    25.4 to   31.0 min,   5.6 min, exit 0
    step signoff-layout         20.2 to   33.9 min,  13.7 min, exit 0
    step eco-equiv              31.0 to   36.1 min,   5.1 min, exit 0
    step pin-tables             36.1 to   36.1 min,   0.0 min, exit 0

Synthesis took seconds, since the synthesis tool reuses its results for
the same input. The largest step of release 2.0's CI was sign-off's layout
run, 30.0 minutes (ci-4bdfdb7). Its report showed why: the nine scenes of
its slack check are timed one core each and its routing check runs in
tiles of two threads, and with the check lane's seven jobs they queued
behind each other while the flow's lane stood idle after the proof. It now
takes all cores but three once the final layout stands, and ran in 13.7
minutes. CI gained the patched copy's coverage and mutants (in the
function step, which left them out of the frozen sources' run), the ECO
and its proof; the flow lane's proof, ECO and second proof after the
final layout (15.9 minutes) bounded this run, 6 minutes over the
30-minute aim.

``ci-ca070c0``: the ECO then started beside the proof, without its GDS,
and sign-off's layout run and the proof started from the final DEF rather
than after the GDS and picture (commit ca070c0, which changes only CI's
targets). ``CI=true bash .ci/run`` on a clean clone of ca070c0 with an
empty HOME, alone on the machine: exit 0 in 1,548 s (25.8 minutes)::

    flow build/cts/4_2_cts.odb              done at    5.8 min
    flow build/route/5_2_route.odb          done at    8.6 min
    flow build/leakage/5_4_leakage.odb      done at   14.7 min
    flow build/final/agusan_slrx.def        done at   14.8 min
    step function                0.1 to    4.8 min,   4.6 min, exit 0
    step early                   4.8 to    9.3 min,   4.4 min, exit 0
    step final-checks           16.1 to   17.7 min,   1.6 min, exit 0
    step equiv                  15.2 to   19.0 min,   3.8 min, exit 0
    step eco                    15.2 to   19.4 min,   4.2 min, exit 0
    step final-sims             17.7 to   19.9 min,   2.2 min, exit 0
    step eco-equiv              19.4 to   23.6 min,   4.2 min, exit 0
    step signoff-layout         15.2 to   25.8 min,  10.6 min, exit 0

Part of the gain over ci-c05a439 is the quiet machine (the flow took 14.8
minutes instead of 18.8); the rest is the shorter chain after the final
DEF (10.6 minutes against 17.3). Sign-off's layout run is again the
longest step, bound by its routing check's tiles.
