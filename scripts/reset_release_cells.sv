// functional models of the kit cells that the RTL instantiates, for Verilator, which
// can't parse the kit's cell Verilog (user primitives and timing checks)

module sg13g2_buf_2 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

// the enable latch is open while CLK is low, so the gated clock has no glitch
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);
  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
