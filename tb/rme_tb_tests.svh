// Runs of the remap engine testbench, selected by +test=NAME

  localparam logic [47:0] FAR = 48'd1_000_000;

  // With the table port otherwise idle, the invalidation write of a REVOKE
  // on head h is picked 16 + h core cycles after its beat is taken, and the
  // core acts on a head's release at the fourth core edge after the pin rises.
  localparam int REVOKE_PICK_CYCLES = 16;
  localparam int HEAD_UP_EDGE = 4;

  function automatic logic [47:0] far_expiry();
    return time_high_now() + FAR;
  endfunction

  function automatic longint extent_beat(int e, int k);
    return (longint'(e) << (int'(model.extent_shift) - 5)) + longint'(k);
  endfunction

  // data bit index at a codeword position, or -1 at a check position
  function automatic int data_bit_at(int position);
    for (int i = 0; i < 64; i++)
      if (ecc_position(i) == position)
        return i;
    return -1;
  endfunction

  function automatic void inject_data_bits(longint beat, int word, int bits [$], bit fatal);
    logic [255:0] mask;
    // a missing key is never read: its default may be anything at power-up
    mask = 256'd0;
    if (memory.inject_data.exists(beat))
      mask = memory.inject_data[beat];
    foreach (bits[i])
      mask[64 * word + bits[i]] = ~mask[64 * word + bits[i]];
    memory.inject_data[beat] = mask;
    if (fatal)
      memory.inject_fatal[beat] = 1;
  endfunction

  function automatic void inject_check_bit(longint beat, int word, int check_bit, bit fatal);
    logic [31:0] mask;
    mask = 32'd0;
    if (memory.inject_user.exists(beat))
      mask = memory.inject_user[beat];
    mask[8 * word + check_bit] = ~mask[8 * word + check_bit];
    memory.inject_user[beat] = mask;
    if (fatal)
      memory.inject_fatal[beat] = 1;
  endfunction

  // ECC_ERROR_ADDRESS of word i of beat k of a copy from extent a
  function automatic logic [47:0] error_log_value(int a, longint k, int word, bit uncorrectable);
    logic [37:0] address;
    address = 38'((longint'(a) << int'(model.extent_shift)) + k * 32 + longint'(word) * 8);
    return {1'b1, uncorrectable, 8'd0, address[37:3], 3'd0};
  endfunction

  // the model is held to the test's own expectation, then the engine to the model
  task automatic expect_error_log(logic [47:0] expected, string what = "");
    logic [63:0] value;
    if (model.error_log_now() != expected)
      fail($sformatf("bench: the model holds ECC_ERROR_ADDRESS 0x%012x, the test expects 0x%012x",
                     model.error_log_now(), expected));
    error_log_case = what;
    cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
    error_log_case = "";
  endtask

  // the read data channel stops before beat k of extent a until it is released
  function automatic void hold_beat(int a, longint k);
    memory.hold_at[extent_beat(a, k)] = 1;
  endfunction

  function automatic void release_beat(int a, longint k);
    memory.hold_at.delete(extent_beat(a, k));
  endfunction

  task automatic wait_held(int a, longint k, longint timeout_cycles = 20000);
    longint start;
    start = core_cycle;
    while (memory.held_beat != extent_beat(a, k)) begin
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("bench: the copy of extent %0d never reached beat %0d", a, k));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // read the register while the copy waits before beat k
  task automatic check_before_beat(int a, longint k, logic [47:0] expected);
    wait_held(a, k);
    wait_core(ERROR_LOG_CYCLES + 4);
    expect_error_log(expected);
    release_beat(a, k);
  endtask

  // A read whose value is taken at the edge at which beat k is checked. A
  // read sent in the cycle in which the held beat is let go ends exactly
  // ERROR_LOG_CYCLES - 1 cycles after the beat's handshake, which puts the two
  // on one edge. The edges are compared afterwards, because a change of
  // latency on either side would otherwise leave the case passing unseen.
  task automatic read_at_check(int a, longint k, logic [47:0] expected, string what);
    logic [63:0] value;
    longint check_edge;
    longint read_edge;
    wait_held(a, k);
    wait_core(ERROR_LOG_CYCLES + 4);
    if (model.error_log_now() != expected)
      fail($sformatf("bench: the model holds ECC_ERROR_ADDRESS 0x%012x, the test expects 0x%012x",
                     model.error_log_now(), expected));
    timed_beat = extent_beat(a, k);
    timed_beat_cycle = -1;
    error_log_exact = 1;
    error_log_case = what;
    fork
      cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
      release_beat(a, k);
    join
    error_log_case = "";
    error_log_exact = 0;
    check_edge = timed_beat_cycle + READ_CHECK_CYCLES;
    read_edge = cfg_read_last_cycle - READ_RESPONSE_CYCLES;
    timed_beat = -1;
    if (timed_beat_cycle < 0 || check_edge != read_edge)
      fail($sformatf("bench: beat %0d of extent %0d was checked at core edge %0d and the read took its value at %0d, not at one edge",
                     k, a, check_edge, read_edge));
    else
      note($sformatf("beat %0d of extent %0d checked at core edge %0d, where the read takes 0x%012x", k, a, check_edge,
                     value[47:0]));
  endtask

  task automatic queue_packet(logic [63:0] beats [$], int last_at, bit ordered, int id);
    if (ordered)
      immediate_ids.push_back(id);
    foreach (beats[i])
      tx_queue.push_back('{beats[i], i == last_at});
    tx_pushed += beats.size();
  endtask

  // a packet of the wrong length gets exactly one response
  task automatic do_bad_packet(int opcode, int beats_count, int expected, string what);
    logic [63:0] beats [$];
    int id;
    longint accepted;
    response_t packet;
    id = allocate_id();
    beats.push_back(header(opcode, id, 1, 5, 1, 1, 33, 2));
    for (int i = 1; i < beats_count; i++)
      beats.push_back(time_high_now() + FAR);
    id_busy[id] = 1;
    send_packet(beats, beats.size() - 1, !is_slot_opcode(opcode), id, accepted);
    wait_response(id, packet, 3000);
    id_busy[id] = 0;
    check_status(what, packet.status, expected);
    if (packet.status >= 0 && packet.opcode != opcode)
      fail($sformatf("%s answered with opcode 0x%02x", what, packet.opcode));
  endtask

  task automatic pulse_head_reset(int h, realtime length);
    #0.05;
    rst_h_n[h] = 1'b0;
    #(length);
    rst_h_n[h] = 1'b1;
  endtask

  // a head reset a given number of core cycles after a packet beat is taken
  bit armed = 0;
  int armed_head;
  longint armed_transfer;
  int armed_delay;

  initial begin
    forever begin
      while (!armed)
        @(posedge clk_core);
      while (tx_done < armed_transfer)
        @(posedge clk_core);
      wait_core(armed_delay);
      #(real'(random_range(0, 1175)) / 1000.0);
      pulse_head_reset(armed_head, 20);
      armed = 0;
    end
  end

  // A head reset released a given number of half core cycles after a packet
  // beat is taken. The release never falls on a core edge, so the edge that
  // first samples it is known.
  bit release_armed = 0;
  int release_head;
  longint release_transfer;
  int release_delay;
  realtime release_taken_time;
  realtime release_time;

  initial begin
    forever begin
      while (!release_armed)
        @(posedge clk_core);
      while (tx_done < release_transfer)
        @(posedge clk_core);
      release_taken_time = tx_done_time;
      wait_core(release_delay / 2);
      #(core_period * (real'(release_delay % 2) + real'(random_range(1, 999)) / 1000.0) / 2.0);
      rst_h_n[release_head] = 1'b1;
      release_time = $realtime;
      release_armed = 0;
    end
  end

  task automatic pulse_core_reset(realtime length);
    #0.05;
    rst_core_n = 1'b0;
    for (int i = 0; i < 256; i++) begin
      command_open[i] = 0;
      id_busy[i] = 0;
    end
    #(length);
    rst_core_n = 1'b1;
  endtask

  // after a core reset: the first packet is discarded, then set the time again
  task automatic recover_core(bit victim_pending);
    logic [63:0] beats [$];
    if (!victim_pending) begin
      beats.push_back(header(OP_STATUS, 0));
      queue_packet(beats, 0, 0, 0);
    end
    wait_discard(4000);
    status_read();
  endtask

  task automatic wait_heads_ready(longint timeout_cycles = 4000);
    longint start;
    bit waiting;
    start = core_cycle;
    do begin
      wait_core(16);
      waiting = 0;
      for (int n = 0; n < 4; n++)
        if (lookup_percent[n] > 0 && not_ready_allowed[n])
          waiting = 1;
    end while (waiting && core_cycle - start < timeout_cycles);
    if (waiting)
      fail("a head still answers NOT_READY long after its reset");
  endtask

  // The time base starts from 0 at the core reset's release, so the first
  // tick cannot be read before 4,096 cycles later. The table clear may delay
  // the count, which the model allows up to 1,200 cycles.
  task automatic check_tick_period();
    logic [63:0] value;
    longint previous;
    longint gap;
    longint first_one;
    longint first_two;
    previous = core_cycle;
    gap = 0;
    first_one = -1;
    first_two = -1;
    while (first_two < 0 && core_cycle - core_release_cycle < 12000) begin
      cfg_read(REG_TIME, value, ST_OK);
      if (core_cycle - previous > gap)
        gap = core_cycle - previous;
      previous = core_cycle;
      if (value >= 1 && first_one < 0)
        first_one = core_cycle;
      if (value >= 2)
        first_two = core_cycle;
    end
    note($sformatf("TIME read 1 at %0d and 2 at %0d core cycles after the core reset, cmd_in_ready rose after %0d, reads %0d cycles apart",
                   first_one - core_release_cycle, first_two - core_release_cycle,
                   ready_rise_cycle - core_release_cycle, gap));
    if (first_one < 0 || first_two < 0 || first_two - first_one < 4096 - gap ||
        first_two - first_one > 4096 + gap)
      fail($sformatf("TIME ticks %0d core cycles apart, expected 4096 within %0d", first_two - first_one, gap));
    if (first_one - core_release_cycle < 4096 - 16 || first_one - core_release_cycle > 4096 + 1200 + gap)
      fail($sformatf("first tick read %0d core cycles after the core reset, expected 4096 to %0d",
                     first_one - core_release_cycle, 4096 + 1200 + gap));
  endtask

  // In test mode every domain runs from clk_scan. With the functional clocks
  // held low, a reset of every domain must clear the tables and bring each
  // head from NOT_READY to NO_LEASE, with every lookup answered in five
  // clk_scan cycles.
  task automatic check_scan_clock();
    localparam int CYCLES = 500;
    localparam int SETTLED = 400;
    logic [63:0] sent [4][$];
    int first_served [4];
    int status;
    logic [63:0] request;
    set_lookups(0);
    wait_core(8);
    functional_clocks = 0;
    @(negedge clk_scan);
    test_mode = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_h_n = 4'b0000;
    repeat (4) @(negedge clk_scan);
    rst_core_n = 1'b1;
    rst_h_n = 4'b1111;
    for (int n = 0; n < 4; n++)
      first_served[n] = -1;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk_scan);
      for (int n = 0; n < 4; n++) begin
        if (cycle > 5) begin
          request = sent[n].pop_front();
          if (!h_rsp_valid[n]) begin
            if (cycle > 9)
              fail($sformatf("head %0d in test mode: no response in clk_scan cycle %0d", n, cycle));
          end else begin
            status = int'(h_rsp_data[n][40:38]);
            if (h_rsp_data[n][63:49] != request[63:49])
              fail($sformatf("head %0d in test mode: tag 0x%04x came back as 0x%04x", n, request[63:49],
                             h_rsp_data[n][63:49]));
            else if (status == LK_NO_LEASE && first_served[n] < 0)
              first_served[n] = cycle;
            if (status != LK_NO_LEASE && status != LK_NOT_READY)
              fail($sformatf("head %0d in test mode: lookup answered %s, expected NOT_READY or NO_LEASE", n,
                             lookup_name(status)));
            if (status == LK_NOT_READY && first_served[n] >= 0)
              fail($sformatf("head %0d in test mode: NOT_READY in clk_scan cycle %0d after serving", n, cycle));
          end
        end else if (h_rsp_valid[n]) begin
          fail($sformatf("head %0d in test mode: response in clk_scan cycle %0d without a request", n, cycle));
        end
        request = {15'(random32()), 1'b0, 48'h0000_0000_1000};
        sent[n].push_back(request);
        h_req_valid[n] <= 1'b1;
        h_req_data[n] <= request;
      end
    end
    for (int n = 0; n < 4; n++) begin
      note($sformatf("head %0d in test mode: NO_LEASE from clk_scan cycle %0d", n, first_served[n]));
      if (first_served[n] < 0 || first_served[n] > SETTLED)
        fail($sformatf("head %0d in test mode: still NOT_READY %0d clk_scan cycles after the resets", n,
                       SETTLED));
      h_req_valid[n] <= 1'b0;
    end
  endtask

  //--------------------------------------------------------------------
  // lookup: traffic on every head, windows, permissions, expiry over the
  // wrap of the time base
  //--------------------------------------------------------------------
  task automatic test_lookup();
    logic [47:0] start_time;
    logic [47:0] expiry;
    int x;
    int e;
    slot_job jobs [$];
    slot_job job;
    watchdog_ns = 90000;
    set_lookups(100);
    start_up();

    cfg_write(REG_WINDOW_BASE + 1, 64'h0000_0280_0000 | 64'h12345, ST_OK);
    cfg_write(REG_WINDOW_BASE + 2, 64'h8000_0000_0000, ST_OK);
    cfg_write(REG_WINDOW_BASE + 3, 64'h0001_2380_0000 | 64'h7F_FFFF, ST_OK);
    cfg_write(REG_GUARD, 1, ST_OK);
    start_time = 48'hFFFF_FFFF_FFFE;
    set_time(start_time);

    // leases ending on both sides of the wrap
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 12; i++) begin
        x = i * 10 + n;
        e = n * 100 + i;
        expiry = i < 4 ? start_time + 48'(3 + i % 2) : start_time + 48'h100_0000_0000;
        grant_ok(n, x, e, (i % 4) != 2, (i % 4) >= 2, expiry);
        focus(n, x);
      end
      focus(n, 127);
    end
    status_read();
    wait_time(start_time + 48'd4);

    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 4; i++) begin
        x = i * 10 + n;
        if ((seen_status[n * 128 + x] & (1 << LK_EXPIRED)) == 0)
          fail($sformatf("head %0d host extent %0d never answered EXPIRED after its expiry", n, x));
        if ((seen_status[n * 128 + x] & ((1 << LK_OK) | (1 << LK_DENIED))) == 0)
          fail($sformatf("head %0d host extent %0d was never served before its expiry", n, x));
      end
      if (lookups_ok[n] == 0)
        fail($sformatf("head %0d served no lookup", n));
    end
    check_leases(0, 0, 3);

    // revoke everything, then run at the largest extent
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 12; i++) begin
        revoke_send(n, i * 10 + n, job);
        jobs.push_back(job);
        if (jobs.size() == slots) begin
          foreach (jobs[k])
            job_finish(jobs[k]);
          jobs.delete();
        end
      end
    end
    foreach (jobs[k])
      job_finish(jobs[k]);
    jobs.delete();
    status_read();
    for (int n = 0; n < 4; n++)
      lookup_focus[n].delete();
    cfg_write(REG_EXTENT_SHIFT, 28, ST_OK);
    cfg_write(REG_WINDOW_BASE + 0, 64'h0007_0000_0000, ST_OK);
    cfg_write(REG_WINDOW_BASE + 1, 64'hFFF8_0000_0000, ST_OK);
    cfg_write(REG_GUARD, 0, ST_OK);
    set_time(48'd5000);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 6; i++) begin
        x = 127 - i * 7 - n;
        grant_ok(n, x, 1023 - n * 6 - i, 1, i % 2, far_expiry());
        focus(n, x);
      end
    end
    wait_core(2500);

    // a lookup of the granted entry in every head cycle meets its fence;
    // the two extents together set and clear every index bit
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 2; i++) begin
        x = i == 0 ? 85 : 42;
        lookup_fixed[n] = x;
        wait_head(n, 8);
        seen_status[n * 128 + x] = 0;
        grant_ok(n, x, 900 + n * 2 + i, 1, 1, far_expiry());
        wait_head(n, 8);
        lookup_fixed[n] = -1;
        if ((seen_status[n * 128 + x] & (1 << LK_RETRY)) == 0)
          fail($sformatf("head %0d host extent %0d never answered RETRY during its grant", n, x));
      end
    end
    notices_drained();
    check_no_responses("lookup");
    check_scan_clock();
  endtask

  //--------------------------------------------------------------------
  // grant: the rules of GRANT, mixed permissions kept over a remap and an
  // aborted remap, and the stale owner case
  //--------------------------------------------------------------------
  task automatic test_grant();
    logic [47:0] expiry;
    logic [47:0] start_time;
    slot_job job;
    slot_job holding;
    slot_job silent;
    watchdog_ns = 80000;
    set_lookups(60);
    start_up();
    set_time(48'd1000);
    cfg_write(REG_GUARD, 2, ST_OK);

    // head 0's host extent 3 on extent 5 expires silently, then moves to 7
    start_time = time_high_now();
    expiry = start_time + 48'd3;
    grant_ok(0, 3, 5, 1, 1, expiry);
    focus(0, 3);
    focus(0, 4);
    owner_read(5);

    // head 1's host extent 9 is remapped by a slot that waits for its expiry
    ack_auto[1] = 0;
    grant_ok(1, 9, 90, 1, 1, expiry);
    focus(1, 9);
    remap_send(90, 91, far_expiry(), ST_OK, silent);
    wait_revoke_notice(silent, 1);
    grant_expect(1, 9, 92, 1, 1, far_expiry(), ST_BUSY);
    revoke_send(1, 9, job, ST_BUSY);
    wait_time(expiry - 48'd2);
    wait_core(200);
    if ((seen_status[3] & (1 << LK_EXPIRED)) == 0)
      fail("head 0 host extent 3 never answered EXPIRED");

    // expired for lookups, but not released before expiry plus GUARD
    grant_expect(0, 3, 7, 1, 1, far_expiry(), ST_CONFLICT);
    grant_expect(1, 9, 92, 1, 1, far_expiry(), ST_BUSY);
    owner_read(5);
    wait_time(expiry + 48'd2);
    grant_ok(0, 3, 7, 1, 1, far_expiry());
    job_finish(silent, 20000);
    ack_auto[1] = 1;
    lease_read(1, 9);
    owner_read(91);
    owner_read(92);
    owner_read(5);
    owner_read(7);
    lease_read(0, 3);
    remap_now(5, 9, far_expiry());
    wait_core(300);
    lease_read(0, 3);
    owner_read(5);
    owner_read(7);
    owner_read(9);

    // mixed permissions on one extent
    grant_ok(0, 10, 20, 1, 0, far_expiry());
    grant_ok(2, 11, 20, 1, 1, far_expiry() + 48'd77);
    grant_ok(1, 12, 20, 0, 1, far_expiry() + 48'd99);
    grant_ok(3, 13, 21, 0, 0, far_expiry());
    focus(0, 10);
    focus(2, 11);
    focus(1, 12);
    focus(3, 13);
    wait_core(300);
    remap_now(20, 40, far_expiry() + 48'd5);
    lease_read(0, 10);
    lease_read(2, 11);
    lease_read(1, 12);
    lease_read(3, 13);
    owner_read(20);
    owner_read(40);
    wait_core(300);

    // an aborted remap writes the saved leases back
    inject_data_bits(extent_beat(40, 700), 1, '{5, 40}, 1);
    remap_now(40, 41, far_expiry() + 48'd1234, ST_ECC_ABORT);
    lease_read(0, 10);
    lease_read(2, 11);
    lease_read(1, 12);
    owner_read(40);
    owner_read(41);
    wait_core(300);

    // a slot that acknowledged its holder at once still keeps the entry
    grant_ok(1, 15, 95, 1, 1, far_expiry());
    focus(1, 15);
    remap_send(95, 96, far_expiry(), ST_OK, job);
    wait_revoke_notice(job, 1);
    lease_read(1, 15);
    grant_expect(1, 15, 97, 1, 1, far_expiry(), ST_BUSY);
    revoke_send(1, 15, holding, ST_BUSY);
    job_finish(job);
    lease_read(1, 15);
    owner_read(96);
    owner_read(97);

    // conflicts
    grant_expect(0, 10, 50, 1, 1, far_expiry(), ST_CONFLICT);
    grant_expect(0, 14, 40, 1, 1, far_expiry(), ST_CONFLICT);
    revoke_now(0, 10);
    lease_read(0, 10);
    grant_ok(0, 14, 40, 1, 0, far_expiry());
    focus(0, 14);
    grant_ok(2, 11, 40, 1, 0, far_expiry() + 48'd500);
    lease_read(2, 11);
    owner_read(40);

    // expiry range
    grant_expect(1, 30, 60, 1, 1, time_low_now() - 48'd3, ST_BAD_ARG);
    grant_expect(1, 30, 60, 1, 1, time_high_now() + 48'h4000_0000_0002, ST_BAD_ARG);
    grant_ok(1, 30, 60, 1, 1, time_low_now() + 48'h3FFF_FFFF_FFF0);
    lease_read(1, 30);

    // busy extents
    ack_auto[3] = 0;
    grant_ok(3, 40, 61, 1, 1, far_expiry());
    grant_ok(1, 44, 61, 1, 1, far_expiry());
    revoke_send(3, 40, holding);
    wait_revoke_notice(holding, 3);
    lease_read(3, 40);
    grant_expect(1, 45, 61, 1, 1, far_expiry(), ST_BUSY);
    grant_expect(1, 44, 70, 1, 1, far_expiry(), ST_BUSY);
    grant_expect(2, 50, 61, 1, 1, far_expiry(), ST_BUSY);
    revoke_send(1, 44, job, ST_BUSY);
    owner_read(61);
    status_read(1, 1);
    acknowledge(holding, 3);
    job_finish(holding);
    lease_read(3, 40);
    ack_auto[3] = 1;
    grant_expect(1, 44, 70, 1, 1, far_expiry(), ST_CONFLICT);
    grant_ok(2, 50, 61, 1, 1, far_expiry());
    owner_read(61);
    owner_read(70);
    status_read();
    notices_drained();
    check_counter(REG_ACKS_UNMATCHED + 3, 0);
    check_counter(REG_NOTICES_DROPPED + 0, 0);
    check_no_responses("grant");
  endtask

  //--------------------------------------------------------------------
  // remap: concurrent remaps with acknowledgments, refusals, all slots
  // busy, and the copy order when a slot is taken again
  //--------------------------------------------------------------------
  function automatic longint copy_started(slot_job job);
    if (!memory.first_read_of_extent.exists(job.source))
      return -1;
    return memory.first_read_of_extent[job.source];
  endfunction

  // Each REMAP must be answered, and the copies must have started in the
  // order of the list and after core cycle after. The start of a copy is
  // taken as soon as its REMAP is answered, because a later copy may read
  // the same source again.
  task automatic finish_in_order(input slot_job jobs [$], input string what, input longint after,
                                 output longint last);
    longint started [$];
    longint start;
    started.push_back(after);
    for (int i = 0; i < jobs.size(); i++) begin
      start = core_cycle;
      while (!response_waiting(jobs[i].id) && core_cycle - start < 20000)
        @(posedge clk_core);
      if (!response_waiting(jobs[i].id)) begin
        fail($sformatf("%s: REMAP %0d to %0d never answered, copy queue stuck; %s", what, jobs[i].source,
                       jobs[i].destination, memory.describe()));
        finish_run();
      end
      job_finish(jobs[i]);
      started.push_back(copy_started(jobs[i]));
    end
    for (int i = 0; i < jobs.size(); i++)
      if (started[i + 1] <= started[i])
        fail($sformatf("%s: REMAP %0d to %0d copied from core cycle %0d, not after the copy before it in the order of the waits (cycle %0d)",
                       what, jobs[i].source, jobs[i].destination, started[i + 1], started[i]));
    last = started[jobs.size()];
  endtask

  // The case needs a slot taken again while older slots still queue
  function automatic void expect_slot(slot_job job, int slot, string what);
    if (job.slot != slot)
      fail($sformatf("bench: %s: REMAP %0d to %0d ran in slot %0d, the case needs slot %0d", what, job.source,
                     job.destination, job.slot, slot));
  endfunction

  // A REMAP that takes the slot of an answered one while older slots still
  // wait to copy. Extents without holders finish waiting at once, so a slot
  // joins the copy queue as soon as its REMAP arrives. Just after the core
  // reset, GUARD = 1 holds every copy until T reaches 2.
  task automatic copy_queue_reuse();
    slot_job jobs [$];
    slot_job job;
    string what;
    longint last;
    int percent;
    what = "slot reuse behind the copy wait";
    percent = lookup_percent[0];
    set_lookups(0);
    cfg_write(REG_GUARD, 1, ST_OK);

    // three queue before T reaches 2, and a fourth takes slot 0 once the
    // first has copied
    remap_send(153, 853, far_expiry(), ST_OK, job);
    jobs.push_back(job);
    remap_send(461, 284, far_expiry(), ST_OK, job);
    jobs.push_back(job);
    remap_send(255, 301, far_expiry(), ST_OK, job);
    jobs.push_back(job);
    wait_core(40);
    if (model.time_high(core_cycle) >= 48'd2)
      fail($sformatf("bench: %s: the REMAPs were queued as late as T = %0d", what, model.time_high(core_cycle)));

    finish_in_order(jobs[0:0], what, -1, last);
    remap_send(153, 363, far_expiry(), ST_OK, job);
    jobs.push_back(job);
    finish_in_order(jobs[1:3], what, last, last);
    foreach (jobs[i])
      expect_slot(jobs[i], i % 3, what);

    // without the wait: three queue behind the first copy, and two more
    // take the first two slots while the third copies
    what = "slot reuse behind a running copy";
    cfg_write(REG_GUARD, 0, ST_OK);
    jobs.delete();
    for (int i = 0; i < 4; i++) begin
      remap_send(800 + i, 810 + i, far_expiry(), ST_OK, job);
      jobs.push_back(job);
    end
    finish_in_order(jobs[0:1], what, -1, last);

    while (copy_started(jobs[2]) < 0 && !finished)
      @(posedge clk_core);
    for (int i = 4; i < 6; i++) begin
      remap_send(800 + i, 810 + i, far_expiry(), ST_OK, job);
      jobs.push_back(job);
    end
    if (response_waiting(jobs[2].id))
      fail($sformatf("bench: %s: the third copy ended before the last two REMAPs were taken", what));

    finish_in_order(jobs[2:5], what, last, last);
    foreach (jobs[i])
      expect_slot(jobs[i], i < 4 ? i : i - 4, what);
    check_no_responses(what);
    set_lookups(percent);
  endtask

  task automatic test_remap();
    slot_job jobs [$];
    slot_job job;
    slot_job waiting;
    int h;
    int saved_focus [$];
    watchdog_ns = 170000;
    set_lookups(70);
    memory.read_latency = 30;
    memory.w_ready_percent = 80;
    memory.r_gap_percent = 10;
    start_up();
    copy_queue_reuse();
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);

    // holders on one or two heads, mixed permissions
    for (int e = 100; e < 108; e++) begin
      h = e % 4;
      grant_ok(h, e - 100, e, (e % 3) != 0, (e % 3) != 1, far_expiry());
      focus(h, e - 100);
      if (e % 2 == 0) begin
        grant_ok((h + 1) % 4, e - 80, e, 1, e % 4 == 0, far_expiry());
        focus((h + 1) % 4, e - 80);
      end
    end
    wait_core(200);
    for (int e = 100; e < 100 + slots && e < 108; e++) begin
      remap_send(e, e + 100, far_expiry() + 48'(e), ST_OK, job);
      jobs.push_back(job);
    end
    for (int i = jobs.size() - 1; i >= 0; i--)
      job_finish(jobs[i]);
    jobs.delete();
    for (int e = 100 + slots; e < 108; e++)
      remap_now(e, e + 100, far_expiry());
    for (int e = 100; e < 108; e++) begin
      owner_read(e);
      owner_read(e + 100);
    end
    for (int e = 0; e < 8; e++)
      lease_read((e + 100) % 4, e);
    status_read();

    // every slot busy at once with a holder on every head; lookups on head 3
    // meet each slot's fence, and an index one bit away from it
    saved_focus = lookup_focus[3];
    lookup_focus[3] = '{32 + 8 * (slots - 2), 36 + 8 * (slots - 2)};
    for (int i = 0; i < slots; i++)
      for (int n = 0; n < 4; n++)
        grant_ok(n, 32 + 8 * i, 130 + i, 1, (i + n) % 2, far_expiry());
    for (int i = 0; i < slots; i++) begin
      remap_send(130 + i, 150 + i, far_expiry(), ST_OK, job);
      jobs.push_back(job);
    end
    foreach (jobs[i])
      job_finish(jobs[i]);
    jobs.delete();
    lookup_focus[3] = saved_focus;
    for (int n = 0; n < 4; n++)
      lease_read(n, 32 + 8 * (slots - 1));
    owner_read(150 + slots - 1);

    // a destination with a holder
    grant_ok(2, 60, 300, 1, 1, far_expiry());
    grant_ok(0, 61, 301, 1, 1, far_expiry());
    focus(0, 61);
    focus(2, 60);
    remap_now(301, 300, far_expiry());
    lease_read(0, 61);
    lease_read(2, 60);
    owner_read(300);
    owner_read(301);

    // busy extents and bad arguments
    ack_auto[1] = 0;
    grant_ok(1, 70, 310, 1, 1, far_expiry());
    focus(1, 70);
    remap_send(310, 311, far_expiry(), ST_OK, waiting);
    wait_revoke_notice(waiting, 1);
    remap_send(310, 312, far_expiry(), ST_OK, job, ST_BUSY);
    remap_send(313, 311, far_expiry(), ST_OK, job, ST_BUSY);
    revoke_send(1, 70, job, ST_BUSY);
    grant_expect(1, 70, 314, 1, 1, far_expiry(), ST_BUSY);
    remap_send(320, 320, far_expiry(), ST_OK, job, ST_BAD_ARG);
    remap_send(320, 321, time_low_now() - 48'd2, ST_OK, job, ST_BAD_ARG);
    remap_send(320, 321, time_high_now() + 48'h4000_0000_0003, ST_OK, job, ST_BAD_ARG);
    acknowledge(waiting, 1);
    job_finish(waiting);
    ack_auto[1] = 1;
    lease_read(1, 70);

    // every slot busy
    ack_auto[2] = 0;
    for (int i = 0; i < slots; i++)
      grant_ok(2, 80 + i, 400 + i, 1, 1, far_expiry());
    for (int i = 0; i < slots; i++) begin
      revoke_send(2, 80 + i, job);
      jobs.push_back(job);
    end
    foreach (jobs[i])
      wait_revoke_notice(jobs[i], 2);
    status_read(1, slots);
    remap_send(500, 501, far_expiry(), ST_OK, job, ST_NO_SLOT);
    revoke_send(0, 61, job, ST_NO_SLOT);
    revoke_send(0, 126, job, ST_NO_SLOT);
    rx_ready_percent = 20;
    foreach (jobs[i])
      acknowledge(jobs[i], 2);
    foreach (jobs[i])
      job_finish(jobs[i]);
    jobs.delete();
    rx_ready_percent = 100;
    ack_auto[2] = 1;
    for (int i = 0; i < slots; i++) begin
      lease_read(2, 80 + i);
      owner_read(400 + i);
    end

    // A slot's revoke notices can wait behind a grant notice. With the first
    // slots held, one slot remaps holders on three heads while a grant
    // follows at a sweep of delays.
    ack_auto[3] = 0;
    for (int i = 0; i < 3; i++) begin
      grant_ok(3, 90 + i, 700 + i, 1, 1, far_expiry());
      revoke_send(3, 90 + i, job);
      jobs.push_back(job);
    end
    for (int d = 0; d < 12; d++) begin
      for (int n = 0; n < 3; n++)
        grant_ok(n, 100 + d, 720 + d, 1, n != 1, far_expiry());
      remap_send(720 + d, 740 + d, far_expiry(), ST_OK, job);
      wait_core(d);
      grant_ok(3, 100 + d, 760 + d, 1, 1, far_expiry());
      job_finish(job);
      for (int n = 0; n < 3; n++)
        lease_read(n, 100 + d);
      owner_read(720 + d);
      owner_read(740 + d);
    end
    foreach (jobs[i])
      acknowledge(jobs[i], 3);
    foreach (jobs[i])
      job_finish(jobs[i]);
    jobs.delete();
    ack_auto[3] = 1;

    // no lease, no holders, an acknowledgment nobody waits for
    revoke_send(3, 127, job, ST_NO_LEASE);
    remap_now(600, 601, far_expiry());
    ack_queue[0].push_back('{24'hABCDE, hcycle[0]});
    wait_core(200);
    notices_drained();
    check_counter(REG_ACKS_UNMATCHED + 0, 1);
    for (int n = 1; n < 4; n++)
      check_counter(REG_ACKS_UNMATCHED + n, 0);
    for (int n = 0; n < 4; n++)
      check_counter(REG_NOTICES_DROPPED + n, 0);
    check_counter(REG_ECC_CORRECTED, 0);
    status_read();
    check_no_responses("remap");
  endtask

  //--------------------------------------------------------------------
  // silent_host: head 3 never takes notices
  //--------------------------------------------------------------------
  task automatic test_silent_host();
    slot_job first_other;
    slot_job second_other;
    slot_job shared;
    slot_job lonely;
    slot_job late;
    slot_job later;
    logic [47:0] expiry;
    longint dropped;
    longint offered;
    longint delivered;
    int late_tag;
    bit answered;
    watchdog_ns = 80000;
    set_lookups(50);
    start_up();
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);
    rvk_mode[3] = RVK_STALL;
    notices_may_drop[3] = 1;
    offered = 0;

    // fill head 3's queue
    for (int x = 0; x < 70; x++) begin
      grant_ok(3, x, 100 + x, 1, x % 2, far_expiry());
      offered++;
    end
    for (int x = 0; x < 70; x += 9)
      focus(3, x);
    wait_core(100);
    read_counter(REG_NOTICES_DROPPED + 3, dropped);
    if (offered - dropped < 64 || offered - dropped > 66)
      fail($sformatf("head 3 queue took %0d of %0d notices, expected 64", offered - dropped, offered));

    // leases for the remaps
    expiry = time_high_now() + 48'd2;
    grant_ok(0, 1, 10, 1, 1, far_expiry());
    grant_ok(1, 2, 11, 1, 0, far_expiry());
    grant_ok(0, 3, 12, 0, 1, far_expiry());
    grant_ok(3, 70, 12, 1, 1, expiry);
    grant_ok(3, 71, 13, 1, 0, expiry);
    offered += 2;
    focus(0, 1);
    focus(1, 2);
    focus(0, 3);
    focus(3, 70);
    focus(3, 71);
    ack_auto[2] = 0;
    grant_ok(2, 1, 30, 1, 1, expiry);
    focus(2, 1);
    revoke_send(2, 1, late);
    wait_revoke_notice(late, 2);
    late_tag = revoke_tag_of[late.id * 4 + 2];

    remap_send(10, 20, far_expiry(), ST_OK, first_other);
    remap_send(11, 21, far_expiry(), ST_OK, second_other);
    remap_send(12, 22, far_expiry(), ST_OK, shared);
    remap_send(13, 23, far_expiry(), ST_OK, lonely);
    offered += 4;

    // Head 3's revoke notices (tags 72 and 73) were dropped, so an
    // acknowledgment of either tag must not end a wait.
    wait_core(300);
    ack_queue[3].push_back('{72, hcycle[3]});
    ack_queue[3].push_back('{73, hcycle[3]});

    // the other heads' remaps finish long before the expiry
    job_finish(first_other, 3000);
    job_finish(second_other, 3000);
    if (model.time_low(core_cycle) - expiry < 48'h8000_0000_0000)
      fail("remaps on the other heads ended only after head 3's leases ran out");
    job_finish(late, 40000);
    job_finish(shared, 40000);
    job_finish(lonely, 40000);
    lease_read(3, 70);
    lease_read(3, 71);
    lease_read(0, 3);
    owner_read(12);
    owner_read(22);
    owner_read(23);

    // a late acknowledgment of the timed-out revoke must not end a later one
    grant_ok(2, 1, 31, 1, 1, far_expiry());
    revoke_send(2, 1, later);
    wait_revoke_notice(later, 2);
    ack_queue[2].push_back('{late_tag, hcycle[2]});
    wait_core(500);
    answered = 0;
    foreach (responses[i])
      if (responses[i].id == later.id)
        answered = 1;
    if (answered)
      fail($sformatf("a late acknowledgment with tag %0d ended the revoke waiting for tag %0d", late_tag,
                     revoke_tag_of[later.id * 4 + 2]));
    status_read(1, 1);
    acknowledge(later, 2);
    job_finish(later, 3000);
    check_counter(REG_ACKS_UNMATCHED + 2, 1);
    check_counter(REG_ACKS_UNMATCHED + 3, 2);
    ack_auto[2] = 1;

    // head 3 takes its notices at last: exactly the queued ones, in order
    read_counter(REG_NOTICES_DROPPED + 3, dropped);
    rvk_mode[3] = RVK_READY;
    wait_core(800);
    delivered = notices_received[3];
    if (delivered + dropped != offered)
      fail($sformatf("head 3: %0d notices delivered and %0d dropped, but %0d offered", delivered, dropped,
                     offered));
    if (delivered < 64 || delivered > 66)
      fail($sformatf("head 3 delivered %0d notices from a full queue", delivered));
    foreach (received_tags[3][i])
      if (received_tags[3][i] != i)
        fail($sformatf("head 3 notice %0d carries tag %0d", i, received_tags[3][i]));
    notice_expected[3].delete();
    notices_may_drop[3] = 0;

    // the next notice's tag leaves a gap of exactly the dropped ones
    tags_strict[3] = 0;
    grant_ok(3, 72, 190, 1, 1, far_expiry());
    notices_drained();
    if (received_tags[3].size() != delivered + 1)
      fail($sformatf("head 3 got %0d notices after its queue drained, expected 1",
                     received_tags[3].size() - delivered));
    else if (received_tags[3][$] != int'(offered))
      fail($sformatf("head 3 notice after %0d offered (%0d dropped) carries tag %0d", offered, dropped,
                     received_tags[3][$]));
    check_counter(REG_NOTICES_DROPPED + 3, dropped);
    for (int n = 0; n < 3; n++)
      check_counter(REG_NOTICES_DROPPED + n, 0);
    notices_drained();
    check_no_responses("silent_host");
  endtask

  //--------------------------------------------------------------------
  // ecc: single errors corrected and counted, double errors abort
  //--------------------------------------------------------------------
  function automatic void clear_injections();
    memory.inject_data.delete();
    memory.inject_user.delete();
    memory.inject_rresp.delete();
    memory.inject_fatal.delete();
  endfunction

  task automatic test_ecc();
    int singles;
    int triple [$];
    longint beat;
    slot_job job;
    longint beats [$];
    int words [$];
    logic [47:0] recorded;
    int expected_status;
    string outcome;
    watchdog_ns = 200000;
    set_lookups(50);
    memory.read_latency = 40;
    start_up();
    set_time(48'd1000);
    grant_ok(0, 1, 200, 1, 1, far_expiry());
    grant_ok(1, 2, 200, 1, 0, far_expiry());
    grant_ok(2, 3, 200, 0, 1, far_expiry());
    focus(0, 1);
    focus(1, 2);
    focus(2, 3);

    // single errors in data bits, check bits and the overall parity
    singles = 0;
    for (int k = 0; k < 12; k++) begin
      beat = extent_beat(200, 37 + k * 150);
      case (k % 3)
        0: inject_data_bits(beat, k % 4, '{random_range(0, 63)}, 0);
        1: inject_check_bit(beat, k % 4, random_range(0, 6), 0);
        default: inject_check_bit(beat, k % 4, 7, 0);
      endcase
      singles++;
    end
    // every codeword position of every word, one error per word: position 0
    // is the overall parity, the powers of two are check bits 0 to 6
    for (int position = 0; position < 72; position++) begin
      beat = extent_beat(200, 200 + position);
      for (int word = 0; word < 4; word++) begin
        if (position == 0)
          inject_check_bit(beat, word, 7, 0);
        else if ((position & (position - 1)) == 0)
          inject_check_bit(beat, word, $clog2(position), 0);
        else
          inject_data_bits(beat, word, '{data_bit_at(position)}, 0);
        singles++;
      end
    end
    inject_data_bits(extent_beat(200, 1999), 0, '{0}, 0);
    inject_data_bits(extent_beat(200, 1999), 3, '{63}, 0);
    inject_data_bits(extent_beat(200, 2047), 2, '{31}, 0);
    singles += 3;
    remap_now(200, 300, far_expiry());
    check_counter(REG_ECC_CORRECTED, singles);
    expect_error_log(error_log_value(200, 2047, 2, 0));
    lease_read(0, 1);
    lease_read(1, 2);

    // two data bits in one word
    inject_data_bits(extent_beat(300, 1000), 2, '{17, 50}, 1);
    remap_now(300, 301, far_expiry(), ST_ECC_ABORT);
    expect_error_log(error_log_value(300, 1000, 2, 1));
    lease_read(0, 1);
    lease_read(1, 2);
    lease_read(2, 3);
    owner_read(300);
    owner_read(301);
    wait_core(300);

    // a data bit and a check bit
    inject_data_bits(extent_beat(300, 5), 0, '{3}, 1);
    inject_check_bit(extent_beat(300, 5), 0, 2, 0);
    remap_now(300, 302, far_expiry(), ST_ECC_ABORT);
    expect_error_log(error_log_value(300, 5, 0, 1));

    // three bits whose syndrome names no position
    triple = '{data_bit_at(65), data_bit_at(9), data_bit_at(3)};
    inject_data_bits(extent_beat(300, 1500), 1, triple, 1);
    remap_now(300, 303, far_expiry(), ST_ECC_ABORT);
    expect_error_log(error_log_value(300, 1500, 1, 1));
    lease_read(0, 1);
    owner_read(300);

    remap_now(300, 304, far_expiry());
    check_counter(REG_ECC_CORRECTED, singles);
    expect_error_log(error_log_value(300, 1500, 1, 0));
    lease_read(0, 1);
    lease_read(1, 2);
    lease_read(2, 3);
    owner_read(304);

    // Each word alone, then two, four, two and three corrected words in one
    // beat, each read while the copy waits before the next beat. Extent
    // 1023 sets every extent bit of the address, and the last beat of the
    // copy has the last word.
    inject_data_bits(extent_beat(1023, 3), 0, '{17}, 0);
    inject_check_bit(extent_beat(1023, 10), 1, 4, 0);
    inject_check_bit(extent_beat(1023, 17), 2, 7, 0);
    inject_data_bits(extent_beat(1023, 24), 3, '{63}, 0);
    inject_data_bits(extent_beat(1023, 40), 1, '{2}, 0);
    inject_data_bits(extent_beat(1023, 40), 3, '{40}, 0);
    for (int word = 0; word < 4; word++)
      inject_data_bits(extent_beat(1023, 41), word, '{word * 9}, 0);
    inject_check_bit(extent_beat(1023, 42), 2, 0, 0);
    inject_data_bits(extent_beat(1023, 42), 3, '{5}, 0);
    inject_data_bits(extent_beat(1023, 1500), 1, '{33}, 0);
    inject_data_bits(extent_beat(1023, 1500), 2, '{34}, 0);
    inject_check_bit(extent_beat(1023, 1500), 3, 6, 0);
    inject_data_bits(extent_beat(1023, 2047), 3, '{0}, 0);
    singles += 16;
    beats = '{3, 10, 17, 24, 40, 41, 42, 1500};
    words = '{0, 1, 2, 3, 1, 0, 2, 1};
    foreach (beats[i])
      hold_beat(1023, beats[i] + 1);
    remap_send(1023, 1021, far_expiry(), ST_OK, job);
    foreach (beats[i])
      check_before_beat(1023, beats[i] + 1, error_log_value(1023, beats[i], words[i], 0));
    job_finish(job);
    expect_error_log(error_log_value(1023, 2047, 3, 0));
    check_counter(REG_ECC_CORRECTED, singles);

    // A double error beside a corrected word is recorded, the beat before it
    // too, and no corrected word after the abort. Extent 682 is 1010101010.
    inject_check_bit(extent_beat(682, 99), 2, 3, 0);
    inject_data_bits(extent_beat(682, 100), 0, '{12}, 0);
    inject_data_bits(extent_beat(682, 100), 3, '{20, 21}, 1);
    inject_data_bits(extent_beat(682, 101), 0, '{1}, 0);
    inject_data_bits(extent_beat(682, 102), 1, '{2}, 0);
    inject_check_bit(extent_beat(682, 103), 0, 7, 0);
    inject_data_bits(extent_beat(682, 130), 2, '{9}, 0);
    singles += 2;
    hold_beat(682, 100);
    remap_send(682, 683, far_expiry(), ST_ECC_ABORT, job);
    check_before_beat(682, 100, error_log_value(682, 99, 2, 0));
    job_finish(job);
    clear_injections();
    expect_error_log(error_log_value(682, 100, 3, 1));
    check_counter(REG_ECC_CORRECTED, singles);

    // A beat with an error response is not recorded, nor are the beats
    // after it. The corrected record clears the uncorrectable bit.
    inject_data_bits(extent_beat(341, 20), 3, '{44}, 0);
    memory.inject_rresp[extent_beat(341, 50)] = 2'b10;
    memory.inject_fatal[extent_beat(341, 50)] = 1;
    inject_data_bits(extent_beat(341, 50), 1, '{7}, 0);
    inject_data_bits(extent_beat(341, 51), 0, '{3}, 0);
    inject_check_bit(extent_beat(341, 52), 3, 1, 0);
    singles += 1;
    remap_now(341, 342, far_expiry(), ST_AXI_ABORT);
    clear_injections();
    expect_error_log(error_log_value(341, 20, 3, 0));
    check_counter(REG_ECC_CORRECTED, singles);

    // upper address bits: a whole copy at S = 18 and an aborted one at S = 28
    revoke_now(0, 1);
    revoke_now(1, 2);
    revoke_now(2, 3);
    cfg_write(REG_EXTENT_SHIFT, 18, ST_OK);
    inject_data_bits(extent_beat(1023, 8191), 1, '{50}, 0);
    singles += 1;
    remap_now(1023, 0, far_expiry());
    expect_error_log(error_log_value(1023, 8191, 1, 0));
    cfg_write(REG_EXTENT_SHIFT, 28, ST_OK);
    inject_data_bits(extent_beat(1023, 2), 1, '{3, 4}, 1);
    remap_now(1023, 1, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    expect_error_log(error_log_value(1023, 2, 1, 1));
    check_counter(REG_ECC_CORRECTED, singles);
    cfg_write(REG_EXTENT_SHIFT, 16, ST_OK);

    // A write response error taken from 2 cycles before to 4 cycles after
    // the handshake of a beat with a corrected word 0 and an uncorrectable
    // word 2. The beat is checked 3 cycles after its handshake and the error
    // stops the copy 2 cycles after its own, so the beat is counted and
    // recorded from +2 on. At +2 both errors are found in one cycle and the
    // AXI4 error is reported.
    recorded = model.error_log_now();
    for (int offset = -2; offset <= 4; offset++) begin
      beat = 300 + 20 * (offset + 2);
      inject_data_bits(extent_beat(1023, beat), 0, '{30}, 0);
      inject_data_bits(extent_beat(1023, beat), 2, '{10, 11}, 1);
      memory.beside_response = 2'b10;
      memory.beside_offset = offset;
      memory.beside_beat = extent_beat(1023, beat);
      timed_beat = extent_beat(1023, beat);
      timed_beat_cycle = -1;
      error_response_cycle = -1;
      expected_status = offset <= 2 ? ST_AXI_ABORT : ST_ECC_ABORT;
      remap_now(1023, 1020, far_expiry(), expected_status);
      clear_injections();
      if (timed_beat_cycle < 0 || error_response_cycle < 0)
        fail($sformatf("bench: beat %0d or the write response error for offset %0d never came", beat, offset));
      else if (error_response_cycle - timed_beat_cycle != offset)
        fail($sformatf("bench: the write response error came %0d cycles after beat %0d, not %0d",
                       error_response_cycle - timed_beat_cycle, beat, offset));
      if (model.copy_status() != expected_status)
        fail($sformatf("bench: the model ends the copy with %s at offset %0d, the test expects %s",
                       status_name(model.copy_status()), offset, status_name(expected_status)));
      outcome = "dropped";
      if (offset >= 2) begin
        singles += 1;
        recorded = error_log_value(1023, beat, 2, 1);
        outcome = "counted and recorded";
      end
      note($sformatf("write response error %0d cycles after the double error beat: %s, beat %s", offset,
                     status_name(expected_status), outcome));
      expect_error_log(recorded);
      recorded[46] = 1'b0;
      check_counter(REG_ECC_CORRECTED, singles);
    end
    timed_beat = -1;

    // Release 1.5: a double error stays until it is read, and a corrected
    // word in a later copy is counted but not recorded
    inject_data_bits(extent_beat(500, 7), 1, '{5, 6}, 1);
    remap_now(500, 501, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    inject_data_bits(extent_beat(502, 30), 2, '{9}, 0);
    singles += 1;
    remap_now(502, 503, far_expiry());
    expect_error_log(error_log_value(500, 7, 1, 1), "a double error then a corrected word in a later copy");
    check_counter(REG_ECC_CORRECTED, singles);

    // The read clears uncorrectable alone, and the next corrected word is
    // recorded again
    expect_error_log(error_log_value(500, 7, 1, 0), "a read of a double error");
    inject_check_bit(extent_beat(504, 2047), 0, 7, 0);
    singles += 1;
    remap_now(504, 505, far_expiry());
    expect_error_log(error_log_value(504, 2047, 0, 0), "a double error, a read and a corrected word");
    expect_error_log(error_log_value(504, 2047, 0, 0), "a second read of a corrected word");

    // a corrected word then a double error, and two double errors
    inject_data_bits(extent_beat(506, 1), 3, '{62}, 0);
    singles += 1;
    remap_now(506, 507, far_expiry());
    inject_data_bits(extent_beat(508, 16), 0, '{0, 63}, 1);
    remap_now(508, 509, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    expect_error_log(error_log_value(508, 16, 0, 1), "a corrected word then a double error");
    inject_check_bit(extent_beat(510, 3), 2, 1, 1);
    inject_data_bits(extent_beat(510, 3), 2, '{33}, 1);
    remap_now(510, 511, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    inject_data_bits(extent_beat(512, 40), 3, '{1, 2}, 1);
    remap_now(512, 513, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    expect_error_log(error_log_value(512, 40, 3, 1), "two double errors");
    check_counter(REG_ECC_CORRECTED, singles);

    // A corrected word checked at the read's own edge is recorded as if
    // uncorrectable were already clear, and the read returns the double
    // error before it. The corrected word of beat 5 comes while it is set.
    inject_data_bits(extent_beat(540, 9), 0, '{40, 41}, 1);
    remap_now(540, 541, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    inject_data_bits(extent_beat(550, 5), 3, '{2}, 0);
    inject_check_bit(extent_beat(550, 60), 1, 5, 0);
    singles += 2;
    hold_beat(550, 60);
    remap_send(550, 551, far_expiry(), ST_OK, job);
    read_at_check(550, 60, error_log_value(540, 9, 0, 1), "a corrected word at the read's own edge");
    job_finish(job);
    expect_error_log(error_log_value(550, 60, 1, 0), "a corrected word recorded at the read's own edge");
    check_counter(REG_ECC_CORRECTED, singles);

    // A double error checked at the read's own edge keeps uncorrectable set,
    // so a corrected word in a later copy is not recorded over it
    inject_data_bits(extent_beat(560, 3), 0, '{11}, 0);
    inject_data_bits(extent_beat(560, 80), 2, '{7, 8}, 1);
    singles += 1;
    hold_beat(560, 80);
    remap_send(560, 561, far_expiry(), ST_ECC_ABORT, job);
    read_at_check(560, 80, error_log_value(560, 3, 0, 0), "a double error at the read's own edge");
    job_finish(job);
    clear_injections();
    inject_data_bits(extent_beat(570, 12), 1, '{3}, 0);
    singles += 1;
    remap_now(570, 571, far_expiry());
    expect_error_log(error_log_value(560, 80, 2, 1), "a double error recorded at the read's own edge");
    check_counter(REG_ECC_CORRECTED, singles);

    // A core reset clears the record and its uncorrectable bit, so the first
    // corrected word after it is recorded
    inject_data_bits(extent_beat(580, 4), 3, '{1, 2}, 1);
    remap_now(580, 581, far_expiry(), ST_ECC_ABORT);
    clear_injections();
    pulse_core_reset(40);
    recover_core(0);
    wait_heads_ready();
    set_time(48'd1000);
    inject_data_bits(extent_beat(590, 21), 0, '{6}, 0);
    remap_now(590, 591, far_expiry());
    expect_error_log(error_log_value(590, 21, 0, 0), "a double error, a core reset and a corrected word");
    check_counter(REG_ECC_CORRECTED, 1);
    notices_drained();
    check_no_responses("ecc");
  endtask

  //--------------------------------------------------------------------
  // axi_error: error responses on reads and writes abort the copy
  //--------------------------------------------------------------------
  task automatic test_axi_error();
    watchdog_ns = 60000;
    set_lookups(50);
    memory.read_latency = 25;
    memory.ar_ready_percent = 70;
    memory.aw_ready_percent = 70;
    memory.w_ready_percent = 75;
    memory.r_gap_percent = 15;
    memory.write_latency = 9;
    rx_ready_percent = 70;
    start_up();
    set_time(48'd1000);
    grant_ok(0, 5, 210, 1, 1, far_expiry());
    grant_ok(3, 6, 210, 1, 0, far_expiry());
    focus(0, 5);
    focus(3, 6);

    memory.inject_rresp[extent_beat(210, 333)] = 2'b10;
    memory.inject_fatal[extent_beat(210, 333)] = 1;
    remap_now(210, 310, far_expiry(), ST_AXI_ABORT);
    lease_read(0, 5);
    lease_read(3, 6);
    owner_read(210);

    memory.inject_bresp[extent_beat(311, 640)] = 2'b10;
    remap_now(210, 311, far_expiry(), ST_AXI_ABORT);
    lease_read(0, 5);

    memory.inject_rresp[extent_beat(210, 16 * 10 + 15)] = 2'b11;
    memory.inject_fatal[extent_beat(210, 16 * 10 + 15)] = 1;
    remap_now(210, 312, far_expiry(), ST_AXI_ABORT);

    memory.inject_rresp[extent_beat(210, 1500)] = 2'b01;
    memory.inject_fatal[extent_beat(210, 1500)] = 1;
    remap_now(210, 313, far_expiry(), ST_AXI_ABORT);

    memory.inject_bresp[extent_beat(315, 2048 - 16)] = 2'b11;
    remap_now(210, 315, far_expiry(), ST_AXI_ABORT);
    lease_read(0, 5);
    lease_read(3, 6);
    owner_read(210);
    owner_read(315);

    remap_now(210, 316, far_expiry());
    lease_read(0, 5);
    lease_read(3, 6);
    owner_read(210);
    owner_read(316);
    remap_now(316, 210, far_expiry());
    notices_drained();
    check_no_responses("axi_error");
  endtask

  //--------------------------------------------------------------------
  // packets: framing, bad opcodes, lengths and arguments, response order
  //--------------------------------------------------------------------
  task automatic test_packets();
    logic [63:0] value;
    logic [63:0] beats [$];
    int ids [$];
    int kinds [$];
    int id;
    int kind;
    response_t packet;
    slot_job job;
    int registers [$];
    int values [$];
    watchdog_ns = 60000;
    junk_headers = 1;
    rx_ready_percent = 40;
    tx_gap_percent = 30;
    set_lookups(30);
    start_up();

    // reset values
    registers = '{REG_ID, REG_EXTENT_SHIFT, REG_GUARD, REG_BURST_BEATS, REG_TIME, REG_WINDOW_BASE,
                  REG_WINDOW_BASE + 1, REG_WINDOW_BASE + 2, REG_WINDOW_BASE + 3, REG_ECC_CORRECTED,
                  REG_NOTICES_DROPPED, REG_NOTICES_DROPPED + 1, REG_NOTICES_DROPPED + 2,
                  REG_NOTICES_DROPPED + 3, REG_ACKS_UNMATCHED, REG_ACKS_UNMATCHED + 1,
                  REG_ACKS_UNMATCHED + 2, REG_ACKS_UNMATCHED + 3};
    foreach (registers[i])
      cfg_read(registers[i], value, ST_OK);

    // unknown opcodes, of one beat and of several
    values = '{8'h00, 8'h06, 8'h0F, 8'h13, 8'h80, 8'hFF};
    foreach (values[i])
      bad_packet(values[i], 1, ST_BAD_OPCODE, "unknown opcode");
    bad_packet(8'h20, 3, ST_BAD_OPCODE, "unknown opcode of three beats");
    status_read();

    // last too early and too late
    bad_packet(OP_CFG_WRITE, 1, ST_BAD_LENGTH, "CFG_WRITE without payload");
    bad_packet(OP_GRANT, 1, ST_BAD_LENGTH, "GRANT without payload");
    bad_packet(OP_REMAP, 1, ST_BAD_LENGTH, "REMAP without payload");
    bad_packet(OP_CFG_READ, 2, ST_BAD_LENGTH, "CFG_READ of two beats");
    bad_packet(OP_STATUS, 3, ST_BAD_LENGTH, "STATUS of three beats");
    bad_packet(OP_LEASE_READ, 2, ST_BAD_LENGTH, "LEASE_READ of two beats");
    bad_packet(OP_OWNER_READ, 2, ST_BAD_LENGTH, "OWNER_READ of two beats");
    bad_packet(OP_REVOKE, 2, ST_BAD_LENGTH, "REVOKE of two beats");
    bad_packet(OP_GRANT, 3, ST_BAD_LENGTH, "GRANT of three beats");
    bad_packet(OP_CFG_WRITE, 3, ST_BAD_LENGTH, "CFG_WRITE of three beats");
    bad_packet(OP_REMAP, 3, ST_BAD_LENGTH, "REMAP of three beats");
    lease_read(1, 5);
    owner_read(33);
    cfg_read(REG_GUARD, value, ST_OK);
    if (memory.copies != 0)
      fail("a packet of the wrong length started a copy");

    // bad arguments
    values = '{16'h0005, 16'h000F, 16'h0014, 16'h0100, 16'hFFFF, 16'h0000, 16'h0020, 16'h0031, 16'h0036};
    foreach (values[i])
      cfg_write(values[i], 64'd20, ST_BAD_ARG);
    cfg_read(16'h0005, value, ST_BAD_ARG);
    cfg_read(16'h0024, value, ST_BAD_ARG);
    cfg_read(16'h0038, value, ST_BAD_ARG);
    values = '{15, 29, 0, 31};
    foreach (values[i])
      cfg_write(REG_EXTENT_SHIFT, values[i], ST_BAD_ARG);
    values = '{0, 3, 96, 100, 255, 256};
    foreach (values[i])
      cfg_write(REG_BURST_BEATS, values[i], ST_BAD_ARG);
    cfg_read(REG_EXTENT_SHIFT, value, ST_OK);
    cfg_read(REG_BURST_BEATS, value, ST_OK);

    // bits above a register's width are ignored
    cfg_write(REG_EXTENT_SHIFT, 64'h34, ST_OK);
    cfg_read(REG_EXTENT_SHIFT, value, ST_OK);
    cfg_write(REG_EXTENT_SHIFT, 64'hFFFF_FFFF_FFFF_FFFC, ST_OK);
    cfg_read(REG_EXTENT_SHIFT, value, ST_OK);
    cfg_write(REG_EXTENT_SHIFT, 16, ST_OK);
    cfg_write(REG_BURST_BEATS, 64'h140, ST_OK);
    cfg_read(REG_BURST_BEATS, value, ST_OK);
    cfg_write(REG_BURST_BEATS, 16, ST_OK);
    cfg_write(REG_GUARD, 64'h1_0000_0005, ST_OK);
    cfg_read(REG_GUARD, value, ST_OK);
    cfg_write(REG_WINDOW_BASE + 2, 64'hFFFF_8000_0000_0000, ST_OK);
    cfg_read(REG_WINDOW_BASE + 2, value, ST_OK);
    cfg_write(REG_TIME, 64'hABCD_0000_0000_1234, ST_OK);
    cfg_read(REG_TIME, value, ST_OK);
    cfg_write(REG_GUARD, 0, ST_OK);

    // expiry and extent arguments
    grant_expect(1, 5, 33, 1, 1, time_low_now() - 48'd3, ST_BAD_ARG);
    grant_expect(1, 5, 33, 1, 1, time_high_now() + 48'h4000_0000_0002, ST_BAD_ARG);
    remap_send(33, 33, far_expiry(), ST_OK, job, ST_BAD_ARG);
    remap_send(33, 34, time_low_now(), ST_OK, job, ST_BAD_ARG);
    revoke_send(2, 9, job, ST_NO_LEASE);
    grant_ok(1, 5, 33, 1, 1, far_expiry());
    grant_ok(2, 6, 1023, 0, 1, far_expiry());
    focus(1, 5);
    focus(2, 6);
    lease_read(1, 5);
    lease_read(2, 6);
    owner_read(1023);
    status_read();

    // a payload beat that comes some cycles after its header
    id = allocate_id();
    id_busy[id] = 1;
    beats.delete();
    beats.push_back(header(OP_CFG_WRITE, id, 0, 0, 0, 0, 0, REG_BURST_BEATS));
    queue_packet(beats, -1, 1, id);
    wait_core(12);
    beats.delete();
    beats.push_back(64'd16);
    queue_packet(beats, 0, 0, id);
    wait_response(id, packet, 3000);
    id_busy[id] = 0;
    check_status("CFG_WRITE with a late payload", packet.status, ST_OK);
    beats.delete();

    // back-to-back packets, answered in order
    for (int i = 0; i < 24; i++) begin
      kind = random_range(0, 6);
      id = allocate_id();
      id_busy[id] = 1;
      beats.delete();
      case (kind)
        0: beats.push_back(header(OP_CFG_READ, id, 0, 0, 0, 0, 0, REG_ID));
        1: beats.push_back(header(OP_STATUS, id));
        2: beats.push_back(header(OP_OWNER_READ, id, 0, 0, 0, 0, 1023));
        3: beats.push_back(header(OP_LEASE_READ, id, 1, 5));
        4: beats.push_back(header(8'h7E, id));
        5: begin
          beats.push_back(header(OP_LEASE_READ, id, 1, 5));
          beats.push_back(64'd0);
        end
        default: begin
          beats.push_back(header(OP_CFG_WRITE, id, 0, 0, 0, 0, 0, REG_ID));
          beats.push_back(64'd0);
        end
      endcase
      queue_packet(beats, beats.size() - 1, 1, id);
      ids.push_back(id);
      kinds.push_back(kind);
    end
    foreach (ids[i]) begin
      wait_response(ids[i], packet, 5000);
      id_busy[ids[i]] = 0;
      case (kinds[i])
        0: if (packet.status != ST_OK || packet.data != (64'h524D_0200 | 64'(slots)))
             fail($sformatf("pipelined CFG_READ of ID: %s 0x%0x", status_name(packet.status), packet.data));
        1: check_status("pipelined STATUS", packet.status, ST_OK);
        2: if (packet.status != ST_OK || packet.data != 64'(model.owner[1023]))
             fail($sformatf("pipelined OWNER_READ: %s 0x%0x", status_name(packet.status), packet.data));
        3: if (packet.status != ST_OK || packet.data != model.lease[1][5])
             fail($sformatf("pipelined LEASE_READ: %s 0x%0x", status_name(packet.status), packet.data));
        4: check_status("pipelined unknown opcode", packet.status, ST_BAD_OPCODE);
        5: check_status("pipelined LEASE_READ of two beats", packet.status, ST_BAD_LENGTH);
        default: check_status("pipelined write of ID", packet.status, ST_BAD_ARG);
      endcase
    end
    notices_drained();
    check_no_responses("packets");
  endtask

  //--------------------------------------------------------------------
  // config: locked writes during a remap, every burst length
  //--------------------------------------------------------------------
  task automatic test_config();
    logic [63:0] value;
    slot_job job;
    int beats;
    int values [$];
    logic [63:0] words [$];
    int registers [$];
    longint beat;
    longint distance;
    int measured;
    bit seen_before;
    bit seen_at;
    watchdog_ns = 80000;
    set_lookups(40);
    memory.read_latency = 12;
    start_up();
    cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
    check_tick_period();
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);
    grant_ok(0, 4, 50, 1, 1, far_expiry());
    focus(0, 4);

    // a valid lease locks everything but the burst length
    cfg_write(REG_EXTENT_SHIFT, 17, ST_LOCKED);
    cfg_write(REG_EXTENT_SHIFT, 40, ST_BAD_ARG);
    cfg_write(REG_GUARD, 3, ST_LOCKED);
    cfg_write(REG_TIME, 5, ST_LOCKED);
    for (int n = 0; n < 4; n++)
      cfg_write(REG_WINDOW_BASE + n, 64'h1000_0000, ST_LOCKED);
    cfg_write(REG_BURST_BEATS, 32, ST_OK);
    cfg_write(REG_BURST_BEATS, 16, ST_OK);
    cfg_write(REG_ECC_ERROR_ADDRESS, 64'h8000_0000_0000, ST_BAD_ARG);

    // the remap has invalidated the only lease, and its slot is busy
    ack_auto[0] = 0;
    remap_send(50, 51, far_expiry(), ST_OK, job);
    wait_revoke_notice(job, 0);
    status_read(1, 1);
    cfg_write(REG_EXTENT_SHIFT, 24, ST_LOCKED);
    cfg_write(REG_GUARD, 3, ST_LOCKED);
    cfg_write(REG_TIME, 5, ST_LOCKED);
    for (int n = 0; n < 4; n++)
      cfg_write(REG_WINDOW_BASE + n, 64'h1000_0000, ST_LOCKED);
    cfg_write(REG_BURST_BEATS, 32, ST_LOCKED);
    cfg_write(REG_BURST_BEATS, 96, ST_BAD_ARG);
    cfg_read(REG_EXTENT_SHIFT, value, ST_OK);
    cfg_read(REG_GUARD, value, ST_OK);
    cfg_read(REG_BURST_BEATS, value, ST_OK);
    cfg_read(REG_WINDOW_BASE, value, ST_OK);
    cfg_read(REG_TIME, value, ST_OK);
    acknowledge(job, 0);
    job_finish(job);
    ack_auto[0] = 1;
    cfg_write(REG_GUARD, 3, ST_LOCKED);
    revoke_now(0, 4);
    status_read();

    // every allowed burst length, and the refused ones
    beats = 1;
    for (int i = 0; i < 8; i++) begin
      cfg_write(REG_BURST_BEATS, beats, ST_OK);
      remap_now(60 + i, 70 + i, far_expiry());
      if (memory.aw_bursts == 0)
        fail("no write bursts");
      beats = beats * 2;
    end
    values = '{96, 3, 0, 100, 200, 255, 256, 129};
    foreach (values[i])
      cfg_write(REG_BURST_BEATS, values[i], ST_BAD_ARG);
    cfg_read(REG_BURST_BEATS, value, ST_OK);

    // A read of ECC_ERROR_ADDRESS meets the recording of an error. The copy
    // waits before each error beat, which is let go from 8 cycles after the
    // read is sent to 8 cycles before, so that the response leaves from
    // before the beat to well after it.
    for (int j = 0; j < 17; j++) begin
      inject_data_bits(extent_beat(90, 100 + 40 * j), j % 4, '{j * 3}, 0);
      hold_beat(90, 100 + 40 * j);
    end
    remap_send(90, 91, far_expiry(), ST_OK, job);
    measured = -1;
    seen_before = 0;
    seen_at = 0;
    error_log_exact = 1;
    for (int j = 0; j < 17; j++) begin
      beat = 100 + 40 * j;
      wait_held(90, beat);
      wait_core(ERROR_LOG_CYCLES + 4);
      fork
        begin
          if (j > 8)
            wait_core(j - 8);
          cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
        end
        begin
          if (j < 8)
            wait_core(8 - j);
          release_beat(90, beat);
        end
      join
      wait_core(8);
      if (model.error_log_now() != error_log_value(90, beat, j % 4, 0))
        fail($sformatf("bench: beat %0d of extent 90 was not recorded", beat));
      distance = cfg_read_last_cycle - model.error_last_handshake;
      note($sformatf("ECC_ERROR_ADDRESS response %0d core cycles after the error beat: %s value", distance,
                     value[47:0] == model.error_log_now() ? "new" : "old"));
      if (value[47:0] == model.error_log_now() && (measured < 0 || distance < measured))
        measured = int'(distance);
      if (distance == ERROR_LOG_CYCLES - 1)
        seen_before = 1;
      if (distance == ERROR_LOG_CYCLES)
        seen_at = 1;
    end
    error_log_exact = 0;
    job_finish(job);
    note($sformatf("ECC_ERROR_ADDRESS gives the new value from %0d core cycles after the error beat", measured));
    if (!seen_before || !seen_at)
      fail($sformatf("bench: no response left %0d or %0d cycles after the error beat", ERROR_LOG_CYCLES - 1,
                     ERROR_LOG_CYCLES));

    // ECC_ERROR_ADDRESS is read-only: writes are refused and change nothing
    words = '{64'd0, 64'd17, 64'd64, 64'hFFFF_FFFF_FFFF_FFFF, 64'(model.error_log_now() ^ 48'h4000_0000_0008)};
    foreach (words[i])
      cfg_write(REG_ECC_ERROR_ADDRESS, words[i], ST_BAD_ARG);
    registers = '{REG_EXTENT_SHIFT, REG_GUARD, REG_BURST_BEATS, REG_WINDOW_BASE, REG_WINDOW_BASE + 1,
                  REG_WINDOW_BASE + 2, REG_WINDOW_BASE + 3, REG_ECC_CORRECTED, REG_ECC_ERROR_ADDRESS};
    foreach (registers[i])
      cfg_read(registers[i], value, ST_OK);
    check_counter(REG_ECC_CORRECTED, 17);
    cfg_write(16'h0022, 64'd0, ST_BAD_ARG);
    cfg_read(16'h0022, value, ST_BAD_ARG);
    cfg_read(16'h0023, value, ST_BAD_ARG);

    // an unlocked engine takes the other writes
    cfg_write(REG_EXTENT_SHIFT, 17, ST_OK);
    cfg_write(REG_TIME, 77, ST_OK);
    cfg_write(REG_WINDOW_BASE + 3, 64'h4000_0000, ST_OK);
    cfg_write(REG_GUARD, 0, ST_OK);
    grant_ok(3, 9, 80, 1, 1, far_expiry());
    focus(3, 9);
    remap_now(80, 81, far_expiry());
    lease_read(3, 9);
    wait_core(300);
    notices_drained();
    check_no_responses("config");
  endtask

  //--------------------------------------------------------------------
  // reset_head: each head reset alone in mid-traffic, and over a grid of
  // release phases against an expired lease
  //--------------------------------------------------------------------
  // Time from a given moment to the next core edge, with the core clock
  // taken as running on from its last edge
  function automatic realtime core_edge_after(realtime moment);
    realtime phase;
    phase = moment - core_edge_time;
    phase = phase - core_period * $floor(phase / core_period);
    return phase == 0.0 ? 0.0 : core_period - phase;
  endfunction

  // One head reset, released head_lead after a head edge and as close as
  // the clocks allow to core_lead before a core edge, then lookups for 30
  // head cycles. Every lookup served after the release must answer EXPIRED.
  task automatic expired_reset(int h, int x, int point, realtime head_lead, realtime core_lead);
    int index;
    realtime now;
    realtime candidate;
    realtime moment;
    realtime distance;
    realtime best;
    realtime length;
    index = h * 128 + x;
    @(posedge clk_h[h]);
    now = $realtime;

    // the core phase moves by the difference of the periods each head cycle
    best = core_period;
    moment = 0.0;
    for (int k = 0; k < 16; k++) begin
      candidate = now + 30.0 + real'(k) * head_period + head_lead;
      distance = core_edge_after(candidate) - core_lead;
      if (distance < 0.0)
        distance = -distance;
      if (distance > core_period / 2.0)
        distance = core_period - distance;
      if (distance < best) begin
        best = distance;
        moment = candidate;
      end
    end
    length = 20.0 + real'(random_range(0, 1000)) / 100.0;
    #(moment - length - $realtime);
    rst_h_n[h] = 1'b0;
    #(moment - $realtime);
    rst_h_n[h] = 1'b1;
    seen_status[index] = 0;
    wait_head(h, 30);
    if (seen_status[index][LK_OK])
      fail($sformatf("head %0d reset at grid point %0d, released %.3f ns after a head edge and %.3f ns before a core edge: a lookup of host extent %0d answered OK, though its lease expired at T = 4",
                     h, point, head_lead, core_edge_after(moment), x));
    if (!seen_status[index][LK_EXPIRED])
      fail($sformatf("head %0d reset at grid point %0d: no lookup of host extent %0d served within 30 head cycles", h, point, x));
  endtask

  // A lease that is live only while the head's time copy reads 0: GUARD 3
  // and expiry 4, granted while T = 0 and looked up from T = 5 on. When a
  // head starts serving depends on where its release falls against its own
  // clock and against the core clock, which brings the confirmation, so the
  // releases are placed on a grid of both phases. Heads 0 and 1 share the
  // grid between them, and so do heads 2 and 3, half a grid apart.
  localparam int HEAD_PHASES = 20;
  localparam int CORE_PHASES = 16;
  localparam int PHASE_POINTS = HEAD_PHASES * CORE_PHASES;

  task automatic expired_after_head_reset();
    logic [63:0] value;
    cfg_read(REG_TIME, value, ST_OK);
    if (value != 64'd0)
      fail($sformatf("bench: TIME reads %0d before the expired lease is granted", value));
    cfg_write(REG_GUARD, 3, ST_OK);
    for (int n = 0; n < 4; n++)
      grant_ok(n, 9, 900 + n, 1, 1, 48'd4);
    set_lookups(0);
    wait_time(48'd5);

    // lookups of the expired lease in every head cycle
    for (int n = 0; n < 4; n++) begin
      lookup_fixed[n] = 9;
      lookup_percent[n] = 100;
    end
    for (int count = 0; count < PHASE_POINTS / 2; count++) begin
      fork
        expired_grid(0, count);
        expired_grid(1, count);
        expired_grid(2, count);
        expired_grid(3, count);
      join
    end

    // A REVOKE here could meet the expiry fallback and leave an unmatched
    // acknowledgment, so a core reset clears the leases instead.
    for (int n = 0; n < 4; n++)
      lookup_fixed[n] = -1;
    set_lookups(100);
    pulse_core_reset(30);
    recover_core(0);
    wait_heads_ready();
  endtask

  task automatic expired_grid(int h, int count);
    int point;
    point = (count * 2 + h % 2 + (h / 2) * (PHASE_POINTS / 2)) % PHASE_POINTS;
    expired_reset(h, 9, point, head_period * real'(point % HEAD_PHASES) / real'(HEAD_PHASES),
                  core_period * real'(point / HEAD_PHASES) / real'(CORE_PHASES));
  endtask

  task automatic test_reset_head();
    slot_job job;
    slot_job held [$];
    logic [47:0] expiry;
    int tags [4];
    int h;
    int x;
    int percent;
    bit unfenced;
    bit retried;
    watchdog_ns = 100000;
    set_lookups(100);
    start_up();
    expired_after_head_reset();
    set_time(48'd1000);
    for (int n = 0; n < 4; n++) begin
      for (int x = 0; x < 4; x++) begin
        grant_ok(n, x, n * 10 + x, x != 1, x != 0, far_expiry());
        focus(n, x);
      end
      focus(n, 50);
      focus(n, 63);
    end

    // a remap waits on every head, whose leases run out soon
    expiry = time_high_now() + 48'd3;
    for (int n = 0; n < 4; n++)
      grant_ok(n, 50, 100, 1, n % 2, expiry);
    for (int n = 0; n < 4; n++)
      ack_auto[n] = 0;
    remap_send(100, 101, far_expiry(), ST_OK, job);
    for (int n = 0; n < 4; n++) begin
      wait_revoke_notice(job, n);
      tags[n] = revoke_tag_of[job.id * 4 + n];
    end

    // each head alone, while notices flow to it
    for (int n = 0; n < 4; n++) begin
      rvk_mode[n] = RVK_RANDOM;
      for (int x = 20; x < 24; x++)
        grant_ok(n, x, 200 + n * 10 + x, 1, 1, far_expiry());
      wait_head(n, random_range(0, 30));
      #(real'(random_range(0, 1249)) / 1000.0);
      rst_h_n[n] = 1'b0;
      notices_may_drop[n] = 1;
      grant_ok(n, 63, 40 + n, 1, 1, far_expiry());
      notices_may_drop[n] = 0;
      #60;
      #(real'(random_range(0, 1249)) / 1000.0);
      rst_h_n[n] = 1'b1;

      // the owed acknowledgment comes in the first cycle, and is ignored
      ack_queue[n].push_back('{tags[n], 0});
      foreach (notice_expected[n][i])
        if (notice_expected[n][i].command == job.id && notice_expected[n][i].kind == 1)
          notice_expected[n][i].optional = 0;
      rvk_mode[n] = RVK_READY;
      wait_heads_ready();
      lease_read(n, 63);
      if (response_waiting(job.id))
        fail($sformatf("REMAP 100 to 101 ended on an acknowledgment that head %0d sent after its reset", n));
    end
    job_finish(job, 40000);
    for (int n = 0; n < 4; n++) begin
      check_counter(REG_NOTICES_DROPPED + n, 1);
      check_counter(REG_ACKS_UNMATCHED + n, 1);
      ack_auto[n] = 1;
    end

    // normal service afterwards
    remap_now(101, 102, far_expiry());
    for (int n = 0; n < 4; n++) begin
      grant_ok(n, 64, 300 + n, 1, 1, far_expiry());
      focus(n, 64);
      lease_read(n, 50);
      if (lookups_ok[n] == 0)
        fail($sformatf("head %0d served no lookup", n));
    end
    for (int e = 100; e < 103; e++)
      owner_read(e);

    // A head leaves reset over each cycle of a slot's revoke write, which
    // starts without a fence while the head is down. The first four slots
    // wait on head 0, so every revoke runs on slot 4 behind four lower
    // channels. Lookups read the entry in every head cycle, and once one has
    // seen it revoked, no fence may come back on it. A write that the port
    // has picked by the edge where the core acts on the release is made
    // without a fence and answers no RETRY; a later one takes a fence.
    ack_auto[0] = 0;
    for (int i = 0; i < 4; i++) begin
      grant_ok(0, 100 + i, 600 + i, 1, 1, far_expiry());
      revoke_send(0, 100 + i, job);
      held.push_back(job);
    end
    foreach (held[i])
      wait_revoke_notice(held[i], 0);
    h = 2;
    percent = lookup_percent[h];
    lookup_percent[h] = 100;
    for (int d = 0; d < 24; d++) begin
      x = 104 + d;
      grant_ok(h, x, 620 + d, 1, 1, time_high_now() + 48'd2);
      lookup_fixed[h] = x;
      wait_head(h, 8);
      #0.3;
      rst_h_n[h] = 1'b0;
      notices_may_drop[h] = 1;
      seen_status[h * 128 + x] = 0;
      wait_core(24);
      single_write_index = h * 128 + x;
      single_write_seen = 0;
      release_head = h;
      release_transfer = tx_pushed + 1;
      release_delay = 16 + d;
      release_armed = 1;
      revoke_send(h, x, job);
      while (release_armed)
        @(posedge clk_core);
      wait_heads_ready();
      job_finish(job, 20000);
      lease_read(h, x);
      if (!single_write_seen)
        fail($sformatf("head %0d never answered NO_LEASE for host extent %0d after its revoke", h, x));
      unfenced = release_time > release_taken_time + real'(REVOKE_PICK_CYCLES + h - HEAD_UP_EDGE) * core_period;
      retried = seen_status[h * 128 + x][LK_RETRY];
      if (unfenced && retried)
        fail($sformatf("head %0d host extent %0d answered RETRY, though its write was picked by the edge where the core took the release (%.3f ns after the REVOKE)",
                       h, x, release_time - release_taken_time));
      if (!unfenced && !retried)
        fail($sformatf("head %0d host extent %0d never answered RETRY, though the core took the release (%.3f ns after the REVOKE) before its write was picked",
                       h, x, release_time - release_taken_time));
      wait_head(h, 8);
      single_write_index = -1;
      notices_may_drop[h] = 0;
    end
    lookup_fixed[h] = -1;
    lookup_percent[h] = percent;
    foreach (held[i])
      acknowledge(held[i], 0);
    foreach (held[i])
      job_finish(held[i]);
    held.delete();
    ack_auto[0] = 1;
    for (int e = 600; e < 604; e++)
      owner_read(e);
    for (int e = 620; e < 644; e += 7)
      owner_read(e);

    wait_core(300);
    notices_drained();
    check_no_responses("reset_head");
  endtask

  //--------------------------------------------------------------------
  // reset_core: core reset in mid-lookup, mid-packet and mid-copy
  //--------------------------------------------------------------------
  task automatic test_reset_core();
    logic [47:0] expiry;
    logic [63:0] beats [$];
    logic [63:0] value;
    slot_job job;
    slot_job first_copy;
    longint target;
    int id;
    watchdog_ns = 100000;
    set_lookups(100);
    memory.read_latency = 40;
    start_up();
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);

    // live and expired leases on every head
    expiry = time_high_now() + 48'd2;
    for (int n = 0; n < 4; n++) begin
      for (int x = 0; x < 4; x++) begin
        grant_ok(n, x, n * 10 + x, 1, 1, x < 2 ? far_expiry() : expiry);
        focus(n, x);
      end
    end
    wait_time(expiry - 48'd1);
    wait_core(random_range(0, 200));

    // during lookups
    #(real'(random_range(0, 1175)) / 1000.0);
    pulse_core_reset(40);
    recover_core(0);
    wait_heads_ready();
    for (int n = 0; n < 4; n++)
      lease_read(n, 0);
    owner_read(0);
    cfg_read(REG_TIME, value, ST_OK);
    cfg_read(REG_GUARD, value, ST_OK);

    // between the header and the payload of a packet
    set_time(48'd1000);
    id = allocate_id();
    beats.delete();
    beats.push_back(header(OP_GRANT, id, 1, 1, 1, 1, 77));
    queue_packet(beats, -1, 0, id);
    target = tx_pushed;
    while (tx_done < target)
      @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    beats.delete();
    beats.push_back(64'(far_expiry()));
    queue_packet(beats, 0, 0, id);
    #30;
    rst_core_n = 1'b1;
    wait_discard(4000);
    status_read();
    lease_read(1, 1);

    // a response that was never taken is lost
    rx_ready_percent = 0;
    id = allocate_id();
    beats.delete();
    beats.push_back(header(OP_CFG_READ, id, 0, 0, 0, 0, 0, REG_ID));
    queue_packet(beats, 0, 1, id);
    wait_core(60);
    pulse_core_reset(25);
    rx_ready_percent = 100;
    beats.delete();
    beats.push_back(header(OP_CFG_WRITE, 0, 0, 0, 0, 0, 0, REG_GUARD));
    beats.push_back(64'd3);
    queue_packet(beats, 1, 0, 0);
    recover_core(1);
    cfg_read(REG_GUARD, value, ST_OK);

    // an acknowledgment held across a core reset is dropped, and the tags
    // start again from 0
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);
    ack_auto[1] = 0;
    grant_ok(1, 5, 410, 1, 1, far_expiry());
    remap_send(410, 411, far_expiry(), ST_OK, job);
    wait_revoke_notice(job, 1);
    pulse_core_reset(20);
    ack_auto[1] = 1;
    recover_core(0);
    wait_heads_ready();
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);
    grant_ok(1, 5, 410, 1, 1, far_expiry());
    focus(1, 5);
    remap_now(410, 411, far_expiry());
    lease_read(1, 5);

    // during a copy, with a host write on extent 404 still on its way to
    // memory. It lands 3,000 core cycles after its lookup, within the two
    // guard bands (GUARD is one tick of 4,096 cycles) that a host access may
    // take.
    grant_ok(0, 1, 400, 1, 1, far_expiry());
    grant_ok(2, 2, 400, 1, 0, far_expiry());
    grant_ok(3, 9, 404, 1, 1, far_expiry());
    focus(0, 1);
    focus(2, 2);
    remap_send(400, 401, far_expiry(), ST_OK, job);
    while (memory.copy_write_beats < 600)
      @(posedge clk_core);
    wait_core(random_range(0, 40));
    lookup_fixed[3] = 9;
    host_write_extent = 9;
    host_write_cycles = 3000;
    host_write_head = 3;
    while (host_write_head >= 0)
      @(posedge clk_core);
    lookup_fixed[3] = -1;
    pulse_core_reset(30);
    recover_core(0);
    wait_heads_ready();

    // The owner table no longer names the host write, so the first copy
    // waits for T to reach twice GUARD. A copy of 404 that started earlier
    // would read beats that the host write has yet to reach.
    cfg_write(REG_GUARD, 1, ST_OK);
    remap_send(404, 405, far_expiry(), ST_OK, first_copy);
    remap_now(400, 403, far_expiry());
    job_finish(first_copy);
    set_time(48'd1000);
    grant_ok(0, 1, 402, 1, 1, far_expiry());
    remap_now(402, 401, far_expiry());
    lease_read(0, 1);
    owner_read(401);

    // A core reset during a copy that has recorded an error, which a head
    // reset left in place. The first packet after the release is offered
    // from the first cycle, taken once cmd_in_ready rises and discarded.
    inject_check_bit(extent_beat(420, 5), 1, 3, 0);
    hold_beat(420, 6);
    remap_send(420, 421, far_expiry(), ST_OK, job);
    check_before_beat(420, 6, error_log_value(420, 5, 1, 0));
    pulse_head_reset(2, 20);
    wait_heads_ready();
    expect_error_log(error_log_value(420, 5, 1, 0));
    while (memory.copy_write_beats < 300)
      @(posedge clk_core);
    pulse_core_reset(20);
    beats.delete();
    beats.push_back(header(OP_CFG_READ, 0, 0, 0, 0, 0, 0, REG_ECC_ERROR_ADDRESS));
    queue_packet(beats, 0, 0, 0);
    wait_discard(4000);
    note($sformatf("first packet after the core reset taken at core edge %0d after the release, the first with cmd_in_ready high",
                   in_first_taken_cycle - release_edge_cycle + 1));
    if (in_first_valid_cycle != release_edge_cycle + 1)
      fail("bench: the first packet after the core reset was not offered in the first cycle");
    if (in_first_taken_cycle != (in_ready_cycle > in_first_valid_cycle ? in_ready_cycle : in_first_valid_cycle))
      fail($sformatf("first packet after the core reset taken at core cycle %0d, cmd_in_ready rose at %0d",
                     in_first_taken_cycle, in_ready_cycle));
    cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
    if (value != 64'd0)
      fail($sformatf("ECC_ERROR_ADDRESS reads 0x%0x after the core reset", value));
    wait_heads_ready();
    wait_core(300);
    notices_drained();
    check_no_responses("reset_core");
  endtask

  //--------------------------------------------------------------------
  // reset_min: every reset at its minimum length, alone and together,
  // from a random state and over the cycles of each crossing
  //--------------------------------------------------------------------
  task automatic random_traffic(int operations);
    slot_job job;
    int h;
    int x;
    int e;
    int answered;
    for (int i = 0; i < operations; i++) begin
      h = random_range(0, 3);
      x = random_range(0, 31);
      e = random_range(0, 63);
      case (random_range(0, 5))
        0, 1, 2: begin
          grant(h, x, e, random32() % 2, random32() % 2, far_expiry(), -1, answered);
          if (answered == ST_OK)
            focus(h, x);
        end
        3: begin
          if (model.lease[h][x][60])
            revoke_now(h, x);
        end
        default: begin
          if (model.remap_status(e, e + 64, far_expiry(), time_low_now()) < 0)
            remap_now(e, e + 64, far_expiry());
        end
      endcase
    end
  endtask

  task automatic test_reset_min();
    slot_job job;
    logic [63:0] beats [$];
    longint target;
    longint key;
    int id;
    int h;
    int x;
    logic [47:0] expiry;
    slot_job waiting [$];
    int percent;
    watchdog_ns = 130000;
    set_lookups(random_range(40, 100));
    ack_delay_max = 8;
    start_up();
    set_time(48'(random_range(1000, 100000)));
    cfg_write(REG_GUARD, random_range(0, 1), ST_OK);
    random_traffic(random_range(10, 30));

    // a head reset over each cycle of a grant's fence handshake
    // on an entry that lookups read in every head cycle, then the same
    // channel writes it again
    for (int k = 0; k < 24; k++) begin
      h = k % 4;
      x = 100 + k;
      percent = lookup_percent[h];
      lookup_percent[h] = 100;
      grant_ok(h, x, 700 + k, 1, 0, far_expiry());
      lookup_fixed[h] = x;
      notices_may_drop[h] = 1;
      armed_head = h;
      armed_transfer = tx_pushed + 1;
      armed_delay = k;
      armed = 1;
      grant_ok(h, x, 700 + k, 1, 1, far_expiry());
      while (armed)
        @(posedge clk_core);
      wait_heads_ready();
      grant_ok(h, x, 700 + k, 0, 1, far_expiry());
      wait_head(h, 8);
      lookup_fixed[h] = -1;
      lookup_percent[h] = percent;
      focus(h, x);
      notices_may_drop[h] = 0;
    end
    notices_drained();
    for (int k = 0; k < 24; k += 5)
      lease_read(k % 4, 100 + k);

    // a head reset over each cycle of an acknowledgment crossing; a lost
    // acknowledgment leaves the revoke to the expiry
    expiry = time_high_now() + 48'd3;
    for (int k = 0; k < 8; k++)
      grant_ok(k % 4, 40 + k, 740 + k, 1, 1, expiry);
    for (int k = 0; k < 8; k++) begin
      h = k % 4;
      ack_auto[h] = 0;
      revoke_send(h, 40 + k, job);
      acknowledge(job, h);
      key = (longint'(h) << 24) + longint'(revoke_tag_of[job.id * 4 + h]);
      while (!acknowledged_since(key, revoke_cycle_of[job.id * 4 + h]))
        @(posedge clk_h[h]);
      wait_head(h, k);
      #(real'(random_range(0, 1249)) / 1000.0);
      pulse_head_reset(h, 20);
      ack_auto[h] = 1;
      wait_heads_ready();
      wait_core(200);
      if (response_waiting(job.id))
        job_finish(job);
      else
        waiting.push_back(job);
    end
    foreach (waiting[i])
      job_finish(waiting[i], 40000);
    waiting.delete();
    notices_drained();

    // a core reset over each cycle of a grant, with lookups on every head in
    // every cycle and on the entry being written
    percent = lookup_percent[0];
    set_lookups(100);
    for (int k = 0; k < 24; k++) begin
      h = k % 4;
      x = 60 + k;
      lookup_fixed[h] = x;
      id = allocate_id();
      expiry = far_expiry();
      command_open[id] = 1;
      tracker_open(h, x, lease_word(1, 760 + k, 1, 0, expiry));
      expect_notice(h, 1, x, id, 1);
      beats.delete();
      beats.push_back(header(OP_GRANT, id, h, x, 0, 1, 760 + k));
      beats.push_back(64'(expiry));
      queue_packet(beats, 1, 0, id);
      target = tx_pushed;
      while (tx_done < target - 1)
        @(posedge clk_core);
      wait_core(k);
      #(real'(random_range(0, 1175)) / 1000.0);
      pulse_core_reset(20);
      recover_core(tx_done < target);
      foreach (responses[i])
        if (responses[i].id == id && responses[i].opcode == OP_GRANT)
          responses.delete(i);
      wait_heads_ready();
      lookup_fixed[h] = -1;
      lease_read(h, x);
      set_time(48'd2000);
    end
    set_lookups(percent);
    check_no_responses("core reset sweep");

    // every reset together during a copy
    set_time(48'd1000);
    grant_ok(1, 3, 500, 1, 1, far_expiry());
    grant_ok(3, 4, 500, 1, 1, far_expiry());
    focus(1, 3);
    focus(3, 4);
    remap_send(500, 501, far_expiry(), ST_OK, job);
    wait_core(random_range(0, 1500));
    #(real'(random_range(0, 1175)) / 1000.0);
    rst_h_n = 4'b0000;
    pulse_core_reset(20);
    rst_h_n = 4'b1111;
    recover_core(0);
    wait_heads_ready();
    set_time(48'd1000);
    random_traffic(8);
    grant_ok(1, 120, 502, 1, 1, far_expiry());
    focus(1, 120);
    remap_now(502, 501, far_expiry());
    lease_read(1, 120);
    wait_core(300);
    notices_drained();
    check_no_responses("reset_min");
  endtask

  function automatic bit response_waiting(int id);
    foreach (responses[i])
      if (responses[i].id == id)
        return 1;
    return 0;
  endfunction

  //--------------------------------------------------------------------
  // workload: a 1 MB copy at full rate with lookups on every head
  //--------------------------------------------------------------------
  task automatic test_workload();
    slot_job job;
    longint cycles;
    longint beats;
    longint rate;
    watchdog_ns = 120000;
    set_lookups(100);
    ack_delay_max = 4;
    start_up();
    cfg_write(REG_EXTENT_SHIFT, 20, ST_OK);
    cfg_write(REG_BURST_BEATS, 64, ST_OK);
    set_time(48'd1000);
    cfg_write(REG_GUARD, 1, ST_OK);
    memory.read_latency = 96;
    for (int n = 0; n < 4; n++) begin
      grant_ok(n, 1, 3, 1, n != 1, far_expiry());
      focus(n, 1);
      for (int x = 2; x < 8; x++) begin
        grant_ok(n, x, 10 + n * 8 + x, x % 3 != 0, x % 2 == 0, far_expiry());
        focus(n, x);
      end
    end
    wait_core(200);
    remap_send(3, 4, far_expiry(), ST_OK, job);
    job_finish(job, 60000);
    beats = memory.copy_write_beats;
    cycles = memory.copy_last_response_cycle - memory.copy_first_read_cycle;
    rate = cycles > 0 ? beats * 1000 / cycles : 0;
    note($sformatf("copy of %0d beats took %0d core cycles from its first read request to its last write response",
                   beats, cycles));
    $display("FIGURE copy_beats_per_kcycle %0d", rate);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    if (beats != 32768)
      fail($sformatf("1 MB copy wrote %0d beats", beats));
    if (rate < 990)
      fail($sformatf("copy moved %0d beats per 1,000 core cycles, below 990", rate));
    for (int n = 0; n < 4; n++)
      lease_read(n, 1);
    owner_read(4);
    notices_drained();
    check_no_responses("workload");
  endtask

  task automatic run_test();
    case (test_name)
      "lookup": test_lookup();
      "grant": test_grant();
      "remap": test_remap();
      "silent_host": test_silent_host();
      "ecc": test_ecc();
      "axi_error": test_axi_error();
      "packets": test_packets();
      "config": test_config();
      "reset_head": test_reset_head();
      "reset_core": test_reset_core();
      "reset_min": test_reset_min();
      "workload": test_workload();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask
