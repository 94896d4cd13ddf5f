`timescale 1ps/10fs
module tb_clk_rst;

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
  logic rate_slow = 0;
  logic clk_core;
  logic hclk_root;
  logic core_rst_n;
  logic bus_rst_n;
  logic fast_on;
  logic slow_on;

  int errors = 0;
  int seed = 1;
  int switches = 300;
  bit checking = 0;
  realtime last_edge = 0;
  realtime fast_phase;
  realtime slow_phase;

  clk_rst dut (.*);

  // clocks with random phase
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

  // phase monitor
  realtime shortest = 1.0e9;

  always @(clk_core) begin
    if (checking && ($realtime - last_edge) < shortest)
      shortest = $realtime - last_edge;
    if (checking && ($realtime - last_edge) < MIN_PHASE) begin
      $error("clk_core %s phase of %0.1f ps at %0.1f ps", clk_core ? "low" : "high", $realtime - last_edge, $realtime);
      errors++;
    end
    last_edge = $realtime;
  end

  task automatic fail(string what);
    $error("%s at %0t", what, $realtime);
    errors++;
  endtask

  // select change as the rate sequencer makes it, then wait for the report
  task automatic switch_to(bit slow);
    realtime start;
    @(posedge hclk);
    #10 rate_slow = slow;
    start = $realtime;
    while (!(slow ? (slow_on && !fast_on) : (fast_on && !slow_on))) begin
      @(posedge hclk);
      if ($realtime - start > 40000.0) begin
        fail("handover did not finish");
        return;
      end
    end
  endtask

  // the selected clock must reach clk_core
  task automatic check_follows(bit slow);
    repeat (4) begin
      @(posedge hclk);
      #3;
      if (clk_core !== (slow ? clk_slow : clk_fast))
        fail($sformatf("clk_core does not follow clk_%s", slow ? "slow" : "fast"));
    end
  endtask

  initial begin
    int wait_cycles;
    void'($value$plusargs("switches=%d", switches));
    #1;

    // reset synchronizers: asynchronous assertion, release after two edges
    #20000;
    if (core_rst_n !== 1'b0 || bus_rst_n !== 1'b0)
      fail("resets not asserted");
    checking = 1;
    @(negedge clk_core);
    rst_n = 1;
    @(posedge clk_core);
    #1;
    if (core_rst_n !== 1'b0)
      fail("core reset released after one edge");
    @(posedge clk_core);
    #1;
    if (core_rst_n !== 1'b1)
      fail("core reset not released after two edges");
    @(negedge hclk);
    hresetn = 1;
    @(posedge hclk);
    #1;
    if (bus_rst_n !== 1'b0)
      fail("bus reset released after one edge");
    @(posedge hclk);
    #1;
    if (bus_rst_n !== 1'b1)
      fail("bus reset not released after two edges");
    #3333;
    rst_n = 0;
    #0.01;
    if (core_rst_n !== 1'b0)
      fail("core reset not asserted at once");
    hresetn = 0;
    #0.01;
    if (bus_rst_n !== 1'b0)
      fail("bus reset not asserted at once");
    rst_n = 1;
    hresetn = 1;

    // back and forth
    check_follows(0);
    for (int i = 0; i < switches; i++) begin
      switch_to(~rate_slow);
      wait_cycles = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 12);
      repeat (wait_cycles) @(posedge hclk);
      if (i % 50 == 0)
        check_follows(rate_slow);
    end
    if (rate_slow)
      switch_to(0);
    check_follows(0);

    // test mode: scan_clk on both roots, reset pins straight through
    checking = 0;
    @(negedge scan_clk);
    test_mode = 1;
    #1;
    repeat (3) begin
      @(posedge scan_clk);
      #1;
      if (clk_core !== 1'b1 || hclk_root !== 1'b1)
        fail("scan_clk not on the roots");
      @(negedge scan_clk);
      #1;
      if (clk_core !== 1'b0 || hclk_root !== 1'b0)
        fail("scan_clk not on the roots");
    end
    rst_n = 0;
    hresetn = 0;
    #1;
    if (core_rst_n !== 1'b0 || bus_rst_n !== 1'b0)
      fail("reset pins not followed in test mode");
    rst_n = 1;
    hresetn = 1;
    #1;
    if (core_rst_n !== 1'b1 || bus_rst_n !== 1'b1)
      fail("reset pins not followed in test mode");

    $display("seed %0d: %0d switches, phases %0.2f and %0.2f ps, shortest clk_core phase %0.2f ps", seed, switches, fast_phase, slow_phase, shortest);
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
