`timescale 1ps/10fs
module tb_rate_seq;

  localparam realtime FAST_HALF = 476.19;
  localparam realtime SLOW_HALF = 1017.25;
  localparam realtime MIN_PHASE = 476.0;

  logic clk_fast = 0;
  logic clk_slow = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic clk_core;
  logic hclk_root;
  logic core_rst_n;
  logic bus_rst_n;
  logic fast_on;
  logic slow_on;
  logic rate_slow;
  logic rate_wr = 0;
  logic rate_wdata = 0;
  logic hold_req;
  logic hold_ack;
  logic busy;
  logic done;
  logic on_slow;

  int errors = 0;
  int seed = 1;
  int dones = 0;
  bit checking = 0;
  realtime last_edge = 0;
  realtime fast_phase;
  realtime slow_phase;

  clk_rst u_clk_rst (.*);

  rate_seq dut (
    .clk        (hclk_root),
    .rst_n      (bus_rst_n),
    .core_rst_n (core_rst_n),
    .rate_wr    (rate_wr),
    .rate_wdata (rate_wdata),
    .fast_on    (fast_on),
    .slow_on    (slow_on),
    .hold_ack   (hold_ack),
    .rate_slow  (rate_slow),
    .hold_req   (hold_req),
    .busy       (busy),
    .done       (done),
    .on_slow    (on_slow)
  );

  // core: acknowledges the hold after a random drain time
  logic [1:0] hold_sync;
  int drain;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      hold_sync <= '0;
      hold_ack  <= 1'b0;
      drain     <= $urandom_range(0, 40);
    end else begin
      hold_sync <= {hold_sync[0], hold_req};
      if (!hold_sync[1]) begin
        hold_ack <= 1'b0;
        drain    <= $urandom_range(0, 40);
      end else if (drain > 0)
        drain <= drain - 1;
      else
        hold_ack <= 1'b1;
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fast_phase = real'($urandom_range(1, 95238)) / 100.0;
    slow_phase = real'($urandom_range(1, 203450)) / 100.0;
    fork
      begin
        #(fast_phase);
        forever #(FAST_HALF) clk_fast = ~clk_fast;
      end
      begin
        #(slow_phase);
        forever #(SLOW_HALF) clk_slow = ~clk_slow;
      end
    join_none
  end
  initial forever #1250 hclk = ~hclk;
  initial forever #5000 scan_clk = ~scan_clk;

  task automatic fail(string what);
    $error("%s at %0t", what, $realtime);
    errors++;
  endtask

  // phase monitor
  always @(clk_core) begin
    if (checking && ($realtime - last_edge) < MIN_PHASE)
      fail($sformatf("clk_core %s phase of %0.1f ps", clk_core ? "low" : "high", $realtime - last_edge));
    last_edge = $realtime;
  end

  // the select moves only while the core holds or is in reset
  always @(rate_slow) begin
    if (checking && hold_ack !== 1'b1 && core_rst_n !== 1'b0)
      fail("select moved while the core runs");
  end

  // the hold is released only once the mux has reached the new side
  always @(negedge hold_req) begin
    if (checking && bus_rst_n && (slow_on !== rate_slow || fast_on !== !rate_slow))
      fail("hold released before the handover finished");
  end

  always @(posedge hclk_root) begin
    if (done)
      dones++;
    if ($test$plusargs("trace") && (done || rate_wr))
      $display("%0t wr %b data %b busy %b done %b rate %b", $realtime, rate_wr, rate_wdata, busy, done, rate_slow);
  end

  task automatic write_rate(bit value);
    @(posedge hclk_root);
    #100;
    rate_wr = 1;
    rate_wdata = value;
    @(posedge hclk_root);
    #100;
    rate_wr = 0;
  endtask

  task automatic wait_idle(int limit_ns);
    realtime start = $realtime;
    @(posedge hclk_root);
    while (busy) begin
      @(posedge hclk_root);
      if ($realtime - start > limit_ns * 1000.0) begin
        fail("sequencer hangs");
        return;
      end
    end
    repeat (2) @(posedge hclk_root);
  endtask

  // a switch to value: hold raised, done once, the mux on the new side
  task automatic switch_to(bit value);
    int done_before = dones;
    bit moves = value != rate_slow;
    write_rate(value);
    #1;
    if (moves && (!busy || !hold_req))
      fail("switch did not start");
    if (!moves && (busy || hold_req))
      fail("write of the rate in force started a switch");
    wait_idle(2000);
    if (dones != done_before + (moves ? 1 : 0))
      fail($sformatf("%0d done pulses for one switch", dones - done_before));
    if (rate_slow !== value || on_slow !== value || slow_on !== value || fast_on !== !value)
      fail("mux not on the requested side");
    if (hold_req)
      fail("hold left raised");
  endtask

  task automatic both_resets(realtime length);
    rst_n = 0;
    hresetn = 0;
    #(length);
    rst_n = 1;
    hresetn = 1;
    repeat (4) @(posedge hclk_root);
  endtask

  initial begin
    bit target;
    #1;

    // power-on from an unknown select
    #100000;
    checking = 1;
    rst_n = 1;
    hresetn = 1;
    repeat (4) @(posedge hclk_root);
    if (rate_slow !== 1'b0 || fast_on !== 1'b1 || slow_on !== 1'b0)
      fail("power-on did not end in FAST");

    // normal switches, with repeated values
    for (int i = 0; i < 40; i++) begin
      target = 1'($urandom_range(0, 1));
      switch_to(target);
    end

    // a second write while busy is ignored
    switch_to(0);
    write_rate(1);
    write_rate(0);
    wait_idle(2000);
    if (rate_slow !== 1'b1)
      fail("write while busy was taken");
    switch_to(0);

    // core reset at a random point of a switch
    for (int i = 0; i < 30; i++) begin
      write_rate(!rate_slow);
      #($urandom_range(0, 60000));
      rst_n = 0;
      #($urandom_range(100000, 200000));
      rst_n = 1;
      wait_idle(2000);
    end
    switch_to(1);

    // switch with the core held in reset throughout
    rst_n = 0;
    #50000;
    switch_to(0);
    switch_to(1);
    rst_n = 1;
    #20000;

    // either reset alone keeps the rate
    hresetn = 0;
    #100000;
    hresetn = 1;
    repeat (4) @(posedge hclk_root);
    if (rate_slow !== 1'b1 || slow_on !== 1'b1)
      fail("bus reset alone changed the rate");
    rst_n = 0;
    #100000;
    rst_n = 1;
    repeat (4) @(posedge hclk_root);
    if (rate_slow !== 1'b1 || slow_on !== 1'b1)
      fail("core reset alone changed the rate");

    // both resets in SLOW return to FAST
    both_resets(100000);
    if (rate_slow !== 1'b0 || fast_on !== 1'b1 || slow_on !== 1'b0)
      fail("both resets did not return to FAST");

    // both resets while a switch to SLOW is in flight
    for (int i = 0; i < 20; i++) begin
      if (rate_slow)
        switch_to(0);
      write_rate(1);
      #($urandom_range(0, 30000));
      both_resets(100000);
      if (rate_slow !== 1'b0 || fast_on !== 1'b1 || slow_on !== 1'b0)
        fail("both resets in a switch did not end in FAST");
    end

    // both resets just after the select has moved to SLOW
    for (int i = 0; i < 40; i++) begin
      if (rate_slow)
        switch_to(0);
      write_rate(1);
      @(posedge rate_slow);
      #($urandom_range(0, 8000));
      both_resets(100000);
      if (rate_slow !== 1'b0 || fast_on !== 1'b1 || slow_on !== 1'b0)
        fail("both resets after the move did not end in FAST");
    end

    $display("seed %0d: %0d switches done", seed, dones);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
