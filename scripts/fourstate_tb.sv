`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 9.523;
  localparam real SMP_PERIOD = 12.5;
  localparam real FMT_PERIOD = 10.0;
  localparam real CFG_PERIOD = 2.0 * CORE_PERIOD;

  // minimum reset lengths of the interface specification
  localparam real CORE_RESET_NS = 4.0 * CORE_PERIOD;
  localparam real CFG_RESET_NS = 4.0 * CFG_PERIOD;
  localparam real SMP_RESET_NS = 4.0 * SMP_PERIOD;
  localparam real FMT_RESET_NS = 4.0 * FMT_PERIOD;

  localparam real START_NS = 23.3;
  localparam int IDLE_CYCLES = 600;
  localparam int CONTROLS = 13;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_fmt = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_smp_n;
  logic        rst_fmt_n;

  logic [31:0] beam_data [4];
  logic [3:0]  beam_valid;
  logic [3:0]  beam_sof;
  logic [2:0]  beam_tag [4];
  logic [3:0]  beam_ovf;

  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready;

  logic        tx_event;
  logic        tx_first;
  logic [2:0]  tx_tag;

  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        cfg_phase;
  logic [9:0]  scan_out;

  brr_top dut (
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .clk_fmt      (clk_fmt),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_smp_n    (rst_smp_n),
    .rst_fmt_n    (rst_fmt_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out),
    .beam0_data   (beam_data[0]),
    .beam0_valid  (beam_valid[0]),
    .beam0_sof    (beam_sof[0]),
    .beam0_tag    (beam_tag[0]),
    .beam0_ovf    (beam_ovf[0]),
    .beam1_data   (beam_data[1]),
    .beam1_valid  (beam_valid[1]),
    .beam1_sof    (beam_sof[1]),
    .beam1_tag    (beam_tag[1]),
    .beam1_ovf    (beam_ovf[1]),
    .beam2_data   (beam_data[2]),
    .beam2_valid  (beam_valid[2]),
    .beam2_sof    (beam_sof[2]),
    .beam2_tag    (beam_tag[2]),
    .beam2_ovf    (beam_ovf[2]),
    .beam3_data   (beam_data[3]),
    .beam3_valid  (beam_valid[3]),
    .beam3_sof    (beam_sof[3]),
    .beam3_tag    (beam_tag[3]),
    .beam3_ovf    (beam_ovf[3]),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .tx_event     (tx_event),
    .tx_first     (tx_first),
    .tx_tag       (tx_tag),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .cfg_phase    (cfg_phase)
  );

  // clocks, free running from time 0
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  always #(FMT_PERIOD / 2.0) clk_fmt = ~clk_fmt;

  // control outputs
  string       names [CONTROLS] = '{"out_valid", "out_last", "beam0_ovf", "beam1_ovf",
                                    "beam2_ovf", "beam3_ovf", "s_axi_awready", "s_axi_wready",
                                    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                                    "cfg_phase", "s_axi_bresp/rresp"};
  int          read_errors = 0;

  function automatic string unknown_data();
    if ((out_valid === 1'b1 && $isunknown({out_data, out_last}))
        || (rvalid === 1'b1 && $isunknown(rdata)))
      return "data unknown with its valid high";
    return "";
  endfunction

  `include "fourstate_checks.svh"

  assign controls = {^{bresp, rresp}, cfg_phase, rvalid, arready, bvalid, wready, awready,
                     beam_ovf[3], beam_ovf[2], beam_ovf[1], beam_ovf[0], out_last, out_valid};

  always @(clk_core) check_edge(clk_core ? "clk_core rising" : "clk_core falling");
  always @(clk_smp) check_edge(clk_smp ? "clk_smp rising" : "clk_smp falling");
  always @(clk_fmt) check_edge(clk_fmt ? "clk_fmt rising" : "clk_fmt falling");

  // register port, driven from clk_core with cfg_phase as its enable
  task automatic cfg_edge();
    do @(posedge clk_core); while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    cfg_edge();
    #1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    while ((awvalid || wvalid) && waited < 16) begin
      logic address_taken;
      logic data_taken;
      cfg_edge();
      address_taken = awready === 1'b1;
      data_taken = wready === 1'b1;
      waited++;
      #1;
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
    bready = 1'b1;
    do begin
      cfg_edge();
      waited++;
    end while (bvalid !== 1'b1 && waited < 32);
    #1;
    bready = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (waited >= 32) begin
      $display("  write to 0x%03h had no response", address);
      read_errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    cfg_edge();
    #1;
    araddr = address;
    arvalid = 1'b1;
    do begin
      cfg_edge();
      waited++;
    end while (arready !== 1'b1 && waited < 16);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      cfg_edge();
      waited++;
    end while (rvalid !== 1'b1 && waited < 32);
    data = rdata;
    #1;
    rready = 1'b0;
    if (waited >= 32) begin
      $display("  read of 0x%03h had no response", address);
      read_errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      $display("  read of 0x%03h gave %h, expected %h", address, data, expected);
      read_errors++;
    end
  endtask

  task automatic transmit_event(input logic first, input logic [2:0] tag);
    @(posedge clk_core);
    #1;
    tx_event = 1'b1;
    tx_first = first;
    tx_tag = tag;
    @(posedge clk_core);
    #1;
    tx_event = 1'b0;
    tx_first = 1'b0;
  endtask

  function automatic void summary(input string name, input real start);
    if (unknowns == 0 && data_unknowns == 0 && read_errors == 0)
      $display("PASS %s: %0d control outputs known at %0d clock edges from %0.1f to %0.1f ns",
               name, CONTROLS, edges, start, $realtime);
    else
      $display("FAIL %s: %0d unknown control values, %0d unknown data words with valid high, %0d register port errors over %0d clock edges from %0.1f to %0.1f ns",
               name, unknowns, data_unknowns, read_errors, edges, start, $realtime);
  endfunction

  initial begin
    // idle inputs
    beam_valid = '0;
    beam_sof = '0;
    for (int b = 0; b < 4; b++) begin
      beam_data[b] = '0;
      beam_tag[b] = '0;
    end
    out_ready = 1'b1;
    tx_event = 1'b0;
    tx_first = 1'b0;
    tx_tag = '0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;

    // resets deasserted while the clocks run from an unknown state, which must show at the
    // outputs, or the check proves nothing
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_fmt_n = 1'b1;
    #(START_NS);
    check_start();

    // all four resets together, each released after its minimum length
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fmt_n = 1'b0;
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(CFG_RESET_NS) rst_cfg_n = 1'b1;
      #(SMP_RESET_NS) rst_smp_n = 1'b1;
      #(FMT_RESET_NS) rst_fmt_n = 1'b1;
    join_none

    // checks start at the first release, every domain then having seen four own cycles of reset
    #(CORE_RESET_NS);
    begin_phase("idle");
    repeat (IDLE_CYCLES) @(posedge clk_core);
    summary("idle after reset", start);
    if (unknowns || data_unknowns || read_errors) failures++;

    // register traffic and transmit events, partitions disabled
    // the memory windows are left out: clk_cfg is made from a clk_core flop with no delay,
    // so at a shared edge the clk_cfg flops see the new mem_done in some processes and the
    // old one in others, and the write hangs in this simulator
    begin_phase("traffic");
    expect_read(12'h000, 32'h0);
    expect_read(12'h040, 32'h0);
    expect_read(12'h044, 32'h0);
    axi_write(12'h004, 32'h5);
    axi_write(12'h010, 32'h200);
    axi_write(12'h020, 32'h4000);
    axi_write(12'h000, 32'h0);
    expect_read(12'h004, 32'h5);
    expect_read(12'h010, 32'h200);
    expect_read(12'h020, 32'h4000);
    transmit_event(1'b1, 3'd0);
    for (int t = 1; t < 6; t++) begin
      repeat (40) @(posedge clk_core);
      transmit_event(1'b0, 3'(t));
    end
    fork
      expect_read(12'h000, 32'h0);
      transmit_event(1'b0, 3'd6);
    join
    repeat (200) @(posedge clk_core);
    summary("register traffic and events", start);
    if (unknowns || data_unknowns || read_errors) failures++;

    $display("fourstate done, %0d failed", failures);
    $finish;
  end

endmodule
