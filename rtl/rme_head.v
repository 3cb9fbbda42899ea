// One head: lookup pipeline, fences, notice queue and acknowledgment FIFO,
// with the resets and crossings between the head and core clocks. Lookups
// are served once the synchronized head_confirm is high and the head's own
// copy of the core reset is released, and answer NOT_READY otherwise. A reset
// of either side holds the fences and both sides of the queue and the FIFO
// in reset. The time copy is cleared by the core reset only.
module rme_head #(
  parameter CHANNELS = 9
) (
  input clk_head,
  input rst_head_pin_n,
  input test_mode,
  input scan_en,
  input req_valid,
  input [63:0] req_data,
  output rsp_valid,
  output [63:0] rsp_data,
  output rvk_valid,
  input rvk_ready,
  output [31:0] rvk_data,
  input ack_valid,
  output ack_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input [31:0] ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input clk_core,
  input rst_core_pin_n,
  input rst_core_n,
  output head_up,
  input head_confirm,
  input lease_we,
  input [6:0] lease_waddr,
  input [63:0] lease_wdata,
  input [CHANNELS-1:0] fence_req,
  input [7*CHANNELS-1:0] fence_index,
  output [CHANNELS-1:0] fence_ack,
  input notice_push,
  input [31:0] notice_data,
  output notice_dropped,
  output notice_accepted,
  output ack_tag_valid,
  output [23:0] ack_tag,
  input [47:0] time_gray,
  input [31:0] guard,
  input [4:0] extent_shift,
  input [47:0] window_base
);

  // resets
  wire rst_head_n;
  wire core_up_head;
  wire head_up_core;
  wire head_side_rst_n;
  wire core_side_rst_n;

  rme_reset_sync u_rst_sync_head (
    .clk(clk_head),
    .rst_in_n(rst_head_pin_n),
    .test_mode(test_mode),
    .rst_out_n(rst_head_n)
  );

  rme_reset_sync u_rst_sync_core_in_head (
    .clk(clk_head),
    .rst_in_n(rst_core_pin_n),
    .test_mode(test_mode),
    .rst_out_n(core_up_head)
  );

  rme_reset_sync u_rst_sync_head_in_core (
    .clk(clk_core),
    .rst_in_n(rst_head_pin_n),
    .test_mode(test_mode),
    .rst_out_n(head_up_core)
  );

  assign head_side_rst_n = rst_head_n && core_up_head;
  assign core_side_rst_n = rst_core_n && head_up_core;
  assign head_up = head_up_core;

  // serving level
  wire confirmed;
  reg serving;

  rme_sync #(
    .WIDTH(1),
    .STAGES(3)
  ) u_confirm_sync (
    .clk(clk_head),
    .rst_n(head_side_rst_n),
    .d(head_confirm),
    .q(confirmed)
  );

  always @(posedge clk_head) begin
    if (!head_side_rst_n)
      serving <= 1'b0;
    else
      serving <= confirmed;
  end

  // time copy
  // Cleared by the core reset alone. Its pipeline takes six head edges to
  // fill, longer than serving takes to rise after a head reset, so a copy
  // restarted with the head would serve the first lookups at T = 0.
  wire [47:0] time_guard;

  rme_time_rx u_time_rx (
    .clk(clk_head),
    .rst_n(core_up_head),
    .time_gray(time_gray),
    .guard(guard),
    .time_guard(time_guard)
  );

  // fences
  wire [CHANNELS-1:0] fence_active;
  wire [7*CHANNELS-1:0] fence_held_index;

  rme_fence #(
    .CHANNELS(CHANNELS)
  ) u_fence (
    .clk_head(clk_head),
    .rst_head_n(head_side_rst_n),
    .fence_req(fence_req),
    .fence_index(fence_index),
    .fence_active(fence_active),
    .fence_held_index(fence_held_index),
    .clk_core(clk_core),
    .rst_core_n(core_side_rst_n),
    .fence_ack(fence_ack)
  );

  // lookup
  rme_head_lookup #(
    .CHANNELS(CHANNELS)
  ) u_lookup (
    .clk_head(clk_head),
    .rst_head_n(rst_head_n),
    .serving(serving),
    .req_valid(req_valid),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .fence_active(fence_active),
    .fence_held_index(fence_held_index),
    .time_guard(time_guard),
    .extent_shift(extent_shift),
    .window_base(window_base),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .lease_we(lease_we),
    .lease_waddr(lease_waddr),
    .lease_wdata(lease_wdata)
  );

  // notices
  rme_notice_queue u_notice_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_side_rst_n(core_side_rst_n),
    .scan_en(scan_en),
    .notice_push(notice_push),
    .notice_data(notice_data),
    .notice_dropped(notice_dropped),
    .notice_accepted(notice_accepted),
    .clk_head(clk_head),
    .head_side_rst_n(head_side_rst_n),
    .rvk_valid(rvk_valid),
    .rvk_ready(rvk_ready),
    .rvk_data(rvk_data)
  );

  // acknowledgments, tag bits only
  rme_ack_fifo u_ack_fifo (
    .clk_head(clk_head),
    .head_side_rst_n(head_side_rst_n),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data[23:0]),
    .clk_core(clk_core),
    .core_side_rst_n(core_side_rst_n),
    .ack_tag_valid(ack_tag_valid),
    .ack_tag(ack_tag)
  );

endmodule
