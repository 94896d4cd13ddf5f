module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic iq;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      iq = ENA | SE;
  end

  assign GCLK = CLK & iq;

endmodule
