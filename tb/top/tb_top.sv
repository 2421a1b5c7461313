// Top-level testbench: drives the board pins from a stimulus file and captures every output
`timescale 1ps/1ps
module tb_top #(
  parameter int NUM_LANES = 24
);
  import tb_line_code_pkg::*;

  string stim_path, out_dir;
  int    prim_fd, busy_fd, reset_fd, led_fd;
  longint end_ps;
  real   xtal_ppm, phy_ppm;

  // Board signals
  logic                 sys_clk_p;
  logic [NUM_LANES-1:0] lane_p;
  logic                 request_p;
  logic [3:0]           prim_p;
  logic                 busy_p;
  logic                 xtal_25m;
  logic                 sram_clk;
  logic [20:0]          sram_a;
  wire  [35:0]          sram_dq;
  logic sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n, sram_zz, sram_mode;
  logic                 rgmii_txc;
  logic [3:0]           rgmii_txd;
  logic                 rgmii_tx_ctl;
  logic                 rgmii_rxc;
  logic [3:0]           rgmii_rxd;
  logic                 rgmii_rx_ctl;
  logic                 mdc;
  wire                  mdio;
  logic                 phy_reset_n;
  logic flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  wire                  flash_miso;
  logic                 board_reset_n;
  wire                  i2c_scl, i2c_sda;
  logic [3:0]           led;
  logic [1:0]           board_id;

  pullup (i2c_scl);
  pullup (i2c_sda);
  pullup (mdio);
  pullup (flash_miso);
  assign board_id   = 2'b01;

  // The synthesized netlist has no parameters and is flattened, so a NETLIST build
  // connects the pins only and leaves out the traces that look inside the design
`ifdef NETLIST
  provins_top dut (.*);
