// ============================================================================
// hold_probe_skew.sv : same-clock flop pair with negative hold slack
// ============================================================================

// Both flops are bound to fixed slices one tile apart. Their clock has two
// loads only and stays on fabric routing, where nextpnr routes the edge to the
// capturing flop about 0.4 ns later than to the launching one. That is more
// than the data path gains over the hold time, so the slack is negative by
// nextpnr's own figures. On the global network nextpnr models no clock delay,
// and no same-clock pair there falls below the hold time and assumed skew.
module hold_probe_skew (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic launch;

  (* BEL = "X62/Y19/SLICEA.FF0" *)
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .LSRMUX("0"), .REGSET("RESET")) first (
    .CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(d), .Q(launch)
  );

  (* BEL = "X63/Y18/SLICEA.FF0" *)
  TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .LSRMUX("0"), .REGSET("RESET")) second (
    .CLK(clk), .CE(1'b1), .LSR(1'b0), .DI(launch), .Q(q)
  );

endmodule
