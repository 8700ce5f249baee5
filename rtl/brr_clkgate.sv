module brr_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GATE(enable),
    .SCE (test_mode),
    .CLK (clk),
    .GCLK(gclk)
  );

endmodule
