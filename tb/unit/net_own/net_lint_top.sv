// Network stack and register block joined for lint and out-of-context timing
module net_lint_top
  import reg_types_pkg::*;
(
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        tx_clk,
  // Resets also feed partner reset synchronizers, as in async_fifo
  /* verilator lint_off SYNCASYNCNET */
  input  logic        tx_rst,
  input  logic        rx_clk,
  input  logic        rx_rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [3:0]        dg_valid,
  output logic [3:0]        dg_ready,
  input  logic [3:0][31:0]  dg_data,
  input  logic [3:0]        dg_first,
  input  logic [3:0]        dg_last,
  input  logic [3:0][8:0]   dg_words,

  input  logic        clock_loss,
  output status_link_t status_request,
  input  status_link_t status_answer,
  input  logic        ecc_inject_done,
  input  logic [1:0]  board_id,
  output reg_settings_t settings,
  output logic        clear_counters,
  output logic [6:0]  domain_reset,
  output logic        stat_req_valid,
  output logic [4:0]  stat_req_lane,
  output logic [3:0]  stat_req_index,
  input  logic        stat_rsp_valid,
  input  logic [31:0] stat_rsp_value,

  output logic [15:0] credits,
  output logic [31:0] datagrams_sent,
  output logic [31:0] events_sent,
  output logic [31:0] rx_bad_frames,
  output logic [31:0] register_requests,
  output logic [31:0] tx_lost_datagrams,

  output logic [7:0]  tx_byte,
  output logic        tx_en,
  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er
);
  logic        req_valid, req_write, req_ready, rsp_valid;
  logic [15:0] addr;
  logic [31:0] wdata, rdata;
  logic [1:0]  rsp_error;

  net_stack u_stack (
    .core_clk, .core_rst, .tx_clk, .tx_rst, .rx_clk, .rx_rst, .clear_counters,
    .dg_valid, .dg_ready, .dg_data, .dg_first, .dg_last, .dg_words,
    .reg_req_valid(req_valid), .reg_req_write(req_write), .reg_addr(addr), .reg_wdata(wdata),
    .reg_req_ready(req_ready), .reg_rsp_valid(rsp_valid), .reg_rdata(rdata), .reg_rsp_error(rsp_error),
    .mac(settings.mac), .ip(settings.ip), .event_port(settings.event_port), .reg_port(settings.reg_port),
    .credits, .datagrams_sent, .events_sent, .rx_bad_frames, .register_requests, .tx_lost_datagrams,
    .tx_byte, .tx_en, .rx_byte, .rx_dv, .rx_er);

  registers u_registers (
    .clk(core_clk), .rst(core_rst),
    .req_valid, .req_write, .addr, .wdata, .req_ready, .rsp_valid, .rdata, .rsp_error,
    .settings, .clock_loss, .status_request, .status_answer, .ecc_inject_done, .board_id, .clear_counters, .domain_reset,
    .stat_req_valid, .stat_req_lane, .stat_req_index, .stat_rsp_valid, .stat_rsp_value);
endmodule
