First whole sign-off of the routed layout
=========================================

Three whole sign-off runs were made on routed layouts of the frozen RTL (commit 1fd2598), each
after the flow had been rebuilt with the fixes that the one before called for. The third, on the
layout of commit a643f4e, is the one that the README quotes.

Before sign-off
---------------

The first route (runs/2026-12-23-route.rst) read hold misses of up to 43.6 ps after extraction.
These came from the final stage, which defined its scenes after the extraction, so that the timer
had no parasitics for them. With the scenes read first, the same layout meets hold (+27.4 ps at
SS, +8.1 ps at FF). The SLVT share of 36.8% came from threshold swaps in setup repair. Repair now
keeps each cell's threshold voltage (``set_opt_config -keep_sizing_vt``, ``-skip_vt_swap``), and
the share is 17.4% with fast-mode setup still met. A repair stage on extracted parasitics
(``make eco``) follows detailed routing. On the last layout it mended a 0.7 ps setup miss that
global-route repair had left.

Run 1, layout of commit 256a621
-------------------------------

25 checks passed. Three failed::

    FAIL  electrical   fail port_buffers: 112 ports meet logic with no buffer or pad between
    FAIL  ir           fail drop/VDD: 3.4167 % (at most 3), 21.5 mV at clkbuf_5_12__f__017327_ (149.364, 323.19)
                       fail drop/VSS: 3.0059 % (at most 3), 18.9 mV at clkbuf_leaf_66__017327_ (105.894, 323.46)
    FAIL  drc          fail rule/M4.S.2: 247 of 'Min. horizontal spacing between M4 : 40nm'
                       fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm'
                       fail rule/V1.S.3: 224 of 'Min. corner-to-corner spacing between two V1 instances'

No port had been buffered on purpose. The worst drops lay in the top row, 7.3 um above the last M6
pair, where clock buffers drew their current along the M5 straps. Every V1.S.3 marker stood at an
M5 strap's x and beside a rail: a signal V1 corner to corner with the lone V1 of the strap's stack
down to M1, which the router's rules do not describe.

Fixes: placement buffers every port and the repairs keep those buffers; the grid gets M2 rails
joined to M1, and the straps reach the rails through M2, so that signal vias keep off the rails;
M6 pairs stand every 7.2 um instead of 10.8 um, 2.9 um in from both core edges.

Run 2, layout of commit b337634
-------------------------------

IR drop fell to 1.57% (VDD) and 1.29% (VSS), the first 35 DRC windows held no V1.S.3 marker, and
only the 16 scan_out ports still lacked a buffer: they are constant under the functional modes'
case analysis, which buffer_ports leaves alone. Each now gets a buffer of its own by
insert_buffer. The run was stopped after its IR result, and the next layout was signed off whole.

Run 3, layout of commit a643f4e
-------------------------------

27 checks passed and one failed. Every mode at both corners meets setup and hold, the clocks,
electrical, constraint, exception and SDC checks pass, the final netlist is proved equal to the
synthesized one and matched to the RTL, the bench passes on the synthesized and final netlists
from random starts, and routing, LVS, power and drop pass::

    PASS  slack        66 of 66 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 247 of 'Min. horizontal spacing between M4 : 40nm' at (174.36, 184.52) ...
            fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' at (174.31, 192.88) ...
            note: the deck ran on 146 of the die's 726 windows; --seed draws others
    SIGNOFF FAIL agusan_slrx (not signed off): 27 passed; failed: drc

The V1.S.3 markers are gone. The M4 markers stand where many M4 wires end side by side: first in
the pin-access region west of the weight memories (x = 174.3 um), and at short M4 pieces between
stacked vias. The router's own check of the filled layout finds no violation, so its rules miss
the deck's M4 end-to-end spacing and width. Both rules stand in signoff/pending. The run took
55 minutes at ``-j 8``; with ``--record`` it wrote runs/signoff.csv, which is committed as the
sign-off command wrote it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - setup, fast mode at SS
     - +21.8 ps
     - +11.5 ps
   * - setup, slow and shift at SS
     - passed
     - +527.6 ps
   * - hold at SS / FF, worst mode
     - +7.9 ps (worst scene)
     - +28.9 ps / +11.5 ps
   * - static drop VDD / VSS
     - 3.42% / 3.01%
     - 1.22% / 1.22%
   * - ports without a buffer
     - 112
     - 0
   * - SLVT share (check-layout)
     - 18.1%
     - 17.4%
   * - clk_core skew, insertion FAST / SLOW (check-layout)
     - 21.2 ps, 354.4 / 344.4 ps
     - 25.2 ps, 351.2 / 341.5 ps
   * - logic cells, utilization with macros
     - 118,973, 68.2%
     - 119,252, 68.2%

Surviving mutants
-----------------

Four of sign-off's 50 mutants survive the bench (28 of 30 and 18 of 20 are caught):

- 16, ``u_rate_seq.hold_req`` released as soon as the select moves. The rate sequencer's unit bench
  fails it ("hold released before the handover finished", seeds 1 to 3), and ``make test`` runs that
  bench. At the top level the old clock's gate closes within two of its edges after the select
  moves, while the early release needs an hclk edge and two core edges through the grid input's
  synchronizer, so it always lands on the new clock; only grid_ready and RATE_DONE move a few hclk
  cycles earlier, which the interface specification does not time.
- 8, the grid buffer's ``empty`` ignoring ``held``, and 101, ``busy_corr`` never set. Both reach only
  ``core_idle``, which feeds the hold acknowledge alone. With entries held, no output pair and
  nothing in flight, either the lane took a pair within its last 12 cycles and is busy, or the head
  pair waits for its weight set while the read sequencer is still active. From a correlated DMRS
  symbol's first RE until its class is ready, the span's data symbols are complete and unread, so
  the grid buffer's fill count is not zero.
- 93, ``op_slot`` loaded whenever the operation is not C1. It is read only for E1, which always
  follows E0, which follows either the start (where both versions load 0) or C1, and the slot bit
  cannot change between C0 and E0. The mutant loads the same value a cycle earlier.

Scratch probes of the twelve runs saw the mutated signals differ in up to 10,563 cycles (8),
2,761 cycles (101) and 1,908 E1 reads (93), with ``core_idle`` and the E1 operand never different.
These probes are not part of the repository.

Not checked
-----------

The DRC deck runs on a sample of windows (146 of the die's 726); other draws (``--seed``) were not
run. Paths through the macros are timed on their typical views alone, as sign-off notes. Power and
drop take the macros' power from the specification's figures.
