// Reset sequence of one word80 side and its lane burst buffers, run in core80.
// On a request or a lost system clock the side is held and marked absent at once,
// but the write side of its burst buffers stays out of reset until the merger has
// drained them. The buffers are then reset on both sides, the edge clock is
// resynchronized to its divider, and the side is released last.
module word80_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic system_ok,     // sys40 present and PLL_SYS locked
  input  logic request,       // stretched domain reset of this side or of sys40
  input  logic drained,       // every leaf of this side is empty
  output logic hold,          // asynchronous reset request for the word80 side
  output logic absent,
  output logic bb_rst,
  output logic eclk_stop,
  output logic divider_rst
);

  typedef enum logic [2:0] {
    HOLD, SYNC, CLEAR, RELEASE, RUN, DRAIN
  } state_t;

  state_t     state;
  logic [5:0] count;

  // The reset is asynchronous, so the side is held from power-up on and not
  // only from the first core80 edge.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= HOLD;
      count       <= '0;
      hold        <= 1'b1;
      absent      <= 1'b1;
      bb_rst      <= 1'b1;
      eclk_stop   <= 1'b0;
      divider_rst <= 1'b0;
    end else begin
      count <= count + 1'b1;

      unique case (state)
        // buffers in reset, wait for a running system clock
        HOLD: begin
          hold   <= 1'b1;
          absent <= 1'b1;
          bb_rst <= 1'b1;
          if (!system_ok || request) count <= '0;
          else if (count == 6'd63) begin
            state <= SYNC;
            count <= '0;
          end
        end

        // stop the edge clock, reset the divider, restart
        SYNC: begin
          eclk_stop   <= count < 6'd48;
          divider_rst <= count >= 6'd16 && count < 6'd32;
          if (!system_ok) begin
            state       <= HOLD;
            eclk_stop   <= 1'b0;
            divider_rst <= 1'b0;
            count       <= '0;
          end else if (count == 6'd63) begin
            state <= CLEAR;
            count <= '0;
          end
        end

        // word80 runs while the buffers are still in reset, so their write pointers clear
        CLEAR: begin
          if (!system_ok) begin
            state <= HOLD;
            count <= '0;
          end else if (count == 6'd31) begin
            state  <= RELEASE;
            bb_rst <= 1'b0;
            count  <= '0;
          end
        end

        // let the buffers' own reset synchronizers finish before the lanes write
        RELEASE: begin
          if (!system_ok || request) begin
            state <= DRAIN;
          end else if (count == 6'd31) begin
            state  <= RUN;
            hold   <= 1'b0;
            absent <= 1'b0;
          end
        end

        RUN: begin
          if (!system_ok || request) begin
            state  <= DRAIN;
            hold   <= 1'b1;
            absent <= 1'b1;
          end
        end

        // buffer write side stays out of reset until the merger has read every word
        DRAIN: begin
          hold   <= 1'b1;
          absent <= 1'b1;
          if (drained) begin
            state  <= HOLD;
            bb_rst <= 1'b1;
            count  <= '0;
          end
        end

        default: state <= HOLD;
      endcase
    end
  end

endmodule
