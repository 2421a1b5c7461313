// Behavioural I2C temperature and voltage monitor with eight 16-bit registers, for simulation only.
// The pointer stays where it was written, and reads and writes alternate high and low byte.
`timescale 1ns / 1ps

module i2c_device #(
  parameter logic [6:0] ADDRESS      = 7'h48,
  parameter realtime    STRETCH      = 2_000.0,  // SCL held low after the address of a read
  parameter int         REPORT_LIMIT = 10
) (
  inout wire scl,
  inout wire sda
);
  // Pointer 0 temperature, 1 configuration, 2 and 3 limits, 4 voltage, 5 current, 6 scratch, 7 identity
  localparam logic [7:0] READ_ONLY = 8'b1011_0001;
  logic [15:0] registers [8] = '{16'h1B40, 16'h0000, 16'h5000, 16'h0A00, 16'h0CE4, 16'h0123, 16'h0000, 16'h4850};

  // Statistics, read by testbenches
  int unsigned starts;
  int unsigned stops;
  int unsigned writes;
  int unsigned reads;

  typedef enum {IDLE, ADDRESS_BYTE, WRITE, READ} phase_t;
  phase_t      phase;
  logic [2:0]  pointer;
  logic [7:0]  shift;
  logic [7:0]  high_byte;
  int          edges;          // rising SCL edges in the current byte
  int          write_index;    // 0 pointer, 1 high byte, 2 low byte
  logic        low_half;
  logic        acknowledge;
  logic        master_ack;
  logic        sda_low, scl_low;

  assign sda = sda_low ? 1'b0 : 1'bz;
  assign scl = scl_low ? 1'b0 : 1'bz;

  initial begin
    phase   = IDLE;
    pointer = '0;
    sda_low = 1'b0;
    scl_low = 1'b0;
  end

  // START, repeated START and STOP
  always @(negedge sda) begin
    if (scl === 1'b1) begin
      starts++;
      phase = ADDRESS_BYTE;
      edges = 0;
      sda_low = 1'b0;
    end
  end

  always @(posedge sda) begin
    if (scl === 1'b1 && !sda_low) begin
      stops++;
      phase = IDLE;
    end
  end

  always @(posedge scl) begin
    if (phase != IDLE) begin
      if (edges < 8) shift = {shift[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
      else master_ack = sda === 1'b0;
      edges++;
    end
  end

  always @(negedge scl) begin
    if (phase != IDLE) begin
      if (edges == 8) begin
        // Byte in: acknowledge it, or release SDA for the master's acknowledge
        unique case (phase)
          ADDRESS_BYTE: begin
            acknowledge = shift[7:1] == ADDRESS;
            if (acknowledge) begin
              write_index = 0;
              low_half    = 1'b0;
            end
          end
          WRITE: begin
            if (write_index == 0) begin
              acknowledge = 1'b1;
            end else begin
              acknowledge = !READ_ONLY[pointer];
            end
          end
          default: acknowledge = 1'b0;
        endcase
        sda_low = acknowledge;
      end else if (edges == 9) begin
        edges = 0;
        sda_low = 1'b0;
        unique case (phase)
          ADDRESS_BYTE: begin
            if (!acknowledge) begin
              phase = IDLE;
            end else if (shift[0]) begin
              phase = READ;
              reads++;
              scl_low = 1'b1;
              drive_bit();
              #(STRETCH) scl_low = 1'b0;
            end else begin
              phase = WRITE;
              writes++;
            end
          end
          WRITE: begin
            if (!acknowledge) begin
              phase = IDLE;
            end else if (write_index == 0) begin
              pointer = shift[2:0];
              write_index = 1;
            end else if (write_index == 1) begin
              high_byte = shift;
              write_index = 2;
            end else begin
              registers[pointer] = {high_byte, shift};
              write_index = 1;
            end
          end
          READ: begin
            if (!master_ack) begin
              phase = IDLE;
            end else begin
              low_half = !low_half;
              drive_bit();
            end
          end
          default: ;
        endcase
      end else if (phase == READ) begin
        drive_bit();
      end
    end
  end

  // Data bit of a read after each falling edge, released while the master acknowledges
  task automatic drive_bit();
    logic [7:0] value;
    value = low_half ? registers[pointer][7:0] : registers[pointer][15:8];
    sda_low = edges < 8 && !value[7 - edges];
  endtask
endmodule
