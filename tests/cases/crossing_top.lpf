FREQUENCY PORT "pin_clk_a" 74.25 MHz;
FREQUENCY PORT "pin_clk_b" 60 MHz;

LOCATE COMP "pin_clk_a" SITE "H2";
IOBUF PORT "pin_clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "pin_clk_b" SITE "D13";
IOBUF PORT "pin_clk_b" IO_TYPE=LVCMOS33;

LOCATE COMP "rst_n" SITE "D10";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "D9";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "C9";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
LOCATE COMP "q_raw" SITE "E8";
IOBUF PORT "q_raw" IO_TYPE=LVCMOS33;
