Clock phase: two more attempts
==============================

clk_core's shortest phase on the layout of commit 4ae1501 was 451.3 ps at the registers at SS
(``make clock-duty``), against the specification's 476 ps. Every buffer and mux cell of the kit
falls more slowly than it rises, so each stage of the clock path shortens the low phase. One
attempt had been recorded (cell swaps in the trunk and tree of release 1.0, in a scratch session,
best 470.5 ps at SS, not adopted). Two more were made here, each as a full flow run from the same
RTL and settings at eight threads, and measured with ``flow/clock_duty.tcl`` (static timing of the
final layout, no derate), ``flow/clock_report.tcl`` and the flow's own timing report.

Attempt a: matched mux path (run ``phase-a``)
---------------------------------------------

The clock mux's two clock gates (ICG cells) and its OR become, per side, an enable latch that is
open while its clock is low and a NAND, and a third NAND combines the two gated clocks. The clk_core
test mux (an AO22) becomes a pair of NANDs as well. All five NANDs are NAND2x2 with the clock on
pin A, fixed side by side at the die centre so that each drives one NAND input. A rising and a
falling clock edge then each pass one falling and one rising stage from the gates to the tree. The
SDC holds the idle leg of the combining NAND at 1 instead of 0, and sign-off lists the two latches.

The clock unit bench passes (9 of 9 runs) and fails on a mux whose fast enable latch is replaced
by a wire (a 0 ps high phase at the first switch, all three seeds). On the layout of the best run
below, sign-off's structure and crossings checks pass, and the timed run sees no shorter phase at
the eight switches than in steady running.

The trunk that the tree builder puts between each board clock pin and its gate (two BUFx16f) still
adds 5 ps of distortion at SS, and the tree below the test mux 4 to 13 ps more.

Attempt b: attempt a with the tree swaps, built by the flow (runs ``phase-b``, ``phase-b3``)
--------------------------------------------------------------------------------------------

``flow/clock_pairs.tcl``, sourced right after the tree is built, takes the swaps of the first
attempt that helped most: the trunk buffer below each board clock pin and the buffer it drives
become inverter pairs (BUFx16f to INVx13), as do the two top levels of the clk_core tree below its
root (a buffer is turned only with every buffer it drives, so the polarity below is kept), and the
rest of the clk_core tree takes BUFx12f for BUFx16f. Run ``phase-b`` turned 11 buffers into
inverters and narrowed 21.

With the mux of attempt a, the tree builder balanced the enable latches and the mux flip-flops with
the registers, 250 ps behind their NANDs through a chain of 26 buffers. That left the gating check
from latch to NAND 124 ps at SS, which became the worst path of the SLOW and SHIFT modes (127 ps
against 527 ps on commit 4ae1501). The flow now clocks each side's flip-flops and latch from its
gate's clock net, as inside a clock gate cell, and removes the buffers that drove only them (run
``phase-b3``). Their inputs are asynchronous but for the paths among them. The worst SLOW and
SHIFT path is then the latch's own half-cycle check from fast_on, which the timer measures to the
latch's opening edge: 315.7 ps at SS in the flow's report.

A variant with the tree built from BUFx12f at most (root BUFx12f, no narrowing afterwards) gave
the same registers' figure within 0.5 ps and a skew of 40.5 ps, and was not taken further.

Results
-------

Shortest high and low phase in ps, fast mode, from static timing of each final layout. The mux
output is ``u_clk_rst/u_clk_mux/u_mux_or/Y``, clk_core is the test mux output
``u_clk_rst/u_core_tmux/Y``, and the registers are the 13,513 sinks of clk_core.

