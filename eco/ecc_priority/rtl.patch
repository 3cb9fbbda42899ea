diff -ru a/rtl/rme.v b/rtl/rme.v
--- a/rtl/rme.v
+++ b/rtl/rme.v
@@ -350,6 +350,7 @@
   wire        cfg_read_bad;
   wire [2:0]  ecc_corrected;
   wire [36:0] ecc_error_log;
+  wire        ecc_error_log_read_select;
   wire [7:0]  notices_dropped;
   wire [3:0]  acks_unmatched;
   wire [9:0]  valid_count;
@@ -437,6 +438,7 @@
     .cfg_read_value(cfg_read_value),
     .cfg_read_bad(cfg_read_bad),
     .error_log(ecc_error_log),
+    .error_log_read_select(ecc_error_log_read_select),
     .time_now(time_now),
     .time_minus_guard(time_minus_guard),
     .lease_head(client_head[2*SLOTS +: 2]),
@@ -642,6 +644,7 @@
     .result(copy_result),
     .ecc_corrected(ecc_corrected),
     .error_log(ecc_error_log),
+    .error_log_read_select(ecc_error_log_read_select),
     .awvalid(m_axi_awvalid),
     .awready(m_axi_awready),
     .awaddr(m_axi_awaddr),
diff -ru a/rtl/rme_cmd_decoder.v b/rtl/rme_cmd_decoder.v
--- a/rtl/rme_cmd_decoder.v
+++ b/rtl/rme_cmd_decoder.v
@@ -32,6 +32,7 @@
   input  [47:0]          cfg_read_value,
   input                  cfg_read_bad,
   input  [36:0]          error_log,
+  output                 error_log_read_select,
   input  [47:0]          time_now,
   input  [47:0]          time_minus_guard,
 
@@ -644,6 +645,7 @@
   assign cfg_address = register_address;
   assign cfg_value = payload;
   assign cfg_write = cfg_write_r;
+  assign error_log_read_select = error_log_read;
 
   // slot start
   assign slot_start = start_r;
diff -ru a/rtl/rme_config.v b/rtl/rme_config.v
--- a/rtl/rme_config.v
+++ b/rtl/rme_config.v
@@ -45,7 +45,7 @@
 
   localparam integer SLOT_COUNT_VALUE = SLOTS;
   localparam [7:0] SLOT_COUNT = SLOT_COUNT_VALUE[7:0];
-  localparam [31:0] ID_VALUE = {24'h524D01, SLOT_COUNT};
+  localparam [31:0] ID_VALUE = {24'h524D02, SLOT_COUNT};
 
   // address decode
   wire is_id;
diff -ru a/rtl/rme_copy_control.v b/rtl/rme_copy_control.v
--- a/rtl/rme_copy_control.v
+++ b/rtl/rme_copy_control.v
@@ -18,6 +18,7 @@
   output [1:0]  result,
   output [2:0]  ecc_corrected,
   output [36:0] error_log,
+  input         error_log_read_select,
 
   // AXI4 control signals
   output        awvalid,
@@ -274,6 +275,11 @@
   // otherwise. Extents are aligned to their size, so the beat index fills the
   // low bits of the source base without an adder. The ring position counts
   // only 1,024 beats, so a page count above it gives the beat index.
+  //
+  // A double error stays recorded until the register is read, and until then
+  // only another double error replaces it. The read clears the hold at the
+  // edge at which the decoder takes the value, ahead of a word recorded there,
+  // so that word is kept and nothing is lost.
   reg  [12:0] fill_page;
   reg  [34:0] error_address;
   reg         error_uncorrectable;
@@ -284,6 +290,7 @@
   wire [3:0]  error_words = (|uncorrectable) ? uncorrectable : corrected;
   wire [1:0]  error_word = error_words[0] ? 2'd0 : error_words[1] ? 2'd1 : error_words[2] ? 2'd2 : 2'd3;
   wire [22:0] error_beat = {fill_page, fill_count};
+  wire        error_held = error_uncorrectable & ~error_log_read_select;
 
   always @(posedge clk) begin
     if (!rst_n)
@@ -299,10 +306,12 @@
       error_address <= 35'd0;
       error_uncorrectable <= 1'b0;
       error_recorded <= 1'b0;
-    end else if (error_counted & error_any) begin
+    end else if (error_counted & error_any & ~(error_held & ~|uncorrectable)) begin
       error_address <= {src_base[37:5] | {10'd0, error_beat}, error_word};
       error_uncorrectable <= |uncorrectable;
       error_recorded <= 1'b1;
+    end else begin
+      error_uncorrectable <= error_held;
     end
   end
 
diff -ru a/rtl/rme_copy_engine.v b/rtl/rme_copy_engine.v
--- a/rtl/rme_copy_engine.v
+++ b/rtl/rme_copy_engine.v
@@ -16,6 +16,7 @@
   output [1:0]   result,
   output [2:0]   ecc_corrected,
   output [36:0]  error_log,
+  input          error_log_read_select,
   output         awvalid,
   input          awready,
   output [37:0]  awaddr,
@@ -78,6 +79,7 @@
     .result          (result),
     .ecc_corrected   (ecc_corrected),
     .error_log       (error_log),
+    .error_log_read_select (error_log_read_select),
     .awvalid         (awvalid),
     .awready         (awready),
     .awaddr          (awaddr),
