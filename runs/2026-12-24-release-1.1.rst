Release 1.1
===========

Release 1.1 is the routed layout that ``make signoff`` built from a clean clone of commit
d594cd7. It carries the fix of finding V1 (commit 4ae1501), the clock path of NAND and inverter
pairs (run record of the clock phase attempts) and a routed hold repair margin of 10 ps. The commits
after d594cd7 up to commit c52a3fe add documents, records and the rows of signoff/pending; none of them
changes a file that the flow reads.

Runs
----

``signoff-d594cd7``: ``make signoff SIGNOFF_JOBS=7`` on a clean clone of commit d594cd7 with an
empty build folder, 96 minutes while the DRC draws and CI below shared the machine. The target
ends in error, as it must while clock-duty and modeswitch-timed fail. The flow built the same DEF as the scratch run
``phase-b4`` (equal SHA-256). Sign-off::

    SIGNOFF PASS agusan_slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (build/signoff/own.txt)::

    sign-off exit 0
    check-layout pass
    check-scan-final pass
    netsim-final pass
    modeswitch-final pass
    resets-final pass
    clock-duty FAIL, open in signoff/pending
    modeswitch-timed FAIL, open in signoff/pending
    views-check pass
    equiv pass

runs/signoff.csv was rewritten by this run and is committed as written.

``release-1.1``: ``signoff run signoff/agusan_slrx.toml --release -j 4`` in the same clone, on that
layout, with the locked limits in place, 70 minutes (4,194 s) while CI shared the machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  slack        84 of 84 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1799 s
    PASS  rtl          7 of 7 items passed, 2238 s
    PASS  gatesim      24 of 24 items passed, 2668 s
    PASS  clocks       21 of 21 items passed, 4104 s
    PASS  drc          3 of 3 items passed, 4119 s
    PASS  mutants      2 of 2 items passed, 4180 s
    PASS  record       19 of 19 items passed, 0 s
    ...
    SIGNOFF PASS agusan_slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure agreed with runs/signoff.csv (the record check), so the release run measured the
same layout as ``signoff-d594cd7``.

DRC draws: ``signoff run signoff/agusan_slrx.toml --only drc --seed N`` for N of 1 to 4 on the same
layout, each with its own ``--out``. All four passed with no marker of a judged rule. With the
default draw of ``signoff-d594cd7`` they checked 312 distinct windows of the die's 726
(runs/drc_windows.py: 146, then 67, 55, 26 and 18 new windows).

CI: a clean clone of commit d594cd7 with an empty HOME, ``CI=true bash .ci/run``, passed in
72 minutes (4,330 s) while the runs above shared the machine.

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
     - +17.4
     - +249.3
     - +306.2
     - +22.2
     - +14.6
     - +10.4
   * - SLOW
     - +324.8
     - +363.7
     - +384.3
     - +22.2
     - +14.6
     - +10.4
   * - SHIFT
     - +324.8
     - +363.7
     - +384.3
     - +22.2
     - +14.6
     - +10.4

The worst SLOW and SHIFT setup path is the clock mux's half-cycle check from fast_on into the fast
enable latch, which opens on the falling edge of clk_fast. Release 1.0 had +527.6 ps there from a
datapath, and the datapaths keep that margin. The worst hold at FF is the clock mux's gating check
from each enable latch to its NAND (+10.4 ps slow side, +11.2 ps fast side): latch and NAND share
one clock net, so the margin is the latch's delay less the 8 ps hold uncertainty. The next is a
register pair in the Doppler correlator (+12.8 ps). Release 1.0 had +11.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clk_core skew at SS (check-layout)
     - 25.2 ps
     - 38.9 ps
   * - Insertion from clk_fast / clk_slow at SS
     - 351.2 / 341.5 ps
     - 342.0 / 339.1 ps
   * - SLVT share of logic cells
     - 17.4%
     - 21.4% (24,890 of 116,054)
   * - Static drop at SS, VDD / VSS
     - 1.22% / 1.22%
     - 1.54% / 1.43%
   * - Power, sign-off workload at SS
     - 137.4 mW
     - 137.8 mW
   * - Die area
     - 70,557 um2
     - 70,557 um2
   * - Synthesized cells (sign-off size)
     - 93,802
     - 91,655
   * - Shortest clk_core phase at the registers, SS / FF
     - 449.0 / 465.6 ps
     - 469.1 / 471.6 ps
   * - Shortest phase at the mux output, SS / FF
     - not recorded
     - 473.7 / 474.8 ps

The synthesized netlist has 2,031 cells fewer than on commit 4ae1501, although only the clock mux
changed in the RTL. Synthesis mapped the datapath's arithmetic differently (1,832 fewer XOR and
XNOR cells and 810 fewer majority cells); why it did so was not traced. Sign-off's size check
counts 91,515 cells without buffers and ties.

Own checks
----------

Timed mode switch (``make modeswitch-timed``), rate case, eight switches::

    SS: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs
    SS: 0 output moves inside the output window, 0 bench failures
    SS: clock mux output shortest high 0.4737 ns, low 0.4787 ns; clk_core high 0.4719 ns, low 0.4804 ns
    FF: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs
    FF: 0 output moves inside the output window, 0 bench failures
    FF: clock mux output shortest high 0.4748 ns, low 0.4776 ns; clk_core high 0.4746 ns, low 0.4778 ns

The run fails only on the short phases. The switch windows give the same shortest phases as steady
running.

Clock duty (``make clock-duty``): shortest phase 469.05 ps (low) at the registers at SS and
471.57 ps (high) at FF, 473.67 / 474.76 ps at the mux output, the same as run ``phase-b3``.

views-check passes on the release views: every view reads back, the routed database in the
place-and-route tool (0.25.0, schema 0.139) equals the DEF, and every model arc lies
within its tolerance (largest difference -6.4 ps, SHIFT SS grid_ready late fall, limit 10.9 ps).

Reset sweep on the final netlist: 12 of 12 cases, 474 points. Scan shift: 34,469 bits, none
wrong. Four-state run: 0 unknown control outputs in 95,829 and 44,705 samples. Zero-delay mode
switch: 8 switches, every clk_core phase at least 476 ps.

Not run or not checked
----------------------

- clock-duty and modeswitch-timed stay open in signoff/pending: the 476 ps target is missed by
  up to 6.9 ps at the registers.
- The DRC deck judged 312 of 726 windows over five draws.
- Sign-off's RTL match leaves 1,569 of 47,089 compare points to 64 random runs of 20,000 cycles.
- No release run was made of commit 4ae1501.
