diff -ruN a/rtl/fld_core_regs.sv b/rtl/fld_core_regs.sv
--- a/rtl/fld_core_regs.sv	2026-12-21 16:12:33.325493874 +0000
+++ b/rtl/fld_core_regs.sv	2026-12-21 16:12:33.329989118 +0000
@@ -29,7 +29,8 @@
   output logic [12:1] err_status_clear,
   output logic        err_first_clear,
   output logic        err_count_clear,
-  output logic        err_lost_clear
+  output logic        err_lost_clear,
+  output logic [12:1] err_mask
 );
 
   // REQUEST SYNCHRONIZER
@@ -93,6 +94,7 @@
       REG_ERR_LOST:   read_value = err_lost;
       REG_FLIT_COUNT: read_value = flit_count;
       REG_RSP_COUNT:  read_value = rsp_count;
+      REG_ERR_MASK:   read_value = {19'd0, err_mask, 1'b0};
       default:        read_value = 32'd0;
     endcase
   end
@@ -105,6 +107,7 @@
       err_first_clear <= 1'b0;
       err_count_clear <= 1'b0;
       err_lost_clear <= 1'b0;
+      err_mask <= '0;
     end else begin
       hs_ack <= request_seen;
       if (access && hs_write && hs_addr == REG_CHECK_EN) begin
@@ -114,6 +117,9 @@
       err_first_clear <= core_write && hs_addr == REG_ERR_FIRST;
       err_count_clear <= core_write && hs_addr == REG_ERR_COUNT;
       err_lost_clear <= core_write && hs_addr == REG_ERR_LOST;
+      if (core_write && hs_addr == REG_ERR_MASK) begin
+        err_mask <= hs_wdata[12:1];
+      end
     end
   end
 
diff -ruN a/rtl/fld_err_report.sv b/rtl/fld_err_report.sv
--- a/rtl/fld_err_report.sv	2026-12-21 16:12:33.325736669 +0000
+++ b/rtl/fld_err_report.sv	2026-12-21 16:12:33.330176479 +0000
@@ -6,6 +6,7 @@
   input  logic        reset,
   input  logic        scan_en,
   input  logic [3:0]  check_en,
+  input  logic [12:1] err_mask,
 
   input  logic [2:0]  d_err_valid,
   input  logic [68:0] d_err_event,
@@ -38,16 +39,29 @@
     return |(group & enables);
   endfunction
 
