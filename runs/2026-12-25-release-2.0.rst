Release 2.0
===========

Release 2.0 is the routed layout that ``make signoff`` built from a clean
clone of commit 4bdfdb7. It carries release 1.3's function with the class
override in the RTL, a new base layout on release 1.3's outline, pins and
pin order, and 116 spare groups (spares record). The commits after 4bdfdb7
add the layout picture's spare overlay, the bus unit bench's read-back of
CLASS and FORCE, documents and records; none of them changes a file that
the flow reads before the GDS. Release 1.3's ECO is retired from the
build. The ECO scripts in flow/ stay, made general, with a spare mode for
the next change.

Runs
----

``signoff-4bdfdb7``: ``make signoff SIGNOFF_JOBS=4`` on a clean clone of
4bdfdb7 with an empty build folder. The flow reached the views in about
40 minutes. A first invocation lost its sign-off run to the kernel's
out-of-memory killer (exit 137) while a CI run shared the machine; the
sign-off output folder was removed and ``make signoff`` ran again in the
same clone, with every stage up to date, from 10:52 to 12:21 for the
sign-off run while CI ran beside it::

    PASS  slack        84 of 84 items passed
    PASS  drc          3 of 3 items passed, 4820 s
    PASS  constrained  26 of 26 items passed, 5073 s
    PASS  exceptions   3 of 3 items passed, 5073 s
    PASS  sdc          32 of 32 items passed, 5073 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS agusan_slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include ``power_mw`` at most 124.0 (63.43). runs/signoff.csv
was rewritten by this run and is committed as written. The project's own
checks on the same layout (build/signoff/own.txt)::

    sign-off exit 0
    check-layout pass
    check-spares pass
    check-scan-final pass
    netsim-final pass
    modeswitch-final pass
    resets-final pass
    clock-duty FAIL, open in signoff/pending
    modeswitch-timed FAIL, open in signoff/pending
    views-check pass
    equiv pass

check-spares passed as in the spares record. The scan shift moved 34,989
bits through the 16 chains with none wrong, the spare registers included.
The four-state runs counted no unknown control output in 95,829, 44,705,
72,804 and 172,876 samples, and the reset sweep passed 12 of 12 cases.
Equivalence proved the final netlist equal to the RTL (EQUIVALENT, 3,594
compare points, 246 s). views-check read every view back, with a largest
model difference of 1.5 ps (SHIFT SS, llr_data[129]). The timed mode switch
was bit-exact over eight switches at SS and FF (2,917 of 2,917 beats, no
output move inside its window), but it measured clk_core's shortest phase
at 474.8 ps (high, SS) and 475.9 ps (low, FF) and the mux output's at
475.1 and 475.7 ps, so it stays in signoff/pending with clock-duty.

Sign-off figures, release 1.3 against release 2.0 (ps; TNS 0 in every
mode and corner of both):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, 1.3
     - Setup SS / TT / FF, 2.0
     - Hold SS / TT / FF, 1.3
     - Hold SS / TT / FF, 2.0
   * - fast
     - +14.8 / +194.3 / +272.9
     - +6.7 / +212.0 / +279.9
     - +30.4 / +17.9 / +12.1
     - +27.2 / +21.0 / +8.9
   * - slow
     - +337.8 / +375.9 / +396.0
     - +346.9 / +381.5 / +399.5
     - +30.4 / +17.9 / +12.1
     - +27.2 / +21.0 / +8.9
   * - shift
     - +337.8 / +375.9 / +396.0
     - +346.9 / +381.5 / +399.5
     - +30.4 / +17.9 / +12.1
     - +27.2 / +21.0 / +8.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - skew at SS
     - 22.1 ps
     - 36.5 ps
   * - insertion clk_fast / clk_slow
     - 375.4 / 364.9 ps
     - 374.1 / 364.0 ps
   * - shortest phase at the registers, SS / FF
     - 469.72 / 472.44 ps
     - 470.28 / 472.83 ps
   * - mux output, SS high / FF low
     - 475.50 / 475.23 ps
     - 475.06 / 475.70 ps
   * - SLVT share
     - 8.4% (10,186 of 120,749)
     - 8.7% (10,673 of 122,537)
   * - drop VDD / VSS
     - 0.78% / 0.69%
     - 0.88% / 0.88%
   * - power, fast mode at SS
     - 63.33 mW
     - 63.43 mW
   * - cell area
     - 15,594 um2
     - 16,030 um2

