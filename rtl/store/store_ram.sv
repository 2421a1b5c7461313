// Simple dual-port block RAM with a registered read
module store_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8192
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= mem[rd_addr];
  end
endmodule

// Block RAM split by depth into banks that a clear writes all at once, so clearing
// takes DEPTH / BANKS cycles. A clear write wins over a normal write in its cycle.
module store_ram_banked #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8192,
  parameter int BANKS = 8
) (
  input  logic                           clk,
  input  logic                           wr_en,
  input  logic [$clog2(DEPTH)-1:0]       wr_addr,
  input  logic [WIDTH-1:0]               wr_data,
  input  logic                           clear_en,
  input  logic [$clog2(DEPTH/BANKS)-1:0] clear_addr,
  input  logic [WIDTH-1:0]               clear_data,
  input  logic                           rd_en,
  input  logic [$clog2(DEPTH)-1:0]       rd_addr,
  output logic [WIDTH-1:0]               rd_data
);
  localparam int LOW = $clog2(DEPTH / BANKS);
  localparam int TOP = $clog2(DEPTH);

  logic [WIDTH-1:0]   bank_data [BANKS];
  logic [TOP-LOW-1:0] read_bank;
  logic [LOW-1:0]     write_addr;
  logic [WIDTH-1:0]   write_data;

  assign write_addr = clear_en ? clear_addr : wr_addr[LOW-1:0];
  assign write_data = clear_en ? clear_data : wr_data;

  // Each bank has one write port and its own read register, so that it maps onto
  // block RAM. A read register written into the bank_data array made Yosys take the
  // array for a memory and the bank for an asynchronous read in LUT RAM.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [WIDTH-1:0] mem [DEPTH / BANKS];
    logic             write;
    logic [WIDTH-1:0] read_data;

    assign write = clear_en || (wr_en && wr_addr[TOP-1:LOW] == (TOP-LOW)'(bank));

    always_ff @(posedge clk) begin
      if (write) mem[write_addr] <= write_data;
      if (rd_en) read_data <= mem[rd_addr[LOW-1:0]];
    end

    assign bank_data[bank] = read_data;
  end

  always_ff @(posedge clk) begin
    if (rd_en) read_bank <= rd_addr[TOP-1:LOW];
  end

  assign rd_data = bank_data[read_bank];
endmodule
