`timescale 1ns/1ps
module scan_shift_tb;

`include "scan_shift_ports.vh"

  localparam integer CHAINS = 8;
  localparam integer HISTORY = 1 << 18;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_miss [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:HISTORY-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg [CHAINS-1:0] pattern;
  reg expected;
  reg [7:0] digit;
  integer argument;
  integer cycles;
  integer longest;
  integer chain;
  integer cycle;
  integer failed;

  always #5 clk_scan = ~clk_scan;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      digit = "0" + chain;
      if ($value$plusargs({"length", digit, "=%d"}, argument))
        length[chain] = argument;
      else
        length[chain] = -1;
      if ($value$plusargs({"invert", digit, "=%d"}, argument))
        invert[chain] = argument;
      else
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
    end

    // Flush once through the longest chain, then compare 256 bits more
    cycles = longest + 256;
    if (cycles > HISTORY) begin
      $display("SIMULATION FAIL chains longer than %0d registers", HISTORY - 256);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_scan);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain] = lfsr[chain][0];
      end
      scan_in = pattern;
      sent[cycle] = pattern;
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ invert[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              unknowns[chain] = unknowns[chain] + 1;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
      end
    end

    failed = 0;
    $display("chain   length  invert  bits checked  mismatches  unknown  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        failed = 1;
        $display("%5d   %6s  %6s  %12s  %10s  %7s  not simulated (chain not traced)", chain, "-", "-", "-", "-", "-");
      end else if (mismatches[chain] > 0 || checked[chain] < 256) begin
        failed = 1;
        $display("%5d   %6d  %6d  %12d  %10d  %7d  FAIL from cycle %0d", chain, length[chain], invert[chain], checked[chain], mismatches[chain], unknowns[chain], first_miss[chain]);
      end else begin
        $display("%5d   %6d  %6d  %12d  %10d  %7d  pass", chain, length[chain], invert[chain], checked[chain], mismatches[chain], unknowns[chain]);
      end
    end
    if (failed)
      $display("SIMULATION FAIL");
    else
      $display("SIMULATION PASS");
    $finish;
  end

endmodule
