Agusan-SLRX integration notes
=============================

Agusan-SLRX is delivered as one flat hard block, ``agusan_slrx``, for the
ASAP7 kit. This page gives what chip integration needs beyond the ports and
registers of the interface specification.

Release 2.3 mends a fault of release 2.2 around hresetn: a slot whose
first RE the port accepted after clk_core had seen a commit, and which
still waited in the input buffer when hresetn dropped that commit, could
take the next set committed, after it had started. A slot now claims a
set only with the request that clk_core had seen when its first RE was
accepted (interface specification, Resets). The change is in metal and
vias only on release 2.2's layout: 2 spare inverters and 2 spare NOR2
gates in the input port's logic, with no cell added, moved or removed and
the fill unchanged. The routing of 10 nets changed, so the hand-off views
are written again, and the spare map marks the cells that the three
changes used.

Release 2.2 changes which slot takes a committed configuration: the first
slot whose first RE the port accepts after clk_core has seen the COMMIT
(interface specification, Requests that meet). Release 2.1 gave the set to
a slot whose first RE was accepted before the COMMIT but still waited in
the input buffer, behind a stalled decoder or through a rate switch, and
decoded that slot with the new set. The change is in metal and vias only
on release 2.1's layout: 3 spare registers and 29 spare gates in the
input port's logic, with no cell added, moved or removed and the fill
unchanged. The outline, the pins, their order and every cell's place are
release 2.0's. The routing of 69 nets changed, so the hand-off views are
written again, and the spare map marks the cells that both changes used.

Release 2.1 added STATUS[8] STORE_ERR and its enable IRQ_EN[8] (interface
specification, STATUS) as a change in metal and vias only on release 2.0's
layout: 2 spare registers and 20 spare gates, wired to the AHB slave, with
no cell added, moved or removed and the fill unchanged. The outline, the
pins, their order and every cell's place are release 2.0's. A weight or tap
store that ends with ERROR because the core is in reset now leaves
STORE_ERR set, and with IRQ_EN[8] raises ahb_irq, so a bridge that posts
writes no longer loses that error unseen. IRQ_EN written with all ones now
reads back 0x196. The routing of 51 nets changed, so the hand-off views are
written again, and the spare map marks the cells that the change used.

Release 2.0 is a new layout of release 1.3's function. For integration the
outline, the pins and their order are those of release 1.3 (the final DEFs
agree in die, every pin's layer, shape and place, and the order on both
edges). CFG_DOPPLER keeps CLASS [6:4] and FORCE [8], added in release 1.3
(interface specification, register table), which hold the Doppler class at
a chosen value for lab, drive and fixed-Doppler conformance runs. Both
reset to 0. The standard cells, the clock tree and the routing are new, so
the hand-off views are written again, and the layout carries spare groups
for later metal-only changes (Spare cells, below).

Outline and pins
----------------

The block is a 3:2 rectangle with its long edge west, 216.864 x 325.35 um
(70,557 um2), with a core of 214.704 x 323.19 um. These are the figures of
every release (layouts of commits 1f09855, d594cd7, cd1392a, through the
ECO a25e7d4, and 4bdfdb7), fixed at
RTL freeze from 63% utilization of the frozen netlist. The grid and LLR pins are on M4 on the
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
with budgets counted from the mean clock arrival at the block's registers:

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
pin, to balance with the neighbours. The tree holds 42 clock gates: one in
each of the 26 memory wrappers, enabled by the memory's ce, one on each of
three register groups (the DMRS smoothing queue and window and the LLR skid
buffer), and 13 in the lane. All of them are RVT cells, chosen before the
tree is built, so the tree balances the gated registers with the others.

On the layout of release 2.3 the skew of clk_core over all its sinks, the
13,719 flops and the 26 memories' clock pins, is 36.5 ps at SS in both
functional modes; the memories arrive 5.2 to 26.0 ps after the flops' mean,
inside the flops' spread. Its insertion from the PLL pins is 374.2 ps
(clk_fast) and 364.0 ps (clk_slow) (``make eco4-check-layout`` in the clean
clone of 725e695; release 2.2: 36.5, 374.1 and 364.0 ps).

