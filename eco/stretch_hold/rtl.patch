--- a/rtl/dpm_axi_regs.sv
+++ b/rtl/dpm_axi_regs.sv
@@ -38,6 +38,7 @@
   output logic [3:0]    mu_shift,
   output logic [63:0]   scales,
   output logic [15:0]   threshold,
+  output logic [3:0]    stretch_hold,
 
   input  logic [5:0]    active_op,
   input  logic          active_valid,
@@ -285,6 +286,7 @@
       alpha <= 4'd4;
       err_shift <= 4'd0;
       mu_shift <= 4'd8;
+      stretch_hold <= 4'd0;
     end else if (write_local) begin
       case (write_addr[11:2])
         10'h000: begin
@@ -327,6 +329,11 @@
             mu_shift <= write_data[11:8];
           end
         end
+        10'h006: begin
+          if (write_strb[0]) begin
+            stretch_hold <= write_data[3:0];
+          end
+        end
         default: begin
         end
       endcase
@@ -394,6 +401,7 @@
       10'h003: local_rdata = {16'd0, interval};
       10'h004: local_rdata = {28'd0, alpha};
       10'h005: local_rdata = {20'd0, mu_shift, 4'd0, err_shift};
+      10'h006: local_rdata = {28'd0, stretch_hold};
       10'h010: local_rdata = {18'd0, active_op, 3'd0, leak_ready, update_busy, window_open, load_busy, active_valid};
       10'h011: local_rdata = {26'd0, refit_group};
       10'h012: local_rdata = {16'd0, refit_updates};
--- a/rtl/dpm_droop.sv
+++ b/rtl/dpm_droop.sv
@@ -2,7 +2,9 @@
 // Each valid sample shifts into a 32-entry delay line, and each sum adds it and drops the sample that
 // leaves its window. The difference of the window means is registered with the sums, and the next stage
 // compares it with the threshold and quantizes the excess. A sample that arrives after a cycle with an
-// empty droop stage restarts the history with its own value.
+// empty droop stage restarts the history with its own value. A level that stretch_req gives is held for
+// STRETCH_CFG.HOLD more cycles after the request last reached it, unless a higher request raises it or the
+// request is forced to 0.
 module dpm_droop (
   input  logic        clk,
   input  logic        clk_free,
@@ -13,6 +15,7 @@
   input  logic [15:0] power,
   input  logic [15:0] threshold,
   input  logic [3:0]  step,
+  input  logic [3:0]  stretch_hold,
   output logic [1:0]  stretch_req,
   output logic        busy
 );
@@ -121,13 +124,39 @@
     end
   end
 
+  // request as it enters the output register, 0 where nothing may be requested
+  logic       request_zero;
+  logic [1:0] request_next;
+
+  assign request_zero = rst || !meter_on || !stage_valid || stage_restart;
+  assign request_next = request_zero ? 2'd0 : request;
+
+  // minimum hold
+  // The hold decision uses registered state only: the last edge's request, the held level, the count and
+  // HOLD. The request reached the held level at the last edge when the two registers agree, so the count
+  // starts one edge after that, at HOLD - 1, and the level is held while it runs.
+  logic [1:0] last_request;
+  logic [3:0] hold_count;
+  logic       level_reached;
+  logic       holding;
+  logic [1:0] hold_floor;
+
+  assign level_reached = last_request == stretch_req;
+  assign holding = level_reached ? (stretch_req != 2'd0 && stretch_hold != 4'd0) : (hold_count != 4'd0);
+  assign hold_floor = (holding && !request_zero) ? stretch_req : 2'd0;
+
   always_ff @(posedge clk_free) begin
-    if (rst || !meter_on) begin
-      stretch_req <= 2'd0;
-    end else if (stage_valid && !stage_restart) begin
-      stretch_req <= request;
-    end else begin
-      stretch_req <= 2'd0;
+    last_request <= request_next;
+    stretch_req <= (request_next > hold_floor) ? request_next : hold_floor;
+  end
+
+  always_ff @(posedge clk_free) begin
+    if (rst) begin
+      hold_count <= 4'd0;
+    end else if (level_reached) begin
+      hold_count <= (stretch_hold == 4'd0) ? 4'd0 : stretch_hold - 4'd1;
+    end else if (hold_count != 4'd0) begin
+      hold_count <= hold_count - 4'd1;
     end
   end
 
--- a/rtl/ponoka_dpm.sv
+++ b/rtl/ponoka_dpm.sv
@@ -73,6 +73,7 @@
   logic [3:0]    mu_shift;
   logic [63:0]   scales;
   logic [15:0]   threshold;
+  logic [3:0]    stretch_hold;
 
   // core access
   logic          cacc_ws_valid;
@@ -249,6 +250,7 @@
     .power        (pwr_sample),
     .threshold    (threshold),
     .step         (step),
+    .stretch_hold (stretch_hold),
     .stretch_req  (stretch_req),
     .busy         (droop_busy)
   );
@@ -365,6 +367,7 @@
     .mu_shift       (mu_shift),
     .scales         (scales),
     .threshold      (threshold),
+    .stretch_hold   (stretch_hold),
     .active_op      (active_op),
     .active_valid   (active_valid),
     .load_busy      (load_busy),
