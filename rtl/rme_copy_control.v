// Sequencing of one copy through the 512-beat ring of copy buffers. A read burst is requested
// whenever the ring has room for all its beats, and every beat is written into the ring as it leaves
// the check pipeline. A burst whose beats have all passed the check gets its write address, and only
// then are its beats read out of the ring into three slots ahead of the write data registers. The
// ring write always takes its buffer, so a ring read waits a cycle when both fall on one buffer.
module rme_copy_control (
  input         clk,
  input         rst_n,

  // copy request
  input         start,
  input  [37:0] src_addr,
  input  [37:0] dst_addr,
  input  [4:0]  extent_shift,
  input  [7:0]  burst_beats,
  output        busy,
  output        done,
  output [1:0]  result,
  output [2:0]  ecc_corrected,
  output [36:0] error_log,
  input         error_log_read_select,

  // AXI4 control signals
  output        awvalid,
  input         awready,
  output [37:0] awaddr,
  output [7:0]  awlen,
  output        wvalid,
  input         wready,
  output        wlast,
  input         bvalid,
  output        bready,
  input  [1:0]  bresp,
  output        arvalid,
  input         arready,
  output [37:0] araddr,
  output [7:0]  arlen,
  input         rvalid,
  output        rready,
  input  [1:0]  rresp,

  // check results of the four words, ring write stage
  input  [3:0]  corrected,
  input  [3:0]  uncorrectable,

  // drain slots and write data registers in the lanes
  output        drain_side,
  output [2:0]  slot_load,
  output [2:0]  slot_select,
  output        write_load,

  // copy buffers
  output        buffer0_enable,
  output        buffer0_write,
  output [7:0]  buffer0_address,
  output        buffer1_enable,
  output        buffer1_write,
  output [7:0]  buffer1_address
);

  localparam [1:0] RESULT_ECC = 2'd1;
  localparam [1:0] RESULT_AXI = 2'd2;

  reg         busy_q;
  reg         abort_q;
  reg [1:0]   cause_q;
  reg         done_q;
  reg [1:0]   result_q;
  reg [2:0]   ecc_q;

  reg [6:0]   burst_mask;
  reg [7:0]   burst_step;
  reg [23:0]  copy_beats;
  reg [37:0]  src_base;
  reg [37:0]  dst_base;

  wire launch = start & ~busy_q;

  // Ring positions count beats modulo 1,024. No two of them are ever more than 512 beats apart,
  // so their differences and equalities are exact. The staged request, staged write address,
  // issued write address and response positions also carry a page count above them, which
  // steps when the low part wraps, to avoid a wide adder in one cycle.
  reg  [9:0]  ar_count;
  reg  [9:0]  ar_issued;
  reg  [9:0]  fill_count;
  reg  [9:0]  commit_count;
  reg  [9:0]  aw_count;
  reg  [9:0]  aw_issued;
  reg  [9:0]  drain_count;

  // read address channel
  reg         arvalid_q;
  reg  [37:0] araddr_q;
  reg  [7:0]  arlen_q;
  reg  [13:0] ar_page;
  reg         ring_room;
  reg  [23:0] ar_stage0;
  reg  [23:0] ar_stage1;
  reg  [1:0]  ar_level;
  reg         ar_tail;
  reg         ar_front;
  reg         ar_taken;

  // The input delay of arready leaves room for nothing but the load enable of the port
  // registers. The next two bursts therefore wait in two staging entries, and the staging and
  // the counters see a burst taken by the port registers one cycle later, through ar_taken.
  // Staged bursts that were never taken are dropped on an abort.
  wire        ar_end = {ar_page, ar_count} == copy_beats;
  wire        ar_wrap = &(ar_count | {3'b000, burst_mask});
  wire [1:0]  ar_left = ar_level - {1'b0, ar_taken};
  wire        ar_head = ar_front ^ ar_taken;
  wire        ar_fresh = (ar_left != 2'd0) & ~abort_q;
  wire        ar_push = busy_q & ~abort_q & ~ar_end & ring_room & (ar_left != 2'd2);
  wire        ar_load = arready | ~arvalid_q;
  wire [23:0] ar_next = ar_head ? ar_stage1 : ar_stage0;

  // port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      ar_taken <= 1'b0;
    end else begin
      if (ar_load)
        arvalid_q <= ar_fresh;
      ar_taken <= ar_load & ar_fresh;
    end
  end

  always @(posedge clk) begin
    if (ar_load)
      araddr_q <= {src_base[37:29], src_base[28:0] | {ar_next, 5'd0}};
  end

  always @(posedge clk) begin
    if (launch)
      arlen_q <= burst_beats - 8'd1;
  end

  // staging
  always @(posedge clk) begin
    if (ar_push & ~ar_tail)
      ar_stage0 <= {ar_page, ar_count};
    if (ar_push & ar_tail)
      ar_stage1 <= {ar_page, ar_count};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_level <= 2'd0;
      ar_tail <= 1'b0;
      ar_front <= 1'b0;
    end else if (launch) begin
      ar_level <= 2'd0;
      ar_tail <= 1'b0;
      ar_front <= 1'b0;
    end else begin
      ar_level <= ar_left + {1'b0, ar_push};
      ar_tail <= ar_tail ^ ar_push;
      ar_front <= ar_head;
    end
  end

  // staged and issued positions
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_page <= 14'd0;
      ar_count <= 10'd0;
    end else if (launch) begin
      ar_page <= 14'd0;
      ar_count <= 10'd0;
    end else if (ar_push) begin
      ar_count <= ar_count + {2'd0, burst_step};
      if (ar_wrap)
        ar_page <= ar_page + 14'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      ar_issued <= 10'd0;
    else if (launch)
      ar_issued <= 10'd0;
    else if (ar_taken)
      ar_issued <= ar_issued + {2'd0, burst_step};
  end

  // Room in the ring is registered. A burst staged in this cycle is taken off the free count by
  // asking for room for two bursts, so only the late request selects between two ready results.
  wire [9:0]  ring_free = (drain_count - ar_count) ^ 10'h200;
  wire        room_one = |(ring_free & ~{3'b000, burst_mask});
  wire        room_two = |(ring_free & ~{2'b00, burst_mask, 1'b1});

  always @(posedge clk) begin
    if (!rst_n)
      ring_room <= 1'b0;
    else
      ring_room <= ar_push ? room_two : room_one;
  end

  // read data port registers
  reg         rready_q;
  reg         port_valid;
  reg  [1:0]  port_resp;

  always @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      port_valid <= rvalid & rready_q;
    end
  end

  always @(posedge clk) begin
    port_resp <= rresp;
  end

  // check pipeline, two stages behind the port registers
  reg         check1_valid;
  reg         check1_error;
  reg         check2_valid;
  reg         check2_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= port_valid & busy_q;
      check2_valid <= check1_valid;
    end
  end

  always @(posedge clk) begin
    check1_error <= port_resp != 2'b00;
    check2_error <= check1_error;
  end

  // ring write and burst commit
  wire        fill_last = &(fill_count[6:0] | ~burst_mask);
  wire        fill_ecc_error = check2_valid & (|uncorrectable);
  wire        fill_axi_error = check2_valid & check2_error;
  wire        commit = check2_valid & fill_last & ~fill_ecc_error & ~fill_axi_error & ~abort_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 10'd0;
      commit_count <= 10'd0;
    end else if (launch) begin
      fill_count <= 10'd0;
      commit_count <= 10'd0;
    end else begin
      if (check2_valid)
        fill_count <= fill_count + 10'd1;
      if (commit)
        commit_count <= commit_count + {2'd0, burst_step};
    end
  end

  // corrected words
  wire [2:0]  corrected_sum = {2'd0, corrected[0]} + {2'd0, corrected[1]} + {2'd0, corrected[2]} + {2'd0, corrected[3]};

  always @(posedge clk) begin
    if (!rst_n)
      ecc_q <= 3'd0;
    else if (check2_valid & ~check2_error & ~abort_q)
      ecc_q <= corrected_sum;
    else
      ecc_q <= 3'd0;
  end

  // Error address log. It records from the beats that the corrected-word count
  // takes, an uncorrectable word ahead of a corrected one and the lowest word
  // otherwise. Extents are aligned to their size, so the beat index fills the
  // low bits of the source base without an adder. The ring position counts
  // only 1,024 beats, so a page count above it gives the beat index.
  //
  // A double error stays recorded until the register is read, and until then
  // only another double error replaces it. The read clears the hold at the
  // edge at which the decoder takes the value, ahead of a word recorded there,
  // so that word is kept and nothing is lost.
  reg  [12:0] fill_page;
  reg  [34:0] error_address;
  reg         error_uncorrectable;
  reg         error_recorded;

  wire        error_counted = check2_valid & ~check2_error & ~abort_q;
  wire        error_any = |(corrected | uncorrectable);
  wire [3:0]  error_words = (|uncorrectable) ? uncorrectable : corrected;
  wire [1:0]  error_word = error_words[0] ? 2'd0 : error_words[1] ? 2'd1 : error_words[2] ? 2'd2 : 2'd3;
  wire [22:0] error_beat = {fill_page, fill_count};
  wire        error_held = error_uncorrectable & ~error_log_read_select;

  always @(posedge clk) begin
    if (!rst_n)
      fill_page <= 13'd0;
    else if (launch)
      fill_page <= 13'd0;
    else if (check2_valid & (&fill_count))
      fill_page <= fill_page + 13'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      error_address <= 35'd0;
      error_uncorrectable <= 1'b0;
      error_recorded <= 1'b0;
    end else if (error_counted & error_any & ~(error_held & ~|uncorrectable)) begin
      error_address <= {src_base[37:5] | {10'd0, error_beat}, error_word};
      error_uncorrectable <= |uncorrectable;
      error_recorded <= 1'b1;
    end else begin
      error_uncorrectable <= error_held;
    end
  end

  // write address channel
  reg         awvalid_q;
  reg  [37:0] awaddr_q;
  reg  [7:0]  awlen_q;
  reg  [13:0] aw_page;
  reg  [13:0] aw_issued_page;
  reg  [23:0] aw_stage0;
  reg  [23:0] aw_stage1;
  reg  [1:0]  aw_level;
  reg         aw_tail;
  reg         aw_front;
  reg         aw_taken;

  // Staged like the read address channel, so awready only loads the port registers.
  wire        aw_wrap = &(aw_count | {3'b000, burst_mask});
  wire        aw_issued_wrap = &(aw_issued | {3'b000, burst_mask});
  wire [1:0]  aw_left = aw_level - {1'b0, aw_taken};
  wire        aw_head = aw_front ^ aw_taken;
  wire        aw_fresh = (aw_left != 2'd0) & ~abort_q;
  wire        aw_push = busy_q & ~abort_q & (commit_count != aw_count) & (aw_left != 2'd2);
  wire        aw_load = awready | ~awvalid_q;
  wire [23:0] aw_next = aw_head ? aw_stage1 : aw_stage0;

  // port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      aw_taken <= 1'b0;
    end else begin
      if (aw_load)
        awvalid_q <= aw_fresh;
      aw_taken <= aw_load & aw_fresh;
    end
  end

  always @(posedge clk) begin
    if (aw_load)
      awaddr_q <= {dst_base[37:29], dst_base[28:0] | {aw_next, 5'd0}};
  end

  always @(posedge clk) begin
    if (launch)
      awlen_q <= burst_beats - 8'd1;
  end

  // staging
  always @(posedge clk) begin
    if (aw_push & ~aw_tail)
      aw_stage0 <= {aw_page, aw_count};
    if (aw_push & aw_tail)
      aw_stage1 <= {aw_page, aw_count};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_level <= 2'd0;
      aw_tail <= 1'b0;
      aw_front <= 1'b0;
    end else if (launch) begin
      aw_level <= 2'd0;
      aw_tail <= 1'b0;
      aw_front <= 1'b0;
    end else begin
      aw_level <= aw_left + {1'b0, aw_push};
      aw_tail <= aw_tail ^ aw_push;
      aw_front <= aw_head;
    end
  end

  // staged and issued positions
  always @(posedge clk) begin
    if (!rst_n) begin
      aw_page <= 14'd0;
      aw_count <= 10'd0;
    end else if (launch) begin
      aw_page <= 14'd0;
      aw_count <= 10'd0;
    end else if (aw_push) begin
      aw_count <= aw_count + {2'd0, burst_step};
      if (aw_wrap)
        aw_page <= aw_page + 14'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_issued_page <= 14'd0;
      aw_issued <= 10'd0;
    end else if (launch) begin
      aw_issued_page <= 14'd0;
      aw_issued <= 10'd0;
    end else if (aw_taken) begin
      aw_issued <= aw_issued + {2'd0, burst_step};
      if (aw_issued_wrap)
        aw_issued_page <= aw_issued_page + 14'd1;
    end
  end

  // Like the address channels, wready loads only the write data port registers and w_taken, and
  // the slot pointer and counts follow w_taken one cycle later.
  reg  [2:0]  slot_out;
  reg  [1:0]  slot_count;
  reg  [1:0]  drain_used;
  reg         w_taken;

  wire [2:0]  slot_head = w_taken ? {slot_out[1:0], slot_out[2]} : slot_out;
  wire [1:0]  slot_left = slot_count - {1'b0, w_taken};
  wire [1:0]  drain_left = drain_used - {1'b0, w_taken};

  // ring read, allowed for beats whose burst has its write address
  wire        drain_clash = check2_valid & (fill_count[0] == drain_count[0]);
  wire        drain_go = (drain_count != aw_issued) & (drain_left != 2'd3) & ~drain_clash;

  always @(posedge clk) begin
    if (!rst_n)
      drain_count <= 10'd0;
    else if (launch)
      drain_count <= 10'd0;
    else if (drain_go)
      drain_count <= drain_count + 10'd1;
  end

  reg         drain_valid;
  reg         drain_side_q;
  reg         drain_end;

  always @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= drain_go;
  end

  always @(posedge clk) begin
    drain_side_q <= drain_count[0];
    drain_end <= &(drain_count[6:0] | ~burst_mask);
  end

  // drain slots
  reg  [2:0]  slot_in;
  reg  [2:0]  slot_last;
  reg         wvalid_q;
  reg         wlast_q;

  wire        slot_ready = slot_left != 2'd0;

  assign write_load = wready | ~wvalid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_in <= 3'b001;
      slot_last <= 3'b000;
    end else if (drain_valid) begin
      slot_in <= {slot_in[1:0], slot_in[2]};
      slot_last <= (slot_last & ~slot_in) | ({3{drain_end}} & slot_in);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_out <= 3'b001;
      slot_count <= 2'd0;
      drain_used <= 2'd0;
    end else begin
      slot_out <= slot_head;
      slot_count <= slot_left + {1'b0, drain_valid};
      drain_used <= drain_left + {1'b0, drain_go};
    end
  end

  // write data port registers
  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
      w_taken <= 1'b0;
    end else begin
      if (write_load) begin
        wvalid_q <= slot_ready;
        wlast_q <= slot_ready & (|(slot_last & slot_head));
      end
      w_taken <= write_load & slot_ready;
    end
  end

  // write response port registers
  reg         bready_q;
  reg         b_valid_q;
  reg  [1:0]  b_resp_q;
  reg  [13:0] b_page;
  reg  [9:0]  b_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= bvalid & bready_q;
    end
  end

  always @(posedge clk) begin
    b_resp_q <= bresp;
  end

  wire        b_error = b_valid_q & (b_resp_q != 2'b00);

  wire        b_wrap = &(b_count | {3'b000, burst_mask});

  always @(posedge clk) begin
    if (!rst_n) begin
      b_page <= 14'd0;
      b_count <= 10'd0;
    end else if (launch) begin
      b_page <= 14'd0;
      b_count <= 10'd0;
    end else if (b_valid_q & busy_q) begin
      b_count <= b_count + {2'd0, burst_step};
      if (b_wrap)
        b_page <= b_page + 14'd1;
    end
  end

  // abort
  always @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= 1'b0;
      cause_q <= 2'd0;
    end else if (launch) begin
      abort_q <= 1'b0;
      cause_q <= 2'd0;
    end else if (busy_q & ~abort_q & (fill_axi_error | b_error)) begin
      abort_q <= 1'b1;
      cause_q <= RESULT_AXI;
    end else if (busy_q & ~abort_q & fill_ecc_error) begin
      abort_q <= 1'b1;
      cause_q <= RESULT_ECC;
    end
  end

  // An aborted copy ends once nothing is owed on any channel: every requested read beat has
  // passed the check pipeline, every write burst with an address has sent its data, and every
  // write response is in.
  wire        drained = ~arvalid_q & ~awvalid_q & (ar_issued == fill_count) & (drain_count == aw_issued) & (drain_used == 2'd0) & ~wvalid_q & ({b_page, b_count} == {aw_issued_page, aw_issued});
  wire        finish = busy_q & (({b_page, b_count} == copy_beats) | (abort_q & drained));

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      result_q <= 2'd0;
    end else begin
      done_q <= finish;
      if (launch)
        busy_q <= 1'b1;
      else if (finish)
        busy_q <= 1'b0;
      if (finish)
        result_q <= cause_q;
    end
  end

  // copy setup
  always @(posedge clk) begin
    if (!rst_n) begin
      burst_mask <= 7'd0;
      burst_step <= 8'd1;
    end else if (launch) begin
      burst_mask <= burst_beats[6:0] - 7'd1;
      burst_step <= burst_beats;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      copy_beats <= 24'd1 << (extent_shift - 5'd5);
      src_base <= src_addr;
      dst_base <= dst_addr;
    end
  end

  // copy buffers
  wire        fill_even = check2_valid & ~fill_count[0];
  wire        fill_odd = check2_valid & fill_count[0];
  wire        drain_even = drain_go & ~drain_count[0];
  wire        drain_odd = drain_go & drain_count[0];

  assign buffer0_enable = fill_even | drain_even;
  assign buffer0_write = fill_even;
  assign buffer0_address = fill_even ? fill_count[8:1] : drain_count[8:1];
  assign buffer1_enable = fill_odd | drain_odd;
  assign buffer1_write = fill_odd;
  assign buffer1_address = fill_odd ? fill_count[8:1] : drain_count[8:1];

  assign drain_side = drain_side_q;
  assign slot_load = {3{drain_valid}} & slot_in;
  assign slot_select = slot_head;

  // outputs
  assign busy = busy_q;
  assign done = done_q;
  assign result = result_q;
  assign ecc_corrected = ecc_q;
  assign error_log = {error_recorded, error_uncorrectable, error_address};

  assign awvalid = awvalid_q & rst_n;
  assign awaddr = awaddr_q;
  assign awlen = awlen_q;
  assign wvalid = wvalid_q & rst_n;
  assign wlast = wlast_q;
  assign bready = bready_q & rst_n;
  assign arvalid = arvalid_q & rst_n;
  assign araddr = araddr_q;
  assign arlen = arlen_q;
  assign rready = rready_q & rst_n;

endmodule
