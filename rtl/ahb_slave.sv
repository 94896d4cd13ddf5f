module ahb_slave
  import agusan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,
  output cfg_t        cset,
  output logic        commit_req,
  input  logic        commit_ack,
  output store_t      store,
  output logic        store_req,
  input  logic        store_ack,
  input  logic        core_rst_n,
  input  logic        frame_err,
  output logic        rate_wr,
  output logic        rate_wdata,
  input  logic        rate_value,
  input  logic        rate_busy,
  input  logic        rate_done,
  input  logic        rate_on_slow
);

  // register word addresses
  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_STATUS      = 10'h002;
  localparam logic [9:0] A_IRQ_EN      = 10'h003;
  localparam logic [9:0] A_RATE        = 10'h004;
  localparam logic [9:0] A_COMMIT      = 10'h005;
  localparam logic [9:0] A_CFG_FRAME   = 10'h008;
  localparam logic [9:0] A_CFG_DMRS    = 10'h009;
  localparam logic [9:0] A_CFG_DOPPLER = 10'h00a;
  localparam logic [9:0] A_CFG_LLR     = 10'h00b;
  localparam logic [9:0] A_CINIT0      = 10'h00c;
  localparam logic [9:0] A_THRESH0     = 10'h010;
  localparam logic [9:0] A_WGT_ADDR    = 10'h020;
  localparam logic [9:0] A_WGT_LO      = 10'h021;
  localparam logic [9:0] A_WGT_HI      = 10'h022;
  localparam logic [9:0] A_TAP_ADDR    = 10'h024;
  localparam logic [9:0] A_TAP_DATA0   = 10'h025;
  localparam logic [9:0] A_TAP_DATA3   = 10'h028;

  localparam logic [31:0] ID_VALUE = 32'h534c5258;

  // sticky STATUS bits
  localparam logic [7:0] STICKY = 8'b1001_0110;

  typedef enum logic [2:0] {
    P_IDLE,
    P_WRITE,
    P_READ,
    P_ERROR,
    P_ERROR_END,
    P_STORE,
    P_STORE_REQ,
    P_STORE_ACK
  } phase_t;

  phase_t      phase;
  phase_t      next_phase;
  logic [9:0]  word;
  logic [9:0]  data_word;

  cfg_t        cfg_regs;
  logic        cfg_ok;
  logic        cfg_pending;
  logic        cfg_taken;
  logic        cfg_err;
  logic        rate_done_flag;
  logic        frame_err_flag;
  logic [7:0]  irq_en;
  logic [7:0]  status;

  logic [7:0]  wgt_word;
  logic [1:0]  wgt_mem;
  logic [31:0] wgt_lo;
  logic [31:0] wgt_hi;
  logic [6:0]  tap_word;
  logic [2:0][31:0] tap_data;
  logic [31:0] tap_data3;
  logic        store_tap;
  store_t      store_word;

  logic        core_ready;
  logic        commit_seen;
  logic        store_seen;
  logic        frame_seen;
  logic        frame_last;

  logic        request;
  logic        listed;
  logic        is_cfg;
  logic        is_store;
  logic        writing;
  logic        commit_now;
  logic        rate_now;
  logic        refused;
  logic [31:0] read_value;

  // synchronizers
  sync_bit u_core_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  sync_bit u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_seen)
  );

  sync_bit u_store_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (store_ack),
    .q     (store_seen)
  );

  // the toggle is followed through the bus reset, so no edge appears at release
  sync_bit u_frame_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (frame_err),
    .q     (frame_seen)
  );

  always_ff @(posedge clk) begin
    frame_last <= frame_seen;
  end

  cfg_check u_cfg_check (
    .n_rb      (cfg_regs.n_rb),
    .dmrs_mask (cfg_regs.dmrs_mask),
    .sym_last  (cfg_regs.sym_last),
    .valid     (cfg_ok)
  );

  // address phase decode
  assign word = ahb_haddr[11:2];
  assign request = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    listed = 1'b0;
    is_cfg = 1'b0;
    if (ahb_haddr[1:0] == 2'b00) begin
      case (word)
        A_ID, A_STATUS, A_IRQ_EN, A_RATE, A_COMMIT: listed = 1'b1;
        A_WGT_ADDR, A_WGT_LO, A_WGT_HI, A_TAP_ADDR: listed = 1'b1;
        A_TAP_DATA0, A_TAP_DATA0 + 10'd1, A_TAP_DATA0 + 10'd2, A_TAP_DATA3: listed = 1'b1;
        default: begin
          if (word >= A_CFG_FRAME && word <= A_THRESH0 + 10'd6) begin
            listed = 1'b1;
            is_cfg = 1'b1;
          end
        end
      endcase
    end
  end

  assign is_store = ahb_hwrite && (word == A_WGT_HI || word == A_TAP_DATA3);

  // a commit or rate write still in its data phase counts as already made
  assign writing = phase == P_WRITE;
  assign commit_now = writing && data_word == A_COMMIT && cfg_ok;
  assign rate_now = writing && data_word == A_RATE && ahb_hwdata[0] != rate_value;

  always_comb begin
    refused = 1'b0;
    if (ahb_hsize != 3'd2 || !listed)
      refused = 1'b1;
    if (ahb_hwrite && (is_cfg || word == A_COMMIT) && (cfg_pending || commit_now))
      refused = 1'b1;
    if (ahb_hwrite && word == A_RATE && (rate_busy || rate_now))
      refused = 1'b1;
    if (is_store && !core_ready)
      refused = 1'b1;
  end

  // transfer phases
  always_comb begin
    next_phase = phase;
    case (phase)
      P_READ: begin
        next_phase = P_IDLE;
      end
      P_ERROR: begin
        next_phase = P_ERROR_END;
      end
      P_STORE: begin
        if (!core_ready)
          next_phase = P_ERROR;
        else if (!store_seen)
          next_phase = P_STORE_REQ;
      end
      P_STORE_REQ: begin
        if (store_seen)
          next_phase = P_STORE_ACK;
        else if (!core_ready)
          next_phase = P_ERROR;
      end
      P_STORE_ACK: begin
        if (!store_seen)
          next_phase = P_IDLE;
      end
      default: begin
        if (!request)
          next_phase = P_IDLE;
        else if (refused)
          next_phase = P_ERROR;
        else if (is_store)
          next_phase = P_STORE;
        else if (ahb_hwrite)
          next_phase = P_WRITE;
        else
          next_phase = P_READ;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= P_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      phase         <= next_phase;
      ahb_hreadyout <= !(next_phase inside {P_READ, P_ERROR, P_STORE, P_STORE_REQ, P_STORE_ACK});
      ahb_hresp     <= next_phase inside {P_ERROR, P_ERROR_END};
    end
  end

  always_ff @(posedge clk) begin
    if (request && (phase inside {P_IDLE, P_WRITE, P_ERROR_END}))
      data_word <= word;
  end

  // read data
  assign status = {frame_err_flag, ~core_ready, rate_on_slow, rate_done_flag, rate_busy, cfg_err, cfg_taken, cfg_pending};

  always_comb begin
    read_value = '0;
    case (data_word)
      A_ID:          read_value = ID_VALUE;
      A_STATUS:      read_value[7:0] = status;
      A_IRQ_EN:      read_value[7:0] = irq_en;
      A_RATE:        read_value[0] = rate_value;
      A_CFG_FRAME: begin
        read_value[6:0]   = cfg_regs.n_rb;
        read_value[11:8]  = cfg_regs.sym_last;
        read_value[13:12] = cfg_regs.mod;
        read_value[18:16] = cfg_regs.delay_class;
        read_value[22:20] = cfg_regs.table_sel;
      end
      A_CFG_DMRS:    read_value[13:0] = cfg_regs.dmrs_mask;
      A_CFG_DOPPLER: begin
        read_value[2:0] = cfg_regs.iir_shift;
        read_value[6:4] = cfg_regs.class_sel;
        read_value[8]   = cfg_regs.class_force;
      end
      A_CFG_LLR: begin
        read_value[15:0]  = cfg_regs.qam_scale;
        read_value[20:16] = cfg_regs.llr_shift;
      end
      A_WGT_ADDR: begin
        read_value[7:0] = wgt_word;
        read_value[9:8] = wgt_mem;
      end
      A_WGT_LO:      read_value = wgt_lo;
      A_WGT_HI:      read_value = wgt_hi;
      A_TAP_ADDR:    read_value[6:0] = tap_word;
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (data_word == A_CINIT0 + 10'(i))
            read_value[30:0] = cfg_regs.cinit[i];
        end
        for (int i = 0; i < 3; i++) begin
          if (data_word == A_TAP_DATA0 + 10'(i))
            read_value = tap_data[i];
        end
        if (data_word == A_TAP_DATA3)
          read_value = tap_data3;
        for (int i = 0; i < 7; i++) begin
          if (data_word == A_THRESH0 + 10'(i))
            read_value[15:0] = cfg_regs.thresh[i];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahb_hrdata <= '0;
    else if (phase == P_READ)
      ahb_hrdata <= read_value;
  end

  // configuration and address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_regs <= '0;
      irq_en   <= '0;
      wgt_word <= '0;
      wgt_mem  <= '0;
      wgt_lo   <= '0;
      tap_word <= '0;
      tap_data <= '0;
    end else begin
      if (writing) begin
        case (data_word)
          A_IRQ_EN:  irq_en <= ahb_hwdata[7:0] & STICKY;
          A_CFG_FRAME: begin
            cfg_regs.n_rb        <= ahb_hwdata[6:0];
            cfg_regs.sym_last    <= ahb_hwdata[11:8];
            cfg_regs.mod         <= ahb_hwdata[13:12];
            cfg_regs.delay_class <= ahb_hwdata[18:16];
            cfg_regs.table_sel   <= ahb_hwdata[22:20];
          end
          A_CFG_DMRS:    cfg_regs.dmrs_mask <= ahb_hwdata[13:0];
          A_CFG_DOPPLER: begin
            cfg_regs.iir_shift   <= ahb_hwdata[2:0];
            cfg_regs.class_sel   <= ahb_hwdata[6:4];
            cfg_regs.class_force <= ahb_hwdata[8];
          end
          A_CFG_LLR: begin
            cfg_regs.qam_scale <= ahb_hwdata[15:0];
            cfg_regs.llr_shift <= ahb_hwdata[20:16];
          end
          A_WGT_ADDR: begin
            wgt_word <= ahb_hwdata[7:0];
            wgt_mem  <= ahb_hwdata[9:8];
          end
          A_WGT_LO:   wgt_lo <= ahb_hwdata;
          A_TAP_ADDR: tap_word <= ahb_hwdata[6:0];
          default: begin
            for (int i = 0; i < 4; i++) begin
              if (data_word == A_CINIT0 + 10'(i))
                cfg_regs.cinit[i] <= ahb_hwdata[30:0];
            end
            for (int i = 0; i < 3; i++) begin
              if (data_word == A_TAP_DATA0 + 10'(i))
                tap_data[i] <= ahb_hwdata;
            end
            for (int i = 0; i < 7; i++) begin
              if (data_word == A_THRESH0 + 10'(i))
                cfg_regs.thresh[i] <= ahb_hwdata[15:0];
            end
          end
        endcase
      end
      if (phase == P_STORE_ACK && !store_seen) begin
        if (store_tap)
          tap_word <= tap_word + 7'd1;
        else
          wgt_word <= wgt_word + 8'd1;
      end
    end
  end

  // memory stores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_hi      <= '0;
      tap_data3   <= '0;
      store_tap   <= 1'b0;
      store_req   <= 1'b0;
    end else begin
      if (request && is_store && (phase inside {P_IDLE, P_WRITE, P_ERROR_END}))
        store_tap <= word == A_TAP_DATA3;
      if (phase == P_STORE) begin
        if (store_tap)
          tap_data3 <= ahb_hwdata;
        else
          wgt_hi <= ahb_hwdata;
      end
      store_req <= next_phase == P_STORE_REQ;
    end
  end

  // The store word is copied into its own register, which hresetn does not clear: a bus reset
  // during the handshake must not change the word that clk_core may be writing. The upper half
  // is read only by the tap memory.
  always_ff @(posedge clk) begin
    if (phase == P_STORE) begin
      store_word.mem  <= store_tap ? 3'd4 : {1'b0, wgt_mem};
      store_word.addr <= store_tap ? {1'b0, tap_word} : wgt_word;
      store_word.data <= store_tap ? {ahb_hwdata, tap_data[2], tap_data[1], tap_data[0]}
                                   : {tap_data3, tap_data[2], ahb_hwdata, wgt_lo};
    end
  end

  assign store = store_word;

  // commit handshake
  always_ff @(posedge clk) begin
    if (commit_now)
      cset <= cfg_regs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req  <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      if (commit_now) begin
        commit_req  <= 1'b1;
        cfg_pending <= 1'b1;
      end
      if (commit_req && commit_seen)
        commit_req <= 1'b0;
      if (cfg_pending && !commit_req && !commit_seen)
        cfg_pending <= 1'b0;
    end
  end

  // sticky status and interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_taken      <= 1'b0;
      cfg_err        <= 1'b0;
      rate_done_flag <= 1'b0;
      frame_err_flag <= 1'b0;
      ahb_irq        <= 1'b0;
    end else begin
      if (writing && data_word == A_STATUS) begin
        if (ahb_hwdata[1])
          cfg_taken <= 1'b0;
        if (ahb_hwdata[2])
          cfg_err <= 1'b0;
        if (ahb_hwdata[4])
          rate_done_flag <= 1'b0;
        if (ahb_hwdata[7])
          frame_err_flag <= 1'b0;
      end
      if (commit_req && commit_seen)
        cfg_taken <= 1'b1;
      if (writing && data_word == A_COMMIT && !cfg_ok)
        cfg_err <= 1'b1;
      if (rate_done)
        rate_done_flag <= 1'b1;
      if (frame_seen != frame_last && core_ready)
        frame_err_flag <= 1'b1;
      ahb_irq <= |(status & irq_en);
    end
  end

  // rate request
  assign rate_wr = writing && data_word == A_RATE;
  assign rate_wdata = ahb_hwdata[0];

endmodule
