module brr_beam #(
  parameter int TAPS = 3
) (
  input  logic               clk_core,
  input  logic               clk_smp,
  input  logic               rst_core_n,
  input  logic               rst_smp_n,
  input  logic [31:0]        beam_data,
  input  logic               beam_valid,
  input  logic               beam_sof,
  input  logic [2:0]         beam_tag,
  output logic               beam_ovf,
  input  logic               sch_enable,
  input  logic               sch_rd_valid,
  input  logic [8:0]         sch_rd_cell,
  input  logic [2:0]         sch_rd_tag,
  input  logic [16*TAPS-1:0] sch_coef,
  input  logic               sch_desc_valid,
  input  logic [2:0]         sch_desc_tag,
  input  logic [1:0]         sch_desc_lap,
  input  logic [8:0]         sch_desc_off0,
  input  logic [8:0]         sch_desc_off1,
  input  logic [8:0]         sch_desc_end,
  input  logic               sch_desc_two,
  input  logic               sch_desc_restart,
  input  logic               sch_rel_valid,
  input  logic [2:0]         sch_rel_tag,
  output logic               ip_valid,
  output logic [31:0]        ip_data,
  output logic [7:0]         st_pend,
  output logic [7:0]         st_good,
  output logic [7:0]         st_known,
  output logic [15:0]        st_lap,
  output logic               st_overrun,
  output logic               st_drop,
  output logic               st_open,
  output logic               st_smp_clear,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out
);

  logic                  sample_valid;
  logic                  sample_sof;
  logic [2:0]            sample_tag;
  logic [31:0]           sample_data;
  logic                  ovf_request;

  logic                  core_restart;
  logic                  core_clear;
  logic                  core_clear_start;
  logic                  core_open;
  logic                  smp_clear;
  logic                  smp_open;

  logic                  write_enable;
  logic [1:0]            write_macro;
  logic [9:0]            write_address;
  logic [3:0]            macro_write;
  logic [3:0][9:0]       macro_write_address;
  logic [3:0][31:0]      macro_write_data;
  logic [3:0]            macro_read;
  logic [3:0][9:0]       macro_read_address;
  logic [3:0][31:0]      macro_read_data;
  logic [3:0][31:0]      read_data;
  logic                  read_valid;

  logic [7:0]            done_toggle;
  logic [7:0]            slot_good;
  logic [7:0]            slot_known;
  logic [7:0][1:0]       slot_lap;
  logic                  overrun;
  logic [1:0]            drop_count;
  logic                  mailbox_seen;
  logic                  mailbox_toggle;
  logic [2:0]            mailbox_tag;
  logic [1:0]            mailbox_lap;
  logic [8:0]            mailbox_offset0;
  logic [8:0]            mailbox_offset1;
  logic [8:0]            mailbox_end;
  logic                  mailbox_two;
  logic [7:0]            release_toggle;
  logic [7:0]            posted;

  logic                  tap_valid;
  logic [TAPS-1:0][31:0] tap_data;
  logic [TAPS-1:0][15:0] tap_coef;

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  beam_in u_in (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .beam_data   (beam_data),
    .beam_valid  (beam_valid),
    .beam_sof    (beam_sof),
    .beam_tag    (beam_tag),
    .beam_ovf    (beam_ovf),
    .ovf_request (ovf_request),
    .sample_data (sample_data),
    .sample_valid(sample_valid),
    .sample_sof  (sample_sof),
    .sample_tag  (sample_tag)
  );

  beam_wr u_wr (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .sch_enable     (sch_enable),
    .smp_clear      (smp_clear),
    .smp_open       (smp_open),
    .sample_valid   (sample_valid),
    .sample_sof     (sample_sof),
    .sample_tag     (sample_tag),
    .mailbox_toggle (mailbox_toggle),
    .mailbox_tag    (mailbox_tag),
    .mailbox_lap    (mailbox_lap),
    .mailbox_offset0(mailbox_offset0),
    .mailbox_offset1(mailbox_offset1),
    .mailbox_end    (mailbox_end),
    .mailbox_two    (mailbox_two),
    .release_toggle (release_toggle),
    .posted         (posted),
    .write_enable   (write_enable),
    .write_macro    (write_macro),
    .write_address  (write_address),
    .done_toggle    (done_toggle),
    .slot_good      (slot_good),
    .slot_known     (slot_known),
    .slot_lap       (slot_lap),
    .overrun        (overrun),
    .drop_count     (drop_count),
    .mailbox_seen   (mailbox_seen),
    .ovf_request    (ovf_request)
  );

  beam_xclr u_xclr (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .core_restart    (core_restart),
    .core_clear      (core_clear),
    .core_clear_start(core_clear_start),
    .core_open       (core_open),
    .smp_clear       (smp_clear),
    .smp_open        (smp_open)
  );

  beam_buf u_bank (
    .clk_smp            (clk_smp),
    .rst_smp_n          (rst_smp_n),
    .clk_core           (clk_core),
    .read_valid         (read_valid),
    .write_enable       (write_enable),
    .write_macro        (write_macro),
    .write_address      (write_address),
    .write_data         (sample_data),
    .macro_write        (macro_write),
    .macro_write_address(macro_write_address),
    .macro_write_data   (macro_write_data),
    .macro_read_data    (macro_read_data),
    .read_data          (read_data)
  );

  // buffer macros, pulse t in u_buf(t mod 4)
  brr_sram_2p_1024x32 u_buf0 (
    .a_clk    (clk_smp),
    .a_write  (macro_write[0]),
    .a_address(macro_write_address[0]),
    .a_data   (macro_write_data[0]),
    .b_clk    (clk_core),
    .b_read   (macro_read[0]),
    .b_address(macro_read_address[0]),
    .b_data   (macro_read_data[0])
  );

  brr_sram_2p_1024x32 u_buf1 (
    .a_clk    (clk_smp),
    .a_write  (macro_write[1]),
    .a_address(macro_write_address[1]),
    .a_data   (macro_write_data[1]),
    .b_clk    (clk_core),
    .b_read   (macro_read[1]),
    .b_address(macro_read_address[1]),
    .b_data   (macro_read_data[1])
  );

  brr_sram_2p_1024x32 u_buf2 (
    .a_clk    (clk_smp),
    .a_write  (macro_write[2]),
    .a_address(macro_write_address[2]),
    .a_data   (macro_write_data[2]),
    .b_clk    (clk_core),
    .b_read   (macro_read[2]),
    .b_address(macro_read_address[2]),
    .b_data   (macro_read_data[2])
  );

  brr_sram_2p_1024x32 u_buf3 (
    .a_clk    (clk_smp),
    .a_write  (macro_write[3]),
    .a_address(macro_write_address[3]),
    .a_data   (macro_write_data[3]),
    .b_clk    (clk_core),
    .b_read   (macro_read[3]),
    .b_address(macro_read_address[3]),
    .b_data   (macro_read_data[3])
  );

  beam_rd #(
    .TAPS(TAPS)
  ) u_rd (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .sch_rd_valid      (sch_rd_valid),
    .sch_rd_cell       (sch_rd_cell),
    .sch_rd_tag        (sch_rd_tag),
    .sch_coef          (sch_coef),
    .sch_desc_valid    (sch_desc_valid),
    .sch_desc_tag      (sch_desc_tag),
    .sch_desc_lap      (sch_desc_lap),
    .sch_desc_off0     (sch_desc_off0),
    .sch_desc_off1     (sch_desc_off1),
    .sch_desc_end      (sch_desc_end),
    .sch_desc_two      (sch_desc_two),
    .sch_desc_restart  (sch_desc_restart),
    .sch_rel_valid     (sch_rel_valid),
    .sch_rel_tag       (sch_rel_tag),
    .core_clear        (core_clear),
    .core_clear_start  (core_clear_start),
    .core_open         (core_open),
    .core_restart      (core_restart),
    .macro_read        (macro_read),
    .macro_read_address(macro_read_address),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .tap_valid         (tap_valid),
    .tap_data          (tap_data),
    .tap_coef          (tap_coef),
    .done_toggle       (done_toggle),
    .slot_good         (slot_good),
    .slot_known        (slot_known),
    .slot_lap          (slot_lap),
    .overrun           (overrun),
    .drop_count        (drop_count),
    .mailbox_seen      (mailbox_seen),
    .mailbox_toggle    (mailbox_toggle),
    .mailbox_tag       (mailbox_tag),
    .mailbox_lap       (mailbox_lap),
    .mailbox_offset0   (mailbox_offset0),
    .mailbox_offset1   (mailbox_offset1),
    .mailbox_end       (mailbox_end),
    .mailbox_two       (mailbox_two),
    .release_toggle    (release_toggle),
    .posted            (posted),
    .st_pend           (st_pend),
    .st_good           (st_good),
    .st_known          (st_known),
    .st_lap            (st_lap),
    .st_overrun        (st_overrun),
    .st_drop           (st_drop),
    .st_open           (st_open),
    .st_smp_clear      (st_smp_clear)
  );

  beam_interp #(
    .TAPS(TAPS)
  ) u_interp (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .tap_valid (tap_valid),
    .tap_data  (tap_data),
    .tap_coef  (tap_coef),
    .ip_valid  (ip_valid),
    .ip_data   (ip_data)
  );

endmodule
