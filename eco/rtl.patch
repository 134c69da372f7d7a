--- a/rtl/iqm_egress.v
+++ b/rtl/iqm_egress.v
@@ -185,9 +185,14 @@
     reg         output_malformed;
 
     wire        cell_double;
+    wire        tlp_uncorrectable;
 
     assign cell_double = |double_error;
 
+    // An earlier cell of this TLP was uncorrectable. Cells of a TLP leave back to back, so the
+    // cell on xb_data belongs to the same TLP unless it is the last.
+    assign tlp_uncorrectable = xb_valid & xb_err & ~xb_eop;
+
     always @(posedge clk) begin
         if (core_reset) begin
             capture_enable <= 1'b0;
@@ -205,8 +210,8 @@
             xb_valid <= output_enable;
             xb_sop <= output_enable & output_sop;
             xb_eop <= output_enable & output_eop;
-            xb_err <= output_enable & cell_double;
-            xb_nullify <= output_enable & output_eop & (output_malformed | cell_double);
+            xb_err <= output_enable & (cell_double | tlp_uncorrectable);
+            xb_nullify <= output_enable & output_eop & (output_malformed | cell_double | tlp_uncorrectable);
             count_corrected <= output_enable & (|single_error);
             count_uncorrectable <= output_enable & cell_double;
         end
