module brr_regs (
  input  logic         clk_cfg,
  input  logic         cfg_reset_n,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         setting_write,
  output logic [9:0]   setting_address,
  output logic [31:0]  setting_data,

  input  logic [3:0]   status_enabled,
  input  logic         status_line_active,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  zero_count,
  input  logic [15:0]  line_count,
  input  logic [15:0]  overrun_count,

  output logic         mem_request,
  output logic         mem_write,
  output logic         mem_coef,
  output logic [7:0]   mem_index,
  output logic         mem_half,
  output logic [31:0]  mem_wdata,
  output logic [3:0]   mem_strobe,
  input  logic         mem_done,
  input  logic [31:0]  mem_rdata
);

  logic        run;
  logic [3:0]  beam_enable;
  logic [7:0]  seq_last;
  logic [43:0] segment_start;
  logic [63:0] weight;
  logic        accepting;
  logic        aw_full;
  logic [11:2] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [11:2] ar_address;
  logic        mem_busy;
  logic        write_start;
  logic        read_start;
  logic        write_memory;
  logic        read_memory;
  logic [31:0] register_rdata;
  logic [31:0] ctrl_value;
  logic [31:0] write_merged;
  logic [31:0] write_mask;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // channel acceptance, closed while in reset
  assign s_axi_awready = accepting & ~aw_full & ~s_axi_bvalid;
  assign s_axi_wready = accepting & ~w_full & ~s_axi_bvalid;
  assign s_axi_arready = accepting & ~ar_full & ~s_axi_rvalid;

  assign write_memory = aw_address[11] | (aw_address[11:10] == 2'b01);
  assign read_memory = ar_address[11] | (ar_address[11:10] == 2'b01);
  assign write_start = aw_full & w_full & ~mem_busy & ~s_axi_bvalid;
  assign read_start = ar_full & ~mem_busy & ~write_start & ~s_axi_rvalid;

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      aw_full <= 1'b0;
      aw_address <= '0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      aw_full <= 1'b1;
      aw_address <= s_axi_awaddr[11:2];
    end else if (s_axi_bvalid && s_axi_bready) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      w_full <= 1'b0;
      w_data <= '0;
      w_strobe <= '0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      w_full <= 1'b1;
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end else if (s_axi_bvalid && s_axi_bready) begin
      w_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      ar_full <= 1'b0;
      ar_address <= '0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      ar_full <= 1'b1;
      ar_address <= s_axi_araddr[11:2];
    end else if (s_axi_rvalid && s_axi_rready) begin
      ar_full <= 1'b0;
    end
  end

  // register writes by byte
  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign write_mask[8*i+7:8*i] = {8{w_strobe[i]}};
  end

  assign write_slot = aw_address[3:2];
  assign setting_write = write_start & ~write_memory;
  assign setting_address = aw_address;
  assign setting_data = write_merged;

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      run <= 1'b0;
      beam_enable <= '0;
      seq_last <= '0;
      segment_start <= '0;
      weight <= '0;
    end else if (write_start) begin
      if (aw_address[11:2] == 10'h000) begin
        run <= write_merged[0];
        beam_enable <= write_merged[7:4];
      end
      if (aw_address[11:2] == 10'h001) begin
        seq_last <= write_merged[7:0];
      end

      // each slot is written through a constant select. a part-select with a
      // variable base on the left reaches the Yosys netlist as a shift by a
      // negative amount, which Verilator reads as no shift at all.
      for (int slot = 0; slot < 4; slot++) begin
        if (aw_address[11:4] == 8'h01 && write_slot == slot) begin
          segment_start[11*slot +: 11] <= write_merged[10:0];
        end
        if (aw_address[11:4] == 8'h02 && write_slot == slot) begin
          weight[16*slot +: 16] <= write_merged[15:0];
        end
      end
    end
  end

  assign ctrl_value = {24'd0, beam_enable, 3'd0, run};

  always_comb begin
    write_merged = '0;
    case (aw_address[11:2])
      10'h000: write_merged = ctrl_value;
      10'h001: write_merged = {24'd0, seq_last};
      10'h004, 10'h005, 10'h006, 10'h007: write_merged = {21'd0, segment_start[11*write_slot +: 11]};
      10'h008, 10'h009, 10'h00a, 10'h00b: write_merged = {16'd0, weight[16*write_slot +: 16]};
      default: write_merged = '0;
    endcase
    write_merged = (write_merged & ~write_mask) | (w_data & write_mask);
  end

  // register reads
  assign read_slot = ar_address[3:2];

  always_comb begin
    case (ar_address[11:2])
      10'h000: register_rdata = ctrl_value;
      10'h001: register_rdata = {24'd0, seq_last};
      10'h004, 10'h005, 10'h006, 10'h007: register_rdata = {21'd0, segment_start[11*read_slot +: 11]};
      10'h008, 10'h009, 10'h00a, 10'h00b: register_rdata = {16'd0, weight[16*read_slot +: 16]};
      10'h010: register_rdata = {23'd0, status_line_active, 4'd0, status_enabled};
      10'h011: register_rdata = {16'd0, drop_count};
      10'h012: register_rdata = {16'd0, zero_count};
      10'h013: register_rdata = {16'd0, line_count};
      10'h014: register_rdata = {16'd0, overrun_count};
      default: register_rdata = '0;
    endcase
  end

  // memory window request
  // the request and its fields are held from one clk_cfg edge until the
  // clk_cfg edge that sees mem_done, so the clk_core side samples them as
  // stable levels. mem_done comes from a clk_core register that returns low
  // one clk_core cycle after the request drops, so it is low again before the
  // next clk_cfg edge can raise a new request.
  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      mem_busy <= 1'b0;
      mem_request <= 1'b0;
    end else if (mem_busy) begin
      if (mem_done) begin
        mem_busy <= 1'b0;
        mem_request <= 1'b0;
      end
    end else if ((write_start && write_memory) || (read_start && read_memory)) begin
      mem_busy <= 1'b1;
      mem_request <= 1'b1;
    end
  end

  // The fields have no reset: a cfg reset clears only the request, so a write that
  // the scheduler takes in that moment still goes to the word that was addressed.
  always_ff @(posedge clk_cfg) begin
    if (!mem_busy && write_start && write_memory) begin
      mem_write <= 1'b1;
      mem_coef <= aw_address[11];
      mem_index <= aw_address[11] ? aw_address[10:3] : aw_address[9:2];
      mem_half <= aw_address[2];
      mem_wdata <= w_data;
      mem_strobe <= w_strobe;
    end else if (!mem_busy && read_start && read_memory) begin
      mem_write <= 1'b0;
      mem_coef <= ar_address[11];
      mem_index <= ar_address[11] ? ar_address[10:3] : ar_address[9:2];
      mem_half <= ar_address[2];
    end
  end

  // responses
  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (s_axi_bvalid) begin
      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end else if (write_start && !write_memory) begin
      s_axi_bvalid <= 1'b1;
    end else if (mem_busy && mem_done && mem_write) begin
      s_axi_bvalid <= 1'b1;
    end
  end

  // the read data follows mem_rdata for the whole memory read and only rvalid
  // waits for mem_done. mem_done comes from a clk_core register, and a clock
  // gate on this bank enabled by it would open one clk_cfg edge later than
  // rvalid in zero-delay gate simulation.
  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else if (s_axi_rvalid) begin
      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end else if (read_start && !read_memory) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= register_rdata;
    end else if (mem_busy && !mem_write) begin
      s_axi_rvalid <= mem_done;
      s_axi_rdata <= mem_rdata;
    end
  end

endmodule
