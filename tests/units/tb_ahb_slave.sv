`timescale 1ps/1ps
module tb_ahb_slave;
  import agusan_pkg::*;

  logic        hclk = 0;
  logic        clk_core = 0;
  logic        rst_n = 0;
  logic        core_rst_n = 0;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 2;
  logic [31:0] ahb_hwdata = 0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  cfg_t        cset;
  logic        commit_req;
  logic        commit_ack;
  store_t      store;
  logic        store_req;
  logic        store_ack;
  logic        frame_err;
  logic        rate_wr;
  logic        rate_wdata;
  logic        rate_value = 0;
  logic        rate_busy = 0;
  logic        rate_done = 0;
  logic        rate_on_slow = 0;

  int errors = 0;
  int seed = 1;

  assign ahb_hready = ahb_hreadyout;

  ahb_slave dut (
    .clk (hclk),
    .*
  );

  initial forever #1250 hclk = ~hclk;
  initial begin
    #333;
    forever #476 clk_core = ~clk_core;
  end

  task automatic fail(string what);
    $error("%s at %0t", what, $realtime);
    errors++;
  endtask

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_EN = 12'h00c;
  localparam logic [11:0] RATE = 12'h010;
  localparam logic [11:0] COMMIT = 12'h014;
  localparam logic [11:0] CFG_FRAME = 12'h020;
  localparam logic [11:0] CFG_DMRS = 12'h024;
  localparam logic [11:0] CFG_DOPPLER = 12'h028;
  localparam logic [11:0] CFG_LLR = 12'h02c;
  localparam logic [11:0] CINIT0 = 12'h030;
  localparam logic [11:0] THRESH0 = 12'h040;
  localparam logic [11:0] WGT_ADDR = 12'h080;
  localparam logic [11:0] WGT_LO = 12'h084;
  localparam logic [11:0] WGT_HI = 12'h088;
  localparam logic [11:0] TAP_ADDR = 12'h090;
  localparam logic [11:0] TAP_DATA0 = 12'h094;
  localparam logic [11:0] TAP_DATA3 = 12'h0a0;

  // core side: commit and store handshakes, frame error toggle
  logic [1:0] commit_sync;
  logic [1:0] store_sync;
  int         commit_delay;
  int         commit_release;
  int         store_delay = 0;
  int         store_wait = 4;
  int         commit_wait = -1;
  cfg_t       core_cfg;
  int         takes = 0;
  store_t     stores[$];
  logic       frame_toggle = 0;

  assign frame_err = frame_toggle;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      commit_sync  <= '0;
      store_sync   <= '0;
      commit_ack   <= 1'b0;
      store_ack    <= 1'b0;
      commit_delay <= 10;
      commit_release <= 0;
      store_delay  <= store_wait;
      frame_toggle <= 1'b0;
    end else begin
      commit_sync <= {commit_sync[0], commit_req};
      store_sync  <= {store_sync[0], store_req};
      if (!commit_sync[1] && commit_ack && commit_release > 0)
        commit_release <= commit_release - 1;
      else if (!commit_sync[1]) begin
        commit_ack     <= 1'b0;
        commit_delay   <= commit_wait >= 0 ? commit_wait : $urandom_range(2, 30);
        commit_release <= $urandom_range(0, 40);
      end else if (!commit_ack && commit_delay > 0)
        commit_delay <= commit_delay - 1;
      else if (!commit_ack) begin
        commit_ack <= 1'b1;
        core_cfg   <= cset;
        takes      <= takes + 1;
      end
      if (!store_sync[1]) begin
        store_ack   <= 1'b0;
        store_delay <= store_wait;
      end else if (!store_ack && store_delay > 0)
        store_delay <= store_delay - 1;
      else if (!store_ack) begin
        store_ack <= 1'b1;
        stores.push_back(store);
      end
    end
  end

  // rate sequencer stand-in
  int rate_cycles = 0;

  always @(posedge hclk) begin
    if ($test$plusargs("trace") && (rate_wr || rate_done))
      $display("%0t rate_wr %b data %b busy %b done %b", $time, rate_wr, rate_wdata, rate_busy, rate_done);
    rate_done <= 1'b0;
    if (rate_wr && !rate_busy && rate_wdata != rate_value) begin
      rate_busy   <= 1'b1;
      rate_cycles <= 12;
    end else if (rate_busy && rate_cycles > 0)
      rate_cycles <= rate_cycles - 1;
    else if (rate_busy) begin
      rate_busy    <= 1'b0;
      rate_value   <= ~rate_value;
      rate_on_slow <= ~rate_value;
      rate_done    <= 1'b1;
    end
  end

  // protocol monitors: registered outputs, two-cycle error
  logic last_resp = 0;
  logic last_ready = 1;

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp or ahb_irq) begin
    if ($time > 0 && ($time - 1250) % 2500 != 0)
      fail("bus output changed between clock edges");
  end

  always @(posedge hclk) begin
    if (rst_n) begin
      if (last_resp && !last_ready && !(ahb_hresp && ahb_hreadyout))
        fail("error response not completed in its second cycle");
      if (ahb_hresp && ahb_hreadyout && !(last_resp && !last_ready))
        fail("error response without its first cycle");
    end
    last_resp = ahb_hresp;
    last_ready = ahb_hreadyout;
  end

  // pipelined bus master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
  } xfer_t;

  typedef struct {
    bit          err;
    logic [31:0] data;
    int          waits;
  } resp_t;

  xfer_t queue[$];
  resp_t answers[$];

  task automatic drive_address(int index);
    if (index < queue.size()) begin
      ahb_hsel   = 1;
      ahb_htrans = 2'b10;
      ahb_haddr  = queue[index].addr;
      ahb_hwrite = queue[index].write;
      ahb_hsize  = queue[index].size;
    end else begin
      ahb_hsel   = $urandom_range(0, 1);
      ahb_htrans = 2'b00;
      ahb_haddr  = 12'($urandom);
      ahb_hwrite = $urandom_range(0, 1);
      ahb_hsize  = 3'($urandom);
    end
  endtask

  task automatic run_queue();
    int address_index = 0;
    int data_index = -1;
    int waits = 0;
    answers.delete();
    @(posedge hclk);
    #100;
    drive_address(0);
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        if (data_index >= 0)
          answers.push_back('{err: ahb_hresp, data: ahb_hrdata, waits: waits});
        waits = 0;
        data_index = address_index < queue.size() ? address_index : -1;
        address_index++;
        #100;
        drive_address(address_index);
        ahb_hwdata = data_index >= 0 && queue[data_index].write ? queue[data_index].data : 32'($urandom);
        if (data_index < 0)
          break;
      end else begin
        waits++;
        if (waits > 2000) begin
          fail("bus stalled");
          break;
        end
      end
    end
    queue.delete();
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, bit expect_err = 0, logic [2:0] size = 2);
    queue.push_back('{write: 1, addr: addr, data: data, size: size});
    run_queue();
    if (answers[0].err != expect_err)
      fail($sformatf("write of %03h: response %s, expected %s", addr, answers[0].err ? "ERROR" : "OKAY", expect_err ? "ERROR" : "OKAY"));
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, input bit expect_err = 0, input logic [2:0] size = 2);
    queue.push_back('{write: 0, addr: addr, data: 0, size: size});
    run_queue();
    data = answers[0].data;
    if (answers[0].err != expect_err)
      fail($sformatf("read of %03h: response %s, expected %s", addr, answers[0].err ? "ERROR" : "OKAY", expect_err ? "ERROR" : "OKAY"));
  endtask

  task automatic check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffffffff);
    logic [31:0] value;
    read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h", addr, value, expected));
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // reference for the supported time patterns
  function automatic bit pattern_ok(logic [6:0] n_rb, logic [13:0] mask, logic [3:0] sym_last);
    int count = 0;
    int last = -1;
    int previous = -1;
    bit ok = 1;
    for (int i = 0; i < 14; i++) begin
      if (mask[i]) begin
        count++;
        if (previous >= 0 && (i - previous - 1 < 1 || i - previous - 1 > 4))
          ok = 0;
        previous = i;
        last = i;
      end
    end
    if (n_rb < 10 || n_rb > 106)
      ok = 0;
    if (count < 2 || count > 4)
      ok = 0;
    if (sym_last > 13 || int'(sym_last) < last || int'(sym_last) > last + 4)
      ok = 0;
    return ok;
  endfunction

  function automatic logic [31:0] frame_word(logic [6:0] n_rb, logic [3:0] sym_last, logic [1:0] modulation);
    return {9'd0, 3'd5, 1'b0, 3'd3, 2'd0, modulation, sym_last, 1'b0, n_rb};
  endfunction

  task automatic wait_commit_done();
    logic [31:0] value;
    int guard = 0;
    do begin
      read(STATUS, value);
      if (!value[0] && commit_ack)
        fail("pending cleared while the core still acknowledges");
      guard++;
    end while (value[0] && guard < 200);
    if (value[0])
      fail("commit never completed");
  endtask

  task automatic bus_reset();
    @(posedge hclk);
    #100;
    rst_n = 0;
    wait_hclk(4);
    #100;
    rst_n = 1;
    wait_hclk(2);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] taps [4];
    logic [6:0]  n_rb;
    logic [13:0] mask;
    logic [3:0]  sym_last;
    int          count;
    int          takes_before;
    bit          ok;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    wait_hclk(5);
    #100;
    rst_n = 1;
    core_rst_n = 1;
    wait_hclk(4);

    // reset values
    check(ID, 32'h534c5258);
    check(STATUS, 32'h0);
    for (int a = 12; a <= 12'h0a0; a += 4) begin
      if (a inside {12'h14, 12'h20, 12'h24, 12'h28, 12'h2c, 12'h80, 12'h84, 12'h88, 12'h90, 12'h94, 12'h98, 12'h9c, 12'ha0}
          || (a >= 12'h30 && a <= 12'h58))
        check(12'(a), 32'h0);
    end

    // read and write every register
    for (int round = 0; round < 4; round++) begin
      data = $urandom;
      write(IRQ_EN, data);
      check(IRQ_EN, data & 32'h96);
      data = $urandom;
      write(CFG_FRAME, data);
      check(CFG_FRAME, data & 32'h0077_3f7f);
      data = $urandom;
      write(CFG_DMRS, data);
      check(CFG_DMRS, data & 32'h3fff);
      data = $urandom;
      write(CFG_DOPPLER, data);
      check(CFG_DOPPLER, data & 32'h177);
      data = $urandom;
      write(CFG_LLR, data);
      check(CFG_LLR, data & 32'h1f_ffff);
      for (int i = 0; i < 4; i++) begin
        data = $urandom;
        write(CINIT0 + 12'(4 * i), data);
        check(CINIT0 + 12'(4 * i), data & 32'h7fff_ffff);
      end
      for (int i = 0; i < 7; i++) begin
        data = $urandom;
        write(THRESH0 + 12'(4 * i), data);
        check(THRESH0 + 12'(4 * i), data & 32'hffff);
      end
      data = $urandom;
      write(WGT_ADDR, data);
      check(WGT_ADDR, data & 32'h3ff);
      data = $urandom;
      write(WGT_LO, data);
      check(WGT_LO, data);
      data = $urandom;
      write(TAP_ADDR, data);
      check(TAP_ADDR, data & 32'h7f);
      for (int i = 0; i < 3; i++) begin
        data = $urandom;
        write(TAP_DATA0 + 12'(4 * i), data);
        check(TAP_DATA0 + 12'(4 * i), data);
      end
      write(ID, 32'hffff_ffff);
      check(ID, 32'h534c5258);
      check(COMMIT, 32'h0);
    end
    write(IRQ_EN, 32'h0);

    // a read right behind a write of the same register
    for (int i = 0; i < 8; i++) begin
      data = $urandom;
      queue.push_back('{write: 1, addr: WGT_LO, data: data, size: 2});
      queue.push_back('{write: 0, addr: WGT_LO, data: 0, size: 2});
      queue.push_back('{write: 1, addr: TAP_DATA0, data: ~data, size: 2});
      queue.push_back('{write: 0, addr: TAP_DATA0, data: 0, size: 2});
      run_queue();
      if (answers[1].data !== data || answers[3].data !== ~data)
        fail("read behind a write gave the old value");
      if (answers[0].waits != 0 || answers[2].waits != 0)
        fail("register write had wait states");
    end

    // sizes and addresses that are refused
    write(WGT_LO, 32'h1234_5678);
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        write(WGT_LO, 32'hdead_beef, 1, 3'(s));
        read(WGT_LO, value, 1, 3'(s));
      end
    end
    check(WGT_LO, 32'h1234_5678);
    begin
      logic [11:0] bad [13] = '{12'h004, 12'h018, 12'h01c, 12'h05c, 12'h060, 12'h07c, 12'h08c, 12'h0a4, 12'h100, 12'hffc, 12'h085, 12'h086, 12'h087};
      foreach (bad[i]) begin
        write(bad[i], 32'hffff_ffff, 1);
        read(bad[i], value, 1);
      end
    end
    check(WGT_LO, 32'h1234_5678);

    // commit of a valid set, and the handshake
    write(CFG_FRAME, frame_word(7'd106, 4'd13, 2'd3));
    write(CFG_DMRS, 14'b00_1000_0100_0010);
    write(CFG_DOPPLER, 32'h5);
    write(CFG_LLR, 32'h000a_1234);
    for (int i = 0; i < 4; i++)
      write(CINIT0 + 12'(4 * i), 32'h1000_0000 + i);
    for (int i = 0; i < 7; i++)
      write(THRESH0 + 12'(4 * i), 32'h100 * (i + 1));
    takes_before = takes;
    commit_wait = 200;
    write(COMMIT, 32'h0);
    check(STATUS, 32'h1, 32'h7);
    if (!commit_req)
      fail("commit_req not raised");
    write(CFG_DMRS, 32'h3, 1);
    write(THRESH0, 32'h3, 1);
    write(COMMIT, 32'h0, 1);
    write(WGT_LO, 32'h55);
    commit_wait = -1;
    wait_commit_done();
    check(STATUS, 32'h2, 32'h7);
    check(CFG_DMRS, 32'h0842);
    check(THRESH0, 32'h100);
    if (takes != takes_before + 1)
      fail("commit not taken exactly once");
    if (core_cfg.n_rb != 106 || core_cfg.sym_last != 13 || core_cfg.mod != 3 || core_cfg.delay_class != 3 || core_cfg.table_sel != 5
        || core_cfg.dmrs_mask != 14'h0842 || core_cfg.iir_shift != 5 || core_cfg.qam_scale != 16'h1234 || core_cfg.llr_shift != 5'h0a
        || core_cfg.cinit[2] != 31'h1000_0002 || core_cfg.thresh[6] != 16'h700)
      fail("core took a wrong configuration");
    write(STATUS, 32'h2);
    check(STATUS, 32'h0, 32'h7);

    // the committed set stays frozen while the registers change
    write(CFG_FRAME, frame_word(7'd20, 4'd5, 2'd1));
    if (cset.n_rb != 106)
      fail("committed set followed a register write");

    // a configuration write right behind a commit is refused
    write(CFG_FRAME, frame_word(7'd50, 4'd9, 2'd1));
    write(CFG_DMRS, 14'b00_0000_0100_0100);
    queue.push_back('{write: 1, addr: COMMIT, data: 0, size: 2});
    queue.push_back('{write: 1, addr: CFG_DMRS, data: 32'h1, size: 2});
    queue.push_back('{write: 1, addr: COMMIT, data: 0, size: 2});
    run_queue();
    if (answers[0].err || !answers[1].err || !answers[2].err)
      fail("write behind a commit not refused");
    wait_commit_done();
    check(CFG_DMRS, 32'h0044);
    write(STATUS, 32'hff);

    // an invalid commit behind which writes go on
    write(CFG_FRAME, frame_word(7'd9, 4'd9, 2'd1));
    queue.push_back('{write: 1, addr: COMMIT, data: 0, size: 2});
    queue.push_back('{write: 1, addr: CFG_FRAME, data: frame_word(7'd10, 4'd9, 2'd1), size: 2});
    run_queue();
    if (answers[0].err || answers[1].err)
      fail("write behind an invalid commit refused");
    check(STATUS, 32'h4, 32'h7);
    if (commit_req)
      fail("invalid commit raised commit_req");
    write(STATUS, 32'h4);

    // pattern rules against the reference, edge cases first
    count = 0;
    for (int i = 0; i < 400; i++) begin
      case (i)
        0: begin n_rb = 10; mask = 14'b00_0000_0010_0001; sym_last = 9; end
        1: begin n_rb = 106; mask = 14'b00_0000_0010_0001; sym_last = 10; end
        2: begin n_rb = 11; mask = 14'b00_0000_0100_0001; sym_last = 6; end
        3: begin n_rb = 11; mask = 14'b00_0000_0000_0011; sym_last = 5; end
        4: begin n_rb = 11; mask = 14'b10_0001_0000_1000; sym_last = 13; end
        5: begin n_rb = 11; mask = 14'b00_0010_0100_1001; sym_last = 13; end
        6: begin n_rb = 11; mask = 14'b01_0010_0100_1001; sym_last = 13; end
        7: begin n_rb = 11; mask = 14'b00_0000_0001_0001; sym_last = 3; end
        8: begin n_rb = 107; mask = 14'b00_0000_0001_0001; sym_last = 5; end
        9: begin n_rb = 9; mask = 14'b00_0000_0001_0001; sym_last = 5; end
        10: begin n_rb = 50; mask = 14'b00_0000_0001_0001; sym_last = 9; end
        11: begin n_rb = 50; mask = 14'b10_0000_0000_0000; sym_last = 13; end
        12: begin n_rb = 50; mask = 14'b00_0001_0001_0001; sym_last = 14; end
        default: begin
          n_rb = 7'($urandom_range(5, 110));
          mask = 14'($urandom) & 14'($urandom);
          sym_last = 4'($urandom);
          if (i % 2) begin
            int position;
            int symbols;
            position = $urandom_range(0, 6);
            symbols = $urandom_range(2, 4);
            n_rb = 7'($urandom_range(9, 107));
            mask = '0;
            for (int k = 0; k < symbols && position < 14; k++) begin
              mask[position] = 1'b1;
              position += $urandom_range(1, 6);
            end
            sym_last = 4'(position - $urandom_range(1, 6));
          end
        end
      endcase
      ok = pattern_ok(n_rb, mask, sym_last);
      count += ok;
      write(CFG_FRAME, frame_word(n_rb, sym_last, 2'd2));
      write(CFG_DMRS, 32'(mask));
      write(COMMIT, 32'h0);
      read(STATUS, value);
      if (value[2] == ok || value[0] != ok)
        fail($sformatf("pattern n_rb %0d mask %b sym_last %0d judged %s", n_rb, mask, sym_last, ok ? "invalid" : "valid"));
      if (ok)
        wait_commit_done();
      write(STATUS, 32'hff);
    end
    $display("patterns: %0d of 400 valid", count);

    // sticky bits, W1C and the interrupt
    write(IRQ_EN, 32'hff);
    check(IRQ_EN, 32'h96);
    write(CFG_FRAME, frame_word(7'd5, 4'd9, 2'd1));
    write(COMMIT, 32'h0);
    write(RATE, 32'h1);
    @(posedge clk_core);
    frame_toggle <= ~frame_toggle;
    wait_hclk(30);
    check(STATUS, 32'hb4, 32'hff);
    if (!ahb_irq)
      fail("interrupt not raised");
    write(STATUS, 32'h0000_0069);
    check(STATUS, 32'hb4, 32'hff);
    write(STATUS, 32'h4);
    check(STATUS, 32'hb0, 32'hff);
    write(IRQ_EN, 32'h02);
    wait_hclk(2);
    if (ahb_irq)
      fail("interrupt not masked");
    write(IRQ_EN, 32'h10);
    wait_hclk(2);
    if (!ahb_irq)
      fail("interrupt lost");
    write(STATUS, 32'h10);
    check(STATUS, 32'ha0, 32'hff);
    write(IRQ_EN, 32'h80);
    wait_hclk(2);
    if (!ahb_irq)
      fail("frame error interrupt lost");
    write(STATUS, 32'h80);
    wait_hclk(2);
    if (ahb_irq)
      fail("interrupt stuck");
    check(STATUS, 32'h20, 32'hff);

    // rate requests
    write(RATE, 32'h0);
    wait_hclk(20);
    check(STATUS, 32'h10, 32'h38);
    check(RATE, 32'h0);
    write(STATUS, 32'h10);
    write(RATE, 32'h1);
    check(STATUS, 32'h08, 32'h18);
    write(RATE, 32'h0, 1);
    wait_hclk(20);
    check(RATE, 32'h1);
    check(STATUS, 32'h30, 32'h38);
    write(STATUS, 32'h10);
    write(RATE, 32'h1);
    wait_hclk(20);
    check(STATUS, 32'h20, 32'h38);
    queue.push_back('{write: 1, addr: RATE, data: 0, size: 2});
    queue.push_back('{write: 1, addr: RATE, data: 1, size: 2});
    queue.push_back('{write: 1, addr: RATE, data: 0, size: 2});
    run_queue();
    if (answers[0].err || !answers[1].err || !answers[2].err)
      fail("rate write behind a rate write not refused");
    wait_hclk(20);
    check(RATE, 32'h0);
    queue.push_back('{write: 1, addr: RATE, data: 0, size: 2});
    queue.push_back('{write: 1, addr: RATE, data: 0, size: 2});
    run_queue();
    if (answers[0].err || answers[1].err)
      fail("write of the rate in force refused");
    write(STATUS, 32'hff);

    // weight and tap stores
    for (int i = 0; i < 6; i++) begin
      store_wait = $urandom_range(0, 30);
      lo = $urandom;
      hi = $urandom;
      write(WGT_ADDR, 32'((i % 4) * 256 + (254 + i) % 256));
      write(WGT_LO, lo);
      stores.delete();
      write(WGT_HI, hi);
      if (stores.size() != 1)
        fail($sformatf("%0d weight stores made", stores.size()));
      else if (stores[0].mem != 3'(i % 4) || stores[0].addr != 8'((254 + i) % 256) || stores[0].data[63:0] != {hi, lo})
        fail("weight store with wrong contents");
      check(WGT_ADDR, 32'((i % 4) * 256 + (255 + i) % 256));
      check(WGT_HI, hi);
    end
    for (int i = 0; i < 4; i++) begin
      store_wait = $urandom_range(0, 30);
      write(TAP_ADDR, 32'((126 + i) % 128));
      for (int t = 0; t < 4; t++)
        taps[t] = $urandom;
      for (int t = 0; t < 3; t++)
        write(TAP_DATA0 + 12'(4 * t), taps[t]);
      stores.delete();
      write(TAP_DATA3, taps[3]);
      if (stores.size() != 1)
        fail($sformatf("%0d tap stores made", stores.size()));
      else if (stores[0].mem != 4 || stores[0].addr != 8'((126 + i) % 128) || stores[0].data != {taps[3], taps[2], taps[1], taps[0]})
        fail("tap store with wrong contents");
      check(TAP_ADDR, 32'((127 + i) % 128));
    end
    write(WGT_ADDR, 32'h17f);
    queue.push_back('{write: 1, addr: WGT_HI, data: 1, size: 2});
    queue.push_back('{write: 1, addr: WGT_HI, data: 2, size: 2});
    queue.push_back('{write: 0, addr: WGT_ADDR, data: 0, size: 2});
    stores.delete();
    run_queue();
    if (stores.size() != 2 || answers[0].err || answers[1].err || answers[0].waits < 4 || answers[2].data != 32'h181)
      fail("back-to-back stores");
    else if (stores[0].addr != 8'h7f || stores[1].addr != 8'h80 || stores[1].data[63:32] != 2)
      fail("back-to-back stores with wrong contents");

    // stores while the core is in reset
    write(WGT_ADDR, 32'h0000_0210);
    write(WGT_HI, 32'h66);
    write(TAP_DATA3, 32'h66);
    write(WGT_ADDR, 32'h0000_0210);
    core_rst_n = 0;
    wait_hclk(4);
    check(STATUS, 32'h40, 32'h40);
    stores.delete();
    write(WGT_HI, 32'h77, 1);
    write(TAP_DATA3, 32'h77, 1);
    check(WGT_ADDR, 32'h210);
    check(WGT_HI, 32'h66);
    check(TAP_DATA3, 32'h66);
    core_rst_n = 1;
    wait_hclk(4);
    check(STATUS, 32'h0, 32'h40);
    for (int i = 0; i < 10; i++) begin
      store_wait = 60;
      fork
        write(WGT_HI, 32'h88, 1);
        begin
          wait (store_req);
          #($urandom_range(0, 40000));
          core_rst_n = 0;
          #($urandom_range(100000, 150000));
          core_rst_n = 1;
        end
      join
      wait_hclk(4);
      if (store_req)
        fail("store_req left high after an abort");
      store_wait = 2;
      write(WGT_HI, 32'h99);
    end
    if (stores.size() != 10)
      fail($sformatf("%0d stores made, expected 10", stores.size()));
    check(WGT_ADDR, 32'h21a);

    // frame error toggles across resets
    write(STATUS, 32'hff);
    @(posedge clk_core);
    frame_toggle <= 1'b1;
    wait_hclk(10);
    write(STATUS, 32'h80);
    core_rst_n = 0;
    wait_hclk(10);
    core_rst_n = 1;
    wait_hclk(10);
    check(STATUS, 32'h0, 32'h80);
    @(posedge clk_core);
    frame_toggle <= 1'b1;
    wait_hclk(10);
    write(STATUS, 32'h80);
    bus_reset();
    check(STATUS, 32'h0, 32'h80);

    // bus reset alone drops a pending commit and clears the registers
    core_rst_n = 0;
    write(CFG_FRAME, frame_word(7'd50, 4'd9, 2'd1));
    write(CFG_DMRS, 14'b00_0000_0100_0100);
    write(COMMIT, 32'h0);
    check(STATUS, 32'h1, 32'h1);
    bus_reset();
    if (commit_req)
      fail("bus reset left commit_req");
    check(STATUS, 32'h40, 32'hff);
    check(CFG_FRAME, 32'h0);
    check(WGT_ADDR, 32'h0);
    core_rst_n = 1;

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
