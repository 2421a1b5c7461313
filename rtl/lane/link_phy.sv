// Front-end link receiver, pad to decoded symbols.
// At link-up we step the DELAYF across its taps, lock to a comma at each scan
// point and count coding errors for a dwell time, then park the delay in the
// middle of the widest error-free run of points and lock again. A burst of
// errors while aligned starts the whole scan over.
module link_phy #(
  parameter int TAP_STEP      = 4,
  parameter int DWELL_SYMBOLS = 32,
  parameter int SETTLE_CYCLES = 16,
  parameter int LOSS_ERRORS   = 16,
  parameter int LOSS_WINDOW   = 256
) (
  input  logic       edge_clk,
  input  logic       word_clk,
  input  logic       word_rst,
  input  logic       ddr_rst,
  input  logic       pad,

  output logic       sym_valid,
  output logic       sym_is_k,
  output logic [7:0] sym_byte,
  output logic       sym_code_error,
  output logic       sym_disp_error,

  output logic       aligned,
  output logic [6:0] tap,
  output logic       code_error,
  output logic       disparity_error,
  output logic       align_lost
);
  localparam int LAST_TAP     = 127;
  localparam int HUNT_CYCLES  = 4 * DWELL_SYMBOLS;
  localparam int TIMER_BITS   = $clog2(HUNT_CYCLES + SETTLE_CYCLES + 1);
  localparam int LEAK_SYMBOLS = LOSS_WINDOW / LOSS_ERRORS;
  localparam int LEAK_BITS    = $clog2(LEAK_SYMBOLS);
  localparam int ERROR_BITS   = $clog2(LOSS_ERRORS + 1);

  // The scan visits only multiples of TAP_STEP, so its last point is found by an
  // equality, and for a power of two step the low tap bits drop out of the run
  // arithmetic
  localparam int         LAST_POINT = LAST_TAP / TAP_STEP * TAP_STEP;
  localparam int         STEP_SHIFT = (TAP_STEP & (TAP_STEP - 1)) == 0 ? $clog2(TAP_STEP) : 0;
  localparam logic [6:0] POINT_MASK = 7'(-(1 << STEP_SHIFT));

  // The scan timer also counts the taps of a forward step
  if (TAP_STEP < 1 || TAP_STEP >= 2 ** TIMER_BITS || TAP_STEP > LAST_TAP) begin : g_step_check
    $error("TAP_STEP must fit the scan timer and the delay line");
  end

  // Delay line and DDR capture. DELAYF keeps its default parameters (user mode,
  // tap 0), because read_slang cannot see parameters of the Yosys blackbox cell.
  logic       delay_loadn, delay_move, delay_down, pad_delayed;
  logic [3:0] iddr_q;

  DELAYF u_delay (
    .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_down),
    .Z(pad_delayed), .CFLAG()
  );

  IDDRX2F u_iddr (
    .D(pad_delayed), .SCLK(word_clk), .ECLK(edge_clk), .RST(ddr_rst), .ALIGNWD(1'b0),
    .Q3(iddr_q[3]), .Q2(iddr_q[2]), .Q1(iddr_q[1]), .Q0(iddr_q[0])
  );

  // Bit history, newest bit at index 0
  logic [3:0]  bits_in;
  logic [12:0] history, history_next;

  assign history_next = {history[8:0], bits_in[0], bits_in[1], bits_in[2], bits_in[3]};

  always_ff @(posedge word_clk) begin
    bits_in <= iddr_q;
    history <= history_next;
  end

  // Comma search over the four start positions completed this cycle
  logic       hunting, comma_found, comma_negative;
  logic [3:0] comma_start;

  always_comb begin
    comma_found    = 1'b0;
    comma_negative = 1'b0;
    comma_start    = 4'd0;
    for (int s = 6; s <= 9; s++) begin
      logic [6:0] window;
      for (int k = 0; k < 7; k++) window[k] = history[s - k];
      if (window == 7'b1111100 || window == 7'b0000011) begin
        comma_found    = 1'b1;
        comma_negative = !window[0];
        comma_start    = 4'(s);
      end
    end
  end

  // Symbol gearbox, ten bits out every 2.5 cycles. A comma that starts at the
  // oldest search position is skipped rather than decoded, so a symbol always
  // ends at one of four positions. The bits held after a lock run through five
  // counts, 4 8 12 6 10 or 5 9 13 7 11, and a symbol leaves at the third and the
  // fifth. Whether the counts are odd is fixed at lock, so we apply that offset to
  // a second copy of the history as it shifts in and the output mux is two to one.
  logic [4:0]  cycle;
  logic        locked, code_valid, rd;
  logic        odd, odd_next;
  logic [11:0] history_odd;
  logic [9:0]  code;

  assign odd_next = locked ? odd : !comma_start[0];

  always_ff @(posedge word_clk) begin
    odd         <= odd_next;
    history_odd <= odd_next ? history_next[12:1] : history_next[11:0];
  end

  always_ff @(posedge word_clk) begin
    code_valid <= 1'b0;
    if (word_rst || hunting) begin
      locked <= 1'b0;
    end else if (!locked) begin
      if (comma_found) begin
        locked <= 1'b1;
        case (comma_start)
          4'd6:       cycle <= 5'b10000;
          4'd7, 4'd8: cycle <= 5'b00100;
          default:    cycle <= 5'b00001;
        endcase
      end
    end else begin
      cycle <= {cycle[3:0], cycle[4]};
      if (cycle[2] || cycle[4]) begin
        for (int k = 0; k < 10; k++) code[k] <= cycle[2] ? history_odd[11 - k] : history_odd[9 - k];
        code_valid <= 1'b1;
      end
    end
  end

  // Decoder
  logic [7:0] dec_byte;
  logic       dec_k, dec_code_error, dec_disp_error, dec_rd;

  dec8b10b u_dec (
    .code(code), .rd_in(rd), .data(dec_byte), .is_k(dec_k),
    .code_error(dec_code_error), .disparity_error(dec_disp_error), .rd_out(dec_rd)
  );

  logic raw_valid;

  always_ff @(posedge word_clk) begin
    if (word_rst || !locked) begin
      raw_valid <= 1'b0;
      rd        <= 1'b0;
    end else begin
      raw_valid <= code_valid;
      if (code_valid) begin
        sym_is_k       <= dec_k;
        sym_byte       <= dec_byte;
        sym_code_error <= dec_code_error;
        sym_disp_error <= dec_disp_error;
        rd             <= dec_rd;
      end
    end
    // The first symbol after lock is the comma, whose polarity gives the running
    // disparity. A skipped comma has already flipped it.
    if (!locked && comma_found) rd <= comma_negative ^ (comma_start != 4'd9);
  end

  logic raw_error;
  assign raw_error = raw_valid && (sym_code_error || sym_disp_error);

  // Tap scan and alignment
  typedef enum logic [3:0] {
    LOAD, SETTLE, HUNT, DWELL, NEXT, CHOOSE, MOVE, LOCK, RUN
  } phase_t;

  phase_t                phase;
  logic [TIMER_BITS-1:0] timer;
  logic                  point_bad;
  logic                  in_run, have_best;
  logic [6:0]            run_first, run_span, best_first, best_span;
  logic [6:0]            centre;
  logic                  move_done;
  logic [LEAK_BITS-1:0]  leak_count;
  logic [ERROR_BITS-1:0] error_level;
  logic                  leak_due, error_step, losing;

  // One timer serves the load, settle, hunt and dwell waits and counts the taps
  // of a forward move. A backward move runs until the tap reaches the centre.
  // Every phase starts the timer at zero and leaves when it reaches its limit,
  // so a limit is first reached when the timer holds all of the limit's one bits.
  function automatic logic reached(input logic [TIMER_BITS-1:0] count, input logic [TIMER_BITS-1:0] limit);
    return (count & limit) == limit;
  endfunction

  assign centre    = best_first + (best_span >> 1);
  assign run_span  = (tap & POINT_MASK) - run_first;
  assign move_done = delay_down ? tap == centre : reached(timer, TIMER_BITS'(TAP_STEP));
  assign hunting   = phase == LOAD || phase == SETTLE || phase == MOVE || phase == NEXT || phase == CHOOSE;

  // Outside a run the run start follows the tap, so a run that starts at the
  // current point needs no special case below
  always_ff @(posedge word_clk) begin
    if (!in_run) run_first <= tap & POINT_MASK;
  end

  always_ff @(posedge word_clk) begin
    align_lost <= 1'b0;
    if (word_rst) begin
      phase       <= LOAD;
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
      delay_down  <= 1'b0;
      aligned     <= 1'b0;
      in_run      <= 1'b0;
      have_best   <= 1'b0;
      point_bad   <= 1'b0;
      best_first  <= '0;
      best_span   <= '0;
    end else begin
      case (phase)
        // Start of a scan, delay back to tap 0
        LOAD: begin
          delay_loadn <= 1'b0;
          delay_down  <= 1'b0;
          in_run      <= 1'b0;
          have_best   <= 1'b0;
          if (reached(timer, TIMER_BITS'(3))) begin
            delay_loadn <= 1'b1;
            phase       <= SETTLE;
          end
        end

        SETTLE: begin
          if (reached(timer, TIMER_BITS'(SETTLE_CYCLES))) phase <= phase_t'(delay_down ? LOCK : HUNT);
        end

        // Measure one scan point, the dwell counts symbols on the timer
        HUNT: begin
          point_bad <= 1'b0;
          if (locked) begin
            phase <= DWELL;
          end else if (reached(timer, TIMER_BITS'(HUNT_CYCLES))) begin
            point_bad <= 1'b1;
            phase     <= NEXT;
          end
        end

        DWELL: begin
          if (raw_error) point_bad <= 1'b1;
          if (reached(timer, TIMER_BITS'(DWELL_SYMBOLS))) phase <= NEXT;
        end

        // Keep the widest run of good points, then step on
        NEXT: begin
          if (point_bad) begin
            in_run <= 1'b0;
          end else begin
            in_run <= 1'b1;
            if (!have_best || run_span > best_span) begin
              have_best  <= 1'b1;
              best_first <= run_first;
              best_span  <= run_span;
            end
          end
          if (tap != 7'(LAST_POINT)) phase <= MOVE;
          else                       phase <= CHOOSE;
        end

        CHOOSE: begin
          if (!have_best) begin
            phase <= LOAD;
          end else begin
            delay_down <= 1'b1;
            phase      <= MOVE;
          end
        end

        // One tap per two cycles, the delay line changes when MOVE falls
        MOVE: begin
          if (delay_move) begin
            delay_move <= 1'b0;
          end else if (!move_done) begin
            delay_move <= 1'b1;
          end else begin
            phase <= SETTLE;
          end
        end

        LOCK: begin
          if (locked) begin
            aligned <= 1'b1;
            phase   <= RUN;
          end
        end

        RUN: begin
          if (losing) begin
            aligned    <= 1'b0;
            align_lost <= 1'b1;
            phase      <= LOAD;
          end
        end

        default: phase <= LOAD;
      endcase
    end
  end

  // Timer and tap
  logic timer_clear, timer_count;

  assign timer_clear = phase == LOAD   && reached(timer, TIMER_BITS'(3))
                    || phase == SETTLE && reached(timer, TIMER_BITS'(SETTLE_CYCLES))
                    || phase == HUNT   && locked
                    || phase == NEXT
                    || phase == MOVE   && !delay_move && move_done
                    || phase == RUN    && losing;
  assign timer_count = phase == LOAD || phase == SETTLE || phase == HUNT
                    || phase == DWELL && raw_valid
                    || phase == MOVE  && delay_move;

  always_ff @(posedge word_clk) begin
    if (word_rst || timer_clear) timer <= '0;
    else if (timer_count)        timer <= timer + 1'b1;

    if (word_rst || phase == LOAD)        tap <= '0;
    else if (phase == MOVE && delay_move) tap <= tap + (delay_down ? 7'h7F : 7'h01);
  end

  // Aligned. Each error fills a bucket that drains by one every LEAK_SYMBOLS symbols,
  // so a run of errors anywhere, not only inside one fixed window, costs the alignment.
  // The level moves on an error or a drain, and stays when both fall together.
  logic bucket_clear, bucket_count;

  assign leak_due     = leak_count == '1 && error_level != '0;
  assign error_step   = raw_error != leak_due;
  assign losing       = raw_error && error_level == ERROR_BITS'(LOSS_ERRORS - 1);
  assign bucket_clear = phase == LOCK && locked;
  assign bucket_count = phase == RUN && raw_valid;

  always_ff @(posedge word_clk) begin
    if (word_rst || bucket_clear) begin
      leak_count  <= '0;
      error_level <= '0;
    end else if (bucket_count) begin
      leak_count <= leak_count + 1'b1;
      if (error_step) error_level <= error_level + (raw_error ? ERROR_BITS'(1) : '1);
    end
  end

  // Symbols leave only while aligned
  assign sym_valid       = raw_valid && phase == RUN;
  assign code_error      = sym_valid && sym_code_error;
  assign disparity_error = sym_valid && sym_disp_error;
endmodule
