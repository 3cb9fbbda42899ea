// Integrated clock gate, transparent while scan_en is high
module rme_clock_gate (
  input clk,
  input enable,
  input scan_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
