module brr_clkrst (
  input  logic       clk_core,
  input  logic       clk_smp,
  input  logic       clk_fmt,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       rst_smp_n,
  input  logic       rst_fmt_n,
  input  logic       test_mode,
  input  logic [3:0] beam_clock_enable,
  output logic       clk_cfg,
  output logic       cfg_phase,
  output logic       core_reset_n,
  output logic       cfg_reset_n,
  output logic       smp_reset_n,
  output logic       fmt_reset_n,
  output logic [3:0] clk_beam
);

  logic core_sync_n;
  logic cfg_sync_n;
  logic smp_sync_n;
  logic fmt_sync_n;
  logic divider_run;
  logic divider;
  logic divider_next;

  // reset synchronizers, bypassed in test mode
  brr_sync2 u_core_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (1'b1),
    .q    (core_sync_n)
  );

  brr_sync2 u_cfg_sync (
    .clk  (clk_core),
    .rst_n(rst_cfg_n),
    .d    (1'b1),
    .q    (cfg_sync_n)
  );

  brr_sync2 u_smp_sync (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (1'b1),
    .q    (smp_sync_n)
  );

  brr_sync2 u_fmt_sync (
    .clk  (clk_fmt),
    .rst_n(rst_fmt_n),
    .d    (1'b1),
    .q    (fmt_sync_n)
  );

  assign core_reset_n = test_mode ? rst_core_n : core_sync_n;
  assign cfg_reset_n = test_mode ? rst_cfg_n : cfg_sync_n;
  assign smp_reset_n = test_mode ? rst_smp_n : smp_sync_n;
  assign fmt_reset_n = test_mode ? rst_fmt_n : fmt_sync_n;

  // clk_cfg divider
  // clk_cfg is clk_core through a clock gate opened on alternate cycles, so its registers
  // share clk_core's rising edges and see the values from before them, as in hardware. The
  // divider waits one cycle after the cfg reset releases, and cfg_phase, the gate's enable,
  // is high in the clk_core cycle before each clk_cfg rising edge.
  assign divider_next = divider_run & ~divider;

  always_ff @(posedge clk_core or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      divider_run <= 1'b0;
      divider <= 1'b0;
      cfg_phase <= 1'b0;
    end else begin
      divider_run <= 1'b1;
      divider <= divider_next;
      cfg_phase <= ~divider_next;
    end
  end

  brr_clkgate u_cfg_gate (
    .clk      (clk_core),
    .enable   (cfg_phase),
    .test_mode(test_mode),
    .gclk     (clk_cfg)
  );

  // partition clock gates
  brr_clkgate u_cg0 (
    .clk      (clk_core),
    .enable   (beam_clock_enable[0]),
    .test_mode(test_mode),
    .gclk     (clk_beam[0])
  );

  brr_clkgate u_cg1 (
    .clk      (clk_core),
    .enable   (beam_clock_enable[1]),
    .test_mode(test_mode),
    .gclk     (clk_beam[1])
  );

  brr_clkgate u_cg2 (
    .clk      (clk_core),
    .enable   (beam_clock_enable[2]),
    .test_mode(test_mode),
    .gclk     (clk_beam[2])
  );

  brr_clkgate u_cg3 (
    .clk      (clk_core),
    .enable   (beam_clock_enable[3]),
    .test_mode(test_mode),
    .gclk     (clk_beam[3])
  );

endmodule
