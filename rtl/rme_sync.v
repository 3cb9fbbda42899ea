// Level synchronizer, two or three flop stages
module rme_sync #(
  parameter WIDTH = 1,
  parameter STAGES = 3
) (
  input clk,
  input rst_n,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage0;
  reg [WIDTH-1:0] stage1;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage0 <= {WIDTH{1'b0}};
      stage1 <= {WIDTH{1'b0}};
    end else begin
      stage0 <= d;
      stage1 <= stage0;
    end
  end

  generate
    if (STAGES == 3) begin : third
      reg [WIDTH-1:0] stage2;

      always @(posedge clk) begin
        if (!rst_n)
          stage2 <= {WIDTH{1'b0}};
        else
          stage2 <= stage1;
      end

      assign q = stage2;
    end else begin : second
      assign q = stage1;
    end
  endgenerate

endmodule
