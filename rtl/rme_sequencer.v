// Remap sequencer: the slots, the copy queue and the copy engine start. Slots
// whose waits end join the queue in the order their waits ended, those that
// end in one cycle in slot order, and an age matrix keeps that order. We also
// turn the heads of the expiry check for all slots together and keep the time
// snapshot that they compare against. After a core reset no copy starts before
// the time base has reached twice the guard band.
module rme_sequencer #(
  parameter SLOTS = 8
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  // start from the decoder
  input  [SLOTS-1:0]      start,
  input                   start_revoke,
  input  [7:0]            start_id,
  input  [9:0]            start_source,
  input  [9:0]            start_destination,
  input  [47:0]           start_expiry,
  input  [1:0]            start_head,
  input  [6:0]            start_host_extent,

  output [SLOTS-1:0]      busy,
  output [10*SLOTS-1:0]   held_source,
  output [10*SLOTS-1:0]   held_destination,
  output [SLOTS-1:0]      holder_hit,

  // table requests
  output [2*SLOTS-1:0]    head,
  output [7*SLOTS-1:0]    host_extent,
  output [SLOTS-1:0]      owner_req,
  output [SLOTS-1:0]      owner_we,
  output [10*SLOTS-1:0]   owner_addr,
  output [32*SLOTS-1:0]   owner_wdata,
  input  [SLOTS-1:0]      owner_done,
  input  [31:0]           owner_rdata,
  output [SLOTS-1:0]      lease_rd_req,
  input  [SLOTS-1:0]      lease_rd_early,
  input  [SLOTS-1:0]      lease_rd_done,
  input  [63:0]           lease_rdata,
  output [SLOTS-1:0]      lease_wr_req,
  output [64*SLOTS-1:0]   lease_wr_data,
  input  [SLOTS-1:0]      lease_wr_done,
  output [SLOTS-1:0]      notice_req,
  output [SLOTS-1:0]      notice_grant,
  input  [4*SLOTS-1:0]    notice_gnt,
  input  [23:0]           notice_tag,
  input                   notice_pushed,
  input  [3:0]            head_up,
  input  [3:0]            ack_valid,
  input  [95:0]           ack_tag,
  output [4*SLOTS-1:0]    ack_match,

  // time and configuration
  input  [47:0]           time_now,
  input  [47:0]           time_minus_guard,
  input  [31:0]           guard,
  input                   guard_set,
  input  [4:0]            extent_shift,

  // copy engine
  output                  copy_start,
  output [37:0]           copy_source,
  output [37:0]           copy_destination,
  input                   copy_busy,
  input                   copy_done,
  input  [1:0]            copy_result,

  // responses
  output [SLOTS-1:0]      rsp_valid,
  output [64*SLOTS-1:0]   rsp_header,
  input  [SLOTS-1:0]      rsp_taken
);

  // expiry check rotation
  reg [1:0]  check_head;
  reg [47:0] check_time;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_head <= 2'd0;
      check_time <= 48'd0;
    end else begin
      check_head <= check_head + 2'd1;
      if (check_head == 2'd3)
        check_time <= time_minus_guard;
    end
  end

  // Copy start after a core reset. A host access translated before the reset
  // can still be in flight for two guard bands, and the owner table no longer
  // names it. GUARD is 0 out of reset, so a GUARD write starts the wait again.
  reg time_reached;
  reg copy_allowed;

  always @(posedge clk) begin
    if (!rst_n) begin
      time_reached <= 1'b0;
      copy_allowed <= 1'b0;
    end else begin
      time_reached <= !guard_set && ((time_now[47:33] != 15'd0) || (time_now[32:0] >= {guard, 1'b0}));
      copy_allowed <= !guard_set && (copy_allowed || time_reached);
    end
  end

  // copy queue
  wire [SLOTS-1:0] copy_ready;
  reg  [SLOTS-1:0] queued;
  reg  [SLOTS-1:0] selected;
  reg              copy_active;
  reg  [1:0]       start_pending;
  reg              copy_start_r;
  reg  [9:0]       source_extent;
  reg  [9:0]       destination_extent;
  reg  [37:0]      source_address;
  reg  [37:0]      destination_address;

  wire [SLOTS-1:0] entering;
  wire [SLOTS-1:0] oldest;

  assign entering = copy_ready & ~queued;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : age
      reg [SLOTS-1:0] older;

      // lower slots entering together count as older
      wire [SLOTS-1:0] lower;

      assign lower = (1 << slot) - 1;

      // A slot that enters is younger than every slot already queued, so
      // its bit is cleared in their rows. A bit left from an earlier visit
      // would make two slots older than each other, and neither would go.
      always @(posedge clk) begin
        if (entering[slot])
          older <= queued | (entering & lower);
        else
          older <= older & ~entering;
      end

      assign oldest[slot] = queued[slot] && ((older & queued) == {SLOTS{1'b0}});
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= {SLOTS{1'b0}};
      selected <= {SLOTS{1'b0}};
      copy_active <= 1'b0;
      start_pending <= 2'd0;
      copy_start_r <= 1'b0;
    end else begin
      queued <= copy_ready & ~selected;
      start_pending <= {start_pending[0], 1'b0};
      copy_start_r <= start_pending[1];
      if (!copy_active && !copy_busy && copy_allowed && (|oldest)) begin
        selected <= oldest;
        copy_active <= 1'b1;
        start_pending[0] <= 1'b1;
      end
      if (copy_done) begin
        copy_active <= 1'b0;
        selected <= {SLOTS{1'b0}};
      end
    end
  end

  // Copy addresses, two register stages after the selection. The start
  // pulse is delayed to match.
  reg [9:0] source_mux;
  reg [9:0] destination_mux;
  integer   index;

  always @(*) begin
    source_mux = 10'd0;
    destination_mux = 10'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      source_mux = source_mux | (held_source[10*index +: 10] & {10{selected[index]}});
      destination_mux = destination_mux | (held_destination[10*index +: 10] & {10{selected[index]}});
    end
  end

  always @(posedge clk) begin
    source_extent <= source_mux;
    destination_extent <= destination_mux;
    source_address <= {28'd0, source_extent} << extent_shift;
    destination_address <= {28'd0, destination_extent} << extent_shift;
  end

  assign copy_start = copy_start_r;
  assign copy_source = source_address;
  assign copy_destination = destination_address;

  // slots
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
      rme_slot #(
        .INDEX(slot)
      ) u_slot (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(start[slot]),
        .start_revoke(start_revoke),
        .start_id(start_id),
        .start_source(start_source),
        .start_destination(start_destination),
        .start_expiry(start_expiry),
        .start_head(start_head),
        .start_host_extent(start_host_extent),
        .busy(busy[slot]),
        .held_source(held_source[10*slot +: 10]),
        .held_destination(held_destination[10*slot +: 10]),
        .holder_hit(holder_hit[slot]),
        .head(head[2*slot +: 2]),
        .host_extent(host_extent[7*slot +: 7]),
        .owner_req(owner_req[slot]),
        .owner_we(owner_we[slot]),
        .owner_addr(owner_addr[10*slot +: 10]),
        .owner_wdata(owner_wdata[32*slot +: 32]),
        .owner_done(owner_done[slot]),
        .owner_rdata(owner_rdata),
        .lease_rd_req(lease_rd_req[slot]),
        .lease_rd_early(lease_rd_early[slot]),
        .lease_rd_done(lease_rd_done[slot]),
        .lease_rdata(lease_rdata),
        .lease_wr_req(lease_wr_req[slot]),
        .lease_wr_data(lease_wr_data[64*slot +: 64]),
        .lease_wr_done(lease_wr_done[slot]),
        .notice_req(notice_req[slot]),
        .notice_grant(notice_grant[slot]),
        .notice_gnt(notice_gnt[4*slot +: 4]),
        .notice_tag(notice_tag),
        .notice_pushed(notice_pushed),
        .head_up(head_up),
        .ack_valid(ack_valid),
        .ack_tag(ack_tag),
        .ack_match(ack_match[4*slot +: 4]),
        .check_time(check_time),
        .check_head(check_head),
        .check_last(check_head == 2'd0),
        .copy_ready(copy_ready[slot]),
        .copy_start(selected[slot]),
        .copy_done(copy_done && selected[slot]),
        .copy_result(copy_result),
        .rsp_valid(rsp_valid[slot]),
        .rsp_header(rsp_header[64*slot +: 64]),
        .rsp_taken(rsp_taken[slot])
      );
    end
  endgenerate

endmodule
