`timescale 1ns/1ps

module agusan_slrx_tb;
  import agusan_pkg::*;

  localparam int OPS_DEPTH = 4096;
  localparam int GRID_DEPTH = 65536;
  localparam int BEAT_DEPTH = 16384;
  localparam int FIFO_DEPTH = 64;
  localparam int LATENCY_LIMIT = 34;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int MAX_REPORTS = 8;
  localparam real DRIVE_NS = 0.1;

  // opcodes
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_WAIT_NS = 8'h05;
  localparam logic [7:0] OP_GRID_UNTIL = 8'h06;
  localparam logic [7:0] OP_WAIT_GRID = 8'h07;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h08;
  localparam logic [7:0] OP_READY = 8'h09;
  localparam logic [7:0] OP_RST_ON = 8'h0A;
  localparam logic [7:0] OP_RST_OFF = 8'h0B;
  localparam logic [7:0] OP_BEAT_JUMP = 8'h0C;
  localparam logic [7:0] OP_CORE_CLOCK = 8'h0D;
  localparam logic [7:0] OP_WAIT_STALL = 8'h0E;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h0F;
  localparam logic [7:0] OP_END = 8'h10;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h11;

  // case data
  logic [127:0] ops [OPS_DEPTH];
  logic [79:0]  grid [GRID_DEPTH];
  logic [207:0] beats [BEAT_DEPTH];
  string        test;
  string        cases;
  int           n_grid;
  int           n_beats;
  logic [23:0]  run_flags;

  // clocks
  real  fast_ns;
  real  t_fast_edge;
  real  t_slow_edge;
  real  t_scan_edge;
  real  t_rst_change;
  logic clk_fast;
  logic clk_slow;
  logic hclk;
  logic scan_clk;

  initial begin
    fast_ns = 0.95238;
    void'($value$plusargs("period_ns=%f", fast_ns));
    clk_fast = 0;
    t_fast_edge = -1.0;
    #0.2;
    forever begin
      #(fast_ns / 2.0);
      t_fast_edge = $realtime;
      clk_fast = 1;
      #(fast_ns / 2.0);
      clk_fast = 0;
    end
  end

  initial begin
    clk_slow = 0;
    t_slow_edge = -1.0;
    #0.35;
    forever begin
      #(2.0345 / 2.0);
      t_slow_edge = $realtime;
      clk_slow = 1;
      #(2.0345 / 2.0);
      clk_slow = 0;
    end
  end

  initial begin
    hclk = 0;
    #0.6;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    scan_clk = 0;
    t_scan_edge = -1.0;
    #0.9;
    forever begin
      #5.0;
      t_scan_edge = $realtime;
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
    end
  end

  // test mode puts scan_clk on both the core and the bus
  logic scan_mode;
  logic bus_clk;

  assign bus_clk = scan_mode ? scan_clk : hclk;

  // design
  logic         rst_n;
  logic         hresetn;
  logic [15:0]  scan_out;
  logic         grid_valid;
  logic         grid_ready;
  logic [63:0]  grid_data;
  logic [3:0]   grid_sym;
  logic         grid_first;
  logic         grid_last;
  logic         llr_valid;
  logic         llr_ready;
  logic [191:0] llr_data;
  logic [5:0]   llr_count;
  logic         llr_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  agusan_slrx dut (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .test_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .grid_valid    (grid_valid),
    .grid_ready    (grid_ready),
    .grid_data     (grid_data),
    .grid_sym      (grid_sym),
    .grid_first    (grid_first),
    .grid_last     (grid_last),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_last      (llr_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // failures
  int errors;
  int reports;
  int op_index;

  task automatic fail(input string text);
    errors++;
    if (reports < MAX_REPORTS) $display("BENCH FAIL at %0.3f ns, op %0d: %s", $realtime, op_index, text);
    else if (reports == MAX_REPORTS) $display("BENCH FAIL: further failures not shown");
    reports++;
  endtask

  // core-side state
  logic        core_slow;
  logic        core_slow_next;
  logic        core_clock_req;
  logic        rst_req;
  logic        rst_req_core;
  logic        rst_req_bus;
  logic        rst_req_level;
  real         t_rst_on;
  logic        checks_on;
  longint      cycle;
  int          grid_index;
  int          grid_limit;
  int          grid_count;
  int          gap_left;
  logic        gap_loaded;
  int          beat_ptr;
  int          stall_run;
  int          ready_mode;
  int          ready_pct;
  logic        dropping;
  logic        grid_take;
  logic        llr_take;
  logic        llr_held;
  logic [191:0] held_data;
  logic [5:0]  held_count;
  logic        held_last;
  logic        core_reset_seen;
  longint      close_fifo [FIFO_DEPTH];
  int          fifo_head;
  int          fifo_tail;
  int          latency_worst;
  int          latency_spans;
  longint      measure_start;
  int          span_cycles;
  int          beat_errors;

`ifdef TIMED
  // The neighbours run on clk_core with the block's mean register arrival. They capture the stream
  // outputs that long after each rising edge at the clock mux output and drive the inputs at the
  // input budget after it. The timed testbench sets both for clk_fast (0) and clk_slow (1), raises
  // neighbour_edge at each mux output edge and gives its side in edge_rate.
  real         capture_ns [2];
  real         drive_ns [2];
  real         t_capture;
  int          capture_rate;
  int          edge_rate;
  event        neighbour_edge;
  event        captured;
