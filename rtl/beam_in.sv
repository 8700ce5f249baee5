module beam_in (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [31:0] beam_data,
  input  logic        beam_valid,
  input  logic        beam_sof,
  input  logic [2:0]  beam_tag,
  output logic        beam_ovf,
  input  logic        ovf_request,
  output logic [31:0] sample_data,
  output logic        sample_valid,
  output logic        sample_sof,
  output logic [2:0]  sample_tag
);

  // south edge registers
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
      sample_sof <= 1'b0;
      sample_tag <= '0;
      beam_ovf <= 1'b0;
    end else begin
      sample_data <= beam_data;
      sample_valid <= beam_valid;
      sample_sof <= beam_sof;
      sample_tag <= beam_tag;
      beam_ovf <= ovf_request;
    end
  end

endmodule
