Agusan-SLRX integration notes
=============================

Agusan-SLRX is delivered as one flat hard block, ``agusan_slrx``, for the
ASAP7 kit. This page gives what chip integration needs beyond the ports and
registers of the interface specification.

Outline and pins
----------------

The block is a 3:2 rectangle with its long edge west, sized at 63%
utilization from the synthesized area (216.5 x 324.8 um at commit
b17a7b2; the figure is fixed at RTL freeze). Pins are on M4, on the die
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins, in order
   * - west, upper half
     - from under the grid-buffer band down to just above the middle
     - grid_valid, grid_ready, grid_first, grid_last, grid_sym[0..3],
       grid_data[0..63] (the FFT's order)
   * - west, lower half
     - from just below the middle down to the H-store band
     - llr_valid, llr_ready, llr_count[0..5], llr_last,
       llr_data[0..191] (the decoder's order, LLR 0 first)
   * - north, west third
     - AHB
     - ahb_* in name order
   * - north, middle third
     - clocks and resets
     - clk_fast, clk_slow, hclk, scan_clk, rst_n, hresetn
   * - north, east third
     - test
     - test_mode, scan_en, scan_in[0..15], scan_out[0..15]

The LLR pins sit in the lower half and the grid pins in the upper half,
so the routes from the FFT and to the decoder do not cross.

Clocks
------

clk_fast and clk_slow come from the two PLLs, hclk from the fabric and
scan_clk from the test controller. The block selects clk_core with its own
glitch-free mux at the die centre. The neighbours use identical muxes on
the same PLLs, so the grid and LLR ports are timed synchronous to clk_core
with budgets counted from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - FAST
     - SLOW
     - SHIFT
   * - grid_* and llr_ready, input delay
     - 380 ps
     - 815 ps
     - 5 ns
   * - llr_* and grid_ready, output delay
     - 430 ps
     - 915 ps
     - 5 ns
   * - ahb_*, input and output delay (hclk)
     - 1.2 ns
     - 1.2 ns
     - 5 ns

The clk_core tree is built for at most 380 ps of insertion from either PLL
pin, to balance with the neighbours. Every port is characterized with a
BUFx4 driver and a 5 fF load, and every port has its own buffer inside the
block.

Hand-off views
--------------

``make views`` writes the routed database's DEF and GDS, an abstract LEF,
a Liberty model of the block for each mode (FAST, SLOW, SHIFT) at SS and at
FF, the netlist, the SPEF of the final extraction and the constraints of
each mode as the layout tool reads them. Each Liberty model is written in
a session of its own, with one mode and one corner loaded, and without the
driving cell of the constraints, which would otherwise count into every
arc.

In the GDS each of the 26 SRAMs is an empty cell named after its macro
(fakeram_256x128, fakeram_256x64, fakeram7_128x64), placed as in the DEF:
the memories have no layout of their own here, and the chip's assembly
puts the memory layout in those cells. Their LEF abstracts are not drawn
into the GDS, since their M4 supply straps start 24 nm from the signal
pin on the same track, which the kit's DRC deck refuses (M4 end-to-end
spacing, 40 nm) and which is the memory's matter, not the block's.

Resets and rate switches
------------------------

rst_n and hresetn are asynchronous, active low, and must be held at least
100 ns. Either may be asserted alone (see the interface specification for
what each does). A rate switch is started by software through the RATE
register. It takes effect only between slots, after the open slot has
been received and its LLRs have left, and grid_ready stays low while the
clock moves. The FFT and the decoder must move to the same rate at the
same slot boundary.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS), ten of each at a
21.6 um pitch. M5 and M6 straps and the M1 and M2 rails lie below, and
every macro's M4 supply pins are joined by M5 straps over it. Macro power for analysis is 1.2 mW per 256x128, 0.7 mW
per 256x64 and 0.4 mW per 128x64 at 1.05 GHz. The drop limit of 3% per
rail is the block's own share.

Test
----

Sixteen scan chains, with the hclk flops on their own chain. scan_out is
zero unless test_mode is 1. With test_mode at 1, scan_clk clocks every
scan flop and both reset synchronizers are bypassed.
