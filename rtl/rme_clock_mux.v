// Clock multiplexer, clk_scan while test_mode is high
module rme_clock_mux (
  input clk_func,
  input clk_scan,
  input test_mode,
  output clk_out
);

  wire func_select;

  // The kit has no 2:1 multiplexer cell, so an AO22 makes one. Its select
  // inputs are static in both modes, so the output cannot glitch.
  assign func_select = ~test_mode;

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
