`timescale 1ns/1ps

module timed_tb;

  agusan_slrx_tb bench ();

  // Clock mux nets by their instance names in the netlist: mux output, clk_core driver (the test
  // mux) and the enables of the two clock gates. A change to the mux cells is made here only.
  wire mux_clk = bench.dut.\u_clk_rst/u_clk_mux/u_mux_or .Y;
  wire clk_core = bench.dut.\u_clk_rst/u_core_tmux .Y;
  wire fast_enable = bench.dut.\u_clk_rst/u_clk_mux/u_fast_latch .Q;
  wire slow_enable = bench.dut.\u_clk_rst/u_clk_mux/u_slow_latch .Q;

  localparam real MIN_PHASE_NS = 0.476;
  localparam real SLOW_NS = 2.0345;
  localparam real SWITCH_WINDOW_NS = 2.0 * SLOW_NS;
  localparam real LEG_TOLERANCE_NS = 0.0005;
  localparam int MAX_REPORTS = 8;

  // faults by kind
  localparam int PHASE = 0;
  localparam int WINDOW = 1;
  localparam int OTHER = 2;

  int faults [3];
  string kind_name [3];

  initial kind_name = '{"short clock phases", "output moves inside the output window", "other faults"};

  task automatic fault(input int kind, input string text);
    if (faults[kind] < MAX_REPORTS) $display("TIMED FAIL at %0.4f ns: %s", $realtime, text);
    faults[kind]++;
  endtask

  // stream port timing of the neighbours (index 0 clk_fast, 1 clk_slow), in ps from the run script
  real arrival_ps [2];
  real input_budget_ps [2];
  real output_budget_ps [2];
  real leg_difference_ps;
  real mux_arrival_ps;
  real period_ns [2];

  function automatic real plusarg_ps(input string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) begin
      $display("TIMED FAIL: +%s is not given", name);
      $finish(0);
    end
    return value;
  endfunction

  initial begin
    arrival_ps = '{plusarg_ps("fast_arrival_ps"), plusarg_ps("slow_arrival_ps")};
    input_budget_ps = '{plusarg_ps("fast_input_ps"), plusarg_ps("slow_input_ps")};
    output_budget_ps = '{plusarg_ps("fast_output_ps"), plusarg_ps("slow_output_ps")};
    leg_difference_ps = plusarg_ps("leg_difference_ps");
    mux_arrival_ps = plusarg_ps("mux_arrival_ps");
    // the bench sets its clk_fast period at time 0 as well
    #0.01;
    period_ns = '{bench.fast_ns, SLOW_NS};
    foreach (arrival_ps[rate]) begin
      bench.capture_ns[rate] = (arrival_ps[0] - mux_arrival_ps) / 1000.0;
      bench.drive_ns[rate] = input_budget_ps[rate] / 1000.0;
      $display("timed: %s: capture %0.1f ps after the mux output edge (%0.1f ps after the board edge), inputs %0.1f ps later, outputs held from %0.1f ps before it",
               rate ? "clk_slow" : "clk_fast", 1000.0 * bench.capture_ns[rate], arrival_ps[rate], input_budget_ps[rate],
               output_budget_ps[rate]);
      if (bench.capture_ns[rate] + bench.drive_ns[rate] >= period_ns[rate])
        fault(OTHER, "the input budget reaches past the next clock edge");
    end
  end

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

  // The neighbours' clock is clk_core itself, so each rising edge at the mux output is one of theirs,
  // of the side whose enable is on. Around a switch the gap and the first edge of the new clock then
  // fall where the block sees them.
  always @(posedge mux_clk) begin
    if (!bench.scan_mode) begin
      bench.edge_rate = slow_enable === 1'b1;
      -> bench.neighbour_edge;
    end
  end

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
        fault(PHASE, $sformatf("%s %s phase of %0.4f ns (%s)", net_name[net], level ? "high" : "low", phase,
                               window_name[window]));
    end
    last_edge[net] = $realtime;
  endtask

  always @(mux_clk) begin
    if (!$isunknown(mux_clk) && !bench.scan_mode) phase_ended(0, mux_clk);
  end

  always @(clk_core) begin
    if (bench.checks_on && bench.rst_n === 1'b1 && $isunknown(clk_core)) fault(OTHER, "clk_core is X or Z");
    if (!$isunknown(clk_core) && !bench.scan_mode) phase_ended(1, clk_core);
  end

  // clk_core insertion from each board clock while its gate alone is open
  real insertion [2][2];

  initial insertion = '{'{1.0e9, -1.0e9}, '{1.0e9, -1.0e9}};

  always @(posedge clk_core) begin
    int rate;
    real delay;
    if (fast_enable !== slow_enable && !$isunknown({fast_enable, slow_enable}) && !in_switch()) begin
      rate = slow_enable;
      delay = $realtime - (rate ? bench.t_slow_edge : bench.t_fast_edge);
      if (delay < insertion[rate][0]) insertion[rate][0] = delay;
      if (delay > insertion[rate][1]) insertion[rate][1] = delay;
    end
  end

  // Output window: the stream outputs must hold from the output budget before each capture edge of
  // the neighbour up to that edge. rst_n is asynchronous and bounded to one core period, so moves
  // within one core period of a reset change are left out.
  real last_move;
  string last_port;
  longint moves;
  logic moved;
  int capture_rate;

  // margins by rate: window opening less the last move before it, first move after a capture edge
  real settle_margin [2];
  real hold_margin [2];

  initial begin
    last_move = -1.0e9;
    moved = 0;
    capture_rate = 0;
    settle_margin = '{1.0e9, 1.0e9};
    hold_margin = '{1.0e9, 1.0e9};
  end

  task automatic output_moved(input string port);
    if (!bench.checks_on || $realtime - bench.t_rst_change < period_ns[bench.core_slow]) return;
    if (!moved && $realtime - bench.t_capture < hold_margin[capture_rate])
      hold_margin[capture_rate] = $realtime - bench.t_capture;
    moves++;
    moved = 1;
    last_move = $realtime;
    last_port = port;
    if ($realtime == bench.t_capture)
      fault(WINDOW, $sformatf("%s moved at the %s capture edge", port, bench.core_slow ? "clk_slow" : "clk_fast"));
  endtask

  always @(bench.llr_valid) output_moved("llr_valid");
  always @(bench.llr_data) output_moved("llr_data");
  always @(bench.llr_count) output_moved("llr_count");
  always @(bench.llr_last) output_moved("llr_last");
  always @(bench.grid_ready) output_moved("grid_ready");

  longint captures;

  always @(bench.captured) begin
    real opens;
    capture_rate = bench.capture_rate;
    opens = bench.t_capture - output_budget_ps[capture_rate] / 1000.0;
    captures++;
    if (moved && opens - last_move < settle_margin[capture_rate]) settle_margin[capture_rate] = opens - last_move;
    moved = 0;
    if (last_move >= opens)
      fault(WINDOW, $sformatf("%s moved at %0.4f ns, inside the window from %0.4f ns to the %s capture edge",
                              last_port, last_move, opens, capture_rate ? "clk_slow" : "clk_fast"));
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
    real measured;
    int total;
    if (bench.scan_mode) fault(OTHER, "a scan case has no timed stream ports");
    foreach (shortest[net, window]) begin
      $display("timed: %s, %s: %0d phases, shortest high %0.4f ns at %0.3f ns, shortest low %0.4f ns at %0.3f ns",
               net_name[net], window_name[window], phases[net][window], shortest[net][window][1],
               shortest_at[net][window][1], shortest[net][window][0], shortest_at[net][window][0]);
      if (phases[net][window] == 0) fault(OTHER, $sformatf("no %s phase in %s", net_name[net], window_name[window]));
    end
    foreach (insertion[rate])
      $display("timed: clk_core %0.1f to %0.1f ps after %s", 1000.0 * insertion[rate][0], 1000.0 * insertion[rate][1],
               rate ? "clk_slow" : "clk_fast");
    measured = 1000.0 * (insertion[1][0] - insertion[0][0]);
    if (insertion[0][0] > insertion[0][1] || insertion[1][0] > insertion[1][1])
      fault(OTHER, "clk_core insertion not seen from both board clocks");
    else if (measured - leg_difference_ps > 1000.0 * LEG_TOLERANCE_NS || leg_difference_ps - measured > 1000.0 * LEG_TOLERANCE_NS)
      fault(OTHER, $sformatf("clk_slow leg %0.1f ps off clk_fast in the run, %0.1f ps in the clk_slow capture edge",
                             measured, leg_difference_ps));
    $display("timed: %0d capture edges, %0d output moves held to the window", captures, moves);
    foreach (settle_margin[rate])
      $display("timed: %s: outputs settle %0.1f ps before the window at the latest, move %0.1f ps after the capture edge at the earliest",
               rate ? "clk_slow" : "clk_fast", 1000.0 * settle_margin[rate], 1000.0 * hold_margin[rate]);
    $display("timed: %0d rate switches, %0d of %0d beats, %0d beat failures, %0d of %0d REs", switches,
             bench.beat_ptr, bench.n_beats, bench.beat_errors, bench.grid_count, bench.n_grid);
    $display("timed: %0d bench failures", bench.errors);
    if (switches < 6) fault(OTHER, $sformatf("%0d rate switches, at least 6 expected", switches));
    if (bench.beat_errors != 0 || bench.beat_ptr != bench.n_beats || bench.grid_count != bench.n_grid)
      fault(OTHER, "LLR beats differ from the reference");
    if (bench.errors != 0) fault(OTHER, $sformatf("%0d bench failures", bench.errors));
    total = 0;
    foreach (faults[kind]) begin
      $display("timed: %0d %s", faults[kind], kind_name[kind]);
      total += faults[kind];
    end
    if (total == 0) $display("TIMED PASS");
    else $display("TIMED FAIL: %0d faults", total);
  end

endmodule
