// Check byte of one 64-bit word for the extended Hamming code on the AXI4 user bits
module rme_secded_encode (
  input  [63:0] data,
  output [7:0]  check
);

  wire [511:0] rows;

  // data bit placement in the codeword
  genvar index;
  genvar row;
  generate
    for (index = 0; index < 64; index = index + 1) begin : place
      localparam [6:0] POSITION = index + (index < 1 ? 3 : index < 4 ? 4 : index < 11 ? 5 : index < 26 ? 6 : index < 57 ? 7 : 8);
      localparam [7:0] COVER = {~^POSITION, POSITION};
      for (row = 0; row < 8; row = row + 1) begin : share
        assign rows[64 * row + index] = data[index] & COVER[row];
      end
    end
  endgenerate

  // Bit 7 covers the data bits whose position has an even number of ones, which equals
  // the parity of the data and check bits 0 to 6 without waiting for those check bits.
  generate
    for (row = 0; row < 8; row = row + 1) begin : parity
      assign check[row] = ^rows[64 * row +: 64];
    end
  endgenerate

endmodule
