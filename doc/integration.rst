Agusan-SLRX integration notes
=============================

Agusan-SLRX is delivered as one flat hard block, ``agusan_slrx``, for the
ASAP7 kit. This page gives what chip integration needs beyond the ports and
registers of the interface specification.

Outline and pins
----------------

The block is a 3:2 rectangle with its long edge west, 216.864 x 325.35 um
(70,557 um2), with a core of 214.704 x 323.19 um. These are the figures of
the released layout (commit 1f09855), fixed at RTL freeze from 63%
utilization of the frozen netlist. The grid and LLR pins are on M4 on the
west edge, and every other pin is on M5 on the north edge. The interface
specification (section Pin order) gives the grid and LLR pins one by one.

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

Every port is characterized with a BUFx4 driver and a 5 fF load, and every
port has its own buffer inside the block.

The clk_core tree is built for at most 380 ps of insertion from either PLL
pin, to balance with the neighbours. On the released layout, with
parasitics extracted by sign-off, the clock arrives at the port registers
as follows (mean over the registers of each port group). The skew of
clk_core over all its flops is 25.2 ps at SS in both functional modes, and
its insertion from the PLL pins 351.2 ps (clk_fast) and 341.5 ps
(clk_slow).

.. list-table::
   :header-rows: 1

   * - Clock at the port registers
     - SS
     - TT
     - FF
   * - clk_core in FAST, from clk_fast
     - 319 ps
     - 249 ps
     - 212 ps
   * - clk_core in SLOW, from clk_slow
     - 309 ps
     - 238 ps
     - 201 ps
   * - hclk
     - 190 ps
     - 147 ps
     - 124 ps
   * - scan_clk in SHIFT
     - 335 ps
     - 260 ps
     - 219 ps

The spread of those arrivals is at most 10 ps for the clk_core ports and
2 ps for the AHB ports. With these budgets every mode meets its port
timing at every corner. The tightest port paths are the LLR outputs:

.. list-table::
   :header-rows: 1

   * - Check, worst port
     - FAST
     - SLOW
     - SHIFT
   * - output setup at SS (llr_data)
     - +145 ps
     - +710 ps
     - +4.3 ns (scan_out)
   * - output hold at FF (llr_data)
     - +57 ps
     - +57 ps
     - +57 ps

Paths that start or end at an SRAM are timed on the memories' typical
views, so their slack is an estimate at SS and FF.

Hand-off views
--------------

