// Owner table, 1,024 entries of 32 bits in four 256 x 32 banks (bank = extent
// bits 9:8). After reset we write zero to every entry, then serve one access
// at a time for the slots and the decoder. An access takes four cycles: grant,
// macro access, read data into a register, and the done pulse with that data.
module rme_owner_table #(
  parameter CLIENTS = 9
) (
  input                     clk,
  input                     rst_n,
  input  [CLIENTS-1:0]      req,
  input  [CLIENTS-1:0]      we,
  input  [10*CLIENTS-1:0]   addr,
  input  [32*CLIENTS-1:0]   wdata,
  output [CLIENTS-1:0]      done,
  output [31:0]             rdata,
  output                    ready
);

  localparam PHASE_IDLE = 2'd0;
  localparam PHASE_ACCESS = 2'd1;
  localparam PHASE_DATA = 2'd2;
  localparam PHASE_FINISH = 2'd3;

  reg [1:0]         phase;
  reg               clearing;
  reg [7:0]         clear_addr;
  reg [CLIENTS-1:0] client;
  reg [3:0]         bank_ce;
  reg               bank_we;
  reg [7:0]         bank_addr;
  reg [31:0]        bank_wdata;
  reg [1:0]         read_bank;
  reg [31:0]        rdata_r;

  // fixed-priority pick, lowest client first
  wire [CLIENTS-1:0] pick;
  wire [9:0]         pick_addr;
  wire [31:0]        pick_wdata;
  wire               pick_we;

  assign pick = req & ~(req - {{(CLIENTS-1){1'b0}}, 1'b1});

  reg [9:0]  addr_mux;
  reg [31:0] wdata_mux;
  integer    index;

  always @(*) begin
    addr_mux = 10'd0;
    wdata_mux = 32'd0;
    for (index = 0; index < CLIENTS; index = index + 1) begin
      addr_mux = addr_mux | (addr[10*index +: 10] & {10{pick[index]}});
      wdata_mux = wdata_mux | (wdata[32*index +: 32] & {32{pick[index]}});
    end
  end

  assign pick_addr = addr_mux;
  assign pick_wdata = wdata_mux;
  assign pick_we = |(we & pick);

  // sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      client <= {CLIENTS{1'b0}};
      bank_ce <= 4'd0;
      bank_we <= 1'b0;
    end else if (clearing) begin
      bank_ce <= 4'b1111;
      bank_we <= 1'b1;
      clear_addr <= clear_addr + 8'd1;
      if (bank_ce[0] && bank_addr == 8'd255) begin
        clearing <= 1'b0;
        bank_ce <= 4'd0;
        bank_we <= 1'b0;
      end
    end else begin
      bank_ce <= 4'd0;
      case (phase)
        PHASE_IDLE: begin
          if (|req) begin
            phase <= PHASE_ACCESS;
            client <= pick;
            bank_ce <= 4'b0001 << pick_addr[9:8];
            bank_we <= pick_we;
          end
        end
        PHASE_ACCESS: begin
          phase <= PHASE_DATA;
        end
        PHASE_DATA: begin
          phase <= PHASE_FINISH;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // address and data registers of the macros
  always @(posedge clk) begin
    if (clearing) begin
      bank_addr <= clear_addr;
      bank_wdata <= 32'd0;
    end else if (phase == PHASE_IDLE) begin
      bank_addr <= pick_addr[7:0];
      bank_wdata <= pick_wdata;
      read_bank <= pick_addr[9:8];
    end
  end

  // banks
  wire [31:0] bank_rdata [0:3];

  rme_ram_256x32 u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  rme_ram_256x32 u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  rme_ram_256x32 u_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  rme_ram_256x32 u_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata[3])
  );

  // read data
  always @(posedge clk) begin
    if (phase == PHASE_DATA)
      rdata_r <= bank_rdata[read_bank];
  end

  assign done = (phase == PHASE_FINISH) ? client : {CLIENTS{1'b0}};
  assign rdata = rdata_r;
  assign ready = !clearing;

endmodule
