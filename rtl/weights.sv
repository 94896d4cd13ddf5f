module weights
  import agusan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rd_en,
  input  logic [7:0]       rd_addr,
  output logic [3:0][63:0] rd_data,
  input  store_t           store,
  input  logic             store_req,
  output logic             store_ack,
  output logic             tap_store_valid,
  output logic [6:0]       tap_store_addr,
  output logic [127:0]     tap_store_data,
  input  logic             tap_store_done
);

  // store request from the bus clock
  logic req;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (store_req),
    .q     (req)
  );

  logic open;
  logic for_taps;
  logic write;

  assign open = req & ~store_ack;
  assign for_taps = store.mem[2];
  assign write = open & ~for_taps & ~rd_en;

  assign tap_store_valid = open & for_taps;
  assign tap_store_addr = store.addr[6:0];
  assign tap_store_data = store.data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_ack <= 1'b0;
    else if (!req)
      store_ack <= 1'b0;
    else if (write || (tap_store_valid && tap_store_done))
      store_ack <= 1'b1;
  end

  // memories, read wins over a store
  logic [3:0][63:0] rd;

  for (genvar j = 0; j < 4; j++) begin : g_mem
    logic hit;

    assign hit = write && store.mem[1:0] == 2'(j);

    sram_256x64 u_ram (
      .clk  (clk),
      .ce   (rd_en | hit),
      .we   (hit),
      .addr (rd_en ? rd_addr : store.addr),
      .wd   (store.data[63:0]),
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
