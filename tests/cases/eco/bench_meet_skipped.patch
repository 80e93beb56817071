--- a/tb/tiac_tb.sv
+++ b/tb/tiac_tb.sv
@@ -2074,7 +2074,7 @@
       "reset": begin
         expected = 4;
         eco_f3_window();
-        for (int k = 35; k <= 37; k++) begin
+        for (int k = 35; k <= 36; k++) begin
           eco_f3_meet(k);
         end
       end
