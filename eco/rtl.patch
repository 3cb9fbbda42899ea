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
@@ -435,6 +436,7 @@
     .cfg_write_needs_idle(cfg_write_needs_idle),
     .cfg_read_value(cfg_read_value),
     .cfg_read_bad(cfg_read_bad),
+    .error_log(ecc_error_log),
     .time_now(time_now),
     .time_minus_guard(time_minus_guard),
     .lease_head(client_head[2*SLOTS +: 2]),
@@ -639,6 +641,7 @@
     .done(copy_done),
     .result(copy_result),
     .ecc_corrected(ecc_corrected),
+    .error_log(ecc_error_log),
     .awvalid(m_axi_awvalid),
     .awready(m_axi_awready),
     .awaddr(m_axi_awaddr),
diff -ru a/rtl/rme_cmd_decoder.v b/rtl/rme_cmd_decoder.v
--- a/rtl/rme_cmd_decoder.v
+++ b/rtl/rme_cmd_decoder.v
@@ -31,6 +31,7 @@
   input                  cfg_write_needs_idle,
   input  [47:0]          cfg_read_value,
   input                  cfg_read_bad,
+  input  [36:0]          error_log,
   input  [47:0]          time_now,
   input  [47:0]          time_minus_guard,
 
@@ -288,6 +289,12 @@
 
   wire decoder_taken;
 
+  // ECC_ERROR_ADDRESS read
+  localparam [15:0] ADDRESS_ECC_ERROR_ADDRESS = 16'h0021;
+
+  wire error_log_read = (state == STATE_EXECUTE) && (opcode == OPCODE_CFG_READ)
+                        && (register_address == ADDRESS_ECC_ERROR_ADDRESS);
+
   always @(posedge clk) begin
     if (!rst_n) begin
       state <= STATE_HEADER;
@@ -575,6 +582,17 @@
             state <= STATE_HEADER;
         end
       endcase
+
+      // ECC_ERROR_ADDRESS is answered here, over the configuration read,
+      // so that the change to this register's next state is one select in
+      // front of each bit that the read sets. The configuration block still
+      // reports the address as unknown, and a write to it stays BAD_ARG.
+      if (error_log_read) begin
+        data[47:46] <= error_log[36:35];
+        data[37:3] <= error_log[34:0];
+        has_data <= 1'b1;
+        status[1:0] <= 2'b00;
+      end
     end
   end
 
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
