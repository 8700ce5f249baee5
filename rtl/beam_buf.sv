module beam_buf (
  input  logic            clk_smp,
  input  logic            rst_smp_n,
  input  logic            clk_core,
  input  logic            read_valid,
  input  logic            write_enable,
  input  logic [1:0]      write_macro,
  input  logic [9:0]      write_address,
  input  logic [31:0]     write_data,
  output logic [3:0]      macro_write,
  output logic [3:0][9:0] macro_write_address,
  output logic [3:0][31:0] macro_write_data,
  input  logic [3:0][31:0] macro_read_data,
  output logic [3:0][31:0] read_data
);

  // write port registers, one set beside each macro, loaded only for that macro
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      macro_write <= '0;
      macro_write_address <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        macro_write[macro] <= write_enable && (write_macro == 2'(macro));
        if (write_enable && (write_macro == 2'(macro))) begin
          macro_write_address[macro] <= write_address;
        end
      end
    end
  end

  // Data registers have no reset because the macro ignores them unless the write enable,
  // which is reset, is set.
  always_ff @(posedge clk_smp) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (write_enable && (write_macro == 2'(macro))) begin
        macro_write_data[macro] <= write_data;
      end
    end
  end

  // Read data registers sit at the macro pins with no logic in front, and need no reset
  // because every word they pass is qualified by the valid pipeline. They load on the edge
  // after a read, while read_valid is high, and hold between reads.
  always_ff @(posedge clk_core) begin
    if (read_valid) begin
      read_data <= macro_read_data;
    end
  end

endmodule
