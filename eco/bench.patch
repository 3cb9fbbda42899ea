diff -ruN a/model/rme_model.sv b/model/rme_model.sv
--- a/model/rme_model.sv
+++ b/model/rme_model.sv
@@ -43,6 +43,7 @@
   localparam int REG_TIME = 16'h0004;
   localparam int REG_WINDOW_BASE = 16'h0010;
   localparam int REG_ECC_CORRECTED = 16'h0020;
+  localparam int REG_ECC_ERROR_ADDRESS = 16'h0021;
   localparam int REG_NOTICES_DROPPED = 16'h0030;
   localparam int REG_ACKS_UNMATCHED = 16'h0034;
 
@@ -120,6 +121,40 @@
     return check;
   endfunction
 
+  // word check of a read beat
+  localparam int WORD_CLEAN = 0;
+  localparam int WORD_CORRECTED = 1;
+  localparam int WORD_DOUBLE = 2;
+
+  // core cycles from a handshake at the memory port to the read beat check
+  // and to the abort by an error write response
+  localparam int READ_CHECK_CYCLES = 3;
+  localparam int WRITE_ABORT_CYCLES = 2;
+
+  typedef struct {
+    longint handshake;
+    longint check;
+    logic [37:0] address;
+    logic [1:0] response;
+    int double_word;
+    int corrected_word;
+    int corrected_count;
+  } checked_beat_t;
+
+  function automatic int ecc_word_check(logic [63:0] data, logic [7:0] check);
+    logic [7:0] expected;
+    int syndrome;
+    bit parity;
+    expected = ecc_encode(data);
+    syndrome = int'(expected[6:0] ^ check[6:0]);
+    parity = ^data ^ ^check;
+    if (syndrome == 0 && !parity)
+      return WORD_CLEAN;
+    if (parity && syndrome <= 71)
+      return WORD_CORRECTED;
+    return WORD_DOUBLE;
+  endfunction
+
   function automatic logic [31:0] ecc_encode_beat(logic [255:0] data);
     logic [31:0] user;
     for (int w = 0; w < 4; w++)
@@ -200,6 +235,17 @@
     longint acks_unmatched [4];
     bit counters_known;
 
+    // ECC_ERROR_ADDRESS: each value it has held, with the core cycle of the
+    // read beat handshake that recorded it
+    logic [47:0] error_log [$];
+    longint error_log_cycle [$];
+
+    // read beats waiting for their check, and the first abort of the copy:
+    // beats checked from abort_cycle on are dropped, or -1 while none is known
+    checked_beat_t check_queue [$];
+    longint abort_cycle;
+    int abort_status;
+
     // time base: set to time_value at a core cycle within the window below,
     // with the phase of its tick divider unknown
     logic [47:0] time_value;
@@ -234,6 +280,10 @@
       busy_slots = 0;
       ecc_corrected = 0;
       counters_known = 1;
+      error_log = '{48'd0};
+      error_log_cycle = '{cycle};
+      check_queue.delete();
+      copy_begin();
       time_value = 48'd0;
       copy_waiting = 1;
       time_cycle_first = cycle;
@@ -312,7 +362,7 @@
         return 1;
       if (register_address >= REG_WINDOW_BASE && register_address < REG_WINDOW_BASE + 4)
         return 1;
-      if (register_address == REG_ECC_CORRECTED)
+      if (register_address == REG_ECC_CORRECTED || register_address == REG_ECC_ERROR_ADDRESS)
         return 1;
       if (register_address >= REG_NOTICES_DROPPED && register_address < REG_NOTICES_DROPPED + 4)
         return 1;
@@ -385,6 +435,7 @@
           value = 64'(ecc_corrected);
           known = counters_known;
         end
+        REG_ECC_ERROR_ADDRESS: value = 64'(error_log[$]);
         default: begin
           if (register_address >= REG_WINDOW_BASE && register_address < REG_WINDOW_BASE + 4)
             value = 64'(window_base[register_address - REG_WINDOW_BASE]);
@@ -400,6 +451,102 @@
       return ST_OK;
     endfunction
 
