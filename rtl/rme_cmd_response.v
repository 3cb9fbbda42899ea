// Response path of the command port. Immediate responses from the decoder and
// completion responses from the slots are taken one at a time into a response
// register, the two sources in turn when both wait, and sent beat by beat
// through the port register, whose load enable is cmd_out_ready.
module rme_cmd_response #(
  parameter SLOTS = 8
) (
  input                  clk,
  input                  rst_n,

  input                  decoder_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Header bits 47:12 are zero in every response.
  input  [63:0]          decoder_header,
  input                  decoder_has_data,
  input  [63:0]          decoder_data,
  output                 decoder_taken,

  input  [SLOTS-1:0]     slot_valid,
  input  [64*SLOTS-1:0]  slot_header,
  /* verilator lint_on UNUSEDSIGNAL */
  output [SLOTS-1:0]     slot_taken,

  output                 cmd_out_valid,
  input                  cmd_out_ready,
  output [63:0]          cmd_out_data,
  output                 cmd_out_last
);

  reg        pending;
  reg        pending_beat;
  reg        pending_has_data;
  reg [27:0] pending_header;
  reg [63:0] pending_data;
  reg        slot_turn;

  reg        out_valid;
  reg [63:0] out_data;
  reg        out_last;

  // source choice
  wire [SLOTS-1:0] slot_pick;
  wire             take_decoder;
  wire             take_slot;

  assign slot_pick = slot_valid & ~(slot_valid - {{(SLOTS-1){1'b0}}, 1'b1});
  assign take_decoder = !pending && decoder_valid && !((|slot_valid) && slot_turn);
  assign take_slot = !pending && (|slot_valid) && !take_decoder;

  reg [63:0] slot_mux;
  integer    index;

  always @(*) begin
    slot_mux = 64'd0;
    for (index = 0; index < SLOTS; index = index + 1)
      slot_mux = slot_mux | (slot_header[64*index +: 64] & {64{slot_pick[index]}});
  end

  assign decoder_taken = take_decoder;
  assign slot_taken = take_slot ? slot_pick : {SLOTS{1'b0}};

  // port register
  wire out_load;
  wire send;

  assign out_load = cmd_out_ready || !out_valid;
  assign send = out_load && pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_beat <= 1'b0;
      slot_turn <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (take_decoder || take_slot) begin
        pending <= 1'b1;
        pending_beat <= 1'b0;
        slot_turn <= take_decoder;
      end else if (send) begin
        pending_beat <= 1'b1;
        if (pending_beat || !pending_has_data)
          pending <= 1'b0;
      end
      if (out_load)
        out_valid <= pending;
      if (send)
        out_last <= pending_beat || !pending_has_data;
    end
  end

  always @(posedge clk) begin
    if (take_decoder) begin
      pending_header <= {decoder_header[63:48], decoder_header[11:0]};
      pending_has_data <= decoder_has_data;
      pending_data <= decoder_data;
    end else if (take_slot) begin
      pending_header <= {slot_mux[63:48], slot_mux[11:0]};
      pending_has_data <= 1'b0;
    end
    if (send) begin
      out_data <= pending_beat ? pending_data : {pending_header[27:12], 36'd0, pending_header[11:0]};
    end
  end

  assign cmd_out_valid = out_valid && rst_n;
  assign cmd_out_data = out_data;
  assign cmd_out_last = out_last;

endmodule
