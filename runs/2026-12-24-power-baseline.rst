Power baseline of release 1.1
=============================

These figures are the baseline for power work on the release 1.1 layout (commit d594cd7), taken from
sign-off's run of a clean clone of that commit. The activity is sign-off's: the gate-level workload
run (``+test=workload``, 38,975 ns, clk_core at 1.05 GHz) counted on every pin. ``flow/power.tcl``
reads that activity, the final database and the extracted parasitics of a corner, applies the mode's
constraints and writes the totals and a table of every instance. ``flow/power_split.py`` splits that
table by unit, clock network and register group. Macro figures hold the locked macro adders of the
sign-off limits (27.6 mW for the 26 fakeram instances), which are not scaled in the slow mode.

Calibration
-----------

At SS in the fast mode the script gives 137.817 mW against sign-off's 137.817 mW (``power_mw``
137.81732), a difference of 1e-5 %. Every component and group agrees to the printed digit. The
kit's fakeram views time ``rd_out`` as a rising-edge arc, which leaves the read data nets out of
switching power (0.434 mW less), so the script reads a copy with that arc combinational, as sign-off
does. The read data then carries a clock, and its fan-out is kept out of the clock group.

The slow mode has no workload run of its own. It is taken as the same activity per cycle at the slow
period: every pin's rate is scaled by 491.52/1050 (0.468114), duty kept, except the pins of clock
nets that clk_core does not reach (the hclk tree, the clk_fast, clk_slow and scan_clk trunks up to the
clock mux) and every pin of the hclk domain (the 1,030 registers that hclk clocks and the logic that
only they and the AHB ports feed, 4,172 cells). 17,111 of 472,411 pins keep the workload rate.

Totals
------

Power in mW. TT uses the TT cells and parasitics, with the macros' single view.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS fast
     - TT fast
     - SS slow
     - TT slow
     - SS fast, idle
   * - Total
     - 137.817
     - 143.278
     - 82.131
     - 84.076
     - 125.908
   * - Internal
     - 93.749
     - 97.226
     - 44.155
     - 45.844
     - 88.455
   * - Switching
     - 11.584
     - 14.870
     - 5.491
     - 7.050
     - 4.046
   * - Leakage
     - 4.884
     - 3.582
     - 4.884
     - 3.582
     - 5.807
   * - Clock
     - 6.709
     - 7.946
     - 3.329
     - 3.882
     - 6.443
   * - Sequential
     - 14.142
     - 17.615
     - 6.900
     - 8.519
     - 12.552
   * - Combinational
     - 12.077
     - 12.825
     - 6.339
     - 6.110
     - 2.571
   * - Macro (with adders)
     - 104.890
     - 104.892
     - 65.563
     - 65.564
     - 104.342

The macros take 76% of the SS fast total. Of their 104.9 mW, 73.5 mW is the clock pin energy of
the Liberty views (1.345 pJ on each edge, 2.825 mW per macro at 1.05 GHz and 1.323 mW in the slow
mode), and 27.6 mW is the adders. Every one of the 26 macros is clocked on every clk_core cycle.

Idle window
-----------

The idle window is 38,600 to 38,975 ns of the workload run. An RTL run of the bench with a bound
probe on ``core_idle`` showed the datapath busy from 4,654.1 ns to 38,591.9 ns, the last LLR beat of
the second slot at 38,591.9 ns, the last RE at 36,145.3 ns and no AHB access after 4,756.9 ns. The
case ends with a wait of 400 clk_core cycles, so clk_core runs on to the end of the run at
38,975.35 ns. The two slots follow each other without an idle gap. Sign-off measured the window
(``signoff/agusan_slrx_idle.toml``, ``--only power``, 510 s): 125.908 mW, and ``flow/power.tcl``
on that run's activity gives the same to 5e-6 %. The idle datapath saves 11.9 mW (8.6%), most of
it in combinational logic (9.5 mW less), while leakage rises by 0.9 mW in the idle state. The clock
tree, the register clock pins and the macro clocks run on at nearly their full power.

By unit
-------

