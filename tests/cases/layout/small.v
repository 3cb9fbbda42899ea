// Two clock domains with a gated bank, a single-port and a two-clock memory
module rme (
  input clk_core,
  input clk_h0,
  input clk_scan,
  input test_mode,
  input scan_en,
  input [15:0] core_in,
  output [15:0] core_out,
  input [7:0] head_in,
  output [7:0] head_out
);

  wire select_func;
  wire clk_core_muxed;
  wire clk_h0_muxed;
  wire clk_core_gated;

  // Clock multiplexers and gate
  INVx1_ASAP7_75t_R u_select (.A(test_mode), .Y(select_func));
  AO22x2_ASAP7_75t_R u_clk_mux_core (.A1(clk_core), .A2(select_func), .B1(clk_scan), .B2(test_mode), .Y(clk_core_muxed));
  AO22x2_ASAP7_75t_R u_clk_mux_h0 (.A1(clk_h0), .A2(select_func), .B1(clk_scan), .B2(test_mode), .Y(clk_h0_muxed));
  ICGx1_ASAP7_75t_R u_gate (.ENA(core_in[0]), .SE(scan_en), .CLK(clk_core_muxed), .GCLK(clk_core_gated));

  // Core pipeline
  reg [15:0] core_stage0;
  reg [15:0] core_stage1;
  reg [15:0] core_stage2;
  reg [15:0] core_bank;

  always @(posedge clk_core_muxed) begin
    core_stage0 <= core_in;
    core_stage1 <= core_stage0 ^ {core_stage0[14:0], core_stage0[15]};
    core_stage2 <= core_stage1 + core_bank;
  end

  always @(posedge clk_core_gated)
    core_bank <= core_stage2;

  // Memories
  wire [31:0] ram_data;
  wire [63:0] queue_data;
  reg [7:0] head_stage0;
  reg [7:0] head_stage1;

  fakeram7_256x32 u_ram (
    .clk(clk_core_muxed),
    .ce_in(core_stage0[1]),
    .we_in(core_stage0[2]),
    .addr_in(core_stage0[15:8]),
    .wd_in({core_stage1, core_stage2}),
    .rd_out(ram_data)
  );

  fakeregfile_64x64 u_queue (
    .wclk(clk_core_muxed),
    .wen_in(core_stage1[3]),
    .waddr_in(core_stage1[9:4]),
    .wdata_in({4{core_stage2}}),
    .wmask_in({64{1'b1}}),
    .rclk(clk_h0_muxed),
    .ren_in(head_stage0[0]),
    .raddr_in(head_stage0[6:1]),
    .rdata_out(queue_data)
  );

  // Head pipeline
  always @(posedge clk_h0_muxed) begin
    head_stage0 <= head_in;
    head_stage1 <= head_stage0 ^ queue_data[7:0] ^ queue_data[63:56];
  end

  assign core_out = core_bank ^ ram_data[15:0] ^ ram_data[31:16];
  assign head_out = head_stage1;

endmodule