The clock arrives at the port registers as in the table below, from the
run arrivals-43465ef on release 2.3's routed database and extracted
parasitics (``make eco4-port-arrivals``), equal to release 2.2's
(arrivals-b04bff0) in every figure. Release 2.1's (arrivals-c05a439)
differ by at most 0.2 ps; the two spare registers that release 2.1 wired
to the bus joined the AHB inputs (599 registers, 597 before), and release
2.2's three lie behind the input buffer, in no port group (release 2.3
adds no register). Each figure is
the arrival of the rising edge at a register's
clock pin after the edge at the board clock pin, midway between early and
late, given as the mean over the registers of a group with the earliest
and latest in parentheses. A port group's registers are those that its
ports reach, or are reached from, through logic alone. The row of every
register gives the mean over all the clock's registers but the memories
and clock gates, which is the reference that the port budgets are counted
from. In SHIFT, scan_clk drives both roots, so every group is timed from
it. The table is generated by ``flow/port_arrivals.tcl`` and is redone for
each release.

.. include:: port_arrivals.rst

Sign-off extracts its own parasitics, on which the arrivals come out a few
picoseconds later (316.0 ps for every clk_core register in FAST at SS
against 311.0 ps above). Its port skew check puts every port register
within 14.6 ps of its clock's mean arrival in FAST and SLOW and within
29.5 ps in SHIFT (run signoff-725e695, as signoff-b04bff0).

With these budgets every mode meets its port timing at every corner. The
tightest port paths are as follows:

.. list-table::
   :header-rows: 1

   * - Check, worst port
     - FAST
     - SLOW
     - SHIFT
   * - input setup at SS
     - +108 ps (llr_ready)
     - +364 ps (ahb_haddr[11])
     - +3.6 ns (scan_en)
   * - output setup at SS
     - +56 ps (llr_data[63])
     - +621 ps (llr_data[63])
     - +4.3 ns (llr_data[63])
   * - input hold at FF
     - +45 ps (grid_data[41])
     - +45 ps (grid_data[41])
     - +29 ps (ahb_hwdata[23])
   * - output hold at FF (llr_valid)
     - +57 ps
     - +57 ps
     - +56 ps

Paths that start or end at an SRAM are timed on the memories' typical
views, so their slack is an estimate at SS and FF.

Hand-off views
--------------

``make views`` writes the hand-off views from the final layout into
``build/views``. Each Liberty model of the block is written in a session of
its own, with one mode and one corner loaded and without the board's driving
cell. ``make views-check`` reads every view back with the tool that chip
integration uses (OpenROAD for the abstract, layout and netlist, OpenSTA for
the models and constraints, KLayout for the GDS) and reads the routed
database with the place-and-route tool that wrote it. It fails on any load
error, missing file or disagreement. The figures below come from
``make eco4-views-check`` on the views of release 2.3, in ``make signoff``
on the clean clone of commit 725e695. Release 2.3's views are written again
from the ECO layout; beside the new logic they differ from release 2.2's
only in the routing of 10 nets, and every model arc moved by less than the
tolerance.

The models treat the on-chip variation derate of the block's constraints
(0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAMs) as
follows:

- The setup and hold arcs of the inputs include the derate of the data and
  clock paths inside the block. The chip's derate cannot reach these paths,
  because each check arc holds them as one figure.
- The clock-to-output arcs and the clock tree path arcs hold the block's own
  delays, without derate. The chip derates them as it derates its own cells
  (``set_timing_derate -cell_delay``, early and late, on the block's cell
  too).

With the block's own factors applied in this way, each model arc equals the
block's flat timing under its own constraints, within the differences given
below. The chip's derate thus stays in the chip's hands for every delay
that the chip times, and the block's derate stays on the paths that only
the block can see.

