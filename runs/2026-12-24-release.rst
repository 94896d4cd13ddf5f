Release 1.0 and the checks added for it
=======================================

Release 1.0 is the layout of commit 1f09855, recorded up to commit f99c2a9: the RTL frozen at
commit 1fd2598 and the routed layout that ``make signoff`` built from a clean clone of commit 1f09855 (runs/2026-12-23-closure.rst).
The release run read commit 949b251, whose layout is that one. The commits from 949b251 to f99c2a9
add documents, the pin tables, the picture script, the timed and reset runs and their wrappers,
and three rows of the project's own checks in signoff/pending; none of them changes a file that
the flow or sign-off reads.

Release run
-----------

``signoff run signoff/agusan_slrx.toml --release -j 8`` on a clean clone, with the locked limits
in place, took 37 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 360 s
    PASS  slack        66 of 66 items passed, 757 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1494 s
    PASS  gatesim      24 of 24 items passed, 1543 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2183 s
    PASS  record       19 of 19 items passed, 0 s
    ...
    SIGNOFF PASS agusan_slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure agreed with runs/signoff.csv (the record check), so the release run measured the
same layout as ``signoff-1f09855``.

What the project's own checks found
-----------------------------------

Three checks were added for the release. Each found a miss that sign-off does not measure.

Reset sweep (``make resets``, ``make resets-final``). 100 ns pulses of rst_n, hresetn and both
were placed every 0.9 ns across the commit, weight store, tap store and rate handshakes (474
points in 12 cases, from a random start state with a 100 ns power-on reset), each followed by a
bit-exact slot. 11 cases passed on the RTL and on the final netlist. In resets_store_bus,
hresetn asserted 3.6 or 4.5 ns after the WGT_HI address phase cleared the bus-side store
registers on the next hclk edge, while clk_core, which had already seen the synchronized
request, wrote them: word 0 of weight memory 0 became zero, and the next slot failed with 62
bench failures, the same on the RTL and the netlist. The tap store takes the same path. The
reset coverage table is in the verification notes, section Resets. The fix (design review V1)
follows the release.

Timed mode switch (``make modeswitch-timed``). SDF of the final layout at SS and FF annotated
all 119,272 cells and 347,247 of 347,499 wire delays. The rate case ran with three FAST-SLOW-FAST
round trips:

.. list-table::
   :header-rows: 1

   * - Corner
     - Net
     - Steady high / low
     - Around switches high / low
   * - SS
     - mux output
     - 486.4 / 466.0 ps
     - 486.4 / 466.0 ps
   * - SS
     - clk_core (test mux output)
     - 485.2 / 463.2 ps
     - 485.2 / 467.2 ps
   * - FF
     - mux output
     - 480.4 / 471.9 ps
     - 480.4 / 471.9 ps
   * - FF
     - clk_core (test mux output)
     - 479.0 / 471.1 ps
     - 479.0 / 471.1 ps

The switches add no shorter pulse. At FF all 2,917 LLR beats were bit-exact over 8 switches. At
SS the bench samples llr_valid on the falling board edge (476 ps), while the SS output arrives
about 505 ps after the rising edge, inside the port budget; the SS run therefore stopped at the
bench's watchdog after two switches, and the LLR compare at SS is unchecked. The zero-delay run
(``make modeswitch-final``) is unchanged and passes.

Clock duty (``make clock-duty``). Static timing of the same layout agrees with the simulation
within 0.1 ps at the mux output. At the registers the duty-cycle distortion is +18.8 to +27.2 ps
at SS and +5.3 to +10.6 ps at FF, so the shortest low phase is 449.0 ps at SS and 465.6 ps at FF.
Every buffer and mux cell of the path falls more slowly than it rises, by up to 3.5 ps at SS
(the BUFx16f buffers of both trees, the OR, the test mux). In a scratch session the best swaps
(inverter pairs in the trunk and tree, the clock gate in RVT, a smaller test mux, BUFx12f for
BUFx16f) brought the shortest phase to 470.5 ps at SS and 471.2 ps at FF. With a 50% source,
both phases of at least 476 ps leave 0.38 ps of distortion for the whole path at both corners,
while the sinks alone spread over 7 ps, so no cell choice meets the target. It needs a
duty-cycle correction stage or a source duty that covers the distortion (about 52.5% high at SS
in this layout). Both timed checks stand in signoff/pending.

Hand-off views (``make views-check``, on the views of the release clone). The DEF, abstract
LEF, GDS, netlist, SPEF and the three SDC files read back and agree (402 pins equal in name,
layer and shape; 251,033 instances and 131,218 nets in both DEF and netlist; the 26 SRAMs as
empty cells in the GDS). Two findings: every Liberty model's output arcs lack the constraints'
5% OCV derate (0.952 of the flat late delay, -32.4 ps at llr_data[138] at FAST SS, and 1.052 of
the flat early one; with the derate applied, all agree within tolerance), and six input ports ask
5 to 14.7 ps more setup or hold than the block needs, on the safe side. The routed database,
written at schema 0.139 by the place-and-route tool, does not read in the installed OpenROAD
(0.129), so integration takes the DEF. The check fails on these, and views-check stands in
signoff/pending. The check was seen failing on a doctored copy (LEF removed, one setup arc
raised by 30 ps).

Open at the release
-------------------

- resets, resets-final: the bus reset during a store (fixed after the release, V1).
- modeswitch-timed, clock-duty: clk_core phases under 476 ps from the clock path's duty-cycle
  distortion.
- views-check: the Liberty models' output derate and the routed database's schema.
- The LLR compare of the timed run at SS.
- The DRC deck ran on 368 of the die's 726 windows.
- Paths through the SRAMs are timed on typical views, and their power is the specification's
  figure, so those figures are estimates.
- Mutant 16 (the rate hold released as soon as the select moves) survives the top-level bench.
  Looked at again for this release: its only effect at the ports is that grid_ready rises and
  RATE_DONE is set a few hclk cycles earlier, and the interface specification gives neither a
  minimum time, so there is nothing that the specification can state and the bench check without
  timing the implementation. The written argument stands (runs/2026-12-23-signoff.rst), and the
  rate sequencer's unit bench catches it.
