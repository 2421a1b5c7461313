// One watched signal group: X or Z after its domain's reset was first released
`timescale 1ps/1ps
module xcheck_watch #(
  parameter string NAME   = "",
  parameter string DOMAIN = "",
  parameter int    WIDTH  = 1,
  parameter bit    FLOATS = 1'b0,    // an inout line that may float, so Z is allowed
  parameter bit    DATA   = 1'b0     // address or data, reported but not failed
) (
  input wire             clk,
  input wire             rst,
  input wire [WIDTH-1:0] value
);
  longint           released_at = -1;
  longint           first_at    = -1;
  longint           last_at     = -1;
  longint           samples     = 0;
  longint           unknowns    = 0;
  logic [WIDTH-1:0] first_value;

  function automatic bit unknown(input logic [WIDTH-1:0] sample);
    for (int index = 0; index < WIDTH; index++)
      if (sample[index] === 1'bx || (!FLOATS && sample[index] === 1'bz)) return 1'b1;
    return 1'b0;
  endfunction

  // A reset that turns unknown after its release counts against the group
  always @(posedge clk) begin
    if (released_at < 0 && rst === 1'b0) released_at = $time;
    if (released_at >= 0) begin
      samples++;
      if (unknown(value) || (rst !== 1'b0 && rst !== 1'b1)) begin
        unknowns++;
        last_at = $time;
        if (first_at < 0) begin
          first_at    = $time;
          first_value = value;
          $display("xcheck: %s (%s) unknown at %0d ns: %b", NAME, DOMAIN, $time / 1000, value);
        end
      end
    end
  end

  always @(tb_xcheck.report) begin
    tb_xcheck.groups++;
    tb_xcheck.bits += WIDTH;
    if (released_at < 0) begin
      tb_xcheck.unreleased++;
      $display("xcheck: %-28s %-12s %4d bits  reset never released", NAME, DOMAIN, WIDTH);
    end else if (unknowns != 0) begin
      if (DATA) tb_xcheck.data_unknown++;
      else tb_xcheck.failed++;
      $write("xcheck: %-28s %-12s %4d bits  released %0d ns, X/Z in %0d of %0d samples, %0d to %0d ns, first %b",
             NAME, DOMAIN, WIDTH, released_at / 1000, unknowns, samples, first_at / 1000, last_at / 1000,
             first_value);
      if (DATA) $write(" (data, not failed)");
      $write("\n");
    end else begin
      $display("xcheck: %-28s %-12s %4d bits  released %0d ns, clean in %0d samples",
               NAME, DOMAIN, WIDTH, released_at / 1000, samples);
    end
  end
endmodule
