// Receive side of the lease fences of one head, one four-phase handshake per
// channel. The request is synchronized into the head clock, and on its rising
// edge the head captures the index that the core holds stable and sets the
// fence. The acknowledgment follows one head cycle later and is synchronized
// back into the core clock, and dropping the request clears the fence.
module rme_fence #(
  parameter CHANNELS = 9
) (
  input clk_head,
  input rst_head_n,
  input [CHANNELS-1:0] fence_req,
  input [7*CHANNELS-1:0] fence_index,
  output [CHANNELS-1:0] fence_active,
  output [7*CHANNELS-1:0] fence_held_index,
  input clk_core,
  input rst_core_n,
  output [CHANNELS-1:0] fence_ack
);

  wire [CHANNELS-1:0] request;
  reg [CHANNELS-1:0] active;
  reg [CHANNELS-1:0] acknowledge;
  reg [7*CHANNELS-1:0] held_index;
  integer k;

  rme_sync #(
    .WIDTH(CHANNELS),
    .STAGES(3)
  ) u_req_sync (
    .clk(clk_head),
    .rst_n(rst_head_n),
    .d(fence_req),
    .q(request)
  );

  always @(posedge clk_head) begin
    if (!rst_head_n) begin
      active <= {CHANNELS{1'b0}};
      acknowledge <= {CHANNELS{1'b0}};
    end else begin
      active <= request;
      acknowledge <= active;
    end
  end

  // The index is stable while the request is high, so it is captured
  // without a synchronizer on the request's rising edge.
  always @(posedge clk_head) begin
    for (k = 0; k < CHANNELS; k = k + 1) begin
      if (request[k] && !active[k])
        held_index[7*k +: 7] <= fence_index[7*k +: 7];
    end
  end

  assign fence_active = active;
  assign fence_held_index = held_index;

  rme_sync #(
    .WIDTH(CHANNELS),
    .STAGES(3)
  ) u_ack_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(acknowledge),
    .q(fence_ack)
  );

endmodule
