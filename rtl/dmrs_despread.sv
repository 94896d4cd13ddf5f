module dmrs_despread
  import agusan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        cfg,
  input  logic        dmrs_valid,
  input  dmrs_re_t    dmrs,
  output logic        dp_valid,
  output despread_t   dp,
  output logic [1:0]  sym_count,
  output logic [2:0]  sym_delay_class,
  output logic [8:0]  sym_m_last,
  output logic        busy
);

  function automatic logic [30:0] x1_step2(logic [30:0] s);
    return {s[1] ^ s[4], s[0] ^ s[3], s[30:2]};
  endfunction

  function automatic logic [30:0] x2_step2(logic [30:0] s);
    return {s[1] ^ s[2] ^ s[3] ^ s[4], s[0] ^ s[1] ^ s[2] ^ s[3], s[30:2]};
  endfunction

  function automatic logic signed [15:0] sat16(logic signed [16:0] x);
    if (x > 17'sd32767)
      return 16'sh7fff;
    else if (x < -17'sd32768)
      return 16'sh8000;
    else
      return x[15:0];
  endfunction

  logic first;
  logic even;

  assign first = dmrs_valid && dmrs.k == 11'd0;
  assign even = dmrs_valid && !dmrs.k[0];

  // symbol context
  always_ff @(posedge clk) begin
    if (first) begin
      sym_count <= dmrs.count;
      sym_delay_class <= cfg.delay_class;
      sym_m_last <= 9'({cfg.n_rb, 1'b0} + {2'b00, cfg.n_rb}) - 9'd1;
    end
  end

  // Gold sequence, two bits per DMRS RE
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_start;
  logic [30:0] x2_start;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic        c_even;
  logic        c_odd;

  dmrs_gold_jump u_jump (
    .cinit    (cfg.cinit[dmrs.index]),
    .x1_start (x1_start),
    .x2_start (x2_start)
  );

  assign x1_now = first ? x1_start : x1;
  assign x2_now = first ? x2_start : x2;
  assign c_even = x1_now[0] ^ x2_now[0];
  assign c_odd = x1_now[1] ^ x2_now[1];

  always_ff @(posedge clk) begin
    if (even) begin
      x1 <= x1_step2(x1_now);
      x2 <= x2_step2(x2_now);
    end
  end

  // descrambling
  logic signed [17:0] y_i [2];
  logic signed [17:0] y_q [2];
  logic signed [17:0] z_i [2];
  logic signed [17:0] z_q [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      y_i[r] = 18'($signed(dmrs.data[32*r +: 16]));
      y_q[r] = 18'($signed(dmrs.data[32*r+16 +: 16]));
      z_i[r] = (c_even ? -y_i[r] : y_i[r]) + (c_odd ? -y_q[r] : y_q[r]);
      z_q[r] = (c_even ? -y_q[r] : y_q[r]) - (c_odd ? -y_i[r] : y_i[r]);
    end
  end

  logic signed [17:0] z0_i [2];
  logic signed [17:0] z0_q [2];
  logic signed [17:0] z1_i [2];
  logic signed [17:0] z1_q [2];
  logic [8:0]              z1_pair;
  logic                    z1_last;
  logic                    z1_valid;

  always_ff @(posedge clk) begin
    if (even && !dmrs.k[1]) begin
      z0_i <= z_i;
      z0_q <= z_q;
    end
    if (even && dmrs.k[1]) begin
      z1_i <= z_i;
      z1_q <= z_q;
      z1_pair <= dmrs.k[10:2];
      z1_last <= dmrs.k[10:2] == sym_m_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      z1_valid <= 1'b0;
    else
      z1_valid <= even && dmrs.k[1];
  end

  // despreading with the frequency cover of each layer
  logic signed [18:0] sum_i [2];
  logic signed [18:0] sum_q [2];
  logic signed [18:0] diff_i [2];
  logic signed [18:0] diff_q [2];
  logic [127:0]       despread;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sum_i[r] = 19'(z0_i[r]) + 19'(z1_i[r]);
      sum_q[r] = 19'(z0_q[r]) + 19'(z1_q[r]);
      diff_i[r] = 19'(z0_i[r]) - 19'(z1_i[r]);
      diff_q[r] = 19'(z0_q[r]) - 19'(z1_q[r]);
      despread[64*r +: 16] = sat16(17'(sum_i[r] >>> 2));
      despread[64*r+16 +: 16] = sat16(17'(sum_q[r] >>> 2));
      despread[64*r+32 +: 16] = sat16(17'(diff_i[r] >>> 2));
      despread[64*r+48 +: 16] = sat16(17'(diff_q[r] >>> 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dp_valid <= 1'b0;
    else
      dp_valid <= z1_valid;
  end

  always_ff @(posedge clk) begin
    if (z1_valid) begin
      dp.data <= despread;
      dp.q <= z1_pair;
      dp.sym_last <= z1_last;
    end
  end

  assign busy = z1_valid | dp_valid;

endmodule
