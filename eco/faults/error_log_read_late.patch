ECC_ERROR_ADDRESS reaches the read multiplexer through an added register, so a read gives a new record one cycle late.
Run: +test=config
Expect: CFG_READ of ECC_ERROR_ADDRESS gave

--- a/rtl/rme_config.v
+++ b/rtl/rme_config.v
@@ -223,6 +223,13 @@
     end
   endgenerate
 
+  // error log, registered on its way from the copy engine
+  reg [36:0] ecc_error_log_q;
+
+  always @(posedge clk) begin
+    ecc_error_log_q <= ecc_error_log;
+  end
+
   // read multiplexer
   reg [47:0] read_mux;
 
@@ -243,7 +250,7 @@
     if (is_ecc)
       read_mux = {16'd0, ecc_count};
     if (is_ecc_address)
-      read_mux = {ecc_error_log[36:35], 8'd0, ecc_error_log[34:0], 3'd0};
+      read_mux = {ecc_error_log_q[36:35], 8'd0, ecc_error_log_q[34:0], 3'd0};
     if (is_dropped)
       read_mux = {16'd0, dropped_count[32*address[1:0] +: 32]};
     if (is_unmatched)
