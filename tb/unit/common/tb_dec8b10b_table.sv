// dec8b10b_table against dec8b10b, every code group in both columns
module tb_dec8b10b_table;
  logic       clk = 0;
  logic       load = 0;
  logic [9:0] table_code = '0;
  logic       rd_in = 0;
  logic [7:0] table_data;
  logic       table_k, table_code_err, table_disp_err, table_rd_out;

  logic [9:0] logic_code = '0;
  logic [7:0] logic_data;
  logic       logic_k, logic_code_err, logic_disp_err, logic_rd_out;

  dec8b10b_table u_table (
    .clk(clk), .load(load), .code(table_code), .rd_in(rd_in), .data(table_data), .is_k(table_k),
    .code_error(table_code_err), .disparity_error(table_disp_err), .rd_out(table_rd_out)
  );

  dec8b10b u_logic (
    .code(logic_code), .rd_in(rd_in), .data(logic_data), .is_k(logic_k),
    .code_error(logic_code_err), .disparity_error(logic_disp_err), .rd_out(logic_rd_out)
  );

  int errors = 0;
  int compared = 0;
  bit break_one = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("FAIL tb_dec8b10b_table: %s", text);
    if (break_one) $fatal(1, "FAIL tb_dec8b10b_table: stopped at the first error");
  endtask

  task automatic tick();
    #5 clk = 1;
    #5 clk = 0;
  endtask

  // With +break the bench reads one entry as if a bit of the table were flipped
  task automatic compare(input logic [9:0] code, input logic rd);
    logic [11:0] got, want;
    rd_in = rd;
    #1;
    got  = {table_rd_out, table_disp_err, table_code_err, table_k, table_data};
    want = {logic_rd_out, logic_disp_err, logic_code_err, logic_k, logic_data};
    if (break_one && code == 10'h283 && rd) got[0] = !got[0];
    compared++;
    if (got !== want)
      fail($sformatf("code %b rd%0d: table %h, logic %h (rd_out, disp_err, code_err, k, byte)",
                     code, rd, got, want));
  endtask

  initial begin
    break_one = $test$plusargs("break");

    // Load each code group, then check that a read without load holds it
    for (int c = 0; c < 1024; c++) begin
      table_code = 10'(c);
      logic_code = 10'(c);
      load = 1;
      tick();
      load = 0;
      table_code = ~table_code;
      tick();
      compare(10'(c), 1'b0);
      compare(10'(c), 1'b1);
    end

    if (compared != 2048) fail($sformatf("%0d comparisons, expected 2048", compared));
    if (errors == 0) $display("PASS tb_dec8b10b_table: 1024 code groups, both columns");
    else $fatal(1, "FAIL tb_dec8b10b_table: %0d errors", errors);
    $finish;
  end
endmodule
