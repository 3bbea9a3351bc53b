# out-of-context timing of adc_capture, clocks a third above their own
FREQUENCY PORT "clk" 107 MHZ;
FREQUENCY PORT "adca_dco" 187 MHZ;
FREQUENCY NET "adca.word_clk" 53.3 MHZ;

LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n" SITE "B4";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "train" SITE "A4";
IOBUF PORT "train" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "D5";
LOCATE COMP "led[1]" SITE "C5";
LOCATE COMP "led[2]" SITE "E6";
LOCATE COMP "led[3]" SITE "D6";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
