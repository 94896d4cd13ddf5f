module rate_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic rate_wr,
  input  logic rate_wdata,
  input  logic fast_on,
  input  logic slow_on,
  input  logic hold_ack,
  output logic rate_slow,
  output logic hold_req,
  output logic busy,
  output logic done,
  output logic on_slow
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    MOVE,
    RELEASE
  } state_t;

  state_t     state;
  logic       core_ready;
  logic       ack;
  logic       fast_seen;
  logic       slow_seen;
  logic       new_side;
  logic       move;
  logic       both_reset;
  logic [7:0] reset_wait;

  // synchronizers
  sync_bit u_core_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold_ack),
    .q     (ack)
  );

  // mux status is followed through the bus reset so that it is valid at release
  sync_bit u_fast_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fast_on),
    .q     (fast_seen)
  );

  sync_bit u_slow_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (slow_on),
    .q     (slow_seen)
  );

  assign on_slow = slow_seen;
  assign busy = state != IDLE;
  assign new_side = rate_slow ? (slow_seen & ~fast_seen) : (fast_seen & ~slow_seen);

  // a core in reset carries no traffic and cannot acknowledge
  assign move = state == HOLD && (ack || !core_ready);

  // switch sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      hold_req <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (rate_wr && rate_wdata != rate_slow) begin
            hold_req <= 1'b1;
            state    <= HOLD;
          end
        end
        HOLD: begin
          if (move)
            state <= MOVE;
        end
        MOVE: begin
          if (new_side) begin
            hold_req <= 1'b0;
            state    <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // power-on return to FAST
  assign both_reset = ~rst_n & ~core_ready;

  // eight cycles of both resets let a handover in flight complete before
  // the select returns, and a shift register also clears an unknown start
  always_ff @(posedge clk) begin
    if (!both_reset)
      reset_wait <= '0;
    else
      reset_wait <= {reset_wait[6:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (both_reset && reset_wait[7])
      rate_slow <= 1'b0;
    else if (rst_n && move)
      rate_slow <= ~rate_slow;
  end

endmodule
