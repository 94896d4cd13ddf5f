`timescale 1ns/1ps

module timed_tb;

  localparam real MIN_PHASE_NS = 0.476;
  localparam real SWITCH_WINDOW_NS = 2.0 * 2.0345;
  localparam int MAX_REPORTS = 8;

  agusan_slrx_tb bench ();

  // clock mux output, clk_core and the enables of the two clock gates
  wire mux_clk = bench.dut.\u_clk_rst/u_clk_mux/u_mux_or .Y;
  wire clk_core = bench.dut.\u_clk_rst/u_core_tmux .Y;
  wire fast_enable = bench.dut.\u_clk_rst/u_clk_mux/u_fast_gate/u_icg .ENA;
  wire slow_enable = bench.dut.\u_clk_rst/u_clk_mux/u_slow_gate/u_icg .ENA;

  int faults;

  task automatic fault(input string text);
    if (faults < MAX_REPORTS) $display("TIMED FAIL at %0.4f ns: %s", $realtime, text);
    faults++;
  endtask

  // A phase belongs to a switch when it ends within two clk_slow periods of a change of either
  // enable, which covers the last pulse of the old clock, the gap and the first pulse of the new one.
  // The first enable after power-on starts the clock and is no switch.
  real enable_change;

  initial enable_change = -1.0e9;

  always @(fast_enable or slow_enable) begin
    if (bench.checks_on && !$isunknown({fast_enable, slow_enable})) enable_change = $realtime;
  end

  function automatic bit in_switch();
    return $realtime - enable_change <= SWITCH_WINDOW_NS;
  endfunction

  // shortest phase by net, window and level (0 low, 1 high)
  real shortest [2][2][2];
  real shortest_at [2][2][2];
  longint phases [2][2];
  real last_edge [2];
  string net_name [2];
  string window_name [2];

  initial begin
    net_name = '{"clock mux output", "clk_core"};
    window_name = '{"steady", "switch windows"};
    foreach (shortest[net, window, level]) begin
      shortest[net][window][level] = 1.0e9;
      shortest_at[net][window][level] = 0.0;
    end
    last_edge = '{-1.0, -1.0};
  end

  task automatic phase_ended(input int net, input logic level_now);
    real phase;
    int window;
    int level;
    if (last_edge[net] >= 0.0) begin
      phase = $realtime - last_edge[net];
      window = in_switch();
      level = !level_now;
      phases[net][window]++;
      if (phase < shortest[net][window][level]) begin
        shortest[net][window][level] = phase;
        shortest_at[net][window][level] = $realtime;
      end
      if (phase < MIN_PHASE_NS)
        fault($sformatf("%s %s phase of %0.4f ns (%s)", net_name[net], level ? "high" : "low", phase,
                        window_name[window]));
    end
    last_edge[net] = $realtime;
  endtask

  always @(mux_clk) begin
    if (!$isunknown(mux_clk) && !bench.scan_mode) phase_ended(0, mux_clk);
  end

  always @(clk_core) begin
    if (bench.checks_on && bench.rst_n === 1'b1 && $isunknown(clk_core)) fault("clk_core is X or Z");
    if (!$isunknown(clk_core) && !bench.scan_mode) phase_ended(1, clk_core);
  end

  // The bench times llr_valid and grid_ready against the board clock edge, which a run with delays
  // never meets. Those failures are counted here by the bench's own rule and taken off its total.
  longint off_edge;

  always @(bench.llr_valid) begin
    if (bench.checks_on && $realtime != bench.t_rst_change && $realtime != bench.core_edge()) off_edge++;
  end

  always @(bench.grid_ready) begin
    if (bench.checks_on && $realtime != bench.t_rst_change && $realtime != bench.core_edge()) off_edge++;
  end

  // rate switches
  int switches;
  logic last_slow;

  initial begin
    switches = 0;
    last_slow = 1'bx;
  end

  always @(bench.core_slow) begin
    if (!$isunknown(last_slow) && bench.core_slow !== last_slow) begin
      switches++;
      $display("timed: switch %0d to %s at %0.3f ns, %0d beats compared, %0d beat failures", switches,
               bench.core_slow ? "clk_slow" : "clk_fast", $realtime, bench.beat_ptr, bench.beat_errors);
    end
    last_slow = bench.core_slow;
  end

  final begin
    longint other_errors;
    other_errors = bench.errors - off_edge;
    foreach (shortest[net, window]) begin
      $display("timed: %s, %s: %0d phases, shortest high %0.4f ns at %0.3f ns, shortest low %0.4f ns at %0.3f ns",
               net_name[net], window_name[window], phases[net][window], shortest[net][window][1],
               shortest_at[net][window][1], shortest[net][window][0], shortest_at[net][window][0]);
      if (phases[net][window] == 0) fault($sformatf("no %s phase in %s", net_name[net], window_name[window]));
    end
    $display("timed: %0d rate switches, %0d of %0d beats, %0d beat failures, %0d of %0d REs", switches,
             bench.beat_ptr, bench.n_beats, bench.beat_errors, bench.grid_count, bench.n_grid);
    $display("timed: %0d bench failures, %0d of them output moves off the board clock edge", bench.errors,
             off_edge);
    if (switches < 6) fault($sformatf("%0d rate switches, at least 6 expected", switches));
    if (bench.beat_errors != 0 || bench.beat_ptr != bench.n_beats || bench.grid_count != bench.n_grid)
      fault("LLR beats differ from the reference");
    if (other_errors != 0) fault($sformatf("%0d bench failures besides output timing", other_errors));
    if (faults == 0) $display("TIMED PASS");
    else $display("TIMED FAIL: %0d faults", faults);
  end

endmodule
