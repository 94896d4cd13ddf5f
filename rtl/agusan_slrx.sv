module agusan_slrx
  import agusan_pkg::*;
(
  input  logic         clk_fast,
  input  logic         clk_slow,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         grid_valid,
  output logic         grid_ready,
  input  logic [63:0]  grid_data,
  input  logic [3:0]   grid_sym,
  input  logic         grid_first,
  input  logic         grid_last,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [191:0] llr_data,
  output logic [5:0]   llr_count,
  output logic         llr_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq
);

  // clocks and resets
  logic clk_core;
  logic hclk_root;
  logic core_rst_n;
  logic bus_rst_n;
  logic fast_on;
  logic slow_on;
  logic rate_slow;

  // scan chains are stitched after placement
  assign scan_out = '0;

  clk_rst u_clk_rst (
    .clk_fast   (clk_fast),
    .clk_slow   (clk_slow),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rate_slow  (rate_slow),
    .clk_core   (clk_core),
    .hclk_root  (hclk_root),
    .core_rst_n (core_rst_n),
    .bus_rst_n  (bus_rst_n),
    .fast_on    (fast_on),
    .slow_on    (slow_on)
  );

  // bus side
  cfg_t   cset;
  logic   commit_req;
  logic   commit_ack;
  store_t store;
  logic   store_req;
  logic   store_ack;
  logic   hold_req;
  logic   hold_ack;
  logic   rate_wr;
  logic   rate_wdata;
  logic   rate_busy;
  logic   rate_done;
  logic   rate_on_slow;
  logic   frame_err;

  ahb_slave u_ahb (
    .clk           (hclk_root),
    .rst_n         (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .cset          (cset),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .store         (store),
    .store_req     (store_req),
    .store_ack     (store_ack),
    .core_rst_n    (core_rst_n),
    .frame_err     (frame_err),
    .rate_wr       (rate_wr),
    .rate_wdata    (rate_wdata),
    .rate_value    (rate_slow),
    .rate_busy     (rate_busy),
    .rate_done     (rate_done),
    .rate_on_slow  (rate_on_slow)
  );

  rate_seq u_rate_seq (
    .clk        (hclk_root),
    .rst_n      (bus_rst_n),
    .core_rst_n (core_rst_n),
    .rate_wr    (rate_wr),
    .rate_wdata (rate_wdata),
    .fast_on    (fast_on),
    .slow_on    (slow_on),
    .hold_ack   (hold_ack),
    .rate_slow  (rate_slow),
    .hold_req   (hold_req),
    .busy       (rate_busy),
    .done       (rate_done),
    .on_slow    (rate_on_slow)
  );

  // core side
  cfg_t        cfg;
  logic        cfg_valid;
  logic        phase_odd;
  logic        dmrs_valid;
  dmrs_re_t    dmrs;
  logic        dp_valid;
  despread_t   dp;
  logic        gb_wr_valid;
  store_addr_t gb_wr_addr;
  logic [9:0]  gb_wr_pair;
  logic        gb_wr_sym_last;
  logic [127:0] gb_wr_data;
  logic        gb_wr_ready;
  logic        tap_rd_en;
  logic [6:0]  tap_rd_addr;
  logic [127:0] tap_rd_data;
  logic        est_wr_en;
  store_addr_t est_wr_addr;
  logic [127:0] est_wr_data;
  logic        dop_rd_en;
  store_addr_t dop_rd_addr;
  logic [127:0] dop_rd_data;
  logic        wt_rd_en;
  logic [7:0]  wt_rd_addr;
  logic [3:0][63:0] wt_rd_data;
  logic        wset_we;
  logic        wset_sel;
  wset_t       wset;
  logic [1:0]  set_free;
  logic        span_valid;
  span_t       span;
  logic        span_ready;
  logic        tap_store_valid;
  logic [6:0]  tap_store_addr;
  logic [127:0] tap_store_data;
  logic        tap_store_done;
  logic        advance;
  logic        est_idle;
  logic        dop_idle;
  logic        gb_idle;
  logic        pack_idle;
  logic        core_idle;
  logic [3:0]  dop_h_busy;
  logic [3:0]  gb_h_busy;

  logic        [N_LANES-1:0] hs_rd_en;
  store_addr_t [N_LANES-1:0] hs_rd_addr0;
  store_addr_t [N_LANES-1:0] hs_rd_addr1;
  logic [N_LANES-1:0][127:0] hs_rd_h0;
  logic [N_LANES-1:0][127:0] hs_rd_h1;
  logic        [N_LANES-1:0] pair_valid;
  pair_t       [N_LANES-1:0] pair;
  logic        [N_LANES-1:0] re_valid;
  lane_re_t    [N_LANES-1:0] re;
  logic        [N_LANES-1:0] lane_busy;
  logic [N_LANES-1:0][1:0]   lane_set_free;

  assign core_idle = est_idle & dop_idle & gb_idle & ~|lane_busy & pack_idle;
  assign set_free = lane_set_free[0];

  grid_in u_grid_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .grid_valid     (grid_valid),
    .grid_ready     (grid_ready),
    .grid_data      (grid_data),
    .grid_sym       (grid_sym),
    .grid_first     (grid_first),
    .grid_last      (grid_last),
    .cset           (cset),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .hold_req       (hold_req),
    .hold_ack       (hold_ack),
    .idle           (core_idle),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .phase_odd      (phase_odd),
    .dmrs_valid     (dmrs_valid),
    .dmrs           (dmrs),
    .gb_wr_valid    (gb_wr_valid),
    .gb_wr_addr     (gb_wr_addr),
    .gb_wr_pair     (gb_wr_pair),
    .gb_wr_sym_last (gb_wr_sym_last),
    .gb_wr_data     (gb_wr_data),
    .gb_wr_ready    (gb_wr_ready),
    .h_busy         (dop_h_busy | gb_h_busy),
    .frame_err      (frame_err)
  );

  dmrs_est u_dmrs_est (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n),
    .cfg         (cfg),
    .phase_odd   (phase_odd),
    .dmrs_valid  (dmrs_valid),
    .dmrs        (dmrs),
    .tap_rd_en   (tap_rd_en),
    .tap_rd_addr (tap_rd_addr),
    .tap_rd_data (tap_rd_data),
    .hs_wr_en    (est_wr_en),
    .hs_wr_addr  (est_wr_addr),
    .hs_wr_data  (est_wr_data),
    .dp_valid    (dp_valid),
    .dp          (dp),
    .idle        (est_idle)
  );

  doppler u_doppler (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .cfg         (cfg),
    .phase_odd   (phase_odd),
    .dmrs_valid  (dmrs_valid),
    .dmrs        (dmrs),
    .dp_valid    (dp_valid),
    .dp          (dp),
    .hs_rd_en    (dop_rd_en),
    .hs_rd_addr  (dop_rd_addr),
    .hs_rd_data  (dop_rd_data),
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
    .idle        (dop_idle),
    .h_busy      (dop_h_busy)
  );

  hstore u_hstore (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .phase_odd    (phase_odd),
    .lane_rd_en   (hs_rd_en),
    .lane_rd_addr0(hs_rd_addr0),
    .lane_rd_addr1(hs_rd_addr1),
    .lane_rd_h0   (hs_rd_h0),
    .lane_rd_h1   (hs_rd_h1),
    .est_wr_en    (est_wr_en),
    .est_wr_addr  (est_wr_addr),
    .est_wr_data  (est_wr_data),
    .dop_rd_en    (dop_rd_en),
    .dop_rd_addr  (dop_rd_addr),
    .dop_rd_data  (dop_rd_data)
  );

  gridbuf u_gridbuf (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .phase_odd    (phase_odd),
    .wr_valid     (gb_wr_valid),
    .wr_addr      (gb_wr_addr),
    .wr_pair      (gb_wr_pair),
    .wr_sym_last  (gb_wr_sym_last),
    .wr_data      (gb_wr_data),
    .wr_ready     (gb_wr_ready),
    .span_valid   (span_valid),
    .span         (span),
    .span_ready   (span_ready),
    .wset_we      (wset_we),
    .wset_sel     (wset_sel),
    .hs_rd_en     (hs_rd_en),
    .hs_rd_addr0  (hs_rd_addr0),
    .hs_rd_addr1  (hs_rd_addr1),
    .hs_rd_h0     (hs_rd_h0),
    .hs_rd_h1     (hs_rd_h1),
    .advance      (advance),
    .pair_valid   (pair_valid),
    .pair         (pair),
    .idle         (gb_idle),
    .h_busy       (gb_h_busy)
  );

  weights u_weights (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .rd_en            (wt_rd_en),
    .rd_addr          (wt_rd_addr),
    .rd_data          (wt_rd_data),
    .store            (store),
    .store_req        (store_req),
    .store_ack        (store_ack),
    .tap_store_valid  (tap_store_valid),
    .tap_store_addr   (tap_store_addr),
    .tap_store_data   (tap_store_data),
    .tap_store_done   (tap_store_done)
  );

  taps u_taps (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .rd_en       (tap_rd_en),
    .rd_addr     (tap_rd_addr),
    .rd_data     (tap_rd_data),
    .store_valid (tap_store_valid),
    .store_addr  (tap_store_addr),
    .store_data  (tap_store_data),
    .store_done  (tap_store_done)
  );

  for (genvar i = 0; i < N_LANES; i++) begin : u_lane
    lane u_pipe (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .pair_valid (pair_valid[i]),
      .pair       (pair[i]),
      .wset_we    (wset_we),
      .wset_sel   (wset_sel),
      .wset       (wset),
      .re_valid   (re_valid[i]),
      .re         (re[i]),
      .set_free   (lane_set_free[i]),
      .busy       (lane_busy[i])
    );
  end

  llr_pack u_llr_pack (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .rst_n     (core_rst_n),
    .re_valid  (re_valid),
    .re        (re),
    .advance   (advance),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_count (llr_count),
    .llr_last  (llr_last),
    .idle      (pack_idle)
  );

endmodule