The routed database ``6_final.odb`` is written at database schema revision
0.139, as the place-and-route tool prints it. An OpenROAD release must read
that revision to open it. The installed OpenROAD (26Q2) reads up to 0.129
and refuses the file (``incompatible database schema revision 0.139 >
0.129``). Integration with such a release takes the DEF, which holds the
same layout.

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``agusan_slrx.def``, routed layout with fill, taps, decaps and supply
       straps
     - OpenROAD 26Q2, with the kit's technology, cell and memory LEF
     - Die 216.864 x 325.35 um at the origin. 251,894 instances (122,563
       with signal pins, the others fill, tap and decap cells), 132,377
       signal nets (release 2.2: 132,373) and 402 pins, equal to the
       netlist's counts.
   * - ``6_final.odb`` (in ``build/eco4/final``), routed database
     - The place-and-route tool 0.25.0
     - Schema revision 0.139. 251,894 instances, 132,377 signal nets, 402
       pins and the die, all equal to the DEF.
   * - ``agusan_slrx.lef``, abstract
     - OpenROAD 26Q2
     - 216.864 x 325.35 um, equal to the die. All 402 pins match the DEF's
       in name, layer and rectangle: 273 on M4 at the west edge, 127 on M5
       at the north edge, and VDD and VSS as ten M7 straps each.
       Obstructions cover the die on M1 to M7, every layer that the DEF
       routes on, and on the threshold-voltage layers.
   * - ``agusan_slrx.gds``
     - KLayout 0.30
     - One top cell, ``agusan_slrx``, with the die as its bounding box and
       442 cells. The 26 memories are empty cells of their macro's name (20
       fakeram_256x128, 4 fakeram_256x64, 2 fakeram7_128x64).
   * - ``agusan_slrx.v``, netlist with the physical cells
     - OpenROAD 26Q2
     - Links with 251,894 instances, 132,377 nets and 400 ports (the DEF's
       pins without VDD and VSS). OpenSTA reads the decap, fill and tap
       cells as empty boxes.
   * - ``agusan_slrx.spef``
     - OpenSTA
     - Reads without a message in all six flat sessions.
   * - ``agusan_slrx_<mode>.sdc``, three files
     - OpenSTA
     - Each reads without a message, with four clocks. Each holds the
       derates and the 5 fF board load, and no driving cell. Each port
       delay is referred to one register clock pin at the mean arrival.
   * - ``agusan_slrx_<mode>_<corner>.lib``, six files
     - OpenSTA, as the cell of a wrapper netlist
     - Compared with the block's port timing, as in the next table.

Each model is instantiated in a wrapper. Its clocks are propagated, and its
delay arcs take the block's derate as described above. Every data port is
timed from or to an ideal edge of its board clock (clk_core ports against
the clock selected in the mode), with zero input transition, a 5 fF output
load and no clock uncertainty. The block is timed the same way flat, from
the netlist, the SPEF and the mode's constraints without the port delays and
the board drive, with the constraints' derates. This gives the setup and
hold constraint of each input and the latest and earliest clock-to-output
delay of each output, for rise and fall. A model arc fails when it differs
from the flat figure by more than 5 ps or 2% of it, whichever is larger.

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs
     - Largest input difference
     - Largest output difference
     - Beyond tolerance
   * - FAST, SS
     - 1,500
     - +0.8 ps (ahb_haddr[10] setup rise)
     - +1.3 ps (llr_data[129] late fall)
     - 0
   * - FAST, FF
     - 1,500
     - +0.3 ps (ahb_haddr[11] setup rise)
     - +1.0 ps (llr_data[57] late rise)
     - 0
   * - SLOW, SS
     - 1,500
     - +0.8 ps (ahb_haddr[10] setup rise)
     - +1.4 ps (llr_data[129] late fall)
     - 0
   * - SLOW, FF
     - 1,500
     - +0.3 ps (ahb_haddr[11] setup rise)
     - +1.0 ps (llr_data[77] late rise)
     - 0
   * - SHIFT, SS
     - 1,568
     - +1.0 ps (ahb_haddr[10] setup rise)
     - +1.5 ps (llr_data[129] late fall)
     - 0
   * - SHIFT, FF
     - 1,568
     - +0.5 ps (ahb_haddr[11] setup rise)
     - +0.8 ps (llr_data[52] late rise)
     - 0

The place-and-route tool can time the inputs of a gate that carry one signal
as switching together, while sign-off times them one at a time. The models
are written with the latter. On the views of commit 4ae1501, with the
former, ten input arcs at six ports
asked up to 21.8 ps more setup or hold than the flat timing (ahb_hsel hold
fall at FAST and SS, -23.4 ps against -45.2 ps).

