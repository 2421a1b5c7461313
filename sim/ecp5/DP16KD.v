`timescale 1ps/1ps
// DP16KD simulation model for netlist runs
// The array is held as 2048 nine-bit bytes. An 18-bit word takes two of them, low byte
// first, and the 1, 2 and 4-bit widths use the low eight bits of each byte only.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter [39:0] CSDECODE_A = "0b000";
  parameter [39:0] CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter integer WID = 0;
  parameter INIT_DATA = "STATIC";

  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0, INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0, INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0, INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  // Each INITVAL holds sixteen 18-bit words, one per 20-bit field
  localparam [20479:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  reg [8:0] bytes [0:2047];
  integer word;

  initial begin
    for (word = 0; word < 1024; word = word + 1) begin
      bytes[2 * word]     = INIT_ALL[word * 20 +: 9];
      bytes[2 * word + 1] = INIT_ALL[word * 20 + 9 +: 9];
    end
  end

  // Options outside the model
  initial begin
    if (!(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD model: data widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG"))
      $fatal(1, "DP16KD model: REGMODE %s, %s", REGMODE_A, REGMODE_B);
    if (!(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE") ||
        !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE"))
      $fatal(1, "DP16KD model: WRITEMODE %s, %s", WRITEMODE_A, WRITEMODE_B);
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "DP16KD model: RESETMODE %s", RESETMODE);
    if (!(CLKAMUX == "CLKA" || CLKAMUX == "INV") || !(CLKBMUX == "CLKB" || CLKBMUX == "INV"))
      $fatal(1, "DP16KD model: clock muxes %s, %s", CLKAMUX, CLKBMUX);
  end

  // Port pins as arrays, port A first. The 36-bit width is the pseudo dual-port mode, which
  // writes {DIB, DIA} through port A and reads {DOB, DOA} through port B.
  wire [17:0] pins_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] pins_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [35:0] data_in [0:1];
  wire [13:0] address [0:1];
  wire [2:0]  select  [0:1];
  wire [35:0] data_out [0:1];
  wire [1:0]  clock, enable, output_enable, write, reset;

  assign data_in[0] = DATA_WIDTH_A == 36 ? {pins_b, pins_a} : {18'd0, pins_a};
  assign data_in[1] = {18'd0, pins_b};
  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select[0]  = {CSA2, CSA1, CSA0};
  assign select[1]  = {CSB2, CSB1, CSB0};
  assign clock         = {CLKBMUX == "INV" ? ~CLKB : CLKB, CLKAMUX == "INV" ? ~CLKA : CLKA};
  assign enable        = {CEB, CEA};
  assign output_enable = {OCEB, OCEA};
  assign write         = {WEB, WEA};
  assign reset         = {RSTB, RSTA};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    DATA_WIDTH_B == 36 ? data_out[1][17:0] : data_out[0][17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    DATA_WIDTH_B == 36 ? data_out[1][35:18] : data_out[1][17:0];

  genvar port;
  generate
    for (port = 0; port < 2; port = port + 1) begin : g_port
      localparam integer WIDTH = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      localparam [39:0]  DECODE = port == 0 ? CSDECODE_A : CSDECODE_B;
      localparam         OUTREG = port == 0 ? REGMODE_A == "OUTREG" : REGMODE_B == "OUTREG";
      localparam         THROUGH = port == 0 ? WRITEMODE_A == "WRITETHROUGH" : WRITEMODE_B == "WRITETHROUGH";
      localparam         BEFORE = port == 0 ? WRITEMODE_A == "READBEFOREWRITE" : WRITEMODE_B == "READBEFOREWRITE";
      localparam [8:0]   FIELD = WIDTH >= 9 ? 9'h1ff : (9'h1 << WIDTH) - 9'h1;

      // Byte and bit position of the addressed word
      wire [13:0] at = address[port];
      wire [35:0] in = data_in[port];
      wire [10:0] index = WIDTH == 36 ? {at[13:5], 2'b00} : WIDTH == 18 ? {at[13:4], 1'b0} : at[13:3];
      wire [2:0]  shift = WIDTH == 4 ? {at[2], 2'b00} : WIDTH == 2 ? {at[2:1], 1'b0} : WIDTH == 1 ? at[2:0] : 3'd0;
      wire [8:0]  mask = FIELD << shift;

      // The low address bits are byte enables at 18 and 36 bits
      wire [3:0]  lanes = WIDTH == 36 ? at[3:0] : WIDTH == 18 ? {2'b00, at[1:0]} : 4'b0001;
      wire        active = enable[port] && select[port] == {DECODE[16], DECODE[8], DECODE[0]};

      wire [8:0]  byte0 = bytes[index];
      wire [8:0]  byte1 = bytes[index + 11'd1];
      wire [8:0]  byte2 = bytes[index + 11'd2];
      wire [8:0]  byte3 = bytes[index + 11'd3];
      wire [35:0] stored = WIDTH == 36 ? {byte3, byte2, byte1, byte0} :
                           WIDTH == 18 ? {18'd0, byte1, byte0} : {27'd0, (byte0 & mask) >> shift};
      wire [35:0] written = WIDTH == 36 ? {lanes[3] ? in[35:27] : byte3, lanes[2] ? in[26:18] : byte2,
                                           lanes[1] ? in[17:9] : byte1, lanes[0] ? in[8:0] : byte0} :
                            WIDTH == 18 ? {18'd0, lanes[1] ? in[17:9] : byte1, lanes[0] ? in[8:0] : byte0} :
                                          {27'd0, in[8:0] & FIELD};

      reg [35:0] latch, registered;

      initial begin
        latch = 36'd0;
        registered = 36'd0;
      end

      always @(posedge clock[port])
        if (active && write[port]) begin
          if (lanes[0]) bytes[index] <= (byte0 & ~mask) | ((in[8:0] << shift) & mask);
          if (lanes[1]) bytes[index + 11'd1] <= in[17:9];
          if (lanes[2]) bytes[index + 11'd2] <= in[26:18];
          if (lanes[3]) bytes[index + 11'd3] <= in[35:27];
        end

      // Output latch and output register; NORMAL leaves the latch alone while writing
      if (RESETMODE == "ASYNC") begin : g_async
        always @(posedge clock[port] or posedge reset[port])
          if (reset[port]) begin
            latch <= 36'd0;
            registered <= 36'd0;
          end else begin
            if (active && (!write[port] || BEFORE)) latch <= stored;
            else if (active && THROUGH) latch <= written;
            if (output_enable[port]) registered <= latch;
          end
      end else begin : g_sync
        always @(posedge clock[port])
          if (reset[port]) begin
            latch <= 36'd0;
            registered <= 36'd0;
          end else begin
            if (active && (!write[port] || BEFORE)) latch <= stored;
            else if (active && THROUGH) latch <= written;
            if (output_enable[port]) registered <= latch;
          end
      end

      assign data_out[port] = OUTREG ? registered : latch;
    end
  endgenerate
endmodule
