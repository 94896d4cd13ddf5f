module llr_pack
  import agusan_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_n,
  input  logic     [N_LANES-1:0]   re_valid,
  input  lane_re_t [N_LANES-1:0]   re,
  output logic                     advance,
  output logic                     llr_valid,
  input  logic                     llr_ready,
  output logic [191:0]             llr_data,
  output logic [5:0]               llr_count,
  output logic                     llr_last,
  output logic                     idle
);

  // two REs of one pair, LLR l Q + k of RE r at r 2Q + l Q + k
  function automatic logic [31:0][5:0] compact(input lane_re_t a, input lane_re_t b);
    logic [31:0][5:0] unit;
    unit = '0;
    for (int m = 0; m < 4; m++) begin
      if (a.mod == 2'(m)) begin
        for (int l = 0; l < 2; l++) begin
          for (int k = 0; k < 2 * (m + 1); k++) begin
            unit[l * 2 * (m + 1) + k] = a.llr[l][k];
            unit[4 * (m + 1) + l * 2 * (m + 1) + k] = b.llr[l][k];
          end
        end
      end
    end
    return unit;
  endfunction

  localparam int PEND = N_LANES > 1 ? N_LANES - 1 : 1;

  logic                     take;
  logic                     second;
  lane_re_t [N_LANES-1:0]   first;
  logic [PEND:1]            pend_valid;
  logic [PEND:1][31:0][5:0] pend_llr;
  logic [PEND:1][1:0]       pend_mod;
  logic [PEND:1]            pend_sym_last;

  logic                     unit_valid;
  logic [31:0][5:0]         unit_llr;
  logic [1:0]               unit_mod;
  logic [2:0]               unit_size;
  logic                     unit_span_first;
  logic                     unit_sym_last;

  // lanes run in lockstep, so lane 0 marks the RE of each pair. The other
  // lanes' pairs follow one per cycle, which keeps up because a lane
  // completes a pair at most every other cycle.
  assign take = re_valid[0] && advance;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second <= 1'b0;
    else if (take)
      second <= !second;
  end

  always_ff @(posedge clk) begin
    if (take && !second)
      first <= re;
  end

  if (N_LANES > 1) begin : g_pend
    always_ff @(posedge clk) begin
      if (!rst_n)
        pend_valid <= '0;
      else if (take && second)
        pend_valid <= '1;
      else
        pend_valid <= pend_valid >> 1;
    end

    always_ff @(posedge clk) begin
      if (take && second) begin
        for (int i = 1; i < N_LANES; i++) begin
          pend_llr[i] <= compact(first[i], re[i]);
          pend_mod[i] <= re[i].mod;
          pend_sym_last[i] <= i == N_LANES - 1 && re[i].sym_last;
        end
      end else begin
        for (int i = 1; i < N_LANES - 1; i++) begin
          pend_llr[i] <= pend_llr[i + 1];
          pend_mod[i] <= pend_mod[i + 1];
          pend_sym_last[i] <= pend_sym_last[i + 1];
        end
      end
    end
  end else begin : g_single
    assign pend_valid = '0;
    assign pend_llr = '0;
    assign pend_mod = '0;
    assign pend_sym_last = '0;
  end

  // unit register
  always_ff @(posedge clk) begin
    if (!rst_n)
      unit_valid <= 1'b0;
    else
      unit_valid <= (take && second) || pend_valid[1];
  end

  always_ff @(posedge clk) begin
    if (take && second) begin
      unit_llr <= compact(first[0], re[0]);
      unit_mod <= re[0].mod;
      unit_span_first <= first[0].span_first;
      unit_sym_last <= N_LANES == 1 && re[0].sym_last;
    end else begin
      unit_llr <= pend_llr[1];
      unit_mod <= pend_mod[1];
      unit_span_first <= 1'b0;
      unit_sym_last <= pend_sym_last[1];
    end
  end

  // pair size in eighths of a beat (4Q LLRs)
  assign unit_size = 3'(unit_mod) + 3'd1;

  // beats
  logic [1:0]        push;
  logic [191:0]      beat0_data;
  logic [5:0]        beat0_count;
  logic              beat0_last;
  logic [191:0]      beat1_data;
  logic [5:0]        beat1_count;
  logic              gear_empty;
  logic              out_empty;

  llr_gear u_gear (
    .clk         (clk),
    .rst_n       (rst_n),
    .unit_valid  (unit_valid),
    .unit_llr    (unit_llr),
    .unit_size   (unit_size),
    .span_first  (unit_span_first),
    .sym_last    (unit_sym_last),
    .push        (push),
    .beat0_data  (beat0_data),
    .beat0_count (beat0_count),
    .beat0_last  (beat0_last),
    .beat1_data  (beat1_data),
    .beat1_count (beat1_count),
    .empty       (gear_empty)
  );

  llr_out u_out (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .push        (push),
    .beat0_data  (beat0_data),
    .beat0_count (beat0_count),
    .beat0_last  (beat0_last),
    .beat1_data  (beat1_data),
    .beat1_count (beat1_count),
    .advance     (advance),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_count   (llr_count),
    .llr_last    (llr_last),
    .empty       (out_empty)
  );

  assign idle = !second && pend_valid == '0 && !unit_valid && gear_empty && out_empty;

endmodule
