--- a/tb/tulip_fbc_tb.sv
+++ b/tb/tulip_fbc_tb.sv
@@ -1013,7 +1013,7 @@
     real dec_mean;
     int allowed;
     longint start;
-    names = '{"zerospend2", "zerospend3", "zerospend4", "flat2", "flat3", "flat4", "coded2", "coded3", "spikes2", "odd", "carrycap", "carrycap64", "frames3", "nearflat2", "nearflat3", "nearflat4", "blankline2"};
+    names = '{"zerospend2", "zerospend3", "zerospend4", "flat2", "flat3", "flat4", "coded2", "coded3", "spikes2", "odd", "carrycap", "carrycap64", "frames3", "nearflat2", "nearflat3", "nearflat4", "blankline2", "zerohead"};
     set_traffic(0, 0, 100, 100);
     measure_latency = 1;
     foreach (names[i]) begin
