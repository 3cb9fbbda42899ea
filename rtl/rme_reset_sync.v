// Reset synchronizer, asynchronous assertion and synchronous release
module rme_reset_sync (
  input clk,
  input rst_in_n,
  input test_mode,
  output rst_out_n
);

  reg rst_sync_stage0;
  reg rst_sync_stage1;

  // These two flops are the only asynchronous resets in the design. They stay
  // out of the scan chains, and test_mode hands the domain to the reset pin.
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_sync_stage0 <= 1'b0;
      rst_sync_stage1 <= 1'b0;
    end else begin
      rst_sync_stage0 <= 1'b1;
      rst_sync_stage1 <= rst_sync_stage0;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : rst_sync_stage1;

endmodule
