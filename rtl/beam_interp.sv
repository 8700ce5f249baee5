module beam_interp #(
  parameter int TAPS = 4
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  tap_valid,
  input  logic [TAPS-1:0][31:0] tap_data,
  input  logic [TAPS-1:0][15:0] tap_coef,
  output logic                  ip_valid,
  output logic [31:0]           ip_data
);

  // channel 1 is I (bits 31:16), channel 0 is Q (bits 15:0)
  logic                                high_valid;
  logic                                product_valid;
  logic                                sum_valid;
  logic [TAPS-1:0][1:0][23:0]          high_part;
  logic [TAPS-1:0][1:0][24:0]          low_part;
  logic [TAPS-1:0][1:0][31:0]          product;
  logic [1:0][33:0]                    sum;
  logic [1:0][33:0]                    sum_next;
  logic [1:0][15:0]                    saturated;

  // valid pipeline
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      high_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      high_valid <= tap_valid;
      product_valid <= high_valid;
      sum_valid <= product_valid;
    end
  end

  // first product stage, the sample split into a signed high byte and an unsigned low byte
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      high_part <= '0;
      low_part <= '0;
    end else if (tap_valid) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int channel = 0; channel < 2; channel++) begin
          high_part[tap][channel] <= $signed(tap_coef[tap]) * $signed(tap_data[tap][16*channel+8 +: 8]);
          low_part[tap][channel] <= $signed(tap_coef[tap]) * $signed({1'b0, tap_data[tap][16*channel +: 8]});
        end
      end
    end
  end

  // second product stage
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product <= '0;
    end else if (high_valid) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int channel = 0; channel < 2; channel++) begin
          product[tap][channel] <= (32'($signed(high_part[tap][channel])) <<< 8) + 32'($signed(low_part[tap][channel]));
        end
      end
    end
  end

  // tap sum with the rounding half added here, so the last stage only saturates
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      sum_next[channel] = 34'd8192;
      for (int tap = 0; tap < TAPS; tap++) begin
        sum_next[channel] = sum_next[channel] + 34'($signed(product[tap][channel]));
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sum <= '0;
    end else if (product_valid) begin
      sum <= sum_next;
    end
  end

  // shift by 14 and saturate to 16 bits
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      if (sum[channel][33:29] == {5{sum[channel][29]}}) begin
        saturated[channel] = sum[channel][29:14];
      end else if (sum[channel][33]) begin
        saturated[channel] = 16'h8000;
      end else begin
        saturated[channel] = 16'h7fff;
      end
    end
  end

  // partition output register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ip_valid <= 1'b0;
      ip_data <= '0;
    end else begin
      ip_valid <= sum_valid;
      if (sum_valid) begin
        ip_data <= {saturated[1], saturated[0]};
      end
    end
  end

endmodule
