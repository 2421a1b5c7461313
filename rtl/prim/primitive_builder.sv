// Hit count and ToT sum of one region for the slots in flight, indexed by slot mod 8
module primitive_builder
  import daq_pkg::*;
#(
  parameter int REGION = 0
) (
  input  logic                   clk,          // sys40
  input  logic                   rst,

  // Accepted summary, with the region its lane maps to
  input  logic                   accept_valid,
  input  logic [2:0]             accept_region,
  input  logic [2:0]             accept_index,   // slot mod 8
  input  logic [15:0]            accept_count,
  input  logic [19:0]            accept_tot,

  // The tracker never closes a slot in the same cycle as it accepts a summary.
  input  logic                   close_valid,
  input  logic [2:0]             close_index,

  // Results, from the cycle after a close until the cycle after the next close
  output logic                   result_valid,
  output logic [15:0]            result_count,
  output logic [19:0]            result_tot,
  output logic                   result_saturated
);

  // Sums in LUT RAM
  // Accepts and closes never share a cycle, so one read port serves both and the
  // RAM is not duplicated. An entry whose live bit is clear reads as zero.
  logic [35:0] sums [8];
  logic [7:0]  saturated;
  logic [7:0]  live;

  logic [2:0]  index;
  logic [35:0] stored;
  logic        mine, was_live;
  logic [16:0] count_sum;
  logic [20:0] tot_sum;
  logic [15:0] count_next;
  logic [19:0] tot_next;

  assign index       = accept_valid ? accept_index : close_index;
  assign stored      = sums[index];
  assign was_live    = live[index];
  assign mine        = accept_valid && accept_region == 3'(REGION);

  // Accumulate
  // The adders take the stored value as it is, and the live bit then picks either the
  // saturated sum or the new summary alone, so the gating and the saturation share a LUT.
  assign count_sum  = {1'b0, stored[35:20]} + {1'b0, accept_count};
  assign tot_sum    = {1'b0, stored[19:0]} + {1'b0, accept_tot};
  assign count_next = !was_live ? accept_count : count_sum[16] ? 16'hFFFF : count_sum[15:0];
  assign tot_next   = !was_live ? accept_tot : tot_sum[20] ? 20'hFFFFF : tot_sum[19:0];

  always_ff @(posedge clk) begin
    if (mine) sums[index] <= {count_next, tot_next};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live      <= '0;
      saturated <= '0;
    end else begin
      if (mine) begin
        live[index]      <= 1'b1;
        saturated[index] <= was_live && (saturated[index] || count_sum[16] || tot_sum[20]);
      end
      if (close_valid) live[close_index] <= 1'b0;
    end
  end

  // Read out, valid in the cycle after a close
  always_ff @(posedge clk) begin
    result_valid <= close_valid && !rst;
    if (close_valid) begin
      result_count     <= was_live ? stored[35:20] : '0;
      result_tot       <= was_live ? stored[19:0] : '0;
      result_saturated <= was_live && saturated[index];
    end
  end

endmodule
