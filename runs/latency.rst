Read-to-FIFO latency
====================

The specification's pipeline takes a cell from the read edge of the partition macros
(edge 0) to the FIFO write at edge 12, two edges inside the limit of 14 core cycles.
``scripts/check_latency.sh`` measures this for every merged cell of the bench's runs. It
builds the top-level testbench with Verilator as the sign-off command does, with
``scripts/latency_probe.sv`` bound into it, and runs each of the 11 bench runs once.

The probe follows each cell from the scheduler's issue to the FIFO. The issue gives the
cell its FIFO slot (``issued_count``), and the FIFO write at that slot (``write_pointer``)
closes it. The command register gives the cell and line tag that each covering partition
must read, and each partition's reads are taken in command order at the edge where its
macros sample ``macro_read``. A read must carry the commanded cell and tag, and strobe
exactly TAPS macros. Latency counts core cycles from the cell's earliest read edge to
its FIFO write edge. A run fails on a cell over the limit, on a run without a measured
cell, and on any pairing error: a write at a slot that matches no cell or more than one,
a cell written before all its reads, a read with no command or with another cell or tag,
or a cell still in flight 64 core cycles after its issue. Cells that no partition covers
are written without a read and counted apart. Cells in flight when the FIFO crossing
closes are lost with the line and counted apart as well.

Run ``make check-latency`` (``scripts/check_latency.sh rtl build/latency/rtl``) on
commit a21a30b, in which clk_cfg is clk_core through a clock gate::

    PASS workload: worst 12, best 12 core cycles over 14112 cells
    PASS reset_each: worst 12, best 12 core cycles over 22310 cells
      bench verdict: BENCH FAIL overrun: 5 mismatches (command 662, 820963316)
    PASS overrun: worst 12, best 12 core cycles over 30240 cells
    PASS

.. list-table::
   :header-rows: 1

   * - Bench run
     - Cells measured
     - Worst
     - Best
     - No covering partition
     - Lost at a closed crossing
   * - workload
     - 14,112
     - 12
     - 12
     - 224
     - 0
   * - smp_stops
     - 38,304
     - 12
     - 12
     - 608
     - 0
   * - beam_gate
     - 10,592
     - 12
     - 12
     - 9,888
     - 0
   * - reset_each
     - 22,310
     - 12
     - 12
     - 48,128
     - 17
   * - reset_sweep
     - 6,116
     - 12
     - 12
     - 96
     - 102
   * - reset_all
     - 7,273
     - 12
     - 12
     - 96
     - 0
   * - backpressure
     - 28,224
     - 12
     - 12
     - 16,832
     - 0
   * - axi
     - 4,032
     - 12
     - 12
     - 64
     - 0
   * - blind
     - 14,112
     - 12
     - 12
     - 224
     - 0
   * - sequence
     - 14,112
     - 12
     - 12
     - 224
     - 0
   * - overrun
     - 30,240
     - 12
     - 12
     - 480
     - 0

Every one of the 189,427 measured cells takes exactly 12 core cycles, as the
specification's pipeline table states, and every partition of an overlap cell reads at
the same edge. No pairing error was reported. The bench's own verdict on the run
``overrun`` is a failure on this commit (five register reads one count low), which is a
separate miss. The run went to its end, so its figure covers all its cells. With the
bench and the beam_gate, reset_sweep and overrun programs as regenerated after this
commit, the same check passed all 11 runs, ``overrun`` included, again at 12 core
cycles for every cell (11,616 cells in beam_gate and 10,148 in reset_sweep).

Run ``make bad-latency`` (``build/latency/bad``) lowers the limit to 11 through
``LATENCY_LIMIT`` on the run ``workload`` and must fail::

    FAIL workload: 14112 cells over 11 core cycles, worst 12
    FAIL latency: 1 of 1 bench runs
    FAIL

