module beam_xclr (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic core_restart,
  output logic core_clear,
  output logic core_clear_start,
  output logic core_open,
  output logic smp_clear,
  output logic smp_open
);

  logic core_request;
  logic core_acknowledge;
  logic restart_wanted;
  logic restart_start;
  logic smp_request;
  logic smp_acknowledge;
  logic smp_request_seen;
  logic smp_acknowledge_seen;
  logic core_request_seen;
  logic core_acknowledge_seen;

  // request and acknowledge in both directions
  brr_sync2 u_smp_request (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (smp_request),
    .q    (smp_request_seen)
  );

  brr_sync2 u_smp_acknowledge (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (smp_acknowledge),
    .q    (smp_acknowledge_seen)
  );

  brr_sync2 u_core_request (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (core_request),
    .q    (core_request_seen)
  );

  brr_sync2 u_core_acknowledge (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (core_acknowledge),
    .q    (core_acknowledge_seen)
  );

  // core side
  // A restart waits until the previous core request has seen its acknowledge drop, because
  // a request raised early could be taken as acknowledged by the old acknowledge.
  assign restart_start = restart_wanted && !core_request && !smp_acknowledge_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      restart_wanted <= 1'b0;
      core_request <= 1'b1;
      core_acknowledge <= 1'b0;
    end else begin
      if (core_restart) begin
        restart_wanted <= 1'b1;
      end else if (restart_start) begin
        restart_wanted <= 1'b0;
      end
      if (restart_start) begin
        core_request <= 1'b1;
      end else if (smp_acknowledge_seen) begin
        core_request <= 1'b0;
      end
      core_acknowledge <= smp_request_seen;
    end
  end

  assign core_clear = core_request || smp_request_seen;
  assign core_clear_start = smp_request_seen && !core_acknowledge;
  assign core_open = !restart_wanted && !core_request && !smp_acknowledge_seen && !smp_request_seen && !core_acknowledge;

  // smp side, which only requests after its own reset
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_request <= 1'b1;
      smp_acknowledge <= 1'b0;
    end else begin
      if (core_acknowledge_seen) begin
        smp_request <= 1'b0;
      end
      smp_acknowledge <= core_request_seen;
    end
  end

  assign smp_clear = smp_request || core_request_seen;
  assign smp_open = !smp_request && !core_acknowledge_seen && !core_request_seen && !smp_acknowledge;

endmodule
