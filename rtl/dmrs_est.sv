module dmrs_est
  import agusan_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  cfg_t         cfg,
  input  logic         phase_odd,
  input  logic         dmrs_valid,
  input  dmrs_re_t     dmrs,
  output logic         tap_rd_en,
  output logic [6:0]   tap_rd_addr,
  input  logic [127:0] tap_rd_data,
  output logic         hs_wr_en,
  output store_addr_t  hs_wr_addr,
  output logic [127:0] hs_wr_data,
  output logic         dp_valid,
  output despread_t    dp,
  output logic         idle
);

  logic [1:0] sym_count;
  logic [2:0] sym_delay_class;
  logic [8:0] sym_m_last;
  logic       despread_busy;
  logic       smooth_busy;

  dmrs_despread u_despread (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .dmrs_valid      (dmrs_valid),
    .dmrs            (dmrs),
    .dp_valid        (dp_valid),
    .dp              (dp),
    .sym_count       (sym_count),
    .sym_delay_class (sym_delay_class),
    .sym_m_last      (sym_m_last),
    .busy            (despread_busy)
  );

  dmrs_smooth u_smooth (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .phase_odd       (phase_odd),
    .d_valid         (dp_valid),
    .d_data          (dp.data),
    .sym_count       (sym_count),
    .sym_delay_class (sym_delay_class),
    .sym_m_last      (sym_m_last),
    .tap_rd_en       (tap_rd_en),
    .tap_rd_addr     (tap_rd_addr),
    .tap_rd_data     (tap_rd_data),
    .hs_wr_en        (hs_wr_en),
    .hs_wr_addr      (hs_wr_addr),
    .hs_wr_data      (hs_wr_data),
    .busy            (smooth_busy)
  );

  assign idle = ~dmrs_valid & ~despread_busy & ~smooth_busy;

endmodule
