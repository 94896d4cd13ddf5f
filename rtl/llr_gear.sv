module llr_gear (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              unit_valid,
  input  logic [31:0][5:0]  unit_llr,
  input  logic [2:0]        unit_size,
  input  logic              span_first,
  input  logic              sym_last,
  output logic [1:0]        push,
  output logic [191:0]      beat0_data,
  output logic [5:0]        beat0_count,
  output logic              beat0_last,
  output logic [191:0]      beat1_data,
  output logic [5:0]        beat1_count,
  output logic              empty
);

  // a pair is 4Q LLRs and beats start on pairs, so the fill level is a
  // multiple of eight below 32. The held LLRs are masked by it, so they
  // need no reset and no clearing at a symbol end.
  logic [23:0][5:0] acc;
  logic [23:0][5:0] kept;
  logic [1:0]       fill;
  logic [63:0][5:0] placed;
  logic [63:0][5:0] joined;
  logic [3:0]       total;

  always_comb begin
    kept = '0;
    for (int j = 0; j < 24; j++) begin
      if (j < 8 * int'(fill))
        kept[j] = acc[j];
    end
    placed = '0;
    case (fill)
      2'd0: placed[31:0] = unit_llr;
      2'd1: placed[39:8] = unit_llr;
      2'd2: placed[47:16] = unit_llr;
      default: placed[55:24] = unit_llr;
    endcase
    joined = placed | {240'd0, kept};
  end

  assign total = 4'(fill) + 4'(unit_size);

  // beat split

  logic [1:0] fill_next;

  assign beat0_data = joined[31:0];
  assign beat1_data = joined[63:32];
  assign beat1_count = {total[2:0] - 3'd4, 3'b0};

  always_comb begin
    push = 2'd0;
    beat0_count = 6'd32;
    beat0_last = 1'b0;
    fill_next = fill;
    if (unit_valid) begin
      if (span_first) begin
        push = 2'd1;
        beat0_count = {unit_size, 3'b0};
      end else if (total >= 4'd4) begin
        push = sym_last && total != 4'd4 ? 2'd2 : 2'd1;
        beat0_last = sym_last && total == 4'd4;
        fill_next = sym_last ? 2'd0 : 2'(total - 4'd4);
      end else if (sym_last) begin
        push = 2'd1;
        beat0_count = {total[2:0], 3'b0};
        beat0_last = 1'b1;
        fill_next = 2'd0;
      end else begin
        fill_next = 2'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid)
      acc <= total >= 4'd4 ? joined[55:32] : joined[23:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= 2'd0;
    else
      fill <= fill_next;
  end

  assign empty = fill == 2'd0;

endmodule
