module clk_rst (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic hclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rate_slow,
  output logic clk_core,
  output logic hclk_root,
  output logic core_rst_n,
  output logic bus_rst_n,
  output logic fast_on,
  output logic slow_on
);

  logic mux_clk;
  logic func_mode;
  logic core_func_n;
  logic core_scan_n;
  logic core_rst_sync;
  logic bus_rst_sync;

  clk_mux u_clk_mux (
    .clk_fast (clk_fast),
    .clk_slow (clk_slow),
    .sel_slow (rate_slow),
    .clk_out  (mux_clk),
    .fast_on  (fast_on),
    .slow_on  (slow_on)
  );

  // test muxes
  assign func_mode = ~test_mode;

  // clk_core's test mux as a pair of NAND stages, like the clock mux ahead of it
  NAND2x2_ASAP7_75t_SL u_core_tmux_func (
    .A (mux_clk),
    .B (func_mode),
    .Y (core_func_n)
  );

  NAND2x2_ASAP7_75t_SL u_core_tmux_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (core_scan_n)
  );

  NAND2x2_ASAP7_75t_SL u_core_tmux (
    .A (core_func_n),
    .B (core_scan_n),
    .Y (clk_core)
  );

  AO22x2_ASAP7_75t_SL u_hclk_tmux (
    .A1 (hclk),
    .A2 (func_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (hclk_root)
  );

  // reset synchronizers
  sync_bit u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_sync)
  );

  sync_bit u_bus_rst_sync (
    .clk   (hclk_root),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (bus_rst_sync)
  );

  // in test mode the reset pins drive the domains directly, so capture can exercise them; the
  // bypass is a cell so that synthesis adds no consensus term that keeps the raw reset in reach
  // of the domain's flops when test_mode is 0
  AO22x2_ASAP7_75t_SL u_core_rst_bypass (
    .A1 (core_rst_sync),
    .A2 (func_mode),
    .B1 (rst_n),
    .B2 (test_mode),
    .Y  (core_rst_n)
  );

  AO22x2_ASAP7_75t_SL u_bus_rst_bypass (
    .A1 (bus_rst_sync),
    .A2 (func_mode),
    .B1 (hresetn),
    .B2 (test_mode),
    .Y  (bus_rst_n)
  );

endmodule
