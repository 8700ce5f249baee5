module brr_sram_2p_256x32 (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_data,
  input  logic        b_clk,
  input  logic        b_read,
  input  logic [7:0]  b_address,
  output logic [31:0] b_data
);

  logic [31:0] a_unused;

  // port a write only, port b read only, bist off
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK      (a_clk),
    .A_MEN      (a_write),
    .A_WEN      (a_write),
    .A_REN      (1'b0),
    .A_ADDR     (a_address),
    .A_DIN      (a_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_unused),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (b_clk),
    .B_MEN      (b_read),
    .B_WEN      (1'b0),
    .B_REN      (b_read),
    .B_ADDR     (b_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
