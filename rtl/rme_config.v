// Configuration registers and event counters. The decoder presents a register
// address and value; we tell it whether the write is legal and which lock it
// needs, and apply it one cycle after its write pulse through a registered,
// per-register strobe. Reads are a plain multiplexer that the decoder registers.
module rme_config #(
  parameter SLOTS = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  // decoder access
  input  [15:0]  address,
  input  [47:0]  write_value,
  input          write,
  output         write_bad,
  output         write_needs_unlock,
  output         write_needs_idle,
  output [47:0]  read_value,
  output         read_bad,

  // time base
  input  [47:0]  time_now,
  output         time_set,

  // static configuration
  output [4:0]   extent_shift,
  output [31:0]  guard,
  output         guard_set,
  output [7:0]   burst_beats,
  output [191:0] window_base,

  // events
  input  [2:0]   ecc_corrected,
  input  [7:0]   notices_dropped,
  input  [3:0]   acks_unmatched
);

  localparam [15:0] ADDRESS_ID = 16'h0000;
  localparam [15:0] ADDRESS_EXTENT_SHIFT = 16'h0001;
  localparam [15:0] ADDRESS_GUARD = 16'h0002;
  localparam [15:0] ADDRESS_BURST_BEATS = 16'h0003;
  localparam [15:0] ADDRESS_TIME = 16'h0004;
  localparam [15:0] ADDRESS_ECC_CORRECTED = 16'h0020;

  localparam integer SLOT_COUNT_VALUE = SLOTS;
  localparam [7:0] SLOT_COUNT = SLOT_COUNT_VALUE[7:0];
  localparam [31:0] ID_VALUE = {24'h524D02, SLOT_COUNT};

  // address decode
  wire is_id;
  wire is_extent_shift;
  wire is_guard;
  wire is_burst_beats;
  wire is_time;
  wire is_window;
  wire is_ecc;
  wire is_dropped;
  wire is_unmatched;

  assign is_id = (address == ADDRESS_ID);
  assign is_extent_shift = (address == ADDRESS_EXTENT_SHIFT);
  assign is_guard = (address == ADDRESS_GUARD);
  assign is_burst_beats = (address == ADDRESS_BURST_BEATS);
  assign is_time = (address == ADDRESS_TIME);
  assign is_window = (address[15:2] == 14'h0004);
  assign is_ecc = (address == ADDRESS_ECC_CORRECTED);
  assign is_dropped = (address[15:2] == 14'h000C);
  assign is_unmatched = (address[15:2] == 14'h000D);

  // write checks
  wire shift_in_range;
  wire burst_power_of_two;

  assign shift_in_range = (write_value[4:0] >= 5'd16) && (write_value[4:0] <= 5'd28);
  assign burst_power_of_two = (write_value[7:0] != 8'd0) && ((write_value[7:0] & (write_value[7:0] - 8'd1)) == 8'd0);

  assign write_bad = !(is_guard || is_time || is_window
                       || (is_extent_shift && shift_in_range)
                       || (is_burst_beats && burst_power_of_two));
  assign write_needs_unlock = is_extent_shift || is_guard || is_time || is_window;
  assign write_needs_idle = is_burst_beats;

  // registered write strobes
  reg        strobe_extent_shift;
  reg        strobe_guard;
  reg        strobe_burst_beats;
  reg        strobe_time;
  reg [3:0]  strobe_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      strobe_extent_shift <= 1'b0;
      strobe_guard <= 1'b0;
      strobe_burst_beats <= 1'b0;
      strobe_time <= 1'b0;
      strobe_window <= 4'd0;
    end else begin
      strobe_extent_shift <= write && is_extent_shift;
      strobe_guard <= write && is_guard;
      strobe_burst_beats <= write && is_burst_beats;
      strobe_time <= write && is_time;
      strobe_window[0] <= write && is_window && (address[1:0] == 2'd0);
      strobe_window[1] <= write && is_window && (address[1:0] == 2'd1);
      strobe_window[2] <= write && is_window && (address[1:0] == 2'd2);
      strobe_window[3] <= write && is_window && (address[1:0] == 2'd3);
    end
  end

  assign time_set = strobe_time;
  assign guard_set = strobe_guard;

  // small registers
  reg [4:0] extent_shift_r;
  reg [7:0] burst_beats_r;

  always @(posedge clk) begin
    if (!rst_n) begin
      extent_shift_r <= 5'd16;
      burst_beats_r <= 8'd16;
    end else begin
      if (strobe_extent_shift)
        extent_shift_r <= write_value[4:0];
      if (strobe_burst_beats)
        burst_beats_r <= write_value[7:0];
    end
  end

  // Guard and windows load rarely, so they sit behind clock gates. The gate
  // stays open during reset so that the reset value gets in.
  wire guard_clk;
  reg [31:0] guard_r;

  rme_clock_gate u_gate_guard (
    .clk(clk),
    .enable(strobe_guard | !rst_n),
    .scan_en(scan_en),
    .gclk(guard_clk)
  );

  always @(posedge guard_clk) begin
    if (!rst_n)
      guard_r <= 32'd0;
    else
      guard_r <= write_value[31:0];
  end

  genvar head;
  generate
    for (head = 0; head < 4; head = head + 1) begin : window
      wire window_clk;
      reg [47:0] base;

      rme_clock_gate u_gate_window (
        .clk(clk),
        .enable(strobe_window[head] | !rst_n),
        .scan_en(scan_en),
        .gclk(window_clk)
      );

      always @(posedge window_clk) begin
        if (!rst_n)
          base <= 48'd0;
        else
          base <= write_value;
      end

      assign window_base[48*head +: 48] = base;
    end
  endgenerate

  assign extent_shift = extent_shift_r;
  assign guard = guard_r;
  assign burst_beats = burst_beats_r;

  // Saturating counters. Overflow is only possible within four of the top,
  // so it is found from the low bits there rather than from the carry out of
  // the whole adder.
  reg [31:0]  ecc_count;
  reg [127:0] dropped_count;
  reg [127:0] unmatched_count;

  wire [31:0] ecc_sum;
  wire [2:0]  ecc_low;

  assign ecc_sum = ecc_count + {29'd0, ecc_corrected};
  assign ecc_low = {1'b0, ecc_count[1:0]} + ecc_corrected;

  always @(posedge clk) begin
    if (!rst_n)
      ecc_count <= 32'd0;
    else if ((&ecc_count[31:2]) && (ecc_low > 3'd3))
      ecc_count <= 32'hFFFF_FFFF;
    else
      ecc_count <= ecc_sum;
  end

  generate
    for (head = 0; head < 4; head = head + 1) begin : counter
      wire [31:0] dropped;
      wire [31:0] unmatched;

      assign dropped = dropped_count[32*head +: 32];
      assign unmatched = unmatched_count[32*head +: 32];

      always @(posedge clk) begin
        if (!rst_n) begin
          dropped_count[32*head +: 32] <= 32'd0;
          unmatched_count[32*head +: 32] <= 32'd0;
        end else begin
          if ((&dropped[31:1]) && (dropped[0] || notices_dropped[2*head+1]))
            dropped_count[32*head +: 32] <= 32'hFFFF_FFFF;
          else
            dropped_count[32*head +: 32] <= dropped + {30'd0, notices_dropped[2*head +: 2]};
          if (!(&unmatched))
            unmatched_count[32*head +: 32] <= unmatched + {31'd0, acks_unmatched[head]};
        end
      end
    end
  endgenerate

  // read multiplexer
  reg [47:0] read_mux;

  always @(*) begin
    read_mux = 48'd0;
    if (is_id)
      read_mux = {16'd0, ID_VALUE};
    if (is_extent_shift)
      read_mux = {43'd0, extent_shift_r};
    if (is_guard)
      read_mux = {16'd0, guard_r};
    if (is_burst_beats)
      read_mux = {40'd0, burst_beats_r};
    if (is_time)
      read_mux = time_now;
    if (is_window)
      read_mux = window_base[48*address[1:0] +: 48];
    if (is_ecc)
      read_mux = {16'd0, ecc_count};
    if (is_dropped)
      read_mux = {16'd0, dropped_count[32*address[1:0] +: 32]};
    if (is_unmatched)
      read_mux = {16'd0, unmatched_count[32*address[1:0] +: 32]};
  end

  assign read_value = read_mux;
  assign read_bad = !(is_id || is_extent_shift || is_guard || is_burst_beats || is_time
                      || is_window || is_ecc || is_dropped || is_unmatched);

endmodule
