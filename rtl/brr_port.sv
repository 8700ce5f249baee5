module brr_port #(
  parameter int TAPS = 4
) (
  input  logic               clk_core,
  input  logic               core_reset_n,

  input  logic               enable,
  input  logic               rd_valid,
  input  logic [8:0]         rd_cell,
  input  logic [2:0]         rd_tag,
  input  logic [16*TAPS-1:0] coef,
  input  logic               desc_valid,
  input  logic [2:0]         desc_tag,
  input  logic [1:0]         desc_lap,
  input  logic [8:0]         desc_off0,
  input  logic [8:0]         desc_off1,
  input  logic [8:0]         desc_end,
  input  logic               desc_two,
  input  logic               desc_restart,
  input  logic               rel_valid,
  input  logic [2:0]         rel_tag,

  output logic               sch_enable,
  output logic               sch_rd_valid,
  output logic [8:0]         sch_rd_cell,
  output logic [2:0]         sch_rd_tag,
  output logic [16*TAPS-1:0] sch_coef,
  output logic               sch_desc_valid,
  output logic [2:0]         sch_desc_tag,
  output logic [1:0]         sch_desc_lap,
  output logic [8:0]         sch_desc_off0,
  output logic [8:0]         sch_desc_off1,
  output logic [8:0]         sch_desc_end,
  output logic               sch_desc_two,
  output logic               sch_desc_restart,
  output logic               sch_rel_valid,
  output logic [2:0]         sch_rel_tag,

  input  logic               ip_valid,
  input  logic [31:0]        ip_data,
  output logic               sample_valid,
  output logic [31:0]        sample_data
);

  // retiming register for commands to the partition
  // Words are taken only with their valid bit, which the partition reads them under.
  // The samples from the partition load every cycle, since their valid bit comes from the
  // partition's gated clock.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sch_enable <= 1'b0;
      sch_rd_valid <= 1'b0;
      sch_desc_valid <= 1'b0;
      sch_rel_valid <= 1'b0;
      sch_rel_tag <= '0;
    end else begin
      sch_enable <= enable;
      sch_rd_valid <= rd_valid;
      sch_desc_valid <= desc_valid;
      sch_rel_valid <= rel_valid;
      sch_rel_tag <= rel_tag;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sch_rd_cell <= '0;
      sch_rd_tag <= '0;
      sch_coef <= '0;
    end else if (rd_valid) begin
      sch_rd_cell <= rd_cell;
      sch_rd_tag <= rd_tag;
      sch_coef <= coef;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sch_desc_tag <= '0;
      sch_desc_lap <= '0;
      sch_desc_off0 <= '0;
      sch_desc_off1 <= '0;
      sch_desc_end <= '0;
      sch_desc_two <= 1'b0;
      sch_desc_restart <= 1'b0;
    end else if (desc_valid) begin
      sch_desc_tag <= desc_tag;
      sch_desc_lap <= desc_lap;
      sch_desc_off0 <= desc_off0;
      sch_desc_off1 <= desc_off1;
      sch_desc_end <= desc_end;
      sch_desc_two <= desc_two;
      sch_desc_restart <= desc_restart;
    end
  end

  // retiming register for interpolated samples
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= ip_valid;
      sample_data <= ip_data;
    end
  end

endmodule
