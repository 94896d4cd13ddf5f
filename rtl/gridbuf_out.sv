module gridbuf_out
  import agusan_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      issue,
  input  logic [1:0]                issue_pos,
  input  logic                      issue_set,
  input  logic                      issue_span_first,
  input  logic                      issue_span_last,
  input  logic                      issue_sym_last,
  output logic                      room,

  input  logic [N_LANES-1:0][127:0] y,
  input  logic [N_LANES-1:0][127:0] h0,
  input  logic [N_LANES-1:0][127:0] h1,

  input  logic                      wset_we,
  input  logic                      wset_sel,
  input  logic                      advance,
  output logic [N_LANES-1:0]        pair_valid,
  output pair_t [N_LANES-1:0]       pair,
  output logic                      empty
);

  // entries, allocated at issue and filled as the read data returns
  logic [N_LANES-1:0][127:0] entry_y [DEPTH];
  logic [N_LANES-1:0][127:0] entry_h0 [DEPTH];
  logic [N_LANES-1:0][127:0] entry_h1 [DEPTH];
  logic [1:0]                entry_pos [DEPTH];
  logic                      entry_set [DEPTH];
  logic                      entry_span_first [DEPTH];
  logic                      entry_span_last [DEPTH];
  logic                      entry_sym_last [DEPTH];

  localparam int CW = $clog2(DEPTH + 1);

  // entry pointers, one-hot
  logic [DEPTH-1:0]                 alloc;
  logic [DEPTH-1:0]                 head;
  logic [CW-1:0]                    held;
  logic [CW-1:0]                    flying;

  // reads in flight, macro data after one cycle and H store data last
  logic [STORE_RD_LAT:1]            flight;
  logic [STORE_RD_LAT:1][DEPTH-1:0] flight_entry;

  logic                             out_valid;
  logic                             rested;
  logic [1:0]                       set_ready;
  logic                             set_ok;
  logic                             take;
  logic                             load;

  always_comb begin
    flying = '0;
    for (int d = 1; d <= STORE_RD_LAT; d++)
      flying = flying + CW'(flight[d]);
  end

  // room for a read in the next cycle
  assign room = 32'(held) + 32'(flying) - 32'(load) < DEPTH;

  // entry writes
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (issue && alloc[e]) begin
        entry_pos[e] <= issue_pos;
        entry_set[e] <= issue_set;
        entry_span_first[e] <= issue_span_first;
        entry_span_last[e] <= issue_span_last;
        entry_sym_last[e] <= issue_sym_last;
      end
      if (flight[1] && flight_entry[1][e])
        entry_y[e] <= y;
      if (flight[STORE_RD_LAT] && flight_entry[STORE_RD_LAT][e]) begin
        entry_h0[e] <= h0;
        entry_h1[e] <= h1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc <= DEPTH'(1);
      head <= DEPTH'(1);
      flight <= '0;
      held <= '0;
    end else begin
      if (issue)
        alloc <= {alloc[DEPTH-2:0], alloc[DEPTH-1]};
      if (load)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      flight <= (STORE_RD_LAT)'({flight, issue});
      held <= held + CW'(flight[STORE_RD_LAT]) - CW'(load);
    end
  end

  always_ff @(posedge clk) begin
    flight_entry <= (STORE_RD_LAT * DEPTH)'({flight_entry, alloc});
  end

  // head entry
  logic [N_LANES-1:0][127:0] head_y;
  logic [N_LANES-1:0][127:0] head_h0;
  logic [N_LANES-1:0][127:0] head_h1;
  logic [1:0]                head_pos;
  logic                      head_set;
  logic                      head_span_first;
  logic                      head_span_last;
  logic                      head_sym_last;

  always_comb begin
    head_y = '0;
    head_h0 = '0;
    head_h1 = '0;
    head_pos = '0;
    head_set = 1'b0;
    head_span_first = 1'b0;
    head_span_last = 1'b0;
    head_sym_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head[e]) begin
        head_y = head_y | entry_y[e];
        head_h0 = head_h0 | entry_h0[e];
        head_h1 = head_h1 | entry_h1[e];
        head_pos = head_pos | entry_pos[e];
        head_set = head_set | entry_set[e];
        head_span_first = head_span_first | entry_span_first[e];
        head_span_last = head_span_last | entry_span_last[e];
        head_sym_last = head_sym_last | entry_sym_last[e];
      end
    end
  end

  // the set may be written in the cycle that loads the output, because the
  // lane reads it only from the cycle after it takes the pair
  assign set_ok = set_ready[head_set] || (wset_we && wset_sel == head_set);

  // at most one pair every two advancing cycles
  assign take = out_valid && advance;
  assign load = !out_valid && (rested || advance) && held != '0 && set_ok;

  // output state and weight sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      rested <= 1'b1;
      set_ready <= '0;
    end else begin
      if (load)
        out_valid <= 1'b1;
      else if (take)
        out_valid <= 1'b0;
      if (take)
        rested <= 1'b0;
      else if (advance)
        rested <= 1'b1;
      for (int s = 0; s < 2; s++) begin
        if (wset_we && wset_sel == 1'(s))
          set_ready[s] <= 1'b1;
        else if (take && pair[0].span_last && pair[0].set == 1'(s))
          set_ready[s] <= 1'b0;
      end
    end
  end

  // an empty output takes the head every cycle, to keep the wide enable off
  // the load decision
  always_ff @(posedge clk) begin
    if (!out_valid) begin
      for (int i = 0; i < N_LANES; i++) begin
        pair[i].y <= head_y[i];
        pair[i].h0 <= head_h0[i];
        pair[i].h1 <= head_h1[i];
        pair[i].pos <= head_pos;
        pair[i].set <= head_set;
        pair[i].span_first <= head_span_first;
        pair[i].span_last <= head_span_last;
        pair[i].sym_last <= head_sym_last;
      end
    end
  end

  assign pair_valid = {N_LANES{out_valid}};
  assign empty = !out_valid && held == '0 && flight == '0;

endmodule
