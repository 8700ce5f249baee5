module beam_wr (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic       sch_enable,
  input  logic       smp_clear,
  input  logic       smp_open,
  input  logic       sample_valid,
  input  logic       sample_sof,
  input  logic [2:0] sample_tag,
  input  logic       mailbox_toggle,
  input  logic [2:0] mailbox_tag,
  input  logic [1:0] mailbox_lap,
  input  logic [8:0] mailbox_offset0,
  input  logic [8:0] mailbox_offset1,
  input  logic [8:0] mailbox_end,
  input  logic       mailbox_two,
  input  logic [7:0] release_toggle,
  input  logic [7:0] posted,
  output logic       write_enable,
  output logic [1:0] write_macro,
  output logic [9:0] write_address,
  output logic [7:0] done_toggle,
  output logic [7:0] slot_good,
  output logic [7:0] slot_known,
  output logic [7:0][1:0] slot_lap,
  output logic       overrun,
  output logic [1:0] drop_count,
  output logic       mailbox_seen,
  output logic       ovf_request
);

  logic             enabled;
  logic             mailbox_synced;
  logic             mailbox_delayed;
  logic [7:0]       release_synced;
  logic [7:0]       release_delayed;
  logic [7:0]       release_seen;
  logic [7:0]       release_now;
  logic [7:0]       posted_synced;
  logic             capture;

  logic             staged_valid;
  logic [2:0]       staged_tag;
  logic [1:0]       staged_lap;
  logic [8:0]       staged_offset0;
  logic [8:0]       staged_offset1;
  logic [8:0]       staged_end;
  logic             staged_two;

  logic [7:0]       descriptor_valid;
  logic [7:0][8:0]  table_offset0;
  logic [7:0][8:0]  table_offset1;
  logic [7:0][8:0]  table_end;
  logic [7:0]       table_two;
  logic [7:0][1:0]  table_lap;
  logic [7:0]       seen;

  logic             active;
  logic             window_known;
  logic             muted;
  logic [2:0]       window_tag;
  logic [1:0]       window_lap;
  logic [9:0]       next_cell;
  logic             last_segment;
  logic [8:0]       end_cell;
  logic [8:0]       offset1;

  logic [7:0]       busy;
  logic [7:0]       left;
  logic [7:0]       complete;
  logic [7:0]       complete_good;
  logic [7:0]       complete_next;
  logic [7:0]       complete_good_next;
  logic [7:0]       complete_known;
  logic [7:0][1:0]  complete_lap;
  logic [7:0]       complete_known_next;
  logic [7:0][1:0]  complete_lap_next;
  logic             drop_busy;
  logic             wait_new;
  logic [7:0]       waiting;
  logic [7:0]       waiting_now;
  logic [7:0]       probe;
  logic [7:0]       consume;
  logic [7:0]       decide;
  logic             start_known;
  logic [1:0]       start_lap;

  logic [2:0]       ovf_count;
  logic             ovf_gap;
  logic [3:0]       ovf_sum;
  logic [1:0]       ovf_add;

  logic             accept;
  logic             same_window;
  logic             start;
  logic             next_segment;
  logic             ignore;
  logic             proceed;
  logic             drop_old;
  logic             overrun_now;
  logic             drop_new;
  logic             open_new;
  logic             store;
  logic [9:0]       write_cell;
  logic             write_last;
  logic [8:0]       write_end;
  logic [2:0]       write_tag;
  logic             finish;

  // synchronizers
  brr_sync2 u_enable (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (sch_enable),
    .q    (enabled)
  );

  brr_sync2 u_mailbox (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (mailbox_toggle),
    .q    (mailbox_synced)
  );

  brr_sync2 #(
    .WIDTH(8)
  ) u_release (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (release_toggle),
    .q    (release_synced)
  );

  brr_sync2 #(
    .WIDTH(8)
  ) u_posted (
    .clk  (clk_smp),
    .rst_n(rst_smp_n),
    .d    (posted),
    .q    (posted_synced)
  );

  // Toggles from the core side take one stage more than the clear request, so that after a
  // core reset or clear the request is always seen before the toggles fall back to zero.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      mailbox_delayed <= 1'b0;
      release_delayed <= '0;
    end else begin
      mailbox_delayed <= mailbox_synced;
      release_delayed <= release_synced;
    end
  end

  assign capture = smp_open && (mailbox_delayed != mailbox_seen);
  assign release_now = {8{smp_open}} & (release_delayed ^ release_seen);

  // sample decode
  // A sof with the last window's tag belongs to that window even after it was dropped,
  // overrun, completed or abandoned, so its later segments are ignored and never judged twice.
  assign accept = sample_valid && enabled && smp_open;
  assign same_window = window_known && (sample_tag == window_tag);
  assign start = accept && sample_sof && !same_window;
  assign next_segment = accept && sample_sof && same_window && active && !last_segment;
  assign ignore = accept && sample_sof && same_window && !next_segment;
  assign proceed = accept && !sample_sof && active && !muted;

  // A slot still busy from before a disable serves no line until its stale release comes
  // back, so a window without a descriptor that meets it is dropped as having none. It
  // leaves the slot alone and is counted through a Gray count of its own.
  assign drop_old = start && active;
  assign overrun_now = start && busy[sample_tag] && (descriptor_valid[sample_tag] || !left[sample_tag]);
  assign drop_new = start && !descriptor_valid[sample_tag] && (!busy[sample_tag] || left[sample_tag]);
  assign drop_busy = drop_new && busy[sample_tag];
  assign open_new = start && descriptor_valid[sample_tag] && !busy[sample_tag];
  assign store = open_new || next_segment || proceed;

  always_comb begin
    if (open_new) begin
      write_cell = {1'b0, table_offset0[sample_tag]};
      write_last = !table_two[sample_tag];
      write_end = table_end[sample_tag];
      write_tag = sample_tag;
    end else begin
      write_cell = next_segment ? {1'b0, offset1} : next_cell;
      write_last = next_segment || last_segment;
      write_end = end_cell;
      write_tag = window_tag;
    end
  end

  assign finish = store && write_last && !write_cell[9] && (write_cell[8:0] == write_end);
  assign write_enable = store && !write_cell[9];
  assign write_macro = write_tag[1:0];
  assign write_address = {write_tag[2], write_cell[8:0]};

  // pulse held by a window
  // A window with a descriptor holds that descriptor's pulse. One without a descriptor holds
  // the pulse after the last descriptor of its tag. With none of its tag crossed since the
  // last clear, it waits: if the core side had taken a descriptor of its tag since the clear
  // when its sof came, the window holds that descriptor's pulse, and its slot completes when
  // the descriptor crosses; otherwise it holds the pulse whose descriptor the clear took, and
  // its slot completes as unknown. The core side's record enters its two-flop synchronizer
  // at the edge that takes the sof, and is read as it leaves, one cycle after the start,
  // so a stop of clk_smp between the sof and that read changes nothing.
  assign start_known = descriptor_valid[sample_tag] || seen[sample_tag];
  assign start_lap = descriptor_valid[sample_tag] ? table_lap[sample_tag] : table_lap[sample_tag] + 2'd1;
  assign wait_new = drop_new && !busy[sample_tag] && !seen[sample_tag];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      waiting_now[slot] = waiting[slot] || (wait_new && (sample_tag == 3'(slot)));
      consume[slot] = waiting_now[slot] && staged_valid && (staged_tag == 3'(slot));
      decide[slot] = waiting[slot] && probe[slot] && !posted_synced[slot] && !consume[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      complete_next[slot] = (drop_old && (window_tag == 3'(slot)))
                            || (drop_new && !busy[slot] && seen[slot] && (sample_tag == 3'(slot)))
                            || (finish && (write_tag == 3'(slot)))
                            || consume[slot] || decide[slot];
      complete_good_next[slot] = finish && (write_tag == 3'(slot));
      if (consume[slot]) begin
        complete_known_next[slot] = 1'b1;
        complete_lap_next[slot] = staged_lap;
      end else if (start && (sample_tag == 3'(slot))) begin
        complete_known_next[slot] = start_known;
        complete_lap_next[slot] = start_lap;
      end else if (decide[slot]) begin
        complete_known_next[slot] = 1'b0;
        complete_lap_next[slot] = window_lap;
      end else begin
        complete_known_next[slot] = 1'b1;
        complete_lap_next[slot] = window_lap;
      end
    end
  end

  // crossing state, cleared by the handshake
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      mailbox_seen <= 1'b0;
      waiting <= '0;
      probe <= '0;
      staged_valid <= 1'b0;
      release_seen <= '0;
      descriptor_valid <= '0;
      seen <= '0;
      busy <= '0;
      left <= '0;
      drop_count <= '0;
      complete <= '0;
      complete_good <= '0;
      complete_known <= '0;
      complete_lap <= '0;
      done_toggle <= '0;
      overrun <= 1'b0;
      active <= 1'b0;
      muted <= 1'b0;
    end else if (smp_clear) begin
      mailbox_seen <= 1'b0;
      waiting <= '0;
      probe <= '0;
      staged_valid <= 1'b0;
      release_seen <= '0;
      descriptor_valid <= '0;
      seen <= '0;
      busy <= '0;
      left <= '0;
      drop_count <= '0;
      complete <= '0;
      complete_good <= '0;
      complete_known <= '0;
      complete_lap <= '0;
      done_toggle <= '0;
      overrun <= 1'b0;
      active <= 1'b0;
      muted <= 1'b0;
    end else begin
      if (capture) begin
        mailbox_seen <= mailbox_delayed;
      end
      staged_valid <= capture;
      release_seen <= release_seen ^ release_now;

      probe <= wait_new ? 8'(1) << sample_tag : '0;
      waiting <= waiting_now & ~consume & ~decide;

      for (int slot = 0; slot < 8; slot++) begin
        // a descriptor that crosses for a waiting window is that window's, and serves no other
        if (staged_valid && (staged_tag == 3'(slot)) && !consume[slot]) begin
          descriptor_valid[slot] <= 1'b1;
        end else if (start && (sample_tag == 3'(slot))) begin
          descriptor_valid[slot] <= 1'b0;
        end
        if (staged_valid && (staged_tag == 3'(slot))) begin
          seen[slot] <= 1'b1;
        end
        if (complete_next[slot] || (wait_new && (sample_tag == 3'(slot)))) begin
          busy[slot] <= 1'b1;
        end else if (release_now[slot]) begin
          busy[slot] <= 1'b0;
        end
        left[slot] <= busy[slot] && (left[slot] || !enabled) && !release_now[slot];
      end

      complete <= complete_next;
      complete_good <= complete_good_next;
      complete_known <= complete_known_next;
      complete_lap <= complete_lap_next;
      done_toggle <= done_toggle ^ complete;

      if (overrun_now) begin
        overrun <= 1'b1;
      end
      if (drop_busy) begin
        drop_count <= {drop_count[0], !drop_count[1]};
      end

      if (!enabled || finish) begin
        active <= 1'b0;
      end else if (start) begin
        active <= open_new;
      end

      if (start || next_segment) begin
        muted <= 1'b0;
      end else if (ignore) begin
        muted <= 1'b1;
      end
    end
  end

  // good bits and pulses of completed slots
  // These cross with the done toggle and are read only while the slot is pending, so they
  // have no reset or clear: an smp reset must not change them while the toggle is in flight.
  always_ff @(posedge clk_smp) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (complete[slot]) begin
        slot_good[slot] <= complete_good[slot];
        slot_known[slot] <= complete_known[slot];
        slot_lap[slot] <= complete_lap[slot];
      end
    end
  end

  // mailbox staging, taken only on a synchronized toggle
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      staged_tag <= '0;
      staged_lap <= '0;
      staged_offset0 <= '0;
      staged_offset1 <= '0;
      staged_end <= '0;
      staged_two <= 1'b0;
    end else if (capture) begin
      staged_tag <= mailbox_tag;
      staged_lap <= mailbox_lap;
      staged_offset0 <= mailbox_offset0;
      staged_offset1 <= mailbox_offset1;
      staged_end <= mailbox_end;
      staged_two <= mailbox_two;
    end
  end

  // descriptor table
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      table_offset0 <= '0;
      table_offset1 <= '0;
      table_end <= '0;
      table_two <= '0;
      table_lap <= '0;
    end else if (staged_valid) begin
      table_offset0[staged_tag] <= staged_offset0;
      table_offset1[staged_tag] <= staged_offset1;
      table_end[staged_tag] <= staged_end;
      table_two[staged_tag] <= staged_two;
      table_lap[staged_tag] <= staged_lap;
    end
  end

  // window in progress
  // The last window's tag outlives a clear, so the rest of an abandoned window stays
  // ignored. A new descriptor for that tag, or a disable, forgets it; a descriptor taken by
  // the waiting window itself does not.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      window_known <= 1'b0;
      window_tag <= '0;
      window_lap <= '0;
      next_cell <= '0;
      last_segment <= 1'b0;
      end_cell <= '0;
      offset1 <= '0;
    end else begin
      if (start) begin
        window_known <= 1'b1;
        window_tag <= sample_tag;
      end else if (!enabled || (staged_valid && (staged_tag == window_tag) && !consume[window_tag])) begin
        window_known <= 1'b0;
      end
      if (open_new) begin
        window_lap <= table_lap[sample_tag];
        end_cell <= table_end[sample_tag];
        offset1 <= table_offset1[sample_tag];
      end
      if (store) begin
        next_cell <= write_cell[9] ? write_cell : write_cell + 10'd1;
        last_segment <= write_last;
      end
    end
  end

  // overflow pulses, one per dropped window with a low cycle between them
  assign ovf_add = 2'(drop_old) + 2'(overrun_now) + 2'(drop_new);
  assign ovf_request = (ovf_count != 3'd0) && !ovf_gap;
  assign ovf_sum = 4'(ovf_count) + 4'(ovf_add) - 4'(ovf_request);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ovf_count <= '0;
      ovf_gap <= 1'b0;
    end else begin
      ovf_count <= (ovf_sum > 4'd7) ? 3'd7 : ovf_sum[2:0];
      ovf_gap <= ovf_request;
    end
  end

endmodule
