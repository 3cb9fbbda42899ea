// Command port of one domain, with the valid and ready outputs held low in reset
module rme (
  input clk_core,
  input clk_scan,
  input rst_core_n,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out,
  input cmd_in_valid,
  output cmd_in_ready,
  input [63:0] cmd_in_data,
  input cmd_in_last,
  output cmd_out_valid,
  input cmd_out_ready,
  output [63:0] cmd_out_data,
  output cmd_out_last
);

  reg sync_stage0;
  reg sync_stage1;
  wire rst_n;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_stage0 <= 1'b0;
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage0 <= 1'b1;
      sync_stage1 <= sync_stage0;
    end
  end

  assign rst_n = test_mode ? rst_core_n : sync_stage1;

  reg in_ready;
  reg out_valid;
  reg out_last;
  reg [63:0] out_data;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      in_ready <= !out_valid || cmd_out_ready;
      if (!out_valid || cmd_out_ready) begin
        out_valid <= cmd_in_valid && in_ready;
        out_last <= cmd_in_last;
      end
    end
  end

  always @(posedge clk_core)
    if (!out_valid || cmd_out_ready)
      out_data <= cmd_in_data;

  assign cmd_in_ready = in_ready & rst_n;
  assign cmd_out_valid = out_valid & rst_n;
  assign cmd_out_last = out_last;
  assign cmd_out_data = out_data;
  assign scan_out = 8'd0;

endmodule
