module grid_in
  import agusan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         grid_valid,
  output logic         grid_ready,
  input  logic [63:0]  grid_data,
  input  logic [3:0]   grid_sym,
  input  logic         grid_first,
  input  logic         grid_last,
  input  cfg_t         cset,
  input  logic         commit_req,
  output logic         commit_ack,
  input  logic         hold_req,
  output logic         hold_ack,
  input  logic         idle,
  output cfg_t         cfg,
  output logic         cfg_valid,
  input  logic         phase_odd,
  output logic         dmrs_valid,
  output dmrs_re_t     dmrs,
  output logic         gb_wr_valid,
  output store_addr_t  gb_wr_addr,
  output logic [9:0]   gb_wr_pair,
  output logic         gb_wr_sym_last,
  output logic [127:0] gb_wr_data,
  input  logic         gb_wr_ready,
  input  logic [3:0]   h_busy,
  output logic         frame_err
);

  typedef enum logic [1:0] {
    SKIP,
    IDLE,
    SLOT,
    PAD
  } state_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  sym;
    logic        first;
    logic        last;
  } port_re_t;

  // requests from the bus clock
  logic commit_seen;
  logic hold_seen;

  sync_bit u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_seen)
  );

  sync_bit u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold_req),
    .q     (hold_seen)
  );

  // input buffer
  state_t   state;
  state_t   state_next;
  logic     boundary;
  logic     held;
  logic     h_wait;
  logic     dmrs_next;
  logic     h_held;
  logic     ready_q;
  logic     head_valid;
  logic     pop;
  port_re_t head;

  assign boundary = state == SKIP || state == IDLE;
  assign held = boundary & hold_seen;
  assign h_held = dmrs_next & h_wait;

  grid_skid #(
    .WIDTH ($bits(port_re_t))
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (grid_valid),
    .in_ready  (ready_q),
    .in_data   ({grid_data, grid_sym, grid_first, grid_last}),
    .stop      (hold_seen && (state_next == SKIP || state_next == IDLE)),
    .single    (hold_seen),
    .out_valid (head_valid),
    .out_pop   (pop),
    .out_data  (head)
  );

  // the port must drop at once when the core reset asserts
  assign grid_ready = ready_q & rst_n;

  // configuration handshake
  logic       pending;
  logic [3:0] next_first;
  logic [3:0] next_last;
  logic [10:0] next_k_max;

  function automatic logic [3:0] lowest_bit(logic [13:0] mask);
    lowest_bit = 4'd0;
    for (int i = 13; i >= 0; i--)
      if (mask[i])
        lowest_bit = 4'(i);
  endfunction

  function automatic logic [3:0] highest_bit(logic [13:0] mask);
    highest_bit = 4'd0;
    for (int i = 0; i < 14; i++)
      if (mask[i])
        highest_bit = 4'(i);
  endfunction

  // cset is held by the bus side while the request is up, so it is sampled here directly
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= commit_seen & ~commit_ack;
  end

  always_ff @(posedge clk) begin
    if (commit_seen && !commit_ack && !pending) begin
      next_first <= lowest_bit(cset.dmrs_mask);
      next_last <= highest_bit(cset.dmrs_mask);
      next_k_max <= {cset.n_rb, 3'b000} + {1'b0, cset.n_rb, 2'b00} - 11'd1;
    end
  end

  // slot state
  logic [3:0]  first_sym;
  logic [3:0]  last_dmrs;
  logic [10:0] k_max;
  logic [10:0] k;
  logic        k_end;
  logic [3:0]  sym;
  logic        sym_dmrs;
  logic [1:0]  dmrs_index;
  logic [1:0]  dmrs_count;
  logic [1:0]  slot;
  logic [2:0]  run;
  logic [2:0]  bank;
  logic [6:0]  row;
  logic [9:0]  pair;

  // current RE
  logic        take;
  logic        adopt;
  logic        start;
  logic        go;
  logic        toggle;
  logic [3:0]  expect_first;
  logic        cur_dmrs;
  logic        cur_end;
  logic        cur_slot_end;
  logic        cur_last_dmrs;
  logic        gb_full;
  logic        stall;
  logic [63:0] cur_data;
  logic [15:0] mask;

  assign adopt = boundary & ~held & ~h_held & head_valid & head.first & take;
  assign cur_dmrs = start | sym_dmrs;
  assign cur_end = ~start & k_end;
  assign cur_slot_end = cur_end & sym == cfg.sym_last;
  assign cur_last_dmrs = ~start & sym == last_dmrs;
  assign gb_full = gb_wr_valid & ~(gb_wr_ready & phase_odd);
  assign stall = ~cur_dmrs & k[0] & gb_full;
  assign cur_data = state == PAD ? 64'd0 : head.data;
  assign mask = {2'b00, cfg.dmrs_mask};

  always_comb begin
    state_next = state;
    pop = 1'b0;
    go = 1'b0;
    start = 1'b0;
    toggle = 1'b0;

    case (state)
      SKIP,
      IDLE: begin
        if (!held && !h_held && head_valid) begin
          pop = 1'b1;
          if (!head.first) begin
            if (state == IDLE) begin
              toggle = 1'b1;
              state_next = SKIP;
            end
          end else if (!take && !cfg_valid) begin
            state_next = SKIP;
          end else if (head.sym != expect_first || head.last) begin
            toggle = 1'b1;
            state_next = SKIP;
          end else begin
            go = 1'b1;
            start = 1'b1;
            state_next = SLOT;
          end
        end
      end

      // an early grid_first is left in the buffer to open the next slot
      SLOT: begin
        if (head_valid) begin
          if (head.first || head.sym != sym || head.last != k_end) begin
            toggle = 1'b1;
            pop = ~head.first;
            state_next = PAD;
          end else if (!stall && !h_held) begin
            go = 1'b1;
            pop = 1'b1;
          end
        end
      end

      // a broken slot is completed with zero REs, so every symbol that went out is closed and drained
      PAD: begin
        pop = head_valid & ~head.first;
        go = ~stall & ~h_held;
      end

      default: ;
    endcase

    if (go && cur_slot_end)
      state_next = state == PAD ? SKIP : IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= SKIP;
    else
      state <= state_next;
  end

  // the take decision and the first symbol it implies are registered to keep them off the slot start path
  always_ff @(posedge clk) begin
    if (!rst_n)
      take <= 1'b0;
    else
      take <= pending & commit_seen & ~commit_ack & ~adopt;
  end

  always_ff @(posedge clk) begin
    if (adopt || (pending && commit_seen && !commit_ack))
      expect_first <= next_first;
    else
      expect_first <= first_sym;
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (adopt) begin
      cfg <= cset;
      first_sym <= next_first;
      last_dmrs <= next_last;
      k_max <= next_k_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (adopt)
        cfg_valid <= 1'b1;
      if (!commit_seen)
        commit_ack <= 1'b0;
      else if (adopt)
        commit_ack <= 1'b1;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k <= '0;
      k_end <= 1'b0;
      sym <= '0;
      sym_dmrs <= 1'b0;
      dmrs_index <= '0;
      dmrs_count <= '0;
      slot <= '0;
      run <= '0;
      bank <= '0;
      row <= '0;
      pair <= '0;
    end else if (go) begin
      if (start) begin
        sym <= expect_first;
        sym_dmrs <= 1'b1;
      end

      if (!cur_end) begin
        k <= k + 11'd1;
        k_end <= ~start & k + 11'd1 == k_max;
      end else begin
        k <= '0;
        k_end <= 1'b0;
        if (!cur_slot_end) begin
          sym <= sym + 4'd1;
          sym_dmrs <= mask[sym + 4'd1];
        end
      end

      if (cur_end) begin
        bank <= '0;
        row <= '0;
        pair <= '0;
      end else if (!cur_dmrs && k[0]) begin
        pair <= pair + 10'd1;
        if (bank == 3'd4) begin
          bank <= '0;
          row <= row + 7'd1;
        end else begin
          bank <= bank + 3'd1;
        end
      end

      if (cur_end && cur_dmrs) begin
        dmrs_count <= dmrs_count + 2'd1;
        dmrs_index <= dmrs_index + 2'd1;
        run <= '0;
      end
      if (cur_end && !cur_dmrs) begin
        slot <= slot + 2'd1;
        run <= run + 3'd1;
      end
      if (cur_slot_end) begin
        dmrs_index <= '0;
        run <= '0;
      end
    end
  end

  // H store wait
  // A DMRS symbol is held at its first RE while a queued or draining span still reads the H store
  // location that it would write. A location is marked busy at least two DMRS symbols before any
  // symbol can write it, so the extra register only delays the release by a cycle.
  logic [1:0] count_next;

  assign count_next = dmrs_count + {1'b0, go & cur_end & cur_dmrs};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_wait <= 1'b0;
      dmrs_next <= 1'b1;
    end else begin
      h_wait <= h_busy[count_next];
      if (go)
        dmrs_next <= cur_slot_end || (cur_end && mask[sym + 4'd1]);
    end
  end

  // DMRS output
  always_ff @(posedge clk) begin
    if (!rst_n)
      dmrs_valid <= 1'b0;
    else
      dmrs_valid <= go & cur_dmrs;
  end

  // payload registers load freely, the valid flags say when they count
  always_ff @(posedge clk) begin
    if (sym_dmrs || boundary) begin
      dmrs.data <= cur_data;
      dmrs.k <= k;
      dmrs.sym_last <= cur_end;
      dmrs.index <= dmrs_index;
      dmrs.count <= dmrs_count;
      dmrs.correlate <= dmrs_index != 2'd0;
      dmrs.span <= dmrs_index - 2'd1;
      dmrs.span_slot <= slot - run[1:0];
      dmrs.span_syms <= run;
      dmrs.extrap_syms <= cur_last_dmrs ? 3'(cfg.sym_last - sym) : 3'd0;
      dmrs.extrap_slot <= cur_last_dmrs ? slot : 2'd0;
    end
  end

  // grid buffer writes
  logic [63:0] low;

  always_ff @(posedge clk) begin
    if (!k[0])
      low <= cur_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      gb_wr_valid <= 1'b0;
    else if (go && !cur_dmrs && k[0])
      gb_wr_valid <= 1'b1;
    else if (gb_wr_ready && phase_odd)
      gb_wr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (k[0] && !gb_full) begin
      gb_wr_data <= {cur_data, low};
      gb_wr_addr.sel <= slot;
      gb_wr_addr.bank <= bank;
      gb_wr_addr.row <= row;
      gb_wr_pair <= pair;
      gb_wr_sym_last <= cur_end;
    end
  end

  // framing error, one toggle per event
  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_err <= 1'b0;
    else if (toggle)
      frame_err <= ~frame_err;
  end

  // rate hold, acknowledged once the buffered slots have drained
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_ack <= 1'b0;
    else if (!hold_seen)
      hold_ack <= 1'b0;
    else if (held && idle && !dmrs_valid && !gb_wr_valid)
      hold_ack <= 1'b1;
  end

endmodule
