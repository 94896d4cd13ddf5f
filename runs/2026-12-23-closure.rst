Closure: the two M4 rules, more DRC draws and make signoff
==========================================================

The whole sign-off run of the layout of commit a643f4e (runs/2026-12-23-signoff.rst) failed one
check, drc, with 247 markers of M4.S.2 (horizontal end-to-end spacing, 40 nm) and 32 of M4.W.5
(horizontal width, 44 nm). This record finds their cause, removes it, checks the layout in eight
more DRC draws and closes the block with ``make signoff`` on a clean clone.

Runs named here:

- ``drc-9904b85``: ``signoff run ... --only drc`` on the final layout built at commit 9904b85
  (the GDS writer as it was). The routed DEF has sha256 da04ebec...; every later run below reads
  the same DEF.
- ``drc-1f09855``: ``--only drc,lvs`` on the same DEF, streamed by the GDS writer of commit 1f09855.
- ``drc-seed1`` to ``drc-seed8``: ``--only drc --seed N`` on that GDS, each in its own output
  folder, four side by side at ``-j 2``.
- ``signoff-1f09855``: ``make signoff SIGNOFF_JOBS=7`` on a clean clone of commit 1f09855: every
  stage to GDS and the views, the whole sign-off with ``--record``, then the project's own checks.
  Its DEF is the same file (da04ebec...), and its GDS has the same geometry as the one the draws
  read (KLayout's layout comparison: identical).

Where the markers lay
---------------------

Each marker of ``drc-9904b85``'s drc/violations.txt was sorted by the macro outline it falls in.
All 279 lie inside an SRAM outline, at its pin edge; none lies in the block's own routing:

.. list-table::
   :header-rows: 1

   * - Rule
     - Under the marker
     - Markers
     - Shape that the deck refuses
   * - M4.S.2
     - fakeram_256x128 (grid buffer and H store), 48 nm inside the pin edge
     - 157
     - the 24 nm gap between a signal pin (x = 0 to 0.024 um in the macro) and the supply strap
       that starts at x = 0.048 um on the same track
   * - M4.S.2
     - fakeram_256x64 (weight memories)
     - 58
     - the same gap
   * - M4.S.2
     - fakeram7_128x64 (tap memories)
     - 32
     - the same gap
   * - M4.W.5
     - fakeram_256x64 u_weights/g_mem[0], rd_out[48] to rd_out[63] (x = 174.312 um,
       y = 189.1 to 193.5 um)
     - 32 (two edges of 16 pins)
     - an unread output pin, a lone 24 x 24 nm square: its net in the DEF holds the pin alone

Opened in the GDS, the marker at (174.36, 184.52) sits between the pin rd_out[32] of that memory
(174.312 to 174.336 um, M4 pin datatype) and the memory's VSS strap (174.360 to 190.984 um, the
same datatype); the router's wire ends on the pin at 174.336 um and is clean. The three memories'
LEFs all start their M4 supply straps at x = 0.048 um and their signal pins end at 0.024 um.

The script that drew them was the GDS writer, flow/gds.py. It read the DEF through KLayout's LEF
and DEF reader, which draws each LEF macro without a layout as its abstract: pins, and the supply
pins that run as straps across the array. Sign-off counts a cell with any metal as laid out, so
the memories were not black boxes and the abstract's own geometry was judged as the block's. That
is why the counts were the same (247 and 32) in every run while the grid, the port buffers and
every route changed: the macros and their abstracts stayed put.

Fix
---

The GDS writer now keeps each SRAM as an empty cell of its name (commit 1f09855), as the memories
have no layout here. Sign-off then treats them as black boxes: it draws their LEF pins into each
window and checks the block's metal against them, and leaves out markers among the abstract's own
pins. The writer fails if an SRAM cell keeps any shape (seen failing, with the three memories
named, when a copy of it left the clearing out). No cell or wire moved.

``drc-1f09855`` on the same DEF::

    PASS  lvs          7 of 7 items passed, 258 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
    FAIL  drc          3 of 5 items passed, 1328 s
            fail pending/rule/M4.S.2: nothing fails under the pending row agusan_slrx:drc:rule/M4.S.2: remove the row
            fail pending/rule/M4.W.5: nothing fails under the pending row agusan_slrx:drc:rule/M4.W.5: remove the row

Both rules fell to zero in the same 146 windows, and the two pending rows were removed.

DRC beyond the default draw
---------------------------

