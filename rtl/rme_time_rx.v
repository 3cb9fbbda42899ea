// Head copy of the time base plus the guard band. The Gray code is
// synchronized in three stages and converted to binary in the next cycle,
// and the guard band is added in two cycles of 24 bits each.
module rme_time_rx (
  input clk,
  input rst_n,
  input [47:0] time_gray,
  input [31:0] guard,
  output [47:0] time_guard
);

  wire [47:0] gray_head;
  wire [47:0] binary_head;
  reg [47:0] time_binary;
  reg [24:0] low_sum;
  reg [23:0] high_time;
  reg [47:0] time_guard_sum;

  rme_sync #(
    .WIDTH(48),
    .STAGES(3)
  ) u_time_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(time_gray),
    .q(gray_head)
  );

  rme_gray_to_binary #(
    .WIDTH(48)
  ) u_time_binary (
    .gray(gray_head),
    .binary(binary_head)
  );

  // guard is static, so only the time needs holding for the upper half
  always @(posedge clk) begin
    if (!rst_n) begin
      time_binary <= 48'd0;
      low_sum <= 25'd0;
      high_time <= 24'd0;
      time_guard_sum <= 48'd0;
    end else begin
      time_binary <= binary_head;
      low_sum <= {1'b0, time_binary[23:0]} + {1'b0, guard[23:0]};
      high_time <= time_binary[47:24];
      time_guard_sum <= {high_time + {16'd0, guard[31:24]} + {23'd0, low_sum[24]}, low_sum[23:0]};
    end
  end

  assign time_guard = time_guard_sum;

endmodule