In SHIFT, test_mode, rst_n and hresetn are held by case analysis. OpenSTA
still counts the slew of a held gate input into the gate's output slew,
while the model writer does not. A held input cannot switch, so the model
is right, and the block's flat timing in ``make views-check`` cuts the
timing arcs out of held pins, as the model writer does. On release 1.2 the
held test_mode net, with a slew of 119.7 ps at SS, had delayed the scan_clk
edge at every clk_core register by 5.7 ps in the flat timing, so that the
SHIFT models at SS seemed to ask 5.5 to 6.0 ps less hold at 88 inputs than
the flat timing. With the arcs cut, every model of release 1.2 and of
release 1.3 agrees with the flat timing within 1.5 ps. The SHIFT models
give the hold of the grid and LLR inputs, scan_en and scan_in[1] to
scan_in[15] as before (143.1 ps rise and 148.6 ps fall at grid_data[0] at
SS, at zero transition on release 1.2), and these are the block's hold
requirements. No hold margin beyond them is needed at these inputs.
Sign-off's own timing of the block keeps OpenSTA's reading, which is the
safe side by up to 6 ps in SHIFT at SS. ahb_htrans[0], which is not
connected, has no arc in any mode.

On the views of commit 4ae1501, a model with one arc changed by 20 ps
(llr_data[138] late rise at FAST and
SS) fails the check with a difference of +20.5 ps against a limit of 12.0
ps.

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

Spare cells
-----------

From release 2.0 the layout holds 116 spare groups on a 16 um grid over the
standard-cell band (specification, Floorplan). ``make views`` writes the spare
map ``agusan_slrx_spares.csv`` beside the other views, one row for each spare
cell: group, instance, master, place, orientation, clock domain, clock leaf
net of each register, and tie net.

A metal-only change may use these cells and nothing else of the base layers:

- Any spare gate or buffer. Its inputs are tied to its group's TIEHI or
  TIELO net and its output is open. The change moves the inputs that it
  uses onto their new nets and leaves the others tied.
- A spare register, on its domain's scan chain with D tied low and its
  clock on an ungated leaf (hclk for the four groups nearest the AHB slave,
  clk_core for the rest). The change rewires D and QN only, so the clock
  and scan wiring stay. A used register keeps its instance name and takes
  the RTL register's next state at D. Its QN net, which carries the
  complement, keeps its name.
- The TIEHI and TIELO cells as constant sources.

Every open spare output has a free M2 via landing on the routed layout,
which ``make check-spares`` checks together with the count, cell mix,
spacing, ties, dont_touch, clock leaves and chains. No spare cell may move
or change its master, since that changes the base layers.

Release 2.1 used 22 spares: both registers of group g063 and gates of
g052, g062, g063, g074 and g106 (ECO record of release 2.1). Release 2.2
used 32 more: three registers of g060 and g061 and gates of g050, g051,
g060, g061, g062, g070, g071 and g072 (ECO record of release 2.2).
Release 2.3 used 4 more: two inverters of g060 and g071 and two NOR2 of
g060 and g061 (ECO record of release 2.3). The spare map gives, for each
used cell, the change that took it and the cell's name in its edit;
``make eco4-check-spares`` judges the used cells as connected cells and
the free ones as release 2.0's check does. 2,726 spares stay free, among
them 227 registers, 342 NAND2, 337 NOR2, 220 AO22, 219 AOI22, 231 OAI22,
232 XOR2, 224 INV and 694 BUFx4f, and all 2,499 free outputs keep their
M2 landing.

Resets
------

