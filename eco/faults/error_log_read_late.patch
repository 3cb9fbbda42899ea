ECC_ERROR_ADDRESS reaches the decoder's read override through an added register, so a read gives a new record one cycle late.
Run: +test=config
Expect: CFG_READ of ECC_ERROR_ADDRESS gave

--- a/rtl/rme_cmd_decoder.v
+++ b/rtl/rme_cmd_decoder.v
@@ -295,6 +295,13 @@
   wire error_log_read = (state == STATE_EXECUTE) && (opcode == OPCODE_CFG_READ)
                         && (register_address == ADDRESS_ECC_ERROR_ADDRESS);
 
+  // error log, registered on its way from the copy engine
+  reg [36:0] error_log_q;
+
+  always @(posedge clk) begin
+    error_log_q <= error_log;
+  end
+
   always @(posedge clk) begin
     if (!rst_n) begin
       state <= STATE_HEADER;
@@ -588,8 +595,8 @@
       // front of each bit that the read sets. The configuration block still
       // reports the address as unknown, and a write to it stays BAD_ARG.
       if (error_log_read) begin
-        data[47:46] <= error_log[36:35];
-        data[37:3] <= error_log[34:0];
+        data[47:46] <= error_log_q[36:35];
+        data[37:3] <= error_log_q[34:0];
         has_data <= 1'b1;
         status[1:0] <= 2'b00;
       end