``make views`` writes the hand-off views from the final layout into
``build/views``. Each Liberty model of the block is written in a session of
its own, with one mode and one corner loaded. ``make views-check`` reads
every view back with the tool that chip integration uses (OpenROAD for the
abstract, layout and netlist, OpenSTA for the models and constraints,
KLayout for the GDS) and fails on any load error, missing file or
disagreement. The figures below come from ``make views-check`` run on the
views that ``make views`` wrote in the release clone at commit 949b251.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - Read back
   * - ``agusan_slrx.def``
     - Routed layout with fill, taps, decaps and the supply straps
     - The final stage, copied by ``make views``
     - Reads in OpenROAD with the kit's technology, cell and memory LEF.
       The die is 216.864 x 325.35 um at the origin. It holds 251,033
       instances (119,278 with signal pins, the others fill, tap and decap
       cells), 131,218 signal nets and 402 pins. The instance and net
       counts equal those of the netlist.
   * - ``6_final.odb`` (in ``build/final``)
     - Routed database
     - The final stage
     - Does not read in OpenROAD. It was written at database schema
       revision 0.139, and the installed OpenROAD reads up to 0.129.
       Integration must take the DEF instead.
   * - ``agusan_slrx.lef``
     - Abstract of the block
     - The layout tool's abstract writer, with occupied layers blocked, in
       the FAST and SS session
     - Reads in OpenROAD. The size is 216.864 x 325.35 um, equal to the
       die. All 402 pins match the DEF's pins in name, layer and rectangle:
       273 on M4 at the west edge, 127 on M5 at the north edge, and VDD and
       VSS as ten M7 straps each. Obstructions cover the whole die on M1 to
       M7, which are all the layers that the DEF routes on, and on the
       threshold-voltage layers.
   * - ``agusan_slrx.gds``
     - Layout stream
     - The GDS merge of the final stage, copied by ``make views``
     - Reads in KLayout with one top cell, ``agusan_slrx``. The bounding
       box is 0 0 216.864 325.35 um, equal to the die. It has 453 cells.
       The 26 memories are placed as empty cells of their macro's name (20
       fakeram_256x128, 4 fakeram_256x64 and 2 fakeram7_128x64), as
       intended.
   * - ``agusan_slrx.v``
     - Netlist, physical cells included
     - The final stage, copied by ``make views``
     - Reads and links in OpenROAD with 251,033 instances, 131,218 nets and
       400 ports (the DEF's pins without VDD and VSS). In OpenSTA the
       decap, fill and tap masters have no timing view and are read as
       empty boxes.
   * - ``agusan_slrx.spef``
     - Parasitics of the final extraction
     - The final stage, copied by ``make views``
     - Reads in OpenSTA against the netlist without a message in all six
       flat sessions (one for each mode and corner).
   * - ``agusan_slrx_fast.sdc``, ``agusan_slrx_slow.sdc``,
       ``agusan_slrx_shift.sdc``
     - Constraints of each mode, mapped to the netlist. Each port delay is
       referred to one register clock pin at the mean clock arrival.
     - Written from the SS session of each mode
     - Each reads in OpenSTA against the netlist without a message, with
       four clocks. Each file still holds the board's BUFx4 driving cell
       and 5 fF load. It also holds a zero drive on every input, which the
       model session added.
   * - ``agusan_slrx_<mode>_<corner>.lib``, six files
     - Timing model of the block for FAST, SLOW and SHIFT at SS and FF
     - The layout tool's model writer, one mode and one corner a session,
       with zero drive at the inputs
     - Each reads in OpenSTA as the cell of a wrapper netlist. Its arcs
       were compared with the block's port timing, as in the next table.

Each model was checked as follows. The model is instantiated in a wrapper.
Its clocks are propagated, so that the clock tree path arcs add the
insertion delay. Every data port is timed from or to an ideal edge of its
board clock (clk_core ports against the clock selected in the mode), with
zero input transition, a 5 fF output load and no clock uncertainty. The
block is timed the same way flat, from the netlist, the SPEF and the mode's
constraints without the port delays and the board drive, and with the
constraints' own derates. This gives the setup and hold constraint of each
input and the latest and earliest clock-to-output delay of each output,
for rise and fall. A model arc fails when it differs from the flat figure
by more than 5 ps or 2% of it, whichever is larger.

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs
     - Input arcs beyond tolerance, largest
     - Output arcs beyond tolerance, largest
     - Output delay, model over flat (late, early)
   * - FAST, SS
     - 1,500
     - 11, +14.7 ps (llr_ready hold fall, 180.7 against 166.0)
     - 944, -32.4 ps (llr_data[138] late rise, 648.3 against 680.8)
     - 0.9524, 1.0523
   * - FAST, FF
     - 1,500
     - 4, +7.1 ps (llr_ready hold fall, 152.0 against 144.9)
     - 944, -19.2 ps (llr_data[138] late rise, 387.3 against 406.4)
     - 0.9531, 1.0528
   * - SLOW, SS
     - 1,500
     - 10, +14.6 ps (llr_ready hold fall, 156.0 against 141.4)
     - 944, -31.5 ps (llr_data[138] late rise, 624.7 against 656.2)
     - 0.9524, 1.0523
   * - SLOW, FF
     - 1,500
     - 4, +7.1 ps (llr_ready hold fall, 135.7 against 128.6)
     - 944, -18.4 ps (llr_data[138] late rise, 371.7 against 390.1)
     - 0.9532, 1.0527
   * - SHIFT, SS
     - 1,568
     - 9, +11.8 ps (ahb_hsel hold rise, 123.9 against 112.1)
     - 1,008, -36.7 ps (scan_out[5] late rise, 710.3 against 747.0)
     - 0.9524, 1.0519
   * - SHIFT, FF
     - 1,568
     - 3, +5.2 ps (ahb_hsel hold rise, 113.1 against 107.9)
     - 1,008, -21.5 ps (scan_out[5] late fall, 417.9 against 439.4)
     - 0.9529, 1.0525

The input arcs agree except at six ports: ahb_hready, ahb_hsel,
ahb_htrans[1], ahb_hwrite, ahb_hwdata[22] and llr_ready. At these ports
the model asks for 5.0 to 14.7 ps more setup or hold than the block needs.
These errors are pessimistic. ahb_htrans[0] is not connected and has no arc
in either timing. In SHIFT, rst_n, hresetn and test_mode are held by case
analysis and have no arc in either timing.

Every output arc of every model is 4.7% to 4.8% short late and 5.2% to
5.3% long early. The model's clock-to-output arcs leave out the block's
on-chip variation derate (1.05 late and 0.95 early on cells and nets),
while its input arcs include it. At chip level these output arcs are
optimistic for both setup and hold, unless the chip's constraints derate
the block's cell by the same factors. With that derate applied to the
model at FAST and SS, every output arc agreed within tolerance (largest
difference -8.4 ps, llr_data[159] early rise). The SDC files carry the board's BUFx4 driving cell and 5 fF load, which the
chip replaces with its own. The models are released with
this finding open (views-check in the open items): until they are written
again with the derate in the output arcs, the chip must derate the block's
output arcs by 1.05 late and 0.95 early, and leave its input arcs as they
are.

No port's cone of logic contains a memory, so no figure in the two tables
rests on the memories' typical-only timing views, and none of them is an
estimate. The paths between the memories and the registers inside the block
are in no arc.

The following were not checked: the model's minimum period and minimum
pulse width arcs, and its clock tree path arcs on their own (they are
checked only through the port arcs); model tables away from zero input
transition and 5 fF load; pin capacitances and power; and the GDS shapes
against the DEF, beyond the top cell, the box and the memory cells.

In the GDS each of the 26 SRAMs is an empty cell named after its macro
(fakeram_256x128, fakeram_256x64, fakeram7_128x64), placed as in the DEF:
the memories have no layout of their own here, and the chip's assembly
puts the memory layout in those cells. Their LEF abstracts are not drawn
into the GDS, since their M4 supply straps start 24 nm from the signal
pin on the same track, which the kit's DRC deck refuses (M4 end-to-end
spacing, 40 nm) and which is the memory's matter, not the block's.

