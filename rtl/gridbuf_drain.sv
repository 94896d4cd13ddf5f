module gridbuf_drain
  import agusan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     phase_odd,

  input  logic                     span_valid,
  input  span_t                    span,
  output logic                     span_ready,

  input  logic                     wr_done,
  input  logic [1:0]               wr_slot,
  input  logic                     room,

  output logic                     issue,
  output logic                     active,
  output logic [1:0]               slot,
  output logic [9:0]               pair_next,
  output logic [N_LANES-1:0][2:0]  bank,
  output logic [N_LANES-1:0][6:0]  row,
  output logic [1:0]               h0,
  output logic [1:0]               h1,
  output logic [1:0]               pos,
  output logic                     set,
  output logic                     span_first,
  output logic                     span_last,
  output logic                     sym_last,
  output logic [3:0]               filled,
  output logic                     busy,
  output logic [3:0]               h_busy
);

  // span queue
  span_t      queue [2];
  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  span_t      cur;
  span_t      loaded;
  logic       load;
  logic       load_direct;
  logic       last_group;
  logic       last_sym;

  assign span_ready = queue_count != 2'd2;

  // an idle sequencer takes a descriptor straight from the port. At the end
  // of a span it takes only a queued one, to keep the issue off the queue.
  assign load_direct = !active && queue_count == 2'd0 && span_valid;
  assign queue_pop = (!active || (issue && last_group && last_sym)) && queue_count != 2'd0;
  assign load = load_direct || queue_pop;
  assign loaded = load_direct ? span : queue[queue_head];
  assign queue_push = span_valid && span_ready && !load_direct;

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_tail] <= span;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push)
        queue_tail <= ~queue_tail;
      if (queue_pop)
        queue_head <= ~queue_head;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // the issue for an even cycle is decided in the odd cycle before it. No
  // condition can be withdrawn in between, so the flop only delays a read.
  logic go;

  always_ff @(posedge clk) begin
    if (!rst_n)
      go <= 1'b0;
    else
      go <= phase_odd && active && filled[slot] && room;
  end

  assign issue = go;

  // current span
  always_ff @(posedge clk) begin
    if (load)
      cur <= loaded;
  end

  // read position

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
      pos <= 2'd0;
      pair_next <= '0;
      for (int i = 0; i < N_LANES; i++) begin
        bank[i] <= 3'(i % 5);
        row[i] <= 7'(i / 5);
      end
    end else begin
      if (issue) begin
        if (last_group) begin
          pair_next <= '0;
          for (int i = 0; i < N_LANES; i++) begin
            bank[i] <= 3'(i % 5);
            row[i] <= 7'(i / 5);
          end
          slot <= slot + 2'd1;
          pos <= pos + 2'd1;
        end else begin
          pair_next <= pair_next + 10'(N_LANES);
          for (int i = 0; i < N_LANES; i++) begin
            if (4'(bank[i]) + 4'(N_LANES) >= 4'd5) begin
              bank[i] <= 3'(4'(bank[i]) + 4'(N_LANES) - 4'd5);
              row[i] <= row[i] + 7'd1;
            end else begin
              bank[i] <= bank[i] + 3'(N_LANES);
            end
          end
        end
      end
      if (load) begin
        active <= 1'b1;
        slot <= loaded.first_slot;
        pos <= 2'd0;
      end else if (issue && last_group && last_sym) begin
        active <= 1'b0;
      end
    end
  end

  // last group of the symbol and last symbol of the span, a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= 1'b0;
      last_sym <= 1'b0;
    end else if (load) begin
      last_group <= 1'b0;
      last_sym <= loaded.n_sym == 3'd1;
    end else if (issue) begin
      if (last_group) begin
        last_group <= 1'b0;
        last_sym <= 3'(pos) + 3'd2 >= cur.n_sym;
      end else begin
        last_group <= 11'(pair_next) + 11'(2 * N_LANES) >= 11'(cur.n_pairs);
      end
    end
  end

  // complete symbols not yet read, per slot. A slot holds two when a short
  // symbol is written over the first pairs of a long one still being read.
  logic [3:0][1:0] complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        complete[b] <= complete[b]
                     + 2'(wr_done && wr_slot == 2'(b))
                     - 2'(issue && last_group && slot == 2'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      filled[b] = complete[b] != 2'd0;
  end

  // H store locations that queued spans and the active one have still to read. The active span
  // drops out with its last read, which is all that the estimator must wait for.
  logic [3:0] h_next;

  always_comb begin
    h_next = '0;
    if (active)
      h_next = h_next | 4'(1 << cur.h0) | 4'(1 << cur.h1);
    for (int e = 0; e < 2; e++)
      if (queue_count == 2'd2 || (queue_count == 2'd1 && queue_head == 1'(e)))
        h_next = h_next | 4'(1 << queue[e].h0) | 4'(1 << queue[e].h1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      h_busy <= '0;
    else
      h_busy <= h_next;
  end

  assign h0 = cur.h0;
  assign h1 = cur.h1;
  assign set = cur.set;
  assign span_first = pos == 2'd0 && pair_next == '0;
  assign sym_last = last_group;
  assign span_last = last_group && last_sym;
  assign busy = active || queue_count != 2'd0;

endmodule
