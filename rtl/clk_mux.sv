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
  logic fast_gclk;
  logic slow_gclk;

  // each side enables only once the other side's final enable has fallen
  always_ff @(posedge clk_fast) begin
    fast_meta <= ~sel_slow & ~slow_on;
    fast_on   <= fast_meta;
  end

  always_ff @(posedge clk_slow) begin
    slow_meta <= sel_slow & ~fast_on;
    slow_on   <= slow_meta;
  end

  // the gates are bypassed by the test mux, so their test pins stay low
  clock_gate u_fast_gate (
    .clk     (clk_fast),
    .en      (fast_on),
    .test_en (1'b0),
    .gclk    (fast_gclk)
  );

  clock_gate u_slow_gate (
    .clk     (clk_slow),
    .en      (slow_on),
    .test_en (1'b0),
    .gclk    (slow_gclk)
  );

  OR2x2_ASAP7_75t_SL u_mux_or (
    .A (fast_gclk),
    .B (slow_gclk),
    .Y (clk_out)
  );

endmodule
