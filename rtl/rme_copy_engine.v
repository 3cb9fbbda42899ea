// Copy engine: moves one extent from src_addr to dst_addr over the AXI4 master port, one 32-byte
// beat per cycle in each direction. Read beats are checked and corrected per 64-bit word and written
// into a 512-beat ring of two copy buffers (even beats in buffer 0, odd beats in buffer 1), and the
// write side reads them back out with fresh check bits. Each 128-bit half has its own lane, so the
// logic of bits 127:0 and 255:128 stays apart and sits above its own pins.
module rme_copy_engine (
  input          clk,
  input          rst_n,
  input          start,
  input  [37:0]  src_addr,
  input  [37:0]  dst_addr,
  input  [4:0]   extent_shift,
  input  [7:0]   burst_beats,
  output         busy,
  output         done,
  output [1:0]   result,
  output [2:0]   ecc_corrected,
  output [36:0]  error_log,
  input          error_log_read_select,
  output         awvalid,
  input          awready,
  output [37:0]  awaddr,
  output [7:0]   awlen,
  output         wvalid,
  input          wready,
  output [255:0] wdata,
  output [31:0]  wuser,
  output         wlast,
  input          bvalid,
  output         bready,
  input  [1:0]   bresp,
  output         arvalid,
  input          arready,
  output [37:0]  araddr,
  output [7:0]   arlen,
  input          rvalid,
  output         rready,
  input  [255:0] rdata,
  input  [31:0]  ruser,
  input  [1:0]   rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bursts are counted by beats, so rlast is not needed.
  input          rlast
  /* verilator lint_on UNUSEDSIGNAL */
);

  wire [1:0]   corrected_lo;
  wire [1:0]   corrected_hi;
  wire [1:0]   uncorrectable_lo;
  wire [1:0]   uncorrectable_hi;
  wire         drain_side;
  wire [2:0]   slot_load;
  wire [2:0]   slot_select;
  wire         write_load;
  wire         buffer0_enable;
  wire         buffer0_write;
  wire [7:0]   buffer0_address;
  wire         buffer1_enable;
  wire         buffer1_write;
  wire [7:0]   buffer1_address;
  wire [127:0] fill_lo;
  wire [127:0] fill_hi;
  wire [127:0] buffer0_lo;
  wire [127:0] buffer0_hi;
  wire [127:0] buffer1_lo;
  wire [127:0] buffer1_hi;

  // sequencing
  rme_copy_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .src_addr        (src_addr),
    .dst_addr        (dst_addr),
    .extent_shift    (extent_shift),
    .burst_beats     (burst_beats),
    .busy            (busy),
    .done            (done),
    .result          (result),
    .ecc_corrected   (ecc_corrected),
    .error_log       (error_log),
    .error_log_read_select (error_log_read_select),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .awlen           (awlen),
    .wvalid          (wvalid),
    .wready          (wready),
    .wlast           (wlast),
    .bvalid          (bvalid),
    .bready          (bready),
    .bresp           (bresp),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .arlen           (arlen),
    .rvalid          (rvalid),
    .rready          (rready),
    .rresp           (rresp),
    .corrected       ({corrected_hi, corrected_lo}),
    .uncorrectable   ({uncorrectable_hi, uncorrectable_lo}),
    .drain_side      (drain_side),
    .slot_load       (slot_load),
    .slot_select     (slot_select),
    .write_load      (write_load),
    .buffer0_enable  (buffer0_enable),
    .buffer0_write   (buffer0_write),
    .buffer0_address (buffer0_address),
    .buffer1_enable  (buffer1_enable),
    .buffer1_write   (buffer1_write),
    .buffer1_address (buffer1_address)
  );

  // bits 127:0
  rme_copy_lane u_lane_lo (
    .clk           (clk),
    .read_data     (rdata[127:0]),
    .read_check    (ruser[15:0]),
    .fill_data     (fill_lo),
    .corrected     (corrected_lo),
    .uncorrectable (uncorrectable_lo),
    .buffer0_data  (buffer0_lo),
    .buffer1_data  (buffer1_lo),
    .drain_side    (drain_side),
    .slot_load     (slot_load),
    .slot_select   (slot_select),
    .write_load    (write_load),
    .write_data    (wdata[127:0]),
    .write_check   (wuser[15:0])
  );

  // bits 255:128
  rme_copy_lane u_lane_hi (
    .clk           (clk),
    .read_data     (rdata[255:128]),
    .read_check    (ruser[31:16]),
    .fill_data     (fill_hi),
    .corrected     (corrected_hi),
    .uncorrectable (uncorrectable_hi),
    .buffer0_data  (buffer0_hi),
    .buffer1_data  (buffer1_hi),
    .drain_side    (drain_side),
    .slot_load     (slot_load),
    .slot_select   (slot_select),
    .write_load    (write_load),
    .write_data    (wdata[255:128]),
    .write_check   (wuser[31:16])
  );

  // copy buffers
  rme_ram_256x128 u_buf0_lo (
    .clk   (clk),
    .ce    (buffer0_enable),
    .we    (buffer0_write),
    .addr  (buffer0_address),
    .wdata (fill_lo),
    .rdata (buffer0_lo)
  );

  rme_ram_256x128 u_buf0_hi (
    .clk   (clk),
    .ce    (buffer0_enable),
    .we    (buffer0_write),
    .addr  (buffer0_address),
    .wdata (fill_hi),
    .rdata (buffer0_hi)
  );

  rme_ram_256x128 u_buf1_lo (
    .clk   (clk),
    .ce    (buffer1_enable),
    .we    (buffer1_write),
    .addr  (buffer1_address),
    .wdata (fill_lo),
    .rdata (buffer1_lo)
  );

  rme_ram_256x128 u_buf1_hi (
    .clk   (clk),
    .ce    (buffer1_enable),
    .we    (buffer1_write),
    .addr  (buffer1_address),
    .wdata (fill_hi),
    .rdata (buffer1_hi)
  );

endmodule