`endif

  task automatic core_sample();
    grid_take = grid_valid && grid_ready;
    llr_take = llr_valid && llr_ready;
    if (!checks_on) return;
    if ($isunknown({grid_ready, llr_valid})) fail("X on grid_ready or llr_valid");
    if (llr_valid && $isunknown({llr_data, llr_count, llr_last})) fail("X on a valid LLR beat");
    if (!rst_n && (grid_ready || llr_valid)) fail("grid_ready or llr_valid high while rst_n is asserted");
    if (llr_held && !core_reset_seen) begin
      if (!llr_valid) fail("llr_valid fell before the beat was taken");
      else if (llr_data !== held_data || llr_count !== held_count || llr_last !== held_last)
        fail("LLR beat changed before it was taken");
    end
    llr_held = llr_valid && !llr_ready;
    held_data = llr_data;
    held_count = llr_count;
    held_last = llr_last;
    core_reset_seen = 0;
  endtask

  task automatic check_beat();
    logic [207:0] expect_word;
    if (beat_ptr >= n_beats) begin
      fail($sformatf("extra LLR beat %0d (count %0d, last %0d)", beat_ptr, llr_count, llr_last));
      beat_ptr++;
      return;
    end
    expect_word = beats[beat_ptr];
    if (llr_data !== expect_word[191:0] || llr_count !== expect_word[197:192] || llr_last !== expect_word[198]) begin
      beat_errors++;
      fail($sformatf("beat %0d differs: count %0d last %0d, expected count %0d last %0d", beat_ptr,
                     llr_count, llr_last, expect_word[197:192], expect_word[198]));
      if (beat_errors <= 2) begin
        for (int j = 0; j < 32; j++) begin
          if (llr_data[6*j +: 6] !== expect_word[6*j +: 6])
            $display("    LLR %0d: got %0d, expected %0d", j, $signed(llr_data[6*j +: 6]),
                     $signed(expect_word[6*j +: 6]));
        end
      end
    end
    if (expect_word[200]) begin
      if (fifo_head == fifo_tail) fail($sformatf("beat %0d opens a span that no DMRS symbol closed", beat_ptr));
      else begin
        int latency;
        latency = int'(cycle - close_fifo[fifo_head % FIFO_DEPTH]);
        fifo_head++;
        // a span that queues behind the one before is not timed
        if (!expect_word[203]) begin
          latency_spans++;
          if (latency > latency_worst) latency_worst = latency;
          if (run_flags[0] && latency > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles at beat %0d, limit %0d", latency, beat_ptr, LATENCY_LIMIT));
        end
      end
    end
    if (expect_word[201]) measure_start = cycle;
    if (expect_word[202]) span_cycles = int'(cycle - measure_start) + 1;
    beat_ptr++;
  endtask

  task automatic core_commit();
    if (!checks_on) return;
    if (grid_take) begin
      logic [79:0] word;
      word = grid[grid_index];
      if (word[68]) dropping = 0;
      if (word[70] && !dropping) begin
        if (fifo_tail - fifo_head >= FIFO_DEPTH) fail("closing DMRS symbols pile up");
        close_fifo[fifo_tail % FIFO_DEPTH] = cycle;
        fifo_tail++;
      end
      grid_index++;
      grid_count++;
      gap_loaded = 0;
    end
    if (grid_valid && !grid_ready) stall_run++;
    else stall_run = 0;
    if (llr_take) check_beat();
  endtask

  task automatic apply_resets();
    if (!rst_req) return;
    t_rst_change = $realtime;
    if (rst_req_core) begin
      rst_n = rst_req_level;
      if (!rst_req_level) begin
        fifo_head = 0;
        fifo_tail = 0;
        dropping = 1;
        llr_held = 0;
        core_reset_seen = 1;
      end
    end
    if (rst_req_bus) hresetn = rst_req_level;
    if (!rst_req_level) t_rst_on = $realtime;
    rst_req = 0;
  endtask

  task automatic core_drive();
    logic [79:0] word;
    apply_resets();
    if (core_clock_req) begin
      core_slow = core_slow_next;
      core_clock_req = 0;
    end
    if (grid_take) grid_valid = 0;
    if (!grid_valid && grid_index < grid_limit) begin
      word = grid[grid_index];
      if (!gap_loaded) begin
        gap_left = int'(word[79:72]);
        gap_loaded = 1;
      end
      if (gap_left > 0) gap_left--;
      else begin
        grid_valid = 1;
        grid_data = word[63:0];
        grid_sym = word[67:64];
        grid_first = word[68];
        grid_last = word[69];
      end
    end
    case (ready_mode)
      0: llr_ready = 1;
      1: llr_ready = ($urandom_range(99) < ready_pct);
      default: llr_ready = 0;
    endcase
  endtask

  function automatic real core_edge();
    return scan_mode ? t_scan_edge : core_slow ? t_slow_edge : t_fast_edge;
  endfunction

  function automatic string core_clock_name();
    return scan_mode ? "scan_clk" : core_slow ? "clk_slow" : "clk_fast";
  endfunction

  initial begin
    core_slow = 0;
    cycle = 0;
`ifdef TIMED
    forever begin
      int rate;
      @(neighbour_edge);
      rate = edge_rate;
      #(capture_ns[rate]);
      t_capture = $realtime;
      capture_rate = rate;
      -> captured;
      core_sample();
      cycle++;
      core_commit();
      #(drive_ns[rate]);
      core_drive();
    end
