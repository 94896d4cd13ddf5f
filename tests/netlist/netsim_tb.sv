`timescale 1ns/1ps

module netsim_tb;

  localparam int SETTLE_CYCLES = 20;
  localparam int MIN_PHASE_PS = 476;
  localparam int MAX_REPORTS = 8;

  agusan_slrx_tb bench ();

  // clock mux and test mux outputs
  wire mux_clk;
  wire clk_core;

`ifdef NETLIST
  assign mux_clk = bench.dut.\u_clk_rst/u_clk_mux/u_mux_or .Y;
  assign clk_core = bench.dut.\u_clk_rst/u_core_tmux .Y;
`else
  assign mux_clk = bench.dut.u_clk_rst.u_clk_mux.u_mux_or.Y;
  assign clk_core = bench.dut.u_clk_rst.u_core_tmux.Y;
`endif

  wire resets_off = bench.rst_n === 1'b1 && bench.hresetn === 1'b1;

  // clock faults and output faults are reported apart
  int faults;
  int reports [2];

  task automatic fault(input int kind, input string text);
    faults++;
    if (reports[kind] < MAX_REPORTS) $display("NETSIM FAIL at %0.3f ns: %s", $realtime, text);
    reports[kind]++;
  endtask

  // control outputs at every edge, from SETTLE_CYCLES clk_core cycles after both resets are off
  int settle_count;
  logic armed;
  longint samples;

  always @(posedge clk_core or negedge resets_off) begin
    if (!resets_off) begin
      settle_count <= 0;
      armed <= 0;
    end else if (settle_count < SETTLE_CYCLES) begin
      settle_count <= settle_count + 1;
    end else begin
      armed <= 1;
    end
  end

  function automatic logic [7:0] unknown_outputs();
    return {$isunknown(bench.grid_ready), $isunknown(bench.llr_valid), $isunknown(bench.llr_count),
            $isunknown(bench.llr_last), $isunknown(bench.ahb_hreadyout), $isunknown(bench.ahb_hresp),
            $isunknown(bench.ahb_irq), $isunknown(bench.scan_out)};
  endfunction

  task automatic check_outputs(input string clock);
    logic [7:0] unknown;
    if (armed !== 1'b1 || !resets_off) return;
    samples++;
    unknown = unknown_outputs();
    if (unknown != 0)
      fault(1, $sformatf("X or Z at a %s edge: grid_ready %b llr_valid %b llr_count %b llr_last %b hreadyout %b hresp %b irq %b scan_out %h",
                      clock, bench.grid_ready, bench.llr_valid, bench.llr_count, bench.llr_last, bench.ahb_hreadyout,
                      bench.ahb_hresp, bench.ahb_irq, bench.scan_out));
  endtask

  always @(clk_core) begin
    if (armed === 1'b1 && $isunknown(clk_core)) fault(0, "clk_core is X or Z");
    #0.001 check_outputs("clk_core");
  end

  always @(bench.hclk) #0.001 check_outputs("hclk");

  function automatic int phase_ps(input real phase_ns);
    return int'(phase_ns * 1000.0);
  endfunction

  // phase lengths of both clock nets, from the first known edge on
  real core_last_edge;
  real core_shortest_high;
  real core_shortest_low;
  real mux_last_edge;
  real mux_shortest_high;
  real mux_shortest_low;
  longint core_phases;

  initial begin
    core_last_edge = -1.0;
    mux_last_edge = -1.0;
    core_shortest_high = 1.0e9;
    core_shortest_low = 1.0e9;
    mux_shortest_high = 1.0e9;
    mux_shortest_low = 1.0e9;
  end

  always @(clk_core) begin
    if (!$isunknown(clk_core) && !bench.scan_mode) begin
      if (core_last_edge >= 0.0) begin
        real phase;
        phase = $realtime - core_last_edge;
        core_phases++;
        // the level that just ended is the inverse of the new one
        if (clk_core) core_shortest_low = phase < core_shortest_low ? phase : core_shortest_low;
        else core_shortest_high = phase < core_shortest_high ? phase : core_shortest_high;
        if (phase_ps(phase) < MIN_PHASE_PS)
          fault(0, $sformatf("clk_core %s phase of %0.3f ns", clk_core ? "low" : "high", phase));
      end
      core_last_edge = $realtime;
    end
  end

  always @(mux_clk) begin
    if (!$isunknown(mux_clk)) begin
      if (mux_last_edge >= 0.0) begin
        real phase;
        phase = $realtime - mux_last_edge;
        if (mux_clk) mux_shortest_low = phase < mux_shortest_low ? phase : mux_shortest_low;
        else mux_shortest_high = phase < mux_shortest_high ? phase : mux_shortest_high;
        if (phase_ps(phase) < MIN_PHASE_PS)
          fault(0, $sformatf("clock mux output %s phase of %0.3f ns", mux_clk ? "low" : "high", phase));
      end
      mux_last_edge = $realtime;
    end
  end

  // beats compared between rate switches
  int switches;
  int beats_at_switch;
  int errors_at_switch;
  logic last_slow;

  initial begin
    switches = 0;
    beats_at_switch = 0;
    errors_at_switch = 0;
    last_slow = 1'bx;
  end

  always @(bench.core_slow) begin
    if (!$isunknown(last_slow) && bench.core_slow !== last_slow) begin
      switches++;
      $display("netsim: switch %0d to %s at %0.3f ns, %0d beats compared before it, %0d beat failures", switches,
               bench.core_slow ? "clk_slow" : "clk_fast", $realtime, bench.beat_ptr - beats_at_switch,
               bench.beat_errors - errors_at_switch);
      beats_at_switch = bench.beat_ptr;
      errors_at_switch = bench.beat_errors;
    end
    last_slow = bench.core_slow;
  end

  final begin
    $display("netsim: %0d rate switches, %0d beats compared after the last one, %0d beat failures", switches,
             bench.beat_ptr - beats_at_switch, bench.beat_errors - errors_at_switch);
    $display("netsim: %0d clk_core phases, shortest high %0.3f ns, shortest low %0.3f ns", core_phases,
             core_shortest_high, core_shortest_low);
    $display("netsim: clock mux output shortest high %0.3f ns, shortest low %0.3f ns", mux_shortest_high,
             mux_shortest_low);
    $display("netsim: %0d output samples checked after reset, %0d faults", samples, faults);
    if (samples == 0) $display("NETSIM FAIL: no output sample was checked");
    else if (faults == 0) $display("NETSIM PASS");
    else $display("NETSIM FAIL: %0d faults", faults);
  end

endmodule
