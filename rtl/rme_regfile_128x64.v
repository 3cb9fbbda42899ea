// 128 x 64 two-clock register file, rdata valid the cycle after re
module rme_regfile_128x64 (
  input wclk,
  input we,
  input [6:0] waddr,
  input [63:0] wdata,
  input rclk,
  input re,
  input [6:0] raddr,
  output [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk(wclk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
