module sram_model #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [WIDTH-1:0]      rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [WIDTH-1:0]      wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [WIDTH-1:0] mem [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++)
      mem[i] = 'x;
  end

  // an unknown enable or address on a write loses the words it may have hit
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (we_in === 1'b0) begin
      if (ce_in === 1'b1 && !$isunknown(addr_in))
        rd_out <= mem[addr_in];
      else
        rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (!$isunknown(addr_in)) begin
      mem[addr_in] <= 'x;
      rd_out <= 'x;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