`else
    forever begin
      if (scan_mode) @(negedge scan_clk);
      else if (core_slow) @(negedge clk_slow);
      else @(negedge clk_fast);
      core_sample();
      if (scan_mode) @(posedge scan_clk);
      else if (core_slow) @(posedge clk_slow);
      else @(posedge clk_fast);
      cycle++;
      core_commit();
      #(DRIVE_NS);
      core_drive();
    end
`endif
  end

  // output timing
`ifndef TIMED
  always @(llr_valid) begin
    if (checks_on && $realtime != t_rst_change && $realtime != core_edge())
      fail($sformatf("llr_valid moved off a %s clock edge", core_clock_name()));
  end

  // a rate switch that lets REs in before clk_core has moved shows here
  always @(grid_ready) begin
    if (checks_on && $realtime != t_rst_change && $realtime != core_edge())
      fail($sformatf("grid_ready moved off a %s clock edge", core_clock_name()));
  end
`endif

  always @(negedge rst_n) begin
`ifdef TIMED
    // rst_n is bounded to one core period on its way to the two valid gates
    #(core_slow ? 2.0345 : fast_ns);
`else
    #0.001;
`endif
    if (checks_on && (grid_ready !== 1'b0 || llr_valid !== 1'b0)) fail("grid_ready or llr_valid did not fall with rst_n");
  end

  always @(negedge bus_clk) begin
    if (checks_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("X on an AHB output");
      if (!scan_mode && scan_out !== 16'h0) fail("scan_out is not zero with test_mode low");
    end
  end

  // AHB master
  task automatic hsync();
    @(posedge bus_clk);
    #(DRIVE_NS);
  endtask

  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                     output logic [31:0] rdata, output logic resp);
    int waits;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    forever begin
      @(negedge bus_clk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waits > AHB_WAIT_LIMIT) begin
        fail("HREADYOUT stays low before an address phase");
        break;
      end
    end
    hsync();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(negedge bus_clk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("HREADYOUT stays low in the data phase of 0x%03h", addr));
        break;
      end
    end
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    if (!write && !resp && $isunknown(rdata)) fail($sformatf("X in read data of 0x%03h", addr));
    hsync();
  endtask

  task automatic check_resp(input logic [11:0] addr, input logic resp, input logic [31:0] want, input string kind);
    if (want != 2 && resp !== want[0])
      fail($sformatf("%s of 0x%03h answered %s, expected %s", kind, addr, resp ? "ERROR" : "OKAY",
                     want[0] ? "ERROR" : "OKAY"));
  endtask

  // sequencer
  task automatic request_reset(input logic [1:0] mask, input logic level);
    rst_req_core = mask[0];
    rst_req_bus = mask[1];
    rst_req_level = level;
    rst_req = 1;
    while (rst_req) #0.05;
  endtask

  task automatic wait_core_cycles(input int count);
    longint target;
    target = cycle + count;
    while (cycle < target) #1;
  endtask

  task automatic run_op(input logic [127:0] word);
    logic [7:0]  code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] rdata;
    logic        resp;
    int          tries;
    code = word[127:120];
    a = word[119:96];
    b = word[95:64];
    c = word[63:32];
    d = word[31:0];
    case (code)
      OP_WRITE: begin
        ahb(1, a[11:0], b, d[2:0], rdata, resp);
        check_resp(a[11:0], resp, c, "write");
      end
      OP_READ: begin
        ahb(0, a[11:0], 0, d[10:8], rdata, resp);
        check_resp(a[11:0], resp, {30'b0, d[1:0]}, "read");
        if (!resp && ((rdata ^ b) & c) != 0)
          fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", a[11:0], rdata, b, c));
      end
      OP_POLL: begin
        tries = 0;
        forever begin
          ahb(0, a[11:0], 0, 3'd2, rdata, resp);
          if (!resp && ((rdata ^ b) & c) == 0) break;
          tries += 2;
          if (tries > int'(d)) begin
            fail($sformatf("poll of 0x%03h timed out at 0x%08h, waiting for 0x%08h under mask 0x%08h",
                           a[11:0], rdata, b, c));
            break;
          end
        end
      end
      OP_WAIT_NS: begin
        #(real'(b));
        hsync();
      end
      OP_GRID_UNTIL: begin
        if (int'(b) > n_grid) fail("grid limit beyond the case");
        grid_limit = int'(b);
      end
      OP_WAIT_GRID: begin
        while (grid_count < int'(b)) @(posedge bus_clk);
        hsync();
      end
      OP_WAIT_BEATS: begin
        while (beat_ptr < int'(b)) @(posedge bus_clk);
        hsync();
      end
      OP_READY: begin
        ready_mode = int'(b);
        ready_pct = int'(c);
      end
      OP_RST_ON: begin
        request_reset(b[1:0], 0);
        $display("reset %s asserted at %0.3f ns: %0d REs taken, %0d beats", b[1:0] == 2'b11 ? "rst_n and hresetn" :
                 b[0] ? "rst_n" : "hresetn", $realtime, grid_count, beat_ptr);
        hsync();
      end
      OP_RST_OFF: begin
        while ($realtime - t_rst_on < real'(c)) #0.1;
        request_reset(b[1:0], 1);
        // the next transfer goes in the first cycle after the two-stage synchronizer
        @(posedge bus_clk);
        hsync();
      end
      OP_BEAT_JUMP: begin
        if (beat_ptr > int'(b)) fail("beats of the next slot arrived before the reset");
        beat_ptr = int'(b);
      end
      OP_CORE_CLOCK: begin
        while (grid_count < int'(c) || beat_ptr < int'(d)) @(posedge bus_clk);
        if (a[0]) begin
          if (grid_count != int'(c))
            fail($sformatf("%0d REs past the slot boundary were taken before the clock switch", grid_count - int'(c)));
          else if (grid_limit > grid_count && !grid_valid)
            fail("the next slot does not wait at grid_ready during the switch");
        end
        core_slow_next = b[0];
        core_clock_req = 1;
        while (core_clock_req) #0.05;
        $display("bench clock moved to %s at %0.3f ns", b[0] ? "clk_slow" : "clk_fast", $realtime);
        hsync();
      end
      OP_WAIT_STALL: begin
        while (stall_run < int'(b) && grid_count < int'(c)) @(posedge bus_clk);
        $display("decoder held off until %0.3f ns: grid %s, %0d REs taken, %0d beats", $realtime,
                 stall_run >= int'(b) ? "stalled" : "through", grid_count, beat_ptr);
        hsync();
      end
      OP_CHECK_IRQ: begin
        repeat (4) @(posedge bus_clk);
        @(negedge bus_clk);
        if (ahb_irq !== b[0]) fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, b[0]));
        hsync();
      end
      OP_WAIT_CYCLES: begin
        wait_core_cycles(int'(b));
        hsync();
      end
      OP_END: begin
        if (grid_limit != n_grid) fail("the case does not release every RE");
        while (grid_count < n_grid || beat_ptr < n_beats) @(posedge bus_clk);
        wait_core_cycles(int'(b));
      end
      default: fail($sformatf("unknown opcode 0x%02h", code));
    endcase
  endtask

  task automatic finish_run();
    if (beat_ptr != n_beats) fail($sformatf("%0d beats received, %0d expected", beat_ptr, n_beats));
    if (grid_count != n_grid) fail($sformatf("%0d REs taken, %0d in the case", grid_count, n_grid));
    if (run_flags[0]) begin
      if (latency_spans == 0) fail("no span latency was measured");
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    if (run_flags[1]) begin
      if (span_cycles == 0) fail("the measured span did not complete");
      $display("FIGURE span_cycles %0d", span_cycles);
    end
    $display("FIGURE lanes %0d", N_LANES);
    $display("run %s: %0d REs, %0d beats, %0d spans timed, %0d core cycles, %0.3f ns", test, grid_count, beat_ptr,
             latency_spans, cycle, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish(0);
  endtask

  longint watchdog_ns;

  initial begin
    logic [127:0] header;
    errors = 0;
    reports = 0;
    op_index = 0;
    checks_on = 0;
    rst_n = 1;
    hresetn = 1;
    t_rst_on = 0.0;
    t_rst_change = 0.0;
    rst_req = 0;
    rst_req_core = 0;
    rst_req_bus = 0;
    rst_req_level = 0;
    core_slow_next = 0;
    core_clock_req = 0;
    scan_mode = 0;
    grid_index = 0;
    grid_limit = 0;
    grid_count = 0;
    gap_left = 0;
    gap_loaded = 0;
    beat_ptr = 0;
    stall_run = 0;
    ready_mode = 0;
    ready_pct = 100;
    dropping = 0;
    grid_take = 0;
    llr_take = 0;
    llr_held = 0;
    core_reset_seen = 0;
    held_data = '0;
    held_count = '0;
    held_last = 0;
    fifo_head = 0;
    fifo_tail = 0;
    latency_worst = 0;
    latency_spans = 0;
    measure_start = 0;
    span_cycles = 0;
    beat_errors = 0;
    grid_valid = 0;
    grid_data = '0;
    grid_sym = '0;
    grid_first = 0;
    grid_last = 0;
    llr_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    for (int i = 0; i < OPS_DEPTH; i++) ops[i] = '0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $readmemh({cases, "/", test, ".ops.hex"}, ops);
    $readmemh({cases, "/", test, ".grid.hex"}, grid);
    $readmemh({cases, "/", test, ".beats.hex"}, beats);
    header = ops[0];
    if (header[127:120] != OP_HEADER) begin
      $display("BENCH FAIL: no case named %s in %s", test, cases);
      $finish(0);
    end
    run_flags = header[119:96];
    scan_mode = run_flags[2];
    n_grid = int'(header[95:64]);
    n_beats = int'(header[63:32]);
    watchdog_ns = longint'(header[31:0]) * 1000;
    if (n_grid > GRID_DEPTH || n_beats > BEAT_DEPTH) begin
      $display("BENCH FAIL: case %s is larger than the bench memories", test);
      $finish(0);
    end
    fork
      begin
        #(real'(watchdog_ns));
        $display("BENCH FAIL: watchdog after %0d us at op %0d, %0d of %0d REs taken, %0d of %0d beats",
                 watchdog_ns / 1000, op_index, grid_count, n_grid, beat_ptr, n_beats);
        $finish(0);
      end
    join_none

    // power-on: an edge on both resets before the first clock edge, so that flops from any start state see it
    #0.1;
    rst_n = 0;
    hresetn = 0;
    t_rst_on = $realtime;
    t_rst_change = $realtime;
    #99.9;
    checks_on = 1;
    #100;
    request_reset(2'b11, 1);
    @(posedge bus_clk);
    hsync();

    for (op_index = 1; op_index < OPS_DEPTH; op_index++) begin
      logic [127:0] word;
      word = ops[op_index];
      if (word[127:120] == 8'h00) begin
        fail("the case has no END");
        break;
      end
      run_op(word);
      if (word[127:120] == OP_END) break;
    end
    finish_run();
  end

endmodule
