module lane
  import agusan_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       advance,
  input  logic       pair_valid,
  input  pair_t      pair,
  input  logic       wset_we,
  input  logic       wset_sel,
  input  wset_t      wset,
  output logic       re_valid,
  output lane_re_t   re,
  output logic [1:0] set_free,
  output logic       busy
);

  // Stage k is the k-th advancing cycle after the pair is taken, and a
  // register named for stage k loads at its end. Pairs come at most every
  // other advancing cycle, so a pair register holds for the two cycles that
  // RE a and RE b need, provided it loads only for a valid pair.

  function automatic logic [4:0] msb32(input logic [31:0] x);
    msb32 = '0;
    for (int i = 1; i < 32; i++) begin
      if (x[i]) msb32 = 5'(i);
    end
  endfunction

  function automatic logic signed [5:0] clamp31(input logic signed [15:0] x);
    if (x > 16'sd31) clamp31 = 6'sd31;
    else if (x < -16'sd31) clamp31 = -6'sd31;
    else clamp31 = x[5:0];
  endfunction

  // Level 1 is K - |u| with K = G << mod. Each further level halves the
  // constant and takes the magnitude of the level before.
  function automatic logic [3:0][5:0] llr_levels(input logic signed [13:0] u,
                                                 input logic [9:0] gain,
                                                 input logic [1:0] mod);
    logic signed [15:0] level;
    logic signed [15:0] step;
    llr_levels = '0;
    llr_levels[0] = clamp31(16'(u));
    step = $signed({3'b0, gain, 3'b0}) >>> (2'd3 - mod);
    level = 16'(u);
    for (int i = 1; i < 4; i++) begin
      level = level < 0 ? step + level : step - level;
      if (i <= int'(mod)) llr_levels[i] = clamp31(level);
      step = step >>> 1;
    end
  endfunction

  // valid chain
  logic [12:1] valid;

  logic [12:1] valid_next;

  assign valid_next = advance ? {valid[11:1], pair_valid} : valid;

  // busy and re_valid leave the lane from flops of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      busy <= 1'b0;
      re_valid <= 1'b0;
    end
    else begin
      valid <= valid_next;
      busy <= |valid_next;
      re_valid <= valid_next[11] | valid_next[12];
    end
  end

  // clock gates
  logic       pair_clk;
  logic       antenna_clk;
  logic       step_clk;
  logic [9:2] stage_clk;

  clock_gate u_gate_pair (
    .clk     (clk),
    .en      (advance & pair_valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  clock_gate u_gate_antenna (
    .clk     (clk),
    .en      (advance & (pair_valid | valid[1])),
    .test_en (scan_en),
    .gclk    (antenna_clk)
  );

  clock_gate u_gate_step (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  for (genvar k = 2; k < 10; k++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .en      (advance & valid[k]),
      .test_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // weight sets
  typedef struct packed {
    logic [3:0][47:0] word;
    logic [1:0]       mod;
    logic [15:0]      qam_scale;
    logic [4:0]       llr_shift;
  } span_set_t;

  span_set_t set_write;
  span_set_t set_even;
  span_set_t set_odd;
  logic      even_clk;
  logic      odd_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      set_write.word[j] = wset.word[j][47:0];
    end
    set_write.mod = wset.mod;
    set_write.qam_scale = wset.qam_scale;
    set_write.llr_shift = wset.llr_shift;
  end

  clock_gate u_gate_even (
    .clk     (clk),
    .en      (wset_we & ~wset_sel),
    .test_en (scan_en),
    .gclk    (even_clk)
  );

  clock_gate u_gate_odd (
    .clk     (clk),
    .en      (wset_we & wset_sel),
    .test_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    set_even <= set_write;
  end

  always_ff @(posedge odd_clk) begin
    set_odd <= set_write;
  end

  // stage 0: pair register
  logic [127:0] in_y;
  logic         in_set;
  logic         in_span_first;
  logic         in_span_last;
  logic         in_sym_last;
  logic [63:0]  est0_next;
  logic [63:0]  est1_next;
  logic [47:0]  weight_word;
  logic [47:0]  weight_held;
  logic         set_bypass;

  // A set written in the cycle that takes the pair is read from the bus.
  assign weight_held = pair.set ? set_odd.word[pair.pos] : set_even.word[pair.pos];
  assign set_bypass = wset_we && wset_sel == pair.set;

  always_ff @(posedge pair_clk) begin
    in_y <= pair.y;
    in_set <= pair.set;
    in_span_first <= pair.span_first;
    in_span_last <= pair.span_last;
    in_sym_last <= pair.sym_last;
    est0_next <= pair.h0[127:64];
    est1_next <= pair.h1[127:64];
    weight_word <= set_bypass ? set_write.word[pair.pos] : weight_held;
  end

  // antenna 0 at the pair, antenna 1 one step later
  logic [63:0] est0_antenna;
  logic [63:0] est1_antenna;

  always_ff @(posedge antenna_clk) begin
    est0_antenna <= valid[1] ? est0_next : pair.h0[63:0];
    est1_antenna <= valid[1] ? est1_next : pair.h1[63:0];
  end

  // The set is released once its parameters are taken in stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) set_free <= '0;
    else begin
      set_free[0] <= advance & valid[2] & in_span_last & ~in_set;
      set_free[1] <= advance & valid[2] & in_span_last & in_set;
    end
  end

  // stages 1 and 2: interpolation
  logic signed [15:0] weight0;
  logic signed [15:0] weight1;
  logic [15:0]        noise;
  logic signed [32:0] interp_full [4];
  logic signed [17:0] interp_sum [4];

  assign weight0 = $signed(weight_word[15:0]);
  assign weight1 = $signed(weight_word[31:16]);
  assign noise = weight_word[47:32];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      interp_full[c] = weight0 * $signed(est0_antenna[16*c +: 16])
                     + weight1 * $signed(est1_antenna[16*c +: 16])
                     + 33'sd16384;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      interp_sum[c] <= interp_full[c][32:15];
    end
  end

  // stage 2: span parameters and received pair
  logic [127:0] y2;
  logic [15:0]  noise2;
  logic [1:0]   mod2;
  logic [15:0]  qam_scale2;
  logic [4:0]   llr_shift2;
  logic         span_first2;
  logic         sym_last2;

  always_ff @(posedge stage_clk[2]) begin
    y2 <= in_y;
    noise2 <= noise;
    mod2 <= in_set ? set_odd.mod : set_even.mod;
    qam_scale2 <= in_set ? set_odd.qam_scale : set_even.qam_scale;
    llr_shift2 <= in_set ? set_odd.llr_shift : set_even.llr_shift;
    span_first2 <= in_span_first;
    sym_last2 <= in_sym_last;
  end

  // stages 2 and 3: channel estimate, antenna 0 then antenna 1
  logic signed [11:0] est [4];
  logic signed [11:0] est_reg [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (interp_sum[c] > 18'sd2047) est[c] = 12'sd2047;
      else if (interp_sum[c] < -18'sd2048) est[c] = -12'sd2048;
      else est[c] = interp_sum[c][11:0];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      est_reg[c] <= est[c];
    end
  end

  // Each entry is kept as I, I - Q and I + Q for a three-product matched
  // filter, indexed by entry e = 2r + l.
  logic signed [11:0] est_real [4];
  logic signed [12:0] est_diff [4];
  logic signed [12:0] est_sum [4];

  always_ff @(posedge stage_clk[3]) begin
    for (int l = 0; l < 2; l++) begin
      est_real[l] <= est_reg[2*l];
      est_diff[l] <= 13'(est_reg[2*l]) - 13'(est_reg[2*l + 1]);
      est_sum[l] <= 13'(est_reg[2*l]) + 13'(est_reg[2*l + 1]);
      est_real[2 + l] <= est[2*l];
      est_diff[2 + l] <= 13'(est[2*l]) - 13'(est[2*l + 1]);
      est_sum[2 + l] <= 13'(est[2*l]) + 13'(est[2*l + 1]);
    end
  end

  // stages 3 and 4: Gram matrix, antenna 0 then antenna 1
  // est_reg[0], est_reg[1] are layer 0 (I, Q) and est_reg[2], est_reg[3] layer 1
  logic        gram_add;
  logic [24:0] gram00;
  logic [24:0] gram11;
  logic signed [25:0] gram01i;
  logic signed [25:0] gram01q;

  assign gram_add = valid[4];

  always_ff @(posedge step_clk) begin
    gram00 <= 25'(est_reg[0] * est_reg[0] + est_reg[1] * est_reg[1]
                  + (gram_add ? $signed({1'b0, gram00}) + $signed({3'b0, noise2, 6'b0}) : 26'sd0));
    gram11 <= 25'(est_reg[2] * est_reg[2] + est_reg[3] * est_reg[3]
                  + (gram_add ? $signed({1'b0, gram11}) + $signed({3'b0, noise2, 6'b0}) : 26'sd0));
    gram01i <= est_reg[0] * est_reg[2] + est_reg[1] * est_reg[3] + (gram_add ? gram01i : 26'sd0);
    gram01q <= est_reg[0] * est_reg[3] - est_reg[1] * est_reg[2] + (gram_add ? gram01q : 26'sd0);
  end

  // stage 4: span parameters carried on
  logic [15:0] noise4;
  logic [1:0]  mod4;
  logic [15:0] qam_scale4;
  logic [4:0]  llr_shift4;
  logic        span_first4;
  logic        sym_last4;

  always_ff @(posedge stage_clk[4]) begin
    noise4 <= noise2;
    mod4 <= mod2;
    qam_scale4 <= qam_scale2;
    llr_shift4 <= llr_shift2;
    span_first4 <= span_first2;
    sym_last4 <= sym_last2;
  end

  // stage 5: regularized Gram matrix and the products of the determinant
  logic [15:0]        a00;
  logic [15:0]        a11;
  logic signed [15:0] a01i;
  logic signed [15:0] a01q;

  always_comb begin
    a00 = gram00[24:22] != 3'b0 ? 16'hffff : gram00[21:6];
    a11 = gram11[24:22] != 3'b0 ? 16'hffff : gram11[21:6];
    if (gram01i > 26'sd2097151) a01i = 16'sh7fff;
    else if (gram01i < -26'sd2097152) a01i = -16'sh8000;
    else a01i = gram01i[21:6];
    if (gram01q > 26'sd2097151) a01q = 16'sh7fff;
    else if (gram01q < -26'sd2097152) a01q = -16'sh8000;
    else a01q = gram01q[21:6];
  end

  logic [15:0]        a00_5;
  logic [15:0]        a11_5;
  logic signed [15:0] a01i_5;
  logic signed [15:0] a01q_5;
  logic signed [16:0] a01_sum5;
  logic signed [16:0] a01_diff5;
  logic [31:0]        diag_product;
  logic [31:0]        cross_product;
  logic [31:0]        noise_a11;
  logic [31:0]        noise_a00;

  always_ff @(posedge stage_clk[5]) begin
    a00_5 <= a00;
    a11_5 <= a11;
    a01i_5 <= a01i;
    a01q_5 <= a01q;
    a01_sum5 <= 17'(a01i) + 17'(a01q);
    a01_diff5 <= 17'(a01i) - 17'(a01q);
    diag_product <= a00 * a11;
    cross_product <= a01i * a01i + a01q * a01q;
    noise_a11 <= noise4 * a11;
    noise_a00 <= noise4 * a00;
  end

  // stage 6: determinant, gain numerators, normalized denominators
  logic signed [32:0] det_raw;
  logic signed [33:0] gain_raw0;
  logic signed [33:0] gain_raw1;
  logic               det_floor;
  logic [31:0]        det;
  logic [4:0]         det_msb;
  logic [31:0]        gain_num [2];
  logic [31:0]        denom [2];
  logic [4:0]         denom_msb [2];
  logic [31:0]        denom_norm [2];

  always_comb begin
    det_raw = $signed({1'b0, diag_product}) - $signed({1'b0, cross_product});
    gain_raw0 = $signed({2'b0, diag_product}) - $signed({2'b0, cross_product}) - $signed({2'b0, noise_a11});
    gain_raw1 = $signed({2'b0, diag_product}) - $signed({2'b0, cross_product}) - $signed({2'b0, noise_a00});
    det_floor = det_raw < 33'sd1;
    det = det_floor ? 32'd1 : det_raw[31:0];
    det_msb = msb32(det);

    // with det held at 1, max(1 - s2 a, 0) is 1 only for s2 a = 0
    if (det_floor) gain_num[0] = {31'b0, noise_a11 == 32'b0};
    else if (gain_raw0 < 34'sd0) gain_num[0] = '0;
    else gain_num[0] = gain_raw0[31:0];
    if (det_floor) gain_num[1] = {31'b0, noise_a00 == 32'b0};
    else if (gain_raw1 < 34'sd0) gain_num[1] = '0;
    else gain_num[1] = gain_raw1[31:0];

    denom[0] = noise_a11 == 32'b0 ? 32'd1 : noise_a11;
    denom[1] = noise_a00 == 32'b0 ? 32'd1 : noise_a00;
    for (int l = 0; l < 2; l++) begin
      denom_msb[l] = msb32(denom[l]);
      denom_norm[l] = denom[l] << (5'd31 - denom_msb[l]);
    end
  end

  logic [4:0]  shift6;
  logic [31:0] gain_num6 [2];
  logic [4:0]  denom_msb6 [2];
  logic [7:0]  mantissa6 [2];
  logic [1:0]  mod6;
  logic [15:0] qam_scale6;
  logic [4:0]  llr_shift6;
  logic        span_first6;
  logic        sym_last6;

  always_ff @(posedge stage_clk[6]) begin
    shift6 <= det_msb > 5'd14 ? det_msb - 5'd14 : 5'd0;
    for (int l = 0; l < 2; l++) begin
      gain_num6[l] <= gain_num[l];
      denom_msb6[l] <= denom_msb[l];
      mantissa6[l] <= denom_norm[l][30:23];
    end
    mod6 <= mod4;
    qam_scale6 <= qam_scale4;
    llr_shift6 <= llr_shift4;
    span_first6 <= span_first4;
    sym_last6 <= sym_last4;
  end

  // stage 7: reciprocals, LLR shifts, scaled gain numerators
  logic [9:0]        recip [2];
  logic signed [7:0] llr_exp [2];

  for (genvar l = 0; l < 2; l++) begin : g_recip
    lane_recip u_recip (
      .mantissa   (mantissa6[l]),
      .reciprocal (recip[l])
    );
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      llr_exp[l] = $signed({3'b0, denom_msb6[l]}) + 8'sd9 - $signed({3'b0, shift6}) - $signed({3'b0, llr_shift6});
    end
  end

  logic [9:0]  recip7 [2];
  logic [4:0]  llr_exp7 [2];
  logic [14:0] gain_num7 [2];

  always_ff @(posedge stage_clk[7]) begin
    for (int l = 0; l < 2; l++) begin
      recip7[l] <= recip[l];
      if (llr_exp[l] < 8'sd0) llr_exp7[l] <= 5'd0;
      else if (llr_exp[l] > 8'sd31) llr_exp7[l] <= 5'd31;
      else llr_exp7[l] <= llr_exp[l][4:0];
      gain_num7[l] <= 15'(gain_num6[l] >> shift6);
    end
  end

  // stage 8: gains before the reciprocal
  logic [14:0] gain8 [2];
  logic [4:0]  llr_exp8 [2];
  logic [1:0]  mod8;
  logic        span_first8;
  logic        sym_last8;

  always_ff @(posedge stage_clk[8]) begin
    for (int l = 0; l < 2; l++) begin
      gain8[l] <= 15'((31'(gain_num7[l]) * 31'(qam_scale6)) >> 16);
      llr_exp8[l] <= llr_exp7[l];
    end
    mod8 <= mod6;
    span_first8 <= span_first6;
    sym_last8 <= sym_last6;
  end

  // stage 9: LLR gains
  logic [24:0] gain_scaled [2];
  logic [9:0]  gain9 [2];
  logic [1:0]  mod9;
  logic        span_first9;
  logic        sym_last9;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      gain_scaled[l] = (25'(gain8[l]) * 25'(recip7[l])) >> llr_exp7[l];
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    for (int l = 0; l < 2; l++) begin
      gain9[l] <= gain_scaled[l] > 25'd1023 ? 10'd1023 : gain_scaled[l][9:0];
    end
    mod9 <= mod8;
    span_first9 <= span_first8;
    sym_last9 <= sym_last8;
  end

  // per RE from here, RE a in stage k and RE b in stage k + 1

  // stage 3: received RE and I + Q per antenna
  logic [63:0]        y_re;
  logic signed [16:0] y_sum [2];

  always_ff @(posedge step_clk) begin
    y_re <= valid[4] ? y2[127:64] : y2[63:0];
    for (int r = 0; r < 2; r++) begin
      y_sum[r] <= valid[4] ? 17'($signed(y2[64 + 32*r +: 16])) + 17'($signed(y2[64 + 32*r + 16 +: 16]))
                           : 17'($signed(y2[32*r +: 16])) + 17'($signed(y2[32*r + 16 +: 16]));
    end
  end

  // stage 4: matched filter, conj(h) y = m - yQ (hI - hQ) + j (m - yI (hI + hQ))
  // with m = hI (yI + yQ), summed over the antennas
  logic signed [29:0] mf_common [2];
  logic signed [29:0] mf_real [2];
  logic signed [29:0] mf_imag [2];

  always_ff @(posedge step_clk) begin
    for (int l = 0; l < 2; l++) begin
      mf_common[l] <= est_real[l] * y_sum[0] + est_real[2 + l] * y_sum[1] + 30'sd256;
      mf_real[l] <= est_diff[l] * $signed(y_re[31:16]) + est_diff[2 + l] * $signed(y_re[63:48]);
      mf_imag[l] <= est_sum[l] * $signed(y_re[15:0]) + est_sum[2 + l] * $signed(y_re[47:32]);
    end
  end

  // stage 5: matched filter output, v0 I, v0 Q, v1 I, v1 Q
  logic signed [30:0] match_sum [4];
  logic signed [15:0] match_sat [4];
  logic signed [15:0] matched [4];
  logic signed [16:0] v0_sum;
  logic signed [16:0] v0_diff;
  logic signed [16:0] v1_sum;
  logic signed [16:0] v1_diff;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      match_sum[2*l] = 31'(mf_common[l]) - 31'(mf_real[l]);
      match_sum[2*l + 1] = 31'(mf_common[l]) - 31'(mf_imag[l]);
    end
    for (int c = 0; c < 4; c++) begin
      if (match_sum[c] > 31'sd16777215) match_sat[c] = 16'sh7fff;
      else if (match_sum[c] < -31'sd16777216) match_sat[c] = -16'sh8000;
      else match_sat[c] = match_sum[c][24:9];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      matched[c] <= match_sat[c];
    end
    v0_sum <= 17'(match_sat[0]) + 17'(match_sat[1]);
    v0_diff <= 17'(match_sat[1]) - 17'(match_sat[0]);
    v1_sum <= 17'(match_sat[2]) + 17'(match_sat[3]);
    v1_diff <= 17'(match_sat[3]) - 17'(match_sat[2]);
  end

  // stage 6: equalizer products. a01 v1 and conj(a01) v0 take three
  // products each, and the product they share is kept apart.
  logic signed [16:0] diag0;
  logic signed [16:0] diag1;
  logic signed [32:0] eq_part [4];
  logic signed [32:0] eq_shared [2];

  assign diag0 = $signed({1'b0, a00_5});
  assign diag1 = $signed({1'b0, a11_5});

  always_ff @(posedge step_clk) begin
    eq_shared[0] <= matched[2] * a01_sum5;
    eq_shared[1] <= matched[0] * a01_diff5;
    eq_part[0] <= diag1 * matched[0] + a01q_5 * v1_sum;
    eq_part[1] <= diag1 * matched[1] - a01i_5 * v1_diff;
    eq_part[2] <= diag0 * matched[2] - a01q_5 * v0_sum;
    eq_part[3] <= diag0 * matched[3] - a01i_5 * v0_diff;
  end

  // stage 7: equalizer numerator and common shift
  logic signed [32:0] equalized [4];
  logic signed [32:0] shifted [4];
  logic signed [17:0] normalized [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      equalized[c] = eq_part[c] - eq_shared[c/2];
      shifted[c] = equalized[c] >>> shift6;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (shifted[c] > 33'sd131071) normalized[c] <= 18'sh1ffff;
      else if (shifted[c] < -33'sd131072) normalized[c] <= -18'sh20000;
      else normalized[c] <= shifted[c][17:0];
    end
  end

  // stage 8: reciprocal product
  logic signed [27:0] scaled [4];

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      scaled[c] <= normalized[c] * $signed({1'b0, recip7[c/2]});
    end
  end

  // stage 9: soft symbols
  logic signed [27:0] scaled_shift [4];
  logic signed [13:0] symbol [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      scaled_shift[c] = scaled[c] >>> llr_exp8[c/2];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (scaled_shift[c] > 28'sd8191) symbol[c] <= 14'sd8191;
      else if (scaled_shift[c] < -28'sd8192) symbol[c] <= -14'sd8192;
      else symbol[c] <= scaled_shift[c][13:0];
    end
  end

  // stage 10: LLRs, even bits from I and odd bits from Q
  logic [3:0][5:0] levels [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      levels[c] = llr_levels(symbol[c], gain9[c/2], mod9);
    end
  end

  always_ff @(posedge step_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 4; i++) begin
        re.llr[l][2*i] <= levels[2*l][i];
        re.llr[l][2*i+1] <= levels[2*l+1][i];
      end
    end
    re.mod <= mod9;
    re.span_first <= valid[10] & span_first9;
    re.sym_last <= valid[11] & sym_last9;
  end

endmodule
