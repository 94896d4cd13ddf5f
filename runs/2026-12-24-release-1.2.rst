Release 1.2
===========

Release 1.2 is the routed layout that ``make signoff`` built from a clean clone of commit cd1392a.
It carries the clock gates of the memories and of three register groups, every clock gate in RVT
before the tree, the leakage recovery stage and the routed repair's move of cells that the router
can't reach (power record). The commits after cd1392a add documents, records, pending rows and
the CI recipes; none of them changes a file that the flow reads.

Runs
----

``signoff-cd1392a``: ``make signoff SIGNOFF_JOBS=7`` on a clean clone of commit cd1392a with an
empty build folder, started 16:35 and ended 18:30 while the DRC draws below shared the machine.
The routed repair's database equals that of the scratch run ``power-c3`` after its move (equal
SHA-256). Sign-off::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS agusan_slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include ``power_mw`` at most 124.0 (63.314). The project's own checks on the same
layout (build/signoff/own.txt)::

    sign-off exit 0
    check-layout pass
    check-scan-final pass
    netsim-final pass
    modeswitch-final pass
    resets-final pass
    clock-duty FAIL, open in signoff/pending
    modeswitch-timed FAIL, open in signoff/pending
    views-check FAIL
    equiv pass

views-check failed on the SHIFT SS model only and is now listed (below). runs/signoff.csv was
rewritten by this run and is committed as written.

``release-1.2``: ``signoff run signoff/agusan_slrx.toml --release`` in the same clone, on that
layout, with the locked limits in place and its own ``--out``. The first run, at ``-j 5``, was
ended by the kernel's out-of-memory killer after 47 minutes while CI, a DRC draw and the power
runs shared the machine; every check it had finished had passed (lock, design, size, placement,
structure, grid, equiv, crossings, lvs, electrical, parasitics, slack, corners, coverage, bench,
power, ir). The second run, at ``-j 4``, took 90 minutes (5,410 s) while CI shared the machine for
its first 3 minutes::

    PASS  slack        84 of 84 items passed, 1894 s
    PASS  gatesim      24 of 24 items passed, 3198 s
    PASS  drc          3 of 3 items passed, 4679 s
    PASS  sdc          32 of 32 items passed, 5396 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS agusan_slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure agreed with runs/signoff.csv (the record check), so the release run measured the
same layout as ``signoff-cd1392a``.

DRC draws: ``signoff run signoff/agusan_slrx.toml --only drc --seed N`` for N of 1 to 4 on the same
layout, each with its own ``--out``. All four passed with no marker of a judged rule. With the default draw of ``signoff-cd1392a`` they checked 312 distinct windows of the die's 726 (runs/drc_windows.py: 146, then 68, 55, 25 and 18 new windows). Two earlier draws, started on a scratch copy whose GDS
was older than its DEF, failed sign-off's GDS-against-database items and were discarded.

