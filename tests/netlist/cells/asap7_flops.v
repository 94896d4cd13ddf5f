`timescale 1ns/1ps

// Flip-flops of the ASAP7 SEQ library with nonblocking updates, from the Liberty ff groups. The kit's
// models update through UDPs in the active region, so a flop behind a clock gate can sample the new
// value of a flop on the ungated clock in a zero-delay run; these models are read ahead of the kit's.

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= !D;
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= !D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= !D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= !D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK) Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(negedge CLK) Q <= D;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? !SI : !D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  // SETN clears the inverted state and wins over RESETN; an unknown control gives X
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN === 1'b0) QN <= 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1) QN <= 1'bx;
    else QN <= !D;
  end
endmodule
