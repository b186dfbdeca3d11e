RESULTS stops at 0xFFFF like DROPPED and LOST (release 1.3, made by a
metal-only change of the release 1.2 top). Applied by make to a copy of
the sources.

diff --git a/rtl/top/kde_regport_core.sv b/rtl/top/kde_regport_core.sv
index 2ed7f59..b4c108c 100644
--- a/rtl/top/kde_regport_core.sv
+++ b/rtl/top/kde_regport_core.sv
@@ -167,7 +167,7 @@ module kde_regport_core
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_count_q <= '0;
-    end else if (result_taken) begin
+    end else if (result_taken && result_count_q != '1) begin
       result_count_q <= result_count_q + 16'd1;
     end
   end