`else
  provins_top #(.NUM_LANES(NUM_LANES)) dut (.*);
`endif

  // SRAM board: lines leaving the FPGA arrive 4.5 ns later (output cell 4.0 and trace 0.5, assumed
  // figures of the controller's I/O budget), data from the SRAM 0.5 ns later
  localparam int OUT_PS = 4500;
  localparam int BACK_PS = 500;
  logic        board_clk;
  logic [20:0] board_a;
  logic        board_cen_n, board_ce_n, board_we_n, board_adv_ld, board_oe_n, board_bw_n, board_zz, board_mode;
  wire  [35:0] board_dq;
  logic        model_drives;

  always @(sram_clk) board_clk <= #(OUT_PS) sram_clk;
  always @(sram_a) board_a <= #(OUT_PS) sram_a;
  always @(sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n, sram_zz, sram_mode)
    {board_cen_n, board_ce_n, board_we_n, board_adv_ld, board_oe_n, board_bw_n, board_zz, board_mode} <= #(OUT_PS)
      {sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_bw_n, sram_zz, sram_mode};

  assign model_drives = u_sram.out_enable && !board_oe_n;
  logic [35:0] toward_sram, toward_fpga;
  logic        toward_sram_on, toward_fpga_on;
  always @(sram_dq, model_drives) begin
    toward_sram    <= #(OUT_PS) sram_dq;
    toward_sram_on <= #(OUT_PS) !model_drives;
  end
  always @(board_dq, model_drives) begin
    toward_fpga    <= #(BACK_PS) board_dq;
    toward_fpga_on <= #(BACK_PS) model_drives;
  end
  assign board_dq = toward_sram_on && !model_drives ? toward_sram : 'z;
  assign sram_dq  = toward_fpga_on ? toward_fpga : 'z;

  // External models
  sram_nobl u_sram (
    .clk(board_clk), .a(board_a), .dq(board_dq), .cen_n(board_cen_n), .ce_n(board_ce_n), .we_n(board_we_n),
    .adv_ld(board_adv_ld), .oe_n(board_oe_n), .bw_n(board_bw_n), .zz(board_zz), .mode(board_mode));

  // The flash clock has no port, it is the configuration clock pin behind USRMCLK
  spi_flash u_flash (
    .sck(dut.u_mclk.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .wp_n(flash_wp_n), .hold_n(flash_hold_n),
    .miso(flash_miso));

  i2c_device u_sensor (.scl(i2c_scl), .sda(i2c_sda));

  rgmii_host u_host (
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl));

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    fe_link #(.NAME($sformatf("%0d", lane))) u_link (.line(lane_p[lane]));
  end
  fe_link #(.NAME("request")) u_request (.line(request_p));

  for (genvar pair = 0; pair < 4; pair++) begin : g_prim
    prim_monitor #(.PAIR(pair)) u_monitor (.line(prim_p[pair]), .fd(prim_fd));
  end

  // Stimulus
  typedef struct {
    longint time_ps;
    int     kind;           // 0 credit, 1 register write, 2 register read, 3 clock off, 4 clock on,
                            // 5 board reset, 6 host or request action at a domain's release or busy's fall
    longint a, b;
    string  domain, what;
    longint c, d;
  } action_t;

  action_t actions [$];
  bit      sys_clock_on = 1;

  function automatic void load_actions(input string path);
    int    fd, n;
    string line_text, keyword, key, field_a, field_b, field_c, field_d, field_e, field_f;
    longint t, a, b;
    action_t action;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus %s", path);
    xtal_ppm = 0.0;
    phy_ppm  = 0.0;
    end_ps   = 0;
    while ($fgets(line_text, fd)) begin
      keyword = "";
      void'($sscanf(line_text, "%s", keyword));
      if (keyword == "config") begin
        n = $sscanf(line_text, "config %s", key);
        if (key == "end_ns") begin n = $sscanf(line_text, "config end_ns %s", field_a); end_ps = number(field_a) * 1000; end
        if (key == "xtal_ppm") n = $sscanf(line_text, "config xtal_ppm %f", xtal_ppm);
        if (key == "phy_ppm") n = $sscanf(line_text, "config phy_ppm %f", phy_ppm);
        if (key == "lanes") begin
          n = $sscanf(line_text, "config lanes %s", field_a);
          a = number(field_a);
          if (a != NUM_LANES) $fatal(1, "stimulus is for %0d lanes, build has %0d", a, NUM_LANES);
        end
      end else if (keyword == "credit") begin
        n = $sscanf(line_text, "credit %s %s", field_a, field_b);
        t = number(field_a);
        a = number(field_b);
        action = '{t * 1000, 0, a, 0, "", "", 0, 0};
        actions.push_back(action);
      end else if (keyword == "reg_write") begin
        n = $sscanf(line_text, "reg_write %s %s %s", field_a, field_b, field_c);
        t = number(field_a);
        a = number(field_b);
        b = number(field_c);
        action = '{t * 1000, 1, a, b, "", "", 0, 0};
        actions.push_back(action);
      end else if (keyword == "reg_read") begin
        n = $sscanf(line_text, "reg_read %s %s", field_a, field_b);
        t = number(field_a);
        a = number(field_b);
        action = '{t * 1000, 2, a, 0, "", "", 0, 0};
        actions.push_back(action);
      end else if (keyword == "sys_clock") begin
        n = $sscanf(line_text, "sys_clock %s %s", field_a, key);
        t = number(field_a);
        action = '{t * 1000, key == "on" ? 4 : 3, 0, 0, "", "", 0, 0};
        actions.push_back(action);
      end else if (keyword == "board_reset") begin
        n = $sscanf(line_text, "board_reset %s %s", field_a, field_b);
        action = '{number(field_a) * 1000, 5, number(field_b) * 1000, 0, "", "", 0, 0};
        actions.push_back(action);
      end else if (keyword == "release") begin
        field_c = "0";
        field_d = "0";
        field_e = "0";
        field_f = "0";
        n = $sscanf(line_text, "release %s %s %s %s %s %s %s", field_a, key, field_b, field_c, field_d, field_e, field_f);
        action = '{number(field_a) * 1000, 6, number(field_c), number(field_d), key, field_b, number(field_e),
                   number(field_f)};
        actions.push_back(action);
      end
    end
    $fclose(fd);
    if (end_ps == 0) $fatal(1, "stimulus has no end_ns");
    actions.sort(x) with (x.time_ps);
  endfunction

  // Clocks
  initial begin
    sys_clk_p = 1'b0;
    forever begin
      #12500;
      if (sys_clock_on) sys_clk_p = ~sys_clk_p;
      else sys_clk_p = 1'b0;
    end
  end

  initial begin
    longint half_ps;
    xtal_25m = 1'b0;
    #1;
    half_ps = longint'(20000.0 / (1.0 + xtal_ppm * 1.0e-6));
    forever #(half_ps) xtal_25m = ~xtal_25m;
  end

  // Run
  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "+stim=<file> is required");
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    load_actions(stim_path);
    prim_fd  = $fopen({out_dir, "/primitives.txt"}, "w");
    busy_fd  = $fopen({out_dir, "/busy.txt"}, "w");
    reset_fd = $fopen({out_dir, "/resets.txt"}, "w");
    led_fd   = $fopen({out_dir, "/leds.txt"}, "w");
    if (prim_fd == 0 || busy_fd == 0 || reset_fd == 0 || led_fd == 0) $fatal(1, "cannot write to %s", out_dir);
    u_host.open_files({out_dir, "/events.txt"}, {out_dir, "/registers.txt"}, phy_ppm);
    board_reset_n = 1'b0;
    #200_000 board_reset_n = 1'b1;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_start
    initial begin
      #0;
      g_lane[lane].u_link.load(stim_path);
      g_lane[lane].u_link.play();
    end
  end

  initial begin
    #0;
    u_request.load(stim_path);
    u_request.play();
  end

  initial begin
    #0;
    wait (end_ps != 0);
    foreach (actions[i]) begin
      if (actions[i].time_ps > $time) #(actions[i].time_ps - $time);
      case (actions[i].kind)
        0: u_host.send_credit(int'(actions[i].a));
        1: u_host.reg_write(16'(actions[i].a), 32'(actions[i].b));
        2: u_host.reg_read(16'(actions[i].a));
        3: sys_clock_on = 0;
        4: sys_clock_on = 1;
        5: fork
             automatic longint length_ps = actions[i].a;
             begin
               board_reset_n = 1'b0;
               #(length_ps) board_reset_n = 1'b1;
             end
           join_none
        6: fork
             automatic action_t action = actions[i];
             at_release(action);
           join_none
        default: ;
      endcase
    end
  end

  // Domain resets as the design applies them
  logic [6:0] domain_in_reset;
  string      domain_names [7] = '{"sys40", "word80_left", "word80_right", "core80", "sram100", "tx125", "rx125"};

`ifdef NETLIST
  // The netlist keeps no reset names, so a netlist run logs no domain reset
  assign domain_in_reset = '0;
`else
  assign domain_in_reset = {dut.rst_rx125, dut.rst_tx125, dut.rst_sram100, dut.rst_core80,
                            dut.rst_word80_right, dut.rst_word80_left, dut.rst_sys40};
`endif

  for (genvar domain = 0; domain < 7; domain++) begin : g_reset_log
    initial begin
      #0;
      wait (reset_fd != 0);
      forever begin
        @(domain_in_reset[domain]);
        if (domain_in_reset[domain] !== 1'bx) $fwrite(reset_fd, "%0d %s %0d\n", $time / 1000, domain_names[domain], domain_in_reset[domain]);
      end
    end
  end

  // Drain of each side's burst buffers, which a word80 release after a clock loss waits for
`ifndef NETLIST
  string drain_names [2] = '{"drained_left", "drained_right"};

  for (genvar side = 0; side < 2; side++) begin : g_drain_log
    logic drained;
    assign drained = side == 0 ? dut.drained_left : dut.drained_right;

    initial begin
      #0;
      wait (reset_fd != 0);
      forever begin
        @(drained);
        if (drained !== 1'bx) $fwrite(reset_fd, "%0d %s %0d\n", $time / 1000, drain_names[side], drained);
      end
    end
  end
`endif

  // An action offered at the first moment a domain leaves its next reset, or busy next falls
  task automatic at_release(input action_t action);
    int domain;
    domain = -1;
    foreach (domain_names[index]) if (domain_names[index] == action.domain) domain = index;
    if (action.domain == "busy") begin
      if (busy_p !== 1'b1) @(posedge busy_p);
      @(negedge busy_p);
    end else begin
      if (domain < 0) $fatal(1, "release: unknown domain %s", action.domain);
      if (!domain_in_reset[domain]) @(posedge domain_in_reset[domain]);
      @(negedge domain_in_reset[domain]);
    end
    case (action.what)
      "credit":    u_host.send_credit(int'(action.a));
      "reg_read":  u_host.reg_read(16'(action.a));
      "reg_write": u_host.reg_write(16'(action.a), 32'(action.b));
      "request":   u_request.inject_request(32'(action.a), 32'(action.b), 16'(action.c));
      // Back to back, each window following the last
      "requests":  for (longint index = 0; index < action.d; index++)
                     u_request.inject_request(32'(action.a + index), 32'(action.b + index * action.c), 16'(action.c));
      default:     $fatal(1, "release: unknown action %s", action.what);
    endcase
    $display("%0t release of %s: %s offered", $time, action.domain, action.what);
  endtask

`ifndef NETLIST
  // The netlist keeps no unit names, so a netlist run has no traces and no run figures
  // Optional trace of the store path, for debugging a case
  int debug_items = 0;
  always @(posedge dut.core80) begin
    if ($test$plusargs("store_debug") && debug_items < 4000) begin
      if (dut.merge_valid && dut.merge_ready) begin
        debug_items++;
        $display("%0t merge %s ticks %h word %h", $time, dut.merge_is_end ? "end" : "hit", dut.merge_ticks, dut.merge_word);
      end
      if (dut.alloc_grant) $display("%0t alloc page %0d", $time, dut.alloc_page);
      if (dut.slot_wr_valid && dut.slot_wr_ready) $display("%0t slot entry %h = %h", $time, dut.slot_wr_slot, dut.slot_wr_addr);
      if (dut.closed_valid) $display("%0t closed %h count %0d", $time, dut.closed_slot, dut.closed_count);
      if (dut.sram_wr_valid && dut.sram_wr_ready) $display("%0t sram write %h = %h", $time, dut.sram_wr_addr, dut.sram_wr_data);
      for (int port = 0; port < 4; port++) begin
        if (dut.ext_rd_valid[port] && dut.ext_rd_ready[port]) $display("%0t sram read %0d %h", $time, port, dut.ext_rd_addr[port]);
        if (dut.ext_rsp_valid[port]) $display("%0t sram data %0d %h", $time, port, dut.ext_rsp_data[port]);
      end
    end
  end

  // Optional trace of readability: slot information, table initialisation and the readable slot
  logic  readable_seen, init_seen;
  logic [23:0] readable_last;
  always @(posedge dut.core80) begin
    if ($test$plusargs("ready_debug")) begin
      if (dut.info_valid && dut.info_ready)
        $display("%0t info slot %h late %h dead %h gap %0d resync %0d", $time, dut.info.slot,
                 dut.info.late_mask, dut.info.dead_mask, dut.info.gap, dut.info.resync);
      if (dut.u_page_table.init_active !== init_seen) begin
        init_seen = dut.u_page_table.init_active;
        $display("%0t page table init %0d", $time, init_seen);
      end
      if (dut.closed_valid) $display("%0t closed %h count %0d", $time, dut.closed_slot, dut.closed_count);
      if (dut.readable_valid !== readable_seen || dut.readable_slot !== readable_last) begin
        readable_seen = dut.readable_valid;
        readable_last = dut.readable_slot;
        $display("%0t readable %0d slot %h", $time, readable_seen, readable_last);
      end
    end
  end

  // Optional trace of the primitive hand-over: each frame word the forwarder offers a pair,
  // and the write side of the pair's frame FIFO entering and leaving reset
  for (genvar pair = 0; pair < 4; pair++) begin : g_handover_trace
    logic write_reset_seen;
    always @(posedge dut.sys40) begin
      if ($test$plusargs("prim_debug")) begin
        if (dut.g_prim_tx[pair].u_tx.u_frames.wr_side_rst !== write_reset_seen) begin
          write_reset_seen = dut.g_prim_tx[pair].u_tx.u_frames.wr_side_rst;
          $display("%0t handover %0d write reset %0d", $time, pair, write_reset_seen);
        end
        if (dut.frame_word_valid[pair])
          $display("%0t handover %0d word %h%s", $time, pair, dut.frame_word,
                   dut.g_prim_tx[pair].u_tx.u_frames.wr_accept ? "" : " refused");
      end
    end
  end

  // Optional trace of board time across a clock loss: presence, holdover, the sys40 time and
  // its decision, the lanes' release and the core80 gaps and epochs
  logic [7:0] time_seen;
  always @(posedge dut.core80) begin
    if ($test$plusargs("time_debug")) begin
      if ({dut.sys40_present, dut.core_holdover, dut.core_board_valid, dut.core_copy_valid, dut.sys_board_valid,
           dut.sys_sync_wanted, dut.side_lanes_valid[0], dut.side_lanes_valid[1]} !== time_seen) begin
        time_seen = {dut.sys40_present, dut.core_holdover, dut.core_board_valid, dut.core_copy_valid,
                     dut.sys_board_valid, dut.sys_sync_wanted, dut.side_lanes_valid[0], dut.side_lanes_valid[1]};
        $display("%0t time present %b holdover %b core valid %b copy valid %b sys valid %b sync wanted %b lanes %b%b board %h first %h aligned %h dead %h",
                 $time, time_seen[7], time_seen[6], time_seen[5], time_seen[4], time_seen[3], time_seen[2],
                 time_seen[1], time_seen[0], dut.core_board, dut.core_first_slot, dut.aligned_core, dut.dead_core);
      end
      if (dut.core_gap_valid) $display("%0t time gap %h to %h", $time, dut.core_gap_first, dut.core_gap_last);
      if (dut.core_new_epoch) $display("%0t time new epoch, board %h first %h", $time, dut.core_board, dut.core_first_slot);
      if (dut.info_valid && dut.info_ready)
        $display("%0t time info slot %h dead %h gap %0d", $time, dut.info.slot, dut.info.dead_mask, dut.info.gap);
      if (dut.closed_valid) $display("%0t time closed %h", $time, dut.closed_slot);
    end
  end

  always @(posedge dut.sys40) begin
    if ($test$plusargs("time_debug") && $time % 5_000_000 < 25_000)
      $display("%0t tracker next %h started %b frame_ready %b filling %b info_full %b heard %h excluded %h used %b",
               $time, dut.u_tracker.next_slot, dut.u_tracker.started, dut.u_tracker.frame_ready, dut.u_tracker.filling,
               dut.u_tracker.info_full, dut.u_tracker.heard_next, dut.u_tracker.excluded, dut.u_tracker.used);
  end

  // The sys40 decision, with the time it loads, whose low byte is the tick within the slot
  always @(posedge dut.sys40) begin
    if ($test$plusargs("time_debug") && dut.u_board_time.window_done && dut.u_board_time.have_best)
      $display("%0t time decided, board %h loaded %h tick %0d of slot %h", $time, dut.u_board_time.board,
               dut.u_board_time.free_ticks + dut.u_board_time.best,
               8'(dut.u_board_time.free_ticks + dut.u_board_time.best),
               24'((dut.u_board_time.free_ticks + dut.u_board_time.best) >> 8));
  end

  // Run figures
  // The counts are taken from the design's own counters and levels, except the demand
  // cycles and the exact burst-buffer peak, which no register gives. The design's
  // BURST_MAX_LEVEL looks at one lane a cycle and can miss a short peak.
  longint sram_cycles_seen, sram_demand, sram_issued;
  int     burst_peak, queue_peak, free_pages_low, metrics_fd;
  longint metrics_step_ns;

  initial begin
    sram_cycles_seen = 0;
    sram_demand = 0;
    sram_issued = 0;
    burst_peak = 0;
    queue_peak = 0;
    free_pages_low = 1 << 30;
  end

  always @(posedge dut.sram100) begin
    sram_cycles_seen++;
    if (dut.u_sram.write_valid || dut.u_sram.any_read) sram_demand++;
    if (dut.u_sram.issue_write || dut.u_sram.issue_read) sram_issued++;
  end

  always @(posedge dut.core80) begin
    if (!dut.rst_core80) begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (int'(dut.bb_level[lane]) > burst_peak) burst_peak = int'(dut.bb_level[lane]);
      if (int'(dut.u_queue.level) > queue_peak) queue_peak = int'(dut.u_queue.level);
      if (dut.u_page_table.init_active == 1'b0 && int'(dut.u_page_table.free_pages) < free_pages_low)
        free_pages_low = int'(dut.u_page_table.free_pages);
    end
  end

  function automatic void write_metrics();
    $fwrite(metrics_fd, "metrics %0d sram_cycles %0d sram_demand %0d sram_issued %0d", $time / 1000,
            sram_cycles_seen, sram_demand, sram_issued);
    $fwrite(metrics_fd, " words_written %0d words_read %0d sram_busy_cycles %0d", dut.u_sram.words_written,
            dut.u_sram.words_read, dut.u_sram.busy_cycles);
    $fwrite(metrics_fd, " burst_peak %0d burst_max_level %0d subtree_max_level %0d", burst_peak,
            dut.burst_max_level, dut.u_merge.subtree_max_level);
    $fwrite(metrics_fd, " queue_level %0d queue_peak %0d free_pages %0d free_pages_low %0d", dut.u_queue.level,
            queue_peak, dut.u_page_table.free_pages, free_pages_low);
    $fwrite(metrics_fd, " early_frees %0d writer_stalls %0d leaf_drops %0d retention_now %0d\n", dut.u_page_table.early_frees,
            dut.u_page_table.writer_stalls, dut.u_merge.leaf_drops, dut.u_page_table.retention_now);
    $fflush(metrics_fd);
  endfunction

  initial begin
    #0;
    wait (end_ps != 0);
    metrics_step_ns = 1_000_000;
    void'($value$plusargs("metrics_step_ns=%d", metrics_step_ns));
    metrics_fd = $fopen({out_dir, "/metrics.txt"}, "w");
    if (metrics_fd == 0) $fatal(1, "cannot write to %s", out_dir);
    forever begin
      #(metrics_step_ns * 1000);
      write_metrics();
      $display("tb_top: at %0d us", $time / 1_000_000);
      $fflush();
    end
  end
`endif

  // Busy and end of run
  initial begin
    #0;
    wait (busy_fd != 0);
    forever begin
      @(busy_p);
      $fwrite(busy_fd, "%0d %0d\n", $time / 1000, busy_p);
    end
  end

  // Lamps
  initial begin
    #0;
    wait (led_fd != 0);
    $fwrite(led_fd, "%0d %h\n", $time / 1000, led);
    forever begin
      @(led);
      $fwrite(led_fd, "%0d %h\n", $time / 1000, led);
    end
  end

  initial begin
    #0;
    wait (end_ps != 0);
    #(end_ps);
`ifndef NETLIST
    write_metrics();
    $fclose(metrics_fd);
`endif
    $fclose(prim_fd);
    $fclose(busy_fd);
    $fclose(reset_fd);
    $fclose(led_fd);
    u_host.close_files();
    if (u_flash.ignored_busy + u_flash.ignored_unlatched + u_flash.clock_too_fast + u_flash.aborted != 0)
      $fatal(1, "tb_top: the flash model saw %0d commands while busy, %0d without write enable, %0d clocks too fast, %0d cut",
             u_flash.ignored_busy, u_flash.ignored_unlatched, u_flash.clock_too_fast, u_flash.aborted);
    $display("tb_top: end of stimulus at %0d ns", end_ps / 1000);
    $finish;
  end
endmodule
