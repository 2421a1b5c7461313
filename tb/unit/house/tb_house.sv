// Flash and I2C registers against the interface's rules, with the project's flash and I2C device models
`timescale 1ps/1ps
module tb_house;
  import reg_types_pkg::*;

  localparam logic [31:0] FLASH_ID_WORD = 32'hEF40_1800;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6250 clk = ~clk;

  int errors = 0;
  int checks = 0;
  bit break_one;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (break_one && what == "JEDEC identity") wanted = ~wanted;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) $display("FAIL tb_house: %s read 0x%08x, expected 0x%08x", what, seen, wanted);
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("FAIL tb_house: %s", what);
    end
  endtask

  // Flash unit with the flash model, and a second one with no flash behind it
  logic        flash_valid, flash_write, flash_rsp_valid;
  logic [6:0]  flash_word;
  logic [31:0] flash_wdata, flash_rdata;
  logic [1:0]  flash_error;
  logic        spi_clock, spi_cs_n, spi_mosi;
  wire         spi_miso;

  pullup (spi_miso);

  flash_spi u_flash (
    .clk(clk), .rst(rst),
    .req_valid(flash_valid), .req_write(flash_write), .req_word(flash_word), .req_wdata(flash_wdata),
    .rsp_valid(flash_rsp_valid), .rsp_rdata(flash_rdata), .rsp_error(flash_error),
    .spi_clock(spi_clock), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  spi_flash u_flash_model (
    .sck(spi_clock), .cs_n(spi_cs_n), .mosi(spi_mosi), .wp_n(1'b1), .hold_n(1'b1), .miso(spi_miso));

  logic        lone_valid, lone_rsp_valid;
  logic [31:0] lone_rdata;
  logic [1:0]  lone_error;
  logic        lone_clock, lone_cs_n, lone_mosi;

  flash_spi #(.POLL_BITS(3)) u_lone (
    .clk(clk), .rst(rst),
    .req_valid(lone_valid), .req_write(flash_write), .req_word(flash_word), .req_wdata(flash_wdata),
    .rsp_valid(lone_rsp_valid), .rsp_rdata(lone_rdata), .rsp_error(lone_error),
    .spi_clock(lone_clock), .spi_cs_n(lone_cs_n), .spi_mosi(lone_mosi), .spi_miso(1'b1));

  // I2C unit with one device at 0x48
  logic        i2c_valid, i2c_write, i2c_rsp_valid;
  logic [4:0]  i2c_word;
  logic [31:0] i2c_wdata, i2c_rdata;
  logic [1:0]  i2c_error;
  logic        scl_low, sda_low, jam_sda, jam_scl;
  wire         scl, sda;

  pullup (scl);
  pullup (sda);
  assign scl = scl_low || jam_scl ? 1'b0 : 1'bz;
  assign sda = sda_low || jam_sda ? 1'b0 : 1'bz;

  i2c_master #(.HOLD_BITS(6)) u_i2c (
    .clk(clk), .rst(rst),
    .req_valid(i2c_valid), .req_write(i2c_write), .req_word(i2c_word), .req_wdata(i2c_wdata),
    .rsp_valid(i2c_rsp_valid), .rsp_rdata(i2c_rdata), .rsp_error(i2c_error),
    .scl_low(scl_low), .sda_low(sda_low), .scl_pin(scl), .sda_pin(sda));

  i2c_device u_device (.scl(scl), .sda(sda));

  // Bus accesses, one at a time like the register block
  logic [31:0] answer;
  logic [1:0]  answer_error;

  task automatic flash_access(input bit write, input logic [15:0] address, input logic [31:0] value, input bit lone = 0);
    int waited;
    @(negedge clk);
    if (lone) lone_valid = 1'b1;
    else flash_valid = 1'b1;
    flash_write = write;
    flash_word  = address[8:2];
    flash_wdata = value;
    @(negedge clk);
    flash_valid = 1'b0;
    lone_valid  = 1'b0;
    waited = 0;
    while (!(lone ? lone_rsp_valid : flash_rsp_valid) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    expect_true($sformatf("flash access 0x%03x answered", address), waited < 100);
    answer       = lone ? lone_rdata : flash_rdata;
    answer_error = lone ? lone_error : flash_error;
  endtask

  task automatic i2c_access(input bit write, input logic [15:0] address, input logic [31:0] value);
    int waited;
    @(negedge clk);
    i2c_valid = 1'b1;
    i2c_write = write;
    i2c_word  = address[6:2];
    i2c_wdata = value;
    @(negedge clk);
    i2c_valid = 1'b0;
    waited = 0;
    while (!i2c_rsp_valid && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    expect_true($sformatf("I2C access 0x%03x answered", address), waited < 100);
    answer       = i2c_rdata;
    answer_error = i2c_error;
  endtask

  // A transfer, waiting for bit 31 to clear
  task automatic flash_run(input logic [31:0] control, input bit lone = 0);
    flash_access(1'b1, ADDR_FLASH_CONTROL, control, lone);
    expect_equal($sformatf("status of FLASH_CONTROL write 0x%08x", control), 32'(answer_error), BUS_DONE);
    do flash_access(1'b0, ADDR_FLASH_CONTROL, 0, lone); while (answer[31]);
  endtask

  task automatic i2c_run(input logic [31:0] control);
    i2c_access(1'b1, ADDR_I2C_CONTROL, control);
    expect_equal($sformatf("status of I2C_CONTROL write 0x%08x", control), 32'(answer_error), BUS_DONE);
    do begin
      #1us;
      i2c_access(1'b0, ADDR_I2C_CONTROL, 0);
    end while (answer[31]);
  endtask

  task automatic flash_read_words(input logic [23:0] address, input int bytes, output logic [31:0] words [64]);
    flash_access(1'b1, ADDR_FLASH_ADDRESS, 32'(address));
    flash_run(32'h8200_0003 | (32'(bytes) << 16));
    for (int index = 0; index < 64; index++) begin
      flash_access(1'b0, ADDR_FLASH_DATA + 16'(4 * index), 0);
      words[index] = answer;
    end
  endtask

  task automatic flash_program(input logic [23:0] address, input int bytes);
    flash_run(32'h8000_0006);
    flash_access(1'b1, ADDR_FLASH_ADDRESS, 32'(address));
    flash_run(32'h8E00_0002 | (32'(bytes) << 16));
  endtask

  // SPI clock and chip select timing
  realtime last_rise = 0, shortest_period = 1.0e9, cs_rise = 0, shortest_deselect = 1.0e9;
  always @(posedge spi_clock) begin
    if (last_rise > 0 && !spi_cs_n && $realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
    last_rise = $realtime;
  end
  always @(negedge spi_cs_n) begin
    last_rise = 0;
    if (cs_rise > 0 && $realtime - cs_rise < shortest_deselect) shortest_deselect = $realtime - cs_rise;
  end
  always @(posedge spi_cs_n) cs_rise = $realtime;

  // SCL low and high times, the high time counted while nobody holds SCL low
  realtime scl_fell = 0, scl_rose = 0, shortest_low = 1.0e9, shortest_high = 1.0e9;
  always @(negedge scl) begin
    if (scl_rose > 0 && !jam_sda && $realtime - scl_rose < shortest_high) shortest_high = $realtime - scl_rose;
    scl_fell = $realtime;
  end
  always @(posedge scl) begin
    if (scl_fell > 0 && $realtime - scl_fell < shortest_low) shortest_low = $realtime - scl_fell;
    scl_rose = $realtime;
  end

  logic [31:0] words [64];
  logic [31:0] pattern [64];
  realtime     started;

  initial begin
    break_one   = $test$plusargs("break");
    flash_valid = 1'b0;
    lone_valid  = 1'b0;
    i2c_valid   = 1'b0;
    flash_write = 1'b0;
    i2c_write   = 1'b0;
    flash_word  = '0;
    i2c_word    = '0;
    flash_wdata = '0;
    i2c_wdata   = '0;
    jam_sda     = 1'b0;
    jam_scl     = 1'b0;
    repeat (10) @(posedge clk);
    rst = 1'b0;

    // Identity, status and write enable
    flash_run(32'h8003_009F);
    flash_access(1'b0, ADDR_FLASH_DATA, 0);
    expect_equal("JEDEC identity", answer, FLASH_ID_WORD);
    flash_access(1'b0, ADDR_FLASH_CONTROL, 0);
    expect_equal("FLASH_CONTROL after identify", answer, 32'h0003_009F);
    flash_run(32'h8000_0006);
    flash_run(32'h8001_0005);
    flash_access(1'b0, ADDR_FLASH_DATA, 0);
    expect_equal("status after write enable", answer, 32'h0200_0000);

    // Window and the unmapped words of the flash block
    for (int index = 0; index < 64; index++) begin
      pattern[index] = 32'h0102_0304 * (index + 1) ^ 32'hA5C3_0F69;
      flash_access(1'b1, ADDR_FLASH_DATA + 16'(4 * index), pattern[index]);
      expect_equal("window write status", 32'(answer_error), BUS_DONE);
    end
    flash_access(1'b0, ADDR_FLASH_DATA + 16'd252, 0);
    expect_equal("window word 63", answer, pattern[63]);
    flash_access(1'b0, 16'hD08, 0);
    expect_equal("status of 0xD08", 32'(answer_error), BUS_NO_SUCH);
    flash_access(1'b1, ADDR_FLASH_CONTROL, 32'h01FF_0000);
    flash_access(1'b0, ADDR_FLASH_CONTROL, 0);
    expect_equal("length clipped to 256", answer & 32'h01FF_0000, 32'h0100_0000);

    // Erase, with refused writes while it runs
    flash_access(1'b1, ADDR_FLASH_ADDRESS, 32'h0001_2345);
    started = $realtime;
    flash_access(1'b1, ADDR_FLASH_CONTROL, 32'h8A00_0020);
    flash_access(1'b0, ADDR_FLASH_CONTROL, 0);
    expect_true("busy during the erase", answer[31]);
    flash_access(1'b1, ADDR_FLASH_CONTROL, 32'h8000_0006);
    expect_equal("FLASH_CONTROL write while busy", 32'(answer_error), BUS_READ_ONLY);
    flash_access(1'b1, ADDR_FLASH_ADDRESS, 32'h0000_0000);
    expect_equal("FLASH_ADDRESS write while busy", 32'(answer_error), BUS_READ_ONLY);
    do flash_access(1'b0, ADDR_FLASH_CONTROL, 0); while (answer[31]);
    expect_true("erase waited for the flash", $realtime - started >= u_flash_model.T_SECTOR * 1000.0);
    expect_equal("FLASH_CONTROL after the erase", answer, 32'h0A00_0020);
    flash_access(1'b0, ADDR_FLASH_ADDRESS, 0);
    expect_equal("FLASH_ADDRESS kept", answer, 32'h0001_2345);
    expect_equal("commands ignored by the flash", u_flash_model.ignored_busy + u_flash_model.ignored_unlatched, 0);

    // Program a page, read it back, program again to see bits only cleared
    flash_program(24'h01_2300, 256);
    flash_read_words(24'h01_2300, 256, words);
    for (int index = 0; index < 64; index++) expect_equal($sformatf("page word %0d", index), words[index], pattern[index]);
    for (int index = 0; index < 64; index++) flash_access(1'b1, ADDR_FLASH_DATA + 16'(4 * index), 32'hF0F0_F0F0);
    flash_program(24'h01_2300, 256);
    flash_read_words(24'h01_2300, 256, words);
    for (int index = 0; index < 64; index++)
      expect_equal($sformatf("twice programmed word %0d", index), words[index], pattern[index] & 32'hF0F0_F0F0);

    // Eight bytes past the end of a page wrap to its start
    for (int index = 0; index < 4; index++) flash_access(1'b1, ADDR_FLASH_DATA + 16'(4 * index), 32'h1122_3344 + 32'(index));
    flash_run(32'h8000_0006);
    flash_access(1'b1, ADDR_FLASH_ADDRESS, 32'h0001_27F8);
    flash_run(32'h8E10_0002);
    flash_read_words(24'h01_27F8, 8, words);
    expect_equal("end of page", words[0], 32'h1122_3344);
    expect_equal("end of page", words[1], 32'h1122_3345);
    flash_read_words(24'h01_2700, 9, words);
    expect_equal("wrapped to the page start", words[0], 32'h1122_3346);
    expect_equal("wrapped to the page start", words[1], 32'h1122_3347);
    expect_equal("short read ends in zeros", words[2], 32'hFF00_0000);
    expect_equal("word past a short read kept", words[3], 32'h1122_3347);

    // Sector erase back to 0xFF
    flash_run(32'h8000_0006);
    flash_access(1'b1, ADDR_FLASH_ADDRESS, 32'h0001_2FFF);
    flash_run(32'h8A00_0020);
    flash_read_words(24'h01_2300, 256, words);
    for (int index = 0; index < 64; index++) expect_equal($sformatf("erased word %0d", index), words[index], 32'hFFFF_FFFF);
    expect_true($sformatf("SCK period %0.1f ns, 25 expected", shortest_period / 1000.0), shortest_period >= 24_999);
    expect_true($sformatf("CS high for %0.1f ns, 112.5 needed", shortest_deselect / 1000.0), shortest_deselect >= 112_499);
    expect_equal("flash warnings", u_flash_model.ignored_busy + u_flash_model.ignored_unlatched
                 + u_flash_model.clock_too_fast + u_flash_model.aborted, 0);

    // A wait with no flash behind it ends with the timeout flag
    flash_run(32'h8800_0006, 1'b1);
    expect_equal("timeout with no flash", answer, 32'h2800_FF06);

    // I2C: absent device, register write, pointer write and read back, at 400 kHz
    i2c_run(32'h8000_7021);
    expect_equal("NACK from 0x21", answer, 32'h0001_7021);
    i2c_access(1'b1, ADDR_I2C_DATA, 32'h0212_3400);
    i2c_run(32'h8000_7348);
    expect_equal("I2C_CONTROL after a write", answer, 32'h0000_7348);
    expect_equal("device register 2", 32'(u_device.registers[2]), 32'h1234);
    i2c_access(1'b1, ADDR_I2C_DATA, 32'h0200_0000);
    i2c_run(32'h8000_5148);
    i2c_access(1'b1, ADDR_I2C_CONTROL, 32'h8000_72C8);
    i2c_access(1'b1, ADDR_I2C_DATA, 32'h0);
    expect_equal("I2C_DATA write while busy", 32'(answer_error), BUS_READ_ONLY);
    do begin
      #1us;
      i2c_access(1'b0, ADDR_I2C_CONTROL, 0);
    end while (answer[31]);
    expect_equal("flags after the read", answer, 32'h0000_72C8);
    i2c_access(1'b0, ADDR_I2C_DATA, 0);
    expect_equal("register 2 read back", answer, 32'h1234_0000);
    expect_true($sformatf("SCL low %0.0f ns at 400 kHz", shortest_low / 1000.0), shortest_low >= 1_300_000);
    expect_true($sformatf("SCL high %0.0f ns at 400 kHz", shortest_high / 1000.0), shortest_high >= 600_000);

    // Read-only register refused by the device, at 100 kHz
    shortest_low  = 1.0e9;
    shortest_high = 1.0e9;
    i2c_access(1'b1, ADDR_I2C_DATA, 32'h0000_0100);
    i2c_run(32'h8000_3348);
    expect_equal("data NACK on a read-only register", answer, 32'h0002_3348);
    i2c_access(1'b1, ADDR_I2C_DATA, 32'h0000_0000);
    i2c_run(32'h8000_1148);
    i2c_run(32'h8000_33C8);
    i2c_access(1'b0, ADDR_I2C_DATA, 0);
    expect_equal("temperature, its high byte again", answer, 32'h1B40_1B00);
    expect_true($sformatf("SCL low %0.0f ns at 100 kHz", shortest_low / 1000.0), shortest_low >= 4_700_000);
    expect_true($sformatf("SCL high %0.0f ns at 100 kHz", shortest_high / 1000.0), shortest_high >= 4_000_000);
    i2c_access(1'b0, 16'hD88, 0);
    expect_equal("status of 0xD88", 32'(answer_error), BUS_NO_SUCH);

    // START with SDA held low
    jam_sda = 1'b1;
    #1us;
    i2c_run(32'h8000_7048);
    expect_equal("bus busy", answer, 32'h0004_7048);
    jam_sda = 1'b0;

    // SCL held low for good after the START
    #20us;
    i2c_access(1'b1, ADDR_I2C_CONTROL, 32'h8000_7148);
    #3us;
    jam_scl = 1'b1;
    do begin
      #1us;
      i2c_access(1'b0, ADDR_I2C_CONTROL, 0);
    end while (answer[31]);
    expect_equal("SCL held past the limit", answer, 32'h0008_7148);
    expect_true("SDA released after the hold limit", sda === 1'b1);
    jam_scl = 1'b0;
    #20us;
    i2c_run(32'h8000_7048);
    expect_equal("the device answers again", answer, 32'h0000_7048);

    if (errors == 0) $display("PASS tb_house: %0d checks, flash %0d commands, device %0d starts",
                              checks, u_flash_model.commands, u_device.starts);
    else $display("FAIL tb_house: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_house: 1 of 1 checks failed, the bench timed out");
    $finish;
  end
endmodule
