module brr_top #(
  // must equal brr_beam's default, since the hardened partition takes no override
  parameter int TAPS = 3
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_fmt,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_smp_n,
  input  logic        rst_fmt_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic [31:0] beam0_data,
  input  logic        beam0_valid,
  input  logic        beam0_sof,
  input  logic [2:0]  beam0_tag,
  output logic        beam0_ovf,

  input  logic [31:0] beam1_data,
  input  logic        beam1_valid,
  input  logic        beam1_sof,
  input  logic [2:0]  beam1_tag,
  output logic        beam1_ovf,

  input  logic [31:0] beam2_data,
  input  logic        beam2_valid,
  input  logic        beam2_sof,
  input  logic [2:0]  beam2_tag,
  output logic        beam2_ovf,

  input  logic [31:0] beam3_data,
  input  logic        beam3_valid,
  input  logic        beam3_sof,
  input  logic [2:0]  beam3_tag,
  output logic        beam3_ovf,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  input  logic        tx_event,
  input  logic        tx_first,
  input  logic [2:0]  tx_tag,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_phase
);

  localparam int COEF_WIDTH = 16 * TAPS;

  logic                  clk_cfg;
  logic                  core_reset_n;
  logic                  cfg_reset_n;
  logic                  smp_reset_n;
  logic                  fmt_reset_n;
  logic [3:0]            clk_beam;
  logic [3:0]            clock_enable;

  logic                  run;
  logic [3:0]            beam_enable;
  logic [7:0]            seq_last;
  logic [43:0]           segment_start;
  logic [63:0]           weight;
  logic                  setting_write;
  logic [9:0]            setting_address;
  logic [31:0]           setting_data;
  logic                  line_active;
  logic [15:0]           drop_count;
  logic [15:0]           zero_count;
  logic [15:0]           line_count;
  logic [15:0]           overrun_count;

  logic                  mem_request;
  logic                  mem_write;
  logic                  mem_coef;
  logic [7:0]            mem_index;
  logic                  mem_half;
  logic [31:0]           mem_wdata;
  logic [3:0]            mem_strobe;
  logic                  mem_done;
  logic [31:0]           mem_rdata;

  logic [3:0]            command_enable;
  logic [3:0]            command_rd_valid;
  logic [35:0]           command_rd_cell;
  logic [2:0]            command_rd_tag;
  logic [COEF_WIDTH-1:0] command_coef;
  logic [3:0]            command_desc_valid;
  logic [2:0]            command_desc_tag;
  logic [1:0]            command_desc_lap;
  logic [35:0]           command_desc_off0;
  logic [35:0]           command_desc_off1;
  logic [35:0]           command_desc_end;
  logic [3:0]            command_desc_two;
  logic [3:0]            command_desc_restart;
  logic [3:0]            command_rel_valid;
  logic [2:0]            command_rel_tag;

  logic                  merge_valid;
  logic [3:0]            merge_mask;
  logic                  merge_first;
  logic                  merge_overlap;
  logic [63:0]           line_weight;
  logic                  write_valid;
  logic [31:0]           write_data;
  logic                  fifo_open;
  logic [8:0]            fifo_read_pointer;

  logic [3:0]            sch_enable;
  logic [3:0]            sch_rd_valid;
  logic [3:0][8:0]       sch_rd_cell;
  logic [3:0][2:0]       sch_rd_tag;
  logic [3:0][COEF_WIDTH-1:0] sch_coef;
  logic [3:0]            sch_desc_valid;
  logic [3:0][2:0]       sch_desc_tag;
  logic [3:0][1:0]       sch_desc_lap;
  logic [3:0][8:0]       sch_desc_off0;
  logic [3:0][8:0]       sch_desc_off1;
  logic [3:0][8:0]       sch_desc_end;
  logic [3:0]            sch_desc_two;
  logic [3:0]            sch_desc_restart;
  logic [3:0]            sch_rel_valid;
  logic [3:0][2:0]       sch_rel_tag;
  logic [3:0]            ip_valid;
  logic [3:0][31:0]      ip_data;
  logic [3:0]            sample_valid;
  logic [3:0][31:0]      sample_data;
  logic [31:0]           st_pend;
  logic [31:0]           st_good;
  logic [31:0]           st_known;
  logic [63:0]           st_lap;
  logic [3:0]            st_overrun;
  logic [3:0]            st_drop;
  logic [3:0]            st_open;
  logic [3:0]            st_smp_clear;
  logic [3:0][1:0]       beam_scan_out;

  logic [3:0][31:0]      beam_data;
  logic [3:0]            beam_valid;
  logic [3:0]            beam_sof;
  logic [3:0][2:0]       beam_tag;
  logic [3:0]            beam_ovf;

  // the top's own chains are stitched after synthesis; the partitions bring theirs
  assign scan_out[1:0] = '0;
  assign scan_out[9:2] = beam_scan_out;

  assign beam_data = {beam3_data, beam2_data, beam1_data, beam0_data};
  assign beam_valid = {beam3_valid, beam2_valid, beam1_valid, beam0_valid};
  assign beam_sof = {beam3_sof, beam2_sof, beam1_sof, beam0_sof};
  assign beam_tag = {beam3_tag, beam2_tag, beam1_tag, beam0_tag};
  assign beam0_ovf = beam_ovf[0];
  assign beam1_ovf = beam_ovf[1];
  assign beam2_ovf = beam_ovf[2];
  assign beam3_ovf = beam_ovf[3];

  brr_clkrst u_clkrst (
    .clk_core         (clk_core),
    .clk_smp          (clk_smp),
    .clk_fmt          (clk_fmt),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_smp_n        (rst_smp_n),
    .rst_fmt_n        (rst_fmt_n),
    .test_mode        (test_mode),
    .beam_clock_enable(clock_enable),
    .clk_cfg          (clk_cfg),
    .cfg_phase        (cfg_phase),
    .core_reset_n     (core_reset_n),
    .cfg_reset_n      (cfg_reset_n),
    .smp_reset_n      (smp_reset_n),
    .fmt_reset_n      (fmt_reset_n),
    .clk_beam         (clk_beam)
  );

  brr_regs u_regs (
    .clk_cfg           (clk_cfg),
    .cfg_reset_n       (cfg_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .setting_write     (setting_write),
    .setting_address   (setting_address),
    .setting_data      (setting_data),
    .status_enabled    (command_enable),
    .status_line_active(line_active),
    .drop_count        (drop_count),
    .zero_count        (zero_count),
    .line_count        (line_count),
    .overrun_count     (overrun_count),
    .mem_request       (mem_request),
    .mem_write         (mem_write),
    .mem_coef          (mem_coef),
    .mem_index         (mem_index),
    .mem_half          (mem_half),
    .mem_wdata         (mem_wdata),
    .mem_strobe        (mem_strobe),
    .mem_done          (mem_done),
    .mem_rdata         (mem_rdata)
  );

  brr_settings u_settings (
    .clk_core       (clk_core),
    .cfg_reset_n    (cfg_reset_n),
    .setting_write  (setting_write),
    .setting_address(setting_address),
    .setting_data   (setting_data),
    .run            (run),
    .beam_enable    (beam_enable),
    .seq_last       (seq_last),
    .segment_start  (segment_start),
    .weight         (weight)
  );

  brr_sched #(
    .TAPS(TAPS)
  ) u_sched (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .cfg_reset_n      (cfg_reset_n),
    .tx_event         (tx_event),
    .tx_first         (tx_first),
    .tx_tag           (tx_tag),
    .run              (run),
    .beam_enable      (beam_enable),
    .seq_last         (seq_last),
    .segment_start    (segment_start),
    .weight           (weight),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_coef         (mem_coef),
    .mem_index        (mem_index),
    .mem_half         (mem_half),
    .mem_wdata        (mem_wdata),
    .mem_strobe       (mem_strobe),
    .mem_done         (mem_done),
    .mem_rdata        (mem_rdata),
    .st_pend          (st_pend),
    .st_good          (st_good),
    .st_known         (st_known),
    .st_lap           (st_lap),
    .st_overrun       (st_overrun),
    .st_drop          (st_drop),
    .st_open          (st_open),
    .st_smp_clear     (st_smp_clear),
    .sch_enable       (command_enable),
    .clock_enable     (clock_enable),
    .sch_rd_valid     (command_rd_valid),
    .sch_rd_cell      (command_rd_cell),
    .sch_rd_tag       (command_rd_tag),
    .sch_coef         (command_coef),
    .sch_desc_valid   (command_desc_valid),
    .sch_desc_tag     (command_desc_tag),
    .sch_desc_lap     (command_desc_lap),
    .sch_desc_off0    (command_desc_off0),
    .sch_desc_off1    (command_desc_off1),
    .sch_desc_end     (command_desc_end),
    .sch_desc_two     (command_desc_two),
    .sch_desc_restart (command_desc_restart),
    .sch_rel_valid    (command_rel_valid),
    .sch_rel_tag      (command_rel_tag),
    .merge_valid      (merge_valid),
    .merge_first      (merge_first),
    .merge_mask       (merge_mask),
    .merge_overlap    (merge_overlap),
    .line_weight      (line_weight),
    .fifo_open        (fifo_open),
    .fifo_read_pointer(fifo_read_pointer),
    .line_active      (line_active),
    .drop_count       (drop_count),
    .zero_count       (zero_count),
    .line_count       (line_count),
    .overrun_count    (overrun_count)
  );

  brr_merge u_merge (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .fifo_open    (fifo_open),
    .merge_valid  (merge_valid),
    .merge_first  (merge_first),
    .merge_mask   (merge_mask),
    .merge_overlap(merge_overlap),
    .line_weight  (line_weight),
    .ip_valid     (sample_valid),
    .ip_data      (sample_data),
    .write_valid  (write_valid),
    .write_data   (write_data)
  );

  brr_ofifo u_ofifo (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .clk_fmt          (clk_fmt),
    .fmt_reset_n      (fmt_reset_n),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .fifo_open        (fifo_open),
    .read_pointer_core(fifo_read_pointer),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (out_ready)
  );

  // partition 0
  brr_port #(
    .TAPS(TAPS)
  ) u_port0 (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .enable          (command_enable[0]),
    .rd_valid        (command_rd_valid[0]),
    .rd_cell         (command_rd_cell[8:0]),
    .rd_tag          (command_rd_tag),
    .coef            (command_coef),
    .desc_valid      (command_desc_valid[0]),
    .desc_tag        (command_desc_tag),
    .desc_lap        (command_desc_lap),
    .desc_off0       (command_desc_off0[8:0]),
    .desc_off1       (command_desc_off1[8:0]),
    .desc_end        (command_desc_end[8:0]),
    .desc_two        (command_desc_two[0]),
    .desc_restart    (command_desc_restart[0]),
    .rel_valid       (command_rel_valid[0]),
    .rel_tag         (command_rel_tag),
    .sch_enable      (sch_enable[0]),
    .sch_rd_valid    (sch_rd_valid[0]),
    .sch_rd_cell     (sch_rd_cell[0]),
    .sch_rd_tag      (sch_rd_tag[0]),
    .sch_coef        (sch_coef[0]),
    .sch_desc_valid  (sch_desc_valid[0]),
    .sch_desc_tag    (sch_desc_tag[0]),
    .sch_desc_lap    (sch_desc_lap[0]),
    .sch_desc_off0   (sch_desc_off0[0]),
    .sch_desc_off1   (sch_desc_off1[0]),
    .sch_desc_end    (sch_desc_end[0]),
    .sch_desc_two    (sch_desc_two[0]),
    .sch_desc_restart(sch_desc_restart[0]),
    .sch_rel_valid   (sch_rel_valid[0]),
    .sch_rel_tag     (sch_rel_tag[0]),
    .ip_valid        (ip_valid[0]),
    .ip_data         (ip_data[0]),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[0])
  );

  brr_beam u_beam0 (
    .clk_core        (clk_beam[0]),
    .clk_smp         (clk_smp),
    .rst_core_n      (core_reset_n),
    .rst_smp_n       (smp_reset_n),
    .beam_data       (beam_data[0]),
    .beam_valid      (beam_valid[0]),
    .beam_sof        (beam_sof[0]),
    .beam_tag        (beam_tag[0]),
    .beam_ovf        (beam_ovf[0]),
    .sch_enable      (sch_enable[0]),
    .sch_rd_valid    (sch_rd_valid[0]),
    .sch_rd_cell     (sch_rd_cell[0]),
    .sch_rd_tag      (sch_rd_tag[0]),
    .sch_coef        (sch_coef[0]),
    .sch_desc_valid  (sch_desc_valid[0]),
    .sch_desc_tag    (sch_desc_tag[0]),
    .sch_desc_lap    (sch_desc_lap[0]),
    .sch_desc_off0   (sch_desc_off0[0]),
    .sch_desc_off1   (sch_desc_off1[0]),
    .sch_desc_end    (sch_desc_end[0]),
    .sch_desc_two    (sch_desc_two[0]),
    .sch_desc_restart(sch_desc_restart[0]),
    .sch_rel_valid   (sch_rel_valid[0]),
    .sch_rel_tag     (sch_rel_tag[0]),
    .ip_valid        (ip_valid[0]),
    .ip_data         (ip_data[0]),
    .st_pend         (st_pend[7:0]),
    .st_good         (st_good[7:0]),
    .st_known        (st_known[7:0]),
    .st_lap          (st_lap[15:0]),
    .st_overrun      (st_overrun[0]),
    .st_drop         (st_drop[0]),
    .st_open         (st_open[0]),
    .st_smp_clear    (st_smp_clear[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (beam_scan_out[0])
  );

  // partition 1
  brr_port #(
    .TAPS(TAPS)
  ) u_port1 (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .enable          (command_enable[1]),
    .rd_valid        (command_rd_valid[1]),
    .rd_cell         (command_rd_cell[17:9]),
    .rd_tag          (command_rd_tag),
    .coef            (command_coef),
    .desc_valid      (command_desc_valid[1]),
    .desc_tag        (command_desc_tag),
    .desc_lap        (command_desc_lap),
    .desc_off0       (command_desc_off0[17:9]),
    .desc_off1       (command_desc_off1[17:9]),
    .desc_end        (command_desc_end[17:9]),
    .desc_two        (command_desc_two[1]),
    .desc_restart    (command_desc_restart[1]),
    .rel_valid       (command_rel_valid[1]),
    .rel_tag         (command_rel_tag),
    .sch_enable      (sch_enable[1]),
    .sch_rd_valid    (sch_rd_valid[1]),
    .sch_rd_cell     (sch_rd_cell[1]),
    .sch_rd_tag      (sch_rd_tag[1]),
    .sch_coef        (sch_coef[1]),
    .sch_desc_valid  (sch_desc_valid[1]),
    .sch_desc_tag    (sch_desc_tag[1]),
    .sch_desc_lap    (sch_desc_lap[1]),
    .sch_desc_off0   (sch_desc_off0[1]),
    .sch_desc_off1   (sch_desc_off1[1]),
    .sch_desc_end    (sch_desc_end[1]),
    .sch_desc_two    (sch_desc_two[1]),
    .sch_desc_restart(sch_desc_restart[1]),
    .sch_rel_valid   (sch_rel_valid[1]),
    .sch_rel_tag     (sch_rel_tag[1]),
    .ip_valid        (ip_valid[1]),
    .ip_data         (ip_data[1]),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[1])
  );

  brr_beam u_beam1 (
    .clk_core        (clk_beam[1]),
    .clk_smp         (clk_smp),
    .rst_core_n      (core_reset_n),
    .rst_smp_n       (smp_reset_n),
    .beam_data       (beam_data[1]),
    .beam_valid      (beam_valid[1]),
    .beam_sof        (beam_sof[1]),
    .beam_tag        (beam_tag[1]),
    .beam_ovf        (beam_ovf[1]),
    .sch_enable      (sch_enable[1]),
    .sch_rd_valid    (sch_rd_valid[1]),
    .sch_rd_cell     (sch_rd_cell[1]),
    .sch_rd_tag      (sch_rd_tag[1]),
    .sch_coef        (sch_coef[1]),
    .sch_desc_valid  (sch_desc_valid[1]),
    .sch_desc_tag    (sch_desc_tag[1]),
    .sch_desc_lap    (sch_desc_lap[1]),
    .sch_desc_off0   (sch_desc_off0[1]),
    .sch_desc_off1   (sch_desc_off1[1]),
    .sch_desc_end    (sch_desc_end[1]),
    .sch_desc_two    (sch_desc_two[1]),
    .sch_desc_restart(sch_desc_restart[1]),
    .sch_rel_valid   (sch_rel_valid[1]),
    .sch_rel_tag     (sch_rel_tag[1]),
    .ip_valid        (ip_valid[1]),
    .ip_data         (ip_data[1]),
    .st_pend         (st_pend[15:8]),
    .st_good         (st_good[15:8]),
    .st_known        (st_known[15:8]),
    .st_lap          (st_lap[31:16]),
    .st_overrun      (st_overrun[1]),
    .st_drop         (st_drop[1]),
    .st_open         (st_open[1]),
    .st_smp_clear    (st_smp_clear[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (beam_scan_out[1])
  );

  // partition 2
  brr_port #(
    .TAPS(TAPS)
  ) u_port2 (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .enable          (command_enable[2]),
    .rd_valid        (command_rd_valid[2]),
    .rd_cell         (command_rd_cell[26:18]),
    .rd_tag          (command_rd_tag),
    .coef            (command_coef),
    .desc_valid      (command_desc_valid[2]),
    .desc_tag        (command_desc_tag),
    .desc_lap        (command_desc_lap),
    .desc_off0       (command_desc_off0[26:18]),
    .desc_off1       (command_desc_off1[26:18]),
    .desc_end        (command_desc_end[26:18]),
    .desc_two        (command_desc_two[2]),
    .desc_restart    (command_desc_restart[2]),
    .rel_valid       (command_rel_valid[2]),
    .rel_tag         (command_rel_tag),
    .sch_enable      (sch_enable[2]),
    .sch_rd_valid    (sch_rd_valid[2]),
    .sch_rd_cell     (sch_rd_cell[2]),
    .sch_rd_tag      (sch_rd_tag[2]),
    .sch_coef        (sch_coef[2]),
    .sch_desc_valid  (sch_desc_valid[2]),
    .sch_desc_tag    (sch_desc_tag[2]),
    .sch_desc_lap    (sch_desc_lap[2]),
    .sch_desc_off0   (sch_desc_off0[2]),
    .sch_desc_off1   (sch_desc_off1[2]),
    .sch_desc_end    (sch_desc_end[2]),
    .sch_desc_two    (sch_desc_two[2]),
    .sch_desc_restart(sch_desc_restart[2]),
    .sch_rel_valid   (sch_rel_valid[2]),
    .sch_rel_tag     (sch_rel_tag[2]),
    .ip_valid        (ip_valid[2]),
    .ip_data         (ip_data[2]),
    .sample_valid    (sample_valid[2]),
    .sample_data     (sample_data[2])
  );

  brr_beam u_beam2 (
    .clk_core        (clk_beam[2]),
    .clk_smp         (clk_smp),
    .rst_core_n      (core_reset_n),
    .rst_smp_n       (smp_reset_n),
    .beam_data       (beam_data[2]),
    .beam_valid      (beam_valid[2]),
    .beam_sof        (beam_sof[2]),
    .beam_tag        (beam_tag[2]),
    .beam_ovf        (beam_ovf[2]),
    .sch_enable      (sch_enable[2]),
    .sch_rd_valid    (sch_rd_valid[2]),
    .sch_rd_cell     (sch_rd_cell[2]),
    .sch_rd_tag      (sch_rd_tag[2]),
    .sch_coef        (sch_coef[2]),
    .sch_desc_valid  (sch_desc_valid[2]),
    .sch_desc_tag    (sch_desc_tag[2]),
    .sch_desc_lap    (sch_desc_lap[2]),
    .sch_desc_off0   (sch_desc_off0[2]),
    .sch_desc_off1   (sch_desc_off1[2]),
    .sch_desc_end    (sch_desc_end[2]),
    .sch_desc_two    (sch_desc_two[2]),
    .sch_desc_restart(sch_desc_restart[2]),
    .sch_rel_valid   (sch_rel_valid[2]),
    .sch_rel_tag     (sch_rel_tag[2]),
    .ip_valid        (ip_valid[2]),
    .ip_data         (ip_data[2]),
    .st_pend         (st_pend[23:16]),
    .st_good         (st_good[23:16]),
    .st_known        (st_known[23:16]),
    .st_lap          (st_lap[47:32]),
    .st_overrun      (st_overrun[2]),
    .st_drop         (st_drop[2]),
    .st_open         (st_open[2]),
    .st_smp_clear    (st_smp_clear[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (beam_scan_out[2])
  );

  // partition 3
  brr_port #(
    .TAPS(TAPS)
  ) u_port3 (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .enable          (command_enable[3]),
    .rd_valid        (command_rd_valid[3]),
    .rd_cell         (command_rd_cell[35:27]),
    .rd_tag          (command_rd_tag),
    .coef            (command_coef),
    .desc_valid      (command_desc_valid[3]),
    .desc_tag        (command_desc_tag),
    .desc_lap        (command_desc_lap),
    .desc_off0       (command_desc_off0[35:27]),
    .desc_off1       (command_desc_off1[35:27]),
    .desc_end        (command_desc_end[35:27]),
    .desc_two        (command_desc_two[3]),
    .desc_restart    (command_desc_restart[3]),
    .rel_valid       (command_rel_valid[3]),
    .rel_tag         (command_rel_tag),
    .sch_enable      (sch_enable[3]),
    .sch_rd_valid    (sch_rd_valid[3]),
    .sch_rd_cell     (sch_rd_cell[3]),
    .sch_rd_tag      (sch_rd_tag[3]),
    .sch_coef        (sch_coef[3]),
    .sch_desc_valid  (sch_desc_valid[3]),
    .sch_desc_tag    (sch_desc_tag[3]),
    .sch_desc_lap    (sch_desc_lap[3]),
    .sch_desc_off0   (sch_desc_off0[3]),
    .sch_desc_off1   (sch_desc_off1[3]),
    .sch_desc_end    (sch_desc_end[3]),
    .sch_desc_two    (sch_desc_two[3]),
    .sch_desc_restart(sch_desc_restart[3]),
    .sch_rel_valid   (sch_rel_valid[3]),
    .sch_rel_tag     (sch_rel_tag[3]),
    .ip_valid        (ip_valid[3]),
    .ip_data         (ip_data[3]),
    .sample_valid    (sample_valid[3]),
    .sample_data     (sample_data[3])
  );

  brr_beam u_beam3 (
    .clk_core        (clk_beam[3]),
    .clk_smp         (clk_smp),
    .rst_core_n      (core_reset_n),
    .rst_smp_n       (smp_reset_n),
    .beam_data       (beam_data[3]),
    .beam_valid      (beam_valid[3]),
    .beam_sof        (beam_sof[3]),
    .beam_tag        (beam_tag[3]),
    .beam_ovf        (beam_ovf[3]),
    .sch_enable      (sch_enable[3]),
    .sch_rd_valid    (sch_rd_valid[3]),
    .sch_rd_cell     (sch_rd_cell[3]),
    .sch_rd_tag      (sch_rd_tag[3]),
    .sch_coef        (sch_coef[3]),
    .sch_desc_valid  (sch_desc_valid[3]),
    .sch_desc_tag    (sch_desc_tag[3]),
    .sch_desc_lap    (sch_desc_lap[3]),
    .sch_desc_off0   (sch_desc_off0[3]),
    .sch_desc_off1   (sch_desc_off1[3]),
    .sch_desc_end    (sch_desc_end[3]),
    .sch_desc_two    (sch_desc_two[3]),
    .sch_desc_restart(sch_desc_restart[3]),
    .sch_rel_valid   (sch_rel_valid[3]),
    .sch_rel_tag     (sch_rel_tag[3]),
    .ip_valid        (ip_valid[3]),
    .ip_data         (ip_data[3]),
    .st_pend         (st_pend[31:24]),
    .st_good         (st_good[31:24]),
    .st_known        (st_known[31:24]),
    .st_lap          (st_lap[63:48]),
    .st_overrun      (st_overrun[3]),
    .st_drop         (st_drop[3]),
    .st_open         (st_open[3]),
    .st_smp_clear    (st_smp_clear[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (beam_scan_out[3])
  );

endmodule
