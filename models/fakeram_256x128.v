// Behavioural model of the kit's single-port 256 x 128 RAM
//
// Every cycle with ce_in high loads rd_out with the old word at addr_in, and
// a write replaces that word. An edge with ce_in low leaves rd_out unknown.
module fakeram_256x128 #(
  parameter BITS = 128,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8
) (
  input clk,
  input ce_in,
  input we_in,
  input [ADDR_WIDTH-1:0] addr_in,
  input [BITS-1:0] wd_in,
  output reg [BITS-1:0] rd_out
);

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      // unknown control spoils the whole array
      for (index = 0; index < WORD_DEPTH; index = index + 1)
        memory[index] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
