module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  // the memory is clocked only in cycles that read or write it; its test pin stays low, since
  // no memory is on a scan chain and an edge without ce changes nothing in it
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
