--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -45,6 +45,8 @@
   localparam logic [7:0]  ADDR_STATE_VALID = 8'h0A;
   localparam logic [7:0]  ADDR_CORRECTIONS = 8'h0B;
   localparam logic [31:0] LOOP_CTRL_RESET  = 32'h0000_0003;
+  localparam logic [7:0]  REVISION_BASE    = 8'h01;
+  localparam logic [7:0]  REVISION_LOOP    = 8'h03;
 
   // ring status codes
   localparam logic [1:0]  STATUS_REQUEST   = 2'd0;
@@ -306,7 +308,7 @@
   function automatic logic [31:0] id_value(input logic [2:0] hop);
     logic [7:0] kind;
     kind = (hop == 3'd0) ? 8'd0 : ((hop <= 3'd4) ? 8'd1 : 8'd2);
-    return {8'h43, 8'h50, kind, 8'h01};
+    return {8'h43, 8'h50, kind, (hop == HOP_LOOP) ? REVISION_LOOP : REVISION_BASE};
   endfunction
 
   // ==========================================================================
