// clock gates, which yosys read_liberty leaves out because their Liberty function is a
// state table; the enable latch is open while CLK is low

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

module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK
);
  logic enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;
endmodule
