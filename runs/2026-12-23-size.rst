First synthesis and the lane count
==================================

The first synthesis of the complete RTL, at two lanes, gave 130,098 cells
(run 2026-12-23-place, RTL hash e4f4897ff98e). The budget in the
specification's size table was 96,000 and the plan 85,000. One level on
ASAP7 can be signed off on this machine up to about 110,000 synthesized
cells, so two lanes do not fit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - Two lanes
     - One lane (commit b17a7b2)
   * - u_lane, each
     - 31,000
     - 33,103
     - 31,857
   * - u_dmrs_est
     - 17,000
     - 28,528
     - 27,661
   * - u_doppler
     - 3,000
     - 9,425
     - 9,111
   * - u_gridbuf and u_hstore
     - 6,000
     - 16,967
     - 9,471
   * - u_llr_pack
     - 3,000
     - 9,314
     - 7,470
   * - u_ahb, u_rate_seq
     - 3,500
     - 3,002
     - 3,032
   * - u_grid_in, u_clk_rst, weights, taps
     - 1,500
     - 3,706
     - 3,738
   * - total (flat netlist)
     - 96,000
     - 130,098
     - 92,228

The lane came in near its budget. The estimator and tracker are over,
because one 16 x 16 product costs about 600 cells at this clock (32 in
the smoother alone), and the Doppler tracker's four shared 17 x 25
multipliers about 1,000 each. The store and packer units are over because
they stage whole 128-bit words per lane in registers.

N_LANES is set to 1, the value in its range nearest the planned size that
fits the level. With one lane the testbench measures 5,087 cycles for a
four-symbol span of 5,088 REs (1.000 RE per lane per cycle, against 0.98)
and 28 cycles of latency, against 34. A span drains in 4.8 us at
1,050 MHz, inside one 120 kHz symbol (8.9 us). The one-lane numbers by
unit are from the kept-hierarchy count of run ci-b17a7b2.
