// Reference model of the remap engine's commands, leases and owner table
package rme_model_pkg;

  // opcodes
  localparam int OP_CFG_WRITE = 8'h01;
  localparam int OP_CFG_READ = 8'h02;
  localparam int OP_LEASE_READ = 8'h03;
  localparam int OP_OWNER_READ = 8'h04;
  localparam int OP_STATUS = 8'h05;
  localparam int OP_GRANT = 8'h10;
  localparam int OP_REVOKE = 8'h11;
  localparam int OP_REMAP = 8'h12;

  // command status
  localparam int ST_OK = 8'h00;
  localparam int ST_BAD_OPCODE = 8'h01;
  localparam int ST_BAD_LENGTH = 8'h02;
  localparam int ST_BAD_ARG = 8'h03;
  localparam int ST_LOCKED = 8'h04;
  localparam int ST_BUSY = 8'h05;
  localparam int ST_NO_SLOT = 8'h06;
  localparam int ST_CONFLICT = 8'h07;
  localparam int ST_DEST_HELD = 8'h08;
  localparam int ST_NO_LEASE = 8'h09;
  localparam int ST_ECC_ABORT = 8'h0A;
  localparam int ST_AXI_ABORT = 8'h0B;
  localparam int ST_RESET_DISCARD = 8'h0C;

  // lookup status
  localparam int LK_OK = 0;
  localparam int LK_NO_LEASE = 1;
  localparam int LK_DENIED = 2;
  localparam int LK_EXPIRED = 3;
  localparam int LK_RETRY = 4;
  localparam int LK_NOT_READY = 5;
  localparam int LK_OUT_OF_WINDOW = 6;

  // registers
  localparam int REG_ID = 16'h0000;
  localparam int REG_EXTENT_SHIFT = 16'h0001;
  localparam int REG_GUARD = 16'h0002;
  localparam int REG_BURST_BEATS = 16'h0003;
  localparam int REG_TIME = 16'h0004;
  localparam int REG_WINDOW_BASE = 16'h0010;
  localparam int REG_ECC_CORRECTED = 16'h0020;
  localparam int REG_ECC_ERROR_ADDRESS = 16'h0021;
  localparam int REG_NOTICES_DROPPED = 16'h0030;
  localparam int REG_ACKS_UNMATCHED = 16'h0034;

  localparam longint unsigned TIME_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam int TICK_CYCLES = 4096;

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_BAD_OPCODE: return "BAD_OPCODE";
      ST_BAD_LENGTH: return "BAD_LENGTH";
      ST_BAD_ARG: return "BAD_ARG";
      ST_LOCKED: return "LOCKED";
      ST_BUSY: return "BUSY";
      ST_NO_SLOT: return "NO_SLOT";
      ST_CONFLICT: return "CONFLICT";
      ST_DEST_HELD: return "DEST_HELD";
      ST_NO_LEASE: return "NO_LEASE";
      ST_ECC_ABORT: return "ECC_ABORT";
      ST_AXI_ABORT: return "AXI_ABORT";
      ST_RESET_DISCARD: return "RESET_DISCARD";
      default: return $sformatf("0x%02x", status);
    endcase
  endfunction

  function automatic string lookup_name(int status);
    case (status)
      LK_OK: return "OK";
      LK_NO_LEASE: return "NO_LEASE";
      LK_DENIED: return "DENIED";
      LK_EXPIRED: return "EXPIRED";
      LK_RETRY: return "RETRY";
      LK_NOT_READY: return "NOT_READY";
      LK_OUT_OF_WINDOW: return "OUT_OF_WINDOW";
      default: return $sformatf("%0d", status);
    endcase
  endfunction

  // SEC-DED code: data bit i sits at the i-th codeword position in 1..71
  // that is not a power of two
  function automatic int ecc_position(int bit_index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

  // check bit j covers the data bits whose position has bit j set
  localparam logic [63:0] ECC_COVER [7] = '{
    64'hAB55_5555_56AA_AD5B,
    64'hCD99_9999_9B33_366D,
    64'hF1E1_E1E1_E3C3_C78E,
    64'h01FE_01FE_03FC_07F0,
    64'h01FF_FE00_03FF_F800,
    64'h01FF_FFFF_FC00_0000,
    64'hFE00_0000_0000_0000
  };

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [7:0] check;
    check[0] = ^(data & ECC_COVER[0]);
    check[1] = ^(data & ECC_COVER[1]);
    check[2] = ^(data & ECC_COVER[2]);
    check[3] = ^(data & ECC_COVER[3]);
    check[4] = ^(data & ECC_COVER[4]);
    check[5] = ^(data & ECC_COVER[5]);
    check[6] = ^(data & ECC_COVER[6]);
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // word check of a read beat
  localparam int WORD_CLEAN = 0;
  localparam int WORD_CORRECTED = 1;
  localparam int WORD_DOUBLE = 2;

  // core cycles from a handshake at the memory port to the read beat check
  // and to the abort by an error write response
  localparam int READ_CHECK_CYCLES = 3;
  localparam int WRITE_ABORT_CYCLES = 2;

  // core cycles from the edge at which the decoder takes a register's value
  // to the last beat of the response, with the decoder idle and the
  // response not held
  localparam int READ_RESPONSE_CYCLES = 4;

  // ECC_ERROR_ADDRESS from release 1.5: a word recorded at a core edge, or a
  // read that clears uncorrectable there
  typedef struct {
    longint cycle;
    longint handshake;
    bit is_read;
    logic [47:0] value;
  } error_event_t;

  typedef struct {
    longint handshake;
    longint check;
    logic [37:0] address;
    logic [1:0] response;
    int double_word;
    int corrected_word;
    int corrected_count;
  } checked_beat_t;

  function automatic int ecc_word_check(logic [63:0] data, logic [7:0] check);
    logic [7:0] expected;
    int syndrome;
    bit parity;
    expected = ecc_encode(data);
    syndrome = int'(expected[6:0] ^ check[6:0]);
    parity = ^data ^ ^check;
    if (syndrome == 0 && !parity)
      return WORD_CLEAN;
    if (parity && syndrome <= 71)
      return WORD_CORRECTED;
    return WORD_DOUBLE;
  endfunction

  function automatic logic [31:0] ecc_encode_beat(logic [255:0] data);
    logic [31:0] user;
    for (int w = 0; w < 4; w++)
      user[8*w +: 8] = ecc_encode(data[64*w +: 64]);
    return user;
  endfunction

  function automatic bit expiry_live(logic [47:0] expiry, logic [47:0] time_plus_guard);
    logic [47:0] difference;
    difference = expiry - time_plus_guard;
    return difference != 48'd0 && difference[47] == 1'b0;
  endfunction

  function automatic bit expiry_in_range(logic [47:0] expiry, logic [47:0] time_now);
    logic [47:0] difference;
    difference = expiry - time_now;
    return difference != 48'd0 && difference <= 48'h4000_0000_0000;
  endfunction

  function automatic logic [63:0] lease_word(bit valid, int device_extent, bit read_permission,
                                              bit write_permission, logic [47:0] expiry);
    logic [63:0] word;
    word = 64'd0;
    word[47:0] = expiry;
    word[57:48] = device_extent[9:0];
    word[58] = read_permission;
    word[59] = write_permission;
    word[60] = valid;
    return word;
  endfunction

  function automatic bit lease_valid(logic [63:0] word);
    return word[60];
  endfunction

  function automatic int lease_extent(logic [63:0] word);
    return int'(word[57:48]);
  endfunction

  function automatic logic [47:0] lease_expiry(logic [63:0] word);
    return word[47:0];
  endfunction

  // One remap or revocation in a slot
  class slot_job;
    bit is_remap;
    int id;
    int source;
    int destination;
    logic [47:0] expiry;
    bit dest_held;
    int holder_head[$];
    int holder_extent[$];
    logic [63:0] holder_saved[$];
    int revoke_head;
    int revoke_extent;
    int slot;
    int expect_status;
    longint sent_cycle;
    logic [47:0] copy_floor;
  endclass

  class rme_model;
    int slots;
    logic [4:0] extent_shift;
    logic [31:0] guard;
    logic [7:0] burst_beats;
    logic [47:0] window_base [4];
    logic [63:0] lease [4][128];
    logic [31:0] owner [1024];
    int held [1024];
    int restoring [4][128];
    int busy_slots;

    // counters, where the bench can know them
    longint ecc_corrected;
    longint notices_dropped [4];
    longint acks_unmatched [4];
    bit counters_known;

    // ECC_ERROR_ADDRESS since the core reset, in edge order. A read is known
    // only once its response is in, so the value at an edge is worked out
    // again from these at every query.
    error_event_t error_events [$];
    logic [47:0] error_last_word;
    longint error_last_handshake;

    // read beats waiting for their check, and the first abort of the copy:
    // beats checked from abort_cycle on are dropped, or -1 while none is known
    checked_beat_t check_queue [$];
    longint abort_cycle;
    int abort_status;

    // time base: set to time_value at a core cycle within the window below,
    // with the phase of its tick divider unknown
    logic [47:0] time_value;
    longint time_cycle_first;
    longint time_cycle_last;

    // copy wait after a core reset or a GUARD write, until T reaches 2 x GUARD
    bit copy_waiting;

    function new(int slots);
      this.slots = slots;
      reset(0);
    endfunction

    function void reset(longint cycle);
      extent_shift = 5'd16;
      guard = 32'd0;
      burst_beats = 8'd16;
      for (int h = 0; h < 4; h++) begin
        window_base[h] = 48'd0;
        for (int x = 0; x < 128; x++) begin
          lease[h][x] = 64'd0;
          restoring[h][x] = 0;
        end
        notices_dropped[h] = 0;
        acks_unmatched[h] = 0;
      end
      for (int e = 0; e < 1024; e++) begin
        owner[e] = 32'd0;
        held[e] = 0;
      end
      busy_slots = 0;
      ecc_corrected = 0;
      counters_known = 1;
      error_events.delete();
      error_last_word = 48'd0;
      error_last_handshake = cycle;
      check_queue.delete();
      copy_begin();
      time_value = 48'd0;
      copy_waiting = 1;
      time_cycle_first = cycle;
      // the time base may start counting only after the table clear
      time_cycle_last = cycle + 1200;
    endfunction

    // time bounds at a core cycle
    function logic [47:0] time_low(longint cycle);
      longint ticks;
      ticks = 0;
      if (cycle > time_cycle_last)
        ticks = (cycle - time_cycle_last) / TICK_CYCLES;
      return time_value + 48'(ticks);
    endfunction

    function logic [47:0] time_high(longint cycle);
      longint ticks;
      ticks = 0;
      if (cycle > time_cycle_first)
        ticks = (cycle - time_cycle_first + TICK_CYCLES - 1) / TICK_CYCLES;
      return time_value + 48'(ticks);
    endfunction

    function void set_time(logic [47:0] value, longint first, longint last);
      time_value = value;
      time_cycle_first = first;
      time_cycle_last = last;
    endfunction

    function int valid_count();
      int count;
      count = 0;
      for (int h = 0; h < 4; h++)
        for (int x = 0; x < 128; x++)
          if (lease[h][x][60])
            count++;
      return count;
    endfunction

    function bit unlocked();
      return valid_count() == 0 && busy_slots == 0;
    endfunction

    // A lease is released only once T has reached its expiry plus GUARD, the
    // same test that ends a slot's wait, because a host access may still be
    // in flight up to then.
    function bit released(logic [63:0] word, logic [47:0] time_now);
      logic [47:0] difference;
      difference = time_now - (word[47:0] + 48'(guard));
      return difference[47] == 1'b0;
    endfunction

    // Earliest T of a copy, compared unsigned. The wait is taken as over
    // once T may have reached twice GUARD, so that the check never fails a
    // copy that the engine was free to start.
    function void copy_wait_update(longint cycle);
      if (copy_waiting && time_high(cycle) >= 48'(guard) * 48'd2)
        copy_waiting = 0;
    endfunction

    function logic [47:0] copy_floor(longint cycle);
      copy_wait_update(cycle);
      if (!copy_waiting)
        return 48'd0;
      return 48'(guard) * 48'd2;
    endfunction

    function logic [63:0] extent_bytes(int extent);
      return 64'(extent) << extent_shift;
    endfunction

    // configuration
    function bit register_known(int register_address);
      if (register_address >= 0 && register_address <= 4)
        return 1;
      if (register_address >= REG_WINDOW_BASE && register_address < REG_WINDOW_BASE + 4)
        return 1;
      if (register_address == REG_ECC_CORRECTED || register_address == REG_ECC_ERROR_ADDRESS)
        return 1;
      if (register_address >= REG_NOTICES_DROPPED && register_address < REG_NOTICES_DROPPED + 4)
        return 1;
      if (register_address >= REG_ACKS_UNMATCHED && register_address < REG_ACKS_UNMATCHED + 4)
        return 1;
      return 0;
    endfunction

    function int cfg_write_status(int register_address, logic [63:0] value);
      logic [7:0] beats;
      logic [4:0] shift;
      if (!register_known(register_address))
        return ST_BAD_ARG;
      if (register_address == REG_ID || register_address >= REG_ECC_CORRECTED)
        return ST_BAD_ARG;
      if (register_address == REG_EXTENT_SHIFT) begin
        shift = value[4:0];
        if (shift < 16 || shift > 28)
          return ST_BAD_ARG;
      end
      if (register_address == REG_BURST_BEATS) begin
        beats = value[7:0];
        if (beats == 0 || (beats & (beats - 1)) != 0 || beats > 128)
          return ST_BAD_ARG;
        if (busy_slots != 0)
          return ST_LOCKED;
        return ST_OK;
      end
      if (!unlocked())
        return ST_LOCKED;
      return ST_OK;
    endfunction

    function void cfg_write_apply(int register_address, logic [63:0] value, longint first, longint last);
      case (register_address)
        REG_EXTENT_SHIFT: extent_shift = value[4:0];
        REG_GUARD: begin
          guard = value[31:0];
          copy_waiting = 1;
        end
        REG_BURST_BEATS: burst_beats = value[7:0];
        REG_TIME: begin
          copy_wait_update(last);
          set_time(value[47:0], first, last);
          copy_wait_update(last);
        end
        default: begin
          if (register_address >= REG_WINDOW_BASE && register_address < REG_WINDOW_BASE + 4)
            window_base[register_address - REG_WINDOW_BASE] = value[47:0];
        end
      endcase
    endfunction

    // known tells whether the bench can predict the value exactly
    function int cfg_read(int register_address, output logic [63:0] value, output bit known);
      value = 64'd0;
      known = 1;
      if (!register_known(register_address))
        return ST_BAD_ARG;
      case (register_address)
        REG_ID: begin
          value = 64'h524D_0200 | 64'(slots);
          known = slots > 0;
        end
        REG_EXTENT_SHIFT: value = 64'(extent_shift);
        REG_GUARD: value = 64'(guard);
        REG_BURST_BEATS: value = 64'(burst_beats);
        REG_TIME: known = 0;
        REG_ECC_CORRECTED: begin
          value = 64'(ecc_corrected);
          known = counters_known;
        end
        REG_ECC_ERROR_ADDRESS: value = 64'(error_log_now());
        default: begin
          if (register_address >= REG_WINDOW_BASE && register_address < REG_WINDOW_BASE + 4)
            value = 64'(window_base[register_address - REG_WINDOW_BASE]);
          else if (register_address >= REG_NOTICES_DROPPED && register_address < REG_NOTICES_DROPPED + 4) begin
            value = 64'(notices_dropped[register_address - REG_NOTICES_DROPPED]);
            known = counters_known;
          end else begin
            value = 64'(acks_unmatched[register_address - REG_ACKS_UNMATCHED]);
            known = counters_known;
          end
        end
      endcase
      return ST_OK;
    endfunction

    // error log
    function void copy_begin();
      abort_cycle = -1;
      abort_status = ST_OK;
    endfunction

    // An AXI4 error wins over a double error that stops the copy from the
    // same cycle.
    function void abort_from(longint cycle, int status);
      if (abort_cycle < 0 || cycle < abort_cycle) begin
        abort_cycle = cycle;
        abort_status = status;
      end else if (cycle == abort_cycle && status == ST_AXI_ABORT) begin
        abort_status = status;
      end
    endfunction

    function int copy_status();
      return abort_cycle < 0 ? ST_OK : abort_status;
    endfunction

    // A read beat taken at the memory port, checked READ_CHECK_CYCLES later
    function void read_beat(longint cycle, logic [37:0] address, logic [1:0] response, logic [255:0] data,
                            logic [31:0] user);
      checked_beat_t beat;
      int check;
      beat.handshake = cycle;
      beat.check = cycle + READ_CHECK_CYCLES;
      beat.address = address;
      beat.response = response;
      beat.double_word = -1;
      beat.corrected_word = -1;
      beat.corrected_count = 0;
      for (int w = 3; w >= 0; w--) begin
        check = ecc_word_check(data[64*w +: 64], user[8*w +: 8]);
        if (check == WORD_DOUBLE)
          beat.double_word = w;
        if (check == WORD_CORRECTED) begin
          beat.corrected_word = w;
          beat.corrected_count++;
        end
      end
      check_queue.push_back(beat);
    endfunction

    // A write response with an error drops the beats checked from
    // WRITE_ABORT_CYCLES after its handshake.
    function void write_response(longint cycle, logic [1:0] response);
      if (response != 2'b00)
        abort_from(cycle + WRITE_ABORT_CYCLES, ST_AXI_ABORT);
    endfunction

    // Beats due for their check by this core cycle, called before the
    // handshakes of the cycle. A beat checked before the copy stops is
    // counted and recorded, the one whose double error stops it included.
    function void check_beats(longint cycle);
      checked_beat_t beat;
      int word;
      logic [37:0] word_address;
      while (check_queue.size() > 0 && check_queue[0].check <= cycle) begin
        beat = check_queue.pop_front();
        if (abort_cycle >= 0 && beat.check >= abort_cycle)
          continue;
        if (beat.response != 2'b00) begin
          abort_from(beat.check + 1, ST_AXI_ABORT);
          continue;
        end
        ecc_corrected += beat.corrected_count;
        word = beat.double_word >= 0 ? beat.double_word : beat.corrected_word;
        if (word >= 0) begin
          word_address = beat.address + 38'(8 * word);
          error_record(beat.check, beat.handshake, {1'b1, beat.double_word >= 0, 8'd0, word_address[37:3], 3'd0});
        end
        if (beat.double_word >= 0)
          abort_from(beat.check + 1, ST_ECC_ABORT);
      end
    endfunction

    // A double error replaces any record. A corrected word replaces it only
    // while uncorrectable is clear, and a read at the same edge goes first.
    function logic [47:0] error_log_step(logic [47:0] log, error_event_t event_now);
      if (event_now.is_read) begin
        log[46] = 1'b0;
        return log;
      end
      if (event_now.value[46] || !log[46])
        return event_now.value;
      return log;
    endfunction

    function void error_record(longint cycle, longint handshake, logic [47:0] value);
      error_event_t event_now;
      event_now.cycle = cycle;
      event_now.handshake = handshake;
      event_now.is_read = 0;
      event_now.value = value;
      error_events.push_back(event_now);
      error_last_word = value;
      error_last_handshake = handshake;
    endfunction

    // the value that a read taking it at this core edge gets
    function logic [47:0] error_log_at(longint cycle);
      logic [47:0] log;
      log = 48'd0;
      foreach (error_events[i])
        if (error_events[i].cycle < cycle)
          log = error_log_step(log, error_events[i]);
      return log;
    endfunction

    function logic [47:0] error_log_now();
      logic [47:0] log;
      log = 48'd0;
      foreach (error_events[i])
        log = error_log_step(log, error_events[i]);
      return log;
    endfunction

    function int error_read_insert(longint cycle);
      error_event_t event_now;
      int place;
      event_now.cycle = cycle;
      event_now.handshake = -1;
      event_now.is_read = 1;
      event_now.value = 48'd0;
      place = error_events.size();
      for (int i = error_events.size() - 1; i >= 0; i--)
        if (error_events[i].cycle > cycle || (error_events[i].cycle == cycle && !error_events[i].is_read))
          place = i;
      error_events.insert(place, event_now);
      return place;
    endfunction

    // A read of ECC_ERROR_ADDRESS that took its value at some edge from first
    // to last and returned value. Returns 0 when that is possible, 1 when no
    // edge gives the value, and 2 when the edges that give it leave different
    // records behind. The read is placed in every case. Only the edge of a
    // record and the one after it can differ from their neighbours.
    function int error_read(logic [47:0] value, longint first, longint last);
      longint candidates [$];
      longint found;
      logic [47:0] outcome;
      bit ambiguous;
      int place;
      candidates.push_back(first);
      foreach (error_events[i])
        if (!error_events[i].is_read)
          for (longint cycle = error_events[i].cycle; cycle <= error_events[i].cycle + 1; cycle++)
            if (cycle > first && cycle <= last)
              candidates.push_back(cycle);
      found = -1;
      ambiguous = 0;
      foreach (candidates[j]) begin
        if (error_log_at(candidates[j]) == value) begin
          place = error_read_insert(candidates[j]);
          if (found < 0)
            outcome = error_log_now();
          else if (error_log_now() != outcome)
            ambiguous = 1;
          found = candidates[j];
          error_events.delete(place);
        end
      end
      if (found < 0) begin
        void'(error_read_insert(last));
        return 1;
      end
      void'(error_read_insert(found));
      return ambiguous ? 2 : 0;
    endfunction

    function logic [63:0] status_word(output logic [63:0] mask);
      logic [63:0] word;
      word = 64'd0;
      word[25:16] = 10'(valid_count());
      word[31:28] = 4'(slots - 1);
      mask = 64'h0000_0000_F3FF_0000;
      return word;
    endfunction

    // grant
    function int grant_status(int h, int x, int e, logic [47:0] expiry, logic [47:0] time_now);
      logic [63:0] current;
      logic [31:0] owner_word;
      logic [7:0] owner_byte;
      int y;
      current = lease[h][x];
      if (!expiry_in_range(expiry, time_now))
        return ST_BAD_ARG;
      if (held[e] != 0)
        return ST_BUSY;
      if (current[60] && held[lease_extent(current)] != 0)
        return ST_BUSY;
      if (restoring[h][x] != 0)
        return ST_BUSY;
      if (current[60] && lease_extent(current) != e && !released(current, time_now))
        return ST_CONFLICT;
      owner_word = owner[e];
      owner_byte = owner_word[8*h +: 8];
      if (owner_byte[7]) begin
        y = int'(owner_byte[6:0]);
        if (y != x && lease[h][y][60] && lease_extent(lease[h][y]) == e)
          return ST_CONFLICT;
      end
      return ST_OK;
    endfunction

    function void grant_apply(int h, int x, int e, bit read_permission, bit write_permission,
                              logic [47:0] expiry);
      logic [63:0] current;
      int previous;
      current = lease[h][x];
      if (current[60] && lease_extent(current) != e) begin
        previous = lease_extent(current);
        if (owner[previous][8*h +: 8] == (8'h80 | 8'(x)))
          owner[previous][8*h +: 8] = 8'h00;
      end
      lease[h][x] = lease_word(1, e, read_permission, write_permission, expiry);
      owner[e][8*h +: 8] = 8'h80 | 8'(x);
    endfunction

    // revoke: ST_OK means a slot was taken and the answer comes at the end
    function int revoke_status(int h, int x);
      logic [63:0] current;
      current = lease[h][x];
      if (current[60] && held[lease_extent(current)] != 0)
        return ST_BUSY;
      if (restoring[h][x] != 0)
        return ST_BUSY;
      if (busy_slots >= slots)
        return ST_NO_SLOT;
      if (!current[60])
        return ST_NO_LEASE;
      return ST_OK;
    endfunction

    function slot_job revoke_begin(int h, int x, int id);
      slot_job job;
      job = new();
      job.is_remap = 0;
      job.id = id;
      job.revoke_head = h;
      job.revoke_extent = x;
      job.source = lease_extent(lease[h][x]);
      job.destination = -1;
      job.holder_head.push_back(h);
      job.holder_extent.push_back(x);
      job.holder_saved.push_back(lease[h][x]);
      held[job.source]++;
      busy_slots++;
      restoring[h][x]++;
      // invalidation writes the whole entry as zero
      lease[h][x] = 64'd0;
      return job;
    endfunction

    function void revoke_end(slot_job job);
      int h;
      int x;
      h = job.revoke_head;
      x = job.revoke_extent;
      if (owner[job.source][8*h +: 8] == (8'h80 | 8'(x)))
        owner[job.source][8*h +: 8] = 8'h00;
      held[job.source]--;
      busy_slots--;
      restoring[h][x]--;
    endfunction

    // remap: -1 means a slot was taken
    function int remap_status(int a, int b, logic [47:0] expiry, logic [47:0] time_now);
      if (a == b || !expiry_in_range(expiry, time_now))
        return ST_BAD_ARG;
      if (held[a] != 0 || held[b] != 0)
        return ST_BUSY;
      if (busy_slots >= slots)
        return ST_NO_SLOT;
      return -1;
    endfunction

    function slot_job remap_begin(int a, int b, logic [47:0] expiry, int id, longint cycle);
      slot_job job;
      logic [7:0] owner_byte;
      int x;
      job = new();
      job.is_remap = 1;
      job.id = id;
      job.source = a;
      job.destination = b;
      job.expiry = expiry;
      job.dest_held = 0;
      job.copy_floor = copy_floor(cycle);
      held[a]++;
      held[b]++;
      busy_slots++;
      for (int h = 0; h < 4; h++) begin
        owner_byte = owner[b][8*h +: 8];
        x = int'(owner_byte[6:0]);
        if (owner_byte[7] && lease[h][x][60] && lease_extent(lease[h][x]) == b)
          job.dest_held = 1;
      end
      if (job.dest_held)
        return job;
      for (int h = 0; h < 4; h++) begin
        owner_byte = owner[a][8*h +: 8];
        x = int'(owner_byte[6:0]);
        if (owner_byte[7] && lease[h][x][60] && lease_extent(lease[h][x]) == a) begin
          job.holder_head.push_back(h);
          job.holder_extent.push_back(x);
          job.holder_saved.push_back(lease[h][x]);
          restoring[h][x]++;
          lease[h][x] = 64'd0;
        end
      end
      return job;
    endfunction

    // the lease each holder ends with, for a given outcome
    function logic [63:0] remap_final_lease(slot_job job, int index, int status);
      logic [63:0] saved;
      saved = job.holder_saved[index];
      if (status == ST_OK)
        return lease_word(1, job.destination, saved[58], saved[59], job.expiry);
      return saved;
    endfunction

    function void remap_end(slot_job job, int status);
      int h;
      int x;
      held[job.source]--;
      held[job.destination]--;
      busy_slots--;
      if (job.dest_held)
        return;
      for (int i = 0; i < job.holder_head.size(); i++) begin
        h = job.holder_head[i];
        x = job.holder_extent[i];
        lease[h][x] = remap_final_lease(job, i, status);
        restoring[h][x]--;
      end
      if (status == ST_OK) begin
        owner[job.destination] = 32'd0;
        for (int i = 0; i < job.holder_head.size(); i++)
          owner[job.destination][8*job.holder_head[i] +: 8] = 8'h80 | 8'(job.holder_extent[i]);
        owner[job.source] = 32'd0;
      end
    endfunction

    // lookup outcome of one lease state, without fences and readiness
    function int lookup_status(int h, logic [47:0] address, bit write, logic [63:0] word,
                               logic [47:0] head_time, output logic [37:0] device_address);
      int shift;
      logic [47:0] upper_mask;
      logic [63:0] offset_mask;
      shift = int'(extent_shift);
      upper_mask = ~((48'd1 << (shift + 7)) - 48'd1);
      device_address = 38'd0;
      if ((address & upper_mask) != (window_base[h] & upper_mask))
        return LK_OUT_OF_WINDOW;
      if (!word[60])
        return LK_NO_LEASE;
      if (!expiry_live(word[47:0], head_time + 48'(guard)))
        return LK_EXPIRED;
      if (write ? !word[59] : !word[58])
        return LK_DENIED;
      offset_mask = (64'd1 << shift) - 64'd1;
      device_address = 38'((64'(word[57:48]) << shift) | (64'(address) & offset_mask));
      return LK_OK;
    endfunction

    function int host_extent_of(logic [47:0] address);
      return int'((address >> extent_shift) & 48'h7F);
    endfunction

    function logic [47:0] host_address(int h, int x, logic [47:0] offset);
      int shift;
      logic [47:0] upper_mask;
      shift = int'(extent_shift);
      upper_mask = ~((48'd1 << (shift + 7)) - 48'd1);
      return (window_base[h] & upper_mask) | (48'(x) << shift) | (offset & ((48'd1 << shift) - 48'd1));
    endfunction
  endclass

endpackage