+  // MASK BIT OF A CODE
+  function automatic logic code_masked(input logic [3:0] code, input logic [12:1] mask);
+    logic masked;
+    masked = 1'b0;
+    for (int index = 1; index <= 12; index++) begin
+      if (code == 4'(index)) begin
+        masked = mask[index];
+      end
+    end
+    return masked;
+  endfunction
+
   // REGION GATE
   logic       gated_clk;
   logic       enable;
   logic [2:0] packed_count;
+  logic [2:0] masked_count;
   logic [4:0] free;
   logic       clearing;
 
   assign clearing = (|err_status_clear) || err_first_clear || err_count_clear || err_lost_clear;
   assign enable = reset || (|d_err_valid) || (|m_err_valid) || (|packed_count) ||
-                  (free != 5'(DEPTH)) || n_err_report[31] || clearing;
+                  (|masked_count) || (free != 5'(DEPTH)) || n_err_report[31] || clearing;
 
   fld_clock_gate u_gate (
     .clk         (clk),
@@ -57,9 +71,13 @@
   );
 
   // PACKING STAGE
-  // Disabled events are dropped here, before they can be counted. Slot s
-  // takes the s-th remaining lane, decoder lanes before merge lanes.
+  // Disabled events are dropped here, before they can be counted. Masked
+  // events leave lane_valid here too, so they take no slot and are counted
+  // from the side registers below. Slot s takes the s-th remaining lane,
+  // decoder lanes before merge lanes.
   logic [EV_W-1:0]  lane_event   [LANES];
+  logic [LANES-1:0] lane_enabled;
+  logic [LANES-1:0] lane_masked;
   logic [LANES-1:0] lane_valid;
   logic [EV_W-1:0]  packed_event [LANES];
   logic [EV_W-1:0]  next_packed  [LANES];
@@ -69,10 +87,15 @@
     for (int lane = 0; lane < 3; lane++) begin
       lane_event[lane] = d_err_event[EV_W*lane +: EV_W];
       lane_event[lane + 3] = m_err_event[EV_W*lane +: EV_W];
-      lane_valid[lane] = d_err_valid[lane] &&
-                         code_enabled(lane_event[lane][EV_CODE_LSB +: 4], check_en);
-      lane_valid[lane + 3] = m_err_valid[lane] &&
-                             code_enabled(lane_event[lane + 3][EV_CODE_LSB +: 4], check_en);
+      lane_enabled[lane] = d_err_valid[lane] &&
+                           code_enabled(lane_event[lane][EV_CODE_LSB +: 4], check_en);
+      lane_enabled[lane + 3] = m_err_valid[lane] &&
+                               code_enabled(lane_event[lane + 3][EV_CODE_LSB +: 4], check_en);
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_masked[lane] = lane_enabled[lane] &&
+                          code_masked(lane_event[lane][EV_CODE_LSB +: 4], err_mask);
+      lane_valid[lane] = lane_enabled[lane] && !lane_masked[lane];
     end
   end
 
@@ -107,15 +130,60 @@
     end
   end
 
+  // MASKED EVENTS
+  logic [12:1]     masked_codes;
+  logic [EV_W-1:0] masked_first;        // valid while masked_count is not zero
+  logic [2:0]      next_masked_count;
+  logic [12:1]     next_masked_codes;
+  logic [EV_W-1:0] next_masked_first;
+
+  always_comb begin
+    next_masked_count = '0;
+    next_masked_codes = '0;
+    next_masked_first = '0;
+
+    // lowest masked lane, the first in counting order
+    for (int lane = LANES - 1; lane >= 0; lane--) begin
+      if (lane_masked[lane]) begin
+        next_masked_first = lane_event[lane];
+      end
+    end
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      next_masked_count = next_masked_count + {2'b00, lane_masked[lane]};
+      for (int code = 1; code <= 12; code++) begin
+        if (lane_masked[lane] && lane_event[lane][EV_CODE_LSB +: 4] == 4'(code)) begin
+          next_masked_codes[code] = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (reset) begin
+      masked_count <= '0;
+      masked_codes <= '0;
+    end else begin
+      masked_count <= next_masked_count;
+      masked_codes <= next_masked_codes;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    masked_first <= next_masked_first;
+  end
+
   // QUEUE WRITE AND COUNTING
   // Room is what the queue has before this cycle's report leaves. Each
   // entry keeps the low byte of ERR_COUNT as it stood after the event was
-  // counted, which the report carries.
+  // counted, which the report carries. Masked events are counted after the
+  // queued ones of the same cycle, so they leave the stamps as they were.
   logic [EV_W+7:0] entry [DEPTH];
   logic [3:0]      head;
   logic [3:0]      tail;
   logic [2:0]      accepted;
   logic [2:0]      lost;
+  logic [3:0]      counted;
   logic            pop;
   logic [31:0]     count_base;
   logic [31:0]     lost_base;
@@ -131,7 +199,8 @@
 
   assign count_base = err_count_clear ? 32'd0 : err_count;
   assign lost_base = err_lost_clear ? 32'd0 : err_lost;
-  assign count_sum = {1'b0, count_base} + {30'd0, accepted};
+  assign counted = {1'b0, accepted} + {1'b0, masked_count};
+  assign count_sum = {1'b0, count_base} + {29'd0, counted};
   assign lost_sum = {1'b0, lost_base} + {30'd0, lost};
   assign count_high_full = &count_base[31:8];
 
@@ -199,10 +268,13 @@
       err_count <= '0;
       err_lost <= '0;
     end else begin
-      status <= (status & ~err_status_clear) | codes_counted;
+      status <= (status & ~err_status_clear) | codes_counted | masked_codes;
       if ((!first_valid || err_first_clear) && accepted != 3'd0) begin
         first_valid <= 1'b1;
         first_event <= packed_event[0];
+      end else if ((!first_valid || err_first_clear) && masked_count != 3'd0) begin
+        first_valid <= 1'b1;
+        first_event <= masked_first;
       end else if (err_first_clear) begin
         first_valid <= 1'b0;
         first_event <= '0;
diff -ruN a/rtl/fld_pkg.sv b/rtl/fld_pkg.sv
--- a/rtl/fld_pkg.sv	2026-12-21 16:12:33.326027794 +0000
+++ b/rtl/fld_pkg.sv	2026-12-21 16:12:33.330469127 +0000
@@ -125,7 +125,8 @@
   localparam logic [7:0] REG_ERR_LOST = 8'h13;
   localparam logic [7:0] REG_FLIT_COUNT = 8'h14;
   localparam logic [7:0] REG_RSP_COUNT = 8'h15;
-  localparam logic [31:0] ID_VALUE = 32'h464C_4401;
+  localparam logic [7:0] REG_ERR_MASK = 8'h16;
+  localparam logic [31:0] ID_VALUE = 32'h464C_4402;
   localparam logic [3:0] CHECK_EN_RESET = 4'hF;
 
   // RING FRAME KINDS
diff -ruN a/rtl/fld_ring.sv b/rtl/fld_ring.sv
--- a/rtl/fld_ring.sv	2026-12-21 16:12:33.326167435 +0000
+++ b/rtl/fld_ring.sv	2026-12-21 16:12:33.330563613 +0000
@@ -115,7 +115,7 @@
   logic [2:0]  local_kind;
   logic [31:0] local_data;
 
-  assign core_register = (request_addr >= REG_ERR_STATUS) && (request_addr <= REG_RSP_COUNT);
+  assign core_register = (request_addr >= REG_ERR_STATUS) && (request_addr <= REG_ERR_MASK);
   assign needs_core = core_register || (request_write && request_addr == REG_CHECK_EN);
   assign local_answer = request_done && !needs_core;
 
diff -ruN a/rtl/fld_top.sv b/rtl/fld_top.sv
--- a/rtl/fld_top.sv	2026-12-21 16:12:33.326677359 +0000
+++ b/rtl/fld_top.sv	2026-12-21 16:12:33.330833449 +0000
@@ -455,12 +455,14 @@
   logic        err_first_clear;
   logic        err_count_clear;
   logic        err_lost_clear;
+  logic [12:1] err_mask;
 
   fld_err_report u_err_report (
     .clk              (clk),
     .reset            (reset),
     .scan_en          (scan_en),
     .check_en         (check_en),
+    .err_mask         (err_mask),
     .d_err_valid      (d_err_valid),
     .d_err_event      (d_err_event),
     .m_err_valid      (m_err_valid),
@@ -506,7 +508,8 @@
     .err_status_clear (err_status_clear),
     .err_first_clear  (err_first_clear),
     .err_count_clear  (err_count_clear),
-    .err_lost_clear   (err_lost_clear)
+    .err_lost_clear   (err_lost_clear),
+    .err_mask         (err_mask)
   );
 
   // RING UNIT
