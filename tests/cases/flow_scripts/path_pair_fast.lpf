# Path pair pins with a clock target no design can meet, for the timing-failure test

FREQUENCY PORT "clk" 900 MHz;
LOCATE COMP "clk" SITE "C4";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "a[0]" SITE "C3";
IOBUF PORT "a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[1]" SITE "D4";
IOBUF PORT "a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[2]" SITE "D3";
IOBUF PORT "a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[3]" SITE "B1";
IOBUF PORT "a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[4]" SITE "B3";
IOBUF PORT "a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[5]" SITE "D2";
IOBUF PORT "a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[6]" SITE "E1";
IOBUF PORT "a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[7]" SITE "E3";
IOBUF PORT "a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[0]" SITE "D1";
IOBUF PORT "b[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[1]" SITE "F2";
IOBUF PORT "b[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[2]" SITE "F1";
IOBUF PORT "b[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[3]" SITE "E4";
IOBUF PORT "b[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[4]" SITE "F3";
IOBUF PORT "b[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[5]" SITE "F5";
IOBUF PORT "b[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[6]" SITE "F4";
IOBUF PORT "b[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[7]" SITE "H6";
IOBUF PORT "b[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "J6";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "long_q" SITE "K6";
IOBUF PORT "long_q" IO_TYPE=LVCMOS33;
LOCATE COMP "short_q" SITE "H4";
IOBUF PORT "short_q" IO_TYPE=LVCMOS33;
