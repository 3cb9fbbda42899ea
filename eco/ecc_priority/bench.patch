diff -ruN a/model/rme_model.sv b/model/rme_model.sv
--- a/model/rme_model.sv
+++ b/model/rme_model.sv
@@ -131,6 +131,20 @@
   localparam int READ_CHECK_CYCLES = 3;
   localparam int WRITE_ABORT_CYCLES = 2;
 
+  // core cycles from the edge at which the decoder takes a register's value
+  // to the last beat of the response, with the decoder idle and the
+  // response not held
+  localparam int READ_RESPONSE_CYCLES = 4;
+
+  // ECC_ERROR_ADDRESS from release 1.5: a word recorded at a core edge, or a
+  // read that clears uncorrectable there
+  typedef struct {
+    longint cycle;
+    longint handshake;
+    bit is_read;
+    logic [47:0] value;
+  } error_event_t;
+
   typedef struct {
     longint handshake;
     longint check;
@@ -235,10 +249,12 @@
     longint acks_unmatched [4];
     bit counters_known;
 
-    // ECC_ERROR_ADDRESS: each value it has held, with the core cycle of the
-    // read beat handshake that recorded it
-    logic [47:0] error_log [$];
-    longint error_log_cycle [$];
+    // ECC_ERROR_ADDRESS since the core reset, in edge order. A read is known
+    // only once its response is in, so the value at an edge is worked out
+    // again from these at every query.
+    error_event_t error_events [$];
+    logic [47:0] error_last_word;
+    longint error_last_handshake;
 
     // read beats waiting for their check, and the first abort of the copy:
     // beats checked from abort_cycle on are dropped, or -1 while none is known
@@ -280,8 +296,9 @@
       busy_slots = 0;
       ecc_corrected = 0;
       counters_known = 1;
-      error_log = '{48'd0};
-      error_log_cycle = '{cycle};
+      error_events.delete();
+      error_last_word = 48'd0;
+      error_last_handshake = cycle;
       check_queue.delete();
       copy_begin();
       time_value = 48'd0;
@@ -424,7 +441,7 @@
         return ST_BAD_ARG;
       case (register_address)
         REG_ID: begin
-          value = 64'h524D_0100 | 64'(slots);
+          value = 64'h524D_0200 | 64'(slots);
           known = slots > 0;
         end
         REG_EXTENT_SHIFT: value = 64'(extent_shift);
@@ -435,7 +452,7 @@
           value = 64'(ecc_corrected);
           known = counters_known;
         end
-        REG_ECC_ERROR_ADDRESS: value = 64'(error_log[$]);
+        REG_ECC_ERROR_ADDRESS: value = 64'(error_log_now());
         default: begin
           if (register_address >= REG_WINDOW_BASE && register_address < REG_WINDOW_BASE + 4)
             value = 64'(window_base[register_address - REG_WINDOW_BASE]);
@@ -522,29 +539,105 @@
         word = beat.double_word >= 0 ? beat.double_word : beat.corrected_word;
         if (word >= 0) begin
           word_address = beat.address + 38'(8 * word);
