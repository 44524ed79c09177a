module cfm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // The kit has no two-input mux, so the mux is an inverter and an AO22
  // placed by name. The select is static in each mode, so no glitch guard
  // is needed.
  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select_scan),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_scan),
    .B2(select_scan),
    .Y (clk_out)
  );

endmodule
