// I2C master for the housekeeping devices, on core80. A write of I2C_CONTROL with the go bit
// runs one operation: an optional START (or repeated START) with the address byte, up to four
// data bytes written from or read into I2C_DATA, and an optional STOP. An operation without
// STOP leaves SCL low and the bus held, so the next one can continue or restart it. A NACK
// ends the operation with a STOP and sets its flag.
module i2c_master
  import reg_types_pkg::*;
#(
  parameter int TICK_STANDARD = 160,   // core80 cycles per tick at 100 kHz (2 us)
  parameter int TICK_FAST     = 40,    // core80 cycles per tick at 400 kHz (0.5 us)
  parameter int HOLD_BITS     = 14     // a device may hold SCL low for 2^HOLD_BITS ticks
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [4:0]  req_word,       // address bits 6:2
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [1:0]  rsp_error,

  output logic        scl_low,
  output logic        sda_low,
  input  logic        scl_pin,
  input  logic        sda_pin
);
  // A bit is five ticks, three with SCL low and two high. At 400 kHz that gives 1.5 us low
  // and 1 us high, because a plain half period of 1.25 us is below the 1.3 us minimum low time.
  localparam int LOW_TICKS = 3;
  localparam int TIMER_BITS = $clog2(TICK_STANDARD);

  typedef enum logic [2:0] {IDLE, START, LOW, RISE, HIGH, BUS_FREE} state_t;
  typedef enum logic [1:0] {BIT, RESTART, STOP} symbol_t;
  state_t  state;
  symbol_t symbol;

  logic scl_high, sda_high;
  cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_lines (
    .clk(clk), .rst(rst), .d({scl_pin, sda_pin}), .q({scl_high, sda_high}));

  // Control fields and flags
  logic [6:0]  device;
  logic        read_op, with_start, with_stop, fast;
  logic [2:0]  count;
  logic        address_nack, data_nack, bus_busy, clock_held;
  logic [HOLD_BITS-1:0] hold_ticks;
  logic [31:0] data;
  logic        busy, held;

  logic [31:0] control_value;
  assign control_value = {busy, 11'd0, clock_held, bus_busy, data_nack, address_nack, 1'b0, fast, with_stop, with_start,
                          1'b0, count, read_op, device};

  // Tick timer
  logic [TIMER_BITS-1:0] timer;
  logic [1:0]            ticks;
  logic                  tick;
  assign tick = timer == 0;

  // Byte progress
  logic [7:0] shift;
  logic [3:0] bit_index;
  logic [2:0] bytes_left;
  logic [1:0] pointer;
  logic       address_phase;
  logic       acknowledged;

  logic sending, last_read;
  assign sending   = address_phase || !read_op;
  assign last_read = !address_phase && read_op && bytes_left == 3'd1 && with_stop;

  function automatic logic [7:0] data_byte(input logic [31:0] word, input logic [1:0] index);
    return word[{~index, 3'b000} +: 8];
  endfunction

  logic req_data, req_control;
  assign req_control = req_word == 5'd0;
  assign req_data    = req_word == 5'd1;

  logic go;
  logic [2:0] go_count;
  assign go       = req_valid && req_write && req_control && req_wdata[31] && !busy;
  assign go_count = req_wdata[10:8] > 3'd4 ? 3'd4 : req_wdata[10:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid     <= 1'b0;
      rsp_rdata     <= '0;
      rsp_error     <= BUS_DONE;
      device        <= '0;
      read_op       <= 1'b0;
      with_start    <= 1'b0;
      with_stop     <= 1'b0;
      fast          <= 1'b0;
      count         <= '0;
      address_nack  <= 1'b0;
      data_nack     <= 1'b0;
      bus_busy      <= 1'b0;
      clock_held    <= 1'b0;
      hold_ticks    <= '0;
      data          <= '0;
      busy          <= 1'b0;
      held          <= 1'b0;
      state         <= IDLE;
      symbol        <= BIT;
      timer         <= '0;
      ticks         <= '0;
      shift         <= '0;
      bit_index     <= '0;
      bytes_left    <= '0;
      pointer       <= '0;
      address_phase <= 1'b0;
      acknowledged  <= 1'b0;
      scl_low       <= 1'b0;
      sda_low       <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;

      // Registers, read only while an operation runs
      if (req_valid) begin
        rsp_valid <= 1'b1;
        rsp_error <= BUS_DONE;
        rsp_rdata <= req_data ? data : control_value;
        if (!req_data && !req_control) begin
          rsp_rdata <= '0;
          rsp_error <= BUS_NO_SUCH;
        end else if (req_write && busy) begin
          rsp_error <= BUS_READ_ONLY;
        end else if (req_write && req_data) begin
          data <= req_wdata;
        end else if (req_write) begin
          device     <= req_wdata[6:0];
          read_op    <= req_wdata[7];
          count      <= go_count;
          with_start <= req_wdata[12];
          with_stop  <= req_wdata[13];
          fast       <= req_wdata[14];
        end
      end

      timer <= tick ? TIMER_BITS'((fast ? TICK_FAST : TICK_STANDARD) - 1) : timer - 1'b1;

      unique case (state)
        IDLE: begin
          if (go) begin
            busy          <= 1'b1;
            address_nack  <= 1'b0;
            data_nack     <= 1'b0;
            bus_busy      <= 1'b0;
            clock_held    <= 1'b0;
            bytes_left    <= go_count;
            pointer       <= '0;
            bit_index     <= '0;
            address_phase <= req_wdata[12];
            shift         <= req_wdata[12] ? {req_wdata[6:0], req_wdata[7]} : data_byte(data, 2'd0);
            symbol        <= BIT;
            ticks         <= '0;
            timer         <= TIMER_BITS'((req_wdata[14] ? TICK_FAST : TICK_STANDARD) - 1);
            if (req_wdata[7]) data <= '0;
            if (req_wdata[12] && held) begin
              symbol <= RESTART;
              state  <= LOW;
            end else if (req_wdata[12] && !(scl_high && sda_high)) begin
              bus_busy <= 1'b1;
              busy     <= 1'b0;
            end else if (req_wdata[12]) begin
              sda_low <= 1'b1;
              state   <= START;
            end else if (go_count != 0) begin
              state <= LOW;
            end else if (req_wdata[13]) begin
              symbol <= STOP;
              state  <= LOW;
            end else begin
              busy <= 1'b0;
            end
          end
        end

        START: if (tick) begin
          ticks <= ticks + 2'd1;
          if (ticks == 2'd1) begin
            scl_low <= 1'b1;
            held    <= 1'b1;
            symbol  <= BIT;
            ticks   <= '0;
            state   <= LOW;
          end
        end

        LOW: begin
          scl_low <= 1'b1;
          if (tick) begin
            ticks <= ticks + 2'd1;
            if (ticks == 2'd0) begin
              unique case (symbol)
                BIT:     sda_low <= bit_index == 4'd8 ? !sending && !last_read : sending && !shift[7];
                RESTART: sda_low <= 1'b0;
                default: sda_low <= 1'b1;
              endcase
            end
            if (ticks == 2'(LOW_TICKS - 1)) begin
              scl_low    <= 1'b0;
              ticks      <= '0;
              hold_ticks <= '0;
              state      <= RISE;
            end
          end
        end

        // A device may hold SCL low to stretch the clock, so the high time starts when SCL is seen
        // high. One that never lets go would keep the master busy until a reset of core80, so after
        // the hold limit we release both lines and end the operation.
        RISE: begin
          if (tick) hold_ticks <= hold_ticks + 1'b1;
          if (scl_high) begin
            ticks <= '0;
            timer <= TIMER_BITS'((fast ? TICK_FAST : TICK_STANDARD) - 1);
            state <= HIGH;
          end else if (tick && &hold_ticks) begin
            sda_low    <= 1'b0;
            clock_held <= 1'b1;
            held       <= 1'b0;
            busy       <= 1'b0;
            state      <= IDLE;
          end
        end

        HIGH: if (tick) begin
          ticks <= ticks + 2'd1;
          if (ticks == 2'd0 && symbol == BIT) begin
            if (bit_index == 4'd8) acknowledged <= !sda_high;
            else shift <= sending ? shift : {shift[6:0], sda_high};
          end
          if (symbol == RESTART && ticks == 2'd2) begin
            sda_low <= 1'b1;
            ticks   <= '0;
            state   <= START;
          end
          if (symbol == STOP && ticks == 2'd1) begin
            sda_low <= 1'b0;
            ticks   <= '0;
            state   <= BUS_FREE;
          end
          if (symbol == BIT && ticks == 2'd1) begin
            scl_low <= 1'b1;
            ticks   <= '0;
            state   <= LOW;
            if (bit_index != 4'd8) begin
              bit_index <= bit_index + 4'd1;
              if (sending) shift <= {shift[6:0], 1'b0};
            end else begin
              bit_index <= '0;
              if (sending && !acknowledged) begin
                if (address_phase) address_nack <= 1'b1;
                else data_nack <= 1'b1;
                symbol <= STOP;
              end else begin
                if (!address_phase && read_op) data[{~pointer, 3'b000} +: 8] <= shift;
                if (!address_phase) pointer <= pointer + 2'd1;
                address_phase <= 1'b0;
                if (!address_phase) bytes_left <= bytes_left - 3'd1;
                shift <= data_byte(data, address_phase ? pointer : pointer + 2'd1);
                if ((address_phase ? bytes_left : bytes_left - 3'd1) != 0) begin
                  symbol <= BIT;
                end else if (with_stop) begin
                  symbol <= STOP;
                end else begin
                  busy  <= 1'b0;
                  state <= IDLE;
                end
              end
            end
          end
        end

        // Bus free time before the next START
        BUS_FREE: if (tick) begin
          ticks <= ticks + 2'd1;
          if (ticks == 2'd2) begin
            held  <= 1'b0;
            busy  <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end
endmodule
