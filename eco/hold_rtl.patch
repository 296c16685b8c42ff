--- a/rtl/cpr_loop.sv
+++ b/rtl/cpr_loop.sv
@@ -182,6 +182,7 @@ module cpr_loop
   logic [ROUND_WIDTH-1:0] round_mu_decision;
   logic                   modulation;
   logic                   err_mode;
+  logic                   frequency_hold;
 
   cpr_loop_config u_config (
     .clk               (clk),
@@ -202,7 +203,8 @@ module cpr_loop
     .round_mu_pilot    (round_mu_pilot),
     .round_mu_decision (round_mu_decision),
     .modulation        (modulation),
-    .err_mode          (err_mode)
+    .err_mode          (err_mode),
+    .frequency_hold    (frequency_hold)
   );
 
   // ==========================================================================
@@ -237,6 +239,7 @@ module cpr_loop
     .mu_decision       (mu_decision),
     .round_mu_pilot    (round_mu_pilot),
     .round_mu_decision (round_mu_decision),
+    .frequency_hold    (frequency_hold),
     .p_term            (p_term),
     .i_term            (i_term),
     .delta             (delta),
@@ -455,7 +458,8 @@ module cpr_loop
   );
 
   cpr_ring_node #(
-    .KIND (KIND_LOOP)
+    .KIND     (KIND_LOOP),
+    .REVISION (ID_BYTE_0_HOLD)
   ) u_ring_node (
     .clk            (clk),
     .rst_n          (core_rst_n_q),
--- a/rtl/cpr_loop_config.sv
+++ b/rtl/cpr_loop_config.sv
@@ -29,7 +29,8 @@ module cpr_loop_config
   output logic [ROUND_WIDTH-1:0]  round_mu_pilot,
   output logic [ROUND_WIDTH-1:0]  round_mu_decision,
   output logic                    modulation,
-  output logic                    err_mode
+  output logic                    err_mode,
+  output logic                    frequency_hold
 );
 
   // Descriptor fields
@@ -40,6 +41,7 @@ module cpr_loop_config
   logic [3:0]            field_mu_decision;
   logic                  field_modulation;
   logic                  field_err_mode;
+  logic                  field_f_hold;
 
   assign field_seed        = descriptor[11:0];
   assign field_shift_p     = descriptor[15:12];
@@ -48,6 +50,7 @@ module cpr_loop_config
   assign field_mu_decision = descriptor[27:24];
   assign field_modulation  = descriptor[28];
   assign field_err_mode    = descriptor[29];
+  assign field_f_hold      = descriptor[30];
 
   // ==========================================================================
   // Rounding constants
@@ -99,6 +102,7 @@ module cpr_loop_config
   logic [ROUND_WIDTH-1:0] mu_decision_half_q;
   logic                   modulation_q;
   logic                   err_mode_q;
+  logic                   f_hold_q;
 
   always_ff @(posedge clk) begin
     seed_q <= load ? field_seed : '0;
@@ -113,6 +117,7 @@ module cpr_loop_config
       mu_decision_q      <= field_mu_decision;
       mu_pilot_half_q    <= mu_pilot_half;
       mu_decision_half_q <= mu_decision_half;
+      f_hold_q           <= field_f_hold;
     end
   end
 
@@ -144,5 +149,6 @@ module cpr_loop_config
   assign round_mu_decision = mu_decision_half_q;
   assign modulation        = modulation_q;
   assign err_mode          = err_mode_q;
+  assign frequency_hold    = f_hold_q;
 
 endmodule
--- a/rtl/cpr_loop_filter.sv
+++ b/rtl/cpr_loop_filter.sv
@@ -33,6 +33,7 @@ module cpr_loop_filter
   input  logic [3:0]                   mu_decision,
   input  logic [ROUND_WIDTH-1:0]       round_mu_pilot,
   input  logic [ROUND_WIDTH-1:0]       round_mu_decision,
+  input  logic                         frequency_hold,
 
   // Update terms, cycle 8
   output logic [TERM_WIDTH-1:0]        p_term,
@@ -125,10 +126,11 @@ module cpr_loop_filter
 
   // Idle beats give zero terms under any configuration, so the terms are
   // forced to zero there; the configuration of the next burst is not loaded
-  // yet when its first idle beats pass.
+  // yet when its first idle beats pass. A burst with its frequency held gets
+  // no integral term, so its frequency word is written back as loaded.
   always_ff @(posedge clk) begin
     p_term_8_q <= valid ? p_shifted : '0;
-    i_term_8_q <= valid ? i_shifted : '0;
+    i_term_8_q <= (valid && !frequency_hold) ? i_shifted : '0;
     for (int part = 0; part < 8; part++) begin
       delta_8_q[part*DELTA_WIDTH +: DELTA_WIDTH] <= valid ? grad_shifted[part] : '0;
     end
--- a/rtl/cpr_loop_regs.sv
+++ b/rtl/cpr_loop_regs.sv
@@ -153,7 +153,8 @@ module cpr_loop_regs
   assign state_row   = {wdata_q, staged_q};
   assign desc_access = go & is_desc;
   assign desc_write  = write_q;
-  assign desc_wdata  = wdata_q;
+  // Bit 31 of the descriptor is reserved and written as 0, so it reads 0.
+  assign desc_wdata  = {1'b0, wdata_q[DESC_WIDTH-2:0]};
   assign valid_write = write_go & is_valid;
   assign valid_value = wdata_q[0];
   assign row_onu     = onu_sel_q;
--- a/rtl/cpr_pkg.sv
+++ b/rtl/cpr_pkg.sv
@@ -79,6 +79,7 @@ package cpr_pkg;
   localparam logic [7:0] ID_BYTE_3       = 8'h43;
   localparam logic [7:0] ID_BYTE_2       = 8'h50;
   localparam logic [7:0] ID_BYTE_0       = 8'h01;
+  localparam logic [7:0] ID_BYTE_0_HOLD  = 8'h03;
 
   // Register addresses
   localparam logic [7:0] REG_ID          = 8'h00;
--- a/rtl/cpr_ring_node.sv
+++ b/rtl/cpr_ring_node.sv
@@ -4,7 +4,8 @@
 // ============================================================================
 
 module cpr_ring_node #(
-  parameter logic [7:0] KIND = 8'd0
+  parameter logic [7:0] KIND     = 8'd0,
+  parameter logic [7:0] REVISION = cpr_pkg::ID_BYTE_0
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -35,7 +36,7 @@ module cpr_ring_node #(
   import cpr_pkg::RING_STATUS_NOT_READY;
   import cpr_pkg::RING_STATUS_NO_REGISTER;
 
-  localparam logic [31:0] ID_VALUE = {ID_BYTE_3, ID_BYTE_2, KIND, ID_BYTE_0};
+  localparam logic [31:0] ID_VALUE = {ID_BYTE_3, ID_BYTE_2, KIND, REVISION};
 
   typedef enum logic [1:0] {
     NODE_IDLE,
