Placed setup in fast mode
=========================

With one lane, the first placement (run 2026-12-23-place-1lane, RTL of
commit 0d3ee10) missed setup in fast mode at SS by 174.7 ps, with
2,130 failing endpoints. Synthesis had estimated every stage as met; the
placed timing with placement parasitics did not agree. The worst groups
were in the lane and the estimator:

::

      20  -174.7  u_lane[0].u_pipe/recip7  -> u_lane[0].u_pipe/gain9
      57  -159.3  u_lane[0].u_pipe/est_diff -> u_lane[0].u_pipe/mf_real
     116  -130.1  u_taps/rd_data           -> u_dmrs_est/u_smooth/sum_high
     139  -129.4  u_doppler/u_corr/b_point -> u_doppler/u_corr/product

A typical path was a multiplier's full-adder tree, its final adder and a
shift or saturation, 1,000 to 1,050 ps of data path against 881 ps.

Two changes followed. Placement gained a setup repair after the electrical
repair (commit e81ee23). The smoother now registers the taps and copies
its window select 32 ways, and the correlator registers its operands
before the shared multipliers (commit bfceede). A lane rebuilt with five
more stages was tried as well; under the new placement step it gave less
slack (+16.8 ps against +28.0 ps) for 8,000 more cells, so the lane stays
at eleven stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Fast WNS
     - Fast TNS
     - Slow WNS
     - Shift WNS
     - Cells
   * - 2026-12-23-place-1lane
     - -174.7 ps
     - -151.9 ns
     - +555.8 ps
     - +738.5 ps
     - 89,492
   * - ci-b17a7b2
     - +25.2 ps
     - 0
     - +657.8 ps
     - +700.0 ps
     - 92,228

Clocks are still ideal here, and the figures rest on placement
parasitics. The lane's est_reg to gram01q path is still the one that
synthesis estimates furthest from the clock (292 ps), so synthesis relaxes
the whole clock; it is the first candidate if routed timing falls short.
