// Scan clock mux at the root of a functional clock.
module eva_clock_mux (
  input  func_clk,
  input  scan_clk,
  input  scan_mode,
  output clk_out
);

  wire func_select;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverted select.
  INVx2_ASAP7_75t_SL u_select (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(func_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
