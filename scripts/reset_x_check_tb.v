`timescale 1ns/1ps
module reset_x_check_tb;

  // Reset length is twice the specified minimum of 20 ns
  localparam real RESET_NS = 40.0;
  localparam real SETTLE_NS = 1500.0;

  reg checking = 0;
  integer samples = 0;

`include "reset_x_ports.vh"

  reg [8*32:1] names [0:CONTROLS-1];
  integer unknown [0:CONTROLS-1];
  integer first_unknown_ns [0:CONTROLS-1];
  integer first_unknown_phase [0:CONTROLS-1];
  reg values [0:CONTROLS-1];
  integer index;
  integer failed;

  task sample(input integer number, input [8*32:1] name, input value);
    begin
      names[number] = name;
      values[number] = value;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[number] == 0) begin
          first_unknown_ns[number] = $time;
          first_unknown_phase[number] = index;
        end
        unknown[number] = unknown[number] + 1;
      end
      if (number == 0)
        samples = samples + 1;
    end
  endtask

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index] = 0;
      names[index] = "";
    end

    // Every reset from power-up, released one after another
    for (index = 0; index < RESETS; index = index + 1)
      drive_reset(index, 0);
    #(RESET_NS);
    for (index = 0; index < RESETS; index = index + 1) begin
      drive_reset(index, 1);
      #(3.7);
    end
    index = -1;
    checking = 1;
    #(SETTLE_NS);

    // Each reset alone, with the other domains running
    for (index = 0; index < RESETS; index = index + 1) begin
      drive_reset(index, 0);
      #(RESET_NS);
      drive_reset(index, 1);
      #(SETTLE_NS);
    end

    failed = 0;
    $display("%-24s %8s  %s", "output", "unknown", "last value");
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown[index] > 0) begin
        failed = 1;
        $display("%-24s %8d  %b (first unknown at %0d ns, after %0s)", names[index], unknown[index], values[index],
          first_unknown_ns[index], first_unknown_phase[index] < 0 ? "the release of every reset" : reset_name(first_unknown_phase[index]));
      end else begin
        $display("%-24s %8d  %b", names[index], unknown[index], values[index]);
      end
    end
    $display("%0d samples of %0d control outputs", samples, CONTROLS);
    if (failed || samples == 0)
      $display("SIMULATION FAIL");
    else
      $display("SIMULATION PASS");
    $finish;
  end

endmodule