CI: a clean clone of commit 08d1608 with an empty HOME, ``CI=true bash .ci/run``, passed in
70 minutes (4,181 s) while the release run, a DRC draw and the power runs shared the machine. In
the new two lanes the function checks ended 6.5 minutes in, early sign-off 16 minutes in, the final
layout 30 minutes in (16 on a quiet machine), equiv 38 minutes in, and sign-off's layout checks
took the last 40 minutes (32 in release 1.1's run), which bound it. A first CI run on commit
6a3c491 stopped after 13 minutes at the placed slack check (-4.0 ps, now listed).

Figures
-------

Sign-off's slack, in ps, on parasitics that it extracts itself. TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - FAST
     - +14.9
     - +196.0
     - +273.3
     - +30.4
     - +17.9
     - +12.1
   * - SLOW
     - +337.8
     - +375.9
     - +396.0
     - +30.4
     - +17.9
     - +12.1
   * - SHIFT
     - +337.8
     - +375.9
     - +396.0
     - +30.4
     - +17.9
     - +12.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, sign-off workload at SS in FAST
     - 137.8 mW
     - 63.3 mW
   * - of which macros (with the specification's 27.6 mW)
     - 104.9 mW
     - 36.2 mW
   * - clock, sequential, combinational
     - 6.7, 14.1, 12.1 mW
     - 5.3, 11.0, 10.8 mW
   * - leakage
     - 4.9 mW
     - 4.3 mW
   * - clk_core skew at SS (check-layout)
     - 38.9 ps
     - 22.0 ps
   * - Insertion from clk_fast / clk_slow at SS
     - 342.0 / 339.1 ps
     - 375.4 / 364.9 ps
   * - SLVT share of logic cells
     - 21.4% (24,890 of 116,054)
     - 8.4% (10,174 of 120,458)
   * - Static drop at SS, VDD / VSS
     - 1.54% / 1.43%
     - 0.78% / 0.69%
   * - Die area
     - 70,557 um2
     - 70,557 um2
   * - Synthesized cells
     - 91,655
     - 93,918
   * - Shortest clk_core phase at the registers, SS / FF
     - 469.1 / 471.6 ps
     - 469.7 / 472.4 ps
   * - Shortest phase at the mux output, SS / FF
     - 473.7 / 474.8 ps
     - 475.5 / 475.2 ps

Power by mode and corner, in mW, from ``make power-modes`` on this layout (sign-off's workload
activity; SLOW at the same activity per cycle at the slow period) and ``make power-idle`` (sign-off's
power on the workload's last 375 ns, datapath idle). The release 1.1 figures are those of the power
baseline record.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1
     - Release 1.2
   * - FAST, SS
     - 137.8
     - 63.3
   * - FAST, TT
     - 143.3
     - 68.3
   * - SLOW, SS
     - 82.1
     - 47.0
   * - SLOW, TT
     - 84.1
     - 48.9
   * - FAST, SS, idle
     - 125.9
     - 46.5

Clock arrivals at the port registers, mean over the registers of each port group, on sign-off's
own extraction in ``signoff-cd1392a``, with 22.0 ps of skew and 375.4 ps and 364.9 ps of
insertion. The registers of each port group lay within 21.7 ps of its mean arrival (sign-off's
port skew), inside the 30 ps that sign-off allowed.

.. list-table::
   :header-rows: 1

   * - Clock at the port registers
     - SS
     - TT
     - FF
   * - clk_core in FAST, from clk_fast
     - 332 ps
     - 259 ps
     - 221 ps
   * - clk_core in SLOW, from clk_slow
     - 322 ps
     - 248 ps
     - 210 ps
   * - hclk
     - 177 ps
     - 135 ps
     - 112 ps
   * - scan_clk in SHIFT
     - 355 ps
     - 270 ps
     - 224 ps

Own checks
----------

Timed mode switch (``make modeswitch-timed``), rate case, eight switches::

    SS: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs
    SS: 0 output moves inside the output window, 0 bench failures
    SS: clock mux output shortest high 0.4755 ns, low 0.4769 ns; clk_core high 0.4743 ns, low 0.4781 ns
    FF: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs
    FF: 0 output moves inside the output window, 0 bench failures
    FF: clock mux output shortest high 0.4771 ns, low 0.4752 ns; clk_core high 0.4770 ns, low 0.4754 ns

The run fails only on the short phases, which are the same at the switches as in steady running.

Clock duty (``make clock-duty``): shortest phase 469.73 ps (high) at the registers at SS and
472.43 ps (low) at FF, 475.50 / 475.23 ps at the mux output.

views-check: every view reads back, and every model arc of FAST and SLOW at SS and FF and of SHIFT
at FF lies within its limit (largest 3.2 ps). The SHIFT SS model gives 176 input hold arcs 5.5 to
6.0 ps under the block's flat timing (limit 5.0 ps), on every clk_core input alike; the cause is
not traced, and the row views-check in signoff/pending gives the integration margin.

Equivalence: proved, 3,594 compare points. Reset sweep on the final netlist: 12 of 12 cases, 474
points. Scan shift: 34,469 bits, none wrong. Four-state and zero-delay mode-switch runs pass (every
clk_core phase at least 476 ps over 8 switches).

Not run or not checked
----------------------

- clock-duty and modeswitch-timed stay open: the 476 ps target is missed by up to 6.3 ps at the
  registers.
- views-check stays open on the SHIFT SS model.
- The placed timing at ideal clocks misses by 4.0 ps (placed-slack-setup-fast-SS); the final
  layout meets.
- The DRC deck judged 312 of 726 windows over five draws.
- Macro power is the views' clock energy plus the specification's figures, an estimate.