-          error_log.push_back({1'b1, beat.double_word >= 0, 8'd0, word_address[37:3], 3'd0});
-          error_log_cycle.push_back(beat.handshake);
+          error_record(beat.check, beat.handshake, {1'b1, beat.double_word >= 0, 8'd0, word_address[37:3], 3'd0});
         end
         if (beat.double_word >= 0)
           abort_from(beat.check + 1, ST_ECC_ABORT);
       end
     endfunction
 
-    function logic [47:0] error_log_at(longint cycle);
-      for (int i = error_log.size() - 1; i > 0; i--)
-        if (error_log_cycle[i] <= cycle)
-          return error_log[i];
-      return error_log[0];
+    // A double error replaces any record. A corrected word replaces it only
+    // while uncorrectable is clear, and a read at the same edge goes first.
+    function logic [47:0] error_log_step(logic [47:0] log, error_event_t event_now);
+      if (event_now.is_read) begin
+        log[46] = 1'b0;
+        return log;
+      end
+      if (event_now.value[46] || !log[46])
+        return event_now.value;
+      return log;
+    endfunction
+
+    function void error_record(longint cycle, longint handshake, logic [47:0] value);
+      error_event_t event_now;
+      event_now.cycle = cycle;
+      event_now.handshake = handshake;
+      event_now.is_read = 0;
+      event_now.value = value;
+      error_events.push_back(event_now);
+      error_last_word = value;
+      error_last_handshake = handshake;
     endfunction
 
-    // a value that a read sampling the register between two cycles may give
-    function bit error_log_possible(logic [47:0] value, longint first, longint last);
-      if (error_log_at(first) == value)
+    // the value that a read taking it at this core edge gets
+    function logic [47:0] error_log_at(longint cycle);
+      logic [47:0] log;
+      log = 48'd0;
+      foreach (error_events[i])
+        if (error_events[i].cycle < cycle)
+          log = error_log_step(log, error_events[i]);
+      return log;
+    endfunction
+
+    function logic [47:0] error_log_now();
+      logic [47:0] log;
+      log = 48'd0;
+      foreach (error_events[i])
+        log = error_log_step(log, error_events[i]);
+      return log;
+    endfunction
+
+    function int error_read_insert(longint cycle);
+      error_event_t event_now;
+      int place;
+      event_now.cycle = cycle;
+      event_now.handshake = -1;
+      event_now.is_read = 1;
+      event_now.value = 48'd0;
+      place = error_events.size();
+      for (int i = error_events.size() - 1; i >= 0; i--)
+        if (error_events[i].cycle > cycle || (error_events[i].cycle == cycle && !error_events[i].is_read))
+          place = i;
+      error_events.insert(place, event_now);
+      return place;
+    endfunction
+
+    // A read of ECC_ERROR_ADDRESS that took its value at some edge from first
+    // to last and returned value. Returns 0 when that is possible, 1 when no
+    // edge gives the value, and 2 when the edges that give it leave different
+    // records behind. The read is placed in every case. Only the edge of a
+    // record and the one after it can differ from their neighbours.
+    function int error_read(logic [47:0] value, longint first, longint last);
+      longint candidates [$];
+      longint found;
+      logic [47:0] outcome;
+      bit ambiguous;
+      int place;
+      candidates.push_back(first);
+      foreach (error_events[i])
+        if (!error_events[i].is_read)
+          for (longint cycle = error_events[i].cycle; cycle <= error_events[i].cycle + 1; cycle++)
+            if (cycle > first && cycle <= last)
+              candidates.push_back(cycle);
+      found = -1;
+      ambiguous = 0;
+      foreach (candidates[j]) begin
+        if (error_log_at(candidates[j]) == value) begin
+          place = error_read_insert(candidates[j]);
+          if (found < 0)
+            outcome = error_log_now();
+          else if (error_log_now() != outcome)
+            ambiguous = 1;
+          found = candidates[j];
+          error_events.delete(place);
+        end
+      end
+      if (found < 0) begin
+        void'(error_read_insert(last));
         return 1;
-      for (int i = 1; i < error_log.size(); i++)
-        if (error_log_cycle[i] > first && error_log_cycle[i] <= last && error_log[i] == value)
-          return 1;
-      return 0;
+      end
+      void'(error_read_insert(found));
+      return ambiguous ? 2 : 0;
     endfunction
 
     function logic [63:0] status_word(output logic [63:0] mask);
diff -ruN a/tb/rme_tb_commands.svh b/tb/rme_tb_commands.svh
--- a/tb/rme_tb_commands.svh
+++ b/tb/rme_tb_commands.svh
@@ -97,23 +97,29 @@
       config_settle_until = core_cycle + 60;
   endtask
 
-  // ECC_ERROR_ADDRESS gives the value it held N core cycles before the last
-  // beat of the response, once the decoder is idle and the response is not
-  // held. Any other read may give a value from anywhere in that window.
+  // ECC_ERROR_ADDRESS gives a word whose read beat handshake came N core
+  // cycles or more before the last beat of the response, once the decoder is
+  // idle and the response is not held. The decoder then takes the value, and
+  // clears uncorrectable, READ_RESPONSE_CYCLES before that last beat. Any
+  // other read may take it anywhere from the cycle it is sent.
   localparam int ERROR_LOG_CYCLES = 8;
   bit error_log_exact = 0;
+  string error_log_case = "";
   longint cfg_read_last_cycle;
 
   function automatic void check_error_log(response_t packet, longint first);
     logic [47:0] expected;
     longint last;
-    last = packet.last_cycle - ERROR_LOG_CYCLES;
+    int outcome;
+    last = packet.last_cycle - READ_RESPONSE_CYCLES;
     expected = model.error_log_at(last);
-    if (packet.data[63:48] != 16'd0 ||
-        (error_log_exact ? packet.data[47:0] != expected :
-                           !model.error_log_possible(packet.data[47:0], first - ERROR_LOG_CYCLES, last)))
-      fail($sformatf("CFG_READ of ECC_ERROR_ADDRESS gave 0x%0x with its last beat at core cycle %0d, expected 0x%012x",
-                     packet.data, packet.last_cycle, expected));
+    outcome = model.error_read(packet.data[47:0], error_log_exact ? last : first, last);
+    if (packet.data[63:48] != 16'd0 || outcome == 1)
+      fail($sformatf("CFG_READ of ECC_ERROR_ADDRESS gave 0x%0x with its last beat at core cycle %0d, expected 0x%012x%s",
+                     packet.data, packet.last_cycle, expected, error_log_case == "" ? "" : {" after ", error_log_case}));
+    else if (outcome == 2)
+      fail($sformatf("bench: the read of ECC_ERROR_ADDRESS with its last beat at core cycle %0d may have taken its value before or after a record, which leave different values",
+                     packet.last_cycle));
   endfunction
 
   task automatic do_cfg_read(input int address, output logic [63:0] value, input int expected = -1);
@@ -586,10 +592,12 @@
     send_packet(beats, 0, 0, 0, accepted);
     wait_discard(3000);
     cfg_read(REG_ID, value);
-    if (value[63:8] != 56'h52_4D01 || value[7:0] < 4 || value[7:0] > 16)
+    if (value[63:16] != 48'h524D || value[7:0] < 4 || value[7:0] > 16)
       fail($sformatf("ID reads 0x%0x", value));
     else
       slots = int'(value[7:0]);
+    if (value[15:8] != 8'h02)
+      fail($sformatf("ID reads 0x%0x, revision 0x%02x, expected 0x02", value, value[15:8]));
     model.slots = slots;
     status_read();
     note($sformatf("%0d remap slots", slots));
diff -ruN a/tb/rme_tb_tests.svh b/tb/rme_tb_tests.svh
--- a/tb/rme_tb_tests.svh
+++ b/tb/rme_tb_tests.svh
@@ -56,12 +56,14 @@
   endfunction
 
   // the model is held to the test's own expectation, then the engine to the model
-  task automatic expect_error_log(logic [47:0] expected);
+  task automatic expect_error_log(logic [47:0] expected, string what = "");
     logic [63:0] value;
-    if (model.error_log[$] != expected)
-      fail($sformatf("bench: the model holds ECC_ERROR_ADDRESS 0x%012x, the test expects 0x%012x", model.error_log[$],
-                     expected));
+    if (model.error_log_now() != expected)
+      fail($sformatf("bench: the model holds ECC_ERROR_ADDRESS 0x%012x, the test expects 0x%012x",
+                     model.error_log_now(), expected));
+    error_log_case = what;
     cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
+    error_log_case = "";
   endtask
 
   // the read data channel stops before beat k of extent a until it is released
@@ -93,6 +95,41 @@
     release_beat(a, k);
   endtask
 
+  // A read whose value is taken at the edge at which beat k is checked. A
+  // read sent in the cycle in which the held beat is let go ends exactly
+  // ERROR_LOG_CYCLES - 1 cycles after the beat's handshake, which puts the two
+  // on one edge. The edges are compared afterwards, because a change of
+  // latency on either side would otherwise leave the case passing unseen.
+  task automatic read_at_check(int a, longint k, logic [47:0] expected, string what);
+    logic [63:0] value;
+    longint check_edge;
+    longint read_edge;
+    wait_held(a, k);
+    wait_core(ERROR_LOG_CYCLES + 4);
+    if (model.error_log_now() != expected)
+      fail($sformatf("bench: the model holds ECC_ERROR_ADDRESS 0x%012x, the test expects 0x%012x",
+                     model.error_log_now(), expected));
+    timed_beat = extent_beat(a, k);
+    timed_beat_cycle = -1;
+    error_log_exact = 1;
+    error_log_case = what;
+    fork
+      cfg_read(REG_ECC_ERROR_ADDRESS, value, ST_OK);
+      release_beat(a, k);
+    join
+    error_log_case = "";
+    error_log_exact = 0;
+    check_edge = timed_beat_cycle + READ_CHECK_CYCLES;
+    read_edge = cfg_read_last_cycle - READ_RESPONSE_CYCLES;
+    timed_beat = -1;
+    if (timed_beat_cycle < 0 || check_edge != read_edge)
+      fail($sformatf("bench: beat %0d of extent %0d was checked at core edge %0d and the read took its value at %0d, not at one edge",
+                     k, a, check_edge, read_edge));
+    else
+      note($sformatf("beat %0d of extent %0d checked at core edge %0d, where the read takes 0x%012x", k, a, check_edge,
+                     value[47:0]));
+  endtask
+
   task automatic queue_packet(logic [63:0] beats [$], int last_at, bit ordered, int id);
     if (ordered)
       immediate_ids.push_back(id);
@@ -874,7 +911,7 @@
     logic [47:0] recorded;
     int expected_status;
     string outcome;
-    watchdog_ns = 100000;
+    watchdog_ns = 200000;
     set_lookups(50);
     memory.read_latency = 40;
     start_up();
@@ -948,7 +985,7 @@
 
     remap_now(300, 304, far_expiry());
     check_counter(REG_ECC_CORRECTED, singles);
-    expect_error_log(error_log_value(300, 1500, 1, 1));
+    expect_error_log(error_log_value(300, 1500, 1, 0));
     lease_read(0, 1);
     lease_read(1, 2);
     lease_read(2, 3);
@@ -1039,7 +1076,7 @@
     // stops the copy 2 cycles after its own, so the beat is counted and
     // recorded from +2 on. At +2 both errors are found in one cycle and the
     // AXI4 error is reported.
-    recorded = model.error_log[$];
+    recorded = model.error_log_now();
     for (int offset = -2; offset <= 4; offset++) begin
       beat = 300 + 20 * (offset + 2);
       inject_data_bits(extent_beat(1023, beat), 0, '{30}, 0);
@@ -1070,9 +1107,94 @@
       note($sformatf("write response error %0d cycles after the double error beat: %s, beat %s", offset,
                      status_name(expected_status), outcome));
       expect_error_log(recorded);
+      recorded[46] = 1'b0;
       check_counter(REG_ECC_CORRECTED, singles);
     end
     timed_beat = -1;
+
+    // Release 1.5: a double error stays until it is read, and a corrected
+    // word in a later copy is counted but not recorded
+    inject_data_bits(extent_beat(500, 7), 1, '{5, 6}, 1);
+    remap_now(500, 501, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    inject_data_bits(extent_beat(502, 30), 2, '{9}, 0);
+    singles += 1;
+    remap_now(502, 503, far_expiry());
+    expect_error_log(error_log_value(500, 7, 1, 1), "a double error then a corrected word in a later copy");
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // The read clears uncorrectable alone, and the next corrected word is
+    // recorded again
+    expect_error_log(error_log_value(500, 7, 1, 0), "a read of a double error");
+    inject_check_bit(extent_beat(504, 2047), 0, 7, 0);
+    singles += 1;
+    remap_now(504, 505, far_expiry());
+    expect_error_log(error_log_value(504, 2047, 0, 0), "a double error, a read and a corrected word");
+    expect_error_log(error_log_value(504, 2047, 0, 0), "a second read of a corrected word");
+
+    // a corrected word then a double error, and two double errors
+    inject_data_bits(extent_beat(506, 1), 3, '{62}, 0);
+    singles += 1;
+    remap_now(506, 507, far_expiry());
+    inject_data_bits(extent_beat(508, 16), 0, '{0, 63}, 1);
+    remap_now(508, 509, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    expect_error_log(error_log_value(508, 16, 0, 1), "a corrected word then a double error");
+    inject_check_bit(extent_beat(510, 3), 2, 1, 1);
+    inject_data_bits(extent_beat(510, 3), 2, '{33}, 1);
+    remap_now(510, 511, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    inject_data_bits(extent_beat(512, 40), 3, '{1, 2}, 1);
+    remap_now(512, 513, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    expect_error_log(error_log_value(512, 40, 3, 1), "two double errors");
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // A corrected word checked at the read's own edge is recorded as if
+    // uncorrectable were already clear, and the read returns the double
+    // error before it. The corrected word of beat 5 comes while it is set.
+    inject_data_bits(extent_beat(540, 9), 0, '{40, 41}, 1);
+    remap_now(540, 541, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    inject_data_bits(extent_beat(550, 5), 3, '{2}, 0);
+    inject_check_bit(extent_beat(550, 60), 1, 5, 0);
+    singles += 2;
+    hold_beat(550, 60);
+    remap_send(550, 551, far_expiry(), ST_OK, job);
+    read_at_check(550, 60, error_log_value(540, 9, 0, 1), "a corrected word at the read's own edge");
+    job_finish(job);
+    expect_error_log(error_log_value(550, 60, 1, 0), "a corrected word recorded at the read's own edge");
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // A double error checked at the read's own edge keeps uncorrectable set,
+    // so a corrected word in a later copy is not recorded over it
+    inject_data_bits(extent_beat(560, 3), 0, '{11}, 0);
+    inject_data_bits(extent_beat(560, 80), 2, '{7, 8}, 1);
+    singles += 1;
+    hold_beat(560, 80);
+    remap_send(560, 561, far_expiry(), ST_ECC_ABORT, job);
+    read_at_check(560, 80, error_log_value(560, 3, 0, 0), "a double error at the read's own edge");
+    job_finish(job);
+    clear_injections();
+    inject_data_bits(extent_beat(570, 12), 1, '{3}, 0);
+    singles += 1;
+    remap_now(570, 571, far_expiry());
+    expect_error_log(error_log_value(560, 80, 2, 1), "a double error recorded at the read's own edge");
+    check_counter(REG_ECC_CORRECTED, singles);
+
+    // A core reset clears the record and its uncorrectable bit, so the first
+    // corrected word after it is recorded
+    inject_data_bits(extent_beat(580, 4), 3, '{1, 2}, 1);
+    remap_now(580, 581, far_expiry(), ST_ECC_ABORT);
+    clear_injections();
+    pulse_core_reset(40);
+    recover_core(0);
+    wait_heads_ready();
+    set_time(48'd1000);
+    inject_data_bits(extent_beat(590, 21), 0, '{6}, 0);
+    remap_now(590, 591, far_expiry());
+    expect_error_log(error_log_value(590, 21, 0, 0), "a double error, a core reset and a corrected word");
+    check_counter(REG_ECC_CORRECTED, 1);
     notices_drained();
     check_no_responses("ecc");
   endtask
@@ -1280,7 +1402,7 @@
       wait_response(ids[i], packet, 5000);
       id_busy[ids[i]] = 0;
       case (kinds[i])
-        0: if (packet.status != ST_OK || packet.data != (64'h524D_0100 | 64'(slots)))
+        0: if (packet.status != ST_OK || packet.data != (64'h524D_0200 | 64'(slots)))
              fail($sformatf("pipelined CFG_READ of ID: %s 0x%0x", status_name(packet.status), packet.data));
         1: check_status("pipelined STATUS", packet.status, ST_OK);
         2: if (packet.status != ST_OK || packet.data != 64'(model.owner[1023]))
@@ -1401,12 +1523,12 @@
         end
       join
       wait_core(8);
-      if (model.error_log[$] != error_log_value(90, beat, j % 4, 0))
+      if (model.error_log_now() != error_log_value(90, beat, j % 4, 0))
         fail($sformatf("bench: beat %0d of extent 90 was not recorded", beat));
-      distance = cfg_read_last_cycle - model.error_log_cycle[$];
+      distance = cfg_read_last_cycle - model.error_last_handshake;
       note($sformatf("ECC_ERROR_ADDRESS response %0d core cycles after the error beat: %s value", distance,
-                     value[47:0] == model.error_log[$] ? "new" : "old"));
-      if (value[47:0] == model.error_log[$] && (measured < 0 || distance < measured))
+                     value[47:0] == model.error_log_now() ? "new" : "old"));
+      if (value[47:0] == model.error_log_now() && (measured < 0 || distance < measured))
         measured = int'(distance);
       if (distance == ERROR_LOG_CYCLES - 1)
         seen_before = 1;
@@ -1421,7 +1543,7 @@
                      ERROR_LOG_CYCLES));
 
     // ECC_ERROR_ADDRESS is read-only: writes are refused and change nothing
-    words = '{64'd0, 64'd17, 64'd64, 64'hFFFF_FFFF_FFFF_FFFF, 64'(model.error_log[$] ^ 48'h4000_0000_0008)};
+    words = '{64'd0, 64'd17, 64'd64, 64'hFFFF_FFFF_FFFF_FFFF, 64'(model.error_log_now() ^ 48'h4000_0000_0008)};
     foreach (words[i])
       cfg_write(REG_ECC_ERROR_ADDRESS, words[i], ST_BAD_ARG);
     registers = '{REG_EXTENT_SHIFT, REG_GUARD, REG_BURST_BEATS, REG_WINDOW_BASE, REG_WINDOW_BASE + 1,
