// Command decoder. Beats enter a two-entry skid at the port, and we take one
// packet at a time and make its checks in the order of the status codes,
// spread over several cycles because commands are rare. Reads, configuration
// writes and grants are answered at once, while revokes and remaps go to a free
// slot that answers when it completes. After a core reset the beats up to the
// first last are discarded.
module rme_cmd_decoder #(
  parameter SLOTS = 8
) (
  input                  clk,
  input                  rst_n,

  // command port
  input                  cmd_in_valid,
  output                 cmd_in_ready,
  input  [63:0]          cmd_in_data,
  input                  cmd_in_last,
  output                 cmd_out_valid,
  input                  cmd_out_ready,
  output [63:0]          cmd_out_data,
  output                 cmd_out_last,

  input                  tables_ready,

  // configuration
  output [15:0]          cfg_address,
  output [47:0]          cfg_value,
  output                 cfg_write,
  input                  cfg_write_bad,
  input                  cfg_write_needs_unlock,
  input                  cfg_write_needs_idle,
  input  [47:0]          cfg_read_value,
  input                  cfg_read_bad,
  input  [36:0]          error_log,
  output                 error_log_read_select,
  input  [47:0]          time_now,
  input  [47:0]          time_minus_guard,

  // lease store
  output [1:0]           lease_head,
  output [6:0]           lease_host_extent,
  output                 lease_rd_req,
  input                  lease_rd_done,
  input  [63:0]          lease_rdata,
  output                 lease_wr_req,
  output [63:0]          lease_wr_data,
  input                  lease_wr_done,
  output                 notice_req,
  input                  notice_gnt,
  input  [9:0]           valid_count,

  // owner table
  output                 owner_req,
  output                 owner_we,
  output [9:0]           owner_addr,
  output [31:0]          owner_wdata,
  input                  owner_done,
  input  [31:0]          owner_rdata,

  // slots
  input  [SLOTS-1:0]     slot_busy,
  input  [10*SLOTS-1:0]  held_source,
  input  [10*SLOTS-1:0]  held_destination,
  input  [SLOTS-1:0]     holder_hit,
  output [SLOTS-1:0]     slot_start,
  output                 start_revoke,
  output [7:0]           start_id,
  output [9:0]           start_source,
  output [9:0]           start_destination,
  output [47:0]          start_expiry,
  output [1:0]           start_head,
  output [6:0]           start_host_extent,
  input  [SLOTS-1:0]     slot_rsp_valid,
  input  [64*SLOTS-1:0]  slot_rsp_header,
  output [SLOTS-1:0]     slot_rsp_taken
);

  localparam [7:0] OPCODE_CFG_WRITE = 8'h01;
  localparam [7:0] OPCODE_CFG_READ = 8'h02;
  localparam [7:0] OPCODE_LEASE_READ = 8'h03;
  localparam [7:0] OPCODE_OWNER_READ = 8'h04;
  localparam [7:0] OPCODE_STATUS = 8'h05;
  localparam [7:0] OPCODE_GRANT = 8'h10;
  localparam [7:0] OPCODE_REVOKE = 8'h11;
  localparam [7:0] OPCODE_REMAP = 8'h12;

  localparam [7:0] STATUS_OK = 8'h00;
  localparam [7:0] STATUS_BAD_OPCODE = 8'h01;
  localparam [7:0] STATUS_BAD_LENGTH = 8'h02;
  localparam [7:0] STATUS_BAD_ARG = 8'h03;
  localparam [7:0] STATUS_LOCKED = 8'h04;
  localparam [7:0] STATUS_BUSY = 8'h05;
  localparam [7:0] STATUS_NO_SLOT = 8'h06;
  localparam [7:0] STATUS_CONFLICT = 8'h07;
  localparam [7:0] STATUS_NO_LEASE = 8'h09;
  localparam [7:0] STATUS_RESET_DISCARD = 8'h0C;

  localparam integer SLOT_LAST_VALUE = SLOTS - 1;
  localparam [3:0] SLOT_LAST = SLOT_LAST_VALUE[3:0];

  localparam STATE_HEADER = 5'd0;
  localparam STATE_PAYLOAD = 5'd1;
  localparam STATE_DRAIN = 5'd2;
  localparam STATE_EXECUTE = 5'd3;
  localparam STATE_RESPOND = 5'd4;
  localparam STATE_CFG_HOLD = 5'd5;
  localparam STATE_LEASE_READ = 5'd6;
  localparam STATE_OWNER_BUSY = 5'd7;
  localparam STATE_OWNER_READ = 5'd8;
  localparam STATE_GRANT_RANGE = 5'd9;
  localparam STATE_GRANT_LEASE = 5'd10;
  localparam STATE_GRANT_BUSY_NEW = 5'd11;
  localparam STATE_GRANT_BUSY_OLD = 5'd12;
  localparam STATE_GRANT_OWNER = 5'd13;
  localparam STATE_GRANT_OTHER = 5'd14;
  localparam STATE_GRANT_WRITE = 5'd15;
  localparam STATE_GRANT_SET_OWNER = 5'd16;
  localparam STATE_GRANT_OLD_READ = 5'd17;
  localparam STATE_GRANT_OLD_WRITE = 5'd18;
  localparam STATE_GRANT_NOTICE = 5'd19;
  localparam STATE_REVOKE_LEASE = 5'd20;
  localparam STATE_REVOKE_CHECK = 5'd21;
  localparam STATE_REMAP_RANGE = 5'd22;
  localparam STATE_REMAP_BUSY = 5'd23;

  // input skid
  reg [64:0] entry0;
  reg [64:0] entry1;
  reg        write_pointer;
  reg        read_pointer;
  reg [1:0]  count;
  reg        in_ready;

  wire        push;
  wire        pop;
  wire        beat_valid;
  wire [63:0] beat;
  wire        beat_last;
  wire [1:0]  count_next;

  assign push = cmd_in_valid && cmd_in_ready;
  assign beat_valid = (count != 2'd0);
  assign {beat_last, beat} = read_pointer ? entry1 : entry0;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (push && !write_pointer)
      entry0 <= {cmd_in_last, cmd_in_data};
    if (push && write_pointer)
      entry1 <= {cmd_in_last, cmd_in_data};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_ready <= tables_ready && (count_next != 2'd2);
    end
  end

  assign cmd_in_ready = in_ready && rst_n;

  // packet registers
  reg [4:0]  state;
  reg        settle;
  reg        discard;
  reg [7:0]  opcode;
  reg [7:0]  id;
  reg [1:0]  head;
  reg [6:0]  host_extent;
  reg        write_permission;
  reg        read_permission;
  reg [9:0]  extent_a;
  reg [15:0] register_address;
  reg [47:0] payload;
  reg [7:0]  status;
  reg        has_data;
  reg [63:0] data;
  reg [31:0] owner_entry;
  reg        cfg_write_r;

  wire [9:0] extent_b;

  assign extent_b = register_address[9:0];

  // opcode classes
  wire header_known;
  wire header_two_beats;

  assign header_known = (beat[63:56] == OPCODE_CFG_WRITE) || (beat[63:56] == OPCODE_CFG_READ)
                        || (beat[63:56] == OPCODE_LEASE_READ) || (beat[63:56] == OPCODE_OWNER_READ)
                        || (beat[63:56] == OPCODE_STATUS) || (beat[63:56] == OPCODE_GRANT)
                        || (beat[63:56] == OPCODE_REVOKE) || (beat[63:56] == OPCODE_REMAP);
  assign header_two_beats = (beat[63:56] == OPCODE_CFG_WRITE) || (beat[63:56] == OPCODE_GRANT)
                            || (beat[63:56] == OPCODE_REMAP);

  assign pop = beat_valid && ((state == STATE_HEADER) || (state == STATE_PAYLOAD) || (state == STATE_DRAIN));

  // Extent check against the slots. The compare is registered, so a result
  // is used two cycles after check_extent is loaded.
  reg [9:0] check_extent;
  reg       busy_hit;

  reg [SLOTS-1:0] hit;
  integer         index;

  always @(*) begin
    for (index = 0; index < SLOTS; index = index + 1)
      hit[index] = slot_busy[index] && ((held_source[10*index +: 10] == check_extent)
                                        || (held_destination[10*index +: 10] == check_extent));
  end

  always @(posedge clk) begin
    busy_hit <= |hit;
  end

  // Saved holders. Each slot reports, registered, whether it has invalidated
  // the lease of this command's head and host extent and has not answered
  // yet. We collect the hits from the start of the command on, so a slot that
  // rewrites the lease and frees itself between our lease read and the
  // decision still gives BUSY.
  reg holder_busy;

  always @(posedge clk) begin
    if (!rst_n || (state == STATE_EXECUTE))
      holder_busy <= 1'b0;
    else
      holder_busy <= holder_busy || (|holder_hit);
  end

  // Expiry arithmetic, also registered
  reg  [47:0] operand_a;
  reg  [47:0] operand_b;
  reg  [47:0] difference;

  wire        expiry_in_range;
  wire        lease_held;

  always @(posedge clk) begin
    difference <= operand_a - operand_b;
  end

  assign expiry_in_range = !difference[47] && (difference[46] ? (difference[45:0] == 46'd0)
                                                              : (difference[45:0] != 46'd0));
  // A lease is released once T has reached its expiry plus the guard band,
  // the test that ends a slot's wait: (T - GUARD) - expiry below 2^47.
  assign lease_held = difference[47];

  // free slot
  wire [SLOTS-1:0] free;
  wire [SLOTS-1:0] free_pick;
  wire             no_slot;

  assign free = ~slot_busy;
  assign free_pick = free & ~(free - {{(SLOTS-1){1'b0}}, 1'b1});
  assign no_slot = (free == {SLOTS{1'b0}});

  // lease fields of the entry read last
  wire       old_valid;
  wire [9:0] old_extent;
  wire [7:0] other_byte;
  wire       other_named;
  wire       unlocked;

  assign old_valid = data[60];
  assign old_extent = data[57:48];
  assign other_byte = owner_entry[8*head +: 8];
  assign other_named = other_byte[7] && (other_byte[6:0] != host_extent);
  assign unlocked = (valid_count == 10'd0) && (slot_busy == {SLOTS{1'b0}});

  // slot start
  reg [SLOTS-1:0] start_r;
  reg             start_revoke_r;
  reg [9:0]       start_source_r;
  reg [9:0]       start_destination_r;

  // sequencing
  reg [15:0] busy_word;

  always @(*) begin
    busy_word = 16'd0;
    busy_word[SLOTS-1:0] = slot_busy;
  end

  wire decoder_taken;

  // ECC_ERROR_ADDRESS read
  localparam [15:0] ADDRESS_ECC_ERROR_ADDRESS = 16'h0021;

  wire error_log_read = (state == STATE_EXECUTE) && (opcode == OPCODE_CFG_READ)
                        && (register_address == ADDRESS_ECC_ERROR_ADDRESS);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      settle <= 1'b0;
      discard <= 1'b1;
      status <= STATUS_OK;
      has_data <= 1'b0;
      cfg_write_r <= 1'b0;
      start_r <= {SLOTS{1'b0}};
      start_revoke_r <= 1'b0;
    end else begin
      settle <= 1'b0;
      cfg_write_r <= 1'b0;
      start_r <= {SLOTS{1'b0}};

      case (state)
        // packet intake
        STATE_HEADER: begin
          has_data <= 1'b0;
          if (beat_valid) begin
            if (discard) begin
              status <= STATUS_RESET_DISCARD;
              discard <= !beat_last;
              state <= beat_last ? STATE_RESPOND : STATE_DRAIN;
            end else if (!header_known) begin
              status <= STATUS_BAD_OPCODE;
              state <= beat_last ? STATE_RESPOND : STATE_DRAIN;
            end else if (header_two_beats) begin
              status <= STATUS_BAD_LENGTH;
              state <= beat_last ? STATE_RESPOND : STATE_PAYLOAD;
            end else begin
              status <= STATUS_BAD_LENGTH;
              state <= beat_last ? STATE_EXECUTE : STATE_DRAIN;
            end
          end
        end
        STATE_PAYLOAD: begin
          if (beat_valid)
            state <= beat_last ? STATE_EXECUTE : STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (beat_valid && beat_last) begin
            discard <= 1'b0;
            state <= STATE_RESPOND;
          end
        end

        STATE_EXECUTE: begin
          status <= STATUS_OK;
          settle <= 1'b1;
          case (opcode)
            OPCODE_CFG_WRITE: begin
              if (cfg_write_bad) begin
                status <= STATUS_BAD_ARG;
                state <= STATE_RESPOND;
              end else if ((cfg_write_needs_unlock && !unlocked) || (cfg_write_needs_idle && (|slot_busy))) begin
                status <= STATUS_LOCKED;
                state <= STATE_RESPOND;
              end else begin
                cfg_write_r <= 1'b1;
                state <= STATE_CFG_HOLD;
              end
            end
            OPCODE_CFG_READ: begin
              data <= {16'd0, cfg_read_value};
              has_data <= !cfg_read_bad;
              status <= cfg_read_bad ? STATUS_BAD_ARG : STATUS_OK;
              state <= STATE_RESPOND;
            end
            OPCODE_LEASE_READ: begin
              state <= STATE_LEASE_READ;
            end
            OPCODE_OWNER_READ: begin
              check_extent <= extent_a;
              state <= STATE_OWNER_BUSY;
            end
            OPCODE_STATUS: begin
              data <= {32'd0, SLOT_LAST, 2'd0, valid_count, busy_word};
              has_data <= 1'b1;
              state <= STATE_RESPOND;
            end
            OPCODE_GRANT: begin
              operand_a <= payload;
              operand_b <= time_now;
              state <= STATE_GRANT_RANGE;
            end
            OPCODE_REVOKE: begin
              state <= STATE_REVOKE_LEASE;
            end
            default: begin
              operand_a <= payload;
              operand_b <= time_now;
              check_extent <= extent_a;
              state <= STATE_REMAP_RANGE;
            end
          endcase
        end

        STATE_CFG_HOLD: begin
          if (!settle)
            state <= STATE_RESPOND;
        end

        // reads
        STATE_LEASE_READ: begin
          if (lease_rd_done) begin
            data <= lease_rdata;
            has_data <= 1'b1;
            state <= STATE_RESPOND;
          end
        end
        STATE_OWNER_BUSY: begin
          if (!settle) begin
            if (busy_hit) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_OWNER_READ;
            end
          end
        end
        STATE_OWNER_READ: begin
          if (owner_done) begin
            data <= {32'd0, owner_rdata};
            has_data <= 1'b1;
            state <= STATE_RESPOND;
          end
        end

        // grant checks
        STATE_GRANT_RANGE: begin
          if (!settle) begin
            if (!expiry_in_range) begin
              status <= STATUS_BAD_ARG;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_GRANT_LEASE;
            end
          end
        end
        STATE_GRANT_LEASE: begin
          if (lease_rd_done) begin
            data <= lease_rdata;
            check_extent <= extent_a;
            operand_a <= time_minus_guard;
            operand_b <= lease_rdata[47:0];
            settle <= 1'b1;
            state <= STATE_GRANT_BUSY_NEW;
          end
        end
        STATE_GRANT_BUSY_NEW: begin
          if (!settle) begin
            if (busy_hit) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else begin
              check_extent <= old_extent;
              settle <= 1'b1;
              state <= STATE_GRANT_BUSY_OLD;
            end
          end
        end
        STATE_GRANT_BUSY_OLD: begin
          if (!settle) begin
            if ((old_valid && busy_hit) || holder_busy) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else if (old_valid && lease_held && (old_extent != extent_a)) begin
              status <= STATUS_CONFLICT;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_GRANT_OWNER;
            end
          end
        end
        STATE_GRANT_OWNER: begin
          if (owner_done) begin
            owner_entry <= owner_rdata;
            state <= STATE_GRANT_OTHER;
          end
        end
        STATE_GRANT_OTHER: begin
          if (!other_named) begin
            state <= STATE_GRANT_WRITE;
          end else if (lease_rd_done) begin
            if (lease_rdata[60] && (lease_rdata[57:48] == extent_a)) begin
              status <= STATUS_CONFLICT;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_GRANT_WRITE;
            end
          end
        end

        // grant updates
        STATE_GRANT_WRITE: begin
          if (lease_wr_done)
            state <= STATE_GRANT_SET_OWNER;
        end
        STATE_GRANT_SET_OWNER: begin
          if (owner_done)
            state <= (old_valid && (old_extent != extent_a)) ? STATE_GRANT_OLD_READ : STATE_GRANT_NOTICE;
        end
        STATE_GRANT_OLD_READ: begin
          if (owner_done) begin
            owner_entry <= owner_rdata;
            state <= STATE_GRANT_OLD_WRITE;
          end
        end
        STATE_GRANT_OLD_WRITE: begin
          if ((other_byte != {1'b1, host_extent}) || owner_done)
            state <= STATE_GRANT_NOTICE;
        end
        STATE_GRANT_NOTICE: begin
          if (notice_gnt)
            state <= STATE_RESPOND;
        end

        // revoke
        STATE_REVOKE_LEASE: begin
          if (lease_rd_done) begin
            data <= lease_rdata;
            check_extent <= lease_rdata[57:48];
            settle <= 1'b1;
            state <= STATE_REVOKE_CHECK;
          end
        end
        STATE_REVOKE_CHECK: begin
          if (!settle) begin
            if ((old_valid && busy_hit) || holder_busy) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else if (no_slot) begin
              status <= STATUS_NO_SLOT;
              state <= STATE_RESPOND;
            end else if (!old_valid) begin
              status <= STATUS_NO_LEASE;
              state <= STATE_RESPOND;
            end else begin
              start_r <= free_pick;
              start_revoke_r <= 1'b1;
              start_source_r <= old_extent;
              start_destination_r <= old_extent;
              state <= STATE_HEADER;
            end
          end
        end

        // remap
        STATE_REMAP_RANGE: begin
          if (!settle) begin
            if ((extent_a == extent_b) || !expiry_in_range) begin
              status <= STATUS_BAD_ARG;
              state <= STATE_RESPOND;
            end else if (busy_hit) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else begin
              check_extent <= extent_b;
              settle <= 1'b1;
              state <= STATE_REMAP_BUSY;
            end
          end
        end
        STATE_REMAP_BUSY: begin
          if (!settle) begin
            if (busy_hit) begin
              status <= STATUS_BUSY;
              state <= STATE_RESPOND;
            end else if (no_slot) begin
              status <= STATUS_NO_SLOT;
              state <= STATE_RESPOND;
            end else begin
              start_r <= free_pick;
              start_revoke_r <= 1'b0;
              start_source_r <= extent_a;
              start_destination_r <= extent_b;
              state <= STATE_HEADER;
            end
          end
        end

        default: begin
          if (decoder_taken)
            state <= STATE_HEADER;
        end
      endcase

      // ECC_ERROR_ADDRESS is answered here, over the configuration read,
      // so that the change to this register's next state is one select in
      // front of each bit that the read sets. The configuration block still
      // reports the address as unknown, and a write to it stays BAD_ARG.
      if (error_log_read) begin
        data[47:46] <= error_log[36:35];
        data[37:3] <= error_log[34:0];
        has_data <= 1'b1;
        status[1:0] <= 2'b00;
      end
    end
  end

  // header and payload capture
  always @(posedge clk) begin
    if (state == STATE_HEADER && beat_valid) begin
      opcode <= beat[63:56];
      id <= beat[55:48];
      head <= beat[41:40];
      host_extent <= beat[38:32];
      write_permission <= beat[29];
      read_permission <= beat[28];
      extent_a <= beat[25:16];
      register_address <= beat[15:0];
    end
    if (state == STATE_PAYLOAD && beat_valid)
      payload <= beat[47:0];
  end

  // table requests
  wire owner_old;

  assign owner_old = (state == STATE_GRANT_OLD_READ) || (state == STATE_GRANT_OLD_WRITE);

  assign lease_head = head;
  assign lease_host_extent = (state == STATE_GRANT_OTHER) ? other_byte[6:0] : host_extent;
  assign lease_rd_req = (state == STATE_LEASE_READ) || (state == STATE_GRANT_LEASE)
                        || (state == STATE_REVOKE_LEASE) || ((state == STATE_GRANT_OTHER) && other_named);
  assign lease_wr_req = (state == STATE_GRANT_WRITE);
  assign lease_wr_data = {3'b000, 1'b1, write_permission, read_permission, extent_a, payload};
  assign notice_req = (state == STATE_GRANT_NOTICE);

  // Owner byte h is set to the new host extent, or cleared in the old entry.
  wire [7:0] new_byte;

  assign new_byte = (state == STATE_GRANT_SET_OWNER) ? {1'b1, host_extent} : 8'd0;

  assign owner_req = (state == STATE_OWNER_READ) || (state == STATE_GRANT_OWNER)
                     || (state == STATE_GRANT_SET_OWNER) || (state == STATE_GRANT_OLD_READ)
                     || ((state == STATE_GRANT_OLD_WRITE) && (other_byte == {1'b1, host_extent}));
  assign owner_we = (state == STATE_GRANT_SET_OWNER) || (state == STATE_GRANT_OLD_WRITE);
  assign owner_addr = owner_old ? old_extent : extent_a;
  assign owner_wdata = {(head == 2'd3) ? new_byte : owner_entry[31:24],
                        (head == 2'd2) ? new_byte : owner_entry[23:16],
                        (head == 2'd1) ? new_byte : owner_entry[15:8],
                        (head == 2'd0) ? new_byte : owner_entry[7:0]};

  // configuration
  assign cfg_address = register_address;
  assign cfg_value = payload;
  assign cfg_write = cfg_write_r;
  assign error_log_read_select = error_log_read;

  // slot start
  assign slot_start = start_r;
  assign start_revoke = start_revoke_r;
  assign start_id = id;
  assign start_source = start_source_r;
  assign start_destination = start_destination_r;
  assign start_expiry = payload;
  assign start_head = head;
  assign start_host_extent = host_extent;

  // responses
  rme_cmd_response #(
    .SLOTS(SLOTS)
  ) u_response (
    .clk(clk),
    .rst_n(rst_n),
    .decoder_valid(state == STATE_RESPOND),
    .decoder_header({opcode, id, 40'd0, status}),
    .decoder_has_data(has_data),
    .decoder_data(data),
    .decoder_taken(decoder_taken),
    .slot_valid(slot_rsp_valid),
    .slot_header(slot_rsp_header),
    .slot_taken(slot_rsp_taken),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_ready(cmd_out_ready),
    .cmd_out_data(cmd_out_data),
    .cmd_out_last(cmd_out_last)
  );

endmodule
