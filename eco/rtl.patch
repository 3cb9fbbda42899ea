diff -ru a/rtl/rme.v b/rtl/rme.v
--- a/rtl/rme.v
+++ b/rtl/rme.v
@@ -349,6 +349,7 @@
   wire [47:0] cfg_read_value;
   wire        cfg_read_bad;
   wire [2:0]  ecc_corrected;
+  wire [36:0] ecc_error_log;
   wire [7:0]  notices_dropped;
   wire [3:0]  acks_unmatched;
   wire [9:0]  valid_count;
@@ -495,6 +496,7 @@
     .burst_beats(burst_beats),
     .window_base(window_base),
     .ecc_corrected(ecc_corrected),
+    .ecc_error_log(ecc_error_log),
     .notices_dropped(notices_dropped),
     .acks_unmatched(acks_unmatched)
   );
@@ -639,6 +641,7 @@
     .done(copy_done),
     .result(copy_result),
     .ecc_corrected(ecc_corrected),
+    .error_log(ecc_error_log),
     .awvalid(m_axi_awvalid),
     .awready(m_axi_awready),
     .awaddr(m_axi_awaddr),
diff -ru a/rtl/rme_config.v b/rtl/rme_config.v
--- a/rtl/rme_config.v
+++ b/rtl/rme_config.v
@@ -32,6 +32,7 @@
 
   // events
   input  [2:0]   ecc_corrected,
+  input  [36:0]  ecc_error_log,
   input  [7:0]   notices_dropped,
   input  [3:0]   acks_unmatched
 );
@@ -42,6 +43,7 @@
   localparam [15:0] ADDRESS_BURST_BEATS = 16'h0003;
   localparam [15:0] ADDRESS_TIME = 16'h0004;
   localparam [15:0] ADDRESS_ECC_CORRECTED = 16'h0020;
+  localparam [15:0] ADDRESS_ECC_ERROR_ADDRESS = 16'h0021;
 
   localparam integer SLOT_COUNT_VALUE = SLOTS;
   localparam [7:0] SLOT_COUNT = SLOT_COUNT_VALUE[7:0];
@@ -55,6 +57,7 @@
   wire is_time;
   wire is_window;
   wire is_ecc;
+  wire is_ecc_address;
   wire is_dropped;
   wire is_unmatched;
 
@@ -65,6 +68,7 @@
   assign is_time = (address == ADDRESS_TIME);
   assign is_window = (address[15:2] == 14'h0004);
   assign is_ecc = (address == ADDRESS_ECC_CORRECTED);
+  assign is_ecc_address = (address == ADDRESS_ECC_ERROR_ADDRESS);
   assign is_dropped = (address[15:2] == 14'h000C);
   assign is_unmatched = (address[15:2] == 14'h000D);
 
@@ -238,6 +242,8 @@
       read_mux = window_base[48*address[1:0] +: 48];
     if (is_ecc)
       read_mux = {16'd0, ecc_count};
+    if (is_ecc_address)
+      read_mux = {ecc_error_log[36:35], 8'd0, ecc_error_log[34:0], 3'd0};
     if (is_dropped)
       read_mux = {16'd0, dropped_count[32*address[1:0] +: 32]};
     if (is_unmatched)
@@ -246,6 +252,6 @@
 
   assign read_value = read_mux;
   assign read_bad = !(is_id || is_extent_shift || is_guard || is_burst_beats || is_time
-                      || is_window || is_ecc || is_dropped || is_unmatched);
+                      || is_window || is_ecc || is_ecc_address || is_dropped || is_unmatched);
 
 endmodule
diff -ru a/rtl/rme_copy_control.v b/rtl/rme_copy_control.v
--- a/rtl/rme_copy_control.v
+++ b/rtl/rme_copy_control.v
@@ -17,6 +17,7 @@
   output        done,
   output [1:0]  result,
   output [2:0]  ecc_corrected,
+  output [36:0] error_log,
 
   // AXI4 control signals
   output        awvalid,
@@ -268,6 +269,43 @@
       ecc_q <= 3'd0;
   end
 
+  // Error address log. It records from the beats that the corrected-word count
+  // takes, an uncorrectable word ahead of a corrected one and the lowest word
+  // otherwise. Extents are aligned to their size, so the beat index fills the
+  // low bits of the source base without an adder. The ring position counts
+  // only 1,024 beats, so a page count above it gives the beat index.
+  reg  [12:0] fill_page;
+  reg  [34:0] error_address;
+  reg         error_uncorrectable;
+  reg         error_recorded;
+
+  wire        error_counted = check2_valid & ~check2_error & ~abort_q;
+  wire        error_any = |(corrected | uncorrectable);
+  wire [3:0]  error_words = (|uncorrectable) ? uncorrectable : corrected;
+  wire [1:0]  error_word = error_words[0] ? 2'd0 : error_words[1] ? 2'd1 : error_words[2] ? 2'd2 : 2'd3;
+  wire [22:0] error_beat = {fill_page, fill_count};
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      fill_page <= 13'd0;
+    else if (launch)
+      fill_page <= 13'd0;
+    else if (check2_valid & (&fill_count))
+      fill_page <= fill_page + 13'd1;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      error_address <= 35'd0;
+      error_uncorrectable <= 1'b0;
+      error_recorded <= 1'b0;
+    end else if (error_counted & error_any) begin
+      error_address <= {src_base[37:5] | {10'd0, error_beat}, error_word};
+      error_uncorrectable <= |uncorrectable;
+      error_recorded <= 1'b1;
+    end
+  end
+
   // write address channel
   reg         awvalid_q;
   reg  [37:0] awaddr_q;
@@ -572,6 +610,7 @@
   assign done = done_q;
   assign result = result_q;
   assign ecc_corrected = ecc_q;
+  assign error_log = {error_recorded, error_uncorrectable, error_address};
 
   assign awvalid = awvalid_q & rst_n;
   assign awaddr = awaddr_q;
diff -ru a/rtl/rme_copy_engine.v b/rtl/rme_copy_engine.v
--- a/rtl/rme_copy_engine.v
+++ b/rtl/rme_copy_engine.v
@@ -15,6 +15,7 @@
   output         done,
   output [1:0]   result,
   output [2:0]   ecc_corrected,
+  output [36:0]  error_log,
   output         awvalid,
   input          awready,
   output [37:0]  awaddr,
@@ -76,6 +77,7 @@
     .done            (done),
     .result          (result),
     .ecc_corrected   (ecc_corrected),
+    .error_log       (error_log),
     .awvalid         (awvalid),
     .awready         (awready),
     .awaddr          (awaddr),
