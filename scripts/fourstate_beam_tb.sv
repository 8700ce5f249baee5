`timescale 1ns / 1ps

module fourstate_beam_tb;

  localparam real CORE_PERIOD = 9.523;
  localparam real SMP_PERIOD = 12.5;

  // minimum reset lengths of the interface specification
  localparam real CORE_RESET_NS = 4.0 * CORE_PERIOD;
  localparam real SMP_RESET_NS = 4.0 * SMP_PERIOD;

  localparam real START_NS = 23.3;
  localparam int IDLE_CYCLES = 600;
  localparam int WINDOW = 64;
  localparam int CONTROLS = 46;

  logic        core_source = 1'b0;
  logic        core_running = 1'b0;
  logic        clk_core;
  logic        clk_smp = 1'b0;
  logic        rst_core_n;
  logic        rst_smp_n;

  logic [31:0] beam_data;
  logic        beam_valid;
  logic        beam_sof;
  logic [2:0]  beam_tag;
  logic        beam_ovf;

  logic        sch_enable;
  logic        sch_desc_valid;
  logic [2:0]  sch_desc_tag;
  logic [1:0]  sch_desc_lap;
  logic [8:0]  sch_desc_off0;
  logic [8:0]  sch_desc_off1;
  logic [8:0]  sch_desc_end;
  logic        sch_desc_two;
  logic        sch_desc_restart;
  logic        sch_rel_valid;
  logic [2:0]  sch_rel_tag;

  logic        ip_valid;
  logic [31:0] ip_data;
  logic [7:0]  st_pend;
  logic [7:0]  st_good;
  logic [7:0]  st_known;
  logic [15:0] st_lap;
  logic        st_overrun;
  logic        st_drop;
  logic        st_open;
  logic        st_smp_clear;
  logic [1:0]  scan_out;

  brr_beam dut (
    .clk_core        (clk_core),
    .clk_smp         (clk_smp),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .beam_data       (beam_data),
    .beam_valid      (beam_valid),
    .beam_sof        (beam_sof),
    .beam_tag        (beam_tag),
    .beam_ovf        (beam_ovf),
    .sch_enable      (sch_enable),
    .sch_rd_valid    (1'b0),
    .sch_rd_cell     (9'd0),
    .sch_rd_tag      (3'd0),
    .sch_coef        (48'd0),
    .sch_desc_valid  (sch_desc_valid),
    .sch_desc_tag    (sch_desc_tag),
    .sch_desc_lap    (sch_desc_lap),
    .sch_desc_off0   (sch_desc_off0),
    .sch_desc_off1   (sch_desc_off1),
    .sch_desc_end    (sch_desc_end),
    .sch_desc_two    (sch_desc_two),
    .sch_desc_restart(sch_desc_restart),
    .sch_rel_valid   (sch_rel_valid),
    .sch_rel_tag     (sch_rel_tag),
    .ip_valid        (ip_valid),
    .ip_data         (ip_data),
    .st_pend         (st_pend),
    .st_good         (st_good),
    .st_known        (st_known),
    .st_lap          (st_lap),
    .st_overrun      (st_overrun),
    .st_drop         (st_drop),
    .st_open         (st_open),
    .st_smp_clear    (st_smp_clear),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'd0),
    .scan_out        (scan_out)
  );

  // clk_core stands still while the partition is disabled, as behind the top's clock gate
  always #(CORE_PERIOD / 2.0) core_source = ~core_source;
  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  assign clk_core = core_source & core_running;

  // control outputs
  string       names [CONTROLS] = '{"beam_ovf", "ip_valid", "st_overrun", "st_open",
                                    "st_smp_clear", "st_drop", "st_pend[0]", "st_pend[1]",
                                    "st_pend[2]", "st_pend[3]", "st_pend[4]", "st_pend[5]",
                                    "st_pend[6]", "st_pend[7]", "st_good[0]", "st_good[1]",
                                    "st_good[2]", "st_good[3]", "st_good[4]", "st_good[5]",
                                    "st_good[6]", "st_good[7]", "st_known[0]", "st_known[1]",
                                    "st_known[2]", "st_known[3]", "st_known[4]", "st_known[5]",
                                    "st_known[6]", "st_known[7]", "st_lap[0]", "st_lap[1]",
                                    "st_lap[2]", "st_lap[3]", "st_lap[4]", "st_lap[5]",
                                    "st_lap[6]", "st_lap[7]", "st_lap[8]", "st_lap[9]",
                                    "st_lap[10]", "st_lap[11]", "st_lap[12]", "st_lap[13]",
                                    "st_lap[14]", "st_lap[15]"};

  function automatic string unknown_data();
    if (ip_valid === 1'b1 && $isunknown(ip_data))
      return "ip_data unknown with ip_valid high";
    return "";
  endfunction

  `include "fourstate_checks.svh"

  assign controls = {st_lap, st_known, st_good, st_pend, st_drop, st_smp_clear, st_open, st_overrun, ip_valid, beam_ovf};

  always @(core_source) check_edge(core_source ? "clk_core rising" : "clk_core falling");
  always @(clk_smp) check_edge(clk_smp ? "clk_smp rising" : "clk_smp falling");

  // scheduler side, driven from clk_core
  task automatic descriptor(input logic [2:0] tag, input logic restart);
    @(posedge clk_core);
    #1;
    sch_desc_valid = 1'b1;
    sch_desc_tag = tag;
    sch_desc_lap = 2'd0;
    sch_desc_off0 = 9'd0;
    sch_desc_off1 = 9'd0;
    sch_desc_end = 9'(WINDOW - 1);
    sch_desc_two = 1'b0;
    sch_desc_restart = restart;
    @(posedge clk_core);
    #1;
    sch_desc_valid = 1'b0;
    sch_desc_restart = 1'b0;
  endtask

  task automatic release_slot(input logic [2:0] tag);
    @(posedge clk_core);
    #1;
    sch_rel_valid = 1'b1;
    sch_rel_tag = tag;
    @(posedge clk_core);
    #1;
    sch_rel_valid = 1'b0;
  endtask

  // one receive window of known samples on the beam bus
  task automatic window(input logic [2:0] tag);
    for (int sample = 0; sample < WINDOW; sample++) begin
      @(posedge clk_smp);
      #1;
      beam_valid = 1'b1;
      beam_sof = sample == 0;
      beam_tag = tag;
      beam_data = {16'(sample * 3), 16'(-sample)};
    end
    @(posedge clk_smp);
    #1;
    beam_valid = 1'b0;
    beam_sof = 1'b0;
  endtask

  function automatic void summary(input string name, input real start);
    if (unknowns == 0 && data_unknowns == 0)
      $display("PASS %s: %0d control outputs known at %0d clock edges from %0.1f to %0.1f ns",
               name, CONTROLS, edges, start, $realtime);
    else
      $display("FAIL %s: %0d unknown control values, %0d unknown data words with valid high over %0d clock edges from %0.1f to %0.1f ns",
               name, unknowns, data_unknowns, edges, start, $realtime);
  endfunction

  initial begin
    // idle inputs
    beam_data = '0;
    beam_valid = 1'b0;
    beam_sof = 1'b0;
    beam_tag = '0;
    sch_enable = 1'b0;
    sch_desc_valid = 1'b0;
    sch_desc_tag = '0;
    sch_desc_lap = 2'd0;
    sch_desc_off0 = '0;
    sch_desc_off1 = '0;
    sch_desc_end = '0;
    sch_desc_two = 1'b0;
    sch_desc_restart = 1'b0;
    sch_rel_valid = 1'b0;
    sch_rel_tag = '0;

    // resets deasserted from an unknown state, which must show at the outputs
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    #(START_NS);
    check_start();

    // both resets together, with clk_core stopped as after a reset of the top
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(SMP_RESET_NS) rst_smp_n = 1'b1;
    join_none
    #(CORE_RESET_NS);
    begin_phase("idle, disabled");
    repeat (IDLE_CYCLES) @(posedge core_source);
    summary("idle after reset, disabled", start);
    if (unknowns || data_unknowns) failures++;

    // enabled, with three windows, two descriptors and a release
    // The third window has no descriptor and is dropped. No read command is issued, because
    // unwritten buffer words are unknown.
    begin_phase("enabled");
    @(negedge core_source);
    core_running = 1'b1;
    @(posedge clk_core);
    #1;
    sch_enable = 1'b1;
    repeat (20) @(posedge clk_core);
    descriptor(3'd0, 1'b1);
    repeat (40) @(posedge clk_core);
    window(3'd0);
    descriptor(3'd1, 1'b0);
    repeat (10) @(posedge clk_core);
    window(3'd1);
    window(3'd2);
    repeat (40) @(posedge clk_core);
    release_slot(3'd0);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    summary("enabled, windows and descriptors", start);
    if (unknowns || data_unknowns) failures++;

    $display("fourstate done, %0d failed", failures);
    $finish;
  end

endmodule
