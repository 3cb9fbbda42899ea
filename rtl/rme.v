// Lease-based extent remap engine: four head decoders, the command decoder
// with configuration, time base and owner table, the remap sequencer, the core
// lease copies and the copy engine on the AXI4 port.
module rme #(
  parameter REMAP_SLOTS = 6
) (
  input          clk_core,
  input          clk_h0,
  input          clk_h1,
  input          clk_h2,
  input          clk_h3,
  input          clk_scan,
  input          rst_core_n,
  input          rst_h0_n,
  input          rst_h1_n,
  input          rst_h2_n,
  input          rst_h3_n,
  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan insertion connects the chains.
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out,

  input          h0_req_valid,
  input  [63:0]  h0_req_data,
  output         h0_rsp_valid,
  output [63:0]  h0_rsp_data,
  output         h0_rvk_valid,
  input          h0_rvk_ready,
  output [31:0]  h0_rvk_data,
  input          h0_ack_valid,
  output         h0_ack_ready,
  input  [31:0]  h0_ack_data,

  input          h1_req_valid,
  input  [63:0]  h1_req_data,
  output         h1_rsp_valid,
  output [63:0]  h1_rsp_data,
  output         h1_rvk_valid,
  input          h1_rvk_ready,
  output [31:0]  h1_rvk_data,
  input          h1_ack_valid,
  output         h1_ack_ready,
  input  [31:0]  h1_ack_data,

  input          h2_req_valid,
  input  [63:0]  h2_req_data,
  output         h2_rsp_valid,
  output [63:0]  h2_rsp_data,
  output         h2_rvk_valid,
  input          h2_rvk_ready,
  output [31:0]  h2_rvk_data,
  input          h2_ack_valid,
  output         h2_ack_ready,
  input  [31:0]  h2_ack_data,

  input          h3_req_valid,
  input  [63:0]  h3_req_data,
  output         h3_rsp_valid,
  output [63:0]  h3_rsp_data,
  output         h3_rvk_valid,
  input          h3_rvk_ready,
  output [31:0]  h3_rvk_data,
  input          h3_ack_valid,
  output         h3_ack_ready,
  input  [31:0]  h3_ack_data,

  input          cmd_in_valid,
  output         cmd_in_ready,
  input  [63:0]  cmd_in_data,
  input          cmd_in_last,
  output         cmd_out_valid,
  input          cmd_out_ready,
  output [63:0]  cmd_out_data,
  output         cmd_out_last,

  output         m_axi_awvalid,
  input          m_axi_awready,
  output [37:0]  m_axi_awaddr,
  output [7:0]   m_axi_awlen,
  output         m_axi_wvalid,
  input          m_axi_wready,
  output [255:0] m_axi_wdata,
  output [31:0]  m_axi_wuser,
  output         m_axi_wlast,
  input          m_axi_bvalid,
  output         m_axi_bready,
  input  [1:0]   m_axi_bresp,
  output         m_axi_arvalid,
  input          m_axi_arready,
  output [37:0]  m_axi_araddr,
  output [7:0]   m_axi_arlen,
  input          m_axi_rvalid,
  output         m_axi_rready,
  input  [255:0] m_axi_rdata,
  input  [31:0]  m_axi_ruser,
  input  [1:0]   m_axi_rresp,
  input          m_axi_rlast
);

  localparam SLOTS = REMAP_SLOTS;
  localparam CHANNELS = REMAP_SLOTS + 1;

  assign scan_out = 8'd0;

  // clocks and core reset
  wire       core_clock;
  wire [3:0] head_clock;
  wire       core_reset_n;

  rme_clock_mux u_clk_mux_core (
    .clk_func(clk_core),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  rme_clock_mux u_clk_mux_h0 (
    .clk_func(clk_h0),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(head_clock[0])
  );

  rme_clock_mux u_clk_mux_h1 (
    .clk_func(clk_h1),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(head_clock[1])
  );

  rme_clock_mux u_clk_mux_h2 (
    .clk_func(clk_h2),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(head_clock[2])
  );

  rme_clock_mux u_clk_mux_h3 (
    .clk_func(clk_h3),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(head_clock[3])
  );

  rme_reset_sync u_rst_core (
    .clk(core_clock),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // head interfaces
  wire [3:0]            head_up;
  wire [3:0]            head_confirm;
  wire [3:0]            lease_we;
  wire [6:0]            lease_waddr;
  wire [63:0]           lease_wdata;
  wire [4*CHANNELS-1:0] fence_req;
  wire [7*CHANNELS-1:0] fence_index;
  wire [4*CHANNELS-1:0] fence_ack;
  wire [3:0]            notice_push;
  wire [31:0]           notice_data;
  wire [3:0]            notice_dropped;
  wire [3:0]            notice_accepted;
  wire [3:0]            ack_tag_valid;
  wire [95:0]           ack_tag;

  // configuration and time
  wire [4:0]   extent_shift;
  wire [31:0]  guard;
  wire         guard_set;
  wire [7:0]   burst_beats;
  wire [191:0] window_base;
  wire [47:0]  time_now;
  wire [47:0]  time_minus_guard;
  wire [47:0]  time_gray;
  wire         time_set;

  rme_head #(
    .CHANNELS(CHANNELS)
  ) u_head0 (
    .clk_head(head_clock[0]),
    .rst_head_pin_n(rst_h0_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(h0_req_valid),
    .req_data(h0_req_data),
    .rsp_valid(h0_rsp_valid),
    .rsp_data(h0_rsp_data),
    .rvk_valid(h0_rvk_valid),
    .rvk_ready(h0_rvk_ready),
    .rvk_data(h0_rvk_data),
    .ack_valid(h0_ack_valid),
    .ack_ready(h0_ack_ready),
    .ack_data(h0_ack_data),
    .clk_core(core_clock),
    .rst_core_pin_n(rst_core_n),
    .rst_core_n(core_reset_n),
    .head_up(head_up[0]),
    .head_confirm(head_confirm[0]),
    .lease_we(lease_we[0]),
    .lease_waddr(lease_waddr),
    .lease_wdata(lease_wdata),
    .fence_req(fence_req[0*CHANNELS +: CHANNELS]),
    .fence_index(fence_index),
    .fence_ack(fence_ack[0*CHANNELS +: CHANNELS]),
    .notice_push(notice_push[0]),
    .notice_data(notice_data),
    .notice_dropped(notice_dropped[0]),
    .notice_accepted(notice_accepted[0]),
    .ack_tag_valid(ack_tag_valid[0]),
    .ack_tag(ack_tag[23:0]),
    .time_gray(time_gray),
    .guard(guard),
    .extent_shift(extent_shift),
    .window_base(window_base[47:0])
  );

  rme_head #(
    .CHANNELS(CHANNELS)
  ) u_head1 (
    .clk_head(head_clock[1]),
    .rst_head_pin_n(rst_h1_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(h1_req_valid),
    .req_data(h1_req_data),
    .rsp_valid(h1_rsp_valid),
    .rsp_data(h1_rsp_data),
    .rvk_valid(h1_rvk_valid),
    .rvk_ready(h1_rvk_ready),
    .rvk_data(h1_rvk_data),
    .ack_valid(h1_ack_valid),
    .ack_ready(h1_ack_ready),
    .ack_data(h1_ack_data),
    .clk_core(core_clock),
    .rst_core_pin_n(rst_core_n),
    .rst_core_n(core_reset_n),
    .head_up(head_up[1]),
    .head_confirm(head_confirm[1]),
    .lease_we(lease_we[1]),
    .lease_waddr(lease_waddr),
    .lease_wdata(lease_wdata),
    .fence_req(fence_req[1*CHANNELS +: CHANNELS]),
    .fence_index(fence_index),
    .fence_ack(fence_ack[1*CHANNELS +: CHANNELS]),
    .notice_push(notice_push[1]),
    .notice_data(notice_data),
    .notice_dropped(notice_dropped[1]),
    .notice_accepted(notice_accepted[1]),
    .ack_tag_valid(ack_tag_valid[1]),
    .ack_tag(ack_tag[47:24]),
    .time_gray(time_gray),
    .guard(guard),
    .extent_shift(extent_shift),
    .window_base(window_base[95:48])
  );

  rme_head #(
    .CHANNELS(CHANNELS)
  ) u_head2 (
    .clk_head(head_clock[2]),
    .rst_head_pin_n(rst_h2_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(h2_req_valid),
    .req_data(h2_req_data),
    .rsp_valid(h2_rsp_valid),
    .rsp_data(h2_rsp_data),
    .rvk_valid(h2_rvk_valid),
    .rvk_ready(h2_rvk_ready),
    .rvk_data(h2_rvk_data),
    .ack_valid(h2_ack_valid),
    .ack_ready(h2_ack_ready),
    .ack_data(h2_ack_data),
    .clk_core(core_clock),
    .rst_core_pin_n(rst_core_n),
    .rst_core_n(core_reset_n),
    .head_up(head_up[2]),
    .head_confirm(head_confirm[2]),
    .lease_we(lease_we[2]),
    .lease_waddr(lease_waddr),
    .lease_wdata(lease_wdata),
    .fence_req(fence_req[2*CHANNELS +: CHANNELS]),
    .fence_index(fence_index),
    .fence_ack(fence_ack[2*CHANNELS +: CHANNELS]),
    .notice_push(notice_push[2]),
    .notice_data(notice_data),
    .notice_dropped(notice_dropped[2]),
    .notice_accepted(notice_accepted[2]),
    .ack_tag_valid(ack_tag_valid[2]),
    .ack_tag(ack_tag[71:48]),
    .time_gray(time_gray),
    .guard(guard),
    .extent_shift(extent_shift),
    .window_base(window_base[143:96])
  );

  rme_head #(
    .CHANNELS(CHANNELS)
  ) u_head3 (
    .clk_head(head_clock[3]),
    .rst_head_pin_n(rst_h3_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(h3_req_valid),
    .req_data(h3_req_data),
    .rsp_valid(h3_rsp_valid),
    .rsp_data(h3_rsp_data),
    .rvk_valid(h3_rvk_valid),
    .rvk_ready(h3_rvk_ready),
    .rvk_data(h3_rvk_data),
    .ack_valid(h3_ack_valid),
    .ack_ready(h3_ack_ready),
    .ack_data(h3_ack_data),
    .clk_core(core_clock),
    .rst_core_pin_n(rst_core_n),
    .rst_core_n(core_reset_n),
    .head_up(head_up[3]),
    .head_confirm(head_confirm[3]),
    .lease_we(lease_we[3]),
    .lease_waddr(lease_waddr),
    .lease_wdata(lease_wdata),
    .fence_req(fence_req[3*CHANNELS +: CHANNELS]),
    .fence_index(fence_index),
    .fence_ack(fence_ack[3*CHANNELS +: CHANNELS]),
    .notice_push(notice_push[3]),
    .notice_data(notice_data),
    .notice_dropped(notice_dropped[3]),
    .notice_accepted(notice_accepted[3]),
    .ack_tag_valid(ack_tag_valid[3]),
    .ack_tag(ack_tag[95:72]),
    .time_gray(time_gray),
    .guard(guard),
    .extent_shift(extent_shift),
    .window_base(window_base[191:144])
  );

  // decoder and configuration
  wire [15:0] cfg_address;
  wire [47:0] cfg_value;
  wire        cfg_write;
  wire        cfg_write_bad;
  wire        cfg_write_needs_unlock;
  wire        cfg_write_needs_idle;
  wire [47:0] cfg_read_value;
  wire        cfg_read_bad;
  wire [2:0]  ecc_corrected;
  wire [36:0] ecc_error_log;
  wire        ecc_error_log_read_select;
  wire [7:0]  notices_dropped;
  wire [3:0]  acks_unmatched;
  wire [9:0]  valid_count;
  wire        tables_ready;
  wire        owner_ready;

  // table clients, slot k is client k and the decoder is the last
  wire [2*CHANNELS-1:0]  client_head;
  wire [7*CHANNELS-1:0]  client_host_extent;
  wire [CHANNELS-1:0]    lease_rd_req;
  /* verilator lint_off UNUSEDSIGNAL */
  // The decoder keeps no gated registers, so it needs no early read pulse.
  wire [CHANNELS-1:0]    lease_rd_early;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [CHANNELS-1:0]    lease_rd_done;
  wire [63:0]            lease_rdata;
  wire [CHANNELS-1:0]    lease_wr_req;
  wire [64*CHANNELS-1:0] lease_wr_data;
  wire [CHANNELS-1:0]    lease_wr_done;
  wire [CHANNELS-1:0]    notice_req;
  wire [CHANNELS-1:0]    notice_grant;
  wire [4*CHANNELS-1:0]  notice_gnt;
  wire [23:0]            notice_tag;
  wire                   notice_pushed;
  wire [3:0]             head_ready;
  wire [3:0]             ack_valid;
  wire [95:0]            ack_tag_slots;
  wire [4*SLOTS-1:0]     ack_match;
  wire [CHANNELS-1:0]    owner_req;
  wire [CHANNELS-1:0]    owner_we;
  wire [10*CHANNELS-1:0] owner_addr;
  wire [32*CHANNELS-1:0] owner_wdata;
  wire [CHANNELS-1:0]    owner_done;
  wire [31:0]            owner_rdata;

  // slots
  wire [SLOTS-1:0]    slot_start;
  wire                start_revoke;
  wire [7:0]          start_id;
  wire [9:0]          start_source;
  wire [9:0]          start_destination;
  wire [47:0]         start_expiry;
  wire [1:0]          start_head;
  wire [6:0]          start_host_extent;
  wire [SLOTS-1:0]    slot_busy;
  wire [10*SLOTS-1:0] held_source;
  wire [10*SLOTS-1:0] held_destination;
  wire [SLOTS-1:0]    holder_hit;
  wire [SLOTS-1:0]    slot_rsp_valid;
  wire [64*SLOTS-1:0] slot_rsp_header;
  wire [SLOTS-1:0]    slot_rsp_taken;

  // copy engine control
  wire        copy_start;
  wire [37:0] copy_source;
  wire [37:0] copy_destination;
  wire        copy_busy;
  wire        copy_done;
  wire [1:0]  copy_result;

  wire lease_ready;

  assign tables_ready = lease_ready;

  rme_cmd_decoder #(
    .SLOTS(SLOTS)
  ) u_cmd (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_ready(cmd_in_ready),
    .cmd_in_data(cmd_in_data),
    .cmd_in_last(cmd_in_last),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_ready(cmd_out_ready),
    .cmd_out_data(cmd_out_data),
    .cmd_out_last(cmd_out_last),
    .tables_ready(tables_ready),
    .cfg_address(cfg_address),
    .cfg_value(cfg_value),
    .cfg_write(cfg_write),
    .cfg_write_bad(cfg_write_bad),
    .cfg_write_needs_unlock(cfg_write_needs_unlock),
    .cfg_write_needs_idle(cfg_write_needs_idle),
    .cfg_read_value(cfg_read_value),
    .cfg_read_bad(cfg_read_bad),
    .error_log(ecc_error_log),
    .error_log_read_select(ecc_error_log_read_select),
    .time_now(time_now),
    .time_minus_guard(time_minus_guard),
    .lease_head(client_head[2*SLOTS +: 2]),
    .lease_host_extent(client_host_extent[7*SLOTS +: 7]),
    .lease_rd_req(lease_rd_req[SLOTS]),
    .lease_rd_done(lease_rd_done[SLOTS]),
    .lease_rdata(lease_rdata),
    .lease_wr_req(lease_wr_req[SLOTS]),
    .lease_wr_data(lease_wr_data[64*SLOTS +: 64]),
    .lease_wr_done(lease_wr_done[SLOTS]),
    .notice_req(notice_req[SLOTS]),
    .notice_gnt(|notice_gnt[4*SLOTS +: 4]),
    .valid_count(valid_count),
    .owner_req(owner_req[SLOTS]),
    .owner_we(owner_we[SLOTS]),
    .owner_addr(owner_addr[10*SLOTS +: 10]),
    .owner_wdata(owner_wdata[32*SLOTS +: 32]),
    .owner_done(owner_done[SLOTS]),
    .owner_rdata(owner_rdata),
    .slot_busy(slot_busy),
    .held_source(held_source),
    .held_destination(held_destination),
    .holder_hit(holder_hit),
    .slot_start(slot_start),
    .start_revoke(start_revoke),
    .start_id(start_id),
    .start_source(start_source),
    .start_destination(start_destination),
    .start_expiry(start_expiry),
    .start_head(start_head),
    .start_host_extent(start_host_extent),
    .slot_rsp_valid(slot_rsp_valid),
    .slot_rsp_header(slot_rsp_header),
    .slot_rsp_taken(slot_rsp_taken)
  );

  assign notice_grant[SLOTS] = 1'b1;

  rme_config #(
    .SLOTS(SLOTS)
  ) u_config (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .address(cfg_address),
    .write_value(cfg_value),
    .write(cfg_write),
    .write_bad(cfg_write_bad),
    .write_needs_unlock(cfg_write_needs_unlock),
    .write_needs_idle(cfg_write_needs_idle),
    .read_value(cfg_read_value),
    .read_bad(cfg_read_bad),
    .time_now(time_now),
    .time_set(time_set),
    .extent_shift(extent_shift),
    .guard(guard),
    .guard_set(guard_set),
    .burst_beats(burst_beats),
    .window_base(window_base),
    .ecc_corrected(ecc_corrected),
    .notices_dropped(notices_dropped),
    .acks_unmatched(acks_unmatched)
  );

  rme_time_base u_time (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .set(time_set),
    .set_value(cfg_value),
    .guard(guard),
    .time_now(time_now),
    .time_minus_guard(time_minus_guard),
    .time_gray(time_gray)
  );

  rme_owner_table #(
    .CLIENTS(CHANNELS)
  ) u_owner (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .req(owner_req),
    .we(owner_we),
    .addr(owner_addr),
    .wdata(owner_wdata),
    .done(owner_done),
    .rdata(owner_rdata),
    .ready(owner_ready)
  );

  rme_sequencer #(
    .SLOTS(SLOTS)
  ) u_seq (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(slot_start),
    .start_revoke(start_revoke),
    .start_id(start_id),
    .start_source(start_source),
    .start_destination(start_destination),
    .start_expiry(start_expiry),
    .start_head(start_head),
    .start_host_extent(start_host_extent),
    .busy(slot_busy),
    .held_source(held_source),
    .held_destination(held_destination),
    .holder_hit(holder_hit),
    .head(client_head[2*SLOTS-1:0]),
    .host_extent(client_host_extent[7*SLOTS-1:0]),
    .owner_req(owner_req[SLOTS-1:0]),
    .owner_we(owner_we[SLOTS-1:0]),
    .owner_addr(owner_addr[10*SLOTS-1:0]),
    .owner_wdata(owner_wdata[32*SLOTS-1:0]),
    .owner_done(owner_done[SLOTS-1:0]),
    .owner_rdata(owner_rdata),
    .lease_rd_req(lease_rd_req[SLOTS-1:0]),
    .lease_rd_early(lease_rd_early[SLOTS-1:0]),
    .lease_rd_done(lease_rd_done[SLOTS-1:0]),
    .lease_rdata(lease_rdata),
    .lease_wr_req(lease_wr_req[SLOTS-1:0]),
    .lease_wr_data(lease_wr_data[64*SLOTS-1:0]),
    .lease_wr_done(lease_wr_done[SLOTS-1:0]),
    .notice_req(notice_req[SLOTS-1:0]),
    .notice_grant(notice_grant[SLOTS-1:0]),
    .notice_gnt(notice_gnt[4*SLOTS-1:0]),
    .notice_tag(notice_tag),
    .notice_pushed(notice_pushed),
    .head_up(head_ready),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag_slots),
    .ack_match(ack_match),
    .time_now(time_now),
    .time_minus_guard(time_minus_guard),
    .guard(guard),
    .guard_set(guard_set),
    .extent_shift(extent_shift),
    .copy_start(copy_start),
    .copy_source(copy_source),
    .copy_destination(copy_destination),
    .copy_busy(copy_busy),
    .copy_done(copy_done),
    .copy_result(copy_result),
    .rsp_valid(slot_rsp_valid),
    .rsp_header(slot_rsp_header),
    .rsp_taken(slot_rsp_taken)
  );

  rme_lease_store #(
    .SLOTS(SLOTS)
  ) u_leases (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .owner_ready(owner_ready),
    .ready(lease_ready),
    .head_up(head_up),
    .head_ready(head_ready),
    .head_confirm(head_confirm),
    .lease_we(lease_we),
    .lease_waddr(lease_waddr),
    .lease_wdata(lease_wdata),
    .fence_req(fence_req),
    .fence_index(fence_index),
    .fence_ack(fence_ack),
    .notice_push(notice_push),
    .notice_data(notice_data),
    .notice_dropped(notice_dropped),
    .notice_accepted(notice_accepted),
    .ack_tag_valid(ack_tag_valid),
    .ack_tag(ack_tag),
    .client_head(client_head),
    .client_host_extent(client_host_extent),
    .read_req(lease_rd_req),
    .read_early(lease_rd_early),
    .read_done(lease_rd_done),
    .read_data(lease_rdata),
    .write_req(lease_wr_req),
    .write_data(lease_wr_data),
    .write_done(lease_wr_done),
    .notice_req(notice_req),
    .notice_grant(notice_grant),
    .notice_gnt(notice_gnt),
    .notice_tag(notice_tag),
    .notice_pushed(notice_pushed),
    .ack_valid(ack_valid),
    .ack_tag_out(ack_tag_slots),
    .ack_match(ack_match),
    .notices_dropped(notices_dropped),
    .acks_unmatched(acks_unmatched),
    .valid_count(valid_count)
  );

  rme_copy_engine u_copy (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .start(copy_start),
    .src_addr(copy_source),
    .dst_addr(copy_destination),
    .extent_shift(extent_shift),
    .burst_beats(burst_beats),
    .busy(copy_busy),
    .done(copy_done),
    .result(copy_result),
    .ecc_corrected(ecc_corrected),
    .error_log(ecc_error_log),
    .error_log_read_select(ecc_error_log_read_select),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wuser(m_axi_wuser),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .ruser(m_axi_ruser),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

endmodule
