`timescale 1ns / 1ps

`ifndef BRR_TAPS
`define BRR_TAPS 3
`endif

module brr_tb;

  localparam int TAPS = `BRR_TAPS;
  localparam int PROGRAM_SIZE = 16384;
  localparam int EXPECT_SIZE = 192 * 2048;
  localparam int LINE_WORDS = 2048;
  localparam int LINE_LIMIT = 2300;
  localparam int AXI_BOUND = 16;
  localparam real SMP_HALF = 6.25;
  localparam real FMT_HALF = 5.0;
  localparam real RUN_LIMIT_NS = 4.0e6;
  localparam real COMMAND_LIMIT_NS = 3.0e5;

  // command codes, shared with model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_EVENT = 8'h04;
  localparam logic [7:0] OP_BEAM = 8'h05;
  localparam logic [7:0] OP_GO = 8'h06;
  localparam logic [7:0] OP_JOIN = 8'h07;
  localparam logic [7:0] OP_WAIT_NS = 8'h08;
  localparam logic [7:0] OP_WAIT_LINES = 8'h09;
  localparam logic [7:0] OP_EXPECT = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_READY = 8'h0C;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h0D;
  localparam logic [7:0] OP_OVF = 8'h0E;
  localparam logic [7:0] OP_SMP_HOLD = 8'h0F;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h10;
  localparam logic [7:0] OP_WAIT_VALID = 8'h11;
  localparam logic [7:0] OP_WRITE_READ = 8'h12;
  localparam logic [7:0] OP_NOTE = 8'h13;
  localparam logic [7:0] OP_RELEASE = 8'h14;
  localparam logic [7:0] OP_SOF_BURST = 8'h15;
  localparam logic [7:0] OP_SOF_AT = 8'h16;
  localparam logic [7:0] OP_WAIT_PS = 8'h17;
  localparam logic [7:0] OP_CASE = 8'h18;
  localparam logic [7:0] OP_BRANCH = 8'h19;
  localparam logic [7:0] OP_SKIP = 8'h1A;
  localparam logic [7:0] OP_WRITE_CUT = 8'h1B;
  localparam logic [7:0] OP_ZERO_IF_WAITING = 8'h1C;

  localparam int ABANDON = 1;
  localparam int CONTINUE = 2;
  localparam int ZERO_TAIL = 4;

  // ports
  logic        clk_core;
  logic        clk_smp;
  logic        clk_fmt;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_smp_n;
  logic        rst_fmt_n;
  logic [31:0] beam_data [4];
  logic        beam_valid [4];
  logic        beam_sof [4];
  logic [2:0]  beam_tag [4];
  logic [3:0]  beam_ovf;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready;
  logic        tx_event;
  logic        tx_first;
  logic [2:0]  tx_tag;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        cfg_phase;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  brr_top dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_fmt       (clk_fmt),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_smp_n     (rst_smp_n),
    .rst_fmt_n     (rst_fmt_n),
    .beam0_data    (beam_data[0]),
    .beam0_valid   (beam_valid[0]),
    .beam0_sof     (beam_sof[0]),
    .beam0_tag     (beam_tag[0]),
    .beam0_ovf     (beam_ovf[0]),
    .beam1_data    (beam_data[1]),
    .beam1_valid   (beam_valid[1]),
    .beam1_sof     (beam_sof[1]),
    .beam1_tag     (beam_tag[1]),
    .beam1_ovf     (beam_ovf[1]),
    .beam2_data    (beam_data[2]),
    .beam2_valid   (beam_valid[2]),
    .beam2_sof     (beam_sof[2]),
    .beam2_tag     (beam_tag[2]),
    .beam2_ovf     (beam_ovf[2]),
    .beam3_data    (beam_data[3]),
    .beam3_valid   (beam_valid[3]),
    .beam3_sof     (beam_sof[3]),
    .beam3_tag     (beam_tag[3]),
    .beam3_ovf     (beam_ovf[3]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .tx_event      (tx_event),
    .tx_first      (tx_first),
    .tx_tag        (tx_tag),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cfg_phase     (cfg_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name;
  logic [127:0] program_memory [PROGRAM_SIZE];
  logic [31:0] expected_memory [EXPECT_SIZE];
  int errors;
  bit failed;
  bit strict;
  int pc;
  realtime command_time;
  realtime case_time;

  // $finish ends the run only after the current time step, so the verdict is latched here
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (command %0d, %0t)", test_name, message, pc, $realtime);
    end
    $finish;
  endtask

  // a repair case stops at its first mismatch, so that its verdict names the symptom
  task automatic mismatch(input string message);
    errors++;
    if (strict) begin
      fail(message);
    end
    $display("mismatch: %s (%0t)", message, $realtime);
    if (errors >= 8) begin
      fail("too many mismatches");
    end
  endtask

  // clocks
  real core_period;
  real smp_stop_ns;
  bit smp_stop_level;
  bit smp_hold;
  bit smp_hold_level;
  bit smp_held;
  bit smp_exact;
  int smp_stops;

  initial begin
    core_period = 9.523;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    #3.1;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_fmt = 1'b0;
    #1.7;
    forever begin
      #FMT_HALF clk_fmt = ~clk_fmt;
    end
  end

  // the stop begins at the next edge to the requested level and ends at a random time,
  // or for an exact release 1 ns after a clk_core edge with the clock held low
  task automatic smp_pause(input bit level);
    if (smp_stop_ns > 0.0 && smp_stop_level == level) begin
      smp_held = 1'b1;
      smp_stops++;
      #(smp_stop_ns);
      smp_stop_ns = 0.0;
      smp_held = 1'b0;
    end
    if (smp_hold && smp_hold_level == level) begin
      smp_held = 1'b1;
      smp_stops++;
      wait (!smp_hold);
      if (!smp_exact) begin
        #($urandom_range(0, 12000) * 1.0e-3);
      end
      smp_held = 1'b0;
    end
  endtask

  initial begin
    clk_smp = 1'b0;
    smp_stop_ns = 0.0;
    #0.7;
    forever begin
      #SMP_HALF clk_smp = 1'b1;
      smp_pause(1'b1);
      #SMP_HALF clk_smp = 1'b0;
      smp_pause(1'b0);
    end
  end

  task automatic smp_stop_once();
    if (smp_stop_ns == 0.0) begin
      smp_stop_level = 1'($urandom_range(0, 1));
      smp_stop_ns = $urandom_range(20000, 400000) * 1.0e-3;
    end
  endtask

  // cfg edges seen from clk_core
  logic phase_seen;
  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;
  logic cfg_reset_seen;

  // checkers judge outputs only once the power-on reset has had time to act
  bit reset_applied = 1'b0;

  always @(negedge clk_core) begin
    if (reset_applied && !rst_cfg_n && cfg_reset_seen) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
        fail("AXI handshake offered while rst_cfg_n is low");
      end
      if (cfg_phase) begin
        fail("cfg_phase high while rst_cfg_n is low");
      end
    end
    cfg_reset_seen = !rst_cfg_n;
    phase_seen = cfg_phase;
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
  end

  task automatic cfg_edge();
    do begin
      @(posedge clk_core);
    end while (!phase_seen);
  endtask

  // axi master
  int axi_worst;

  task automatic axi_access(input bit do_write, input bit do_read, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe, input int order,
                            input logic [11:0] read_address, output logic [31:0] read_data);
    int cycles;
    int delay;
    int aw_at;
    int w_at;
    bit aw_todo;
    bit w_todo;
    bit aw_offered;
    bit w_offered;
    bit b_done;
    bit r_done;

    aw_todo = do_write;
    w_todo = do_write;
    aw_offered = !do_write;
    w_offered = !do_write;
    aw_at = order == 2 ? 2 : 0;
    w_at = order == 1 ? 2 : 0;
    b_done = !do_write;
    r_done = !do_read;
    delay = 0;
    cycles = 0;
    read_data = '0;
    cfg_edge();
    #1;
    if (do_read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    if (do_write) begin
      s_axi_bready = 1'b1;
    end
    while (!(b_done && r_done)) begin
      if (aw_todo && !s_axi_awvalid && delay >= aw_at) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        aw_offered = 1'b1;
      end
      if (w_todo && !s_axi_wvalid && delay >= w_at) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        w_offered = 1'b1;
      end
      cfg_edge();
      delay++;
      if (aw_offered && w_offered) begin
        cycles++;
      end
      if (do_write && !b_done && !aw_todo && awready_seen) begin
        fail($sformatf("AWREADY high while the write to %03h is outstanding", address));
      end
      if (do_write && !b_done && !w_todo && wready_seen) begin
        fail($sformatf("WREADY high while the write to %03h is outstanding", address));
      end
      if (do_read && !r_done && !s_axi_arvalid && arready_seen) begin
        fail($sformatf("ARREADY high while the read of %03h is outstanding", read_address));
      end
      if (s_axi_awvalid && awready_seen) begin
        aw_todo = 1'b0;
      end
      if (s_axi_wvalid && wready_seen) begin
        w_todo = 1'b0;
      end
      if (!b_done && s_axi_bready && bvalid_seen) begin
        if (aw_todo || w_todo) begin
          fail($sformatf("write response before both request beats (address %03h)", address));
        end
        if (bresp_seen != 2'b00) begin
          fail($sformatf("write response %0d at address %03h", bresp_seen, address));
        end
        b_done = 1'b1;
      end
      if (!r_done && s_axi_rready && rvalid_seen) begin
        if (s_axi_arvalid) begin
          fail($sformatf("read data before the address was accepted (address %03h)", read_address));
        end
        if (rresp_seen != 2'b00) begin
          fail($sformatf("read response %0d at address %03h", rresp_seen, read_address));
        end
        read_data = rdata_seen;
        r_done = 1'b1;
      end
      #1;
      if (s_axi_awvalid && awready_seen) begin
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && wready_seen) begin
        s_axi_wvalid = 1'b0;
      end
      if (s_axi_arvalid && arready_seen) begin
        s_axi_arvalid = 1'b0;
      end
      if (b_done) begin
        s_axi_bready = 1'b0;
      end
      if (r_done) begin
        s_axi_rready = 1'b0;
      end
      if (cycles > axi_worst) begin
        axi_worst = cycles;
      end
      if (cycles > AXI_BOUND) begin
        fail($sformatf("AXI access to %03h not complete after %0d clk_cfg cycles", do_write ? address : read_address, cycles));
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    logic [31:0] unused;
    axi_access(1'b1, 1'b0, address, data, strobe, order, 12'h0, unused);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_access(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, 0, address, data);
  endtask

  // transmit events
  task automatic transmit(input logic [2:0] tag, input bit first);
    @(posedge clk_core);
    #1;
    tx_event = 1'b1;
    tx_tag = tag;
    tx_first = first;
    @(posedge clk_core);
    #1;
    tx_event = 1'b0;
    tx_first = 1'b0;
    tx_tag = 3'($urandom);
  endtask

  task automatic event_with_stop(input logic [2:0] tag, input bit first, input int stop_ns);
    real lead_ns;
    if (stop_ns == 0) begin
      transmit(tag, first);
    end else begin
      #($urandom_range(0, 12500) * 1.0e-3);
      smp_hold_level = 1'($urandom_range(0, 1));
      smp_hold = 1'b1;
      wait (smp_held);
      lead_ns = $urandom_range(10, stop_ns / 2);
      #(lead_ns);
      transmit(tag, first);
      #(stop_ns - lead_ns);
      smp_hold = 1'b0;
      wait (!smp_held);
    end
  endtask

  // beamformer
  logic [2:0]  arm_tag [4];
  logic [31:0] arm_seed [4];
  int          arm_first [4];
  int          arm_second [4];
  int          arm_third [4];
  int          arm_cut [4];
  int          arm_gap [4];
  bit          arm_cutting [4];
  bit          arm_tail [4];
  bit          arm_lead [4];
  bit          arm_now [4];
  logic [2:0]  arm_lead_tag [4];
  bit          arm_lead2 [4];
  logic [2:0]  arm_lead2_tag [4];
  bit          armed [4];
  int          streams_active;
  realtime     last_edge [4];
  realtime     window_end [$];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic beam_idle(input int b);
    @(posedge clk_smp);
    #1;
    beam_valid[b] = 1'b0;
    beam_sof[b] = 1'b0;
    beam_data[b] = $urandom;
  endtask

  task automatic stream(input int b, input int bubbles, input int stops);
    logic [31:0] state;
    int total;
    int limit;
    int sent;
    int count;
    int next_stop;
    int spacing;
    bit now;

    state = arm_seed[b];
    // a stream started now drives its first sample at once, not after the next edge, so
    // that started while clk_smp is stopped, the first edge that follows takes it
    now = arm_now[b];
    total = arm_first[b] + arm_second[b] + arm_third[b];
    limit = arm_cutting[b] ? arm_cut[b] : total;
    spacing = stops > 0 ? total / stops : 0;
    next_stop = spacing > 0 ? $urandom_range(1, spacing) : -1;
    sent = 0;
    // a lead is one sample with a sof of another tag, the start of a window cut at once,
    // on the cycle before this window's first sample; a second lead follows the first
    for (int lead = 0; lead < 2; lead++) begin
      if (lead == 0 ? arm_lead[b] : arm_lead2[b]) begin
        if (!now) begin
          @(posedge clk_smp);
        end
        now = 1'b0;
        #1;
        beam_valid[b] = 1'b1;
        beam_sof[b] = 1'b1;
        beam_tag[b] = lead == 0 ? arm_lead_tag[b] : arm_lead2_tag[b];
        beam_data[b] = $urandom;
      end
    end
    // a third segment is a sof more than any descriptor allows
    for (int segment = 0; segment < 3; segment++) begin
      count = segment == 0 ? arm_first[b] : segment == 1 ? arm_second[b] : arm_third[b];
      if (segment > 0) begin
        if (count == 0 || sent >= limit) begin
          break;
        end
        repeat (arm_gap[b]) beam_idle(b);
      end
      for (int n = 0; n < count && sent < limit; n++) begin
        while ($urandom_range(0, 99) < bubbles) begin
          beam_idle(b);
        end
        if (b == 0 && sent == next_stop) begin
          smp_stop_once();
          next_stop += $urandom_range(spacing / 2, spacing);
        end
        state = xorshift(state);
        if (!now) begin
          @(posedge clk_smp);
        end
        now = 1'b0;
        #1;
        beam_valid[b] = 1'b1;
        beam_sof[b] = n == 0 && !arm_tail[b];
        beam_tag[b] = arm_tag[b];
        beam_data[b] = state;
        sent++;
      end
    end
    @(posedge clk_smp);
    last_edge[b] = $realtime;
    #1;
    beam_valid[b] = 1'b0;
    beam_sof[b] = 1'b0;
    beam_data[b] = $urandom;
  endtask

  // a sof with every sample, each one a new segment of one sample
  task automatic sof_burst(input int b, input logic [2:0] tag, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk_smp);
      #1;
      beam_valid[b] = 1'b1;
      beam_sof[b] = 1'b1;
      beam_tag[b] = tag;
      beam_data[b] = $urandom;
    end
    @(posedge clk_smp);
    #1;
    beam_valid[b] = 1'b0;
    beam_sof[b] = 1'b0;
  endtask

  task automatic window_go(input int bubbles, input int stops);
    for (int b = 0; b < 4; b++) begin
      if (armed[b]) begin
        automatic int beam = b;
        armed[b] = 1'b0;
        streams_active++;
        fork
          begin
            stream(beam, bubbles, stops);
            streams_active--;
          end
        join_none
      end
    end
  endtask

  // beam_ovf pulses, each 2 to 4 clk_smp cycles after a sof (windows dropped on consecutive
  // cycles give pulses one or more cycles after a later sof, so every recent sof counts)
  int ovf_count [4];
  int smp_cycle;
  int sof_cycle [4];
  logic [4:0] sof_recent [4];

  always @(posedge clk_smp) begin
    smp_cycle++;
    for (int b = 0; b < 4; b++) begin
      sof_recent[b] = {sof_recent[b][3:0], beam_valid[b] && beam_sof[b]};
      if (beam_valid[b] && beam_sof[b]) begin
        sof_cycle[b] = smp_cycle;
      end
    end
  end

  always @(negedge clk_smp) begin
    for (int b = 0; b < 4; b++) begin
      if (reset_applied && beam_ovf[b] === 1'b1) begin
        ovf_count[b]++;
        if (sof_recent[b][4:2] == 3'b000) begin
          mismatch($sformatf("beam%0d_ovf %0d clk_smp cycles after the last sof", b, smp_cycle - sof_cycle[b]));
        end
      end
    end
  end

  // output checker
  int expect_kind [$];
  int expect_slot [$];
  int expect_measure [$];
  int expect_optional [$];
  int position;
  int lines_done;
  bit head_valid;
  bit zero_tail;
  bit zero_mode;
  int continue_left;
  int continue_kind;
  int continue_slot;
  int continue_position;
  int ready_mode;
  logic valid_seen;
  logic last_seen;
  logic [31:0] data_seen;
  logic held_valid;
  logic [31:0] held_data;
  realtime reset_time;
  int line_cycles;
  int measured_lines;

  function automatic logic [31:0] expected_word(input int kind, input int slot, input int index);
    if (kind == 1) begin
      return 32'h0;
    end
    return expected_memory[slot * LINE_WORDS + index];
  endfunction

  task automatic finish_line();
    realtime start;
    int cycles;
    if (expect_measure[0] != 0) begin
      if (window_end.size() == 0) begin
        fail("measured line without a measured window");
      end
      start = window_end.pop_front();
      cycles = int'(($realtime - start) / core_period);
      measured_lines++;
      if (cycles > line_cycles) begin
        line_cycles = cycles;
      end
    end
    if (zero_tail && !zero_mode) begin
      mismatch($sformatf("line %0d kept its data to the end after rst_smp_n cleared the crossings", lines_done));
    end
    $display("line %0d done (%s) at %0t", lines_done, expect_kind[0] == 1 ? "zero" : $sformatf("slot %0d", expect_slot[0]), $realtime);
    void'(expect_kind.pop_front());
    void'(expect_slot.pop_front());
    void'(expect_measure.pop_front());
    void'(expect_optional.pop_front());
    lines_done++;
    position = 0;
    head_valid = 1'b0;
    zero_tail = 1'b0;
    zero_mode = 1'b0;
  endtask

  task automatic accept_word(input logic [31:0] word, input logic last);
    logic [31:0] want;
    if (continue_left > 0) begin
      if (continue_position < LINE_WORDS && word === expected_word(continue_kind, continue_slot, continue_position)) begin
        if (last !== (continue_position == LINE_WORDS - 1)) begin
          mismatch($sformatf("out_last %b at cell %0d of an abandoned line", last, continue_position));
        end
        continue_position++;
        continue_left--;
        return;
      end
      continue_left = 0;
    end
    if (expect_kind.size() == 0) begin
      mismatch($sformatf("output word %08h with no line expected (after %0d lines; TAPS is %0d in this bench)", word, lines_done, TAPS));
      return;
    end
    want = zero_mode ? 32'h0 : expected_word(expect_kind[0], expect_slot[0], position);
    if (zero_tail && !zero_mode && word === 32'h0 && want !== 32'h0) begin
      zero_mode = 1'b1;
      want = 32'h0;
      $display("line %0d turns to zero from cell %0d", lines_done, position);
    end
    if (word !== want) begin
      mismatch($sformatf("line %0d cell %0d: out_data %08h, expected %08h", lines_done, position, word, want));
    end
    if (last !== (position == LINE_WORDS - 1)) begin
      mismatch($sformatf("line %0d cell %0d: out_last %b", lines_done, position, last));
    end
    position++;
    if (position == LINE_WORDS) begin
      finish_line();
    end
  endtask

  always @(negedge clk_fmt) begin
    valid_seen = out_valid;
    last_seen = out_last;
    data_seen = out_data;
    if (!rst_fmt_n && out_valid === 1'b1) begin
      fail("out_valid high while rst_fmt_n is low");
    end
  end

  always @(posedge clk_fmt) begin
    if ($realtime - reset_time > 3000.0 && held_valid === 1'b1) begin
      if (valid_seen !== 1'b1 || data_seen !== held_data) begin
        mismatch("out_valid or out_data changed while out_ready was low");
      end
    end
    held_valid = 1'b0;
    if (valid_seen === 1'b1 && rst_fmt_n) begin
      if (expect_kind.size() != 0) begin
        head_valid = 1'b1;
      end
      if (out_ready) begin
        accept_word(data_seen, last_seen);
      end else begin
        held_valid = 1'b1;
        held_data = data_seen;
      end
    end
    #1;
    case (ready_mode)
      0: out_ready = 1'b0;
      1: out_ready = 1'b1;
      default: out_ready = $urandom_range(0, 99) < 70;
    endcase
  end

  task automatic abandon_line(input int flags);
    if (expect_kind.size() == 0 || position == 0) begin
      fail("reset meant for the middle of a line, but no line is being sent");
    end
    $display("line %0d abandoned at cell %0d", lines_done, position);
    if ((flags & CONTINUE) != 0) begin
      continue_kind = expect_kind[0];
      continue_slot = expect_slot[0];
      continue_position = position;
      continue_left = 8;
    end
    void'(expect_kind.pop_front());
    void'(expect_slot.pop_front());
    void'(expect_measure.pop_front());
    void'(expect_optional.pop_front());
    lines_done++;
    position = 0;
    head_valid = 1'b0;
    zero_tail = 1'b0;
    zero_mode = 1'b0;
  endtask

  // resets
  task automatic assert_resets(input int which, input int flags);
    if ((which & 1) != 0) rst_core_n = 1'b0;
    if ((which & 2) != 0) rst_cfg_n = 1'b0;
    if ((which & 4) != 0) rst_smp_n = 1'b0;
    if ((which & 8) != 0) rst_fmt_n = 1'b0;
    if ((which & 9) != 0) begin
      reset_time = $realtime;
    end
    if ((flags & ABANDON) != 0) begin
      abandon_line(flags);
    end
    if ((flags & ZERO_TAIL) != 0) begin
      zero_tail = 1'b1;
    end
  endtask

  task automatic release_resets(input int which);
    if ((which & 1) != 0) rst_core_n = 1'b1;
    if ((which & 2) != 0) rst_cfg_n = 1'b1;
    if ((which & 4) != 0) rst_smp_n = 1'b1;
    if ((which & 8) != 0) rst_fmt_n = 1'b1;
  endtask

  // each case of a joined run starts from all four resets, as after power-up
  task automatic start_case(input int number, input bit stop_at_mismatch);
    smp_hold = 1'b0;
    wait (!smp_held);
    smp_exact = 1'b0;
    #3000;
    wait (streams_active == 0);
    if (expect_kind.size() != 0) begin
      fail($sformatf("%0d expected lines never arrived before case %0d (cell %0d of the next)", expect_kind.size(), number, position));
    end
    ready_mode = 1;
    assert_resets(15, 0);
    #100;
    rst_cfg_n = 1'b1;
    #13;
    rst_core_n = 1'b1;
    #7;
    rst_smp_n = 1'b1;
    #11;
    rst_fmt_n = 1'b1;
    for (int b = 0; b < 4; b++) begin
      armed[b] = 1'b0;
      ovf_count[b] = 0;
    end
    window_end.delete();
    lines_done = 0;
    position = 0;
    continue_left = 0;
    head_valid = 1'b0;
    zero_tail = 1'b0;
    zero_mode = 1'b0;
    strict = stop_at_mismatch;
    case_time = $realtime;
    $display("case %0d at %0t", number, $realtime);
    #300;
  endtask

  // watchdog, with the run limit counted for each case of a joined run
  always begin
    #10000;
    if ($realtime - case_time > RUN_LIMIT_NS) begin
      fail("watchdog: run longer than its limit");
    end
    if ($realtime - command_time > COMMAND_LIMIT_NS) begin
      fail($sformatf("watchdog: command %0d (%032h) did not finish", pc, program_memory[pc]));
    end
  end

  // program
  task automatic execute(input logic [127:0] command, output bit done);
    logic [7:0] op;
    logic [7:0] sub;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic [31:0] other;
    realtime start;

    op = command[127:120];
    sub = command[119:112];
    a = command[111:96];
    b = command[95:64];
    c = command[63:32];
    d = command[31:0];
    done = 1'b0;
    case (op)
      OP_END: begin
        done = 1'b1;
      end
      OP_WRITE: begin
        axi_write(a[11:0], b, c[3:0], int'(sub));
      end
      OP_READ: begin
        axi_read(a[11:0], value);
        if ((value & c) !== (b & c)) begin
          mismatch($sformatf("read %03h: %08h, expected %08h under mask %08h", a[11:0], value, b, c));
        end
      end
      OP_POLL: begin
        for (int tries = 0; ; tries++) begin
          axi_read(a[11:0], value);
          if ((value & c) === (b & c)) begin
            break;
          end
          if (tries >= int'(d)) begin
            fail($sformatf("poll %03h: %08h, waiting for %08h under mask %08h", a[11:0], value, b, c));
          end
          repeat (4) cfg_edge();
        end
      end
      OP_EVENT: begin
        event_with_stop(a[2:0], b[0], int'(c));
      end
      OP_BEAM: begin
        arm_tag[sub] = a[2:0];
        arm_seed[sub] = b;
        arm_first[sub] = int'(c[9:0]);
        arm_second[sub] = int'(c[19:10]);
        arm_cut[sub] = int'(c[29:20]);
        arm_gap[sub] = int'(d[15:0]);
        arm_third[sub] = int'(d[23:16]);
        arm_cutting[sub] = d[25];
        arm_tail[sub] = d[26];
        arm_lead[sub] = d[27];
        arm_lead_tag[sub] = d[30:28];
        arm_lead2[sub] = a[3];
        arm_lead2_tag[sub] = a[6:4];
        arm_now[sub] = d[31];
        armed[sub] = 1'b1;
      end
      OP_GO: begin
        #(b);
        window_go(int'(d), int'(c));
        if (a[0]) begin
          wait (streams_active == 0);
          if (a[1]) begin
            start = 0;
            for (int beam = 0; beam < 4; beam++) begin
              if (last_edge[beam] > start) begin
                start = last_edge[beam];
              end
            end
            window_end.push_back(start);
          end
        end
      end
      OP_JOIN: begin
        wait (streams_active == 0);
      end
      OP_WAIT_NS: begin
        #(b);
      end
      OP_WAIT_LINES: begin
        wait (lines_done >= int'(b));
      end
      OP_EXPECT: begin
        expect_kind.push_back(int'(sub));
        expect_slot.push_back(int'(b));
        expect_measure.push_back(int'(c[0]));
        expect_optional.push_back(int'(c[1]));
      end
      OP_RESET: begin
        #2;
        assert_resets(int'(sub), int'(c));
        if (b != 0) begin
          #(b);
          release_resets(int'(sub));
        end
      end
      OP_RELEASE: begin
        release_resets(int'(sub));
      end
      OP_READY: begin
        ready_mode = int'(b);
      end
      OP_WAIT_WORDS: begin
        wait (lines_done > int'(c) || (lines_done == int'(c) && position >= int'(b)));
        if (lines_done > int'(c)) begin
          fail($sformatf("line %0d ended before cell %0d was reached", c, b));
        end
      end
      OP_WAIT_VALID: begin
        wait (lines_done > int'(c) || (lines_done == int'(c) && (head_valid || position > 0)));
        if (lines_done > int'(c)) begin
          fail($sformatf("line %0d ended before it was seen starting", c));
        end
      end
      OP_OVF: begin
        for (int beam = 0; beam < 4; beam++) begin
          if (c[beam] && ovf_count[beam] != int'(b[8 * beam +: 8])) begin
            mismatch($sformatf("beam%0d_ovf high for %0d clk_smp cycles, expected %0d", beam, ovf_count[beam], b[8 * beam +: 8]));
          end
          ovf_count[beam] = 0;
        end
      end
      OP_SMP_HOLD: begin
        smp_exact = b[1];
        if (b[0]) begin
          if (!b[2]) begin
            #($urandom_range(0, 12500) * 1.0e-3);
          end
          smp_hold_level = smp_exact ? 1'b0 : 1'($urandom_range(0, 1));
          smp_hold = 1'b1;
          wait (smp_held);
        end else begin
          if (smp_exact) begin
            @(posedge clk_core);
            #1;
            #(d * 1.0e-3);
          end
          smp_hold = 1'b0;
          wait (!smp_held);
          smp_exact = 1'b0;
        end
      end
      OP_WAIT_CYCLES: begin
        for (int n = 0; n < int'(b); n++) begin
          case (sub)
            0: @(posedge clk_core);
            1: @(posedge clk_smp);
            default: @(posedge clk_fmt);
          endcase
        end
      end
      OP_WRITE_READ: begin
        axi_access(1'b1, 1'b1, a[11:0], b, 4'hF, 0, a[11:0], value);
        if (value !== c) begin
          mismatch($sformatf("read at the same cycle as a write to %03h: %08h, expected the written %08h", a[11:0], value, c));
        end
      end
      OP_SOF_BURST: begin
        automatic int beam = int'(sub);
        automatic logic [2:0] tag = a[2:0];
        automatic int lead_ns = int'(b);
        automatic int cycles = int'(c);
        // counted from a clk_cfg edge, so that a register write that follows keeps its distance
        cfg_edge();
        streams_active++;
        fork
          begin
            #(lead_ns);
            sof_burst(beam, tag, cycles);
            streams_active--;
          end
        join_none
      end
      OP_SOF_AT: begin
        automatic int beam = int'(sub);
        automatic logic [2:0] tag = a[2:0];
        automatic int edges = int'(b);
        streams_active++;
        fork
          begin
            repeat (edges) @(posedge clk_smp);
            sof_burst(beam, tag, 1);
            streams_active--;
          end
        join_none
      end
      OP_WAIT_PS: begin
        #(b * 1.0e-3);
      end
      // a register write whose response is never accepted, cut by a cfg reset that asserts
      // d ps after the clk_cfg edge that raises BVALID and lasts c[31:16] ns
      OP_WRITE_CUT: begin
        cfg_edge();
        #1;
        s_axi_awaddr = a[11:0];
        s_axi_wdata = b;
        s_axi_wstrb = c[3:0];
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b0;
        do begin
          cfg_edge();
          #1;
          if (awready_seen) begin
            s_axi_awvalid = 1'b0;
          end
          if (wready_seen) begin
            s_axi_wvalid = 1'b0;
          end
        end while (s_axi_awvalid || s_axi_wvalid);
        @(posedge s_axi_bvalid);
        #(d * 1.0e-3);
        assert_resets(2, 0);
        #(c[31:16]);
        release_resets(2);
      end
      OP_CASE: begin
        start_case(int'(a), b[0]);
      end
      // where a race has two legal outcomes, the beam_ovf pulses since the last check pick
      // the commands that follow, and the second outcome's commands lie d commands on
      OP_BRANCH: begin
        automatic bit first = 1'b1;
        automatic bit second = 1'b1;
        automatic string counts = "";
        for (int beam = 0; beam < 4; beam++) begin
          if (a[beam]) begin
            first &= ovf_count[beam] == int'(b[8 * beam +: 8]);
            second &= ovf_count[beam] == int'(c[8 * beam +: 8]);
            counts = {counts, $sformatf(" %0d", ovf_count[beam])};
          end
          ovf_count[beam] = 0;
        end
        if (first) begin
          $display("branch at command %0d: first outcome, beam_ovf pulses%s", pc, counts);
        end else if (second) begin
          $display("branch at command %0d: second outcome, beam_ovf pulses%s", pc, counts);
          pc += int'(d);
        end else begin
          mismatch($sformatf("beam_ovf pulses%s fit neither outcome (%08h or %08h)", counts, b, c));
        end
      end
      OP_SKIP: begin
        pc += int'(d);
      end
      // a line marked in its expectation may also come later, as a zero line, if it has
      // not started yet
      OP_ZERO_IF_WAITING: begin
        if (expect_kind.size() != 0 && expect_optional[0] != 0 && position == 0 && !head_valid) begin
          $display("line %0d not started, expected as a zero line", lines_done);
          expect_kind[0] = 1;
          expect_optional[0] = 0;
        end
      end
      OP_NOTE: begin
        $display("step %0d at %0t", pc, $realtime);
      end
      default: begin
        fail($sformatf("unknown command %032h", command));
      end
    endcase
  endtask

  initial begin
    bit done;
    bit skipping;
    int only_case;
    string path;
    string folder;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fmt_n = 1'b0;
    for (int b = 0; b < 4; b++) begin
      beam_data[b] = '0;
      beam_valid[b] = 1'b0;
      beam_sof[b] = 1'b0;
      beam_tag[b] = '0;
      armed[b] = 1'b0;
      ovf_count[b] = 0;
      sof_cycle[b] = -100;
      sof_recent[b] = '0;
    end
    smp_cycle = 0;
    tx_event = 1'b0;
    tx_first = 1'b0;
    tx_tag = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_ready = 1'b1;
    ready_mode = 1;
    smp_hold = 1'b0;
    smp_held = 1'b0;
    smp_exact = 1'b0;
    smp_stops = 0;
    streams_active = 0;
    errors = 0;
    failed = 1'b0;
    strict = 1'b0;
    case_time = 0;
    position = 0;
    lines_done = 0;
    continue_left = 0;
    line_cycles = 0;
    measured_lines = 0;
    axi_worst = 0;
    reset_time = 0;
    held_valid = 1'b0;
    zero_tail = 1'b0;
    zero_mode = 1'b0;
    head_valid = 1'b0;
    pc = 0;
    command_time = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < PROGRAM_SIZE; i++) begin
      program_memory[i] = {128{1'b1}};
    end
    folder = $sformatf("tests/cases/taps%0d", TAPS);
    void'($value$plusargs("cases=%s", folder));
    path = $sformatf("%s/%s.cmd", folder, test_name);
    $readmemh(path, program_memory);
    path = $sformatf("%s/%s.exp", folder, test_name);
    $readmemh(path, expected_memory);
    if (program_memory[0][127:120] == 8'hFF) begin
      fail($sformatf("no program for run %s", test_name));
    end

    // power-on reset, released one domain at a time
    // the resets are released briefly and asserted again, so that every synchronized reset
    // falls once even where its clock is stopped during reset
    #10;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_fmt_n = 1'b1;
    #40;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fmt_n = 1'b0;
    #50;
    reset_applied = 1'b1;
    #100;
    rst_cfg_n = 1'b1;
    #13;
    rst_core_n = 1'b1;
    #7;
    rst_smp_n = 1'b1;
    #11;
    rst_fmt_n = 1'b1;
    #300;

    // +case=N runs only case N of a joined run
    only_case = -1;
    void'($value$plusargs("case=%d", only_case));
    skipping = only_case >= 0;
    done = 1'b0;
    while (!done) begin
      command_time = $realtime;
      if (program_memory[pc][127:120] == OP_CASE) begin
        skipping = only_case >= 0 && int'(program_memory[pc][111:96]) != only_case;
      end
      if (skipping && program_memory[pc][127:120] != OP_END) begin
        pc++;
        continue;
      end
      execute(program_memory[pc], done);
      if (!done) begin
        pc++;
      end
    end

    // quiet time catches output that no line asked for
    #3000;
    wait (streams_active == 0);
    if (expect_kind.size() != 0) begin
      fail($sformatf("%0d expected lines never arrived (cell %0d of the next)", expect_kind.size(), position));
    end
    if (test_name == "smp_stops" && smp_stops < 20) begin
      fail($sformatf("only %0d clk_smp stops", smp_stops));
    end
    $display("%0d lines, %0d clk_smp stops, AXI worst %0d clk_cfg cycles", lines_done, smp_stops, axi_worst);
    if (measured_lines > 0) begin
      $display("FIGURE line_cycles %0d", line_cycles);
      $display("FIGURE cycles %0d", line_cycles);
      if (line_cycles > LINE_LIMIT) begin
        fail($sformatf("line_cycles %0d over the specification's %0d", line_cycles, LINE_LIMIT));
      end
    end
    if (errors != 0) begin
      fail($sformatf("%0d mismatches", errors));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
