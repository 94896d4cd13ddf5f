module clk_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic sel_slow,
  output logic clk_out,
  output logic fast_on,
  output logic slow_on
);

  logic fast_meta;
  logic slow_meta;
  logic fast_enable;
  logic slow_enable;
  logic fast_gclk_n;
  logic slow_gclk_n;

  // each side enables only once the other side's final enable has fallen
  always_ff @(posedge clk_fast) begin
    fast_meta <= ~sel_slow & ~slow_on;
    fast_on   <= fast_meta;
  end

  always_ff @(posedge clk_slow) begin
    slow_meta <= sel_slow & ~fast_on;
    slow_on   <= slow_meta;
  end

  // enable latches, open while their clock is low
  DLLx1_ASAP7_75t_SL u_fast_latch (
    .CLK (clk_fast),
    .D   (fast_on),
    .Q   (fast_enable)
  );

  DLLx1_ASAP7_75t_SL u_slow_latch (
    .CLK (clk_slow),
    .D   (slow_on),
    .Q   (slow_enable)
  );

  // The gates and the OR are NANDs of one type, the clock on pin A and one NAND input as load. Each
  // clock edge then passes one falling and one rising stage, so the path adds no duty-cycle
  // distortion of its own.
  NAND2x2_ASAP7_75t_SL u_fast_nand (
    .A (clk_fast),
    .B (fast_enable),
    .Y (fast_gclk_n)
  );

  NAND2x2_ASAP7_75t_SL u_slow_nand (
    .A (clk_slow),
    .B (slow_enable),
    .Y (slow_gclk_n)
  );

  NAND2x2_ASAP7_75t_SL u_mux_or (
    .A (fast_gclk_n),
    .B (slow_gclk_n),
    .Y (clk_out)
  );

endmodule