The draw favours windows that hold more wires, so the draws overlap. Windows and markers per
draw, from runs/drc_windows.py (which places each cut window on the die's 10 um grid by its
median via, and fails on a cut it can't place or a cell drawn twice in one draw; seen failing on a
folder without windows and on a draw with one window given twice). "Judged" counts markers of
rules that stock blocks do not break; the others are counted by sign-off and not judged.

Output of ``runs/drc_windows.py 216.864 325.35`` over the nine folders (the default draw of
``drc-1f09855``, then ``drc-seed1`` to ``drc-seed8``); every draw passed drc with no judged
marker, so every rule listed is one that sign-off counts and does not judge::

    default: 146 windows, 146 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 1, LIG.LISD.S.7 16, LIG.S.4-5 7514, LIG.SDT.S.8 10, M1.S.2 7543, M4.S.3 65, M4.S.4 23, M4.S.5 7034, M5.S.5 1548, V0.S.1 21, V1.S.4 26, V2.M3.AUX.2 8549, V4.M5.AUX.2 19982, V5.M6.AUX.2 22125, V6.M7.AUX.2 5044
    seed1: 146 windows, 72 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 1, LIG.LISD.S.7 16, LIG.S.4-5 7197, LIG.SDT.S.8 10, M1.S.2 7218, M4.S.3 82, M4.S.4 26, M4.S.5 6524, M5.S.5 1513, V0.S.1 23, V1.S.4 26, V2.M3.AUX.2 8442, V4.M5.AUX.2 20434, V5.M6.AUX.2 21064, V6.M7.AUX.2 4324
    seed2: 146 windows, 50 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 1, LIG.LISD.S.7 20, LIG.S.4-5 7140, LIG.SDT.S.8 11, M1.S.2 7163, M4.S.3 67, M4.S.4 23, M4.S.5 6687, M5.S.5 1608, V0.S.1 27, V1.S.4 25, V2.M3.AUX.2 8464, V4.M5.AUX.2 20237, V5.M6.AUX.2 22420, V6.M7.AUX.2 4758
    seed3: 146 windows, 25 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 2, GATE.S.1 11, LIG.LISD.S.7 8, LIG.S.4-5 6872, LIG.SDT.S.8 5, M1.S.2 6900, M4.S.3 81, M4.S.4 29, M4.S.5 6937, M5.S.5 1714, V0.S.1 16, V1.S.4 9, V2.M3.AUX.2 8642, V4.M5.AUX.2 20258, V5.M6.AUX.2 22452, V6.M7.AUX.2 4602
    seed4: 146 windows, 16 not in an earlier draw; markers per rule: LIG.LISD.S.7 12, LIG.S.4-5 8349, LIG.SDT.S.8 10, M1.S.2 8400, M4.S.3 56, M4.S.4 22, M4.S.5 6615, M5.S.5 1467, V0.S.1 22, V1.S.4 24, V2.M3.AUX.2 8920, V4.M5.AUX.2 19378, V5.M6.AUX.2 21166, V6.M7.AUX.2 4954
    seed5: 146 windows, 27 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 2, GATE.S.1 22, LIG.LISD.S.7 4, LIG.S.4-5 6540, LIG.SDT.S.8 7, M1.S.2 6542, M4.S.3 56, M4.S.4 22, M4.S.5 6642, M5.S.5 1542, V0.S.1 14, V1.S.4 17, V2.M3.AUX.2 8228, V4.M5.AUX.2 20620, V5.M6.AUX.2 22505, V6.M7.AUX.2 5210
    seed6: 146 windows, 9 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 2, LIG.LISD.S.7 20, LIG.S.4-5 7287, LIG.SDT.S.8 11, M1.S.2 7314, M4.S.3 75, M4.S.4 29, M4.S.5 7104, M5.S.5 1671, V0.S.1 27, V1.S.4 25, V2.M3.AUX.2 8917, V4.M5.AUX.2 20286, V5.M6.AUX.2 22486, V6.M7.AUX.2 4977
    seed7: 146 windows, 13 not in an earlier draw; markers per rule: GATE.S.1 22, LIG.LISD.S.7 24, LIG.S.4-5 7971, LIG.SDT.S.8 13, M1.S.2 7996, M4.S.3 77, M4.S.4 31, M4.S.5 6858, M5.S.5 1608, V0.S.1 29, V1.S.4 33, V2.M3.AUX.2 8775, V4.M5.AUX.2 20503, V5.M6.AUX.2 21950, V6.M7.AUX.2 4668
    seed8: 146 windows, 10 not in an earlier draw; markers per rule: GATE.ACTIVE.S.4 2, GATE.S.1 33, LIG.LISD.S.7 20, LIG.S.4-5 7673, LIG.SDT.S.8 15, M1.S.2 7676, M4.S.3 85, M4.S.4 27, M4.S.5 7000, M5.S.5 1568, V0.S.1 32, V1.S.4 41, V2.M3.AUX.2 8606, V4.M5.AUX.2 20116, V5.M6.AUX.2 22273, V6.M7.AUX.2 5434
    distinct windows: 368 of 726