+    // error log
+    function void copy_begin();
+      abort_cycle = -1;
+      abort_status = ST_OK;
+    endfunction
+
+    // An AXI4 error wins over a double error that stops the copy from the
+    // same cycle.
+    function void abort_from(longint cycle, int status);
+      if (abort_cycle < 0 || cycle < abort_cycle) begin
+        abort_cycle = cycle;
+        abort_status = status;
+      end else if (cycle == abort_cycle && status == ST_AXI_ABORT) begin
+        abort_status = status;
+      end
+    endfunction
+
+    function int copy_status();
+      return abort_cycle < 0 ? ST_OK : abort_status;
+    endfunction
+
+    // A read beat taken at the memory port, checked READ_CHECK_CYCLES later
+    function void read_beat(longint cycle, logic [37:0] address, logic [1:0] response, logic [255:0] data,
+                            logic [31:0] user);
+      checked_beat_t beat;
+      int check;
+      beat.handshake = cycle;
+      beat.check = cycle + READ_CHECK_CYCLES;
+      beat.address = address;
+      beat.response = response;
+      beat.double_word = -1;
+      beat.corrected_word = -1;
+      beat.corrected_count = 0;
+      for (int w = 3; w >= 0; w--) begin
+        check = ecc_word_check(data[64*w +: 64], user[8*w +: 8]);
+        if (check == WORD_DOUBLE)
+          beat.double_word = w;
+        if (check == WORD_CORRECTED) begin
+          beat.corrected_word = w;
+          beat.corrected_count++;
+        end
+      end
+      check_queue.push_back(beat);
+    endfunction
+
+    // A write response with an error drops the beats checked from
+    // WRITE_ABORT_CYCLES after its handshake.
+    function void write_response(longint cycle, logic [1:0] response);
+      if (response != 2'b00)
+        abort_from(cycle + WRITE_ABORT_CYCLES, ST_AXI_ABORT);
+    endfunction
+
+    // Beats due for their check by this core cycle, called before the
+    // handshakes of the cycle. A beat checked before the copy stops is
+    // counted and recorded, the one whose double error stops it included.
+    function void check_beats(longint cycle);
+      checked_beat_t beat;
+      int word;
+      logic [37:0] word_address;
+      while (check_queue.size() > 0 && check_queue[0].check <= cycle) begin
+        beat = check_queue.pop_front();
+        if (abort_cycle >= 0 && beat.check >= abort_cycle)
+          continue;
+        if (beat.response != 2'b00) begin
+          abort_from(beat.check + 1, ST_AXI_ABORT);
+          continue;
+        end
+        ecc_corrected += beat.corrected_count;
+        word = beat.double_word >= 0 ? beat.double_word : beat.corrected_word;
+        if (word >= 0) begin
+          word_address = beat.address + 38'(8 * word);
+          error_log.push_back({1'b1, beat.double_word >= 0, 8'd0, word_address[37:3], 3'd0});
+          error_log_cycle.push_back(beat.handshake);
+        end
+        if (beat.double_word >= 0)
+          abort_from(beat.check + 1, ST_ECC_ABORT);
+      end
+    endfunction
+
+    function logic [47:0] error_log_at(longint cycle);
+      for (int i = error_log.size() - 1; i > 0; i--)
+        if (error_log_cycle[i] <= cycle)
+          return error_log[i];
+      return error_log[0];
+    endfunction
+
+    // a value that a read sampling the register between two cycles may give
+    function bit error_log_possible(logic [47:0] value, longint first, longint last);
+      if (error_log_at(first) == value)
+        return 1;
+      for (int i = 1; i < error_log.size(); i++)
+        if (error_log_cycle[i] > first && error_log_cycle[i] <= last && error_log[i] == value)
+          return 1;
+      return 0;
+    endfunction
+
     function logic [63:0] status_word(output logic [63:0] mask);
       logic [63:0] word;
       word = 64'd0;
diff -ruN a/tb/rme_axi_memory.sv b/tb/rme_axi_memory.sv
--- a/tb/rme_axi_memory.sv
+++ b/tb/rme_axi_memory.sv
@@ -49,6 +49,18 @@
   // double errors and error responses end a copy
   bit inject_fatal [longint];
 
+  // The bench may hold the read data channel before a beat, and may send an
+  // error write response beside_offset cycles after a given beat is offered.
+  // For a negative offset the response goes first and the beat waits. Write
+  // responses wait while one is armed.
+  bit hold_at [longint];
+  longint held_beat;
+  longint beside_beat;
+  int beside_offset;
+  logic [1:0] beside_response;
+  longint beside_due;
+  longint beside_release;
+
   // statistics
   longint cycle;
   longint ar_bursts;
@@ -121,6 +133,7 @@
   logic [1:0] rresp_q;
   logic rlast_q;
   bit r_fatal_q;
+  longint r_beat_q;
 
   assign awready = awready_q & rst_n;
   assign wready = wready_q & rst_n;
@@ -158,6 +171,10 @@
     salt = 64'h1234_5678_9ABC_DEF1;
     trace = $test$plusargs("trace_injection");
     random_state = 64'h0DDB_1A5E_5BAD_5EED;
+    held_beat = -1;
+    beside_beat = -1;
+    beside_offset = 0;
+    beside_response = 2'b10;
     errors = 0;
     first_error = "";
     cycle = 0;
@@ -253,6 +270,11 @@
     read_next_valid = 0;
     write_next_valid = 0;
     r_fatal_q = 0;
+    hold_at.delete();
+    held_beat = -1;
+    beside_beat = -1;
+    beside_due = -1;
+    beside_release = -1;
     previous_arvalid = 1'b0;
     previous_awvalid = 1'b0;
     previous_wvalid = 1'b0;
@@ -318,6 +340,7 @@
     longint buffered;
     bit r_valid_next;
     bit b_valid_next;
+    bit r_beside_wait;
     cycle++;
     for (int i = host_writes.size() - 1; i >= 0; i--) begin
       if (cycle >= host_writes[i].due) begin
@@ -376,8 +399,20 @@
         end
         r_valid_next = 1'b0;
       end
-      if (!r_valid_next && read_queue.size() > 0 && cycle >= read_queue[0].ready_cycle &&
-          (r_gap_percent == 0 || random_percent() >= r_gap_percent)) begin
+      held_beat = -1;
+      if (!r_valid_next && read_queue.size() > 0 && hold_at.exists(read_queue[0].beat + read_index))
+        held_beat = read_queue[0].beat + read_index;
+      r_beside_wait = 0;
+      if (!r_valid_next && read_queue.size() > 0 && read_queue[0].beat + read_index == beside_beat &&
+          beside_offset < 0 && (beside_release < 0 || cycle < beside_release))
+        r_beside_wait = 1;
+      if (!r_valid_next && held_beat < 0 && read_queue.size() > 0 && cycle >= read_queue[0].ready_cycle &&
+          r_beside_wait && beside_release < 0) begin
+        beside_due = cycle;
+        beside_release = cycle - beside_offset;
+      end
+      if (!r_valid_next && held_beat < 0 && !r_beside_wait && read_queue.size() > 0 &&
+          cycle >= read_queue[0].ready_cycle && (r_gap_percent == 0 || random_percent() >= r_gap_percent)) begin
         longint beat;
         logic [255:0] data;
         logic [31:0] user;
@@ -406,6 +441,13 @@
         if (trace && (data != peek(beat) || user != ecc_encode_beat(peek(beat))))
           $display("[%0t] memory: beat 0x%08x given with data flips 0x%064x, check flips 0x%08x", $realtime,
                    beat, data ^ peek(beat), user ^ ecc_encode_beat(peek(beat)));
+        if (beat == beside_beat) begin
+          if (beside_offset >= 0)
+            beside_due = cycle + beside_offset;
+          beside_beat = -1;
+          beside_release = -1;
+        end
+        r_beat_q <= beat;
         rdata_q <= data;
         ruser_q <= user;
         rresp_q <= response;
@@ -463,7 +505,18 @@
         void'(response_queue.pop_front());
         b_valid_next = 1'b0;
       end
-      if (!b_valid_next && response_queue.size() > 0 && cycle >= response_queue[0].due) begin
+      if (beside_due >= 0 && cycle >= beside_due) begin
+        if (b_valid_next || response_queue.size() == 0) begin
+          fail("bench: no write response free to go beside the read beat");
+        end else begin
+          response_queue[0].response = beside_response;
+          response_queue[0].fatal = 1;
+          b_valid_next = 1'b1;
+          bresp_q <= beside_response;
+        end
+        beside_due = -1;
+      end else if (!b_valid_next && response_queue.size() > 0 && cycle >= response_queue[0].due &&
+                   beside_beat < 0 && beside_due < 0) begin
         b_valid_next = 1'b1;
         bresp_q <= response_queue[0].response;
       end
diff -ruN a/tb/rme_tb.sv b/tb/rme_tb.sv
--- a/tb/rme_tb.sv
+++ b/tb/rme_tb.sv
@@ -787,6 +787,7 @@
     bit has_data;
     logic [63:0] data;
     longint cycle;
+    longint last_cycle;
   } response_t;
 
   beat_t tx_queue [$];
@@ -807,6 +808,20 @@
   int id_next;
   bit id_busy [256];
 
+  // command port and memory port events in one process, so that their
+  // cycles compare exactly
+  longint monitored_copies;
+  bit in_ready_seen;
+  longint in_ready_cycle;
+  longint in_first_taken_cycle;
+  longint in_first_valid_cycle;
+  longint release_edge_cycle;
+
+  // handshakes of one read beat and of the first error write response
+  longint timed_beat;
+  longint timed_beat_cycle;
+  longint error_response_cycle;
+
   function automatic bit is_read_opcode(int opcode);
     return opcode == OP_CFG_READ || opcode == OP_LEASE_READ || opcode == OP_OWNER_READ || opcode == OP_STATUS;
   endfunction
@@ -817,6 +832,7 @@
 
   function automatic void response_complete(response_t packet);
     int found;
+    packet.last_cycle = core_cycle;
     packets_answered++;
     if (packet.status != ST_RESET_DISCARD && !is_slot_opcode(packet.opcode)) begin
       if (immediate_ids.size() == 0)
@@ -850,7 +866,40 @@
     if (!rst_core_n) begin
       rx_in_packet = 0;
       previous_out_valid = 0;
+      in_ready_seen = 0;
+      in_first_taken_cycle = -1;
+      in_first_valid_cycle = -1;
+      release_edge_cycle = -1;
     end else begin
+      // read beats and write responses, for the error log
+      if (model != null) begin
+        model.check_beats(core_cycle);
+        if (memory.copies != monitored_copies) begin
+          monitored_copies = memory.copies;
+          model.copy_begin();
+        end
+        if (m_axi_rvalid && m_axi_rready)
+          model.read_beat(core_cycle, 38'(memory.r_beat_q) << 5, m_axi_rresp, m_axi_rdata, m_axi_ruser);
+        if (m_axi_bvalid && m_axi_bready)
+          model.write_response(core_cycle, m_axi_bresp);
+        if (m_axi_rvalid && m_axi_rready && memory.r_beat_q == timed_beat)
+          timed_beat_cycle = core_cycle;
+        if (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00 && error_response_cycle < 0)
+          error_response_cycle = core_cycle;
+      end
+
+      // first edges after a core reset
+      if (release_edge_cycle < 0)
+        release_edge_cycle = core_cycle;
+      if (cmd_in_valid && in_first_valid_cycle < 0)
+        in_first_valid_cycle = core_cycle;
+      if (cmd_in_ready && !in_ready_seen) begin
+        in_ready_seen = 1;
+        in_ready_cycle = core_cycle;
+      end
+      if (cmd_in_valid && cmd_in_ready && in_first_taken_cycle < 0)
+        in_first_taken_cycle = core_cycle;
+
       // input beats
       if (cmd_in_valid && cmd_in_ready) begin
         void'(tx_queue.pop_front());
@@ -1070,6 +1119,14 @@
     rx_in_packet = 0;
     previous_out_valid = 0;
     id_next = 1;
+    monitored_copies = 0;
+    in_ready_seen = 0;
+    in_first_taken_cycle = -1;
+    in_first_valid_cycle = -1;
+    release_edge_cycle = -1;
+    timed_beat = -1;
+    timed_beat_cycle = -1;
+    error_response_cycle = -1;
     config_settling = 0;
     config_settle_until = 0;
     lookup_out_of_window_percent = 8;
diff -ruN a/tb/rme_tb_commands.svh b/tb/rme_tb_commands.svh
--- a/tb/rme_tb_commands.svh
+++ b/tb/rme_tb_commands.svh
@@ -97,6 +97,25 @@
       config_settle_until = core_cycle + 60;
   endtask
 
+  // ECC_ERROR_ADDRESS gives the value it held N core cycles before the last
+  // beat of the response, once the decoder is idle and the response is not
+  // held. Any other read may give a value from anywhere in that window.
+  localparam int ERROR_LOG_CYCLES = 8;
+  bit error_log_exact = 0;
+  longint cfg_read_last_cycle;
+
+  function automatic void check_error_log(response_t packet, longint first);
+    logic [47:0] expected;
+    longint last;
+    last = packet.last_cycle - ERROR_LOG_CYCLES;
+    expected = model.error_log_at(last);
+    if (packet.data[63:48] != 16'd0 ||
+        (error_log_exact ? packet.data[47:0] != expected :
+                           !model.error_log_possible(packet.data[47:0], first - ERROR_LOG_CYCLES, last)))
+      fail($sformatf("CFG_READ of ECC_ERROR_ADDRESS gave 0x%0x with its last beat at core cycle %0d, expected 0x%012x",
+                     packet.data, packet.last_cycle, expected));
+  endfunction
+
   task automatic do_cfg_read(input int address, output logic [63:0] value, input int expected = -1);
     int status;
     int id;
@@ -119,8 +138,11 @@
     time_high = model.time_high(core_cycle);
     check_status($sformatf("CFG_READ of address 0x%04x", address), packet.status, status);
     value = packet.data;
+    cfg_read_last_cycle = packet.last_cycle;
     if (packet.status == ST_OK && status == ST_OK) begin
-      if (address == REG_TIME) begin
+      if (address == REG_ECC_ERROR_ADDRESS) begin
+        check_error_log(packet, first);
+      end else if (address == REG_TIME) begin
         if (packet.data[63:48] != 16'd0 || (packet.data[47:0] - time_low) > (time_high - time_low))
           fail($sformatf("TIME read 0x%0x, expected %0d to %0d", packet.data, time_low, time_high));
       end else if (known && packet.data != expected_value) begin
diff -ruN a/tb/rme_tb_tests.svh b/tb/rme_tb_tests.svh
--- a/tb/rme_tb_tests.svh
+++ b/tb/rme_tb_tests.svh
@@ -48,6 +48,51 @@
       memory.inject_fatal[beat] = 1;
   endfunction
 
+  // ECC_ERROR_ADDRESS of word i of beat k of a copy from extent a
+  function automatic logic [47:0] error_log_value(int a, longint k, int word, bit uncorrectable);
+    logic [37:0] address;
+    address = 38'((longint'(a) << int'(model.extent_shift)) + k * 32 + longint'(word) * 8);
+    return {1'b1, uncorrectable, 8'd0, address[37:3], 3'd0};
+  endfunction
+
+  // the model is held to the test's own expectation, then the engine to the model
+  task automatic expect_error_log(logic [47:0] expected);
+    logic [63:0] value;
+    if (model.error_log[$] != expected)
+      fail($sformatf("bench: the model holds ECC_ERROR_ADDRESS 0x%012x, the test expects 0x%012x", model.error_log[$],
+                     expected));
+    cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
+  endtask
+
+  // the read data channel stops before beat k of extent a until it is released
+  function automatic void hold_beat(int a, longint k);
+    memory.hold_at[extent_beat(a, k)] = 1;
+  endfunction
+
+  function automatic void release_beat(int a, longint k);
+    memory.hold_at.delete(extent_beat(a, k));
+  endfunction
+
+  task automatic wait_held(int a, longint k, longint timeout_cycles = 20000);
+    longint start;
+    start = core_cycle;
+    while (memory.held_beat != extent_beat(a, k)) begin
+      if (core_cycle - start > timeout_cycles) begin
+        fail($sformatf("bench: the copy of extent %0d never reached beat %0d", a, k));
+        return;
+      end
+      @(posedge clk_core);
+    end
+  endtask
+
+  // read the register while the copy waits before beat k
+  task automatic check_before_beat(int a, longint k, logic [47:0] expected);
+    wait_held(a, k);
+    wait_core(ERROR_LOG_CYCLES + 4);
+    expect_error_log(expected);
+    release_beat(a, k);
+  endtask
+
   task automatic queue_packet(logic [63:0] beats [$], int last_at, bit ordered, int id);
     if (ordered)
       immediate_ids.push_back(id);
@@ -812,11 +857,24 @@
   //--------------------------------------------------------------------
   // ecc: single errors corrected and counted, double errors abort
   //--------------------------------------------------------------------
+  function automatic void clear_injections();
+    memory.inject_data.delete();
+    memory.inject_user.delete();
+    memory.inject_rresp.delete();
+    memory.inject_fatal.delete();
+  endfunction
+
   task automatic test_ecc();
     int singles;
     int triple [$];
     longint beat;
-    watchdog_ns = 60000;
+    slot_job job;
+    longint beats [$];
+    int words [$];
+    logic [47:0] recorded;
+    int expected_status;
+    string outcome;
+    watchdog_ns = 100000;
     set_lookups(50);
     memory.read_latency = 40;
     start_up();
@@ -859,12 +917,14 @@
     singles += 3;
     remap_now(200, 300, far_expiry());
     check_counter(REG_ECC_CORRECTED, singles);
+    expect_error_log(error_log_value(200, 2047, 2, 0));
     lease_read(0, 1);
     lease_read(1, 2);
 
     // two data bits in one word
     inject_data_bits(extent_beat(300, 1000), 2, '{17, 50}, 1);
     remap_now(300, 301, far_expiry(), ST_ECC_ABORT);
+    expect_error_log(error_log_value(300, 1000, 2, 1));
     lease_read(0, 1);
     lease_read(1, 2);
     lease_read(2, 3);
@@ -876,20 +936,143 @@
     inject_data_bits(extent_beat(300, 5), 0, '{3}, 1);
     inject_check_bit(extent_beat(300, 5), 0, 2, 0);
     remap_now(300, 302, far_expiry(), ST_ECC_ABORT);
+    expect_error_log(error_log_value(300, 5, 0, 1));
 
     // three bits whose syndrome names no position
     triple = '{data_bit_at(65), data_bit_at(9), data_bit_at(3)};
     inject_data_bits(extent_beat(300, 1500), 1, triple, 1);
     remap_now(300, 303, far_expiry(), ST_ECC_ABORT);
+    expect_error_log(error_log_value(300, 1500, 1, 1));
     lease_read(0, 1);
     owner_read(300);
 
     remap_now(300, 304, far_expiry());
     check_counter(REG_ECC_CORRECTED, singles);
+    expect_error_log(error_log_value(300, 1500, 1, 1));
     lease_read(0, 1);
     lease_read(1, 2);
     lease_read(2, 3);
     owner_read(304);
+
+    // Each word alone, then two, four, two and three corrected words in one
+    // beat, each read while the copy waits before the next beat. Extent
+    // 1023 sets every extent bit of the address, and the last beat of the
+    // copy has the last word.
+    inject_data_bits(extent_beat(1023, 3), 0, '{17}, 0);
+    inject_check_bit(extent_beat(1023, 10), 1, 4, 0);
+    inject_check_bit(extent_beat(1023, 17), 2, 7, 0);
+    inject_data_bits(extent_beat(1023, 24), 3, '{63}, 0);
+    inject_data_bits(extent_beat(1023, 40), 1, '{2}, 0);
+    inject_data_bits(extent_beat(1023, 40), 3, '{40}, 0);
+    for (int word = 0; word < 4; word++)
+      inject_data_bits(extent_beat(1023, 41), word, '{word * 9}, 0);
+    inject_check_bit(extent_beat(1023, 42), 2, 0, 0);
+    inject_data_bits(extent_beat(1023, 42), 3, '{5}, 0);
+    inject_data_bits(extent_beat(1023, 1500), 1, '{33}, 0);
+    inject_data_bits(extent_beat(1023, 1500), 2, '{34}, 0);
+    inject_check_bit(extent_beat(1023, 1500), 3, 6, 0);
+    inject_data_bits(extent_beat(1023, 2047), 3, '{0}, 0);
+    singles += 16;
+    beats = '{3, 10, 17, 24, 40, 41, 42, 1500};
+    words = '{0, 1, 2, 3, 1, 0, 2, 1};
+    foreach (beats[i])
+      hold_beat(1023, beats[i] + 1);
+    remap_send(1023, 1021, far_expiry(), ST_OK, job);
+    foreach (beats[i])
+      check_before_beat(1023, beats[i] + 1, error_log_value(1023, beats[i], words[i], 0));
+    job_finish(job);
+    expect_error_log(error_log_value(1023, 2047, 3, 0));
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // A double error beside a corrected word is recorded, the beat before it
+    // too, and no corrected word after the abort. Extent 682 is 1010101010.
+    inject_check_bit(extent_beat(682, 99), 2, 3, 0);
+    inject_data_bits(extent_beat(682, 100), 0, '{12}, 0);
+    inject_data_bits(extent_beat(682, 100), 3, '{20, 21}, 1);
+    inject_data_bits(extent_beat(682, 101), 0, '{1}, 0);
+    inject_data_bits(extent_beat(682, 102), 1, '{2}, 0);
+    inject_check_bit(extent_beat(682, 103), 0, 7, 0);
+    inject_data_bits(extent_beat(682, 130), 2, '{9}, 0);
+    singles += 2;
+    hold_beat(682, 100);
+    remap_send(682, 683, far_expiry(), ST_ECC_ABORT, job);
+    check_before_beat(682, 100, error_log_value(682, 99, 2, 0));
+    job_finish(job);
+    clear_injections();
+    expect_error_log(error_log_value(682, 100, 3, 1));
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // A beat with an error response is not recorded, nor are the beats
+    // after it. The corrected record clears the uncorrectable bit.
+    inject_data_bits(extent_beat(341, 20), 3, '{44}, 0);
+    memory.inject_rresp[extent_beat(341, 50)] = 2'b10;
+    memory.inject_fatal[extent_beat(341, 50)] = 1;
+    inject_data_bits(extent_beat(341, 50), 1, '{7}, 0);
+    inject_data_bits(extent_beat(341, 51), 0, '{3}, 0);
+    inject_check_bit(extent_beat(341, 52), 3, 1, 0);
+    singles += 1;
+    remap_now(341, 342, far_expiry(), ST_AXI_ABORT);
+    clear_injections();
+    expect_error_log(error_log_value(341, 20, 3, 0));
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // upper address bits: a whole copy at S = 18 and an aborted one at S = 28
+    revoke_now(0, 1);
+    revoke_now(1, 2);
+    revoke_now(2, 3);
+    cfg_write(REG_EXTENT_SHIFT, 18, ST_OK);
+    inject_data_bits(extent_beat(1023, 8191), 1, '{50}, 0);
+    singles += 1;
+    remap_now(1023, 0, far_expiry());
+    expect_error_log(error_log_value(1023, 8191, 1, 0));
+    cfg_write(REG_EXTENT_SHIFT, 28, ST_OK);
+    inject_data_bits(extent_beat(1023, 2), 1, '{3, 4}, 1);
+    remap_now(1023, 1, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    expect_error_log(error_log_value(1023, 2, 1, 1));
+    check_counter(REG_ECC_CORRECTED, singles);
+    cfg_write(REG_EXTENT_SHIFT, 16, ST_OK);
+
+    // A write response error taken from 2 cycles before to 4 cycles after
+    // the handshake of a beat with a corrected word 0 and an uncorrectable
+    // word 2. The beat is checked 3 cycles after its handshake and the error
+    // stops the copy 2 cycles after its own, so the beat is counted and
+    // recorded from +2 on. At +2 both errors are found in one cycle and the
+    // AXI4 error is reported.
+    recorded = model.error_log[$];
+    for (int offset = -2; offset <= 4; offset++) begin
+      beat = 300 + 20 * (offset + 2);
+      inject_data_bits(extent_beat(1023, beat), 0, '{30}, 0);
+      inject_data_bits(extent_beat(1023, beat), 2, '{10, 11}, 1);
+      memory.beside_response = 2'b10;
+      memory.beside_offset = offset;
+      memory.beside_beat = extent_beat(1023, beat);
+      timed_beat = extent_beat(1023, beat);
+      timed_beat_cycle = -1;
+      error_response_cycle = -1;
+      expected_status = offset <= 2 ? ST_AXI_ABORT : ST_ECC_ABORT;
+      remap_now(1023, 1020, far_expiry(), expected_status);
+      clear_injections();
+      if (timed_beat_cycle < 0 || error_response_cycle < 0)
+        fail($sformatf("bench: beat %0d or the write response error for offset %0d never came", beat, offset));
+      else if (error_response_cycle - timed_beat_cycle != offset)
+        fail($sformatf("bench: the write response error came %0d cycles after beat %0d, not %0d",
+                       error_response_cycle - timed_beat_cycle, beat, offset));
+      if (model.copy_status() != expected_status)
+        fail($sformatf("bench: the model ends the copy with %s at offset %0d, the test expects %s",
+                       status_name(model.copy_status()), offset, status_name(expected_status)));
+      outcome = "dropped";
+      if (offset >= 2) begin
+        singles += 1;
+        recorded = error_log_value(1023, beat, 2, 1);
+        outcome = "counted and recorded";
+      end
+      note($sformatf("write response error %0d cycles after the double error beat: %s, beat %s", offset,
+                     status_name(expected_status), outcome));
+      expect_error_log(recorded);
+      check_counter(REG_ECC_CORRECTED, singles);
+    end
+    timed_beat = -1;
     notices_drained();
     check_no_responses("ecc");
   endtask
@@ -1121,10 +1304,18 @@
     slot_job job;
     int beats;
     int values [$];
-    watchdog_ns = 70000;
+    logic [63:0] words [$];
+    int registers [$];
+    longint beat;
+    longint distance;
+    int measured;
+    bit seen_before;
+    bit seen_at;
+    watchdog_ns = 80000;
     set_lookups(40);
     memory.read_latency = 12;
     start_up();
+    cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
     check_tick_period();
     set_time(48'd1000);
     cfg_write(REG_GUARD, 1, ST_OK);
@@ -1140,6 +1331,7 @@
       cfg_write(REG_WINDOW_BASE + n, 64'h1000_0000, ST_LOCKED);
     cfg_write(REG_BURST_BEATS, 32, ST_OK);
     cfg_write(REG_BURST_BEATS, 16, ST_OK);
+    cfg_write(REG_ECC_ERROR_ADDRESS, 64'h8000_0000_0000, ST_BAD_ARG);
 
     // the remap has invalidated the only lease, and its slot is busy
     ack_auto[0] = 0;
@@ -1179,6 +1371,68 @@
       cfg_write(REG_BURST_BEATS, values[i], ST_BAD_ARG);
     cfg_read(REG_BURST_BEATS, value, ST_OK);
 
+    // A read of ECC_ERROR_ADDRESS meets the recording of an error. The copy
+    // waits before each error beat, which is let go from 8 cycles after the
+    // read is sent to 8 cycles before, so that the response leaves from
+    // before the beat to well after it.
+    for (int j = 0; j < 17; j++) begin
+      inject_data_bits(extent_beat(90, 100 + 40 * j), j % 4, '{j * 3}, 0);
+      hold_beat(90, 100 + 40 * j);
+    end
+    remap_send(90, 91, far_expiry(), ST_OK, job);
+    measured = -1;
+    seen_before = 0;
+    seen_at = 0;
+    error_log_exact = 1;
+    for (int j = 0; j < 17; j++) begin
+      beat = 100 + 40 * j;
+      wait_held(90, beat);
+      wait_core(ERROR_LOG_CYCLES + 4);
+      fork
+        begin
+          if (j > 8)
+            wait_core(j - 8);
+          cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
+        end
+        begin
+          if (j < 8)
+            wait_core(8 - j);
+          release_beat(90, beat);
+        end
+      join
+      wait_core(8);
+      if (model.error_log[$] != error_log_value(90, beat, j % 4, 0))
+        fail($sformatf("bench: beat %0d of extent 90 was not recorded", beat));
+      distance = cfg_read_last_cycle - model.error_log_cycle[$];
+      note($sformatf("ECC_ERROR_ADDRESS response %0d core cycles after the error beat: %s value", distance,
+                     value[47:0] == model.error_log[$] ? "new" : "old"));
+      if (value[47:0] == model.error_log[$] && (measured < 0 || distance < measured))
+        measured = int'(distance);
+      if (distance == ERROR_LOG_CYCLES - 1)
+        seen_before = 1;
+      if (distance == ERROR_LOG_CYCLES)
+        seen_at = 1;
+    end
+    error_log_exact = 0;
+    job_finish(job);
+    note($sformatf("ECC_ERROR_ADDRESS gives the new value from %0d core cycles after the error beat", measured));
+    if (!seen_before || !seen_at)
+      fail($sformatf("bench: no response left %0d or %0d cycles after the error beat", ERROR_LOG_CYCLES - 1,
+                     ERROR_LOG_CYCLES));
+
+    // ECC_ERROR_ADDRESS is read-only: writes are refused and change nothing
+    words = '{64'd0, 64'd17, 64'd64, 64'hFFFF_FFFF_FFFF_FFFF, 64'(model.error_log[$] ^ 48'h4000_0000_0008)};
+    foreach (words[i])
+      cfg_write(REG_ECC_ERROR_ADDRESS, words[i], ST_BAD_ARG);
+    registers = '{REG_EXTENT_SHIFT, REG_GUARD, REG_BURST_BEATS, REG_WINDOW_BASE, REG_WINDOW_BASE + 1,
+                  REG_WINDOW_BASE + 2, REG_WINDOW_BASE + 3, REG_ECC_CORRECTED, REG_ECC_ERROR_ADDRESS};
+    foreach (registers[i])
+      cfg_read(registers[i], value, ST_OK);
+    check_counter(REG_ECC_CORRECTED, 17);
+    cfg_write(16'h0022, 64'd0, ST_BAD_ARG);
+    cfg_read(16'h0022, value, ST_BAD_ARG);
+    cfg_read(16'h0023, value, ST_BAD_ARG);
+
     // an unlocked engine takes the other writes
     cfg_write(REG_EXTENT_SHIFT, 17, ST_OK);
     cfg_write(REG_TIME, 77, ST_OK);
@@ -1479,6 +1733,35 @@
     remap_now(402, 401, far_expiry());
     lease_read(0, 1);
     owner_read(401);
+
+    // A core reset during a copy that has recorded an error, which a head
+    // reset left in place. The first packet after the release is offered
+    // from the first cycle, taken once cmd_in_ready rises and discarded.
+    inject_check_bit(extent_beat(420, 5), 1, 3, 0);
+    hold_beat(420, 6);
+    remap_send(420, 421, far_expiry(), ST_OK, job);
+    check_before_beat(420, 6, error_log_value(420, 5, 1, 0));
+    pulse_head_reset(2, 20);
+    wait_heads_ready();
+    expect_error_log(error_log_value(420, 5, 1, 0));
+    while (memory.copy_write_beats < 300)
+      @(posedge clk_core);
+    pulse_core_reset(20);
+    beats.delete();
+    beats.push_back(header(OP_CFG_READ, 0, 0, 0, 0, 0, 0, REG_ECC_ERROR_ADDRESS));
+    queue_packet(beats, 0, 0, 0);
+    wait_discard(4000);
+    note($sformatf("first packet after the core reset taken at core edge %0d after the release, the first with cmd_in_ready high",
+                   in_first_taken_cycle - release_edge_cycle + 1));
+    if (in_first_valid_cycle != release_edge_cycle + 1)
+      fail("bench: the first packet after the core reset was not offered in the first cycle");
+    if (in_first_taken_cycle != (in_ready_cycle > in_first_valid_cycle ? in_ready_cycle : in_first_valid_cycle))
+      fail($sformatf("first packet after the core reset taken at core cycle %0d, cmd_in_ready rose at %0d",
+                     in_first_taken_cycle, in_ready_cycle));
+    cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
+    if (value != 64'd0)
+      fail($sformatf("ECC_ERROR_ADDRESS reads 0x%0x after the core reset", value));
+    wait_heads_ready();
     wait_core(300);
     notices_drained();
     check_no_responses("reset_core");
