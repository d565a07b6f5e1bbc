deliberate test bug: the hold count starts at HOLD in place of HOLD - 1, so a level is held one core edge too long
--- a/rtl/dpm_droop.sv
+++ b/rtl/dpm_droop.sv
@@ -154,7 +154,8 @@
     if (rst) begin
       hold_count <= 4'd0;
     end else if (level_reached) begin
-      hold_count <= (stretch_hold == 4'd0) ? 4'd0 : stretch_hold - 4'd1;
+      // deliberate test bug: the count starts at HOLD, so a level is held one edge too long
+      hold_count <= stretch_hold;
     end else if (hold_count != 4'd0) begin
       hold_count <= hold_count - 4'd1;
     end