In all, 368 of the die's 726 windows were checked, with no judged marker in any draw.

make signoff on a clean clone
-----------------------------

``signoff-1f09855`` took 65 minutes (the flow on 8 threads, 18 minutes; sign-off at ``-j 7``).
Excerpt of the whole run (every check's line)::

    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  bench        18 of 18 items passed, 89 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  crossings    12 of 12 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  macros       15 of 15 items passed, 541 s
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  parasitics   3 of 3 items passed, 743 s
    PASS  electrical   19 of 19 items passed, 744 s
    PASS  slack        66 of 66 items passed, 752 s
    PASS  corners      14 of 14 items passed, 768 s
    PASS  power        6 of 6 items passed, 1297 s
    PASS  rtl          7 of 7 items passed, 1434 s
    PASS  routing      6 of 6 items passed, 1755 s
    PASS  ir           2 of 2 items passed, 2007 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  constrained  26 of 26 items passed, 2192 s
    PASS  clocks       21 of 21 items passed, 2192 s
    PASS  exceptions   3 of 3 items passed, 2192 s
    PASS  sdc          32 of 32 items passed, 2193 s
    ...
    SIGNOFF PASS agusan_slrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks on the same layout (build/signoff/own.txt)::

    sign-off exit 0
    check-layout pass
    check-scan-final pass
    netsim-final pass
    modeswitch-final pass
    equiv pass
    signoff: SIGNOFF PASS and every own check passed

lock is not applicable in a clone that has no reference copy of the limits; ``signoff lock``
passes in the repository. record is not applicable because it compares nothing: the run wrote its
17 figures to runs/signoff.csv, which came out equal to the committed file. The goals include the
new outline goal: die area 70,557 um2 (at most 70,600).

Before and after
----------------

Before: the whole run ``signoff-a643f4e`` (runs/2026-12-23-signoff.rst) and ``drc-9904b85``; after:
``signoff-1f09855``. The fix changed the GDS alone, and sign-off times the DEF with its own
extraction, so the timing is the same to the last digit where both were recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS (registers and output ports) fast SS / TT / FF
     - +11.5 ps / not recorded / not recorded
     - +11.5 / +250.6 / +308.8 ps
   * - setup WNS (registers and output ports) slow and shift SS / TT / FF
     - +527.6 ps / not recorded / not recorded
     - +527.6 / +628.7 / +682.9 ps
   * - setup TNS, every mode and corner
     - 0 at SS
     - 0 (no negative slack anywhere)
   * - hold WNS, every mode, SS / TT / FF
     - +28.9 / not recorded / +11.5 ps
     - +28.9 / +19.6 / +11.5 ps
   * - hold TNS, every mode and corner
     - 0
     - 0
   * - M4.S.2 / M4.W.5 markers (default draw)
     - 247 / 32
     - 0 / 0
   * - static drop VDD / VSS
     - 1.22% / 1.22%
     - 1.22% / 1.22%
   * - clk_core skew, insertion FAST / SLOW (check-layout)
     - 25.2 ps, 351.2 / 341.5 ps
     - 25.2 ps, 351.2 / 341.5 ps
   * - SLVT share (check-layout)
     - 17.4%
     - 17.4% (20,731 of 119,252)
   * - verdict
     - SIGNOFF FAIL (drc)
     - SIGNOFF PASS

The flow's own timing of the final layout (build/final/timing.txt, its extraction) reads fast setup
+0.8 ps at SS, where sign-off's reads +11.5 ps; the flow's figure is the more cautious of the two
and stays positive.

Not checked
-----------

The other windows of the die (726 less 368) were not run through the deck. Sign-off's RTL match
leaves 1,559 of its 46,672 compare points to 20,000 random cycles; the project's equivalence proof
of the final netlist is complete (exit 0, 3,509 compare points), both with scan_en held at 0. The
SRAMs are black boxes: their inside is neither drawn nor checked, their timing is their typical
views and their power the specification's figures.
