// The clock gate of chain 2 takes its test enable from a tie cell, so shift stops there
module rme (clk_core, clk_h0, clk_h1, clk_h2, clk_h3, clk_scan,
  rst_core_n, rst_h0_n, rst_h1_n, rst_h2_n, rst_h3_n,
  test_mode, scan_en, scan_in, scan_out, data_in, data_out);
  input clk_core;
  input clk_h0;
  input clk_h1;
  input clk_h2;
  input clk_h3;
  input clk_scan;
  input rst_core_n;
  input rst_h0_n;
  input rst_h1_n;
  input rst_h2_n;
  input rst_h3_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [1:0] data_in;
  output data_out;
  wire test_mode_n;
  wire clk_core_muxed;
  wire clknet_core;
  wire gclk_core;
  wire clk_h0_muxed;
  wire clk_h1_muxed;
  wire clk_h2_muxed;
  wire clk_h3_muxed;
  wire c0_q0, c0_q1, c1_q0, c1_q0_n, c1_q1, c1_q2, c2_q0, c2_q1, c3_q0;
  wire h0_q0, h1_q0, h2_q0, h3_q0;
  wire sync_q, rst_core_sync_n, one, zero;

  // Clock multiplexers and tree
  INVx1_ASAP7_75t_R \u_clk_mux_core.u_select  (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_clk_mux_core.u_cell  (.A1(clk_core), .A2(test_mode_n), .B1(clk_scan), .B2(test_mode), .Y(clk_core_muxed));
  BUFx4_ASAP7_75t_SL clkbuf_0_clk_core (.A(clk_core_muxed), .Y(clknet_core));
  ICGx1_ASAP7_75t_R \u_copy.u_gate.u_cell  (.ENA(data_in[0]), .SE(zero), .CLK(clknet_core), .GCLK(gclk_core));
  AO22x1_ASAP7_75t_R \u_clk_mux_h0.u_cell  (.A1(clk_h0), .A2(test_mode_n), .B1(clk_scan), .B2(test_mode), .Y(clk_h0_muxed));
  AO22x1_ASAP7_75t_R \u_clk_mux_h1.u_cell  (.A1(clk_h1), .A2(test_mode_n), .B1(clk_scan), .B2(test_mode), .Y(clk_h1_muxed));
  AO22x1_ASAP7_75t_R \u_clk_mux_h2.u_cell  (.A1(clk_h2), .A2(test_mode_n), .B1(clk_scan), .B2(test_mode), .Y(clk_h2_muxed));
  AO22x1_ASAP7_75t_R \u_clk_mux_h3.u_cell  (.A1(clk_h3), .A2(test_mode_n), .B1(clk_scan), .B2(test_mode), .Y(clk_h3_muxed));

  // Core chains
  SDFHx1_ASAP7_75t_R \u_cmd.state_reg[0]  (.CLK(clknet_core), .D(data_in[1]), .SE(scan_en), .SI(scan_in[0]), .QN(c0_q0));
  SDFHx1_ASAP7_75t_R \u_cmd.state_reg[1]  (.CLK(clknet_core), .D(c0_q0), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
  SDFHx1_ASAP7_75t_L \u_cmd.state_reg[2]  (.CLK(clknet_core), .D(c0_q1), .SE(scan_en), .SI(c0_q1), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_seq.count_reg[0]  (.CLK(clknet_core), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
  INVx1_ASAP7_75t_R scan_invert_1 (.A(c1_q0), .Y(c1_q0_n));
  SDFHx1_ASAP7_75t_R \u_seq.count_reg[1]  (.CLK(clknet_core), .D(c1_q0), .SE(scan_en), .SI(c1_q0_n), .QN(c1_q1));
  SDFHx1_ASAP7_75t_R \u_seq.count_reg[2]  (.CLK(clknet_core), .D(c1_q1), .SE(scan_en), .SI(c1_q1), .QN(c1_q2));
  BUFx2_ASAP7_75t_R scan_buffer_1 (.A(c1_q2), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R \u_copy.beat_reg[0]  (.CLK(gclk_core), .D(data_in[1]), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
  SDFHx1_ASAP7_75t_SL \u_copy.beat_reg[1]  (.CLK(gclk_core), .D(c2_q0), .SE(scan_en), .SI(c2_q0), .QN(c2_q1));
  SDFHx1_ASAP7_75t_R \u_copy.beat_reg[2]  (.CLK(clknet_core), .D(c2_q1), .SE(scan_en), .SI(c2_q1), .QN(scan_out[2]));
  SDFHx2_ASAP7_75t_SL \u_time.tick_reg[0]  (.CLK(clknet_core), .D(data_in[1]), .SE(scan_en), .SI(scan_in[3]), .QN(c3_q0));
  SDFHx1_ASAP7_75t_L \u_time.tick_reg[1]  (.CLK(clknet_core), .D(c3_q0), .SE(scan_en), .SI(c3_q0), .QN(scan_out[3]));

  // Head chains
  SDFHx1_ASAP7_75t_R \u_head0.req_reg[0]  (.CLK(clk_h0_muxed), .D(data_in[1]), .SE(scan_en), .SI(scan_in[4]), .QN(h0_q0));
  SDFHx1_ASAP7_75t_R \u_head0.req_reg[1]  (.CLK(clk_h0_muxed), .D(h0_q0), .SE(scan_en), .SI(h0_q0), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R \u_head1.req_reg[0]  (.CLK(clk_h1_muxed), .D(data_in[1]), .SE(scan_en), .SI(scan_in[5]), .QN(h1_q0));
  SDFHx1_ASAP7_75t_R \u_head1.req_reg[1]  (.CLK(clk_h1_muxed), .D(h1_q0), .SE(scan_en), .SI(h1_q0), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R \u_head2.req_reg[0]  (.CLK(clk_h2_muxed), .D(data_in[1]), .SE(scan_en), .SI(scan_in[6]), .QN(h2_q0));
  SDFHx1_ASAP7_75t_R \u_head2.req_reg[1]  (.CLK(clk_h2_muxed), .D(h2_q0), .SE(scan_en), .SI(h2_q0), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R \u_head3.req_reg[0]  (.CLK(clk_h3_muxed), .D(data_in[1]), .SE(scan_en), .SI(scan_in[7]), .QN(h3_q0));
  SDFHx1_ASAP7_75t_R \u_head3.req_reg[1]  (.CLK(clk_h3_muxed), .D(h3_q0), .SE(scan_en), .SI(h3_q0), .QN(scan_out[7]));

  // Synchronizers stay out of the chains
  TIEHIx1_ASAP7_75t_R tie_one (.H(one));
  TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
  DFFASRHQNx1_ASAP7_75t_R \u_rst_core.rst_sync_reg[0]  (.CLK(clknet_core), .D(one), .RESETN(one), .SETN(rst_core_n), .QN(rst_core_sync_n));
  DFFHQNx1_ASAP7_75t_R \u_head0.u_time_sync.stage0_reg  (.CLK(clk_h0_muxed), .D(c3_q0), .QN(sync_q));
  NAND3xp33_ASAP7_75t_R data_gate (.A(sync_q), .B(rst_core_sync_n), .C(c0_q1), .Y(data_out));
endmodule
