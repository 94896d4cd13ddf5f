module grid_skid #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             stop,
  input  logic             single,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  // two entries, so that ready can come from a flop; single keeps at most one, so that a stop
  // decided on the head takes effect before a second entry is taken
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = count != 2'd0;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= !stop && (single ? count_next == 2'd0 : count_next != 2'd2);
    end
  end

  // an entry that is empty afterwards may take any value, which keeps pop off the spare enable
  always_ff @(posedge clk) begin
    if (pop || count == 2'd0)
      out_data <= count == 2'd2 ? spare : in_data;
    if (count == 2'd1)
      spare <= in_data;
  end

endmodule
