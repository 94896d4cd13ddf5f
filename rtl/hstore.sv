module hstore
  import agusan_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      phase_odd,

  input  logic        [N_LANES-1:0] lane_rd_en,
  input  store_addr_t [N_LANES-1:0] lane_rd_addr0,
  input  store_addr_t [N_LANES-1:0] lane_rd_addr1,
  output logic [N_LANES-1:0][127:0] lane_rd_h0,
  output logic [N_LANES-1:0][127:0] lane_rd_h1,

  input  logic                      est_wr_en,
  input  store_addr_t               est_wr_addr,
  input  logic [127:0]              est_wr_data,

  input  logic                      dop_rd_en,
  input  store_addr_t               dop_rd_addr,
  output logic [127:0]              dop_rd_data
);

  localparam int MACROS = 10;
  localparam int READERS = 2 * N_LANES + 1;
  localparam int DOP = 2 * N_LANES;

  // phase flop
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_odd <= 1'b0;
    else
      phase_odd <= ~phase_odd;
  end

  // read requests, lane H0 and H1 first, Doppler last
  logic        [READERS-1:0] rd_en;
  store_addr_t [READERS-1:0] rd_addr;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      rd_en[2*i]     = lane_rd_en[i];
      rd_en[2*i+1]   = lane_rd_en[i];
      rd_addr[2*i]   = lane_rd_addr0[i];
      rd_addr[2*i+1] = lane_rd_addr1[i];
    end
    rd_en[DOP]   = dop_rd_en;
    rd_addr[DOP] = dop_rd_addr;
  end

  function automatic logic [3:0] macro_of(store_addr_t a);
    return a.sel[0] ? 4'(a.bank) + 4'd5 : 4'(a.bank);
  endfunction

  // macro hits
  logic [READERS-1:0][MACROS-1:0] rd_hit;
  logic [MACROS-1:0]              wr_hit;

  always_comb begin
    for (int r = 0; r < READERS; r++)
      for (int m = 0; m < MACROS; m++)
        rd_hit[r][m] = rd_en[r] && macro_of(rd_addr[r]) == 4'(m);
    for (int m = 0; m < MACROS; m++)
      wr_hit[m] = est_wr_en && macro_of(est_wr_addr) == 4'(m);
  end

  // macro pins, one requester per macro by schedule
  logic [MACROS-1:0]       ce;
  logic [MACROS-1:0][7:0]  addr;
  logic [MACROS-1:0][127:0] rd;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ce[m]   = wr_hit[m];
      addr[m] = wr_hit[m] ? {est_wr_addr.sel[1], est_wr_addr.row} : 8'd0;
      for (int r = 0; r < READERS; r++) begin
        ce[m] = ce[m] | rd_hit[r][m];
        addr[m] = addr[m] | (rd_hit[r][m] ? {rd_addr[r].sel[1], rd_addr[r].row} : 8'd0);
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_256x128 u_ram (
      .clk  (clk),
      .ce   (ce[m]),
      .we   (wr_hit[m]),
      .addr (addr[m]),
      .wd   (est_wr_data),
      .rd   (rd[m])
    );
  end

  // read data capture, one cycle after the request
  logic [READERS-1:0]      rd_pending;
  logic [READERS-1:0][3:0] rd_macro;
  logic [READERS-1:0][127:0] rd_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_pending <= '0;
    else
      rd_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < READERS; r++) begin
      if (rd_en[r])
        rd_macro[r] <= macro_of(rd_addr[r]);
      if (rd_pending[r])
        rd_q[r] <= rd[rd_macro[r]];
    end
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      lane_rd_h0[i] = rd_q[2*i];
      lane_rd_h1[i] = rd_q[2*i+1];
    end
    dop_rd_data = rd_q[DOP];
  end

  // schedule checks
  logic [MACROS-1:0] access_seen;
  logic              conflict;

  always_comb begin
    access_seen = wr_hit;
    conflict = 1'b0;
    for (int r = 0; r < READERS; r++) begin
      conflict = conflict | |(access_seen & rd_hit[r]);
      access_seen = access_seen | rd_hit[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!conflict)
        else $error("hstore: two accesses to one macro in a cycle");
      assert (!(|lane_rd_en && phase_odd))
        else $error("hstore: lane read in an odd cycle");
      assert (!((est_wr_en || dop_rd_en) && !phase_odd))
        else $error("hstore: estimator or Doppler access in an even cycle");
    end
  end

endmodule
