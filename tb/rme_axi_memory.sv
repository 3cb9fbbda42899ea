// AXI4 memory for the remap engine testbench
module rme_axi_memory
  import rme_model_pkg::*;
(
  input clk,
  input rst_n,
  input awvalid,
  output awready,
  input [37:0] awaddr,
  input [7:0] awlen,
  input wvalid,
  output wready,
  input [255:0] wdata,
  input [31:0] wuser,
  input wlast,
  output bvalid,
  input bready,
  output [1:0] bresp,
  input arvalid,
  output arready,
  input [37:0] araddr,
  input [7:0] arlen,
  output rvalid,
  input rready,
  output [255:0] rdata,
  output [31:0] ruser,
  output [1:0] rresp,
  output rlast
);

  // settings, written by the bench
  int read_latency;
  int write_latency;
  int ar_ready_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int r_gap_percent;
  int extent_shift;
  int expected_burst;
  longint unsigned salt;
  bit trace;

  // error injection, keyed by beat address (address / 32)
  logic [255:0] inject_data [longint];
  logic [31:0] inject_user [longint];
  logic [1:0] inject_rresp [longint];
  // keyed by the burst's beat address
  logic [1:0] inject_bresp [longint];
  // double errors and error responses end a copy
  bit inject_fatal [longint];

  // The bench may hold the read data channel before a beat, and may send an
  // error write response beside_offset cycles after a given beat is offered.
  // For a negative offset the response goes first and the beat waits. Write
  // responses wait while one is armed.
  bit hold_at [longint];
  longint held_beat;
  longint beside_beat;
  int beside_offset;
  logic [1:0] beside_response;
  longint beside_due;
  longint beside_release;

  // statistics
  longint cycle;
  longint ar_bursts;
  longint aw_bursts;
  longint ar_beats_total;
  longint r_beats_total;
  longint w_beats_total;
  longint w_beats_copy_base;
  longint b_total;
  longint copies;
  longint copy_first_read_cycle;
  longint copy_last_response_cycle;
  longint copy_write_beats;
  longint abort_cycle;
  longint first_read_of_extent [int];
  longint max_buffered;
  int errors;
  string first_error;

  logic [255:0] store [longint];

  // Host writes translated by a head, which reach memory over the host's own
  // path some time later. The port's reset does not touch them.
  typedef struct {
    longint beat;
    logic [255:0] data;
    longint due;
  } host_write_t;

  host_write_t host_writes [$];

  typedef struct {
    longint beat;
    int beats;
    longint ready_cycle;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] user;
    bit last;
  } write_beat_t;

  typedef struct {
    longint due;
    logic [1:0] response;
    bit fatal;
  } response_t;

  burst_t read_queue [$];
  burst_t write_queue [$];
  write_beat_t write_data [$];
  response_t response_queue [$];
  int read_index;
  int write_index;
  longint read_next;
  longint write_next;
  bit read_next_valid;
  bit write_next_valid;

  // outputs
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic rvalid_q;
  logic [255:0] rdata_q;
  logic [31:0] ruser_q;
  logic [1:0] rresp_q;
  logic rlast_q;
  bit r_fatal_q;
  longint r_beat_q;

  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign bresp = bresp_q;
  assign rvalid = rvalid_q & rst_n;
  assign rdata = rdata_q;
  assign ruser = ruser_q;
  assign rresp = rresp_q;
  assign rlast = rlast_q;

  // previous cycle, for the stability checks
  logic previous_arvalid;
  logic previous_arready;
  logic [45:0] previous_ar;
  logic previous_awvalid;
  logic previous_awready;
  logic [45:0] previous_aw;
  logic previous_wvalid;
  logic previous_wready;
  logic [288:0] previous_w;

  longint unsigned random_state;

  initial begin
    read_latency = 20;
    write_latency = 4;
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_gap_percent = 0;
    extent_shift = 16;
    expected_burst = 0;
    salt = 64'h1234_5678_9ABC_DEF1;
    trace = $test$plusargs("trace_injection");
    random_state = 64'h0DDB_1A5E_5BAD_5EED;
    held_beat = -1;
    beside_beat = -1;
    beside_offset = 0;
    beside_response = 2'b10;
    errors = 0;
    first_error = "";
    cycle = 0;
    clear_statistics();
    clear_channels();
    awready_q = 1'b0;
    wready_q = 1'b0;
    arready_q = 1'b0;
    bvalid_q = 1'b0;
    bresp_q = 2'b00;
    rvalid_q = 1'b0;
    rdata_q = 256'd0;
    ruser_q = 32'd0;
    rresp_q = 2'b00;
    rlast_q = 1'b0;
  end

  function automatic longint unsigned mix(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % 100);
  endfunction

  function automatic logic [255:0] pattern(longint beat);
    logic [255:0] data;
    for (int w = 0; w < 4; w++)
      data[64*w +: 64] = mix(salt ^ (64'(beat) * 4 + 64'(w)));
    return data;
  endfunction

  function automatic logic [255:0] peek(longint beat);
    if (store.exists(beat))
      return store[beat];
    return pattern(beat);
  endfunction

  function automatic void poke(longint beat, logic [255:0] data);
    store[beat] = data;
  endfunction

  function automatic void host_write(longint beat, logic [255:0] data, longint due);
    host_writes.push_back('{beat, data, due});
  endfunction

  // no copy may read or write a beat that a host write has still to reach
  function automatic void check_host_writes(string channel, longint beat, int beats);
    foreach (host_writes[i])
      if (host_writes[i].beat >= beat && host_writes[i].beat < beat + beats)
        fail($sformatf("%s burst at 0x%010x covers beat 0x%08x, whose host write lands %0d cycles later", channel,
                       beat * 32, host_writes[i].beat, host_writes[i].due - cycle));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("[%0t] MEMORY CHECK FAILED: %s", $realtime, message);
    if (first_error == "")
      first_error = message;
  endfunction

  function automatic void clear_statistics();
    ar_bursts = 0;
    aw_bursts = 0;
    ar_beats_total = 0;
    r_beats_total = 0;
    w_beats_total = 0;
    w_beats_copy_base = 0;
    b_total = 0;
    copies = 0;
    copy_first_read_cycle = -1;
    copy_last_response_cycle = -1;
    copy_write_beats = 0;
    abort_cycle = -1;
    max_buffered = 0;
  endfunction

  function automatic void clear_channels();
    read_queue.delete();
    write_queue.delete();
    write_data.delete();
    response_queue.delete();
    read_index = 0;
    write_index = 0;
    read_next_valid = 0;
    write_next_valid = 0;
    r_fatal_q = 0;
    hold_at.delete();
    held_beat = -1;
    beside_beat = -1;
    beside_due = -1;
    beside_release = -1;
    previous_arvalid = 1'b0;
    previous_awvalid = 1'b0;
    previous_wvalid = 1'b0;
    previous_arready = 1'b0;
    previous_awready = 1'b0;
    previous_wready = 1'b0;
  endfunction

  function automatic string describe();
    return $sformatf("memory at cycle %0d: %0d read bursts owed (next beat %0d), %0d write bursts open, %0d write beats waiting, %0d responses owed; AR %0d/%0d AW %0d/%0d W %0d/%0d R %0d/%0d B %0d/%0d; %0d copies, %0d beats written in this one",
                     cycle, read_queue.size(), read_index, write_queue.size(), write_data.size(), response_queue.size(),
                     arvalid, arready, awvalid, awready, wvalid, wready, rvalid, rready, bvalid, bready, copies,
                     copy_write_beats);
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && write_data.size() == 0 &&
           response_queue.size() == 0;
  endfunction

  // burst checks shared by both address channels
  function automatic void check_burst(string channel, logic [37:0] address, logic [7:0] length,
                                      ref longint next, ref bit next_valid, input bit is_read);
    int beats;
    longint extent_mask;
    beats = int'(length) + 1;
    if ((beats & (beats - 1)) != 0 || beats > 128)
      fail($sformatf("%s burst of %0d beats at 0x%010x", channel, beats, address));
    if (expected_burst != 0 && beats != expected_burst)
      fail($sformatf("%s burst of %0d beats at 0x%010x, BURST_BEATS is %0d", channel, beats, address,
                     expected_burst));
    if (address[4:0] != 5'd0)
      fail($sformatf("%s address 0x%010x not beat aligned", channel, address));
    if (int'(address[11:0]) + beats * 32 > 4096)
      fail($sformatf("%s burst at 0x%010x of %0d beats crosses 4 KB", channel, address, beats));
    extent_mask = (longint'(1) << extent_shift) - 1;
    if ((longint'(address) & extent_mask) == 0) begin
      // first burst of a copy: the copy before it has ended
      if (is_read) begin
        if (!idle() || write_index != 0)
          fail($sformatf("copy starts at 0x%010x before the previous copy ended", address));
        copies++;
        abort_cycle = -1;
        copy_first_read_cycle = cycle;
        copy_write_beats = 0;
        w_beats_copy_base = ar_beats_total - w_beats_total;
        first_read_of_extent[int'(longint'(address) >> extent_shift)] = cycle;
      end
    end else if (!next_valid || longint'(address) != next) begin
      fail($sformatf("%s burst at 0x%010x out of address order (expected 0x%010x)", channel, address,
                     next));
    end
    next = longint'(address) + beats * 32;
    next_valid = 1;
    if (abort_cycle >= 0 && cycle > abort_cycle + 24)
      fail($sformatf("%s burst at 0x%010x issued %0d cycles after an abort", channel, address,
                     cycle - abort_cycle));
  endfunction

  // Outputs change only through nonblocking assignments, so the engine
  // samples them race free on the same edge.
  always @(posedge clk) begin
    longint buffered;
    bit r_valid_next;
    bit b_valid_next;
    bit r_beside_wait;
    cycle++;
    for (int i = host_writes.size() - 1; i >= 0; i--) begin
      if (cycle >= host_writes[i].due) begin
        store[host_writes[i].beat] = host_writes[i].data;
        host_writes.delete(i);
      end
    end
    if (!rst_n) begin
      clear_channels();
      abort_cycle = -1;
      rvalid_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      // stability of the engine's outputs
      if (previous_arvalid && !previous_arready) begin
        if (!arvalid || {araddr, arlen} != previous_ar)
          fail("AR changed or dropped before it was accepted");
      end
      if (previous_awvalid && !previous_awready) begin
        if (!awvalid || {awaddr, awlen} != previous_aw)
          fail("AW changed or dropped before it was accepted");
      end
      if (previous_wvalid && !previous_wready) begin
        if (!wvalid || {wdata, wuser, wlast} != previous_w)
          fail("W changed or dropped before it was accepted");
      end

      // read address
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, read_next, read_next_valid, 1);
        check_host_writes("AR", longint'(araddr) >> 5, int'(arlen) + 1);
        read_queue.push_back('{longint'(araddr) >> 5, int'(arlen) + 1, cycle + read_latency});
        ar_bursts++;
        ar_beats_total += int'(arlen) + 1;
        buffered = ar_beats_total - w_beats_total - w_beats_copy_base;
        if (buffered > max_buffered)
          max_buffered = buffered;
        if (buffered > 516)
          fail($sformatf("read burst at 0x%010x leaves %0d beats unwritten, more than the buffers hold",
                         araddr, buffered));
      end

      // read data
      r_valid_next = rvalid_q;
      if (rvalid_q && rready) begin
        r_beats_total++;
        if (r_fatal_q && abort_cycle < 0)
          abort_cycle = cycle;
        read_index++;
        if (read_index == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_index = 0;
        end
        r_valid_next = 1'b0;
      end
      held_beat = -1;
      if (!r_valid_next && read_queue.size() > 0 && hold_at.exists(read_queue[0].beat + read_index))
        held_beat = read_queue[0].beat + read_index;
      r_beside_wait = 0;
      if (!r_valid_next && read_queue.size() > 0 && read_queue[0].beat + read_index == beside_beat &&
          beside_offset < 0 && (beside_release < 0 || cycle < beside_release))
        r_beside_wait = 1;
      if (!r_valid_next && held_beat < 0 && read_queue.size() > 0 && cycle >= read_queue[0].ready_cycle &&
          r_beside_wait && beside_release < 0) begin
        beside_due = cycle;
        beside_release = cycle - beside_offset;
      end
      if (!r_valid_next && held_beat < 0 && !r_beside_wait && read_queue.size() > 0 &&
          cycle >= read_queue[0].ready_cycle && (r_gap_percent == 0 || random_percent() >= r_gap_percent)) begin
        longint beat;
        logic [255:0] data;
        logic [31:0] user;
        logic [1:0] response;
        beat = read_queue[0].beat + read_index;
        data = peek(beat);
        user = ecc_encode_beat(data);
        response = 2'b00;
        r_fatal_q = 0;
        if (inject_data.exists(beat)) begin
          data = data ^ inject_data[beat];
          inject_data.delete(beat);
        end
        if (inject_user.exists(beat)) begin
          user = user ^ inject_user[beat];
          inject_user.delete(beat);
        end
        if (inject_rresp.exists(beat)) begin
          response = inject_rresp[beat];
          inject_rresp.delete(beat);
        end
        if (inject_fatal.exists(beat)) begin
          r_fatal_q = 1;
          inject_fatal.delete(beat);
        end
        if (trace && (data != peek(beat) || user != ecc_encode_beat(peek(beat))))
          $display("[%0t] memory: beat 0x%08x given with data flips 0x%064x, check flips 0x%08x", $realtime,
                   beat, data ^ peek(beat), user ^ ecc_encode_beat(peek(beat)));
        if (beat == beside_beat) begin
          if (beside_offset >= 0)
            beside_due = cycle + beside_offset;
          beside_beat = -1;
          beside_release = -1;
        end
        r_beat_q <= beat;
        rdata_q <= data;
        ruser_q <= user;
        rresp_q <= response;
        rlast_q <= read_index == read_queue[0].beats - 1;
        r_valid_next = 1'b1;
      end
      rvalid_q <= r_valid_next;

      // write address and data
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, write_next, write_next_valid, 0);
        check_host_writes("AW", longint'(awaddr) >> 5, int'(awlen) + 1);
        write_queue.push_back('{longint'(awaddr) >> 5, int'(awlen) + 1, 0});
        aw_bursts++;
      end
      if (wvalid && wready) begin
        write_data.push_back('{wdata, wuser, wlast});
        w_beats_total++;
        copy_write_beats++;
      end
      while (write_queue.size() > 0 && write_data.size() > 0) begin
        write_beat_t beat_in;
        longint beat;
        beat_in = write_data.pop_front();
        beat = write_queue[0].beat + write_index;
        store[beat] = beat_in.data;
        if (beat_in.user != ecc_encode_beat(beat_in.data))
          fail($sformatf("wuser 0x%08x at 0x%010x, expected 0x%08x", beat_in.user, beat * 32,
                         ecc_encode_beat(beat_in.data)));
        if (beat_in.last != (write_index == write_queue[0].beats - 1))
          fail($sformatf("wlast %0d on beat %0d of the burst at 0x%010x", beat_in.last, write_index,
                         write_queue[0].beat * 32));
        write_index++;
        if (write_index == write_queue[0].beats) begin
          longint key;
          key = write_queue[0].beat;
          if (inject_bresp.exists(key)) begin
            response_queue.push_back('{cycle + write_latency, inject_bresp[key], 1});
            inject_bresp.delete(key);
          end else begin
            response_queue.push_back('{cycle + write_latency, 2'b00, 0});
          end
          void'(write_queue.pop_front());
          write_index = 0;
        end
      end

      // write response
      b_valid_next = bvalid_q;
      if (bvalid_q && bready) begin
        b_total++;
        copy_last_response_cycle = cycle;
        if (response_queue[0].fatal && abort_cycle < 0)
          abort_cycle = cycle;
        void'(response_queue.pop_front());
        b_valid_next = 1'b0;
      end
      if (beside_due >= 0 && cycle >= beside_due) begin
        if (b_valid_next || response_queue.size() == 0) begin
          fail("bench: no write response free to go beside the read beat");
        end else begin
          response_queue[0].response = beside_response;
          response_queue[0].fatal = 1;
          b_valid_next = 1'b1;
          bresp_q <= beside_response;
        end
        beside_due = -1;
      end else if (!b_valid_next && response_queue.size() > 0 && cycle >= response_queue[0].due &&
                   beside_beat < 0 && beside_due < 0) begin
        b_valid_next = 1'b1;
        bresp_q <= response_queue[0].response;
      end
      bvalid_q <= b_valid_next;

      // ready outputs for the next edge
      arready_q <= ar_ready_percent >= 100 || random_percent() < ar_ready_percent;
      awready_q <= aw_ready_percent >= 100 || random_percent() < aw_ready_percent;
      wready_q <= w_ready_percent >= 100 || random_percent() < w_ready_percent;

      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_ar = {araddr, arlen};
      previous_awvalid = awvalid;
      previous_awready = awready;
      previous_aw = {awaddr, awlen};
      previous_wvalid = wvalid;
      previous_wready = wready;
      previous_w = {wdata, wuser, wlast};
    end
  end

endmodule
