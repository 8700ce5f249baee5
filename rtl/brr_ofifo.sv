module brr_ofifo (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        clk_fmt,
  input  logic        fmt_reset_n,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        fifo_open,
  output logic [8:0]  read_pointer_core,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready
);

  // core side
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_core;
  logic [8:0]  read_binary_core;
  logic        write_enable;
  logic        core_request;
  logic        core_ack;
  logic        fmt_request_core;
  logic        fmt_ack_core;

  // fmt side
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_fmt;
  logic [8:0]  write_binary_fmt;
  logic [8:0]  write_pointer_fmt;
  logic        fmt_request;
  logic        fmt_ack;
  logic        fmt_open;
  logic        core_request_fmt;
  logic        core_ack_fmt;
  logic [10:0] read_count;
  logic        read_issue;
  logic [1:0]  held;
  logic        ram_valid;
  logic        ram_last;
  logic [31:0] ram_data;
  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        out_free;
  logic        ram_stays;

  // crossing clear handshake
  // either side's own reset raises its request. The other side clears its
  // half while it sees the request and acknowledges; the request drops once
  // the acknowledgement is seen, and neither side reopens until both the
  // request and the acknowledgement are low again on both sides.
  brr_sync2 #(.WIDTH(2)) u_clear_core (
    .clk  (clk_core),
    .rst_n(core_reset_n),
    .d    ({fmt_request, fmt_ack}),
    .q    ({fmt_request_core, fmt_ack_core})
  );

  brr_sync2 #(.WIDTH(2)) u_clear_fmt (
    .clk  (clk_fmt),
    .rst_n(fmt_reset_n),
    .d    ({core_request, core_ack}),
    .q    ({core_request_fmt, core_ack_fmt})
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_request <= 1'b1;
      core_ack <= 1'b0;
      fifo_open <= 1'b0;
    end else begin
      core_request <= core_request & ~fmt_ack_core;
      core_ack <= fmt_request_core;
      fifo_open <= ~core_request & ~core_ack & ~fmt_request_core & ~fmt_ack_core;
    end
  end

  always_ff @(posedge clk_fmt or negedge fmt_reset_n) begin
    if (!fmt_reset_n) begin
      fmt_request <= 1'b1;
      fmt_ack <= 1'b0;
      fmt_open <= 1'b0;
    end else begin
      fmt_request <= fmt_request & ~core_ack_fmt;
      fmt_ack <= core_request_fmt;
      fmt_open <= ~fmt_request & ~fmt_ack & ~core_request_fmt & ~core_ack_fmt;
    end
  end

  // write pointer
  assign write_enable = write_valid & fifo_open & ~fmt_request_core;
  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fmt_request_core) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  never_full: assert property (@(posedge clk_core) disable iff (!core_reset_n) !write_enable || ((write_pointer - read_pointer_core) != 9'd256));

  // read pointer seen by the scheduler's credit
  brr_sync2 #(.WIDTH(9)) u_read_sync (
    .clk  (clk_core),
    .rst_n(core_reset_n),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  for (genvar i = 0; i < 9; i++) begin : g_read_binary
    assign read_binary_core[i] = ^read_gray_core[8:i];
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer_core <= '0;
    end else begin
      read_pointer_core <= read_binary_core;
    end
  end

  // write pointer seen by the reader
  brr_sync2 #(.WIDTH(9)) u_write_sync (
    .clk  (clk_fmt),
    .rst_n(fmt_reset_n),
    .d    (write_gray),
    .q    (write_gray_fmt)
  );

  for (genvar i = 0; i < 9; i++) begin : g_write_binary
    assign write_binary_fmt[i] = ^write_gray_fmt[8:i];
  end

  always_ff @(posedge clk_fmt or negedge fmt_reset_n) begin
    if (!fmt_reset_n) begin
      write_pointer_fmt <= '0;
    end else begin
      write_pointer_fmt <= write_binary_fmt;
    end
  end

  brr_sram_2p_256x32 u_ram (
    .a_clk    (clk_core),
    .a_write  (write_enable),
    .a_address(write_pointer[7:0]),
    .a_data   (write_data),
    .b_clk    (clk_fmt),
    .b_read   (read_issue),
    .b_address(read_pointer[7:0]),
    .b_data   (ram_data)
  );

  // read side
  // a word read from the macro stays on its outputs until the next read,
  // so the macro output, the skid register and the output register hold
  // three words and the read decision needs registered state only.
  assign held = {1'b0, ram_valid} + {1'b0, skid_valid} + {1'b0, out_valid};
  assign read_issue = fmt_open & (read_pointer != write_pointer_fmt) & (held != 2'd3);
  assign read_pointer_next = read_pointer + 9'd1;
  assign out_free = ~out_valid | out_ready;
  assign ram_stays = out_valid & ~out_ready & skid_valid;

  always_ff @(posedge clk_fmt or negedge fmt_reset_n) begin
    if (!fmt_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_count <= '0;
      ram_valid <= 1'b0;
      ram_last <= 1'b0;
    end else if (core_request_fmt) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_count <= '0;
      ram_valid <= 1'b0;
      ram_last <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        read_count <= read_count + 11'd1;
        ram_last <= (read_count == 11'd2047);
      end
      ram_valid <= read_issue | (ram_valid & ram_stays);
    end
  end

  always_ff @(posedge clk_fmt or negedge fmt_reset_n) begin
    if (!fmt_reset_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
    end else if (core_request_fmt || !fmt_open) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_last <= skid_last;
          out_data <= skid_data;
        end else begin
          out_valid <= ram_valid;
          out_last <= ram_last;
          out_data <= ram_data;
        end
      end

      if (out_free) begin
        skid_valid <= skid_valid & ram_valid;
        skid_last <= ram_last;
        skid_data <= ram_data;
      end else if (!skid_valid) begin
        skid_valid <= ram_valid;
        skid_last <= ram_last;
        skid_data <= ram_data;
      end
    end
  end

endmodule