A copy of the RTL whose partition input register reads one cell ahead
(``command_cell <= sch_rd_cell + 9'd1`` in ``beam_rd``) failed on pairing::

    LATENCY ERROR workload: partition 0 reads cell 1 tag 0, expected cell 0 tag 0 of line 0 cell 0
    FAIL workload: no cell measured; 40 pairing errors

The check runs on the RTL only, not on the netlists. It counts clk_core edges in a
zero-delay simulation, and that each stage meets its edge is left to timing sign-off.

Register handshake in the old edge order
----------------------------------------

Up to commit 33470ac clk_cfg came from the divider flop through a buffer. In simulation
the clk_cfg registers then ran after the clk_core registers of a shared edge and saw
their new values, where balanced hardware gives them the old ones. Since commit a21a30b
clk_cfg is clk_core through a clock gate, so both clocks rise in the same step and every
register sees the values from before the edge. A register-interface handshake that
depends on the old order must now fail the bench.

Capturing ``s_axi_rdata`` from ``mem_rdata`` at the clk_cfg edge that first sees
``mem_done`` does not depend on the order. The scheduler registers ``mem_rdata`` and
``mem_done`` at the same clk_core edge and holds both until the request drops, so the
first clk_cfg edge that sees ``mem_done`` sees the new data in either order, at most one
clk_cfg cycle later in the new one. ``brr_regs`` already captures the data this way. The order
matters where the clk_cfg side has to see a clk_core value at the very edge that
registers it. In a copy of commit a21a30b, ``brr_regs`` was therefore changed to hold a
memory read request for one clk_cfg cycle only::

    >       // old-order handshake: a read request is held for one clk_cfg cycle, since the
    >       // scheduler raises mem_done at the clk_core edge that is the next clk_cfg edge
    >       if (!mem_write) begin
    >         mem_request <= 1'b0;
    >       end

``mem_done`` then rises at the clk_core edge where the request drops and falls one
clk_core cycle later. In the old order the clk_cfg edge that drops the request also sees
``mem_done``. In the new order it sees ``mem_done`` low, and the next clk_cfg edge comes
after ``mem_done`` has fallen again, so the access never completes.

The copy was run with ``signoff run signoff/brr_top.toml --only lock,design,bench``,
once as it stands (folder ``old_order_handshake/new_clkrst``) and once with
``rtl/brr_clkrst.sv`` from commit 33470ac (folder ``old_order_handshake/old_clkrst``).
With the clock gate the bench failed::

    FAIL  bench        13 of 16 items passed, 26 s
      fail run/test=reset_each: BENCH FAIL reset_each: AXI access to 404 not complete after 17 clk_cfg cycles (command 99, 102006140)
      fail run/test=axi: BENCH FAIL axi: AXI access to 720 not complete after 17 clk_cfg cycles (command 64, 6937572)
      fail run/test=overrun: BENCH FAIL overrun: 5 mismatches (command 662, 820963316)

With the divider flop it passed::

    PASS  bench        16 of 16 items passed, 26 s

.. list-table::
   :header-rows: 1

   * - RTL
     - clk_cfg
     - axi
     - reset_each
     - overrun
     - other 8 runs
   * - commit a21a30b
     - clock gate
     - pass
     - pass
     - fail, 5 mismatches
     - pass
   * - one-cycle read request
     - clock gate
     - fail, AXI access to 720 (coefficient memory) not complete
     - fail, AXI access to 404 (stagger memory) not complete
     - fail, 5 mismatches
     - pass
   * - one-cycle read request
     - divider flop (commit 33470ac)
     - pass
     - pass
     - pass
     - pass

The failure of ``overrun`` is the same with or without the change, so it comes with
the clock gate and not from the register block. On a copy that also carried the later
changes to the bench and the overrun program, the same pair of runs gave the same
verdicts for axi and reset_each, and there the unchanged register block passed all 11
runs with the clock gate.
Only the register block was changed, and only its read requests. A write request held
for one cycle would fail the same way, which was not run.