The mux output's high phase at SS is 0.44 ps shorter than release 1.3's,
beyond the 0.1 ps allowed for the new base layout; its cause and the
attempt that was not taken are in the spares record.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, as sign-off's
timing reports give them (runs/worst_paths.py on the run folder of
``signoff-4bdfdb7``; TNS 0 everywhere). The slow and shift setup figures
are the clock mux enable latch's half-cycle check, and the hold figures are
the same paths in every mode::

    fast SS setup: +6.7 ps, group clk_core
        Startpoint: u_lane[0].u_pipe/est_real[2][1]$_DFF_P_ (detection lane)
        Endpoint: u_lane[0].u_pipe/mf_common[0][25]$_DFF_P_ (detection lane)
        0.0067   slack (MET)
    fast SS hold: +27.2 ps, group clk_core
        Startpoint: u_dmrs_est/u_smooth/half_select[29]$_DFF_P_ (DMRS estimator)
        Endpoint: u_dmrs_est/u_smooth/window[787]$_DFFE_PP_ (DMRS estimator)
        0.0272   slack (MET)
    fast FF setup: +279.9 ps, group clk_core
        Startpoint: u_clk_rst/u_core_rst_sync/q$_DFF_PN0_ (clocks and resets)
        Endpoint: grid_ready (ports)
        0.2799   slack (MET)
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

Layout
------

``flow/pin_compare.py`` on the final DEF of the clean clone against
release 1.3's final DEF::

    pin_compare: same die, 402 pins with the same layers, shapes and places, same order on both edges

``make check-layout``::

    ok    SLVT 10673 of 122537 logic cells, 8.7% (at most 28%), LVT 32666, RVT 79198
    check_floorplan: 0 failed, 0 open and pending
    check-layout: north pins at the released places

Other figures of the targets
----------------------------

From sign-off's report of ``signoff-4bdfdb7`` and the own checks of the
same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
   * - sign-off power, fast mode at SS
     - 63.43 mW: macros 36.2, sequential 11.0, combinational 11.4, clock
       4.9, leakage 4.3 mW (the memories' part an estimate)
   * - static drop at SS
     - 0.88% on VDD (5.51 mV) and on VSS (5.55 mV)
   * - bench span of 5,088 REs, latency
     - 5,087 cycles (1.000 RE per lane per cycle), 28 cycles
   * - coverage, lines and branches
     - 99.03% and 97.55%
   * - mutants caught
     - 28 of 30 and 18 of 20, the same four survivors as release 1.3
   * - mode-switch run on the final netlist, zero delay
     - 8 rate switches, every clk_core phase at least 476 ps, LLRs
       bit-exact
   * - router violations
     - 0 (``make check-layout``)

Port arrivals
-------------

``arrivals-4bdfdb7``: ``flow/port_arrivals.tcl`` (target
``port-arrivals``) on the routed database and SPEF of this layout,
both equal to those of the clean clone, with two threads. It took 95 s
and 12.1 GB at its peak, and wrote the table of clock arrivals at the port
registers that the integration notes include. The mean clk_core arrival
over all registers in the fast mode at SS is 311.0 ps on the flow's
parasitics, and 316.0 ps in sign-off's report on its own extraction.
Sign-off's port skew on this layout puts every port register within
9.5 ps (SS) to 14.6 ps (FF) of the clk_core mean in the fast and slow
modes, within 4.4 ps of the hclk mean, and within 29.5 ps of the scan_clk
mean in the shift mode.

Release run and DRC draws
-------------------------

``release-2.0``: ``signoff run signoff/agusan_slrx.toml --release -j 5``
in the same clone, on that layout, with its own ``--out``, started at 12:21
beside the own checks and the DRC draws. It ended in SIGNOFF PASS with the
release bars in 80 minutes, the record equal, so it measured the same
layout as ``signoff-4bdfdb7``::

    PASS  drc          3 of 3 items passed, 3770 s
    PASS  mutants      2 of 2 items passed, 3805 s
    PASS  sdc          32 of 32 items passed, 4790 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS agusan_slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC draws: ``signoff run signoff/agusan_slrx.toml --only drc --seed N
-j 2`` for N of 1 to 4 on the same layout, each with its own ``--out``,
started at 11:44. All four passed with no marker of a judged rule (3,729,
3,639, 3,789 and 3,964 s). The unjudged markers, in the 14 or 15 rules
that stock blocks break too, were 75,954, 75,199, 76,483 and 79,727. With
the default draw of ``signoff-4bdfdb7`` the five draws checked 309
distinct windows of the die's 726 (runs/drc_windows.py: 146, then 70, 54,
25 and 14 new windows).

CI
--

``CI=true bash .ci/run`` on a clean clone of 4bdfdb7 with an empty HOME,
limited to ten cores (``taskset``), with the release's ``make signoff``
beside it: exit 0 in 3,045 s (51 minutes; aim 30). The placed timing in
the fast mode at SS was +17.8 ps, so the pending row
placed-slack-setup-fast-SS was removed. An earlier run on 4bdfdb7, beside the first ``make signoff``, ended in the
routing check of sign-off's layout run (``openroad exited with -9``, the
kernel's out-of-memory killer) after every other step had passed. A run on
c3dd725 was ended by hand once the insertion miss of f826457 was found. The
first run, on f826457, failed the bus unit bench, which still expected
CFG_DOPPLER to read back only IIR_SHIFT (fixed in c3dd725).
