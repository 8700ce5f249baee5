module brr_merge (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         fifo_open,

  input  logic         merge_valid,
  input  logic         merge_first,
  input  logic [3:0]   merge_mask,
  input  logic         merge_overlap,
  input  logic [63:0]  line_weight,

  input  logic [3:0]   ip_valid,
  input  logic [127:0] ip_data,

  output logic         write_valid,
  output logic [31:0]  write_data
);

  // command register to merge input register, edges -2 to 7
  localparam int COMMAND_DELAY = 10;

  localparam logic signed [15:0] UNITY = 16'sd16384;

  logic [COMMAND_DELAY-1:0]      delay_valid;
  logic [COMMAND_DELAY-1:0]      delay_first;
  logic [COMMAND_DELAY-1:0][3:0] delay_mask;
  logic [COMMAND_DELAY-1:0]      delay_overlap;
  logic                          command_valid;
  logic [3:0]                    command_mask;
  logic                          command_overlap;
  logic [3:0][15:0]              weight;

  logic                          input_valid;
  logic [3:0][15:0]              input_weight;
  logic [3:0][31:0]              input_sample;

  logic                          product_valid;
  logic [3:0][1:0][23:0]         product_high;
  logic [3:0][1:0][24:0]         product_low;

  logic                          sum_valid;
  logic [1:0][33:0]              sum;
  logic [1:0][33:0]              sum_next;

  logic [1:0][15:0]              rounded;

  // command delay, emptied when the fifo crossing closes
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_mask <= '0;
      delay_overlap <= '0;
    end else begin
      delay_valid <= {delay_valid[COMMAND_DELAY-2:0], merge_valid} & {COMMAND_DELAY{fifo_open}};
      delay_first <= {delay_first[COMMAND_DELAY-2:0], merge_valid & merge_first} & {COMMAND_DELAY{fifo_open}};
      delay_mask <= {delay_mask[COMMAND_DELAY-2:0], merge_mask};
      delay_overlap <= {delay_overlap[COMMAND_DELAY-2:0], merge_overlap};
    end
  end

  assign command_valid = delay_valid[COMMAND_DELAY-1];
  assign command_mask = delay_mask[COMMAND_DELAY-1];
  assign command_overlap = delay_overlap[COMMAND_DELAY-1];

  // weights of the line
  // the scheduler takes a line's weights before the previous line has drained,
  // so they are copied here one cycle ahead of the line's first cell
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      weight <= '0;
    end else if (delay_valid[COMMAND_DELAY-2] && delay_first[COMMAND_DELAY-2]) begin
      weight <= line_weight;
    end
  end

  // a command for a beam always meets that beam's sample
  sample_aligned: assert property (@(posedge clk_core) disable iff (!core_reset_n) !command_valid || ((command_mask & ~ip_valid) == 4'd0));

  // merge input register with the weight of each covering beam
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= command_valid & fifo_open;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_weight <= '0;
      input_sample <= '0;
    end else if (command_valid) begin
      for (int b = 0; b < 4; b++) begin
        if (!command_mask[b] || !ip_valid[b]) begin
          input_weight[b] <= '0;
        end else if (command_overlap) begin
          input_weight[b] <= weight[b];
        end else begin
          input_weight[b] <= UNITY;
        end
        input_sample[b] <= ip_data[32*b +: 32];
      end
    end
  end

  // weight products, split at bit 8 of the sample to halve the multiplier depth
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid & fifo_open;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      product_high <= '0;
      product_low <= '0;
    end else if (input_valid) begin
      for (int b = 0; b < 4; b++) begin
        for (int h = 0; h < 2; h++) begin
          product_high[b][h] <= 24'($signed(input_weight[b]) * $signed(input_sample[b][16*h+8 +: 8]));
          product_low[b][h] <= 25'($signed(input_weight[b]) * $signed({1'b0, input_sample[b][16*h +: 8]}));
        end
      end
    end
  end

  // weighted sum with the rounding constant
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sum_next[h] = 34'sd8192;
      for (int b = 0; b < 4; b++) begin
        sum_next[h] = sum_next[h] + {{2{product_high[b][h][23]}}, product_high[b][h], 8'd0} + {{9{product_low[b][h][24]}}, product_low[b][h]};
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & fifo_open;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sum <= '0;
    end else if (product_valid) begin
      sum <= sum_next;
    end
  end

  // shift and saturate
  for (genvar h = 0; h < 2; h++) begin : g_round
    logic [19:0] shifted;

    assign shifted = sum[h][33:14];

    always_comb begin
      if (!shifted[19] && shifted[18:15] != 4'b0000) begin
        rounded[h] = 16'h7fff;
      end else if (shifted[19] && shifted[18:15] != 4'b1111) begin
        rounded[h] = 16'h8000;
      end else begin
        rounded[h] = shifted[15:0];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sum_valid & fifo_open;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_data <= '0;
    end else if (sum_valid) begin
      write_data <= {rounded[1], rounded[0]};
    end
  end

endmodule
