// Register block on the core80 register bus. Settings answer three cycles after the request
// is taken, and status words come back over the status chain six cycles later, each with the
// value that its owning unit added as the read passed. Lane counters are fetched through the
// lane statistics bridge, which must answer within 40 cycles; after 256 cycles we give up and
// answer 0xDEADDEAD, and every lane read carries a tag so that an answer after a give-up is
// dropped instead of being taken for a later read. A counter clear leaves as one pulse that
// every counting unit applies to its own counters.
module registers
  import daq_pkg::*;
  import reg_types_pkg::*;
#(
  parameter int          LANES         = 24,
  parameter logic [7:0]  VERSION_MAJOR = 8'd0,
  parameter logic [7:0]  VERSION_MINOR = 8'd1,
  parameter logic [7:0]  VERSION_PATCH = 8'd0,
  parameter logic [31:0] BUILD_STAMP   = 32'd0
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          req_valid,
  input  logic          req_write,
  input  logic [15:0]   addr,
  input  logic [31:0]   wdata,
  output logic          req_ready,
  output logic          rsp_valid,
  output logic [31:0]   rdata,
  output logic [1:0]    rsp_error,

  output reg_settings_t settings,
  input  logic          clock_loss,
  output logic          clock_loss_seen,
  output status_link_t  status_request,
  input  status_link_t  status_answer,
  input  logic          ecc_inject_done,
  input  logic [1:0]    board_id,
  output logic          clear_counters,
  output logic [6:0]    domain_reset,

  output logic          stat_req_valid,
  output logic [4:0]    stat_req_lane,
  output logic [3:0]    stat_req_index,
  output logic [3:0]    stat_req_tag,
  input  logic          stat_rsp_valid,
  input  logic [31:0]   stat_rsp_value,
  input  logic [3:0]    stat_rsp_tag,

  output logic          house_req_valid,
  output logic          house_req_write,
  output logic [15:0]   house_addr,
  output logic [31:0]   house_wdata,
  input  logic          house_rsp_valid,
  input  logic [31:0]   house_rdata,
  input  logic [1:0]    house_rsp_error
);
  localparam logic [31:0] STAT_TIMEOUT_VALUE = 32'hDEAD_DEAD;
  localparam logic [15:0] LANE_AREA_END = ADDR_LANE_COUNTERS + 16'(64 * LANES);

  // Lane L in region L / 3, and the growth lanes 24 and 25 in regions 3 and 7
  function automatic logic [77:0] default_region_map();
    logic [77:0] map;
    map = '0;
    for (int lane = 0; lane < 24; lane++)
      map[3*lane +: 3] = 3'(lane / 3);
    map[3*24 +: 3] = 3'd3;
    map[3*25 +: 3] = 3'd7;
    return map;
  endfunction

  function automatic logic counter_index_known(input logic [3:0] index);
    return index <= 4'(LANE_FRAME_ERR) || index == 4'(LANE_STATE);
  endfunction

  function automatic logic [15:0] clipped(input logic [31:0] value, input logic [15:0] limit);
    return value > 32'(limit) ? limit : value[15:0];
  endfunction

  typedef enum logic [2:0] {IDLE, LOOKUP, EXECUTE, CHAIN_WAIT, STAT_WAIT, HOUSE_WAIT} state_t;
  state_t state;

  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [7:0]  stat_timer;
  logic [1:0]  board_id_sync;
  logic        clear_wanted;
  logic [3:0]  clear_spacing;

  // CAP as written, up to the limit, so that a lower TOLERANCE gives back the cap it took
  logic [15:0] cap_written;

  // Strap pins
  cdc_sync #(.WIDTH(2)) u_board_id (.clk(clk), .rst(rst), .d(board_id), .q(board_id_sync));

  assign req_ready = state == IDLE && !rst;

  // Lane counter area
  logic        in_lane_area;
  logic [4:0]  lane_offset;
  assign in_lane_area = held_addr >= ADDR_LANE_COUNTERS && held_addr < LANE_AREA_END
                        && held_addr[1:0] == 2'b00;
  assign lane_offset  = held_addr[10:6] - 5'd16;

  // Flash and I2C area, handed to the housekeeping units as it stands
  logic in_house_area;
  assign in_house_area   = held_addr[15:9] == ADDR_HOUSE_AREA[15:9] && held_addr[1:0] == 2'b00;
  assign house_req_valid = state == EXECUTE && in_house_area;
  assign house_req_write = held_write;
  assign house_addr      = held_addr;
  assign house_wdata     = held_wdata;

  // Status words, read over the chain
  logic in_status_area;
  assign in_status_area = is_status_word(held_addr);

  // Read values, looked up per 256-byte region in one cycle and chosen in the next
  logic [1:0]       region_known, region_read_only;
  logic [1:0][31:0] region_value;
  logic [1:0]       found_known, found_read_only;
  logic [1:0][31:0] found_value;

  // Identity and control
  always_comb begin
    region_known[0] = held_addr[15:8] == 8'h00;
    region_read_only[0] = 1'b1;
    region_value[0] = '0;
    unique case (held_addr[7:0])
      ADDR_ID[7:0]:                 region_value[0] = ID_VALUE;
      ADDR_VERSION[7:0]:            region_value[0] = {VERSION_MAJOR, VERSION_MINOR, VERSION_PATCH, 8'(LANES)};
      ADDR_BUILD[7:0]:              region_value[0] = BUILD_STAMP;
      ADDR_CONTROL[7:0]:            begin region_read_only[0] = 1'b0; region_value[0] = {31'd0, settings.accept_requests}; end
      ADDR_SCRATCH[7:0]:            begin region_read_only[0] = 1'b0; region_value[0] = settings.scratch; end
      ADDR_DOMAIN_RESET[7:0]:       region_read_only[0] = 1'b0;
      default: region_known[0] = 1'b0;
    endcase
  end

  // Settings
  always_comb begin
    region_known[1] = held_addr[15:8] == 8'h01;
    region_read_only[1] = 1'b1;
    region_value[1] = '0;
    unique case (held_addr[7:0])
      ADDR_LANE_ENABLE[7:0]:        begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.lane_enable); end
      ADDR_TOLERANCE[7:0]:          begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.tolerance); end
      ADDR_CAP[7:0]:                begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.cap); end
      ADDR_DEAD_TIMEOUT[7:0]:       begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.dead_timeout); end
      ADDR_LATENCY[7:0]:            begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.latency); end
      ADDR_RETENTION[7:0]:          begin region_read_only[1] = 1'b0; region_value[1] = settings.retention; end
      ADDR_EXPIRY[7:0]:             begin region_read_only[1] = 1'b0; region_value[1] = settings.expiry; end
      ADDR_POOL_LOW_MARK[7:0]:      begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.pool_low_mark); end
      ADDR_POOL_BUSY_MARK[7:0]:     begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.pool_busy_mark); end
      ADDR_POOL_CRITICAL_MARK[7:0]: begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.pool_critical_mark); end
      ADDR_BUSY_QUEUE_LEVEL[7:0]:   begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.busy_queue_level); end
      ADDR_REGION_MAP0[7:0]:        begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.region_map[29:0]); end
      ADDR_REGION_MAP1[7:0]:        begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.region_map[59:30]); end
      ADDR_REGION_MAP2[7:0]:        begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.region_map[77:60]); end
      ADDR_REFUSE_TIME[7:0]:        begin region_read_only[1] = 1'b0; region_value[1] = settings.refuse_time; end
      ADDR_MAC_HIGH[7:0]:           begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.mac[47:32]); end
      ADDR_MAC_LOW[7:0]:            begin region_read_only[1] = 1'b0; region_value[1] = settings.mac[31:0]; end
      ADDR_IP_ADDRESS[7:0]:         begin region_read_only[1] = 1'b0; region_value[1] = settings.ip; end
      ADDR_PORTS[7:0]:              begin region_read_only[1] = 1'b0; region_value[1] = {settings.event_port, settings.reg_port}; end
      ADDR_ECC_INJECT[7:0]:         begin region_read_only[1] = 1'b0; region_value[1] = 32'(settings.ecc_inject); end
      default: region_known[1] = 1'b0;
    endcase
  end

  logic        read_known;
  logic        read_only;
  logic [31:0] read_value;

  always_comb begin
    read_known = 1'b0;
    read_only  = 1'b1;
    read_value = '0;
    for (int r = 0; r < 2; r++) begin
      if (found_known[r]) begin
        read_known = 1'b1;
        read_only  = found_read_only[r];
        read_value = found_value[r];
      end
    end
  end

  // Request handling
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      found_known     <= '0;
      found_read_only <= '0;
      found_value     <= '0;
      held_write      <= 1'b0;
      held_addr       <= '0;
      held_wdata      <= '0;
      rsp_valid       <= 1'b0;
      rdata           <= '0;
      rsp_error       <= BUS_DONE;
      status_request  <= '0;
      stat_req_valid  <= 1'b0;
      stat_req_lane   <= '0;
      stat_req_index  <= '0;
      stat_req_tag    <= '0;
      stat_timer      <= '0;
      clear_counters  <= 1'b0;
      clear_wanted    <= 1'b0;
      clear_spacing   <= '0;
      domain_reset    <= '0;
      clock_loss_seen <= 1'b0;
      settings.accept_requests    <= 1'b1;
      settings.scratch            <= '0;
      settings.lane_enable        <= 26'((64'd1 << LANES) - 64'd1);
      settings.tolerance          <= DEF_TOLERANCE;
      settings.cap                <= DEF_CAP;
      cap_written                 <= DEF_CAP;
      settings.dead_timeout       <= DEF_DEAD;
      settings.latency            <= DEF_LATENCY;
      settings.retention          <= DEF_RETENTION;
      settings.expiry             <= DEF_EXPIRY;
      settings.pool_low_mark      <= DEF_LOW_MARK;
      settings.pool_busy_mark     <= DEF_BUSY_MARK;
      settings.pool_critical_mark <= DEF_CRIT_MARK;
      settings.busy_queue_level   <= DEF_BUSY_QUEUE;
      settings.region_map         <= default_region_map();
      settings.refuse_time        <= DEF_REFUSE;
      settings.mac                <= 48'h02_00_00_00_00_10;
      settings.ip                 <= 32'hC0A8_010A;
      settings.event_port         <= 16'd5000;
      settings.reg_port           <= 16'd5001;
      settings.ecc_inject         <= '0;
    end else begin
      rsp_valid      <= 1'b0;
      status_request <= '0;
      stat_req_valid <= 1'b0;
      clear_counters <= 1'b0;
      domain_reset   <= '0;

      if (clock_loss) clock_loss_seen <= 1'b1;
      if (ecc_inject_done) settings.ecc_inject[3] <= 1'b0;

      // The clear reaches sys40 and the word80 sides as a toggle, so clears leave at
      // least 16 cycles apart, and one asked for sooner waits its turn
      if (clear_spacing != '0) begin
        clear_spacing <= clear_spacing - 1'b1;
      end else if (clear_wanted) begin
        clear_counters <= 1'b1;
        clear_wanted   <= 1'b0;
        clear_spacing  <= '1;
      end

      unique case (state)
        IDLE: begin
          if (req_valid) begin
            held_write <= req_write;
            held_addr  <= addr;
            held_wdata <= wdata;
            state      <= LOOKUP;
          end
        end

        LOOKUP: begin
          found_known     <= region_known;
          found_read_only <= region_read_only;
          found_value     <= region_value;
          state           <= EXECUTE;
          if (in_status_area && !held_write) begin
            status_request.valid <= 1'b1;
            status_request.word  <= status_word(held_addr);
            state                <= CHAIN_WAIT;
          end
        end

        EXECUTE: begin
          state <= IDLE;
          if (in_house_area) begin
            state <= HOUSE_WAIT;
          end else if (in_lane_area) begin
            if (!counter_index_known(held_addr[5:2])) begin
              rsp_valid <= 1'b1;
              rdata     <= '0;
              rsp_error <= BUS_NO_SUCH;
            end else if (held_write) begin
              rsp_valid <= 1'b1;
              rdata     <= '0;
              rsp_error <= BUS_READ_ONLY;
            end else begin
              stat_req_valid <= 1'b1;
              stat_req_lane  <= lane_offset;
              stat_req_index <= held_addr[5:2];
              stat_req_tag   <= stat_req_tag + 1'b1;
              stat_timer     <= '0;
              state          <= STAT_WAIT;
            end
          end else if (in_status_area) begin
            rsp_valid <= 1'b1;
            rdata     <= '0;
            rsp_error <= BUS_READ_ONLY;
          end else if (!read_known) begin
            rsp_valid <= 1'b1;
            rdata     <= '0;
            rsp_error <= BUS_NO_SUCH;
          end else if (!held_write) begin
            rsp_valid <= 1'b1;
            rdata     <= read_value;
            rsp_error <= BUS_DONE;
          end else if (read_only) begin
            rsp_valid <= 1'b1;
            rdata     <= read_value;
            rsp_error <= BUS_READ_ONLY;
          end else begin
            rsp_valid <= 1'b1;
            rdata     <= held_wdata;
            rsp_error <= BUS_DONE;
            unique case (held_addr)
              ADDR_CONTROL: begin
                settings.accept_requests <= held_wdata[0];
                if (held_wdata[1]) begin
                  clear_wanted    <= 1'b1;
                  clock_loss_seen <= 1'b0;
                end
              end
              ADDR_SCRATCH:            settings.scratch <= held_wdata;
              ADDR_DOMAIN_RESET:       domain_reset <= held_wdata[6:0];
              ADDR_LANE_ENABLE:        settings.lane_enable <= held_wdata[25:0];
              ADDR_TOLERANCE: begin
                settings.tolerance <= clipped(held_wdata, MAX_CAP_TOLERANCE);
                settings.cap       <= clipped(32'(cap_written), MAX_CAP_TOLERANCE - clipped(held_wdata, MAX_CAP_TOLERANCE));
              end
              ADDR_CAP: begin
                cap_written  <= clipped(held_wdata, MAX_CAP_TOLERANCE);
                settings.cap <= clipped(held_wdata, MAX_CAP_TOLERANCE - settings.tolerance);
              end
              ADDR_DEAD_TIMEOUT:       settings.dead_timeout <= held_wdata[15:0];
              ADDR_LATENCY:
                settings.latency <= (held_wdata > 32'(MAX_LATENCY)) ? MAX_LATENCY
                                  : (held_wdata < 32'(MIN_LATENCY)) ? MIN_LATENCY : held_wdata[15:0];
              ADDR_RETENTION:
                settings.retention <= (held_wdata > DEF_RETENTION) ? DEF_RETENTION : held_wdata;
              ADDR_EXPIRY:             settings.expiry <= held_wdata;
              ADDR_POOL_LOW_MARK:      settings.pool_low_mark <= held_wdata[12:0];
              ADDR_POOL_BUSY_MARK:     settings.pool_busy_mark <= held_wdata[12:0];
              ADDR_POOL_CRITICAL_MARK: settings.pool_critical_mark <= held_wdata[12:0];
              ADDR_BUSY_QUEUE_LEVEL:   settings.busy_queue_level <= held_wdata[11:0];
              ADDR_REGION_MAP0:        settings.region_map[29:0] <= held_wdata[29:0];
              ADDR_REGION_MAP1:        settings.region_map[59:30] <= held_wdata[29:0];
              ADDR_REGION_MAP2:        settings.region_map[77:60] <= held_wdata[17:0];
              ADDR_REFUSE_TIME:        settings.refuse_time <= held_wdata;
              ADDR_MAC_HIGH:           settings.mac[47:32] <= held_wdata[15:0];
              ADDR_MAC_LOW:            settings.mac[31:0] <= held_wdata;
              ADDR_IP_ADDRESS:         settings.ip <= held_wdata;
              ADDR_PORTS:              {settings.event_port, settings.reg_port} <= held_wdata;
              ADDR_ECC_INJECT:         settings.ecc_inject <= held_wdata[3:0];
              default: ;
            endcase
          end
        end

        // Only one read is on the chain at a time, and a reset of core80 clears every slice
        CHAIN_WAIT: begin
          if (status_answer.valid) begin
            rsp_valid <= 1'b1;
            rdata     <= status_answer.value;
            rsp_error <= BUS_DONE;
            state     <= IDLE;
            if (held_addr == ADDR_STATUS) rdata[9:7] <= {board_id_sync, clock_loss_seen};
          end
        end

        // An answer with another tag belongs to a read that was given up. The bridge
        // ignored our request while it still owed that answer, so we ask again.
        STAT_WAIT: begin
          stat_timer <= stat_timer + 8'd1;
          if (stat_rsp_valid && stat_rsp_tag != stat_req_tag) begin
            stat_req_valid <= 1'b1;
          end else if (stat_rsp_valid) begin
            rsp_valid <= 1'b1;
            rdata     <= stat_rsp_value;
            rsp_error <= BUS_DONE;
            state     <= IDLE;
          end else if (stat_timer == 8'hFF) begin
            rsp_valid <= 1'b1;
            rdata     <= STAT_TIMEOUT_VALUE;
            rsp_error <= BUS_NO_SUCH;
            state     <= IDLE;
          end
        end

        HOUSE_WAIT: begin
          if (house_rsp_valid) begin
            rsp_valid <= 1'b1;
            rdata     <= house_rdata;
            rsp_error <= house_rsp_error;
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // synthesis translate_off
  always @(posedge clk)
    if (!rst && state == CHAIN_WAIT && status_answer.valid && !status_answer.taken)
      $error("registers: status word %h has no owner on the chain", status_answer.word);
  // synthesis translate_on
endmodule
