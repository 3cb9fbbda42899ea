// Data path of one 128-bit half of the copy engine, placed above its own AXI4 pins.
// Read data is registered at the port, checked and corrected per 64-bit word, and offered to the
// copy buffers of this half. On the write side a beat read from a buffer lands in one of three
// slots, and the slot chosen by the control gets fresh check bits on its way into the port registers.
module rme_copy_lane (
  input          clk,

  // read data port
  input  [127:0] read_data,
  input  [15:0]  read_check,

  // ring write
  output [127:0] fill_data,
  output [1:0]   corrected,
  output [1:0]   uncorrectable,

  // ring read
  input  [127:0] buffer0_data,
  input  [127:0] buffer1_data,
  input          drain_side,
  input  [2:0]   slot_load,
  input  [2:0]   slot_select,

  // write data port
  input          write_load,
  output [127:0] write_data,
  output [15:0]  write_check
);

  // port registers
  reg [127:0] port_data;
  reg [15:0]  port_check;

  always @(posedge clk) begin
    port_data <= read_data;
    port_check <= read_check;
  end

  // check and correction
  rme_secded_check u_check0 (
    .clk       (clk),
    .data      (port_data[63:0]),
    .check     (port_check[7:0]),
    .corrected (fill_data[63:0]),
    .single    (corrected[0]),
    .double    (uncorrectable[0])
  );

  rme_secded_check u_check1 (
    .clk       (clk),
    .data      (port_data[127:64]),
    .check     (port_check[15:8]),
    .corrected (fill_data[127:64]),
    .single    (corrected[1]),
    .double    (uncorrectable[1])
  );

  // drain slots
  wire [127:0] drain_data = drain_side ? buffer1_data : buffer0_data;

  reg [127:0] slot0;
  reg [127:0] slot1;
  reg [127:0] slot2;

  always @(posedge clk) begin
    if (slot_load[0])
      slot0 <= drain_data;
    if (slot_load[1])
      slot1 <= drain_data;
    if (slot_load[2])
      slot2 <= drain_data;
  end

  wire [127:0] slot_data = ({128{slot_select[0]}} & slot0) | ({128{slot_select[1]}} & slot1) | ({128{slot_select[2]}} & slot2);

  // check bits for the write beat
  wire [15:0] slot_check;

  rme_secded_encode u_encode0 (
    .data  (slot_data[63:0]),
    .check (slot_check[7:0])
  );

  rme_secded_encode u_encode1 (
    .data  (slot_data[127:64]),
    .check (slot_check[15:8])
  );

  // write data port registers, loaded straight from wready
  reg [127:0] write_data_q;
  reg [15:0]  write_check_q;

  always @(posedge clk) begin
    if (write_load) begin
      write_data_q <= slot_data;
      write_check_q <= slot_check;
    end
  end

  assign write_data = write_data_q;
  assign write_check = write_check_q;

endmodule
