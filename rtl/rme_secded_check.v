// Checks and corrects one 64-bit word against its check byte in two register stages.
// The first stage registers the syndrome (recomputed check bits 0 to 6 against the received ones)
// and the parity of all 72 received bits. The second flips the data bit that the syndrome names,
// and flags a single error (corrected, in data or check bits) or a double error.
module rme_secded_check (
  input             clk,
  input      [63:0] data,
  input      [7:0]  check,
  output reg [63:0] corrected,
  output reg        single,
  output reg        double
);

  wire [7:0] expected;

  rme_secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  // syndrome stage
  wire [6:0] syndrome = expected[6:0] ^ check[6:0];
  wire       parity = expected[7] ^ check[7] ^ (^syndrome);

  reg [63:0] data_q;
  reg [6:0]  syndrome_q;
  reg        parity_q;

  always @(posedge clk) begin
    data_q <= data;
    syndrome_q <= syndrome;
    parity_q <= parity;
  end

  // correction stage
  wire [63:0] flip;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : locate
      localparam [6:0] POSITION = index + (index < 1 ? 3 : index < 4 ? 4 : index < 11 ? 5 : index < 26 ? 6 : index < 57 ? 7 : 8);
      assign flip[index] = parity_q & (syndrome_q == POSITION);
    end
  endgenerate

  // Positions 72 to 127 lie outside the codeword, so such a syndrome is a double error.
  wire outside = syndrome_q[6] & (syndrome_q[5:3] != 3'b000);

  always @(posedge clk) begin
    corrected <= data_q ^ flip;
    single <= parity_q & ~outside;
    double <= parity_q ? outside : (syndrome_q != 7'd0);
  end

endmodule
