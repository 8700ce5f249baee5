module beam_rd #(
  parameter int TAPS = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   sch_rd_valid,
  input  logic [8:0]             sch_rd_cell,
  input  logic [2:0]             sch_rd_tag,
  input  logic [16*TAPS-1:0]     sch_coef,
  input  logic                   sch_desc_valid,
  input  logic [2:0]             sch_desc_tag,
  input  logic [1:0]             sch_desc_lap,
  input  logic [8:0]             sch_desc_off0,
  input  logic [8:0]             sch_desc_off1,
  input  logic [8:0]             sch_desc_end,
  input  logic                   sch_desc_two,
  input  logic                   sch_desc_restart,
  input  logic                   sch_rel_valid,
  input  logic [2:0]             sch_rel_tag,
  input  logic                   core_clear,
  input  logic                   core_clear_start,
  input  logic                   core_open,
  output logic                   core_restart,
  output logic [3:0]             macro_read,
  output logic [3:0][9:0]        macro_read_address,
  output logic                   read_valid,
  input  logic [3:0][31:0]       read_data,
  output logic                   tap_valid,
  output logic [TAPS-1:0][31:0]  tap_data,
  output logic [TAPS-1:0][15:0]  tap_coef,
  input  logic [7:0]             done_toggle,
  input  logic [7:0]             slot_good,
  input  logic [7:0]             slot_known,
  input  logic [7:0][1:0]        slot_lap,
  input  logic                   overrun,
  input  logic [1:0]             drop_count,
  input  logic                   mailbox_seen,
  output logic                   mailbox_toggle,
  output logic [7:0]             posted,
  output logic [2:0]             mailbox_tag,
  output logic [1:0]             mailbox_lap,
  output logic [8:0]             mailbox_offset0,
  output logic [8:0]             mailbox_offset1,
  output logic [8:0]             mailbox_end,
  output logic                   mailbox_two,
  output logic [7:0]             release_toggle,
  output logic [7:0]             st_pend,
  output logic [7:0]             st_good,
  output logic [7:0]             st_known,
  output logic [15:0]            st_lap,
  output logic                   st_overrun,
  output logic                   st_drop,
  output logic                   st_open,
  output logic                   st_smp_clear
);

  logic                  command_valid;
  logic [8:0]            command_cell;
  logic [2:0]            command_tag;
  logic [TAPS-1:0][15:0] command_coef;
  logic                  descriptor_valid;
  logic [2:0]            descriptor_tag;
  logic [1:0]            descriptor_lap;
  logic [8:0]            descriptor_offset0;
  logic [8:0]            descriptor_offset1;
  logic [8:0]            descriptor_end;
  logic                  descriptor_two;
  logic                  descriptor_restart;
  logic                  release_valid;
  logic [2:0]            release_tag;

  logic [1:0]            read_tag;
  logic [TAPS-1:0][15:0] read_coef;
  logic                  data_valid;
  logic [1:0]            data_tag;
  logic [TAPS-1:0][15:0] data_coef;
  logic [1:0]            distance [4];
  logic [1:0]            tap_macro [TAPS];

  logic [7:0]            done_synced;
  logic [7:0]            done_delayed;
  logic [7:0]            done_seen;
  logic [7:0]            pending_now;
  logic [7:0]            release_now;
  logic                  overrun_synced;
  logic [1:0]            drop_synced;
  logic [1:0]            drop_delayed;
  logic [1:0]            drop_seen;
  logic                  drop_now;
  logic                  mailbox_synced;
  logic                  mailbox_delayed;
  logic                  mailbox_busy;
  logic                  send;

  logic [7:0]            queued;
  logic [7:0][8:0]       queue_offset0;
  logic [7:0][8:0]       queue_offset1;
  logic [7:0][8:0]       queue_end;
  logic [7:0]            queue_two;
  logic [7:0][1:0]       queue_lap;
  logic [2:0]            queue_head;
  logic [7:0]            queued_from_head;
  logic [2:0]            send_distance;
  logic [2:0]            send_tag;

  // partition input registers
  // These load every cycle: their valid bits come from the top's ungated clock, and a clock
  // gate on the partition's clock must take its enable from a register on that clock.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_valid <= 1'b0;
      command_cell <= '0;
      command_tag <= '0;
      command_coef <= '0;
      descriptor_valid <= 1'b0;
      descriptor_tag <= '0;
      descriptor_lap <= '0;
      descriptor_offset0 <= '0;
      descriptor_offset1 <= '0;
      descriptor_end <= '0;
      descriptor_two <= 1'b0;
      descriptor_restart <= 1'b0;
      release_valid <= 1'b0;
      release_tag <= '0;
    end else begin
      command_valid <= sch_rd_valid;
      command_cell <= sch_rd_cell;
      command_tag <= sch_rd_tag;
      command_coef <= sch_coef;
      descriptor_valid <= sch_desc_valid;
      descriptor_tag <= sch_desc_tag;
      descriptor_lap <= sch_desc_lap;
      descriptor_offset0 <= sch_desc_off0;
      descriptor_offset1 <= sch_desc_off1;
      descriptor_end <= sch_desc_end;
      descriptor_two <= sch_desc_two;
      descriptor_restart <= sch_desc_restart;
      release_valid <= sch_rel_valid;
      release_tag <= sch_rel_tag;
    end
  end

  // read commands, macro p[1:0] at address {p[2], cell} for pulse p of each tap
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      distance[macro] = command_tag[1:0] - 2'(macro);
      macro_read[macro] = command_valid && (int'(distance[macro]) < TAPS);
      macro_read_address[macro] = {command_tag[2] ^ (2'(macro) > command_tag[1:0]), command_cell};
    end
  end

  // command pipeline to the read data and the rotation, each stage loaded with its valid bit
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      read_valid <= command_valid;
      data_valid <= read_valid;
      tap_valid <= data_valid;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_tag <= '0;
      read_coef <= '0;
    end else if (command_valid) begin
      read_tag <= command_tag[1:0];
      read_coef <= command_coef;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_tag <= '0;
      data_coef <= '0;
    end else if (read_valid) begin
      data_tag <= read_tag;
      data_coef <= read_coef;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tap_coef <= '0;
      tap_data <= '0;
    end else if (data_valid) begin
      tap_coef <= data_coef;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_data[tap] <= read_data[tap_macro[tap]];
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_macro[tap] = data_tag + 2'(tap + 5 - TAPS);
    end
  end

  // synchronizers from the smp side
  brr_sync2 #(
    .WIDTH(8)
  ) u_done (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (done_toggle),
    .q    (done_synced)
  );

  brr_sync2 u_overrun (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (overrun),
    .q    (overrun_synced)
  );

  brr_sync2 #(
    .WIDTH(2)
  ) u_drop (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (drop_count),
    .q    (drop_synced)
  );

  brr_sync2 u_mailbox (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (mailbox_seen),
    .q    (mailbox_synced)
  );

  // Toggles from the smp side take one stage more than the clear request, so that after an
  // smp reset the request is always seen before the toggles fall back to zero.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_delayed <= '0;
      drop_delayed <= '0;
      mailbox_delayed <= 1'b0;
    end else begin
      done_delayed <= done_synced;
      drop_delayed <= drop_synced;
      mailbox_delayed <= mailbox_synced;
    end
  end

  // slot status
  assign pending_now = {8{core_open}} & (done_delayed ^ done_seen);
  assign drop_now = core_open && (drop_delayed != drop_seen);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      release_now[slot] = release_valid && (release_tag == 3'(slot)) && pending_now[slot];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_seen <= '0;
      drop_seen <= '0;
      release_toggle <= '0;
    end else if (core_clear) begin
      done_seen <= '0;
      drop_seen <= '0;
      release_toggle <= '0;
    end else begin
      done_seen <= done_seen ^ release_now;
      if (drop_now) begin
        drop_seen <= {drop_seen[0], !drop_seen[1]};
      end
      release_toggle <= release_toggle ^ release_now;
    end
  end

  // status outputs, good bits and pulses taken only while the slot is pending
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      st_pend <= '0;
      st_good <= '0;
      st_known <= '0;
      st_lap <= '0;
      st_overrun <= 1'b0;
      st_drop <= 1'b0;
      st_open <= 1'b0;
      st_smp_clear <= 1'b0;
    end else begin
      st_pend <= pending_now & ~release_now;
      for (int slot = 0; slot < 8; slot++) begin
        st_good[slot] <= (pending_now[slot] && !release_now[slot]) ? slot_good[slot] : 1'b0;
        st_known[slot] <= (pending_now[slot] && !release_now[slot]) ? slot_known[slot] : 1'b0;
        st_lap[2*slot +: 2] <= (pending_now[slot] && !release_now[slot]) ? slot_lap[slot] : 2'd0;
      end
      st_overrun <= core_open && overrun_synced;
      st_drop <= drop_now;
      st_open <= core_open;
      st_smp_clear <= core_clear_start;
    end
  end

  // descriptor queue by tag
  // Descriptors wait here while the crossing is closed or the mailbox is busy, and leave
  // oldest first from the head. A restart keeps only its own descriptor. A clear from the
  // smp side empties the queue once as it begins, and what arrives after that is kept.
  assign core_restart = descriptor_valid && descriptor_restart;
  assign mailbox_busy = mailbox_toggle != mailbox_delayed;
  assign queued_from_head = 8'({queued, queued} >> queue_head);

  always_comb begin
    send_distance = '0;
    for (int step = 7; step >= 0; step--) begin
      if (queued_from_head[step]) begin
        send_distance = 3'(step);
      end
    end
  end

  assign send_tag = queue_head + send_distance;
  assign send = (queued != '0) && core_open && !mailbox_busy && !core_restart;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queued <= '0;
      queue_head <= '0;
    end else begin
      if (core_restart || core_clear_start) begin
        queued <= '0;
      end else if (send) begin
        queued[send_tag] <= 1'b0;
      end
      if (descriptor_valid) begin
        queued[descriptor_tag] <= 1'b1;
      end
      if (descriptor_valid && (core_restart || core_clear_start || (queued == '0))) begin
        queue_head <= descriptor_tag;
      end else if (send) begin
        queue_head <= send_tag + 3'd1;
      end
    end
  end

  // tags with a descriptor taken since the clear, cleared with the queue; the smp side reads
  // them through a synchronizer to tell which pulse a window without a descriptor holds
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      posted <= '0;
    end else begin
      posted <= ((core_restart || core_clear_start) ? 8'd0 : posted)
                | (descriptor_valid ? 8'(1) << descriptor_tag : 8'd0);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_offset0 <= '0;
      queue_offset1 <= '0;
      queue_end <= '0;
      queue_two <= '0;
      queue_lap <= '0;
    end else if (descriptor_valid) begin
      queue_offset0[descriptor_tag] <= descriptor_offset0;
      queue_offset1[descriptor_tag] <= descriptor_offset1;
      queue_end[descriptor_tag] <= descriptor_end;
      queue_two[descriptor_tag] <= descriptor_two;
      queue_lap[descriptor_tag] <= descriptor_lap;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mailbox_toggle <= 1'b0;
    end else if (core_clear) begin
      mailbox_toggle <= 1'b0;
    end else if (send) begin
      mailbox_toggle <= !mailbox_toggle;
    end
  end

  // mailbox words held while the toggle is in flight
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mailbox_tag <= '0;
      mailbox_lap <= '0;
      mailbox_offset0 <= '0;
      mailbox_offset1 <= '0;
      mailbox_end <= '0;
      mailbox_two <= 1'b0;
    end else if (send) begin
      mailbox_tag <= send_tag;
      mailbox_lap <= queue_lap[send_tag];
      mailbox_offset0 <= queue_offset0[send_tag];
      mailbox_offset1 <= queue_offset1[send_tag];
      mailbox_end <= queue_end[send_tag];
      mailbox_two <= queue_two[send_tag];
    end
  end

endmodule
