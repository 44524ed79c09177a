module scan_enable_leak (
  input  wire clk,
  input  wire scan_en,
  input  wire scan_in,
  input  wire data_in,
  input  wire enable,
  output wire data_out
);

  wire gated_clk;
  wire leaked;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

  AND2x2_ASAP7_75t_L u_leak (
    .A(scan_en),
    .B(data_in),
    .Y(leaked)
  );

  SDFHx1_ASAP7_75t_L u_flop (
    .CLK(gated_clk),
    .D  (leaked),
    .SE (scan_en),
    .SI (scan_in),
    .QN (data_out)
  );

endmodule