rst_n and hresetn are asynchronous and active low. Each must be held
for at least 100 ns, and either may be asserted alone. Each is released
through a two-flop synchronizer of its own domain, so the block leaves reset
on the second edge of clk_core (rst_n) or hclk (hresetn) after the pin
rises. The AHB slave takes an address phase in the first hclk cycle after
that; grid_ready rises in the second clk_core cycle after it, so an RE
offered at once is taken a cycle later. With test_mode at 1 both
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the chip sees
   * - rst_n alone
     - grid_ready and llr_valid fall at once, and no LLRs leave for the
       interrupted slot. REs are taken and dropped until a committed
       configuration is taken at a slot start. clk_core keeps its rate,
       the memories keep their contents, and memory stores over AHB get
       ERROR while the core is in reset (STATUS.CORE_RESET) and, from
       release 2.1, set STORE_ERR, which keeps its value through rst_n.
       A commit pending at the reset stays pending until the first slot
       start after the release takes it.
   * - hresetn alone
     - the registers clear except RATE, and a pending commit is dropped.
       Traffic goes on with the configuration in force; a slot that had
       claimed the dropped set and still waits in the input buffer may
       run on either set, and a set committed after the reset goes to a
       later slot. A rate switch
       whose clock select has not moved is abandoned; one whose select has
       moved completes without RATE_DONE.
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
clk_core has seen it. A slot starts on the edge that accepts its first RE
at the port, so a slot whose first REs were taken before the switch and
wait in the input buffer through it started on the old clock and keeps
the set in force then; a set committed during the switch goes to the
first slot whose first RE is accepted on the new clock.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS), ten of each at a
21.6 um pitch. M5 and M6 straps and the M1 and M2 rails lie below, and
every macro's M4 supply pins are joined by M5 straps over it. The drop limit
of 3% per rail is the block's own share. Sign-off's static analysis of the
layout of release 1.2 at SS, fed at the M7 pins, gives 0.78% on VDD
(4.9 mV) and 0.69% on VSS (4.4 mV), in the run signoff-cd1392a.

Power on the sustained workload is 63.3 mW at SS in FAST in the same run,
of which the memories take 36.2 mW and leakage 4.3 mW (release 1.1:
137.8 mW, with 104.9 mW in the memories, in the run signoff-d594cd7). Both
figures are estimates, because the memories' power is the specification's
(1.2 mW per 256x128, 0.7 mW per 256x64 and 0.4 mW per 128x64 at 1.05 GHz)
added to that of their abstract, which has a single typical view.

Most of the fall comes from the memories' clock gates, and that part rests
on the abstract. Its clock pin draws 1.345 pJ on every edge whatever ce is.
A compiled SRAM gated internally by its ce would draw much less when idle,
and the gates would then save mainly its clock pin's load and the clock
wire's share. The power record of release 1.2, in its opening section,
splits the 74.5 mW fall at SS in FAST between the power baseline of
release 1.1 and the power runs of release 1.2:

.. list-table::
   :header-rows: 1

   * - Part of the fall
     - mW
     - Rests on the abstract
   * - Macro clock pins
     - 68.4
     - yes, estimate
   * - Rest of the macros
     - 0.3
     - yes, estimate
   * - Registers (2.7 mW at their clock pins)
     - 3.2
     - no
   * - Clock tree buffers, gates and nets
     - 1.4
     - no
   * - Combinational logic
     - 1.2
     - no

Standard-cell leakage fell by 0.5 mW within the last three parts, which
sum to 5.8 mW.

Power by mode and corner on the same layout comes from ``make power-modes``,
which runs the project's own power script on the workload's
activity from the run signoff-cd1392a. At SS in FAST it gives sign-off's
figures. The SLOW figures are at the same activity per cycle, at the slow
period. The macro figures hold the specification's per-macro power at its 1.05 GHz
value (27.6 mW in every row, SLOW included), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Total
     - Macros
     - Clock
     - Leakage
   * - FAST, SS
     - 63.3 mW
     - 36.2 mW
     - 5.3 mW
     - 4.3 mW
   * - FAST, TT
     - 68.3 mW
     - 36.2 mW
     - 6.1 mW
     - 3.5 mW
   * - SLOW, SS
     - 47.0 mW
     - 33.4 mW
     - 2.7 mW
     - 4.3 mW
   * - SLOW, TT
     - 48.9 mW
     - 33.4 mW
     - 3.0 mW
     - 3.5 mW
   * - FAST, SS, idle
     - 46.5 mW
     - 31.0 mW
     - 4.9 mW
     - 4.9 mW

The idle row is sign-off's own power check on the workload's last 375 ns
(``make power-idle``), after the last LLR beat, with the datapath idle and
clk_core running. The memories' gates then stay closed (macro power is the
specification's 27.6 mW and their 3.35 mW of leakage), and most of the rest
is the clock tree, register clock pins and leakage. The idle fall from
125.9 mW on release 1.1 rests on the abstract in the same way, because
73.4 mW of that figure was the macros' clock pin energy (power baseline of
release 1.1, idle window).

Test
----

Sixteen scan chains, with the hclk flops on their own chain. scan_out is
zero unless test_mode is 1. With test_mode at 1, scan_clk clocks every
scan flop and both reset synchronizers are bypassed.
