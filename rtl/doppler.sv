module doppler
  import agusan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  cfg_t             cfg,
  input  logic             phase_odd,
  input  logic             dmrs_valid,
  input  dmrs_re_t         dmrs,
  input  logic             dp_valid,
  input  despread_t        dp,
  output logic             hs_rd_en,
  output store_addr_t      hs_rd_addr,
  input  logic [127:0]     hs_rd_data,
  output logic             wt_rd_en,
  output logic [7:0]       wt_rd_addr,
  input  logic [3:0][63:0] wt_rd_data,
  output logic             wset_we,
  output logic             wset_sel,
  output wset_t            wset,
  input  logic [1:0]       set_free,
  output logic             span_valid,
  output span_t            span,
  input  logic             span_ready,
  output logic             idle,
  output logic [3:0]       h_busy
);

  logic sym_first;
  logic sym_end;
  logic start;

  assign sym_first = dmrs_valid && dmrs.k == 11'd0;
  assign sym_end = dmrs_valid && dmrs.sym_last;
  assign start = sym_first && dmrs.correlate;

  // context of the closing symbol, kept until its weights are fetched
  logic [1:0]       count;
  logic [1:0]       span_index;
  logic [1:0]       span_slot;
  logic [2:0]       span_syms;
  logic [2:0]       extrap_syms;
  logic [1:0]       extrap_slot;
  logic [8:0]       m_last;
  logic [9:0]       n_pairs;
  logic [2:0]       table_sel;
  logic [1:0]       mod;
  logic [15:0]      qam_scale;
  logic [4:0]       llr_shift;
  logic [2:0]       iir_shift;
  logic [6:0][15:0] thresh;
  logic             class_force;
  logic [2:0]       class_sel;

  always_ff @(posedge clk) begin
    if (start) begin
      count <= dmrs.count;
      span_index <= dmrs.span;
      span_slot <= dmrs.span_slot;
      span_syms <= dmrs.span_syms;
      extrap_syms <= dmrs.extrap_syms;
      extrap_slot <= dmrs.extrap_slot;
      m_last <= 9'({cfg.n_rb, 1'b0} + {2'b00, cfg.n_rb}) - 9'd1;
      n_pairs <= 10'({cfg.n_rb, 2'b00} + {cfg.n_rb, 1'b0});
      table_sel <= cfg.table_sel;
      mod <= cfg.mod;
      qam_scale <= cfg.qam_scale;
      llr_shift <= cfg.llr_shift;
      iir_shift <= cfg.iir_shift;
      thresh <= cfg.thresh;
      class_force <= cfg.class_force;
      class_sel <= cfg.class_sel;
    end
  end

  logic       correlated;
  logic       class_valid;
  logic [2:0] speed_class;
  logic       corr_busy;
  logic       fetch_busy;

  doppler_corr u_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase_odd     (phase_odd),
    .start         (start),
    .sym_first     (sym_first),
    .sym_end       (sym_end),
    .sym_end_count (dmrs.count),
    .count         (count),
    .m_last        (m_last),
    .iir_shift     (iir_shift),
    .thresh        (thresh),
    .pair_done     (dmrs_valid && dmrs.k[1:0] == 2'b10),
    .pair_slot     (dmrs.k[2]),
    .dp_valid      (dp_valid),
    .dp            (dp),
    .hs_rd_en      (hs_rd_en),
    .hs_rd_addr    (hs_rd_addr),
    .hs_rd_data    (hs_rd_data),
    .correlated    (correlated),
    .class_valid   (class_valid),
    .speed_class   (speed_class),
    .busy          (corr_busy)
  );

  doppler_fetch u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .correlated  (correlated),
    .class_valid (class_valid),
    .speed_class (speed_class),
    .class_force (class_force),
    .class_sel   (class_sel),
    .span_index  (span_index),
    .span_slot   (span_slot),
    .span_syms   (span_syms),
    .extrap_syms (extrap_syms),
    .extrap_slot (extrap_slot),
    .count       (count),
    .n_pairs     (n_pairs),
    .table_sel   (table_sel),
    .mod         (mod),
    .qam_scale   (qam_scale),
    .llr_shift   (llr_shift),
    .wt_rd_en    (wt_rd_en),
    .wt_rd_addr  (wt_rd_addr),
    .wt_rd_data  (wt_rd_data),
    .wset_we     (wset_we),
    .wset_sel    (wset_sel),
    .wset        (wset),
    .set_free    (set_free),
    .span_valid  (span_valid),
    .span        (span),
    .span_ready  (span_ready),
    .busy        (fetch_busy),
    .h_busy      (h_busy)
  );

  assign idle = ~corr_busy & ~fetch_busy;

endmodule
