--- a/rtl/cpr_loop.sv
+++ b/rtl/cpr_loop.sv
@@ -169,6 +169,7 @@
     .burst_onu_held   (writeback_onu)
   );
 
+  logic                   round_toward_zero;
   logic [3:0]             shift_p;
   logic [3:0]             shift_i;
   logic [ROUND_WIDTH-1:0] round_p_positive;
@@ -187,6 +188,7 @@
     .rst_n             (core_rst_n_q),
     .load              (load_apply),
     .descriptor        (descriptor),
+    .round_toward_zero (round_toward_zero),
     .desc_seed         (desc_seed),
     .desc_valid        (desc_valid),
     .shift_p           (shift_p),
@@ -435,6 +437,7 @@
     .reg_error        (reg_error),
     .unwrap_en        (unwrap_en),
     .lms_en           (lms_en),
+    .toward_zero      (round_toward_zero),
     .correction_event (correction_event),
     .burst_busy       (load_access | writeback_access),
     .row_onu          (row_onu),
--- a/rtl/cpr_loop_config.sv
+++ b/rtl/cpr_loop_config.sv
@@ -13,6 +13,7 @@
 
   input  logic                    load,
   input  logic [DESC_WIDTH-1:0]   descriptor,
+  input  logic                    round_toward_zero,
 
   output logic [SEED_WIDTH-1:0]   desc_seed,
   output logic                    desc_valid,
@@ -52,6 +53,9 @@
   // Rounding constants
   // ==========================================================================
 
+  // The rounding mode is taken with the descriptor at load, so a burst keeps
+  // its pairs whatever LOOP_CTRL does while it runs.
+
   logic [ROUND_WIDTH-1:0] p_positive;
   logic [ROUND_WIDTH-1:0] p_negative;
   logic [ROUND_WIDTH-1:0] i_positive;
@@ -61,12 +65,14 @@
 
   cpr_loop_round_select u_round_p (
     .shift          (field_shift_p),
+    .toward_zero    (round_toward_zero),
     .round_positive (p_positive),
     .round_negative (p_negative)
   );
 
   cpr_loop_round_select u_round_i (
     .shift          (field_shift_i),
+    .toward_zero    (round_toward_zero),
     .round_positive (i_positive),
     .round_negative (i_negative)
   );
--- a/rtl/cpr_loop_regs.sv
+++ b/rtl/cpr_loop_regs.sv
@@ -21,6 +21,7 @@
   // Loop control
   output logic                           unwrap_en,
   output logic                           lms_en,
+  output logic                           toward_zero,
   input  logic                           correction_event,
 
   // Row access
@@ -92,7 +93,7 @@
   // Control registers
   // ==========================================================================
 
-  logic [1:0]               ctrl_q;
+  logic [2:0]               ctrl_q;
   logic [ONU_WIDTH-1:0]     onu_sel_q;
   logic [COUNTER_WIDTH-1:0] corrections_q;
   logic                     write_go;
@@ -101,11 +102,11 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ctrl_q    <= 2'b11;
+      ctrl_q    <= 3'b011;
       onu_sel_q <= '0;
     end else begin
       if (write_go && is_ctrl) begin
-        ctrl_q <= wdata_q[1:0];
+        ctrl_q <= wdata_q[2:0];
       end
       if (write_go && is_onu_sel) begin
         onu_sel_q <= wdata_q[ONU_WIDTH-1:0];
@@ -177,7 +178,7 @@
   always_comb begin
     direct_rdata = '0;
     if (is_ctrl) begin
-      direct_rdata[1:0] = ctrl_q;
+      direct_rdata[2:0] = ctrl_q;
     end
     if (is_onu_sel) begin
       direct_rdata[ONU_WIDTH-1:0] = onu_sel_q;
@@ -239,4 +240,6 @@
   assign unwrap_en = ctrl_q[0];
   assign lms_en    = ctrl_q[1];
 
+  assign toward_zero = ctrl_q[2];
+
 endmodule
--- a/rtl/cpr_loop_round_select.sv
+++ b/rtl/cpr_loop_round_select.sv
@@ -7,16 +7,24 @@
   localparam int ROUND_WIDTH = 15
 ) (
   input  logic [3:0]             shift,
+  input  logic                   toward_zero,
   output logic [ROUND_WIDTH-1:0] round_positive,
   output logic [ROUND_WIDTH-1:0] round_negative
 );
 
   // Round to nearest, ties away from zero: 2^(s-1) above zero and
-  // 2^(s-1) - 1 below, both zero for a shift of zero.
+  // 2^(s-1) - 1 below. Toward zero: 0 above zero and 2^s - 1 below. Every
+  // constant is zero for a shift of zero.
   logic [ROUND_WIDTH-1:0] half;
+  logic [ROUND_WIDTH:0]   full;
+  logic [ROUND_WIDTH-1:0] nearest_negative;
+  logic [ROUND_WIDTH-1:0] zero_negative;
 
-  assign half           = (shift == 4'd0) ? '0 : ROUND_WIDTH'(1) << (shift - 4'd1);
-  assign round_positive = half;
-  assign round_negative = (shift == 4'd0) ? '0 : half - ROUND_WIDTH'(1);
+  assign half             = (shift == 4'd0) ? '0 : ROUND_WIDTH'(1) << (shift - 4'd1);
+  assign full             = (ROUND_WIDTH + 1)'(1) << shift;
+  assign nearest_negative = (shift == 4'd0) ? '0 : half - ROUND_WIDTH'(1);
+  assign zero_negative    = ROUND_WIDTH'(full - (ROUND_WIDTH + 1)'(1));
+  assign round_positive   = toward_zero ? '0 : half;
+  assign round_negative   = toward_zero ? zero_negative : nearest_negative;
 
 endmodule