SS, mW, macro adders left out. Cells that synthesis or repair named at the top level take the unit
of the cells they drive, and the clock tree is listed on its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Fast
     - Slow
     - Idle
   * - u_gridbuf
     - 7,134
     - 32.524
     - 15.923
     - 31.605
   * - u_hstore
     - 4,511
     - 30.645
     - 15.036
     - 29.937
   * - u_weights
     - 654
     - 12.017
     - 5.901
     - 12.005
   * - u_lane[0].u_pipe
     - 41,630
     - 8.846
     - 4.490
     - 2.349
   * - u_dmrs_est
     - 35,327
     - 6.912
     - 3.537
     - 4.774
   * - clock tree
     - 520
     - 6.674
     - 3.309
     - 6.418
   * - u_taps
     - 385
     - 6.050
     - 2.970
     - 6.034
   * - u_llr_pack
     - 8,042
     - 2.666
     - 1.257
     - 2.079
   * - u_doppler
     - 10,277
     - 2.072
     - 1.033
     - 1.808
   * - u_grid_in
     - 3,019
     - 1.256
     - 0.592
     - 0.863
   * - u_ahb
     - 3,889
     - 0.393
     - 0.393
     - 0.395
   * - rest
     - 692
     - 0.162
     - 0.090
     - 0.042

Clock network
-------------

The register clock pins are separated from the data pins by a second evaluation of every register
with all its pins but the clock held still. Clock nets are the switching of the clock cells' output
nets, wire and pin load together.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - SS fast
     - TT fast
     - SS slow
     - TT slow
     - SS idle
   * - Tree buffers and inverters
     - 2.827
     - 2.953
     - 1.442
     - 1.457
     - 2.705
   * - Clock gates, clock and test muxes
     - 0.025
     - 0.024
     - 0.015
     - 0.012
     - 0.019
   * - Clock nets
     - 3.856
     - 4.969
     - 1.872
     - 2.412
     - 3.719
   * - Register clock pins
     - 10.421
     - 13.162
     - 5.051
     - 6.380
     - 10.101
   * - Macro clock pins
     - 73.462
     - 73.462
     - 34.389
     - 34.389
     - 73.390
   * - Register data pins (not clock)
     - 2.935
     - 3.591
     - 1.411
     - 1.726
     - 2.320

Of 14,521 flip-flops, 2,872 (19.8%) are behind a clock gate, all of them in ``u_lane[0].u_pipe``
(2,872 of its 2,888). The other units' 11,633 registers are clocked on every cycle of their clock.

Register loading
----------------

How often a register group loads is the fraction of its clock's cycles in which Q toggles, from the
workload activity (the hclk groups against 400 MHz).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Gated
     - Loads per cycle
   * - u_dmrs_est/u_smooth/queue
     - 1,280
     - 0
     - 0.0123
   * - u_llr_pack/u_out/skid
     - 1,194
     - 0
     - 0
   * - u_dmrs_est/u_smooth/window
     - 1,024
     - 0
     - 0.0154
   * - u_dmrs_est/u_smooth/pair
     - 528
     - 0
     - 0.129
   * - u_llr_pack/u_out/slot
     - 398
     - 0
     - 0.211
   * - u_gridbuf/u_out/pair
     - 390
     - 0
     - 0.0836
   * - u_gridbuf/u_out/entry_h0, entry_h1
     - 768
     - 0
     - 0.0239
   * - u_gridbuf/u_out/entry_y
     - 384
     - 0
     - 0.0466
   * - u_hstore/rd_q
     - 384
     - 0
     - 0.042
   * - u_ahb/cfg_regs, cset (hclk)
     - 586
     - 0
     - 4.7e-05
   * - u_grid_in/cfg
     - 293
     - 0
     - 1.8e-05
   * - u_doppler/u_corr/prev
     - 256
     - 0
     - 0.0064
   * - u_lane[0].u_pipe/set_even
     - 215
     - 215
     - 3.3e-06

.. list-table::
   :header-rows: 1

   * - Q toggles per cycle
     - Groups
     - Registers
   * - never
     - 37
     - 1,501
   * - up to 0.001
     - 163
     - 2,713
   * - 0.001 to 0.01
     - 20
     - 533
   * - 0.01 to 0.05
     - 37
     - 4,856
   * - 0.05 to 0.2
     - 61
     - 2,628
   * - above 0.2
     - 49
     - 2,290

The skid registers of the LLR output never load because the workload holds ``llr_ready`` high.

Open points
-----------

The slow-mode figures are scaled, not simulated. The activity comes from a run without cell delays,
so glitch power is left out, and the fakeram power is only what its Liberty views and the adders
state. The TT and slow figures have no sign-off run to compare with. The unit of a top-level cell
follows its loads, so logic shared between units goes to the unit that most of its loads belong to.
