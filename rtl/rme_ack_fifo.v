// Acknowledgment FIFO of one head, four entries of flops from head to core.
// The port register takes each transfer and writes it into the FIFO in the
// next cycle. ack_ready is a registered credit check that leaves room for the
// beat in the port register and one more, so no second skid entry is needed.
// The core side pops a tag in every cycle in which the synchronized write
// pointer shows one.
module rme_ack_fifo (
  input clk_head,
  input head_side_rst_n,
  input ack_valid,
  output ack_ready,
  input [23:0] ack_data,
  input clk_core,
  input core_side_rst_n,
  output ack_tag_valid,
  output [23:0] ack_tag
);

  // head side
  reg port_valid;
  reg [23:0] port_data;
  reg ready;
  reg [2:0] write_pointer;
  reg [2:0] write_gray;
  reg [23:0] entry [0:3];
  wire [2:0] read_gray_head;
  wire [2:0] read_pointer_head;
  wire [2:0] write_pointer_next;
  wire [2:0] used;
  wire [2:0] committed;

  // core side
  reg [2:0] read_pointer;
  reg [2:0] read_gray;
  reg tag_valid;
  reg [23:0] tag;
  wire [2:0] write_gray_core;
  wire [2:0] write_pointer_core;
  wire [2:0] read_pointer_next;
  wire not_empty;

  // head side: port register and FIFO write
  always @(posedge clk_head) begin
    if (!head_side_rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= ack_valid && ready;
  end

  always @(posedge clk_head) begin
    if (ready)
      port_data <= ack_data;
  end

  assign write_pointer_next = write_pointer + {2'd0, port_valid};

  always @(posedge clk_head) begin
    if (!head_side_rst_n) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always @(posedge clk_head) begin
    if (port_valid)
      entry[write_pointer[1:0]] <= port_data;
  end

  // head side: credits
  rme_sync #(
    .WIDTH(3),
    .STAGES(3)
  ) u_read_ptr_sync (
    .clk(clk_head),
    .rst_n(head_side_rst_n),
    .d(read_gray),
    .q(read_gray_head)
  );

  rme_gray_to_binary #(
    .WIDTH(3)
  ) u_read_ptr_binary (
    .gray(read_gray_head),
    .binary(read_pointer_head)
  );

  // Counts a transfer in this cycle whenever ready is high, whether or not
  // one comes, to keep ack_valid out of the ready logic.
  assign used = write_pointer - read_pointer_head;
  assign committed = used + {2'd0, port_valid} + {2'd0, ready};

  always @(posedge clk_head) begin
    if (!head_side_rst_n)
      ready <= 1'b0;
    else
      ready <= (committed <= 3'd3);
  end

  assign ack_ready = ready && head_side_rst_n;

  // core side: pop
  rme_sync #(
    .WIDTH(3),
    .STAGES(3)
  ) u_write_ptr_sync (
    .clk(clk_core),
    .rst_n(core_side_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  rme_gray_to_binary #(
    .WIDTH(3)
  ) u_write_ptr_binary (
    .gray(write_gray_core),
    .binary(write_pointer_core)
  );

  assign not_empty = write_pointer_core != read_pointer;
  assign read_pointer_next = read_pointer + {2'd0, not_empty};

  always @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
      tag_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      tag_valid <= not_empty;
    end
  end

  // FIFO words are stable by the time the synchronized pointer shows them.
  always @(posedge clk_core) begin
    if (not_empty)
      tag <= entry[read_pointer[1:0]];
  end

  assign ack_tag_valid = tag_valid;
  assign ack_tag = tag;

endmodule
