# Hold check case pins, on sites of the board oscillator and SDRAM A

LOCATE COMP "clk" SITE "C18";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "enable" SITE "E10";
IOBUF PORT "enable" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "B9";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "C10";
IOBUF PORT "q" IO_TYPE=LVCMOS33;

FREQUENCY PORT "clk" 50 MHZ;
