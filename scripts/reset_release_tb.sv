`timescale 1ns / 1ps

module reset_release_tb;

  localparam real CORE_PERIOD = 9.523;
  localparam real SMP_PERIOD = 12.5;
  localparam real FMT_PERIOD = 10.0;
  localparam real CFG_PERIOD = 2.0 * CORE_PERIOD;
  localparam int TRIALS = 300;

  localparam int CORE = 0;
  localparam int CFG = 1;
  localparam int SMP = 2;
  localparam int FMT = 3;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_fmt = 1'b0;
  logic [3:0] reset_n = '0;

  logic [3:0] released;
  logic [3:0] any_released;

`ifdef NETLIST
  `include "reset_release_dut.svh"
`else
  localparam int LIMIT = 3;
  localparam bit [3:0] DOMAINS = 4'b1111;

  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic [3:0]  beam_ovf;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        cfg_phase;
  logic [9:0]  scan_out;

  brr_top dut (
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .clk_fmt      (clk_fmt),
    .rst_core_n   (reset_n[CORE]),
    .rst_cfg_n    (reset_n[CFG]),
    .rst_smp_n    (reset_n[SMP]),
    .rst_fmt_n    (reset_n[FMT]),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out),
    .beam0_data   (32'd0),
    .beam0_valid  (1'b0),
    .beam0_sof    (1'b0),
    .beam0_tag    (3'd0),
    .beam0_ovf    (beam_ovf[0]),
    .beam1_data   (32'd0),
    .beam1_valid  (1'b0),
    .beam1_sof    (1'b0),
    .beam1_tag    (3'd0),
    .beam1_ovf    (beam_ovf[1]),
    .beam2_data   (32'd0),
    .beam2_valid  (1'b0),
    .beam2_sof    (1'b0),
    .beam2_tag    (3'd0),
    .beam2_ovf    (beam_ovf[2]),
    .beam3_data   (32'd0),
    .beam3_valid  (1'b0),
    .beam3_sof    (1'b0),
    .beam3_tag    (3'd0),
    .beam3_ovf    (beam_ovf[3]),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (1'b1),
    .tx_event     (1'b0),
    .tx_first     (1'b0),
    .tx_tag       (3'd0),
    .s_axi_awaddr (12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (1'b0),
    .s_axi_araddr (12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (1'b0),
    .cfg_phase    (cfg_phase)
  );

  // reset nets at the flops of each domain, from the synchronizer through the hierarchy
  logic [11:0] core_nets;
  logic [2:0] cfg_nets;
  logic [4:0] smp_nets;
  logic [1:0] fmt_nets;

  assign core_nets = {dut.u_clkrst.core_reset_n, dut.u_sched.core_reset_n,
                      dut.u_merge.core_reset_n, dut.u_ofifo.core_reset_n,
                      dut.u_port0.core_reset_n, dut.u_port1.core_reset_n,
                      dut.u_port2.core_reset_n, dut.u_port3.core_reset_n,
                      dut.u_beam0.rst_core_n, dut.u_beam1.rst_core_n,
                      dut.u_beam2.rst_core_n, dut.u_beam3.rst_core_n};
  assign cfg_nets = {dut.u_clkrst.cfg_reset_n, dut.u_regs.cfg_reset_n, dut.u_sched.cfg_reset_n};
  assign smp_nets = {dut.u_clkrst.smp_reset_n, dut.u_beam0.rst_smp_n, dut.u_beam1.rst_smp_n,
                     dut.u_beam2.rst_smp_n, dut.u_beam3.rst_smp_n};
  assign fmt_nets = {dut.u_clkrst.fmt_reset_n, dut.u_ofifo.fmt_reset_n};

  wire cfg_clock = dut.clk_cfg;
`endif

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  always #(FMT_PERIOD / 2.0) clk_fmt = ~clk_fmt;

  assign released = {&fmt_nets, &smp_nets, &cfg_nets, &core_nets};
  assign any_released = {|fmt_nets, |smp_nets, |cfg_nets, |core_nets};

  // rising edge times, per synchronizer clock and for clk_cfg
  real release_time [4];
  real core_edges [$];
  real smp_edges [$];
  real fmt_edges [$];
  real cfg_edges [$];

  always @(posedge released[CORE]) release_time[CORE] = $realtime;
  always @(posedge released[CFG]) release_time[CFG] = $realtime;
  always @(posedge released[SMP]) release_time[SMP] = $realtime;
  always @(posedge released[FMT]) release_time[FMT] = $realtime;

  always @(posedge clk_core) core_edges.push_back($realtime);
  always @(posedge clk_smp) smp_edges.push_back($realtime);
  always @(posedge clk_fmt) fmt_edges.push_back($realtime);
  always @(posedge cfg_clock) cfg_edges.push_back($realtime);

  function automatic real period(input int domain);
    case (domain)
      CORE, CFG: return CORE_PERIOD;
      SMP: return SMP_PERIOD;
      default: return FMT_PERIOD;
    endcase
  endfunction

  function automatic string name(input int domain);
    case (domain)
      CORE: return "core";
      CFG: return "cfg";
      SMP: return "smp";
      default: return "fmt";
    endcase
  endfunction

  task automatic own_edge(input int domain);
    case (domain)
      CORE, CFG: @(posedge clk_core);
      SMP: @(posedge clk_smp);
      default: @(posedge clk_fmt);
    endcase
  endtask

  function automatic void clear_edges();
    core_edges.delete();
    smp_edges.delete();
    fmt_edges.delete();
    cfg_edges.delete();
  endfunction

  // rising edges after the pin up to the first edge that finds the reset released at every flop
  function automatic int edges_to_release(input real edges [$], input real pin_time,
                                          input real net_time, output real out_time);
    int count = 0;
    out_time = -1.0;
    foreach (edges[i]) begin
      if (edges[i] > pin_time) count++;
      if (edges[i] > net_time) begin
        out_time = edges[i];
        return count;
      end
    end
    return -1;
  endfunction

  int failures = 0;

  task automatic run_domain(input int domain);
    int   worst = 0;
    int   best = 1000;
    int   on_edge = 0;
    int   near_edge = 0;
    int   over = 0;
    int   errors = 0;
    real  worst_cfg_cycles = 0.0;
    real  own = period(domain);
    string clock = domain == SMP ? "clk_smp" : domain == FMT ? "clk_fmt" : "clk_core";

    for (int trial = 0; trial < TRIALS; trial++) begin
      real pin_time;
      real out_time;
      real cfg_time;
      int  count;
      int  kind = trial % 5;

      // assert at a random phase for the minimum length or up to three cycles more
      own_edge(domain);
      #(own * $urandom_range(999) / 1000.0);
      reset_n[domain] = 1'b0;
      #0.001;
      if (any_released[domain]) begin
        errors++;
        if (errors <= 3)
          $display("  %s trial %0d: a reset net is still high 1 ps after the pin fell",
                   name(domain), trial);
      end
      repeat (4 + $urandom_range(3)) own_edge(domain);

      // deassert exactly on an edge, 1 ps either side of one, or anywhere in the cycle
      case (kind)
        0: ;
        1: #(own - 0.001);
        2: #0.001;
        default: #(own * $urandom_range(999) / 1000.0);
      endcase
      if (kind == 0) on_edge++;
      if (kind == 1 || kind == 2) near_edge++;
      clear_edges();
      release_time[domain] = -1.0;
      pin_time = $realtime;
      reset_n[domain] = 1'b1;
      repeat (10) own_edge(domain);

      if (release_time[domain] < pin_time) begin
        errors++;
        if (errors <= 3)
          $display("  %s trial %0d: reset nets not released after 10 cycles", name(domain), trial);
        continue;
      end
      if (domain == SMP)
        count = edges_to_release(smp_edges, pin_time, release_time[domain], out_time);
      else if (domain == FMT)
        count = edges_to_release(fmt_edges, pin_time, release_time[domain], out_time);
      else
        count = edges_to_release(core_edges, pin_time, release_time[domain], out_time);
      if (count < 0) begin
        errors++;
        continue;
      end
      if (count > worst) worst = count;
      if (count < best) best = count;
      if (count > LIMIT) over++;
      if (count > LIMIT && over <= 3) begin
        $display("  %s trial %0d: pin at %0.3f ns, nets high at %0.3f ns, flops out of reset on edge %0d at %0.3f ns",
                 name(domain), trial, pin_time, release_time[domain], count, out_time);
      end

      // cfg flops leave reset on the first clk_cfg edge after the release
      if (domain == CFG) begin
        if (edges_to_release(cfg_edges, pin_time, release_time[domain], cfg_time) < 0) begin
          errors++;
          $display("  cfg trial %0d: no clk_cfg edge within 10 clk_core cycles", trial);
        end else if ((cfg_time - pin_time) / CFG_PERIOD > worst_cfg_cycles)
          worst_cfg_cycles = (cfg_time - pin_time) / CFG_PERIOD;
      end

      repeat ($urandom_range(6)) own_edge(domain);
    end

    if (over > 0 || errors > 0 || (domain == CFG && worst_cfg_cycles > LIMIT)) begin
      failures++;
      $write("FAIL ");
    end else
      $write("PASS ");
    $write("%s: flops out of reset %0d to %0d %s edges after rst_%s_n, limit %0d, %0d deassertions (%0d on an edge, %0d 1 ps from one)",
           name(domain), best, worst, clock, name(domain), LIMIT, TRIALS, on_edge, near_edge);
    if (over > 0)
      $write(", %0d over the limit", over);
    if (domain == CFG)
      $write(", first clk_cfg edge at most %0.2f clk_cfg cycles after the pin", worst_cfg_cycles);
    if (errors > 0)
      $write(", %0d errors", errors);
    $display("");
  endtask

  initial begin
    void'($urandom(20250417));
    #100;
    reset_n = '1;
    #500;
    for (int domain = CORE; domain <= FMT; domain++)
      if (DOMAINS[domain]) run_domain(domain);
    $display("reset release done, %0d failed", failures);
    $finish;
  end

endmodule
