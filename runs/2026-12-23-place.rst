First placement of the full RTL
===============================

The first run of the whole flow, synthesis to detailed placement, on the RTL as it stood once every
unit was in (hash of ``rtl/*.sv`` e4f4897ff98e). It fixed the floorplan's sizes and two faults in
the flow. It also showed that the fast mode misses setup in the lane.

Floorplan
---------

The core is sized from the synthesized cell area, 16,770 um2, and the macro area, 31,621 um2.
At 63% this gives a core of 76,813 um2. With a margin of 1.08 um (four rows, twenty sites) on every
side and a die height of 1.5 times its width, the die is 228.096 x 342.090 um and the core
225.936 x 339.930 um, at 63.01%.

The two stores fill the core's width in five facing pairs each. Two macros of a pair face each
other across a channel, and neighbouring pairs stand back to back, two halos (2 um) apart. The
channel is what is left of the width:

    channel = (225.936 - 10 x 16.72 - 4 x 2) / 5 = 10.10 um

A macro has 139 inputs on its pin edge, and about five hold buffers an input come to some
100 um2 a macro, so a 10 um channel along the 84 um edge holds the buffers of both macros at
under a quarter of its area and leaves the rest to pin access. The floorplan stops with an error
below 6 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (lower left, um)
     - Orientation
   * - grid buffer, 10 x fakeram_256x128
     - y = 256.77, x = 1.08 to 210.01 in pairs
     - MY, R0 (pins facing), read data south
   * - H store, 10 x fakeram_256x128
     - y = 1.08, same columns
     - R180, MX (pins facing), read data north
   * - weights and taps, two columns
     - x = 185.544 and 210.276, y = 116.1 to 204.6
     - R0, pins west

The grid pins take the west edge from 1 um above the middle of the die to 2 um under the grid
buffer's halo, at 1.008 um; the LLR pins take the span below the middle down to the H store, at
0.384 um. The north edge is cut in thirds: AHB, clocks and resets, test and scan.

Faults found and mended
-----------------------

Shift mode missed by 822 ps on two paths, rst_n to grid_ready and rst_n to llr_valid. These
outputs are gated by the asynchronously asserted core reset, so in shift a 5 ns input budget and
a 5 ns output budget meet on one combinational path in a 10 ns period. The tester holds both resets
released during shift, and the shift constraints now say so by case analysis.

The scan swap left 1,909 flops out as synchronizer stages, because it compared the flops' own clock
nets, and a flop behind a clock gate seemed to lie in another domain. It now follows each clock
back through gates and buffers to its root, and leaves out 10: 4 flops of the clock mux and three
two-stage synchronizers of plain flops (the reset-clearing ones have no scan twin anyway).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - shift setup WNS
     - -822.3 ps
     - +658.8 ps
   * - flops kept out of scan
     - 1,909
     - 10
   * - SLVT share of cells
     - 32.1% (leak price 0.04)
     - 21.0% (leak price 0.05)

Timing
------

At SS with placement parasitics and ideal clocks, before any timing repair:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - fast
     - -165.3
     - -193,409
     - +48.7
   * - slow
     - +531.8
     - 0
     - +48.7
   * - shift
     - +658.8
     - 0
     - +48.7

The worst fast paths run inside the lane, from the
reciprocal (``recip7``) to the gain registers (``gain9``), and synthesis already estimated the
clock missed by 298 ps. This is for the RTL to mend, since repair after placement will not find
165 ps on one pipeline stage.

Early sign-off
--------------

``signoff run signoff/agusan_slrx.toml --early build/place/placed.def`` ended SIGNOFF PARTIAL,
with every check that it runs passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 19 s
    PASS  constrained  26 of 26 items passed, 322 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    PASS  exceptions   3 of 3 items passed, 322 s
    PASS  sdc          32 of 32 items passed, 322 s

The floorplan check (``make check``) passed on this layout, and failed as it should on a copy of the
DEF with grid_first and grid_last swapped and one grid buffer macro turned from MY to R0.

Not checked
-----------

Clock tree, routing, DRC, IR drop and hold with real clocks are later stages. The scan chains are
not stitched: each SI pin carries its own flop's D net until then. The RTL changed several times
during the day, so the numbers above belong to the hash given.
