--- a/tb/tulip_fbc_tb.sv
+++ b/tb/tulip_fbc_tb.sv
@@ -776,7 +776,7 @@
     real dec_mean;
     int allowed;
     longint start;
-    names = '{"zerospend2", "zerospend3", "zerospend4", "flat2", "flat3", "flat4", "coded2", "coded3", "spikes2", "odd", "carrycap", "carrycap64", "frames3"};
+    names = '{"zerospend2", "zerospend3", "zerospend4", "flat2", "flat3", "flat4", "coded2", "coded3", "spikes2", "odd", "carrycap", "carrycap64", "frames3", "zerohead"};
     set_traffic(0, 0, 100, 100);
     measure_latency = 1;
     foreach (names[i]) begin
