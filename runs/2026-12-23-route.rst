First clock tree and route
==========================

The first run through the clock tree, routing, fill and GDS, on the RTL of ``rtl/*.sv`` hash
aa78d1dcc74a (93,828 cells from synthesis, 14,382 registers). The stages were tried on the RTL of
the morning in a scratch build, and the fixes below went into the run in ``build/``. Setup is met
in every mode on extracted parasitics. Hold is not, and the SLVT share is over its target.

Clock tree
----------

The clock gates, the OR and both test muxes of the clock unit are placed fixed at the die centre
before global placement. The placer had put them 60 um north of the centre, nearer the clock pins,
which lengthened the tree's reach to the south corners of the core.

The first trial disconnected the SRAM clock pins before the tree and hung each one on the nearest
register leaf net afterwards. The nearest leaf driver lay up to 112 um from a macro's clock pin, and
those macros were clocked up to 247 ps after the flop mean, which also slowed the flops on the same
leaf nets. The tree builder's own handling of the macros, tried next, keeps them between -5 and
+18 ps of the flop mean, so the macros stay on the tree while it is built.

The first tree was built in fast mode. In shift mode scan_clk drives both the clk_core and the hclk
roots, and the hclk tree, about 150 ps shorter, left hold misses of 29 ps at FF on the paths from
the bus registers into the core after 950 hold buffers::

    Startpoint: u_ahb/cset[211]$_DFFE_PP_ (scan_clk)
    Endpoint: u_grid_in/cfg[211]$_DFFE_PP_ (scan_clk)
    -29.38   slack (VIOLATED)          shift_FF

The tree is now built in shift mode, where the builder balances both trees against each other. Hold
repair then needed 480 buffers and met every scene.

The scenes of a mode must exist before its constraints are read. Read first, the port budgets
found no arrival at the registers and fell back to the ideal clock, and input hold in shift mode
missed by 220 ps.

.. list-table::
   :header-rows: 1

   * - clk_core at SS
     - fast
     - slow
     - Target
   * - skew at the flops
     - 22.4 ps
     - 22.4 ps
     - 60 ps
   * - macros from the flop mean
     - -5.1 to +18.2 ps
     - -5.1 to +18.2 ps
     -
   * - insertion from the board clock pin (late, derated)
     - 375.7 ps
     - 369.7 ps
     - 380 ps

``make clock`` measures these on the tree's database with placement parasitics. It failed as it
should on the trial with the macros hung on leaves (skew 114.2 ps, insertion 610.3 ps).

Timing
------

Setup at SS and hold at the worse of SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - fast setup
     - slow setup
     - shift setup
     - hold, worst scene
   * - placement, ideal clocks
     - +28.7
     - +652.7
     - +706.6
     - +34.2
   * - after the tree and repair
     - +6.1
     - +384.1
     - +384.1
     - +6.8
   * - global route, after repair
     - +11.8
     - +400.2
     - +400.2
     - +11.2
   * - final, extracted
     - +6.3
     - +523.3
     - +523.3
     - -39.6 (shift SS)

TNS of setup is 0 in every scene at every stage. Extracted hold misses in every mode: -26.6 ps in
fast at FF, -36.8 ps in slow at SS, -39.6 ps and -28.5 ps in shift at SS and FF. The 5 ps hold margin
does not cover what extraction adds over the global-route estimate.

Layout
------

Global routing ended with 10 gcell edges over capacity (at most 3 on a horizontal edge) and 19.3%
of the resources used. Detailed routing ended with 0 violations, and the router's checker on the
filled layout found none. There are no antenna violations (the kit has no antenna rules). The core
is 67% used. Of 109,630 standard cells, 36.8% are SLVT, against 21% after synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 0:27
   * - floorplan
     - 0:25
   * - placement with setup repair
     - 0:41
   * - clock tree, repair and placement
     - 2:49
   * - global route, repair, detailed route
     - 1:29
   * - fill, extraction, DEF and netlist
     - 1:10
   * - GDS and picture
     - 1:15

Not checked
-----------

Sign-off has not been run on this layout. The hold misses after extraction need a repair on
extracted parasitics, or a larger margin at global route. The SLVT share comes from setup repair
swapping thresholds. The scan_clk net from its pin to the test muxes still carries two inverters
that placement repair put in, while the net was data in fast mode. The clock report was run on the
tree with placement parasitics, not on the routed layout. The scan chains are still not stitched.

The extracted hold misses above were later traced to the final stage, which read its scenes after
the extraction and so timed them without parasitics. Read in the right order, the same kind of
layout meets hold (runs/2026-12-23-signoff.rst).
