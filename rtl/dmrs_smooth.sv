module dmrs_smooth
  import agusan_pkg::*;
#(
  parameter int QUEUE = 10
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         phase_odd,
  input  logic         d_valid,
  input  logic [127:0] d_data,
  input  logic [1:0]   sym_count,
  input  logic [2:0]   sym_delay_class,
  input  logic [8:0]   sym_m_last,
  output logic         tap_rd_en,
  output logic [6:0]   tap_rd_addr,
  input  logic [127:0] tap_rd_data,
  output logic         hs_wr_en,
  output store_addr_t  hs_wr_addr,
  output logic [127:0] hs_wr_data,
  output logic         busy
);

  localparam int QW = $clog2(QUEUE + 1);

  function automatic logic signed [15:0] sat16(logic signed [20:0] x);
    if (x > 21'sd32767)
      return 16'sh7fff;
    else if (x < -21'sd32768)
      return 16'sh8000;
    else
      return x[15:0];
  endfunction

  // Points wait here while the window is busy. A DMRS symbol right after another (across a slot
  // boundary) fills nine entries before the previous symbol's last outputs are done.
  logic [QUEUE-1:0][127:0] queue;
  logic [QW-1:0]           queue_fill;
  logic [QW-1:0]           queue_free;
  logic                    shift;

  // The queue and window load in a few cycles of each DMRS symbol, so their clocks are gated.
  logic queue_clk;
  logic window_clk;

  clock_gate u_gate_queue (
    .clk     (clk),
    .en      (shift | d_valid),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  clock_gate u_gate_window (
    .clk     (clk),
    .en      (shift),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (shift) begin
        if (d_valid && QW'(i + 1) == queue_fill)
          queue[i] <= d_data;
        else if (i < QUEUE - 1)
          queue[i] <= queue[i+1];
      end else if (d_valid && QW'(i) == queue_fill) begin
        queue[i] <= d_data;
      end
    end
  end

  // window of eight points, D[s] in entry 0
  logic [7:0][127:0] window;

  always_ff @(posedge window_clk) begin
    if (shift)
      window <= {queue[0], window[7:1]};
  end

  // output schedule, four cycles ahead of the products; output n uses window start
  // s = min(max(m - 3, 0), M - 8), so the window moves after pair outputs m = 3 to M - 6
  typedef enum logic [1:0] {
    WAIT,
    FILL,
    PHASE0,
    PHASE1
  } sched_t;

  sched_t     sched;
  logic [3:0] filled;
  logic [8:0] m;
  logic       f;
  logic [2:0] o;
  logic [8:0] m_last;
  logic [8:0] m_tail;
  logic [2:0] delay_class;
  logic [1:0] count;
  logic       owed;
  logic       issue_shift;
  logic       issue_product;
  logic       issue_phase;
  logic       issue_first;
  logic       last_output;
  logic       steps_on;
  logic       moves_on;

  assign last_output = m == m_last && f;
  assign steps_on = m >= 9'd3 && m < m_tail;
  assign moves_on = m <= 9'd2 || m >= m_tail;

  always_comb begin
    issue_shift = 1'b0;
    issue_product = 1'b0;
    issue_phase = 1'b0;
    case (sched)
      FILL:
        issue_shift = queue_free != '0;
      // an output starts in an odd cycle, so its store write eight cycles later is odd too
      PHASE0:
        if (owed)
          issue_shift = queue_free != '0;
        else
          issue_product = phase_odd;
      PHASE1: begin
        issue_product = 1'b1;
        issue_phase = 1'b1;
        issue_shift = f && steps_on && queue_free != '0;
      end
      default: ;
    endcase
  end

  assign issue_first = issue_product && m == '0 && !f;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched <= WAIT;
      filled <= '0;
      owed <= 1'b0;
    end else begin
      case (sched)
        WAIT:
          if (queue_free != '0) begin
            sched <= FILL;
            filled <= '0;
          end
        FILL:
          if (issue_shift) begin
            filled <= filled + 4'd1;
            if (filled == 4'd7)
              sched <= PHASE0;
          end
        PHASE0:
          if (owed && issue_shift)
            owed <= 1'b0;
          else if (issue_product)
            sched <= PHASE1;
        PHASE1: begin
          owed <= f && steps_on && !issue_shift;
          sched <= last_output ? WAIT : PHASE0;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sched == WAIT) begin
      m <= '0;
      f <= 1'b0;
      o <= '0;
      m_last <= sym_m_last;
      m_tail <= sym_m_last - 9'd4;
      delay_class <= sym_delay_class;
      count <= sym_count;
    end else if (sched == PHASE1) begin
      f <= ~f;
      if (f) begin
        m <= m + 9'd1;
        if (moves_on)
          o <= o + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_free <= '0;
    else
      queue_free <= queue_free + QW'(d_valid) - QW'(issue_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_fill <= '0;
    else
      queue_fill <= queue_fill + QW'(d_valid) - QW'(shift);
  end

  // tap reads, one address held for both phases
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_rd_en <= 1'b0;
    else
      tap_rd_en <= issue_product;
  end

  always_ff @(posedge clk) begin
    if (issue_product)
      tap_rd_addr <= {delay_class, f, o};
  end

  // operation pipe up to the products
  logic [4:1] pipe_shift;
  logic [4:1] pipe_product;
  logic [4:1] pipe_phase;
  logic [4:1] pipe_first;
  logic [1:0] pipe_count [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_shift <= '0;
      pipe_product <= '0;
    end else begin
      pipe_shift <= {pipe_shift[3:1], issue_shift};
      pipe_product <= {pipe_product[3:1], issue_product};
    end
  end

  always_ff @(posedge clk) begin
    pipe_phase <= {pipe_phase[3:1], issue_phase};
    pipe_first <= {pipe_first[3:1], issue_first};
    pipe_count[1] <= count;
    pipe_count[2] <= pipe_count[1];
    pipe_count[3] <= pipe_count[2];
    pipe_count[4] <= pipe_count[3];
  end

  assign shift = pipe_shift[4];

  // The taps are taken into a local register, a cycle after they leave the tap memory, so the
  // products start from registers placed next to them.
  logic [127:0] tap_held;

  always_ff @(posedge clk)
    tap_held <= tap_rd_data;

  // The window half select drives 512 multiplexers, so it is registered once per point and
  // component to keep its load off the product path.
  logic [31:0] half_select;

  always_ff @(posedge clk)
    half_select <= {32{pipe_phase[3]}};

  // products, four components per cycle, summed by pairs of taps
  logic signed [15:0] tap [8];
  logic signed [15:0] point [8][4];
  logic signed [32:0] pair [4][4];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tap[j] = $signed(tap_held[16*j +: 16]);
      for (int c = 0; c < 4; c++)
        point[j][c] = $signed(window[j][64*half_select[4*j+c] + 16*c +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 4; k++)
        pair[c][k] <= 33'(tap[2*k] * point[2*k][c]) + 33'(tap[2*k+1] * point[2*k+1][c]);
  end

  logic       pair_valid;
  logic       pair_phase;
  logic       pair_first;
  logic [1:0] pair_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= pipe_product[4];
  end

  always_ff @(posedge clk) begin
    pair_phase <= pipe_phase[4];
    pair_first <= pipe_first[4];
    pair_count <= pipe_count[4];
  end

  // sum with the rounding constant
  logic signed [34:0] total [4];
  logic               sum_valid;
  logic               sum_phase;
  logic               sum_first;
  logic [1:0]         sum_count;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      total[c] <= 35'(pair[c][0]) + 35'(pair[c][1]) + 35'(pair[c][2]) + 35'(pair[c][3]) + 35'sd8192;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    sum_phase <= pair_phase;
    sum_first <= pair_first;
    sum_count <= pair_count;
  end

  // saturation and the store write, which lands in an odd cycle
  logic [63:0] half;

  always_comb begin
    for (int c = 0; c < 4; c++)
      half[16*c +: 16] = sat16(21'(total[c] >>> 14));
  end

  logic [2:0] bank;
  logic [6:0] row;

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_phase)
      hs_wr_data[63:0] <= half;
    if (sum_valid && sum_phase)
      hs_wr_data[127:64] <= half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hs_wr_en <= 1'b0;
    else
      hs_wr_en <= sum_valid && sum_phase;
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_phase) begin
      hs_wr_addr.sel <= sum_count;
      if (sum_first) begin
        hs_wr_addr.bank <= 3'd0;
        hs_wr_addr.row <= 7'd0;
        bank <= 3'd1;
        row <= 7'd0;
      end else begin
        hs_wr_addr.bank <= bank;
        hs_wr_addr.row <= row;
        bank <= bank == 3'd4 ? 3'd0 : bank + 3'd1;
        row <= bank == 3'd4 ? row + 7'd1 : row;
      end
    end
  end

  assign busy = sched != WAIT || queue_fill != '0 || |pipe_product || |pipe_shift
              || pair_valid || sum_valid || hs_wr_en;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(d_valid && !shift && queue_fill == QW'(QUEUE)))
        else $error("dmrs_smooth: point queue overflow");
      assert (!(hs_wr_en && !phase_odd))
        else $error("dmrs_smooth: store write in an even cycle");
    end
  end

endmodule
