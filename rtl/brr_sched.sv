module brr_sched #(
  parameter int TAPS = 4
) (
  input  logic                 clk_core,
  input  logic                 core_reset_n,
  input  logic                 cfg_reset_n,

  input  logic                 tx_event,
  input  logic                 tx_first,
  input  logic [2:0]           tx_tag,

  input  logic                 run,
  input  logic [3:0]           beam_enable,
  input  logic [7:0]           seq_last,
  input  logic [43:0]          segment_start,
  input  logic [63:0]          weight,

  input  logic                 mem_request,
  input  logic                 mem_write,
  input  logic                 mem_coef,
  input  logic [7:0]           mem_index,
  input  logic                 mem_half,
  input  logic [31:0]          mem_wdata,
  input  logic [3:0]           mem_strobe,
  output logic                 mem_done,
  output logic [31:0]          mem_rdata,

  input  logic [31:0]          st_pend,
  input  logic [31:0]          st_good,
  input  logic [31:0]          st_known,
  input  logic [63:0]          st_lap,
  input  logic [3:0]           st_overrun,
  input  logic [3:0]           st_drop,
  input  logic [3:0]           st_open,
  input  logic [3:0]           st_smp_clear,

  output logic [3:0]           sch_enable,
  output logic [3:0]           clock_enable,
  output logic [3:0]           sch_rd_valid,
  output logic [35:0]          sch_rd_cell,
  output logic [2:0]           sch_rd_tag,
  output logic [16*TAPS-1:0]   sch_coef,
  output logic [3:0]           sch_desc_valid,
  output logic [2:0]           sch_desc_tag,
  output logic [1:0]           sch_desc_lap,
  output logic [35:0]          sch_desc_off0,
  output logic [35:0]          sch_desc_off1,
  output logic [35:0]          sch_desc_end,
  output logic [3:0]           sch_desc_two,
  output logic [3:0]           sch_desc_restart,
  output logic [3:0]           sch_rel_valid,
  output logic [2:0]           sch_rel_tag,

  output logic                 merge_valid,
  output logic                 merge_first,
  output logic [3:0]           merge_mask,
  output logic                 merge_overlap,
  output logic [63:0]          line_weight,

  input  logic                 fifo_open,
  input  logic [8:0]           fifo_read_pointer,

  output logic                 line_active,
  output logic [15:0]          drop_count,
  output logic [15:0]          zero_count,
  output logic [15:0]          line_count,
  output logic [15:0]          overrun_count
);

  localparam int COEF_WIDTH = 16 * TAPS;
  localparam logic [2:0] TAG_SPAN = 3'(TAPS - 1);
  localparam logic [5:0] CREDIT_SKIP = 6'(1 - TAPS);
  localparam logic [5:0] CREDIT_MAX = 6'd15;
  localparam logic [4:0] WAIT_JOIN = 5'(TAPS);
  localparam logic [8:0] FIFO_LIMIT = 9'd252;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_LOAD,
    LINE_WALK
  } line_state_t;

  // transmit event input register
  logic       primed;
  logic       event_valid;
  logic [2:0] event_tag;

  // event pipeline
  logic [7:0]  sequence_index;
  logic [7:0]  sequence_next;
  logic        stagger_capture;
  logic [2:0]  capture_tag;
  logic        fetch_valid;
  logic [2:0]  fetch_tag;
  logic [10:0] fetch_gap_lo;
  logic [6:0]  fetch_gap_len;
  logic [4:0]  fetch_phase;
  logic        span_valid;
  logic [2:0]  span_tag;
  logic [10:0] span_gap_lo;
  logic [6:0]  span_gap_len;
  logic [4:0]  span_phase;
  logic        entry_valid;
  logic [2:0]  entry_tag;
  logic [10:0] entry_gap_lo;
  logic [6:0]  entry_gap_len;
  logic [4:0]  entry_phase;
  logic        event_busy;
  logic [31:0] stagger_rdata;

  // per tag stagger fields
  logic [7:0][10:0] table_gap_lo;
  logic [7:0][6:0]  table_gap_len;
  logic [7:0][4:0]  table_phase;
  logic             table_write;
  logic [2:0]       table_tag;
  logic [10:0]      write_gap_lo;
  logic [6:0]       write_gap_len;
  logic [4:0]       write_phase;

  // entries held back from the table
  logic [2:0]            entry_distance;
  logic                  entry_held;
  logic [TAPS-1:0]       held_valid;
  logic [TAPS-1:0][2:0]  held_tag;
  logic [TAPS-1:0][10:0] held_gap_lo;
  logic [TAPS-1:0][6:0]  held_gap_len;
  logic [TAPS-1:0][4:0]  held_phase;
  logic [TAPS-1:0]       held_free;
  logic [TAPS-1:0]       held_insert;
  logic [TAPS-1:0]       held_commit;

  // partition status inputs
  logic [3:0][7:0] pend;
  logic [3:0][7:0] good;
  logic [3:0][7:0] known;
  logic [3:0][7:0][1:0] pulse_lap;
  logic [3:0][7:0] pend_previous;
  logic [3:0]      overrun;
  logic [3:0]      dropped_busy;
  logic [3:0]      open;

  // partition tracking
  logic [3:0]      applied;
  logic [3:0]      restart_pending;
  logic [3:0]      synced;
  logic [3:0]      smp_cleared;
  logic [3:0]      restart_sent;
  logic [3:0][2:0] descriptor_age;
  logic [3:0]      descriptor_kept;
  logic [3:0]      restart_recent;
  logic [3:0][4:0] before_clear;
  logic [4:0]      lines_unreleased;
  logic [5:0]      lines_ahead;
  logic [4:0]      lines_before;
  logic [2:0]      release_base;
  logic [3:0][7:0] stale;
  logic [4:0]      entry_last;
  logic [1:0]      entry_lap;
  logic [3:0][4:0] wait_lines;
  logic [3:0][4:0] drain;
  logic            resync_all;
  logic            restart_all;
  logic            overrun_pending;

  // line sequencing
  line_state_t     line_state;
  logic [5:0]      credit;
  logic [5:0]      credit_next;
  logic [4:0]      wait_next;
  logic [2:0]      next_line;
  logic [1:0]      next_lap;
  logic            resync;
  logic            apply_enable;
  logic            start_ready;
  logic            line_start;
  logic [3:0]      required;
  logic [3:0]      joined;
  logic [3:0]      pend_ok;
  logic [3:0]      history_ok;
  logic [TAPS-1:0] tap_good;

  // line registers
  logic [2:0]                  line_tag;
  logic [1:0]                  line_lap;
  logic [3:0]                  line_joined;
  logic [TAPS-1:0]             line_good;
  logic [TAPS-1:0][10:0]       line_gap_lo;
  logic [TAPS-1:0][6:0]        line_gap_len;
  logic [4:0]                  line_phase;
  logic [43:0]                 line_segment_start;
  logic [TAPS:0][COEF_WIDTH-1:0] line_coef;

  // coefficient load
  logic [2:0]  load_count;
  logic        coef_capture;
  logic [2:0]  capture_set;
  logic [63:0] coef_rdata;

  // walk
  logic [10:0]     merged_cell;
  logic            issue;
  logic            last_cell;
  logic            abandon;
  logic [8:0]      issued_count;
  logic [8:0]      occupancy;
  logic [TAPS-1:0] blind;
  logic [2:0]      blind_count;
  logic [2:0]      blind_set;
  logic [3:0]      covered;
  logic [2:0]      cover_count;
  logic [35:0]     range_cell;

  // walk stage 1
  logic        walk_valid;
  logic        walk_first;
  logic [3:0]  walk_mask;
  logic        walk_overlap;
  logic [35:0] walk_cell;
  logic [2:0]  walk_set;
  logic        walk_zero;

  // release
  logic       release_request;
  logic       release_delay;
  logic [2:0] release_tag;
  logic [1:0] release_lap;
  logic [3:0] release_to;

  // stale slot release
  logic [2:0] stale_tag;
  logic [3:0] stale_running;
  logic [3:0] orphan_free;
  logic [3:0] stale_release;

  // descriptors
  logic             span_empty;
  logic [3:0][12:0] span_start;
  logic [3:0][12:0] span_end;
  logic [3:0][8:0]  desc_off0;
  logic [3:0][8:0]  desc_off1;
  logic [3:0][8:0]  desc_end;
  logic [3:0]       desc_two;

  // counters
  logic [5:0] drop_new;

  // memory window arbiter
  logic        axi_pending;
  logic        axi_issue;
  logic        axi_access;
  logic        axi_stagger;
  logic        axi_coef;
  logic [31:0] byte_mask;
  logic [1:0]  pending_seen;
  logic        coef_turn;
  logic        coef_granted;
  logic        coef_read_next;
  logic [2:0]  coef_set_next;
  logic [4:0]  coef_phase_next;
  logic        coef_load;
  logic        stagger_enable;
  logic        stagger_write;
  logic [7:0]  stagger_address;
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_address;

  assign event_busy = event_valid | stagger_capture | fetch_valid | span_valid | entry_valid;

  // after a core reset every event is ignored until one carries tx_first
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      primed <= 1'b0;
      event_valid <= 1'b0;
      event_tag <= '0;
    end else begin
      if (tx_event && tx_first) begin
        primed <= 1'b1;
      end
      event_valid <= tx_event && (primed || tx_first);
      event_tag <= tx_tag;
    end
  end

  // sequence position of the next window, then its stagger entry
  // the entry's address is registered from the event pins, so the memory reads it in the
  // event register's cycle, which takes back one of the two cycles that the descriptor
  // stages add
  assign sequence_next = (tx_first || sequence_index == seq_last) ? 8'd0 : sequence_index + 8'd1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sequence_index <= '0;
      stagger_capture <= 1'b0;
      capture_tag <= '0;
      fetch_valid <= 1'b0;
      fetch_tag <= '0;
      fetch_gap_lo <= '0;
      fetch_gap_len <= '0;
      fetch_phase <= '0;
      span_valid <= 1'b0;
      span_tag <= '0;
      span_gap_lo <= '0;
      span_gap_len <= '0;
      span_phase <= '0;
      entry_valid <= 1'b0;
      entry_tag <= '0;
      entry_gap_lo <= '0;
      entry_gap_len <= '0;
      entry_phase <= '0;
    end else begin
      if (event_valid) begin
        sequence_index <= stagger_address;
      end
      stagger_capture <= event_valid;
      capture_tag <= event_tag + 3'd1;
      fetch_valid <= stagger_capture;
      if (stagger_capture) begin
        fetch_tag <= capture_tag;
        fetch_gap_lo <= stagger_rdata[10:0];
        fetch_gap_len <= stagger_rdata[17:11];
        fetch_phase <= stagger_rdata[22:18];
      end

      // two stages for the descriptor arithmetic
      span_valid <= fetch_valid;
      if (fetch_valid) begin
        span_tag <= fetch_tag;
        span_gap_lo <= fetch_gap_lo;
        span_gap_len <= fetch_gap_len;
        span_phase <= fetch_phase;
      end
      entry_valid <= span_valid;
      if (span_valid) begin
        entry_tag <= span_tag;
        entry_gap_lo <= span_gap_lo;
        entry_gap_len <= span_gap_len;
        entry_phase <= span_phase;
      end
    end
  end

  // descriptor per partition
  // gap bounds and then fields are registered, so the descriptor register is
  // loaded straight from registers and its long wire to the partitions has the
  // whole period. The event commits when the fields are ready, which keeps the
  // restart, enable and stale release decisions on the descriptor's edge.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      span_empty <= 1'b0;
      span_start <= '0;
      span_end <= '0;
    end else if (fetch_valid) begin
      span_empty <= (fetch_gap_len == 7'd0);
      for (int b = 0; b < 4; b++) begin
        span_start[b] <= {2'b00, fetch_gap_lo} - {2'b00, segment_start[11*b +: 11]};
        span_end[b] <= {2'b00, fetch_gap_lo} + {6'd0, fetch_gap_len} - {2'b00, segment_start[11*b +: 11]};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_desc
    logic signed [12:0] gap_start;
    logic signed [12:0] gap_end;
    logic               gap_none;
    logic               gap_head;
    logic               gap_inside;

    assign gap_start = $signed(span_start[b]);
    assign gap_end = $signed(span_end[b]);
    assign gap_none = span_empty || (gap_end <= 13'sd0) || (gap_start >= 13'sd512);
    assign gap_head = (gap_start <= 13'sd0);
    assign gap_inside = (gap_end < 13'sd512);

    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        desc_off0[b] <= '0;
        desc_off1[b] <= '0;
        desc_end[b] <= '0;
        desc_two[b] <= 1'b0;
      end else if (span_valid) begin
        desc_off0[b] <= 9'd0;
        desc_off1[b] <= 9'd0;
        desc_end[b] <= 9'd511;
        desc_two[b] <= 1'b0;
        if (gap_none) begin
          desc_off0[b] <= 9'd0;
        end else if (gap_head) begin
          // a gap over the whole range leaves only the last cell
          desc_off0[b] <= gap_inside ? gap_end[8:0] : 9'd511;
        end else if (gap_inside) begin
          desc_off1[b] <= gap_end[8:0];
          desc_two[b] <= 1'b1;
        end else begin
          desc_end[b] <= gap_start[8:0] - 9'd1;
        end
      end
    end
  end

  // partition status register
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pend <= '0;
      good <= '0;
      known <= '0;
      pulse_lap <= '0;
      pend_previous <= '0;
      overrun <= '0;
      dropped_busy <= '0;
      open <= '0;
      smp_cleared <= '0;
    end else begin
      pend <= st_pend;
      good <= st_good;
      known <= st_known;
      pulse_lap <= st_lap;
      pend_previous <= pend;
      overrun <= st_overrun;
      dropped_busy <= st_drop;
      open <= st_open;
      smp_cleared <= st_smp_clear;
    end
  end

  // line start check
  for (genvar b = 0; b < 4; b++) begin : g_join
    logic [TAPS-1:0] history;

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      assign history[j] = pend[b][next_line - 3'(j)];
    end

    assign required[b] = applied[b] & synced[b] & open[b] & (wait_lines[b] < WAIT_JOIN);
    assign pend_ok[b] = ~required[b] | pend[b][next_line];
    assign history_ok[b] = &history;
    assign joined[b] = required[b] & (wait_lines[b] == 5'd0) & history_ok[b];
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_good
    logic [2:0] tag;
    logic [3:0] good_by_beam;

    assign tag = next_line - TAG_SPAN + 3'(j);

    for (genvar b = 0; b < 4; b++) begin : g_beam
      assign good_by_beam[b] = ~joined[b] | good[b][tag];
    end

    assign tap_good[j] = &good_by_beam;
  end

  assign apply_enable = (line_state == LINE_IDLE) && !event_busy && (beam_enable != applied);
  assign start_ready = run && !credit[5] && (credit != 6'd0) && !event_busy && fifo_open && !overrun_pending && !resync_all;
  assign line_start = (line_state == LINE_IDLE) && !apply_enable && !coef_turn && !coef_granted && start_ready && (&pend_ok);

  // commit of an event: credit and restarts
  // a restart of every enabled partition at one event skips lines as a core
  // reset does, and the first line is the one of the restart descriptor
  assign restart_all = (applied != 4'd0) && ((applied & ~restart_pending) == 4'd0);
  assign resync = resync_all | restart_all | (overrun_pending & (line_state == LINE_IDLE));

  always_comb begin
    if (resync) begin
      credit_next = CREDIT_SKIP;
    end else if (credit == CREDIT_MAX) begin
      credit_next = credit;
    end else begin
      credit_next = credit + 6'd1;
    end
  end

  always_comb begin
    logic [5:0] lines;

    lines = credit_next + 6'(TAPS - 1);
    if (lines[5]) begin
      wait_next = 5'd0;
    end else begin
      wait_next = lines[4:0];
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      credit <= '0;
      next_line <= '0;
      next_lap <= '0;
      resync_all <= 1'b1;
      overrun_pending <= 1'b0;
      overrun_count <= '0;
    end else begin
      if (entry_valid) begin
        credit <= credit_next;
        if (resync) begin
          {next_lap, next_line} <= {entry_lap, entry_tag} + 5'(TAG_SPAN);
          resync_all <= 1'b0;
        end
        if (overrun_pending && line_state == LINE_IDLE) begin
          overrun_pending <= 1'b0;
          overrun_count <= overrun_count + 16'd1;
        end
      end else begin
        if (line_start) begin
          credit <= credit - 6'd1;
          {next_lap, next_line} <= {next_lap, next_line} + 5'd1;
        end
        if (|(applied & synced & ~restart_recent & overrun)) begin
          overrun_pending <= 1'b1;
        end
      end
    end
  end

  // stagger table
  // an entry whose tag the next line still reads is held back and written once
  // that line has started, because a long output stall lets the events run far
  // enough ahead of the lines to reach that tag again
  assign entry_distance = next_line - entry_tag;
  assign entry_held = entry_valid & ~credit_next[5] & (credit_next != 6'd0) & (entry_distance <= TAG_SPAN);

  for (genvar i = 0; i < TAPS; i++) begin : g_held
    logic [2:0] distance;

    assign distance = next_line - held_tag[i];
    assign held_free[i] = held_valid[i] & (distance > TAG_SPAN);
  end

  always_comb begin
    logic insert_found;
    logic commit_found;

    insert_found = 1'b0;
    commit_found = 1'b0;
    held_insert = '0;
    held_commit = '0;
    for (int i = 0; i < TAPS; i++) begin
      if (!held_valid[i] && !insert_found) begin
        held_insert[i] = entry_held;
        insert_found = 1'b1;
      end
      if (held_free[i] && !commit_found) begin
        held_commit[i] = ~entry_valid & (line_state != LINE_LOAD);
        commit_found = 1'b1;
      end
    end
  end

  always_comb begin
    table_write = entry_valid & ~entry_held;
    table_tag = entry_tag;
    write_gap_lo = entry_gap_lo;
    write_gap_len = entry_gap_len;
    write_phase = entry_phase;
    for (int i = 0; i < TAPS; i++) begin
      if (held_commit[i]) begin
        table_write = 1'b1;
        table_tag = held_tag[i];
        write_gap_lo = held_gap_lo[i];
        write_gap_len = held_gap_len[i];
        write_phase = held_phase[i];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_valid <= '0;
      held_tag <= '0;
      held_gap_lo <= '0;
      held_gap_len <= '0;
      held_phase <= '0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        if (entry_valid && resync) begin
          held_valid[i] <= 1'b0;
        end else if (held_insert[i]) begin
          held_valid[i] <= 1'b1;
          held_tag[i] <= entry_tag;
          held_gap_lo[i] <= entry_gap_lo;
          held_gap_len[i] <= entry_gap_len;
          held_phase[i] <= entry_phase;
        end else if (held_commit[i]) begin
          held_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_gap_lo <= '0;
      table_gap_len <= '0;
      table_phase <= '0;
    end else if (table_write) begin
      table_gap_lo[table_tag] <= write_gap_lo;
      table_gap_len[table_tag] <= write_gap_len;
      table_phase[table_tag] <= write_phase;
    end
  end

  // pulse numbers modulo 32
  // Tags count pulses modulo 8. The scheduler extends them by two lap bits, which go out
  // with each descriptor and come back with the slot that holds its window.
  assign entry_lap = entry_last[4:3] + 2'(entry_tag < entry_last[2:0]);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_last <= '0;
    end else if (entry_valid) begin
      entry_last <= {entry_lap, entry_tag};
    end
  end

  // partition enables, applied between lines
  // A partition's start point is its last restart descriptor, or, once a clear from the
  // sample side has lost that descriptor, the first descriptor sent while the crossing is
  // open again. The partition keeps a descriptor that reaches its core side no earlier
  // than such a clear begins there, which the scheduler sees as a descriptor sent at most
  // four cycles before the clear's report.
  for (genvar b = 0; b < 4; b++) begin : g_track
    assign descriptor_kept[b] = (descriptor_age[b] <= 3'd4);
    assign restart_recent[b] = restart_sent[b] & descriptor_kept[b];

    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        applied[b] <= 1'b0;
        restart_pending[b] <= 1'b0;
        synced[b] <= 1'b0;
        restart_sent[b] <= 1'b0;
        descriptor_age[b] <= 3'd7;
        wait_lines[b] <= '0;
        drain[b] <= '0;
        clock_enable[b] <= 1'b0;
      end else begin
        clock_enable[b] <= applied[b] | (drain[b] != 5'd0);
        if (apply_enable) begin
          applied[b] <= beam_enable[b];
          if (beam_enable[b] && !applied[b]) begin
            restart_pending[b] <= 1'b1;
          end
          if (!beam_enable[b]) begin
            restart_pending[b] <= 1'b0;
            synced[b] <= 1'b0;
          end
          if (!beam_enable[b] && applied[b]) begin
            drain[b] <= 5'd31;
          end
        end else if (drain[b] != 5'd0) begin
          drain[b] <= drain[b] - 5'd1;
        end

        if (entry_valid && applied[b]) begin
          descriptor_age[b] <= '0;
        end else if (descriptor_age[b] != 3'd7) begin
          descriptor_age[b] <= descriptor_age[b] + 3'd1;
        end

        if (applied[b] && smp_cleared[b] && !restart_recent[b]) begin
          synced[b] <= 1'b0;
        end

        if (entry_valid && applied[b]) begin
          restart_sent[b] <= resync | restart_pending[b];
          if (resync || restart_pending[b]) begin
            restart_pending[b] <= 1'b0;
            synced[b] <= 1'b1;
            wait_lines[b] <= wait_next;
          end else if (!synced[b] && open[b] && !smp_cleared[b]) begin
            synced[b] <= 1'b1;
            wait_lines[b] <= wait_next;
          end
        end else if (line_start && wait_lines[b] != 5'd0) begin
          wait_lines[b] <= wait_lines[b] - 5'd1;
        end
      end
    end
  end

  // slots after a clear
  // A partition reports the pulse (modulo 32) that each pending slot holds, or that it holds
  // a window that came without a descriptor before any descriptor of its tag since the last
  // clear, which is taken as the last pulse of its tag whose descriptor the clear took. The
  // scheduler counts, for each partition, the line releases still to come whose pulse had
  // its descriptor before the partition's last clear. The last such release of a tag frees
  // only a slot of the second kind, and a release of a later pulse only the slot that holds
  // that pulse. A slot of the second kind whose tag has no such release left is released
  // at once.
  //
  // A slot is stale when no descriptor for its tag has been sent since the partition's
  // last restart, or while it is disabled or waiting for its restart. No line uses a
  // stale slot, so it is released once it turns pending. This covers the windows of a
  // priming or restart event and of earlier events that complete after it.
  assign lines_unreleased = 5'((line_state != LINE_IDLE) || release_request);
  assign lines_ahead = credit + 6'(TAPS - 1);
  assign lines_before = lines_ahead[5] ? 5'd0 : lines_ahead[4:0];
  assign release_base = ((line_state != LINE_IDLE) || release_request) ? line_tag - TAG_SPAN : next_line - TAG_SPAN;

  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic [2:0] orphan_distance;

    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        before_clear[b] <= '0;
        stale[b] <= '1;
      end else begin
        if (apply_enable && (beam_enable[b] != applied[b])) begin
          before_clear[b] <= beam_enable[b] ? 5'd31 : 5'd0;
        end else if (entry_valid && applied[b] && (resync || restart_pending[b])) begin
          before_clear[b] <= lines_unreleased + wait_next;
        end else if (applied[b] && !restart_pending[b] && smp_cleared[b] && !restart_recent[b]) begin
          before_clear[b] <= lines_unreleased + lines_before + 5'(!descriptor_kept[b]);
        end else if (release_delay && (before_clear[b] != 5'd0)) begin
          before_clear[b] <= before_clear[b] - 5'd1;
        end

        if (apply_enable && (beam_enable[b] != applied[b])) begin
          stale[b] <= '1;
        end else if (entry_valid && applied[b]) begin
          if (resync || restart_pending[b]) begin
            stale[b] <= '1;
          end
          stale[b][entry_tag] <= 1'b0;
        end
      end
    end

    assign orphan_distance = stale_tag - release_base;
    assign orphan_free[b] = applied[b] & ~known[b][stale_tag] & (before_clear[b] < 5'd8) & ({2'b00, orphan_distance} >= before_clear[b]);
    assign stale_running[b] = applied[b] | (drain[b] != 5'd0);
    assign stale_release[b] = stale_running[b] & pend[b][stale_tag] & (stale[b][stale_tag] | orphan_free[b]) & ~release_delay;
    assign release_to[b] = applied[b] & pend[b][release_tag]
                           & ((before_clear[b] == 5'd0) ? (known[b][release_tag] & (pulse_lap[b][release_tag] == release_lap))
                                                        : (~known[b][release_tag] & (before_clear[b] <= 5'd8)));
  end

  // one tag a cycle in turn
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stale_tag <= '0;
    end else begin
      stale_tag <= stale_tag + 3'd1;
    end
  end

  // line state
  assign abandon = (line_state != LINE_IDLE) && !fifo_open;
  assign occupancy = issued_count - fifo_read_pointer;
  assign issue = (line_state == LINE_WALK) && fifo_open && (occupancy < FIFO_LIMIT);
  assign last_cell = (merged_cell == 11'd2047);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_state <= LINE_IDLE;
      line_tag <= '0;
      line_lap <= '0;
      line_joined <= '0;
      line_good <= '0;
      line_gap_lo <= '0;
      line_gap_len <= '0;
      line_phase <= '0;
      line_segment_start <= '0;
      line_weight <= '0;
      load_count <= '0;
      merged_cell <= '0;
      line_count <= '0;
      release_request <= 1'b0;
      release_tag <= '0;
      release_lap <= '0;
    end else begin
      release_request <= 1'b0;
      if (abandon) begin
        line_state <= LINE_IDLE;
        release_request <= 1'b1;
        {release_lap, release_tag} <= {line_lap, line_tag} - 5'(TAG_SPAN);
      end else begin
        // a partition whose crossing clears leaves the line for its remainder
        if (line_state != LINE_IDLE) begin
          line_joined <= line_joined & open;
        end

        case (line_state)
          LINE_IDLE: begin
            if (line_start) begin
              line_state <= LINE_LOAD;
              line_tag <= next_line;
              line_lap <= next_lap;
              line_joined <= joined;
              line_good <= tap_good;
              line_phase <= table_phase[next_line];
              load_count <= '0;
              merged_cell <= '0;
            end
          end
          LINE_LOAD: begin
            // settings and gaps that the walk needs are taken in the first
            // load cycle, from line_tag, to keep them off the start decision
            if (load_count == 3'd0) begin
              line_segment_start <= segment_start;
              line_weight <= weight;
              for (int j = 0; j < TAPS; j++) begin
                line_gap_lo[j] <= table_gap_lo[line_tag - TAG_SPAN + 3'(j)];
                line_gap_len[j] <= table_gap_len[line_tag - TAG_SPAN + 3'(j)];
              end
            end
            load_count <= load_count + 3'd1;
            if (load_count == 3'(TAPS)) begin
              line_state <= LINE_WALK;
            end
          end
          LINE_WALK: begin
            if (issue) begin
              merged_cell <= merged_cell + 11'd1;
            end
            if (issue && last_cell) begin
              line_state <= LINE_IDLE;
              line_count <= line_count + 16'd1;
              release_request <= 1'b1;
              {release_lap, release_tag} <= {line_lap, line_tag} - 5'(TAG_SPAN);
            end
          end
          default: begin
            line_state <= LINE_IDLE;
          end
        endcase
      end
    end
  end

  assign line_active = (line_state != LINE_IDLE);

  // coefficient sets of the line
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_capture <= 1'b0;
      capture_set <= '0;
      line_coef <= '0;
    end else begin
      coef_capture <= coef_load;
      capture_set <= coef_address[2:0];
      if (coef_capture) begin
        line_coef[capture_set] <= coef_rdata[COEF_WIDTH-1:0];
      end
    end
  end

  // blind taps and covering partitions of the cell
  for (genvar j = 0; j < TAPS; j++) begin : g_blind
    logic [11:0] offset;

    assign offset = {1'b0, merged_cell} - {1'b0, line_gap_lo[j]};
    assign blind[j] = ~line_good[j] | (~offset[11] & (offset[10:0] < {4'd0, line_gap_len[j]}));
  end

  always_comb begin
    blind_count = '0;
    blind_set = '0;
    for (int j = 0; j < TAPS; j++) begin
      blind_count = blind_count + {2'd0, blind[j]};
      if (blind[j]) begin
        blind_set = 3'(j + 1);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_cover
    logic [11:0] offset;

    assign offset = {1'b0, merged_cell} - {1'b0, line_segment_start[11*b +: 11]};
    assign covered[b] = line_joined[b] & ~offset[11] & (offset[10:9] == 2'b00);
    assign range_cell[9*b +: 9] = offset[8:0];
  end

  always_comb begin
    cover_count = '0;
    for (int b = 0; b < 4; b++) begin
      cover_count = cover_count + {2'd0, covered[b]};
    end
  end

  // walk stage 1
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      walk_valid <= 1'b0;
      walk_first <= 1'b0;
      walk_mask <= '0;
      walk_overlap <= 1'b0;
      walk_cell <= '0;
      walk_set <= '0;
      walk_zero <= 1'b0;
    end else begin
      walk_valid <= issue;
      if (issue) begin
        walk_first <= (merged_cell == 11'd0);
        walk_mask <= covered;
        walk_overlap <= (cover_count >= 3'd2);
        walk_cell <= range_cell;
        walk_set <= blind_set;
        walk_zero <= (blind_count >= 3'd2);
      end
    end
  end

  // release one cycle after the last read command
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      release_delay <= 1'b0;
    end else begin
      release_delay <= release_request;
    end
  end

  // command register
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sch_rd_valid <= '0;
      sch_rd_cell <= '0;
      sch_rd_tag <= '0;
      sch_coef <= '0;
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_mask <= '0;
      merge_overlap <= 1'b0;
      sch_desc_valid <= '0;
      sch_desc_tag <= '0;
      sch_desc_lap <= '0;
      sch_desc_off0 <= '0;
      sch_desc_off1 <= '0;
      sch_desc_end <= '0;
      sch_desc_two <= '0;
      sch_desc_restart <= '0;
      sch_rel_valid <= '0;
      sch_rel_tag <= '0;
      sch_enable <= '0;
    end else begin
      sch_rd_valid <= walk_mask & {4{walk_valid & fifo_open}};
      merge_valid <= walk_valid & fifo_open;
      if (walk_valid) begin
        sch_rd_cell <= walk_cell;
        sch_rd_tag <= line_tag;
        sch_coef <= walk_zero ? '0 : line_coef[walk_set];
        merge_first <= walk_first;
        merge_mask <= walk_mask;
        merge_overlap <= walk_overlap;
      end

      sch_desc_valid <= applied & {4{entry_valid}};
      if (entry_valid) begin
        sch_desc_tag <= entry_tag;
        sch_desc_lap <= entry_lap;
        sch_desc_off0 <= desc_off0;
        sch_desc_off1 <= desc_off1;
        sch_desc_end <= desc_end;
        sch_desc_two <= desc_two;
        sch_desc_restart <= restart_pending | {4{resync}};
      end

      if (release_delay) begin
        sch_rel_valid <= release_to;
        sch_rel_tag <= release_tag;
      end else begin
        sch_rel_valid <= stale_release;
        sch_rel_tag <= stale_tag;
      end
      sch_enable <= applied;
    end
  end

  // fifo credit, counts issued cells against the synchronized read pointer
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issued_count <= '0;
    end else if (!fifo_open) begin
      issued_count <= '0;
    end else if (issue) begin
      issued_count <= issued_count + 9'd1;
    end
  end

  // status counts
  always_comb begin
    logic [3:0][7:0] dropped;

    dropped = pend & ~pend_previous & ~good;
    drop_new = '0;
    for (int b = 0; b < 4; b++) begin
      drop_new = drop_new + {5'd0, dropped_busy[b]};
      for (int t = 0; t < 8; t++) begin
        drop_new = drop_new + {5'd0, dropped[b][t]};
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_count <= '0;
      zero_count <= '0;
    end else begin
      drop_count <= drop_count + {10'd0, drop_new};
      if (walk_valid && walk_zero) begin
        zero_count <= zero_count + 16'd1;
      end
    end
  end

  // scheduler memories
  // Every macro pin is driven by a register without reset, so no reset can change an
  // address, enable or mask inside a macro's setup window: a reset may drop a write but
  // never move it. The address selects come from the tx_event pin and from a turn that
  // has passed two registers without reset since any signal that a reset clears, so a
  // turn caught by a reset has settled before it selects. A window access from the
  // register block takes the port in a cycle that neither read needs, and its fields are
  // held without reset while it is requested.
  assign axi_pending = mem_request & ~axi_issue & ~axi_access & ~mem_done;
  assign axi_stagger = axi_pending & ~mem_coef & ~tx_event;
  assign axi_coef = axi_pending & mem_coef & coef_granted;
  assign coef_read_next = line_start | ((line_state == LINE_LOAD) && (load_count != 3'(TAPS)));
  assign coef_set_next = line_start ? 3'd0 : load_count + 3'd1;
  assign coef_phase_next = line_start ? table_phase[next_line] : line_phase;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign byte_mask[8*i+7:8*i] = {8{mem_strobe[i]}};
  end

  always_ff @(posedge clk_core) begin
    stagger_enable <= tx_event | axi_stagger;
    stagger_write <= axi_stagger & mem_write;
    stagger_address <= tx_event ? sequence_next : mem_index;
    pending_seen <= {pending_seen[0], axi_pending};
    coef_turn <= pending_seen[1] & mem_coef & ~coef_turn & ~coef_granted & ~coef_read_next;
    coef_granted <= coef_turn;
    coef_load <= coef_read_next & fifo_open;
    coef_enable <= axi_coef | (coef_read_next & fifo_open);
    coef_write <= axi_coef & mem_write;
    coef_address <= coef_granted ? mem_index : {coef_phase_next, coef_set_next};
  end

  brr_sram_1p_256x32 u_stagger (
    .clk       (clk_core),
    .enable    (stagger_enable),
    .write     (stagger_write),
    .address   (stagger_address),
    .write_data(mem_wdata),
    .write_mask(byte_mask),
    .read_data (stagger_rdata)
  );

  brr_sram_1p_256x64 u_coef (
    .clk       (clk_core),
    .enable    (coef_enable),
    .write     (coef_write),
    .address   (coef_address),
    .write_data({mem_wdata, mem_wdata}),
    .write_mask(mem_half ? {byte_mask, 32'd0} : {32'd0, byte_mask}),
    .read_data (coef_rdata)
  );

  always_ff @(posedge clk_core or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      axi_issue <= 1'b0;
      axi_access <= 1'b0;
      mem_done <= 1'b0;
      mem_rdata <= '0;
    end else begin
      axi_issue <= axi_stagger | axi_coef;
      axi_access <= axi_issue;
      if (axi_access) begin
        mem_rdata <= mem_coef ? (mem_half ? coef_rdata[63:32] : coef_rdata[31:0]) : stagger_rdata;
      end
      if (!mem_request) begin
        mem_done <= 1'b0;
      end else if (axi_access) begin
        mem_done <= 1'b1;
      end
    end
  end

endmodule
