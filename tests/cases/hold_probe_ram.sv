// ============================================================================
// hold_probe_ram.sv : flop to block RAM chip select, one global clock
// ============================================================================

// The flop is bound to the slice that reaches the RAM's CSB0 pin on the
// shortest route, and CSB0 has the largest hold time of the RAM's port B
// pins in the timing database. On the global network nextpnr models no clock
// delay, so the slack is the arrival less that hold time and the assumed
// skew, and it is negative. A second flop on the same clock, with positive
// slack, makes sure that the check reports the worse of the two.
module hold_probe_ram (
  input  logic clk,
  input  logic d,
  output logic q,
  output logic observed
);

  logic clock, select;

  DCCA buffer (.CLKI(clk), .CE(1'b1), .CLKO(clock));

  (* BEL = "X97/Y47/SLICEC.FF0" *)
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .LSRMUX("0"), .REGSET("RESET")) chip_select (
    .CLK(clock), .CE(1'b1), .LSR(1'b0), .DI(d), .Q(select)
  );

  (* BEL = "X97/Y47/SLICED.FF0" *)
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .LSRMUX("0"), .REGSET("RESET")) observer (
    .CLK(clock), .CE(1'b1), .LSR(1'b0), .DI(select), .Q(observed)
  );

  (* BEL = "X96/Y46/EBR0", keep *)
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) memory (
    .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .CLKB(clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b1), .RSTB(1'b0),
    .CSB0(select), .CSB1(1'b0), .CSB2(1'b0),
    .DIB0(d), .DOA0(q)
  );

endmodule
