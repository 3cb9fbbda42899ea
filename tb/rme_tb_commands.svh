// Commands with their expected outcome from the model

  bit junk_headers = 0;
  bit notices_may_drop [4] = '{0, 0, 0, 0};

  // header bits that an opcode does not use
  function automatic logic [63:0] unused_bits(int opcode);
    case (opcode)
      OP_CFG_WRITE, OP_CFG_READ: return 64'h0000_FFFF_FFFF_0000;
      OP_LEASE_READ, OP_REVOKE: return 64'h0000_FC80_FFFF_FFFF;
      OP_OWNER_READ: return 64'h0000_FFFF_FC00_FFFF;
      OP_STATUS: return 64'h0000_FFFF_FFFF_FFFF;
      OP_GRANT: return 64'h0000_FC80_CC00_FFFF;
      OP_REMAP: return 64'h0000_FFFF_FC00_FC00;
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [63:0] header(int opcode, int id, int head = 0, int host_extent = 0,
                                         bit write_permission = 0, bit read_permission = 0,
                                         int extent_a = 0, int low = 0);
    logic [63:0] word;
    word = 64'd0;
    word[63:56] = 8'(opcode);
    word[55:48] = 8'(id);
    word[41:40] = 2'(head);
    word[38:32] = 7'(host_extent);
    word[29] = write_permission;
    word[28] = read_permission;
    word[25:16] = 10'(extent_a);
    word[15:0] = word[15:0] | 16'(low);
    if (junk_headers)
      word = word | (random64() & unused_bits(opcode));
    return word;
  endfunction

  function automatic logic [47:0] time_low_now();
    return model.time_low(core_cycle);
  endfunction

  function automatic logic [47:0] time_high_now();
    return model.time_high(core_cycle + 400);
  endfunction

  task automatic exchange(input logic [63:0] beats [$], output response_t packet,
                          input longint timeout_cycles = 3000);
    int id;
    int opcode;
    longint accepted;
    id = int'(beats[0][55:48]);
    opcode = int'(beats[0][63:56]);
    id_busy[id] = 1;
    send_packet(beats, beats.size() - 1, !is_slot_opcode(opcode), id, accepted);
    wait_response(id, packet, timeout_cycles);
    id_busy[id] = 0;
    if (packet.status >= 0 && packet.opcode != opcode)
      fail($sformatf("response to id %0d carries opcode 0x%02x, sent 0x%02x", id, packet.opcode, opcode));
  endtask

  function automatic void check_status(string what, int got, int expected);
    if (got != expected)
      fail($sformatf("%s answered %s, expected %s", what, status_name(got), status_name(expected)));
  endfunction

  // configuration
  task automatic do_cfg_write(int address, logic [63:0] value, int expected = -1);
    int status;
    int id;
    bit settles;
    longint first;
    response_t packet;
    logic [63:0] beats [$];
    status = model.cfg_write_status(address, value);
    if (expected >= 0 && status != expected)
      fail($sformatf("bench: the model expects %s for a write of address 0x%04x, the test %s",
                     status_name(status), address, status_name(expected)));
    settles = status == ST_OK && address != REG_BURST_BEATS;
    if (settles) begin
      config_settling = 1;
      config_settle_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    id = allocate_id();
    beats.push_back(header(OP_CFG_WRITE, id, 0, 0, 0, 0, 0, address));
    beats.push_back(value);
    first = core_cycle;
    exchange(beats, packet);
    check_status($sformatf("CFG_WRITE of address 0x%04x value 0x%0x", address, value), packet.status,
                 status);
    if (packet.status == ST_OK && status == ST_OK) begin
      model.cfg_write_apply(address, value, first, packet.cycle);
      if (address == REG_EXTENT_SHIFT)
        memory.extent_shift = int'(model.extent_shift);
      if (address == REG_BURST_BEATS)
        memory.expected_burst = int'(model.burst_beats);
    end
    if (settles)
      config_settle_until = core_cycle + 60;
  endtask

  // ECC_ERROR_ADDRESS gives a word whose read beat handshake came N core
  // cycles or more before the last beat of the response, once the decoder is
  // idle and the response is not held. The decoder then takes the value, and
  // clears uncorrectable, READ_RESPONSE_CYCLES before that last beat. Any
  // other read may take it anywhere from the cycle it is sent.
  localparam int ERROR_LOG_CYCLES = 8;
  bit error_log_exact = 0;
  string error_log_case = "";
  longint cfg_read_last_cycle;

  function automatic void check_error_log(response_t packet, longint first);
    logic [47:0] expected;
    longint last;
    int outcome;
    last = packet.last_cycle - READ_RESPONSE_CYCLES;
    expected = model.error_log_at(last);
    outcome = model.error_read(packet.data[47:0], error_log_exact ? last : first, last);
    if (packet.data[63:48] != 16'd0 || outcome == 1)
      fail($sformatf("CFG_READ of ECC_ERROR_ADDRESS gave 0x%0x with its last beat at core cycle %0d, expected 0x%012x%s",
                     packet.data, packet.last_cycle, expected, error_log_case == "" ? "" : {" after ", error_log_case}));
    else if (outcome == 2)
      fail($sformatf("bench: the read of ECC_ERROR_ADDRESS with its last beat at core cycle %0d may have taken its value before or after a record, which leave different values",
                     packet.last_cycle));
  endfunction

  task automatic do_cfg_read(input int address, output logic [63:0] value, input int expected = -1);
    int status;
    int id;
    bit known;
    logic [63:0] expected_value;
    logic [47:0] time_low;
    logic [47:0] time_high;
    longint first;
    response_t packet;
    logic [63:0] beats [$];
    status = model.cfg_read(address, expected_value, known);
    if (expected >= 0 && status != expected)
      fail($sformatf("bench: the model expects %s for a read of address 0x%04x", status_name(status),
                     address));
    id = allocate_id();
    beats.push_back(header(OP_CFG_READ, id, 0, 0, 0, 0, 0, address));
    first = core_cycle;
    time_low = model.time_low(first);
    exchange(beats, packet);
    time_high = model.time_high(core_cycle);
    check_status($sformatf("CFG_READ of address 0x%04x", address), packet.status, status);
    value = packet.data;
    cfg_read_last_cycle = packet.last_cycle;
    if (packet.status == ST_OK && status == ST_OK) begin
      if (address == REG_ECC_ERROR_ADDRESS) begin
        check_error_log(packet, first);
      end else if (address == REG_TIME) begin
        if (packet.data[63:48] != 16'd0 || (packet.data[47:0] - time_low) > (time_high - time_low))
          fail($sformatf("TIME read 0x%0x, expected %0d to %0d", packet.data, time_low, time_high));
      end else if (known && packet.data != expected_value) begin
        fail($sformatf("CFG_READ of address 0x%04x gave 0x%0x, expected 0x%0x", address, packet.data,
                       expected_value));
      end
    end
  endtask

  task automatic set_time(logic [47:0] value);
    cfg_write(REG_TIME, 64'(value), ST_OK);
  endtask

  // tables
  task automatic do_lease_read(int h, int x);
    int id;
    response_t packet;
    logic [63:0] beats [$];
    id = allocate_id();
    beats.push_back(header(OP_LEASE_READ, id, h, x));
    exchange(beats, packet);
    check_status($sformatf("LEASE_READ of head %0d host extent %0d", h, x), packet.status, ST_OK);
    if (packet.status == ST_OK && packet.data != model.lease[h][x])
      fail($sformatf("LEASE_READ of head %0d host extent %0d gave 0x%016x, expected 0x%016x", h, x,
                     packet.data, model.lease[h][x]));
  endtask

  task automatic do_owner_read(int e);
    int id;
    response_t packet;
    logic [63:0] beats [$];
    id = allocate_id();
    beats.push_back(header(OP_OWNER_READ, id, 0, 0, 0, 0, e));
    exchange(beats, packet);
    check_status($sformatf("OWNER_READ of extent %0d", e), packet.status, model.held[e] != 0 ? ST_BUSY : ST_OK);
    if (packet.status == ST_OK && packet.data != 64'(model.owner[e]))
      fail($sformatf("OWNER_READ of extent %0d gave 0x%016x, expected 0x%08x", e, packet.data,
                     model.owner[e]));
  endtask

  // busy tells whether the busy slots are known exactly
  task automatic do_status_read(bit busy_known = 1, int busy_count = -1);
    int id;
    int count;
    response_t packet;
    logic [63:0] beats [$];
    logic [63:0] expected;
    logic [63:0] mask;
    id = allocate_id();
    beats.push_back(header(OP_STATUS, id));
    exchange(beats, packet);
    check_status("STATUS", packet.status, ST_OK);
    if (packet.status != ST_OK)
      return;
    expected = model.status_word(mask);
    if ((packet.data & mask) != (expected & mask))
      fail($sformatf("STATUS gave 0x%016x, expected valid leases %0d and slots %0d", packet.data,
                     model.valid_count(), slots));
    count = $countones(packet.data[15:0]);
    if (busy_count < 0)
      busy_count = model.busy_slots;
    if (busy_known && count != busy_count)
      fail($sformatf("STATUS shows %0d busy slots (0x%04x), expected %0d", count, packet.data[15:0], busy_count));
    if (packet.data[15:0] >> slots != 16'd0)
      fail($sformatf("STATUS shows busy slots 0x%04x beyond the %0d slots", packet.data[15:0], slots));
  endtask

  task automatic do_check_counter(int address, longint expected);
    logic [63:0] value;
    int id;
    response_t packet;
    logic [63:0] beats [$];
    id = allocate_id();
    beats.push_back(header(OP_CFG_READ, id, 0, 0, 0, 0, 0, address));
    exchange(beats, packet);
    check_status($sformatf("CFG_READ of counter 0x%04x", address), packet.status, ST_OK);
    if (packet.status == ST_OK && packet.data != 64'(expected))
      fail($sformatf("counter 0x%04x reads %0d, expected %0d", address, packet.data, expected));
  endtask

  task automatic do_read_counter(input int address, output longint value);
    logic [63:0] data;
    int id;
    response_t packet;
    logic [63:0] beats [$];
    id = allocate_id();
    beats.push_back(header(OP_CFG_READ, id, 0, 0, 0, 0, 0, address));
    exchange(beats, packet);
    check_status($sformatf("CFG_READ of counter 0x%04x", address), packet.status, ST_OK);
    value = longint'(packet.data);
  endtask

  // grant
  task automatic do_grant(input int h, input int x, input int e, input bit read_permission,
                       input bit write_permission, input logic [47:0] expiry, input int expected = -1,
                       output int answered);
    int status_low;
    int status_high;
    int id;
    bit maybe;
    logic [63:0] word;
    response_t packet;
    logic [63:0] beats [$];
    status_low = model.grant_status(h, x, e, expiry, time_low_now());
    status_high = model.grant_status(h, x, e, expiry, time_high_now());
    if (expected >= 0 && status_low != expected && status_high != expected)
      fail($sformatf("bench: the model expects %s for GRANT head %0d host extent %0d extent %0d, the test %s",
                     status_name(status_low), h, x, e, status_name(expected)));
    maybe = status_low == ST_OK || status_high == ST_OK;
    word = lease_word(1, e, read_permission, write_permission, expiry);
    id = allocate_id();
    command_open[id] = 1;
    if (maybe) begin
      tracker_open(h, x, word);
      expect_notice(h, 1, x, id, status_low != status_high || notices_may_drop[h]);
    end
    beats.push_back(header(OP_GRANT, id, h, x, write_permission, read_permission, e));
    beats.push_back(64'(expiry));
    exchange(beats, packet);
    answered = packet.status;
    if (packet.status != status_low && packet.status != status_high)
      fail($sformatf("GRANT head %0d host extent %0d extent %0d answered %s, expected %s", h, x, e,
                     status_name(packet.status), status_name(status_low)));
    if (packet.status == ST_OK) begin
      model.grant_apply(h, x, e, read_permission, write_permission, expiry);
      tracker_close(h, x, word);
    end else if (maybe) begin
      void'(versions[h * 128 + x].pop_back());
      transient[h * 128 + x]--;
      foreach (notice_expected[h][i])
        if (notice_expected[h][i].command == id)
          notice_expected[h].delete(i);
    end
    command_open[id] = 0;
  endtask

  task automatic grant_ok(int h, int x, int e, bit read_permission, bit write_permission,
                          logic [47:0] expiry);
    int answered;
    grant(h, x, e, read_permission, write_permission, expiry, ST_OK, answered);
  endtask

  task automatic grant_expect(int h, int x, int e, bit read_permission, bit write_permission,
                              logic [47:0] expiry, int expected);
    int answered;
    grant(h, x, e, read_permission, write_permission, expiry, expected, answered);
  endtask

  // remap and revoke
  task automatic do_remap_send(input int a, input int b, input logic [47:0] expiry, input int final_status,
                            output slot_job job, input int expected_now = -2);
    int status_low;
    int status_high;
    int id;
    int h;
    int x;
    longint accepted;
    response_t packet;
    logic [63:0] beats [$];
    status_low = model.remap_status(a, b, expiry, time_low_now());
    status_high = model.remap_status(a, b, expiry, time_high_now());
    if (status_low != status_high)
      fail($sformatf("bench: REMAP %0d to %0d has an expiry too close to a range limit", a, b));
    if (expected_now != -2 && status_low != expected_now)
      fail($sformatf("bench: the model expects %0d for REMAP %0d to %0d, the test %0d", status_low, a, b,
                     expected_now));
    id = allocate_id();
    beats.push_back(header(OP_REMAP, id, 0, 0, 0, 0, a, b));
    beats.push_back(64'(expiry));
    if (status_low >= 0) begin
      job = null;
      exchange(beats, packet);
      check_status($sformatf("REMAP %0d to %0d", a, b), packet.status, status_low);
      return;
    end
    job = model.remap_begin(a, b, expiry, id, core_cycle);
    job.expect_status = job.dest_held ? ST_DEST_HELD : final_status;
    id_busy[id] = 1;
    command_open[id] = 1;
    for (int i = 0; i < job.holder_head.size(); i++) begin
      h = job.holder_head[i];
      x = job.holder_extent[i];
      tracker_open(h, x, 64'd0);
      tracker_add(h, x, model.remap_final_lease(job, i, final_status));
      expect_notice(h, 0, x, id, notices_may_drop[h]);
      expect_notice(h, 1, x, id, notices_may_drop[h]);
    end
    send_packet(beats, 1, 0, id, accepted);
    job.sent_cycle = accepted;
  endtask

  task automatic do_revoke_send(input int h, input int x, output slot_job job, input int expected_now = -2);
    int status;
    int id;
    longint accepted;
    response_t packet;
    logic [63:0] beats [$];
    status = model.revoke_status(h, x);
    if (expected_now != -2 && status != expected_now)
      fail($sformatf("bench: the model expects %s for REVOKE head %0d host extent %0d", status_name(status),
                     h, x));
    id = allocate_id();
    beats.push_back(header(OP_REVOKE, id, h, x));
    if (status != ST_OK) begin
      job = null;
      exchange(beats, packet);
      check_status($sformatf("REVOKE head %0d host extent %0d", h, x), packet.status, status);
      return;
    end
    job = model.revoke_begin(h, x, id);
    job.expect_status = ST_OK;
    id_busy[id] = 1;
    command_open[id] = 1;
    tracker_open(h, x, 64'd0);
    expect_notice(h, 0, x, id, notices_may_drop[h]);
    send_packet(beats, 0, 0, id, accepted);
    job.sent_cycle = accepted;
  endtask

  function automatic bit acknowledged_since(longint key, longint cycle);
    if (!ack_cycle_of.exists(key))
      return 0;
    return ack_cycle_of[key] >= cycle;
  endfunction

  // a head reset makes the slot ignore later acknowledgments from that head
  function automatic bit head_reset_between(int h, longint first, longint last);
    foreach (head_reset_cycles[h][i])
      if (head_reset_cycles[h][i] > first && head_reset_cycles[h][i] <= last)
        return 1;
    return 0;
  endfunction

  // the slot may go on only after an acknowledgment or once T reaches expiry plus GUARD
  function automatic void check_release(slot_job job, longint cycle, string what);
    int h;
    int tag;
    bit released;
    logic [47:0] time_high;
    logic [47:0] limit;
    logic [47:0] difference;
    longint key;
    for (int i = 0; i < job.holder_head.size(); i++) begin
      h = job.holder_head[i];
      released = 0;
      if (revoke_tag_of.exists(job.id * 4 + h)) begin
        tag = revoke_tag_of[job.id * 4 + h];
        key = (longint'(h) << 24) + longint'(tag);
        if (acknowledged_since(key, revoke_cycle_of[job.id * 4 + h])) begin
          if (ack_cycle_of[key] < cycle &&
              !head_reset_between(h, revoke_cycle_of[job.id * 4 + h], ack_cycle_of[key]))
            released = 1;
        end
      end
      time_high = model.time_high(cycle);
      limit = job.holder_saved[i][47:0] + 48'(model.guard);
      difference = time_high - limit;
      if (difference[47] == 1'b0)
        released = 1;
      if (!released)
        fail($sformatf("%s at core cycle %0d before head %0d acknowledged or its lease (expiry %0d, guard %0d) ran out; time at most %0d",
                       what, cycle, h, job.holder_saved[i][47:0], model.guard, time_high));
    end
  endfunction

  // after a core reset no copy may start before T reaches twice GUARD
  function automatic void check_copy_floor(slot_job job, longint cycle, string what);
    if (model.time_high(cycle) < job.copy_floor)
      fail($sformatf("%s copy started at core cycle %0d with time at most %0d, before twice GUARD (%0d) after the core reset",
                     what, cycle, model.time_high(cycle), job.copy_floor));
  endfunction

  function automatic void verify_copy(int a, int b);
    longint beats;
    longint source;
    longint destination;
    int mismatches;
    beats = longint'(1) << (int'(model.extent_shift) - 5);
    source = longint'(a) << (int'(model.extent_shift) - 5);
    destination = longint'(b) << (int'(model.extent_shift) - 5);
    mismatches = 0;
    for (longint k = 0; k < beats; k++) begin
      if (memory.peek(destination + k) != memory.peek(source + k)) begin
        if (mismatches < 3)
          fail($sformatf("copy of extent %0d to %0d: beat %0d reads 0x%064x, expected 0x%064x", a, b, k,
                         memory.peek(destination + k), memory.peek(source + k)));
        mismatches++;
      end
    end
    if (mismatches > 3)
      fail($sformatf("copy of extent %0d to %0d: %0d beats differ", a, b, mismatches));
  endfunction

  task automatic do_job_finish(slot_job job, longint timeout_cycles = 60000);
    response_t packet;
    int status;
    int h;
    int x;
    string what;
    if (job == null)
      return;
    what = job.is_remap ? $sformatf("REMAP %0d to %0d", job.source, job.destination) :
                          $sformatf("REVOKE head %0d host extent %0d", job.revoke_head, job.revoke_extent);
    wait_response(job.id, packet, timeout_cycles);
    job.slot = packet.slot;
    status = packet.status;
    check_status(what, status, job.expect_status);
    if (status >= 0 && packet.opcode != (job.is_remap ? OP_REMAP : OP_REVOKE))
      fail($sformatf("%s answered with opcode 0x%02x", what, packet.opcode));
    if (packet.slot >= slots)
      fail($sformatf("%s answered from slot %0d of %0d", what, packet.slot, slots));
    if (job.is_remap) begin
      if (status != ST_OK && status != ST_ECC_ABORT && status != ST_AXI_ABORT && status != ST_DEST_HELD)
        status = job.expect_status;
      model.remap_end(job, status);
      if (status == ST_OK && !job.dest_held) begin
        verify_copy(job.source, job.destination);
        if (memory.first_read_of_extent.exists(job.source)) begin
          check_release(job, memory.first_read_of_extent[job.source], $sformatf("%s copy started", what));
          check_copy_floor(job, memory.first_read_of_extent[job.source], what);
        end else
          fail($sformatf("%s answered OK without reading extent %0d", what, job.source));
      end
      if (status == ST_ECC_ABORT || status == ST_AXI_ABORT) begin
        if (!memory.idle())
          fail($sformatf("%s reported its abort with bursts still owed by the memory", what));
      end
    end else begin
      model.revoke_end(job);
      check_release(job, packet.cycle, $sformatf("%s answered", what));
    end
    for (int i = 0; i < job.holder_head.size(); i++) begin
      h = job.holder_head[i];
      x = job.holder_extent[i];
      tracker_close(h, x, model.lease[h][x]);
      revoke_tag_of.delete(job.id * 4 + h);
      revoke_cycle_of.delete(job.id * 4 + h);
    end
    command_open[job.id] = 0;
    id_busy[job.id] = 0;
  endtask

  task automatic remap_now(int a, int b, logic [47:0] expiry, int final_status = ST_OK);
    slot_job job;
    remap_send(a, b, expiry, final_status, job);
    job_finish(job);
  endtask

  task automatic revoke_now(int h, int x);
    slot_job job;
    revoke_send(h, x, job);
    job_finish(job);
  endtask

  // acknowledge the revoke notice of a job by hand
  task automatic do_acknowledge(slot_job job, int h, longint timeout_cycles = 3000);
    longint start;
    start = core_cycle;
    while (!revoke_tag_of.exists(job.id * 4 + h)) begin
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("head %0d got no revoke notice for packet id %0d", h, job.id));
        return;
      end
      @(posedge clk_core);
    end
    ack_queue[h].push_back('{revoke_tag_of[job.id * 4 + h], hcycle[h]});
  endtask

  task automatic do_wait_revoke_notice(slot_job job, int h, longint timeout_cycles = 3000);
    longint start;
    start = core_cycle;
    while (!revoke_tag_of.exists(job.id * 4 + h)) begin
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("head %0d got no revoke notice for packet id %0d", h, job.id));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // every notice that must come has come
  task automatic do_notices_drained(longint timeout_cycles = 3000);
    longint start;
    bit missing;
    start = core_cycle;
    do begin
      missing = 0;
      for (int n = 0; n < 4; n++)
        foreach (notice_expected[n][i])
          if (!notice_expected[n][i].optional)
            missing = 1;
      if (missing)
        @(posedge clk_core);
    end while (missing && core_cycle - start < timeout_cycles);
    wait_core(100);
    for (int n = 0; n < 4; n++) begin
      foreach (notice_expected[n][i])
        if (!notice_expected[n][i].optional)
          fail($sformatf("head %0d never got its %s notice for host extent %0d", n,
                         notice_expected[n][i].kind ? "grant" : "revoke", notice_expected[n][i].extent));
      notice_expected[n].delete();
    end
  endtask

  // wait until the time base has certainly reached a value
  task automatic wait_time(logic [47:0] value);
    logic [47:0] difference;
    do begin
      wait_core(64);
      difference = model.time_low(core_cycle) - value;
    end while (difference[47] == 1'b1);
  endtask

  task automatic set_lookups(int percent);
    for (int n = 0; n < 4; n++)
      lookup_percent[n] = percent;
  endtask

  task automatic focus(int h, int x);
    lookup_focus[h].push_back(x);
  endtask

  // reset every domain, then take the first packet's RESET_DISCARD
  task automatic start_up();
    logic [63:0] value;
    logic [63:0] beats [$];
    longint accepted;
    #0.1;
    rst_core_n = 1'b0;
    rst_h_n = 4'b0000;
    #30;
    for (int n = 0; n < 4; n++) begin
      @(posedge clk_h[n]);
      #0.2;
      rst_h_n[n] = 1'b1;
    end
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    beats.push_back(header(OP_STATUS, 0));
    send_packet(beats, 0, 0, 0, accepted);
    wait_discard(3000);
    cfg_read(REG_ID, value);
    if (value[63:16] != 48'h524D || value[7:0] < 4 || value[7:0] > 16)
      fail($sformatf("ID reads 0x%0x", value));
    else
      slots = int'(value[7:0]);
    if (value[15:8] != 8'h02)
      fail($sformatf("ID reads 0x%0x, revision 0x%02x, expected 0x02", value, value[15:8]));
    model.slots = slots;
    status_read();
    note($sformatf("%0d remap slots", slots));
  endtask

  task automatic check_leases(int h, int first, int last);
    for (int x = first; x <= last; x++)
      lease_read(h, x);
  endtask

  // Command server. Every packet goes through this one process, so the
  // simulator builds each command's code once rather than at every call.
  bench_request requests [$];

  initial begin
    bench_request request;
    forever begin
      while (requests.size() == 0)
        @(posedge clk_core);
      request = requests.pop_front();
      case (request.kind)
        REQUEST_CFG_WRITE: do_cfg_write(request.address, request.value, request.expected);
        REQUEST_CFG_READ: do_cfg_read(request.address, request.value, request.expected);
        REQUEST_LEASE_READ: do_lease_read(request.head, request.host_extent);
        REQUEST_OWNER_READ: do_owner_read(request.extent);
        REQUEST_STATUS: do_status_read(request.busy_known, int'(request.count));
        REQUEST_CHECK_COUNTER: do_check_counter(request.address, request.count);
        REQUEST_READ_COUNTER: do_read_counter(request.address, request.count);
        REQUEST_GRANT: do_grant(request.head, request.host_extent, request.extent, request.read_permission,
                                request.write_permission, request.expiry, request.expected, request.answered);
        REQUEST_REMAP: do_remap_send(request.extent, request.destination, request.expiry,
                                     request.final_status, request.job, request.expected);
        REQUEST_REVOKE: do_revoke_send(request.head, request.host_extent, request.job, request.expected);
        REQUEST_FINISH: do_job_finish(request.job, request.timeout_cycles);
        REQUEST_ACKNOWLEDGE: do_acknowledge(request.job, request.head, request.timeout_cycles);
        REQUEST_WAIT_NOTICE: do_wait_revoke_notice(request.job, request.head, request.timeout_cycles);
        REQUEST_DRAIN: do_notices_drained(request.timeout_cycles);
        REQUEST_BAD_PACKET: do_bad_packet(request.address, int'(request.count), request.expected, request.what);
        default: fail($sformatf("bench: request kind %0d", request.kind));
      endcase
      request.done = 1;
    end
  end

  task automatic submit(bench_request request);
    request.done = 0;
    requests.push_back(request);
    while (!request.done)
      @(posedge clk_core);
  endtask

  task automatic cfg_write(int address, logic [63:0] value, int expected = -1);
    bench_request request = new();
    request.kind = REQUEST_CFG_WRITE;
    request.address = address;
    request.value = value;
    request.expected = expected;
    submit(request);
  endtask

  task automatic cfg_read(input int address, output logic [63:0] value, input int expected = -1);
    bench_request request = new();
    request.kind = REQUEST_CFG_READ;
    request.address = address;
    request.expected = expected;
    submit(request);
    value = request.value;
  endtask

  task automatic lease_read(int h, int x);
    bench_request request = new();
    request.kind = REQUEST_LEASE_READ;
    request.head = h;
    request.host_extent = x;
    submit(request);
  endtask

  task automatic owner_read(int e);
    bench_request request = new();
    request.kind = REQUEST_OWNER_READ;
    request.extent = e;
    submit(request);
  endtask

  task automatic status_read(bit busy_known = 1, int busy_count = -1);
    bench_request request = new();
    request.kind = REQUEST_STATUS;
    request.busy_known = busy_known;
    request.count = busy_count;
    submit(request);
  endtask

  task automatic check_counter(int address, longint expected);
    bench_request request = new();
    request.kind = REQUEST_CHECK_COUNTER;
    request.address = address;
    request.count = expected;
    submit(request);
  endtask

  task automatic read_counter(input int address, output longint value);
    bench_request request = new();
    request.kind = REQUEST_READ_COUNTER;
    request.address = address;
    submit(request);
    value = request.count;
  endtask

  task automatic grant(input int h, input int x, input int e, input bit read_permission,
                       input bit write_permission, input logic [47:0] expiry, input int expected,
                       output int answered);
    bench_request request = new();
    request.kind = REQUEST_GRANT;
    request.head = h;
    request.host_extent = x;
    request.extent = e;
    request.read_permission = read_permission;
    request.write_permission = write_permission;
    request.expiry = expiry;
    request.expected = expected;
    submit(request);
    answered = request.answered;
  endtask

  task automatic remap_send(input int a, input int b, input logic [47:0] expiry, input int final_status,
                            output slot_job job, input int expected_now = -2);
    bench_request request = new();
    request.kind = REQUEST_REMAP;
    request.extent = a;
    request.destination = b;
    request.expiry = expiry;
    request.final_status = final_status;
    request.expected = expected_now;
    submit(request);
    job = request.job;
  endtask

  task automatic revoke_send(input int h, input int x, output slot_job job, input int expected_now = -2);
    bench_request request = new();
    request.kind = REQUEST_REVOKE;
    request.head = h;
    request.host_extent = x;
    request.expected = expected_now;
    submit(request);
    job = request.job;
  endtask

  task automatic job_finish(slot_job job, longint timeout_cycles = 60000);
    bench_request request = new();
    request.kind = REQUEST_FINISH;
    request.job = job;
    request.timeout_cycles = timeout_cycles;
    submit(request);
  endtask

  task automatic acknowledge(slot_job job, int h, longint timeout_cycles = 3000);
    bench_request request = new();
    request.kind = REQUEST_ACKNOWLEDGE;
    request.job = job;
    request.head = h;
    request.timeout_cycles = timeout_cycles;
    submit(request);
  endtask

  task automatic wait_revoke_notice(slot_job job, int h, longint timeout_cycles = 3000);
    bench_request request = new();
    request.kind = REQUEST_WAIT_NOTICE;
    request.job = job;
    request.head = h;
    request.timeout_cycles = timeout_cycles;
    submit(request);
  endtask

  task automatic notices_drained(longint timeout_cycles = 3000);
    bench_request request = new();
    request.kind = REQUEST_DRAIN;
    request.timeout_cycles = timeout_cycles;
    submit(request);
  endtask

  task automatic bad_packet(int opcode, int beats_count, int expected, string what);
    bench_request request = new();
    request.kind = REQUEST_BAD_PACKET;
    request.address = opcode;
    request.count = beats_count;
    request.expected = expected;
    request.what = what;
    submit(request);
  endtask
