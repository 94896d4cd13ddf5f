module DLLx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // open while CLK is low
  always_latch begin
    if (!CLK)
      Q = D;
  end

endmodule
