module llr_out #(
  parameter int DEPTH = 6,
  parameter int INFLIGHT = 5
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [1:0]   push,
  input  logic [191:0] beat0_data,
  input  logic [5:0]   beat0_count,
  input  logic         beat0_last,
  input  logic [191:0] beat1_data,
  input  logic [5:0]   beat1_count,
  output logic         advance,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [191:0] llr_data,
  output logic [5:0]   llr_count,
  output logic         llr_last,
  output logic         empty
);

  localparam int IW = $clog2(DEPTH);

  typedef struct packed {
    logic [191:0] data;
    logic [5:0]   count;
    logic         last;
  } beat_t;

  function automatic logic [IW-1:0] step(input logic [IW-1:0] index);
    return index == IW'(DEPTH - 1) ? '0 : index + IW'(1);
  endfunction

  beat_t beat0;
  beat_t beat1;

  assign beat0 = '{data: beat0_data, count: beat0_count, last: beat0_last};
  assign beat1 = '{data: beat1_data, count: beat1_count, last: 1'b1};

  // skid buffer, read by a one-hot head
  beat_t            skid [DEPTH];
  logic [DEPTH-1:0] head;
  logic [IW-1:0]    tail;
  logic [IW:0]      count;
  beat_t            head_beat;

  // output pair, the selected register drives the port
  beat_t            slot [2];
  logic [1:0]       full;
  logic             sel;
  logic             valid_q;

  logic             take;
  logic             target;
  logic             load;
  logic             bypass;
  logic [1:0]       stored;
  beat_t            source;
  logic [1:0]       full_next;
  logic             sel_next;

  // loads use registered state only, so llr_ready reaches the four flops
  // below and nothing else
  assign target = full[sel] ? !sel : sel;
  assign load = !full[target] && (count != '0 || push != 2'd0);
  assign bypass = load && count == '0;

  always_comb begin
    head_beat = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head[e])
        head_beat = head_beat | skid[e];
    end
  end

  assign source = count != '0 ? head_beat : beat0;
  assign stored = push - 2'(bypass);

  assign take = valid_q && llr_ready;

  always_comb begin
    full_next = full;
    if (load)
      full_next[target] = 1'b1;
    if (take)
      full_next[sel] = 1'b0;
    sel_next = sel ^ take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      sel <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      full <= full_next;
      sel <= sel_next;
      valid_q <= full_next[sel_next];
    end
  end

  // output registers, loaded whenever empty
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!full[r])
        slot[r] <= source;
    end
  end

  // skid writes, on a clock gated to the cycles that store
  logic skid_clk;

  clock_gate u_gate_skid (
    .clk     (clk),
    .en      (stored != 2'd0),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (stored != 2'd0)
      skid[tail] <= bypass ? beat1 : beat0;
    if (stored == 2'd2)
      skid[step(tail)] <= beat1;
  end

  // skid pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (load && !bypass)
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      if (stored == 2'd1)
        tail <= step(tail);
      else if (stored == 2'd2)
        tail <= step(step(tail));
      count <= count + (IW+1)'(push) - (IW+1)'(load);
    end
  end

  // room for every beat that the pairs already taken, and those taken while
  // a low advance is on its way, can still produce
  always_ff @(posedge clk) begin
    if (!rst_n)
      advance <= 1'b0;
    else
      advance <= 32'(count) + INFLIGHT <= DEPTH;
  end

  assign llr_valid = valid_q && rst_n;
  assign llr_data = slot[sel].data;
  assign llr_count = slot[sel].count;
  assign llr_last = slot[sel].last;
  assign empty = count == '0 && full == '0;

endmodule
