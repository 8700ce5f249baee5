module brr_settings (
  input  logic        clk_core,
  input  logic        cfg_reset_n,

  input  logic        setting_write,
  input  logic [9:0]  setting_address,
  input  logic [31:0] setting_data,

  output logic        run,
  output logic [3:0]  beam_enable,
  output logic [7:0]  seq_last,
  output logic [43:0] segment_start,
  output logic [63:0] weight
);

  logic        cfg_in_reset;
  logic        cfg_in_reset_late;
  logic        write_seen;
  logic        capture;
  logic [9:0]  taken_address;
  logic [31:0] taken_data;
  logic [2:0]  taken_delay;

  // The scheduler's copy of the registers, in clk_core
  // The cfg reset clears the register block at any moment against clk_core, so a
  // clk_core register that sampled it could take part of a value. The copy takes each
  // write into holding registers, applies it three clk_core edges later unless the cfg
  // reset has been seen meanwhile, and returns to the reset values in step with clk_core.
  // None of these registers has a reset of its own: the core reset leaves the settings.
  brr_sync2 u_cfg_seen (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (~cfg_reset_n),
    .q    (cfg_in_reset)
  );

  // a write is offered for a whole clk_cfg cycle and taken on its first clk_core cycle
  assign capture = setting_write & ~write_seen;

  always_ff @(posedge clk_core) begin
    cfg_in_reset_late <= cfg_in_reset;
    write_seen <= setting_write;
    taken_delay <= {taken_delay[1:0], capture};
    if (capture) begin
      taken_address <= setting_address;
      taken_data <= setting_data;
    end
  end

  // run and the enables are cleared one edge ahead of the line settings, so a line that
  // starts on the edge where run falls still latches the settings that stood before
  always_ff @(posedge clk_core) begin
    if (cfg_in_reset) begin
      run <= 1'b0;
      beam_enable <= '0;
    end else if (taken_delay[2] && taken_address == 10'h000) begin
      run <= taken_data[0];
      beam_enable <= taken_data[7:4];
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_in_reset_late) begin
      seq_last <= '0;
      segment_start <= '0;
      weight <= '0;
    end else if (taken_delay[2] && !cfg_in_reset) begin
      if (taken_address == 10'h001) begin
        seq_last <= taken_data[7:0];
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (taken_address == 10'(4 + slot)) begin
          segment_start[11*slot +: 11] <= taken_data[10:0];
        end
        if (taken_address == 10'(8 + slot)) begin
          weight[16*slot +: 16] <= taken_data[15:0];
        end
      end
    end
  end

endmodule
