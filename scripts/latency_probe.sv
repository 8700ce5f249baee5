`timescale 1ns / 1ps

module latency_probe;

  localparam int STALE_CYCLES = 64;
  localparam int REPORT_ERRORS = 8;

  typedef struct {
    int unsigned     slot;
    int unsigned     line;
    int unsigned     merged;
    longint          issued;
    bit              commanded;
    bit              flushed;
    logic [3:0]      mask;
    logic [3:0][8:0] read_cell;
    logic [2:0]      read_tag;
    int              reads_left;
    longint          first_read;
  } cell_t;

  string      test_name;
  int         limit;
  longint     cycle;
  int         next_id;
  cell_t      cells [int];
  int         issue_order [$];
  int         read_order [4][$];

  longint     measured;
  longint     unread;
  longint     flushed;
  longint     over_limit;
  longint     split_reads;
  int         worst;
  int         best;
  int unsigned worst_line;
  int unsigned worst_merged;
  longint     histogram [int];
  int         errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    limit = 14;
    void'($value$plusargs("latency_limit=%d", limit));
    cycle = 0;
    next_id = 0;
    measured = 0;
    unread = 0;
    flushed = 0;
    over_limit = 0;
    split_reads = 0;
    worst = -1;
    best = -1;
    errors = 0;
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= REPORT_ERRORS) begin
      $display("LATENCY ERROR %s: %s (core cycle %0d, %0t)", test_name, message, cycle, $realtime);
    end
  endfunction

  function automatic void forget(input int id);
    int position [$];

    position = issue_order.find_first_index(x) with (x == id);
    if (position.size() != 0) begin
      issue_order.delete(position[0]);
    end
    cells.delete(id);
  endfunction

  // core cycle count, stable at every rising edge
  always @(negedge brr_tb.dut.clk_core) begin
    cycle <= cycle + 1;
  end

  // A merged cell is paired by its FIFO slot, the scheduler's issued_count at its issue,
  // against the FIFO write pointer. Each partition's reads are taken in command order and
  // must carry the cell and line tag of that command. Values are sampled before the edge.
  always @(posedge brr_tb.dut.clk_core) begin
    if (!brr_tb.dut.core_reset_n) begin
      cells.delete();
      issue_order.delete();
      for (int b = 0; b < 4; b++) begin
        read_order[b].delete();
      end
    end else begin
      // FIFO write, paired by slot
      if (brr_tb.dut.u_ofifo.write_enable) begin
        int unsigned slot;
        int found [$];

        slot = brr_tb.dut.u_ofifo.write_pointer;
        found = issue_order.find(x) with (!cells[x].flushed && cells[x].commanded && cells[x].slot == slot);
        if (found.size() != 1) begin
          error($sformatf("FIFO write at slot %0d pairs with %0d issued cells", slot, found.size()));
        end else begin
          int id;

          id = found[0];
          if (cells[id].reads_left != 0) begin
            error($sformatf("line %0d cell %0d written with %0d partition reads still to come",
                            cells[id].line, cells[id].merged, cells[id].reads_left));
          end else if (cells[id].mask == 4'd0) begin
            unread++;
          end else begin
            int latency;

            latency = int'(cycle - cells[id].first_read);
            measured++;
            if (histogram.exists(latency)) begin
              histogram[latency]++;
            end else begin
              histogram[latency] = 1;
            end
            if (worst < 0 || latency > worst) begin
              worst = latency;
              worst_line = cells[id].line;
              worst_merged = cells[id].merged;
            end
            if (best < 0 || latency < best) begin
              best = latency;
            end
            if (latency > limit) begin
              over_limit++;
            end
          end
          forget(id);
        end
      end

      // command register, in issue order
      if (brr_tb.dut.u_sched.merge_valid) begin
        int waiting [$];

        waiting = issue_order.find_first(x) with (!cells[x].commanded && !cells[x].flushed);
        if (waiting.size() == 0) begin
          error("command without an issued cell");
        end else begin
          int id;

          id = waiting[0];
          cells[id].commanded = 1'b1;
          cells[id].mask = brr_tb.dut.u_sched.merge_mask;
          cells[id].read_tag = brr_tb.dut.u_sched.sch_rd_tag;
          if (brr_tb.dut.u_sched.sch_rd_valid != brr_tb.dut.u_sched.merge_mask) begin
            error($sformatf("read mask %b against merge mask %b", brr_tb.dut.u_sched.sch_rd_valid,
                            brr_tb.dut.u_sched.merge_mask));
          end
          for (int b = 0; b < 4; b++) begin
            cells[id].read_cell[b] = brr_tb.dut.u_sched.sch_rd_cell[9*b +: 9];
            if (brr_tb.dut.u_sched.sch_rd_valid[b]) begin
              read_order[b].push_back(id);
              cells[id].reads_left++;
            end
          end
        end
      end

      // issue of the next merged cell and its FIFO slot
      if (brr_tb.dut.u_sched.issue) begin
        cell_t entry;

        entry.slot = brr_tb.dut.u_sched.issued_count;
        entry.line = brr_tb.dut.u_sched.line_count;
        entry.merged = brr_tb.dut.u_sched.merged_cell;
        entry.issued = cycle;
        entry.commanded = 1'b0;
        entry.flushed = 1'b0;
        entry.mask = '0;
        entry.read_cell = '0;
        entry.read_tag = '0;
        entry.reads_left = 0;
        entry.first_read = -1;
        cells[next_id] = entry;
        issue_order.push_back(next_id);
        next_id++;
      end

      // A closed crossing empties the merge and resets both slot counts, so every cell in
      // flight is lost. Partition reads already commanded still arrive and are matched.
      if (!brr_tb.dut.u_ofifo.fifo_open) begin
        int open [$];

        open = issue_order.find(x) with (!cells[x].flushed);
        foreach (open[i]) begin
          flushed++;
          if (cells[open[i]].reads_left == 0) begin
            forget(open[i]);
          end else begin
            cells[open[i]].flushed = 1'b1;
          end
        end
      end

      // cells that neither arrive nor leave
      foreach (issue_order[i]) begin
        int id;

        id = issue_order[i];
        if (cycle - cells[id].issued == STALE_CYCLES) begin
          error($sformatf("line %0d cell %0d still in flight %0d core cycles after its issue",
                          cells[id].line, cells[id].merged, STALE_CYCLES));
        end
      end
    end
  end

  // read edge of each partition's macros, on the partition's own clock
  for (genvar b = 0; b < 4; b++) begin : g_partition
    logic [3:0] macro_read;
    logic [8:0] read_cell;
    logic [2:0] read_tag;

    case (b)
      0: begin : g_probe
        assign macro_read = brr_tb.dut.u_beam0.u_rd.macro_read;
        assign read_cell = brr_tb.dut.u_beam0.u_rd.command_cell;
        assign read_tag = brr_tb.dut.u_beam0.u_rd.command_tag;
      end
      1: begin : g_probe
        assign macro_read = brr_tb.dut.u_beam1.u_rd.macro_read;
        assign read_cell = brr_tb.dut.u_beam1.u_rd.command_cell;
        assign read_tag = brr_tb.dut.u_beam1.u_rd.command_tag;
      end
      2: begin : g_probe
        assign macro_read = brr_tb.dut.u_beam2.u_rd.macro_read;
        assign read_cell = brr_tb.dut.u_beam2.u_rd.command_cell;
        assign read_tag = brr_tb.dut.u_beam2.u_rd.command_tag;
      end
      default: begin : g_probe
        assign macro_read = brr_tb.dut.u_beam3.u_rd.macro_read;
        assign read_cell = brr_tb.dut.u_beam3.u_rd.command_cell;
        assign read_tag = brr_tb.dut.u_beam3.u_rd.command_tag;
      end
    endcase

    always @(posedge brr_tb.dut.clk_beam[b]) begin
      if (brr_tb.dut.core_reset_n && macro_read != 4'd0) begin
        if ($countones(macro_read) != brr_tb.dut.TAPS) begin
          error($sformatf("partition %0d reads %0d macros for cell %0d", b, $countones(macro_read), read_cell));
        end
        if (read_order[b].size() == 0) begin
          error($sformatf("partition %0d reads cell %0d with no command in flight", b, read_cell));
        end else begin
          int id;

          id = read_order[b].pop_front();
          if (!cells.exists(id)) begin
            error($sformatf("partition %0d read paired with a cell already gone", b));
          end else if (read_cell != cells[id].read_cell[b] || read_tag != cells[id].read_tag) begin
            error($sformatf("partition %0d reads cell %0d tag %0d, expected cell %0d tag %0d of line %0d cell %0d",
                            b, read_cell, read_tag, cells[id].read_cell[b], cells[id].read_tag,
                            cells[id].line, cells[id].merged));
          end else begin
            if (cells[id].first_read < 0) begin
              cells[id].first_read = cycle;
            end else if (cells[id].first_read != cycle) begin
              split_reads++;
            end
            cells[id].reads_left--;
            if (cells[id].flushed && cells[id].reads_left == 0) begin
              forget(id);
            end
          end
        end
      end
    end
  end

  final begin
    string reasons;

    $display("LATENCY %s: %0d cells measured, worst %0d, best %0d core cycles, limit %0d", test_name,
             measured, worst, best, limit);
    if (measured > 0) begin
      $display("LATENCY %s: worst at line %0d cell %0d", test_name, worst_line, worst_merged);
    end
    foreach (histogram[latency]) begin
      $display("LATENCY %s: %0d core cycles for %0d cells", test_name, latency, histogram[latency]);
    end
    $display("LATENCY %s: %0d cells with no covering partition, %0d lost to a closed FIFO crossing",
             test_name, unread, flushed);
    $display("LATENCY %s: %0d partition reads later than the first read of their cell", test_name, split_reads);

    reasons = "";
    if (measured == 0) begin
      reasons = {reasons, "; no cell measured"};
    end
    if (over_limit > 0) begin
      reasons = {reasons, $sformatf("; %0d cells over %0d core cycles, worst %0d", over_limit, limit, worst)};
    end
    if (errors > 0) begin
      reasons = {reasons, $sformatf("; %0d pairing errors", errors)};
    end
    if (reasons == "") begin
      $display("PASS latency %s: worst %0d, best %0d core cycles over %0d cells", test_name, worst, best, measured);
    end else begin
      $display("FAIL latency %s: %s", test_name, reasons.substr(2, reasons.len() - 1));
    end
  end

endmodule

bind brr_tb latency_probe u_latency_probe ();
