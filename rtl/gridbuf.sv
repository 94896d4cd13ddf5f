module gridbuf
  import agusan_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      phase_odd,

  input  logic                      wr_valid,
  input  store_addr_t               wr_addr,
  input  logic [9:0]                wr_pair,
  input  logic                      wr_sym_last,
  input  logic [127:0]              wr_data,
  output logic                      wr_ready,

  input  logic                      span_valid,
  input  span_t                     span,
  output logic                      span_ready,

  input  logic                      wset_we,
  input  logic                      wset_sel,

  output logic        [N_LANES-1:0] hs_rd_en,
  output store_addr_t [N_LANES-1:0] hs_rd_addr0,
  output store_addr_t [N_LANES-1:0] hs_rd_addr1,
  input  logic [N_LANES-1:0][127:0] hs_rd_h0,
  input  logic [N_LANES-1:0][127:0] hs_rd_h1,

  input  logic                      advance,
  output logic        [N_LANES-1:0] pair_valid,
  output pair_t       [N_LANES-1:0] pair,
  output logic                      idle,
  output logic [3:0]                h_busy
);

  // drain sequencer
  logic                    issue;
  logic                    active;
  logic [1:0]              slot;
  logic [9:0]              pair_next;
  logic [N_LANES-1:0][2:0] bank;
  logic [N_LANES-1:0][6:0] row;
  logic [1:0]              h0;
  logic [1:0]              h1;
  logic [1:0]              pos;
  logic                    set;
  logic                    span_first;
  logic                    span_last;
  logic                    sym_last;
  logic [3:0]              filled;
  logic                    drain_busy;
  logic                    room;
  logic                    wr_take;
  logic                    wr_partial;

  gridbuf_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase_odd  (phase_odd),
    .span_valid (span_valid),
    .span       (span),
    .span_ready (span_ready),
    .wr_done    (wr_take && wr_sym_last),
    .wr_slot    (wr_addr.sel),
    .room       (room),
    .issue      (issue),
    .active     (active),
    .slot       (slot),
    .pair_next  (pair_next),
    .bank       (bank),
    .row        (row),
    .h0         (h0),
    .h1         (h1),
    .pos        (pos),
    .set        (set),
    .span_first (span_first),
    .span_last  (span_last),
    .sym_last   (sym_last),
    .filled     (filled),
    .busy       (drain_busy),
    .h_busy     (h_busy)
  );

  // a slot that still holds an unread symbol takes a write only for a pair
  // that the sequencer has already read out of it
  assign wr_ready = !filled[wr_addr.sel]
                 || (active && slot == wr_addr.sel && wr_pair < pair_next);
  assign wr_take = wr_valid && wr_ready && phase_odd;

  // symbol in progress
  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_partial <= 1'b0;
    else if (wr_take)
      wr_partial <= !wr_sym_last;
  end

  // macro pins, writes in odd cycles and lane reads in even ones
  logic [1:0][4:0]        ram_ce;
  logic [1:0][4:0]        ram_we;
  logic [1:0][4:0][7:0]   ram_addr;
  logic [1:0][4:0][127:0] ram_rd;
  logic [4:0]             read_hit;
  logic [4:0][6:0]        read_row;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_hit[k] = 1'b0;
      read_row[k] = '0;
      for (int i = 0; i < N_LANES; i++) begin
        if (bank[i] == 3'(k)) begin
          read_hit[k] = 1'b1;
          read_row[k] = read_row[k] | row[i];
        end
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 5; k++) begin
        ram_we[g][k] = wr_take && wr_addr.sel[0] == 1'(g) && wr_addr.bank == 3'(k);
        ram_ce[g][k] = ram_we[g][k] || (issue && slot[0] == 1'(g) && read_hit[k]);
        ram_addr[g][k] = phase_odd ? {wr_addr.sel[1], wr_addr.row} : {slot[1], read_row[k]};
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 5; k++) begin : g_bank
      sram_256x128 u_ram (
        .clk  (clk),
        .ce   (ram_ce[g][k]),
        .we   (ram_we[g][k]),
        .addr (ram_addr[g][k]),
        .wd   (wr_data),
        .rd   (ram_rd[g][k])
      );
    end
  end

  // H store requests
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      hs_rd_en[i] = issue;
      hs_rd_addr0[i] = '{sel: h0, bank: bank[i], row: row[i]};
      hs_rd_addr1[i] = '{sel: h1, bank: bank[i], row: row[i]};
    end
  end

  // macro outputs are unknown after a cycle with ce low, so the read data is
  // taken exactly one cycle after the read, whatever the lanes do
  logic [N_LANES-1:0][1:0][4:0] read_select;
  logic [N_LANES-1:0][127:0]    y;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_LANES; i++)
      for (int g = 0; g < 2; g++)
        for (int k = 0; k < 5; k++)
          read_select[i][g][k] <= slot[0] == 1'(g) && bank[i] == 3'(k);
  end

  // lane data
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      y[i] = '0;
      for (int g = 0; g < 2; g++)
        for (int k = 0; k < 5; k++)
          if (read_select[i][g][k])
            y[i] = y[i] | ram_rd[g][k];
    end
  end

  // pair queue and lane output
  logic out_empty;

  gridbuf_out u_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (issue),
    .issue_pos        (pos),
    .issue_set        (set),
    .issue_span_first (span_first),
    .issue_span_last  (span_last),
    .issue_sym_last   (sym_last),
    .room             (room),
    .y                (y),
    .h0               (hs_rd_h0),
    .h1               (hs_rd_h1),
    .wset_we          (wset_we),
    .wset_sel         (wset_sel),
    .advance          (advance),
    .pair_valid       (pair_valid),
    .pair             (pair),
    .empty            (out_empty)
  );

  assign idle = !drain_busy && out_empty && filled == '0 && !wr_partial;

endmodule
