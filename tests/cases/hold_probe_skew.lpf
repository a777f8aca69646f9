# =============================================================================
# hold_probe_skew.lpf : pins and clock of the same-clock hold probe
# =============================================================================

FREQUENCY PORT "clk" 100 MHz;

LOCATE COMP "clk" SITE "A12";
LOCATE COMP "d"   SITE "A13";
LOCATE COMP "q"   SITE "AD25";

IOBUF PORT  "clk" IO_TYPE=LVCMOS25;
IOBUF PORT  "d"   IO_TYPE=LVCMOS25;
IOBUF PORT  "q"   IO_TYPE=LVCMOS33;