Resets
------

rst_n and hresetn are asynchronous and active low. Each must be held
for at least 100 ns, and either may be asserted alone. Each is released
through a two-flop synchronizer of its own domain, so the block leaves reset
on the second edge of clk_core (rst_n) or hclk (hresetn) after the pin
rises, and the first transfer may come in the next cycle. With test_mode
at 1 both synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the chip sees
   * - rst_n alone
     - grid_ready and llr_valid fall at once, and no LLRs leave for the
       interrupted slot. REs are taken and dropped until a committed
       configuration is taken at a slot start. clk_core keeps its rate,
       the memories keep their contents, and memory stores over AHB get
       ERROR while the core is in reset (STATUS.CORE_RESET).
   * - hresetn alone
     - the registers clear except RATE, and a pending commit is dropped.
       Traffic goes on with the configuration in force.
   * - both
     - power-on. clk_core returns to FAST through a normal handover once
       both have been low for eight hclk cycles.

Rate switch
-----------

The FFT, the block and the decoder change rate together at a slot
boundary. Software runs a switch as follows:

1. Write RATE.SLOW with the new rate. A write of the rate in force does
   nothing, and a write while STATUS.RATE_BUSY is set gets ERROR.
2. STATUS.RATE_BUSY rises. The open slot is still received and its LLRs
   leave. Then grid_ready stays low and the block moves clk_core to the
   other PLL. No clk_core phase is shorter than 476 ps.
3. Wait for STATUS.RATE_DONE (or its interrupt, with IRQ_EN bit 4). When it
   is set, STATUS.RATE_SLOW shows the new side, RATE_BUSY has fallen and
   grid_ready may rise again.
4. Clear RATE_DONE by writing 1 to it, and move the FFT and the decoder to
   the new rate before the next slot starts.

A configuration for the next slot may be committed before or during the
switch. Like any commit, it is taken at the first slot that starts after
clk_core has seen it, which is the first slot on the new clock.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS), ten of each at a
21.6 um pitch. M5 and M6 straps and the M1 and M2 rails lie below, and
every macro's M4 supply pins are joined by M5 straps over it. The drop limit
of 3% per rail is the block's own share. Sign-off's static analysis of the
released layout at SS, fed at the M7 pins, gives 1.22% on VDD and 1.22% on
VSS (7.7 mV).

Power on the sustained workload is 137.4 mW at SS in FAST, of which the
memories take 104.9 mW and leakage 4.7 mW. Both figures are estimates,
because the memories' power is taken from the specification (1.2 mW per
256x128, 0.7 mW per 256x64 and 0.4 mW per 128x64 at 1.05 GHz) and not from
a model.

Test
----

Sixteen scan chains, with the hclk flops on their own chain. scan_out is
zero unless test_mode is 1. With test_mode at 1, scan_clk clocks every
scan flop and both reset synchronizers are bypassed.
