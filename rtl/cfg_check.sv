module cfg_check (
  input  logic [6:0]  n_rb,
  input  logic [13:0] dmrs_mask,
  input  logic [3:0]  sym_last,
  output logic        valid
);

  logic       rb_ok;
  logic       count_ok;
  logic       gap_ok;
  logic       last_ok;
  logic [3:0] count;
  logic [3:0] last_dmrs;
  logic [4:0] last_limit;
  logic [13:0] later;

  assign rb_ok = (n_rb >= 7'd10) && (n_rb <= 7'd106);

  // two to four DMRS symbols, and the highest one
  always_comb begin
    count = '0;
    last_dmrs = '0;
    for (int i = 0; i < 14; i++) begin
      count = count + {3'b0, dmrs_mask[i]};
      if (dmrs_mask[i])
        last_dmrs = 4'(i);
    end
  end

  assign count_ok = (count >= 4'd2) && (count <= 4'd4);

  // one to four data symbols between neighbours: no two adjacent, and
  // every DMRS symbol but the last has another within five symbols
  always_comb begin
    gap_ok = 1'b1;
    for (int i = 0; i < 13; i++) begin
      later = dmrs_mask >> (i + 1);
      if (dmrs_mask[i] && later[0])
        gap_ok = 1'b0;
      if (dmrs_mask[i] && later != '0 && later[4:0] == '0)
        gap_ok = 1'b0;
    end
  end

  assign last_limit = {1'b0, last_dmrs} + 5'd4;
  assign last_ok = (sym_last <= 4'd13) && (sym_last >= last_dmrs) && ({1'b0, sym_last} <= last_limit);

  assign valid = rb_ok && count_ok && gap_ok && last_ok;

endmodule
