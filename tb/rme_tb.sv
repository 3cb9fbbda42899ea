// Top-level testbench of the remap engine
`timescale 1ns / 1ps

module rme_tb;
  import rme_model_pkg::*;
  import rme_tb_pkg::*;

  // clocks and resets
  logic clk_core;
  logic [3:0] clk_h;
  logic clk_scan;
  logic rst_core_n;
  logic [3:0] rst_h_n;
  realtime core_period;
  realtime head_period;
  realtime head_phase [4];

  // head ports
  logic [3:0] h_req_valid;
  logic [63:0] h_req_data [4];
  logic [3:0] h_rsp_valid;
  logic [63:0] h_rsp_data [4];
  logic [3:0] h_rvk_valid;
  logic [3:0] h_rvk_ready;
  logic [31:0] h_rvk_data [4];
  logic [3:0] h_ack_valid;
  logic [3:0] h_ack_ready;
  logic [31:0] h_ack_data [4];

  // command port
  logic cmd_in_valid;
  logic cmd_in_ready;
  logic [63:0] cmd_in_data;
  logic cmd_in_last;
  logic cmd_out_valid;
  logic cmd_out_ready;
  logic [63:0] cmd_out_data;
  logic cmd_out_last;

  // memory port
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [37:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wuser;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [37:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [31:0] m_axi_ruser;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // test pins
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rme dut (
    .clk_core(clk_core),
    .clk_h0(clk_h[0]),
    .clk_h1(clk_h[1]),
    .clk_h2(clk_h[2]),
    .clk_h3(clk_h[3]),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_h0_n(rst_h_n[0]),
    .rst_h1_n(rst_h_n[1]),
    .rst_h2_n(rst_h_n[2]),
    .rst_h3_n(rst_h_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .h0_req_valid(h_req_valid[0]),
    .h0_req_data(h_req_data[0]),
    .h0_rsp_valid(h_rsp_valid[0]),
    .h0_rsp_data(h_rsp_data[0]),
    .h0_rvk_valid(h_rvk_valid[0]),
    .h0_rvk_ready(h_rvk_ready[0]),
    .h0_rvk_data(h_rvk_data[0]),
    .h0_ack_valid(h_ack_valid[0]),
    .h0_ack_ready(h_ack_ready[0]),
    .h0_ack_data(h_ack_data[0]),
    .h1_req_valid(h_req_valid[1]),
    .h1_req_data(h_req_data[1]),
    .h1_rsp_valid(h_rsp_valid[1]),
    .h1_rsp_data(h_rsp_data[1]),
    .h1_rvk_valid(h_rvk_valid[1]),
    .h1_rvk_ready(h_rvk_ready[1]),
    .h1_rvk_data(h_rvk_data[1]),
    .h1_ack_valid(h_ack_valid[1]),
    .h1_ack_ready(h_ack_ready[1]),
    .h1_ack_data(h_ack_data[1]),
    .h2_req_valid(h_req_valid[2]),
    .h2_req_data(h_req_data[2]),
    .h2_rsp_valid(h_rsp_valid[2]),
    .h2_rsp_data(h_rsp_data[2]),
    .h2_rvk_valid(h_rvk_valid[2]),
    .h2_rvk_ready(h_rvk_ready[2]),
    .h2_rvk_data(h_rvk_data[2]),
    .h2_ack_valid(h_ack_valid[2]),
    .h2_ack_ready(h_ack_ready[2]),
    .h2_ack_data(h_ack_data[2]),
    .h3_req_valid(h_req_valid[3]),
    .h3_req_data(h_req_data[3]),
    .h3_rsp_valid(h_rsp_valid[3]),
    .h3_rsp_data(h_rsp_data[3]),
    .h3_rvk_valid(h_rvk_valid[3]),
    .h3_rvk_ready(h_rvk_ready[3]),
    .h3_rvk_data(h_rvk_data[3]),
    .h3_ack_valid(h_ack_valid[3]),
    .h3_ack_ready(h_ack_ready[3]),
    .h3_ack_data(h_ack_data[3]),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_ready(cmd_in_ready),
    .cmd_in_data(cmd_in_data),
    .cmd_in_last(cmd_in_last),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_ready(cmd_out_ready),
    .cmd_out_data(cmd_out_data),
    .cmd_out_last(cmd_out_last),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wuser(m_axi_wuser),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_ruser(m_axi_ruser),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  // The interconnect takes the core reset, as the memory port requires
  rme_axi_memory memory (
    .clk(clk_core),
    .rst_n(rst_core_n),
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

  // run control
  string test_name;
  int seed;
  int errors;
  string first_error;
  rme_model model;
  int slots;
  longint watchdog_ns;

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  bit finished = 0;
  int lookup_errors = 0;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    // lookup failures come in floods, so they get a smaller share of the log
    if (message.substr(0, 4) == "head ")
      lookup_errors++;
    if (errors - lookup_errors <= 40 && (message.substr(0, 4) != "head " || lookup_errors <= 15))
      $display("[%0t] CHECK FAILED: %s", $realtime, message);
    if (first_error == "")
      first_error = message;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    errors += memory.errors;
    if (first_error == "" && memory.first_error != "")
      first_error = memory.first_error;
    $display("[%0t] run %s: %0d failed checks, %0d lookups checked, %0d packets answered", $realtime,
             test_name, errors, lookups_checked, packets_answered);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first: %s", errors, first_error);
    finished = 1;
    $finish;
  endtask

  // clocks; the functional ones can be held low for the scan clock check
  bit functional_clocks = 1;

  initial begin
    clk_core = 1'b0;
    #0.5;
    #(core_period);
    forever #(core_period / 2.0) clk_core = functional_clocks ? ~clk_core : 1'b0;
  end

  initial begin
    clk_scan = 1'b0;
    forever #5.0 clk_scan = ~clk_scan;
  end

  for (genvar n = 0; n < 4; n++) begin : head_clock
    initial begin
      clk_h[n] = 1'b0;
      #0.5;
      #(head_phase[n] + 0.5);
      forever #(head_period / 2.0) clk_h[n] = functional_clocks ? ~clk_h[n] : 1'b0;
    end
  end

  //--------------------------------------------------------------------
  // Core cycle count, reset state
  //--------------------------------------------------------------------
  longint core_cycle;
  realtime core_assert_time;
  realtime head_assert_time [4];
  longint head_reset_cycles [4][$];
  int core_epoch;
  longint core_release_cycle;
  bit core_released;

  longint ready_rise_cycle;
  realtime core_edge_time;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (!rst_core_n)
      ready_rise_cycle = -1;
    else if (cmd_in_ready && ready_rise_cycle < 0)
      ready_rise_cycle = core_cycle;
  end

  //--------------------------------------------------------------------
  // Lease trackers for the lookup check
  //--------------------------------------------------------------------
  // Each entry keeps the lease states that a lookup may still see, oldest
  // first. A lookup that matches state i drops the states before it.
  logic [63:0] versions [512][$];
  int transient [512];
  longint retry_until [512];
  int seen_status [512];

  function automatic void tracker_reset();
    for (int i = 0; i < 512; i++) begin
      versions[i].delete();
      versions[i].push_back(64'd0);
      transient[i] = 0;
      retry_until[i] = -1;
    end
  endfunction

  function automatic void tracker_open(int h, int x, logic [63:0] word);
    versions[h * 128 + x].push_back(word);
    transient[h * 128 + x]++;
  endfunction

  function automatic void tracker_add(int h, int x, logic [63:0] word);
    versions[h * 128 + x].push_back(word);
  endfunction

  function automatic void tracker_close(int h, int x, logic [63:0] word);
    int index;
    index = h * 128 + x;
    versions[index].delete();
    versions[index].push_back(word);
    if (transient[index] > 0)
      transient[index]--;
    retry_until[index] = hcycle[h] + 40;
  endfunction

  // a revoke notice seen at the port: the old lease cannot be served again
  function automatic void tracker_revoke_seen(int h, int x);
    int index;
    index = h * 128 + x;
    if (transient[index] == 0)
      return;
    for (int i = 0; i < versions[index].size(); i++) begin
      if (!versions[index][i][60]) begin
        for (int k = 0; k < i; k++)
          void'(versions[index].pop_front());
        return;
      end
    end
  endfunction

  //--------------------------------------------------------------------
  // Head agents: lookups, notices, acknowledgments
  //--------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    longint cycle;
    bit mandatory;
    int epoch;
    bit core_down;
    bit core_low;
    bit must_not_ready;
    bit settling;
    longint core_at;
  } request_t;

  typedef struct {
    int kind;
    int extent;
    int command;
    bit optional;
  } notice_t;

  typedef struct {
    int tag;
    longint due;
  } ack_t;

  // An entry that one write changes, as a REVOKE changes its lease. Once a
  // lookup has seen it as written, a fence on it would mean a second write.
  int single_write_index = -1;
  bit single_write_seen;

  longint hcycle [4];
  request_t pending [4][$];
  longint head_release_cycle [4];
  bit head_release_seen [4];
  bit not_ready_allowed [4];
  longint not_ready_deadline_head [4];
  longint core_assert_hcycle [4];

  int lookup_percent [4];
  int lookup_focus [4][$];
  int lookup_fixed [4];
  int lookup_out_of_window_percent;
  int lookup_write_percent;
  int max_latency;
  longint lookups_checked;
  longint lookups_ok [4];

  // the next write served on this head and host extent becomes a host write
  // that lands in memory host_write_cycles core cycles later
  int host_write_head = -1;
  int host_write_extent;
  longint host_write_cycles;

  int rvk_mode [4];
  bit trace_heads;
  int trace_extent;
  int ack_auto [4];
  int ack_delay_max;
  notice_t notice_expected [4][$];
  int last_tag [4];
  bit tags_strict [4];
  bit tags_restarted [4];
  longint notices_received [4];
  int received_tags [4][$];
  ack_t ack_queue [4][$];
  logic previous_rvk_valid [4];
  logic previous_rvk_ready [4];
  logic [31:0] previous_rvk_data [4];
  int revoke_tag_of [int];
  longint revoke_cycle_of [int];
  longint ack_cycle_of [longint];
  bit command_open [256];

  localparam int RVK_READY = 0;
  localparam int RVK_RANDOM = 1;
  localparam int RVK_STALL = 2;

  // configuration change in progress: lookups may see either setting
  bit config_settling;
  longint config_settle_until;

  function automatic logic [63:0] make_request(int n);
    int x;
    logic [47:0] address;
    logic [47:0] offset;
    int position;
    bit write;
    logic [31:0] tag;
    if (lookup_fixed[n] >= 0)
      return {15'(random32()), 1'(random32()), model.host_address(n, lookup_fixed[n], 48'(random64()))};
    if (lookup_focus[n].size() > 0 && random_range(0, 99) < 85)
      x = lookup_focus[n][random_range(0, lookup_focus[n].size() - 1)];
    else
      x = random_range(0, 127);
    offset = 48'(random64());
    address = model.host_address(n, x, offset);
    if (random_range(0, 99) < lookup_out_of_window_percent) begin
      position = random_range(int'(model.extent_shift) + 7, 47);
      address[position] = ~address[position];
    end
    write = random_range(0, 99) < lookup_write_percent;
    tag = random32();
    return {tag[14:0], write, address};
  endfunction

  function automatic string describe_versions(int n, logic [63:0] request);
    string text;
    int index;
    index = n * 128 + model.host_extent_of(request[47:0]);
    text = "";
    foreach (versions[index][i])
      text = {text, $sformatf(" %016x", versions[index][i])};
    return text;
  endfunction

  function automatic void check_lookup(int n, request_t request, logic [63:0] response);
    int status;
    int index;
    int x;
    logic [47:0] address;
    bit write;
    logic [47:0] time_low;
    logic [47:0] time_high;
    logic [37:0] device_low;
    logic [37:0] device_high;
    int status_low;
    int status_high;
    bit matched;
    logic [47:0] upper_mask;

    status = int'(response[40:38]);
    lookups_checked++;
    if (response[63:49] != request.data[63:49])
      fail($sformatf("head %0d lookup tag 0x%04x came back as 0x%04x", n, request.data[63:49],
                     response[63:49]));
    if (response[48:41] != 8'd0)
      fail($sformatf("head %0d lookup response reserved bits 0x%02x", n, response[48:41]));
    if (status > 6)
      fail($sformatf("head %0d lookup status %0d undefined", n, status));
    if (status != LK_OK && response[37:0] != 38'd0)
      fail($sformatf("head %0d lookup status %s with device address 0x%010x", n,
                     lookup_name(status), response[37:0]));

    // readiness
    if (request.epoch != core_epoch)
      return;
    if (request.core_down || request.must_not_ready) begin
      if (status != LK_NOT_READY)
        fail($sformatf("head %0d lookup sampled at head cycle %0d answered %s, expected NOT_READY %s", n,
                       request.cycle, lookup_name(status),
                       request.core_down ? "while the core is in reset" : "before the tables are cleared"));
      return;
    end
    // around the core reset's assertion either answer may come
    if (request.core_low)
      return;
    if (status == LK_NOT_READY) begin
      // the later of the head's and the core's release sets the deadline
      if (!not_ready_allowed[n])
        fail($sformatf("head %0d lookup sampled at head cycle %0d answered NOT_READY while ready", n,
                       request.cycle));
      else if (head_release_seen[n] && head_release_cycle[n] >= 0 && request.cycle > not_ready_deadline_head[n] &&
               core_released && request.core_at > core_release_cycle + 2500)
        fail($sformatf("head %0d still NOT_READY %0d head cycles after its reset and %0d core cycles after the core reset",
                       n, request.cycle - head_release_cycle[n], request.core_at - core_release_cycle));
      return;
    end
    not_ready_allowed[n] = 0;

    address = request.data[47:0];
    write = request.data[48];
    // a window or extent change may show either setting, and it is made
    // only while no lease is valid
    if ((request.settling || config_settling) && (status == LK_NO_LEASE || status == LK_OUT_OF_WINDOW))
      return;

    upper_mask = ~((48'd1 << (int'(model.extent_shift) + 7)) - 48'd1);
    if ((address & upper_mask) != (model.window_base[n] & upper_mask)) begin
      if (status != LK_OUT_OF_WINDOW)
        fail($sformatf("head %0d lookup of 0x%012x outside the window answered %s", n, address,
                       lookup_name(status)));
      return;
    end

    x = model.host_extent_of(address);
    index = n * 128 + x;
    seen_status[index] |= 1 << status;
    if (x == trace_extent)
      note($sformatf("head %0d lookup of host extent %0d sampled at head cycle %0d: %s 0x%010x", n, x,
                     request.cycle, lookup_name(status), response[37:0]));
    if (index == single_write_index) begin
      if (status == LK_RETRY && single_write_seen)
        fail($sformatf("head %0d lookup of host extent %0d answered RETRY after it was seen revoked", n, x));
      if (status == LK_NO_LEASE)
        single_write_seen = 1;
    end
    if (status == LK_RETRY) begin
      if (transient[index] == 0 && hcycle[n] > retry_until[index])
        fail($sformatf("head %0d lookup of host extent %0d answered RETRY with no write in progress", n, x));
      return;
    end

    // the head's time copy lags the core's by the crossing and one tick
    time_low = model.time_low(request.core_at - 12 - TICK_CYCLES);
    time_high = model.time_high(core_cycle);
    matched = 0;
    for (int i = 0; i < versions[index].size() && !matched; i++) begin
      status_low = model.lookup_status(n, address, write, versions[index][i], time_low, device_low);
      status_high = model.lookup_status(n, address, write, versions[index][i], time_high, device_high);
      if ((status == status_low && (status != LK_OK || response[37:0] == device_low)) ||
          (status == status_high && (status != LK_OK || response[37:0] == device_high))) begin
        matched = 1;
        for (int k = 0; k < i; k++)
          void'(versions[index].pop_front());
      end
    end
    if (!matched)
      fail($sformatf("head %0d lookup %s of 0x%012x (host extent %0d) answered %s 0x%010x; lease states%s, time %0d..%0d, guard %0d",
                     n, write ? "write" : "read", address, x, lookup_name(status), response[37:0],
                     describe_versions(n, request.data), time_low, time_high, model.guard));
    if (status == LK_OK)
      lookups_ok[n]++;
    if (matched && status == LK_OK && write && n == host_write_head && x == host_write_extent) begin
      memory.host_write(longint'(response[37:5]), {random64(), random64(), random64(), random64()},
                        memory.cycle + host_write_cycles);
      host_write_head = -1;
    end
  endfunction

  function automatic void notice_arrived(int n, logic [31:0] data);
    int tag;
    int x;
    int kind;
    int found;
    tag = int'(data[23:0]);
    x = int'(data[30:24]);
    kind = int'(data[31]);
    notices_received[n]++;
    if (trace_heads)
      note($sformatf("head %0d notice 0x%08x taken", n, data));
    received_tags[n].push_back(tag);
    if (tags_restarted[n] && tag != 0 && !notices_may_drop[n])
      fail($sformatf("head %0d first notice after the core reset carries tag %0d, expected 0", n, tag));
    tags_restarted[n] = 0;
    if (last_tag[n] >= 0 && tag <= last_tag[n])
      fail($sformatf("head %0d notice tag %0d after tag %0d", n, tag, last_tag[n]));
    if (tags_strict[n] && tag != last_tag[n] + 1)
      fail($sformatf("head %0d notice tag %0d, expected %0d", n, tag, last_tag[n] + 1));
    last_tag[n] = tag;
    found = -1;
    foreach (notice_expected[n][i]) begin
      if (found < 0 && notice_expected[n][i].kind == kind && notice_expected[n][i].extent == x)
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("head %0d unexpected %s notice for host extent %0d, tag %0d (replayed or duplicated)",
                     n, kind ? "grant" : "revoke", x, tag));
      return;
    end
    for (int i = 0; i < found; i++)
      if (notice_expected[n][i].command == notice_expected[n][found].command &&
          !notice_expected[n][i].optional)
        fail($sformatf("head %0d %s notice for host extent %0d came before the %s notice for %0d", n,
                       kind ? "grant" : "revoke", x, notice_expected[n][i].kind ? "grant" : "revoke",
                       notice_expected[n][i].extent));
    if (kind == 0) begin
      revoke_tag_of[notice_expected[n][found].command * 4 + n] = tag;
      revoke_cycle_of[notice_expected[n][found].command * 4 + n] = core_cycle;
      tracker_revoke_seen(n, x);
      if (ack_auto[n])
        ack_queue[n].push_back('{tag, hcycle[n] + random_range(1, ack_delay_max)});
    end
    notice_expected[n].delete(found);
  endfunction

  // at a reset of the queue, only notices of commands still open may come
  function automatic void notices_reset(int n, bit keep_open);
    notice_t kept [$];
    foreach (notice_expected[n][i]) begin
      if (keep_open && command_open[notice_expected[n][i].command]) begin
        kept.push_back(notice_expected[n][i]);
        kept[$].optional = 1;
      end
    end
    notice_expected[n] = kept;
    if (!keep_open)
      last_tag[n] = -1;
    tags_strict[n] = 0;
  endfunction

  function automatic void expect_notice(int n, int kind, int x, int command, bit optional);
    notice_expected[n].push_back('{kind, x, command, optional});
  endfunction

  task automatic head_edge(int n);
    logic rsp_valid;
    logic [63:0] rsp_data;
    request_t request;
    bit have;

    hcycle[n]++;
    rsp_valid = h_rsp_valid[n];
    rsp_data = h_rsp_data[n];

    if (!rst_h_n[n]) begin
      if ((rsp_valid || h_rvk_valid[n] || h_ack_ready[n]) && $realtime > head_assert_time[n])
        fail($sformatf("head %0d port active in reset (rsp %0d rvk %0d ack_ready %0d)", n, rsp_valid,
                       h_rvk_valid[n], h_ack_ready[n]));
      pending[n].delete();
      previous_rvk_valid[n] = 0;
    end else begin
      if (head_release_seen[n] && head_release_cycle[n] < 0) begin
        head_release_cycle[n] = hcycle[n];
        not_ready_deadline_head[n] = hcycle[n] + 48;
      end

      // lookup response, exactly five cycles after its request
      have = 0;
      while (pending[n].size() > 0 && pending[n][0].cycle < hcycle[n] - 5)
        void'(pending[n].pop_front());
      if (pending[n].size() > 0 && pending[n][0].cycle == hcycle[n] - 5) begin
        request = pending[n].pop_front();
        have = 1;
      end
      if (have) begin
        if (rsp_valid) begin
          if (max_latency < 5)
            max_latency = 5;
          check_lookup(n, request, rsp_data);
        end else if (request.mandatory) begin
          fail($sformatf("head %0d lookup sampled at head cycle %0d got no response in cycle %0d", n,
                         request.cycle, hcycle[n]));
        end
      end else if (rsp_valid) begin
        if (pending[n].size() > 0 && hcycle[n] - pending[n][0].cycle > max_latency)
          max_latency = int'(hcycle[n] - pending[n][0].cycle);
        fail($sformatf("head %0d lookup response in head cycle %0d without a request five cycles before",
                       n, hcycle[n]));
      end
      if (!rsp_valid && rsp_data != 64'd0)
        fail($sformatf("head %0d rsp_data 0x%016x while rsp_valid is low", n, rsp_data));

      // request sampled at this edge
      if (h_req_valid[n]) begin
        request.data = h_req_data[n];
        request.cycle = hcycle[n];
        request.mandatory = head_release_cycle[n] < 0 || hcycle[n] - head_release_cycle[n] >= 4;
        request.epoch = core_epoch;
        request.core_down = !rst_core_n && hcycle[n] > core_assert_hcycle[n] + 1;
        request.core_low = !rst_core_n;
        request.must_not_ready = rst_core_n && core_released && core_cycle < core_release_cycle + 100;
        request.settling = config_settling;
        request.core_at = core_cycle;
        pending[n].push_back(request);
      end

      // revocation channel
      if (!rst_core_n && $realtime > core_assert_time && (h_rvk_valid[n] || h_ack_ready[n]))
        fail($sformatf("head %0d notice or acknowledgment channel active while the core is in reset", n));
      if (!rst_core_n)
        previous_rvk_valid[n] = 0;
      if (previous_rvk_valid[n] && !previous_rvk_ready[n]) begin
        if (!h_rvk_valid[n] || h_rvk_data[n] != previous_rvk_data[n])
          fail($sformatf("head %0d notice changed or dropped before it was taken", n));
      end
      if (h_rvk_valid[n] && h_rvk_ready[n])
        notice_arrived(n, h_rvk_data[n]);
      previous_rvk_valid[n] = h_rvk_valid[n];
      previous_rvk_ready[n] = h_rvk_ready[n];
      previous_rvk_data[n] = h_rvk_data[n];

      // acknowledgment channel
      if (h_ack_valid[n] && h_ack_ready[n]) begin
        if (trace_heads)
          note($sformatf("head %0d acknowledgment 0x%08x taken", n, h_ack_data[n]));
        ack_cycle_of[(longint'(n) << 24) + longint'(h_ack_data[n][23:0])] = core_cycle;
        void'(ack_queue[n].pop_front());
      end
    end

    // drive the next cycle
    if (lookup_percent[n] > 0 && random_range(0, 99) < lookup_percent[n]) begin
      h_req_valid[n] <= 1'b1;
      h_req_data[n] <= make_request(n);
    end else begin
      h_req_valid[n] <= 1'b0;
      h_req_data[n] <= random64();
    end
    case (rvk_mode[n])
      RVK_READY: h_rvk_ready[n] <= 1'b1;
      RVK_RANDOM: h_rvk_ready[n] <= random_range(0, 99) < 50;
      default: h_rvk_ready[n] <= 1'b0;
    endcase
    if (ack_queue[n].size() > 0 && ack_queue[n][0].due <= hcycle[n]) begin
      h_ack_valid[n] <= 1'b1;
      h_ack_data[n] <= {8'(random32()), 24'(ack_queue[n][0].tag)};
    end else begin
      h_ack_valid[n] <= 1'b0;
      h_ack_data[n] <= random32();
    end
  endtask

  for (genvar n = 0; n < 4; n++) begin : head_agent
    always @(posedge clk_h[n])
      head_edge(n);

    always @(negedge rst_h_n[n]) begin
      head_assert_time[n] = $realtime;
      head_reset_cycles[n].push_back(core_cycle);
      pending[n].delete();
      notices_reset(n, 1);
      ack_queue[n].delete();
      not_ready_allowed[n] = 1;
      head_release_seen[n] = 0;
      #0.01;
      if (h_rsp_valid[n] || h_rvk_valid[n] || h_ack_ready[n])
        fail($sformatf("head %0d outputs still active just after its reset", n));
    end

    always @(posedge rst_h_n[n]) begin
      head_release_seen[n] = 1;
      head_release_cycle[n] = -1;
    end
  end

  //--------------------------------------------------------------------
  // Command port
  //--------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    bit last;
  } beat_t;

  typedef struct {
    int opcode;
    int id;
    int slot;
    int status;
    bit has_data;
    logic [63:0] data;
    longint cycle;
    longint last_cycle;
  } response_t;

  beat_t tx_queue [$];
  longint tx_pushed;
  longint tx_done;
  longint tx_done_cycle;
  realtime tx_done_time;
  int tx_gap_percent;
  int rx_ready_percent;
  response_t responses [$];
  int immediate_ids [$];
  longint packets_answered;
  bit rx_in_packet;
  response_t rx_packet;
  logic previous_out_valid;
  logic previous_out_ready;
  logic [64:0] previous_out;
  int id_next;
  bit id_busy [256];

  // command port and memory port events in one process, so that their
  // cycles compare exactly
  longint monitored_copies;
  bit in_ready_seen;
  longint in_ready_cycle;
  longint in_first_taken_cycle;
  longint in_first_valid_cycle;
  longint release_edge_cycle;

  // handshakes of one read beat and of the first error write response
  longint timed_beat;
  longint timed_beat_cycle;
  longint error_response_cycle;

  function automatic bit is_read_opcode(int opcode);
    return opcode == OP_CFG_READ || opcode == OP_LEASE_READ || opcode == OP_OWNER_READ || opcode == OP_STATUS;
  endfunction

  function automatic bit is_slot_opcode(int opcode);
    return opcode == OP_REMAP || opcode == OP_REVOKE;
  endfunction

  function automatic void response_complete(response_t packet);
    int found;
    packet.last_cycle = core_cycle;
    packets_answered++;
    if (packet.status != ST_RESET_DISCARD && !is_slot_opcode(packet.opcode)) begin
      if (immediate_ids.size() == 0)
        fail($sformatf("response to id %0d opcode 0x%02x that was not sent", packet.id, packet.opcode));
      else if (immediate_ids[0] != packet.id) begin
        fail($sformatf("response to id %0d (opcode 0x%02x, %s) came before the response to id %0d", packet.id,
                       packet.opcode, status_name(packet.status), immediate_ids[0]));
        // skip the missing ones so that one loss is reported once
        found = -1;
        foreach (immediate_ids[i])
          if (found < 0 && immediate_ids[i] == packet.id)
            found = i;
        for (int k = 0; k <= found; k++)
          void'(immediate_ids.pop_front());
      end else begin
        void'(immediate_ids.pop_front());
      end
    end
    responses.push_back(packet);
  endfunction

  always @(posedge clk_core) begin
    logic [63:0] data;
    if (!rst_core_n && $realtime > core_assert_time) begin
      if (cmd_in_ready || cmd_out_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid ||
          m_axi_rready || m_axi_bready)
        fail($sformatf("core port active in reset: cmd_in_ready %0d cmd_out_valid %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                       cmd_in_ready, cmd_out_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                       m_axi_bready));
    end
    if (!rst_core_n) begin
      rx_in_packet = 0;
      previous_out_valid = 0;
      in_ready_seen = 0;
      in_first_taken_cycle = -1;
      in_first_valid_cycle = -1;
      release_edge_cycle = -1;
    end else begin
      // read beats and write responses, for the error log
      if (model != null) begin
        model.check_beats(core_cycle);
        if (memory.copies != monitored_copies) begin
          monitored_copies = memory.copies;
          model.copy_begin();
        end
        if (m_axi_rvalid && m_axi_rready)
          model.read_beat(core_cycle, 38'(memory.r_beat_q) << 5, m_axi_rresp, m_axi_rdata, m_axi_ruser);
        if (m_axi_bvalid && m_axi_bready)
          model.write_response(core_cycle, m_axi_bresp);
        if (m_axi_rvalid && m_axi_rready && memory.r_beat_q == timed_beat)
          timed_beat_cycle = core_cycle;
        if (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00 && error_response_cycle < 0)
          error_response_cycle = core_cycle;
      end

      // first edges after a core reset
      if (release_edge_cycle < 0)
        release_edge_cycle = core_cycle;
      if (cmd_in_valid && in_first_valid_cycle < 0)
        in_first_valid_cycle = core_cycle;
      if (cmd_in_ready && !in_ready_seen) begin
        in_ready_seen = 1;
        in_ready_cycle = core_cycle;
      end
      if (cmd_in_valid && cmd_in_ready && in_first_taken_cycle < 0)
        in_first_taken_cycle = core_cycle;

      // input beats
      if (cmd_in_valid && cmd_in_ready) begin
        void'(tx_queue.pop_front());
        tx_done++;
        tx_done_cycle = core_cycle;
        tx_done_time = $realtime;
      end

      // output beats
      if (previous_out_valid && !previous_out_ready) begin
        if (!cmd_out_valid || {cmd_out_last, cmd_out_data} != previous_out)
          fail("response beat changed or dropped before it was taken");
      end
      if (cmd_out_valid && cmd_out_ready) begin
        data = cmd_out_data;
        if (!rx_in_packet) begin
          rx_packet.opcode = int'(data[63:56]);
          rx_packet.id = int'(data[55:48]);
          rx_packet.slot = int'(data[11:8]);
          rx_packet.status = int'(data[7:0]);
          rx_packet.has_data = 0;
          rx_packet.data = 64'd0;
          rx_packet.cycle = core_cycle;
          if (data[47:12] != 36'd0)
            fail($sformatf("response header 0x%016x has bits set outside its fields", data));
          if (!is_slot_opcode(rx_packet.opcode) && rx_packet.slot != 0 &&
              rx_packet.status != ST_RESET_DISCARD)
            fail($sformatf("response header 0x%016x names a slot", data));
          if (is_read_opcode(rx_packet.opcode) && rx_packet.status == ST_OK) begin
            if (cmd_out_last)
              fail($sformatf("read response 0x%016x without its data beat", data));
            else
              rx_in_packet = 1;
          end else begin
            if (!cmd_out_last)
              fail($sformatf("response 0x%016x without last", data));
            response_complete(rx_packet);
          end
        end else begin
          rx_packet.has_data = 1;
          rx_packet.data = data;
          if (!cmd_out_last)
            fail("read response data beat without last");
          rx_in_packet = 0;
          response_complete(rx_packet);
        end
      end
      previous_out_valid = cmd_out_valid;
      previous_out_ready = cmd_out_ready;
      previous_out = {cmd_out_last, cmd_out_data};
    end

    // drive the next cycle
    if (tx_queue.size() > 0 && (cmd_in_valid || tx_gap_percent == 0 || random_range(0, 99) >= tx_gap_percent)) begin
      cmd_in_valid <= 1'b1;
      cmd_in_data <= tx_queue[0].data;
      cmd_in_last <= tx_queue[0].last;
    end else begin
      cmd_in_valid <= 1'b0;
      cmd_in_data <= random64();
      cmd_in_last <= 1'(random32());
    end
    cmd_out_ready <= rx_ready_percent >= 100 || random_range(0, 99) < rx_ready_percent;
  end

  always @(negedge rst_core_n) begin
    core_assert_time = $realtime;
    if (model != null) begin
      core_epoch++;
      core_released = 0;
      model.reset(core_cycle);
      tracker_reset();
      immediate_ids.delete();
      for (int n = 0; n < 4; n++) begin
        core_assert_hcycle[n] = hcycle[n];
        not_ready_allowed[n] = 1;
        notices_reset(n, 0);
        tags_restarted[n] = 1;
        ack_queue[n].delete();
      end
      #0.01;
      if (cmd_in_ready || cmd_out_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid ||
          m_axi_rready || m_axi_bready || h_rvk_valid != 4'd0 || h_ack_ready != 4'd0)
        fail("core outputs or head channels still active just after the core reset");
    end
  end

  always @(posedge rst_core_n) begin
    if (model != null) begin
      core_released = 1;
      core_release_cycle = core_cycle;
      model.reset(core_cycle);
    end
  end

  always @(posedge clk_core) begin
    if (config_settling && core_cycle > config_settle_until)
      config_settling = 0;
  end

  function automatic int allocate_id();
    int id;
    for (int tries = 0; tries < 256; tries++) begin
      id = id_next;
      id_next = (id_next + 1) % 256;
      if (!id_busy[id])
        return id;
    end
    fail("no free packet id");
    return 0;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_head(int n, int cycles);
    repeat (cycles) @(posedge clk_h[n]);
  endtask

  // sends a packet; returns the core cycle in which its last beat was taken
  task automatic send_packet(input logic [63:0] beats [$], input int last_at, input bit ordered,
                             input int id, output longint accepted);
    longint target;
    if (ordered)
      immediate_ids.push_back(id);
    foreach (beats[i])
      tx_queue.push_back('{beats[i], i == last_at});
    tx_pushed += beats.size();
    target = tx_pushed;
    while (tx_done < target)
      @(posedge clk_core);
    accepted = tx_done_cycle;
  endtask

  task automatic wait_response(input int id, output response_t packet, input longint timeout_cycles);
    longint start;
    bit found;
    start = core_cycle;
    found = 0;
    while (!found) begin
      foreach (responses[i]) begin
        if (!found && responses[i].id == id && responses[i].status != ST_RESET_DISCARD) begin
          packet = responses[i];
          responses.delete(i);
          found = 1;
        end
      end
      if (!found) begin
        if (core_cycle - start > timeout_cycles) begin
          fail($sformatf("no response to packet id %0d within %0d core cycles; %s", id, timeout_cycles,
                         memory.describe()));
          // nothing after a lost response can be judged
          finish_run();
          packet.status = -1;
          packet.opcode = -1;
          packet.has_data = 0;
          return;
        end
        @(posedge clk_core);
      end
    end
  endtask

  task automatic wait_discard(input longint timeout_cycles);
    longint start;
    bit found;
    start = core_cycle;
    found = 0;
    while (!found) begin
      foreach (responses[i]) begin
        if (!found && responses[i].status == ST_RESET_DISCARD) begin
          responses.delete(i);
          found = 1;
        end
      end
      if (!found) begin
        if (core_cycle - start > timeout_cycles) begin
          fail("no RESET_DISCARD response after the core reset");
          return;
        end
        @(posedge clk_core);
      end
    end
  endtask

  function automatic void check_no_responses(string where);
    foreach (responses[i])
      fail($sformatf("%s: unclaimed response opcode 0x%02x id %0d status %s", where, responses[i].opcode,
                     responses[i].id, status_name(responses[i].status)));
    responses.delete();
  endfunction

  `include "rme_tb_commands.svh"
  `include "rme_tb_tests.svh"

  //--------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------
  initial begin
    real period_argument;
    errors = 0;
    first_error = "";
    core_cycle = 0;
    core_epoch = 0;
    core_released = 0;
    core_release_cycle = 0;
    lookups_checked = 0;
    packets_answered = 0;
    max_latency = 0;
    tx_pushed = 0;
    tx_done = 0;
    tx_done_cycle = 0;
    tx_done_time = 0;
    tx_gap_percent = 0;
    rx_ready_percent = 100;
    rx_in_packet = 0;
    previous_out_valid = 0;
    id_next = 1;
    monitored_copies = 0;
    in_ready_seen = 0;
    in_first_taken_cycle = -1;
    in_first_valid_cycle = -1;
    release_edge_cycle = -1;
    timed_beat = -1;
    timed_beat_cycle = -1;
    error_response_cycle = -1;
    config_settling = 0;
    config_settle_until = 0;
    lookup_out_of_window_percent = 8;
    lookup_write_percent = 40;
    ack_delay_max = 24;
    slots = 0;
    for (int i = 0; i < 256; i++) begin
      id_busy[i] = 0;
      command_open[i] = 0;
    end
    for (int i = 0; i < 512; i++)
      seen_status[i] = 0;
    for (int n = 0; n < 4; n++) begin
      hcycle[n] = 0;
      head_release_cycle[n] = -1;
      head_release_seen[n] = 0;
      not_ready_allowed[n] = 1;
      not_ready_deadline_head[n] = 0;
      core_assert_hcycle[n] = 0;
      lookup_percent[n] = 0;
      lookup_fixed[n] = -1;
      rvk_mode[n] = RVK_READY;
      ack_auto[n] = 1;
      last_tag[n] = -1;
      tags_strict[n] = 1;
      tags_restarted[n] = 0;
      notices_received[n] = 0;
      lookups_ok[n] = 0;
      previous_rvk_valid[n] = 0;
      previous_rvk_ready[n] = 0;
      h_req_valid[n] = 1'b0;
      h_req_data[n] = 64'd0;
      h_rvk_ready[n] = 1'b0;
      h_ack_valid[n] = 1'b0;
      h_ack_data[n] = 32'd0;
    end
    cmd_in_valid = 1'b0;
    cmd_in_data = 64'd0;
    cmd_in_last = 1'b0;
    cmd_out_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    // the resets fall just after time zero, so that they act on any start state
    rst_core_n = 1'b1;
    rst_h_n = 4'b1111;
    core_assert_time = 0;
    for (int n = 0; n < 4; n++)
      head_assert_time[n] = 0;

    $timeformat(-9, 3, " ns", 0);
    trace_heads = $test$plusargs("trace_heads");
    if (!$value$plusargs("trace_extent=%d", trace_extent))
      trace_extent = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lookup";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_period = 1.176;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    head_period = 1.25;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    head_phase[0] = 0.13;
    head_phase[1] = 0.41;
    head_phase[2] = 0.77;
    head_phase[3] = 1.02;
    if (seed != 1)
      for (int n = 0; n < 4; n++)
        head_phase[n] = real'(random_range(0, 1249)) / 1000.0;
    memory.salt = 64'h5EED_0000_0000_0000 ^ 64'(seed);
    model = new(0);
    tracker_reset();
    watchdog_ns = 200000;

    note($sformatf("run %s, seed %0d, clk_core %.3f ns, heads %.3f ns", test_name, seed, core_period,
                   head_period));
    run_test();
    finish_run();
  end

  initial begin
    int trace_cycles;
    if ($value$plusargs("trace_memory=%d", trace_cycles))
      forever begin
        wait_core(trace_cycles);
        note(memory.describe());
      end
  end

  initial begin
    #1000;
    while ($realtime < real'(watchdog_ns))
      #1000;
    fail($sformatf("watchdog: run %s did not end within %0d ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
