`timescale 1ns/1ps

module reset_sweep_tb;

  localparam logic [11:0] MARK = 12'hff0;
  localparam logic [11:0] RESUME = 12'hff4;
  localparam real PULSE_NS = 100.0;
  localparam real POWER_ON_NS = 100.0;
  localparam int SETTLE_CYCLES = 20;
  localparam int MIN_PHASE_PS = 476;
  localparam int MAX_REPORTS = 8;

  agusan_slrx_tb bench ();

  wire clk_core;

`ifdef NETLIST
  assign clk_core = bench.dut.\u_clk_rst/u_core_tmux .Y;
`else
  assign clk_core = bench.dut.u_clk_rst.u_core_tmux.Y;
`endif

  int faults;
  int reports;

  task automatic fault(input string text);
    faults++;
    if (reports < MAX_REPORTS) $display("RESETS FAIL at %0.3f ns: %s", $realtime, text);
    reports++;
  endtask

  // power-on at the minimum length; the bench asserted both resets at 0.1 ns
  initial begin
    #(0.1 + POWER_ON_NS);
    bench.rst_n = 1;
    bench.hresetn = 1;
    bench.t_rst_change = $realtime;
  end

  // pulses, as the bench's own reset ops do them, so that its stream checks stay in step
  task automatic assert_resets(input logic [1:0] kind);
    bench.t_rst_change = $realtime;
    bench.t_rst_on = $realtime;
    if (kind[0]) begin
      bench.rst_n = 0;
      bench.fifo_head = 0;
      bench.fifo_tail = 0;
      bench.dropping = 1;
      bench.llr_held = 0;
      bench.core_reset_seen = 1;
    end
    if (kind[1]) bench.hresetn = 0;
  endtask

  task automatic release_resets(input logic [1:0] kind);
    bench.t_rst_change = $realtime;
    if (kind[0]) bench.rst_n = 1;
    if (kind[1]) bench.hresetn = 1;
  endtask

  // sweep points from the marker writes
  logic        address_mark;
  logic        address_resume;
  logic        armed_point;
  logic [1:0]  kind;
  logic        quiet;
  logic [9:0]  trigger;
  real         offset_ns;
  int          points;
  int          pulses [4];
  real         last_pulse;

  initial begin
    address_mark = 0;
    address_resume = 0;
    armed_point = 0;
    points = 0;
    last_pulse = 0.0;
  end

  always @(posedge bench.bus_clk) begin
    logic address_phase;
    if (address_mark) begin
      kind = bench.ahb_hwdata[31:30];
      quiet = bench.ahb_hwdata[29];
      trigger = {2'b00, bench.ahb_hwdata[27:20]};
      offset_ns = real'(bench.ahb_hwdata[19:0]) / 10.0;
      if (armed_point) fault("a point was marked before the one before it fired");
      if (kind == 2'b00) fault("a point with no reset");
      armed_point = 1;
    end
    if (address_resume) begin
      if (!bench.rst_n || !bench.hresetn) fault("checks resumed inside a pulse");
      bench.checks_on = 1;
    end
    address_phase = bench.ahb_hsel && bench.ahb_htrans[1] && bench.ahb_hreadyout === 1'b1;
    address_mark = address_phase && bench.ahb_hwrite && bench.ahb_haddr == MARK;
    address_resume = address_phase && bench.ahb_hwrite && bench.ahb_haddr == RESUME;
    if (address_phase && bench.ahb_hwrite && armed_point && bench.ahb_haddr[11:2] == trigger) begin
      armed_point = 0;
      points++;
      if (quiet) bench.checks_on = 0;
      fork
        pulse(kind, offset_ns);
      join_none
    end
  end

  task automatic pulse(input logic [1:0] kind, input real offset);
    #(offset);
    if (!bench.rst_n || !bench.hresetn) fault("a pulse met the one before it");
    note_transfer(offset);
    assert_resets(kind);
    pulses[kind]++;
    #(PULSE_NS);
    release_resets(kind);
    last_pulse = $realtime;
  endtask

  // On RTL, which pulses met the transfer in progress: the sweep covers it whole only when the
  // latest pulses come after it has settled.
  int busy_pulses;
  real busy_first;
  real busy_last;
  real idle_last;

  initial begin
    busy_pulses = 0;
    busy_first = -1.0;
    busy_last = -1.0;
    idle_last = -1.0;
  end

  task automatic note_transfer(input real offset);
`ifndef NETLIST
    logic busy;
    busy = bench.dut.u_ahb.commit_req || bench.dut.u_grid_in.commit_ack || bench.dut.u_ahb.cfg_pending
           || bench.dut.u_ahb.store_req || bench.dut.u_weights.store_ack || bench.dut.u_ahb.phase != 0
           || bench.dut.u_rate_seq.busy || bench.dut.u_grid_in.hold_ack
           || bench.dut.u_grid_in.u_commit_sync.meta || bench.dut.u_grid_in.u_commit_sync.q
           || bench.dut.u_weights.u_req_sync.meta || bench.dut.u_weights.req
           || bench.dut.u_grid_in.u_hold_sync.meta || bench.dut.u_grid_in.hold_seen;
    if (busy) begin
      busy_pulses++;
      if (busy_first < 0.0) busy_first = offset;
      busy_last = offset;
    end else if (offset > busy_last) begin
      idle_last = offset;
    end
`endif
  endtask

  // control outputs known at every edge from SETTLE_CYCLES after power-on, through every pulse
  int settle_count;
  logic watching;
  longint samples;

  initial begin
    settle_count = 0;
    watching = 0;
    samples = 0;
  end

  always @(posedge bench.hclk) begin
    if (bench.rst_n === 1'b1 && bench.hresetn === 1'b1 && settle_count < SETTLE_CYCLES) settle_count++;
    if (settle_count == SETTLE_CYCLES) watching = 1;
  end

  task automatic check_outputs(input string clock);
    if (!watching) return;
    samples++;
    if ($isunknown({bench.grid_ready, bench.llr_valid, bench.llr_count, bench.llr_last, bench.ahb_hreadyout,
                    bench.ahb_hresp, bench.ahb_irq, bench.scan_out}))
      fault($sformatf("X or Z at a %s edge: grid_ready %b llr_valid %b llr_count %b llr_last %b hreadyout %b hresp %b irq %b",
                      clock, bench.grid_ready, bench.llr_valid, bench.llr_count, bench.llr_last,
                      bench.ahb_hreadyout, bench.ahb_hresp, bench.ahb_irq));
    if (bench.rst_n === 1'b0 && (bench.grid_ready !== 1'b0 || bench.llr_valid !== 1'b0))
      fault($sformatf("grid_ready %b llr_valid %b at a %s edge while rst_n is asserted", bench.grid_ready,
                      bench.llr_valid, clock));
  endtask

  always @(clk_core) #0.001 check_outputs("clk_core");
  always @(bench.hclk) #0.001 check_outputs("hclk");

  // clk_core phases from power-on release
  real core_last_edge;
  real core_shortest;

  initial begin
    core_last_edge = -1.0;
    core_shortest = 1.0e9;
  end

  always @(clk_core) begin
    if (watching && $isunknown(clk_core)) fault("clk_core is X or Z");
    if (watching && !$isunknown(clk_core)) begin
      if (core_last_edge >= 0.0) begin
        real phase;
        phase = $realtime - core_last_edge;
        if (phase < core_shortest) core_shortest = phase;
        if (int'(phase * 1000.0) < MIN_PHASE_PS)
          fault($sformatf("clk_core %s phase of %0.3f ns", clk_core ? "low" : "high", phase));
      end
      core_last_edge = $realtime;
    end
  end

  final begin
    $display("resets: %0d points, pulses rst_n %0d, hresetn %0d, both %0d, last pulse ended at %0.3f ns",
             points, pulses[1], pulses[2], pulses[3], last_pulse);
    $display("resets: %0d output samples, shortest clk_core phase %0.3f ns, %0d faults", samples,
             core_shortest, faults);
`ifndef NETLIST
    $display("resets: transfer in progress at %0d pulses, from %0.1f to %0.1f ns after its address phase, settled at %0.1f ns",
             busy_pulses, busy_first, busy_last, idle_last);
`endif
    if (points == 0) $display("RESETS FAIL: no point ran");
    else if (armed_point) $display("RESETS FAIL: a marked point never fired");
    else if (faults == 0) $display("RESETS PASS");
    else $display("RESETS FAIL: %0d faults", faults);
  end

endmodule
