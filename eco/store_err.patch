diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-25 14:35:56.223878777 +0000
+++ b/rtl/ahb_slave.sv	2026-12-25 14:36:05.670207073 +0000
@@ -52,7 +52,7 @@
   localparam logic [31:0] ID_VALUE = 32'h534c5258;
 
   // sticky STATUS bits
-  localparam logic [7:0] STICKY = 8'b1001_0110;
+  localparam logic [8:0] STICKY = 9'b1_1001_0110;
 
   typedef enum logic [2:0] {
     P_IDLE,
@@ -77,8 +77,10 @@
   logic        cfg_err;
   logic        rate_done_flag;
   logic        frame_err_flag;
-  logic [7:0]  irq_en;
-  logic [7:0]  status;
+  logic        store_err_flag;
+  logic        store_err_set;
+  logic [8:0]  irq_en;
+  logic [8:0]  status;
 
   logic [7:0]  wgt_word;
   logic [1:0]  wgt_mem;
@@ -188,6 +190,14 @@
       refused = 1'b1;
   end
 
+  // A store ends with ERROR for the core reset when its address phase is refused with core_ready
+  // low, or when it is dropped while it waits for clk_core. The flag is set from that decision,
+  // in the cycle that takes it; a store refused for its size or address does not set it.
+  assign store_err_set = (request && !(phase inside {P_READ, P_ERROR, P_STORE, P_STORE_REQ, P_STORE_ACK})
+                          && is_store && listed && ahb_hsize == 3'd2 && !core_ready)
+                       || (phase == P_STORE && !core_ready)
+                       || (phase == P_STORE_REQ && !store_seen && !core_ready);
+
   // transfer phases
   always_comb begin
     next_phase = phase;
@@ -247,14 +257,14 @@
   end
 
   // read data
-  assign status = {frame_err_flag, ~core_ready, rate_on_slow, rate_done_flag, rate_busy, cfg_err, cfg_taken, cfg_pending};
+  assign status = {store_err_flag, frame_err_flag, ~core_ready, rate_on_slow, rate_done_flag, rate_busy, cfg_err, cfg_taken, cfg_pending};
 
   always_comb begin
     read_value = '0;
     case (data_word)
       A_ID:          read_value = ID_VALUE;
-      A_STATUS:      read_value[7:0] = status;
-      A_IRQ_EN:      read_value[7:0] = irq_en;
+      A_STATUS:      read_value[8:0] = status;
+      A_IRQ_EN:      read_value[8:0] = irq_en;
       A_RATE:        read_value[0] = rate_value;
       A_CFG_FRAME: begin
         read_value[6:0]   = cfg_regs.n_rb;
@@ -319,7 +329,7 @@
     end else begin
       if (writing) begin
         case (data_word)
-          A_IRQ_EN:  irq_en <= ahb_hwdata[7:0] & STICKY;
+          A_IRQ_EN:  irq_en <= ahb_hwdata[8:0] & STICKY;
           A_CFG_FRAME: begin
             cfg_regs.n_rb        <= ahb_hwdata[6:0];
             cfg_regs.sym_last    <= ahb_hwdata[11:8];
@@ -431,6 +441,7 @@
       cfg_err        <= 1'b0;
       rate_done_flag <= 1'b0;
       frame_err_flag <= 1'b0;
+      store_err_flag <= 1'b0;
       ahb_irq        <= 1'b0;
     end else begin
       if (writing && data_word == A_STATUS) begin
@@ -442,6 +453,8 @@
           rate_done_flag <= 1'b0;
         if (ahb_hwdata[7])
           frame_err_flag <= 1'b0;
+        if (ahb_hwdata[8])
+          store_err_flag <= 1'b0;
       end
       if (commit_req && commit_seen)
         cfg_taken <= 1'b1;
@@ -451,6 +464,8 @@
         rate_done_flag <= 1'b1;
       if (frame_seen != frame_last && core_ready)
         frame_err_flag <= 1'b1;
+      if (store_err_set)
+        store_err_flag <= 1'b1;
       ahb_irq <= |(status & irq_en);
     end
   end
