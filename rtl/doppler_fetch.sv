module doppler_fetch
  import agusan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             correlated,
  input  logic             class_valid,
  input  logic [2:0]       speed_class,
  input  logic             class_force,
  input  logic [2:0]       class_sel,
  input  logic [1:0]       span_index,
  input  logic [1:0]       span_slot,
  input  logic [2:0]       span_syms,
  input  logic [2:0]       extrap_syms,
  input  logic [1:0]       extrap_slot,
  input  logic [1:0]       count,
  input  logic [9:0]       n_pairs,
  input  logic [2:0]       table_sel,
  input  logic [1:0]       mod,
  input  logic [15:0]      qam_scale,
  input  logic [4:0]       llr_shift,
  output logic             wt_rd_en,
  output logic [7:0]       wt_rd_addr,
  input  logic [3:0][63:0] wt_rd_data,
  output logic             wset_we,
  output logic             wset_sel,
  output wset_t            wset,
  input  logic [1:0]       set_free,
  output logic             span_valid,
  output span_t            span,
  input  logic             span_ready,
  output logic             busy,
  output logic [3:0]       h_busy
);

  typedef struct packed {
    logic        set;
    logic [7:0]  addr;
    logic [1:0]  mod;
    logic [15:0] qam_scale;
    logic [4:0]  llr_shift;
  } fetch_t;

  // span numbering
  logic set_next;
  logic close_set;
  logic extrap;

  assign extrap = extrap_syms != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      set_next <= 1'b0;
    else if (correlated)
      set_next <= set_next ^ ~extrap;
  end

  always_ff @(posedge clk) begin
    if (correlated)
      close_set <= set_next;
  end

  // descriptors, interpolation span first
  span_t [1:0] desc;
  logic  [1:0] desc_count;
  span_t       desc_interp;
  span_t       desc_extrap;
  logic        desc_take;

  assign desc_interp = '{set: set_next, extrap: 1'b0, first_slot: span_slot, n_sym: span_syms,
                         h0: count - 2'd1, h1: count, n_pairs: n_pairs};
  assign desc_extrap = '{set: ~set_next, extrap: 1'b1, first_slot: extrap_slot, n_sym: extrap_syms,
                         h0: count - 2'd1, h1: count, n_pairs: n_pairs};
  assign desc_take = span_valid && span_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_count <= '0;
    else if (correlated)
      desc_count <= desc_count - 2'(desc_take) + 2'd1 + 2'(extrap);
    else
      desc_count <= desc_count - 2'(desc_take);
  end

  always_ff @(posedge clk) begin
    if (correlated) begin
      desc[0] <= desc_interp;
      desc[1] <= desc_extrap;
    end else if (desc_take) begin
      desc[0] <= desc[1];
    end
  end

  assign span_valid = desc_count != '0;
  assign span = desc[0];

  // H store locations named by descriptors that the grid buffer has not taken yet. Both descriptors
  // come from one closing symbol, so the head names the words of both.
  always_ff @(posedge clk) begin
    if (!rst_n)
      h_busy <= '0;
    else if (span_valid)
      h_busy <= 4'(1 << desc[0].h0) | 4'(1 << desc[0].h1);
    else
      h_busy <= '0;
  end

  // fetches wait for a free set, in span order
  // Three can wait. A DMRS symbol enters only once the last span that reads the H store location
  // of the DMRS symbol four before it has been read out. By then that span's weights are written
  // and the lane has passed the span before it, so that set is free. At most four spans close
  // after it, up to and including those of the entering symbol, and the first of them can fetch.
  // class override from CFG_DOPPLER, taken with the span's context
  logic [2:0] class_used;

  assign class_used = class_force ? class_sel : speed_class;

  fetch_t       incoming;
  logic         incoming_valid;
  fetch_t       second;
  logic         second_valid;
  fetch_t [2:0] queue;
  logic [1:0]   queue_count;
  fetch_t       head;
  logic         head_valid;
  logic [1:0]   set_busy;
  logic         issue;
  logic         push;
  logic         pop;

  always_comb begin
    if (class_valid) begin
      incoming = '{set: close_set, addr: {table_sel, span_index, class_used}, mod: mod,
                   qam_scale: qam_scale, llr_shift: llr_shift};
      incoming_valid = 1'b1;
    end else begin
      incoming = second;
      incoming_valid = second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= class_valid && extrap;
  end

  always_ff @(posedge clk) begin
    if (class_valid)
      second <= '{set: ~close_set, addr: {table_sel, span_index + 2'd1, class_used}, mod: mod,
                  qam_scale: qam_scale, llr_shift: llr_shift};
  end

  assign head = queue_count != '0 ? queue[0] : incoming;
  assign head_valid = queue_count != '0 || incoming_valid;
  assign issue = head_valid && (!set_busy[head.set] || set_free[head.set]);
  assign pop = issue && queue_count != '0;
  assign push = incoming_valid && !(issue && queue_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + 2'(push) - 2'(pop);
  end

  logic [1:0] push_at;

  assign push_at = queue_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (push)
      queue[push_at] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++)
        if (issue && head.set == 1'(s))
          set_busy[s] <= 1'b1;
        else if (set_free[s])
          set_busy[s] <= 1'b0;
    end
  end

  // weight read, then the broadcast in the cycle its data is valid
  fetch_t read_meta [3];
  logic   read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_rd_en <= 1'b0;
      read_valid <= 1'b0;
      wset_we <= 1'b0;
    end else begin
      wt_rd_en <= issue;
      read_valid <= wt_rd_en;
      wset_we <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wt_rd_addr <= head.addr;
      read_meta[0] <= head;
    end
    read_meta[1] <= read_meta[0];
    read_meta[2] <= read_meta[1];
  end

  assign wset_sel = read_meta[2].set;
  assign wset.word = wt_rd_data;
  assign wset.mod = read_meta[2].mod;
  assign wset.qam_scale = read_meta[2].qam_scale;
  assign wset.llr_shift = read_meta[2].llr_shift;

  assign busy = span_valid | head_valid | second_valid | wt_rd_en | read_valid | wset_we;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && queue_count == 2'd3))
        else $error("doppler_fetch: more than three fetches pending");
      assert (!(correlated && desc_count > 2'(desc_take)))
        else $error("doppler_fetch: descriptor overflow");
      assert (!(set_free[0] && !set_busy[0]) && !(set_free[1] && !set_busy[1]))
        else $error("doppler_fetch: set freed that was not written");
    end
  end

endmodule
