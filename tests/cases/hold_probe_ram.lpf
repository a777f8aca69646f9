# =============================================================================
# hold_probe_ram.lpf : pins and clock of the block RAM hold probe
# =============================================================================

FREQUENCY PORT "clk" 100 MHz;

LOCATE COMP "clk"      SITE "A12";
LOCATE COMP "d"        SITE "A13";
LOCATE COMP "q"        SITE "AD25";
LOCATE COMP "observed" SITE "AE25";

IOBUF PORT  "clk"      IO_TYPE=LVCMOS25;
IOBUF PORT  "d"        IO_TYPE=LVCMOS25;
IOBUF PORT  "q"        IO_TYPE=LVCMOS33;
IOBUF PORT  "observed" IO_TYPE=LVCMOS33;