.. list-table::
   :header-rows: 1

   * - Layout
     - Mux output SS
     - Mux output FF
     - clk_core SS
     - clk_core FF
     - Registers SS
     - Registers FF
   * - commit 4ae1501
     - 485.0 / 467.4
     - 479.1 / 473.2
     - 489.0 / 463.4
     - 478.6 / 473.8
     - 493.4 / 451.3
     - 480.5 / 467.8
   * - a (``phase-a``)
     - 481.3 / 471.1
     - 480.0 / 472.4
     - 480.9 / 471.5
     - 479.8 / 472.6
     - 484.9 / 457.9
     - 481.2 / 467.4
   * - b (``phase-b``)
     - 473.4 / 479.0
     - 474.5 / 477.9
     - 473.2 / 479.2
     - 474.2 / 478.2
     - 473.6 / 469.6
     - 471.4 / 472.9
   * - b with the mux clocked from its gates (``phase-b3``, adopted)
     - 473.7 / 478.7
     - 474.8 / 477.6
     - 473.6 / 478.8
     - 474.5 / 477.9
     - 473.7 / 469.1
     - 471.6 / 472.4

The inverter pairs overshoot slightly: the mux output's distortion turns from +5.1 ps (a) to
-2.5 ps (b3) at SS, so its high phase is now the shorter. At the registers the spread between sinks
stays (-2.5 to +7.1 ps at SS, -4.6 to +3.8 ps at FF) and comes from the lower tree levels, whose
buffers and wires differ from sink to sink. With a 50% source only 0.38 ps of distortion keeps both
phases at 476 ps, so no choice of cells in the mux or trunk reaches the target at every register.

.. list-table::
   :header-rows: 1

   * - Figure (flow's reports)
     - commit 4ae1501
     - a
     - b
     - b3
   * - clk_core skew at SS
     - 24.7 ps
     - 29.2 ps
     - 40.7 ps
     - 38.9 ps
   * - Insertion from clk_fast / clk_slow at SS
     - 345.8 / 335.6 ps
     - 339.7 / 336.2 ps
     - 342.0 / 338.6 ps
     - 342.0 / 339.1 ps
   * - Setup FAST SS (flow)
     - +0.8 ps
     - +1.4 ps
     - +11.1 ps
     - +10.5 ps
   * - Setup SLOW and SHIFT SS (flow)
     - +527.2 ps
     - +126.8 ps
     - +128.0 ps
     - +315.7 ps
   * - Hold FF (flow)
     - +11.7 ps
     - +8.2 ps
     - +7.7 ps
     - +7.8 ps

Run b3 is adopted: its shortest phase at the registers is 17.8 ps longer at SS and 3.8 ps longer
at FF than on commit 4ae1501, and 0.5 ps shorter at SS than run b, which gives up 188 ps of SLOW
and SHIFT setup to the gating check. Skew, insertion delay, setup, hold and the SLVT share stay
within their targets (sign-off figures in the release record). The skew rises from 24.7 to 38.9 ps
because the swaps change delays after the tree was balanced.

The target is still missed, so clock-duty and modeswitch-timed stay open in signoff/pending with
the figures of the release layout.

Timed run on the layout of run b3
---------------------------------

``tools/timedsim.sh`` with the delay files of the layout, the neighbours' edges at clk_core's mean
register arrival after each mux output edge (verification notes, section Timed mode-switch run)::

    SS timed: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs
    SS timed: clock mux output, steady: shortest high 0.4737 ns, shortest low 0.4787 ns
    SS timed: clk_core, steady: shortest high 0.4719 ns, shortest low 0.4804 ns
    SS timed: 0 output moves inside the output window
    FF timed: 8 rate switches, 2917 of 2917 beats, 0 beat failures, 15960 of 15960 REs
    FF timed: clock mux output, steady: shortest high 0.4748 ns, shortest low 0.4776 ns
    FF timed: clk_core, steady: shortest high 0.4746 ns, shortest low 0.4778 ns
    FF timed: 0 output moves inside the output window

The switch windows give the same shortest phases. The simulated clk_core high phase at SS is
1.6 ps shorter than static timing's, a difference that was not traced. The only faults are the
short phases.

A first version of the neighbour model took the neighbours' edges from the board clock of the
selected rate. At switch 5 at FF it judged an llr_data move launched by the last clk_fast edge
against the clk_slow budget of the first clk_slow edge, which the block never sees as one cycle.
The neighbours now take clk_core's own edges at the mux output.
