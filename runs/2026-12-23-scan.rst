Scan chains stitched at placement
=================================

The scan flops of Agusan-SLRX are stitched into sixteen chains after the first global placement,
on the RTL of the working tree of the day (synthesis: 91,263 cells, 14,334 registers). The scan
swap after the floorplan had made 14,304 of them scan flops. The 30 left out are the 4 clock-mux
flops, the 6 plain synchronizer stages and the 20 synchronizer stages with an asynchronous reset,
which have no scan twin. No chain therefore holds, starts or ends on a synchronizer stage.

Chains
------

Each flop is given to a domain by the test mux at the root of its clock (``u_core_tmux`` or
``u_hclk_tmux``), traced back through clock gates and buffers. The 873 hclk flops take chain 0 and
the 13,431 clk_core flops chains 1 to 15. The clk_core flops are cut into 3 columns of 5 regions of
equal count, and each region is walked down its west half and up its east half in serpentine
bands, so that both ends lie at its north edge, where the scan ports are.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - scan_out against scan_in
   * - 0
     - hclk
     - 873
     - inverted
   * - 1, 3, 6, 8, 11, 13
     - clk_core
     - 896
     - in phase
   * - 2, 4, 5, 7, 9, 10, 12, 14, 15
     - clk_core
     - 895
     - inverted

Every SDFH flop has only a QN output and stores its SI, so the chain inverts once per flop and a
chain of odd length delivers the complement. scan_in[i] drives the first SI, and scan_out[i] is
driven by ``scan_out_and_i``, an AND2 of the last QN and test_mode that replaces the buffer behind
the synthesized tie. The stitch writes ``scan_chains.map`` (index, domain, length, inversion, first
and last flop) and ``scan_chains.order`` (every flop with its place) into the stage folder.

At global placement the links add up to 22,376 um, between 1,156 and 1,755 um a chain, with the
longest single link 46.1 um. The same domains cut into chains in name order would take 209,264 um.
scan_en ends up behind a tree of 847 buffers in 11 levels, at most 32 loads a net.

Shift test
----------

``tests/scan/run.sh`` simulates the netlist written from the placed database with the kit's cell
models (renamed at run time for LVT and SLVT) and the project's SRAM models. With test_mode and
scan_en at 1 and scan_clk at 10 ns, it shifts 0011 repeated, a random pattern and 0011 again, each
over the longest chain plus 8 bits, and checks every scan_out bit from the mapped length on. Every
flop starts unknown, so the first known output also measures each chain's length. At the end
test_mode goes to 0, and scan_out must read 0.

::

    29088 bits checked over 2712 shifts, 0 wrong, 0 unknown
    BENCH PASS

The simulator took 1.4 s for the run. Seeds 2 and 3 passed too. Icarus Verilog 13 passed the netlist
of an earlier run of the stitch, with the same chain map, in 22 minutes. Three bad inputs failed as they should:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - SI of flops 100 and 110 of chain 3 swapped in the netlist
     - chain 3 fits 886 flops, 1,357 bits wrong
   * - map with chain 7 one flop longer and the inversion flipped
     - chain 7 fits 895 flops, 889 bits wrong
   * - scan_out gates with 1 in place of test_mode
     - scan_out reads fffe with test_mode at 0

Timing
------

The stitch was compared with a placement of the same floorplan without it. At SS, with placement
parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Without chains
     - With chains
   * - fast setup WNS
     - +30.9 ps
     - -23.6 ps (TNS -1,071 ps)
   * - slow setup WNS
     - +651.9 ps
     - +668.7 ps
   * - shift setup WNS
     - +679.3 ps
     - +668.7 ps
   * - hold WNS
     - +37.9 ps
     - +36.2 ps

The worst fast path is not a scan path. It runs in the lane from ``a00_5[3]`` to
``eq_part[3][21]`` through the adder tree, the same stage that the earlier runs name as the first
to fall short. Each QN now carries one more SI pin and its link, and setup repair ended on a worse
result from the same start.

Not checked
-----------

The fast-mode miss of 23.6 ps after stitching is open. Hold on the chain links is judged with ideal
clocks only, and it needs the clock tree and hold repair. The routed netlist has not been shifted
yet, nor has capture been simulated.
