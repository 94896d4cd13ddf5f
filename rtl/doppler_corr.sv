module doppler_corr
  import agusan_pkg::*;
#(
  parameter int PREFETCH_DELAY = 90
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              phase_odd,
  input  logic              start,
  input  logic              sym_first,
  input  logic              sym_end,
  input  logic [1:0]        sym_end_count,
  input  logic [1:0]        count,
  input  logic [8:0]        m_last,
  input  logic [2:0]        iir_shift,
  input  logic [6:0][15:0]  thresh,
  input  logic              pair_done,
  input  logic              pair_slot,
  input  logic              dp_valid,
  input  despread_t         dp,
  output logic              hs_rd_en,
  output store_addr_t       hs_rd_addr,
  input  logic [127:0]      hs_rd_data,
  output logic              correlated,
  output logic              class_valid,
  output logic [2:0]        speed_class,
  output logic              busy
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_C0,
    OP_C1,
    OP_E0,
    OP_E1,
    OP_T0,
    OP_T1,
    OP_HOLD
  } op_t;

  function automatic logic signed [23:0] sat24(logic signed [27:0] x);
    if (x > 28'sd8388607)
      return 24'sh7fffff;
    else if (x < -28'sd8388608)
      return 24'sh800000;
    else
      return x[23:0];
  endfunction

  function automatic logic [23:0] usat24(logic [27:0] x);
    return x > 28'd16777215 ? 24'hffffff : x[23:0];
  endfunction

  // previous estimate at pair 2q, two slots by q parity
  logic [1:0][127:0] prev;
  logic              prev_ready;

  // Reads of pair 2q run two comb pairs ahead. Pairs 0 and 2 of a finished symbol are read
  // PREFETCH_DELAY cycles after its last RE, when the estimator has written its last pair (at
  // most 52 cycles) and before a correlated symbol can follow (one data symbol, 120 cycles).
  logic        req_valid;
  logic        req_slot;
  logic        req_prefetch;
  store_addr_t req_addr;
  logic [2:0]  next_bank;
  logic [6:0]  next_row;
  logic [8:0]  next_q;
  logic [6:0]  prefetch_timer;
  logic [1:0]  prefetch_sel;
  logic        read_next;
  logic        read_prefetch;
  logic        issue;
  logic        point_soon;
  logic        busy_corr;

  assign read_next = point_soon && next_q <= m_last;
  assign read_prefetch = prefetch_timer == 7'd3 || prefetch_timer == 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      prefetch_timer <= '0;
    end else begin
      if (read_next || read_prefetch)
        req_valid <= 1'b1;
      else if (issue)
        req_valid <= 1'b0;
      if (sym_first)
        prefetch_timer <= '0;
      else if (sym_end)
        prefetch_timer <= 7'(PREFETCH_DELAY);
      else if (prefetch_timer != '0)
        prefetch_timer <= prefetch_timer - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_end)
      prefetch_sel <= sym_end_count;
    if (start) begin
      next_q <= 9'd2;
      next_bank <= 3'd4;
      next_row <= 7'd0;
    end else if (read_next) begin
      req_addr <= '{sel: count - 2'd1, bank: next_bank, row: next_row};
      req_slot <= next_q[0];
      req_prefetch <= 1'b0;
      next_q <= next_q + 9'd1;
      next_bank <= next_bank >= 3'd3 ? next_bank - 3'd3 : next_bank + 3'd2;
      next_row <= next_bank >= 3'd3 ? next_row + 7'd1 : next_row;
    end
    if (read_prefetch) begin
      req_addr <= '{sel: prefetch_sel, bank: prefetch_timer[1] ? 3'd0 : 3'd2, row: 7'd0};
      req_slot <= !prefetch_timer[1];
      req_prefetch <= 1'b1;
    end
  end

  // the request goes out in the next odd cycle
  logic       rd_slot;
  logic       rd_prefetch;
  logic [2:1] flight;
  logic [2:1] flight_slot;
  logic [2:1] flight_prefetch;

  assign issue = req_valid && !phase_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_rd_en <= 1'b0;
      flight <= '0;
    end else begin
      hs_rd_en <= issue;
      flight <= {flight[1], hs_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      hs_rd_addr <= req_addr;
      rd_slot <= req_slot;
      rd_prefetch <= req_prefetch;
    end
    flight_slot <= {flight_slot[1], rd_slot};
    flight_prefetch <= {flight_prefetch[1], rd_prefetch};
    if (flight[2])
      prev[flight_slot[2]] <= hs_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prev_ready <= 1'b0;
    else if (flight[2] && flight_prefetch[2] && flight_slot[2])
      prev_ready <= 1'b1;
    else if (sym_first)
      prev_ready <= 1'b0;
  end

  // Each comb pair takes C0 C1 (correlation, entries 0-1 then 2-3) when its point arrives and
  // then E0 E1 (energy of the next pair), so the last pair only waits for C0 C1. A point reaches
  // dp two cycles after its second RE is on the DMRS port, which lets the operation and its
  // operands be registered one cycle ahead. After the last C1 one idle cycle lets the energy sum
  // settle before T0 reads Es.
  op_t         op;
  op_t         op_d;
  logic        points_on;
  logic        point_slot;
  logic        op_slot;
  logic        c_slot;
  logic        c_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      point_soon <= 1'b0;
    else
      point_soon <= pair_done && points_on;
    point_slot <= pair_slot;
  end

  always_comb begin
    if (start)
      op_d = OP_E0;
    else if (point_soon)
      op_d = OP_C0;
    else
      case (op)
        OP_C0: op_d = OP_C1;
        OP_C1: op_d = c_last ? OP_HOLD : OP_E0;
        OP_HOLD: op_d = OP_T0;
        OP_E0: op_d = OP_E1;
        OP_T0: op_d = OP_T1;
        default: op_d = OP_NONE;
      endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_NONE;
      busy_corr <= 1'b0;
      points_on <= 1'b0;
    end else begin
      op <= op_d;
      if (start)
        busy_corr <= 1'b1;
      else if (class_valid)
        busy_corr <= 1'b0;
      if (start)
        points_on <= 1'b1;
      else if (op == OP_C0 && dp.sym_last)
        points_on <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      op_slot <= 1'b0;
    else if (op == OP_C1)
      op_slot <= ~c_slot;
    if (point_soon)
      c_slot <= point_slot;
    if (op == OP_C0)
      c_last <= dp.sym_last;
  end

  // operands of the next operation
  logic signed [16:0] opd_a [4];
  logic signed [24:0] opd_b [4];
  logic signed [16:0] opr_a [4];
  logic signed [24:0] opr_b [4];
  logic               b_point;
  logic [127:0]       p_word;
  logic [63:0]        p_half;
  logic [23:0]        es;
  logic [23:0]        es_next;

  always_comb begin
    case (op_d)
      OP_C0: p_word = prev[point_slot];
      OP_C1: p_word = prev[c_slot];
      OP_E0: p_word = prev[op == OP_C1 ? ~c_slot : 1'b0];
      default: p_word = prev[op_slot];
    endcase
    p_half = op_d == OP_C1 || op_d == OP_E1 ? p_word[127:64] : p_word[63:0];
    for (int i = 0; i < 4; i++) begin
      case (op_d)
        OP_T0: begin
          opd_a[i] = $signed({1'b0, thresh[i]});
          opd_b[i] = $signed({1'b0, es_next});
        end
        OP_T1: begin
          opd_a[i] = i == 3 ? 17'sd0 : $signed({1'b0, thresh[i+4]});
          opd_b[i] = $signed({1'b0, es});
        end
        OP_C1: begin
          opd_a[i] = 17'($signed(p_half[16*i +: 16]));
          opd_b[i] = 25'($signed(dp.data[64 + 16*i +: 16]));
        end
        default: begin
          opd_a[i] = 17'($signed(p_half[16*i +: 16]));
          opd_b[i] = 25'($signed(p_half[16*i +: 16]));
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    opr_a <= opd_a;
    opr_b <= opd_b;
    b_point <= op_d == OP_C0;
  end

  // The C0 point is taken from dp into the multiplier inputs, so the multipliers start from
  // local registers only.
  logic signed [16:0] mul_a [4];
  logic signed [24:0] mul_b [4];
  op_t                op_mul;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      mul_a[i] <= opr_a[i];
      mul_b[i] <= b_point ? 25'($signed(dp.data[16*i +: 16])) : opr_b[i];
    end
    op_mul <= op;
  end

  // products, shared by correlation, energy and the class thresholds
  logic signed [41:0] product [4];
  op_t                op_sum;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      product[i] <= mul_a[i] * mul_b[i];
    op_sum <= op_mul;
  end

  // accumulation
  logic signed [43:0] acc_c;
  logic signed [43:0] acc_e;
  logic signed [43:0] sum4;
  logic [39:0]        thresh_low [4];

  assign sum4 = 44'(product[0]) + 44'(product[1]) + 44'(product[2]) + 44'(product[3]);

  always_ff @(posedge clk) begin
    if (start) begin
      acc_c <= '0;
      acc_e <= '0;
    end else if (op_sum == OP_C0 || op_sum == OP_C1) begin
      acc_c <= acc_c + sum4;
    end else if (op_sum == OP_E0 || op_sum == OP_E1) begin
      acc_e <= acc_e + sum4;
    end
    if (op_sum == OP_T0)
      for (int i = 0; i < 4; i++)
        thresh_low[i] <= product[i][39:0];
  end

  // recursive smoothing, Es ahead of Cs; the first correlation after reset loads the state
  logic [7:1]         closing;
  logic               loaded;
  logic signed [23:0] cs;
  logic signed [23:0] cn;
  logic signed [23:0] cn_held;
  logic [23:0]        en;
  logic signed [24:0] es_step;
  logic signed [24:0] cs_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      closing <= '0;
    else
      closing <= {closing[6:1], op == OP_C0 && dp.sym_last};
  end

  assign en = usat24(28'(acc_e[43:16]));
  assign cn = sat24(acc_c[43:16]);
  assign es_step = (25'($signed({1'b0, en})) - 25'($signed({1'b0, es}))) >>> iir_shift;
  assign es_next = loaded ? 24'(25'($signed({1'b0, es})) + es_step) : en;
  assign cs_step = (25'(cn_held) - 25'(cs)) >>> iir_shift;

  always_ff @(posedge clk) begin
    if (closing[2])
      es <= es_next;
    if (closing[4])
      cn_held <= cn;
    if (closing[5])
      cs <= loaded ? 24'(25'(cs) + cs_step) : cn_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (closing[5])
      loaded <= 1'b1;
  end

  // class: thresholds that exceed Cs 2^16 / Es
  logic signed [41:0] scaled_cs;
  logic [6:0]         above;

  assign scaled_cs = 42'($signed({cs, 16'd0}));

  always_comb begin
    for (int i = 0; i < 4; i++)
      above[i] = scaled_cs < $signed({2'b00, thresh_low[i]});
    for (int i = 0; i < 3; i++)
      above[4+i] = scaled_cs < $signed({2'b00, product[i][39:0]});
  end

  logic [2:0] class_count;

  always_comb begin
    class_count = '0;
    for (int i = 0; i < 7; i++)
      class_count = class_count + 3'(above[i]);
  end

  always_ff @(posedge clk)
    speed_class <= class_count;

  assign correlated = closing[1];
  assign class_valid = closing[7];
  assign busy = busy_corr | req_valid | hs_rd_en | |flight;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !prev_ready))
        else $error("doppler_corr: first pair of the previous estimate not fetched");
      assert (!(point_soon && op != OP_NONE && op != OP_E1))
        else $error("doppler_corr: despread point met a busy multiplier");
      assert (!(op == OP_C0 && !dp_valid))
        else $error("doppler_corr: despread point out of step with the DMRS port");
      assert (!((read_next || read_prefetch) && req_valid && !issue))
        else $error("doppler_corr: read request lost");
      assert (!(hs_rd_en && !phase_odd))
        else $error("doppler_corr: store read in an even cycle");
    end
  end

endmodule
