# Pins of the clocking sample, upper-left corner and left bank of the LFE5U-85F-8BG381
LOCATE COMP "clk_pin" SITE "A4";
IOBUF PORT "clk_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_pin" 40 MHz;
LOCATE COMP "other_pin" SITE "B4";
IOBUF PORT "other_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "other_pin" 50 MHz;
LOCATE COMP "serial_in" SITE "E4";
IOBUF PORT "serial_in" IO_TYPE=LVCMOS25;
LOCATE COMP "serial_out" SITE "C3";
IOBUF PORT "serial_out" IO_TYPE=LVCMOS25;
LOCATE COMP "result[0]" SITE "C4";
LOCATE COMP "result[1]" SITE "B3";
LOCATE COMP "result[2]" SITE "A3";
LOCATE COMP "result[3]" SITE "D5";
