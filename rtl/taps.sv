module taps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         store_valid,
  input  logic [6:0]   store_addr,
  input  logic [127:0] store_data,
  output logic         store_done
);

  // a store takes a cycle with no read
  assign store_done = store_valid & ~rd_en;

  logic [1:0][63:0] rd;

  for (genvar j = 0; j < 2; j++) begin : g_mem
    sram_128x64 u_ram (
      .clk  (clk),
      .ce   (rd_en | store_valid),
      .we   (store_done),
      .addr (rd_en ? rd_addr : store_addr),
      .wd   (store_data[64*j +: 64]),
      .rd   (rd[j])
    );
  end

  logic rd_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_pending <= 1'b0;
    else
      rd_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (rd_pending)
      rd_data <= rd;
  end

endmodule
