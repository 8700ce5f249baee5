================
Known weaknesses
================

Release 1.0 of Petoskey-BRR passes sign-off at both levels. The points below were found
by probes, reviews of the RTL or reasoning, and are not yet settled.


Design and testbench
====================

- ``cfg_phase`` clears asynchronously when the cfg reset asserts, so the AXI master must
  not use it while it asserts ``rst_cfg_n`` (interface specification and integration
  notes).
- A restart or core reset that reaches a partition while an earlier clear ends opens
  its sample side for up to three clk_core and two clk_smp cycles between the two
  clears. A sof there is dropped with one ``beam_ovf`` pulse and not counted in
  DROP_COUNT, as the specification now says. The bench places those sofs by fixed
  clk_smp edge counts, which a change of the handshake's synchronizer depth would move.
- Events may run at most seven ahead of the next line. Beyond that the stagger table
  is overwritten (only with RUN = 0 or with no partition joined).
- The first stage of the descriptor arithmetic is about 24 cells deep (ripple adders),
  with 5.7 ns of slack before wires.
- ``sch_enable`` is the one partition input not registered at the partition edge,
  since the partition's clk_core is gated while it is disabled.
- The cases for TAPS = 4 are generated and kept, but the design is built with
  TAPS = 3, so they are not run by the bench.
- clk_cfg and clk_core share edges in the hardware order only in zero-delay and
  back-annotated simulation. With unit or default cell delays the two clock paths, of
  different cell counts, order them arbitrarily.


Timing and clocks
=================

- The partition's worst hold at fast in sign-off is +0.008 ns, at a memory address
  input (``B_ADDR[8]`` of ``u_buf3.u_ram``), against the ECO's margin of 0.06 ns on the
  flow's extraction.
- The top's sign-off times the beam inputs from the mean arrival of the top's own two
  clk_smp flops. Set on the routed top, they arrive at 2.851 ns at slow, inside the
  partitions' 2.823 to 3.054 ns (flat), where they stood 1.0 ns later before (record
  *Beam inputs, hierarchical against flat*). The partition's views are written at zero
  input transition and without the derates, about 70 ps optimistic at the beam inputs.
  Flat timing covers both.
- The top's own clk_core tree spreads 1.04 ns at slow in sign-off (3.116 to 4.156 ns
  over 2,928 registers, mean 3.386 ns). Flat, the divider's registers at the split start
  at 2.732 ns. The specification limits skew across partitions only, and setup and hold
  pass flat and in sign-off.
- The balance session measures on the flow's nominal extraction at slow (target
  3.239 ns for clk_core, reached at 3.283 ns). Sign-off's slow extraction then reads the
  top's clk_core registers at a mean of 3.386 ns, and flat timing the partitions'
  registers at 3.066 to 3.519 ns.
- At the top, functional-mode setup from ``scan_in`` and to ``scan_out`` is a false
  path. The reason is structural (with ``scan_en`` held low every scan flop takes its
  functional input) and the interface's definition of ``scan_out``. The partitions'
  views keep their shift arcs, which the top would otherwise time at 105 MHz.
- The top's repair adds shift mode's minimum port delays, read from the shift
  constraints, to the functional constraints for one hold pass. Shift mode's removal
  checks from the reset pins stay under the functional constraints' hold false path
  there. The delay cells ahead of the reset synchronizers cover them, and sign-off
  times them in shift mode.
- With both corners loaded in one OpenROAD session, the latency of the generated clock
  ``clk_cfg`` mixes the corners. The top's flow therefore repairs in sessions of one
  corner, and the flow's final report, which loads both, misreads clk_cfg paths.


Layout and flow
===============

- The released layouts are known to repeat only at 8 threads, the default. A build at
  another thread count may place and route differently, and no such layout has been
  through sign-off. The partition's hold margin at fast (+0.008 ns) leaves little room
  for it.
- The flow counts a memory input pin's own metal in its antenna repair by lowering the
  pin's gate area in the database (``flow/macro_antenna.tcl``). The memories' cut-layer
  figures are carried over but not counted. The stricter antenna deck that shows such
  gates is run by hand on the GDS (record *Memory pins in the antenna check*), not by
  ``make`` or CI. It was not run again on the release build, whose GDS files equal
  those that it read except for their dates.
- The antenna repair at the top puts a diode beside every gate input of a net over the
  ratio, not only the one that the report names, so some diodes are not needed.
- ``flow/eco.tcl`` keeps a cell that its repair resizes locked through legalisation,
  so a larger cell could overlap its neighbours. Neither level's ECO resized a cell, and
  ``flow/top_repair.tcl`` unlocks resized cells.
- ``flow/top_repair.tcl`` repeats the locking, changed-net and re-routing steps of
  ``flow/eco.tcl``. Sharing them would change the partition's ECO script and so redo the
  partition's routing. The duplicates tool also lists repeated port lists in the RTL and
  benches, and small blocks among the own scripts.


Checks and hand-off
===================

- The reset-release and four-state checks run on the RTL, not on the routed netlists.
- The four-state check simulates a yosys-elaborated copy of the RTL, because Icarus
  crashes on two casts in the RTL.
- Sign-off's corner extractions, which flat timing and the hand-off read, scale the
  nominal extraction's capacitance by 1.12 (slow) and 0.88 (fast) and leave resistance
  as it is. The flat check ties each file to its layout by design name, net count and
  date only.
- OpenSTA's ``read_spef -path`` keeps only the driver's side of a net that crosses a
  partition edge, so ``scripts/flat_timing.tcl`` joins each partition's port nets onto
  the top's nets before reading them. Nets that run straight through a partition would
  fail its boundary check.
- ``scripts/flat_timing.tcl`` leaves out a partition exception for an instance that has
  no register on the exception's clock, and says so in its log. The clock checks then
  fail that instance.
- The top's static analysis draws each partition's whole current on one line across
  its TopMetal1 pins, through its centre. ``scripts/ir_levels.py`` adds the top's drop
  there to the partition's own, an upper bound rather than a joint solution of both
  grids.
- The partition's configuration lists the register block among its bench's files, so
  a change there makes the partition's whole run stale for the top's ``levels`` check
  although the partition's layout is unchanged. Its whole run was repeated.
- The top's timing views in the hand-off are written from the flow's nominal
  extraction, and its LEF obstructs every layer, so the chip routes nothing over it.
- The unit-by-unit cell counts in the specification come from a one-off attribution
  of the flat netlists (record *Cell counts by unit*) whose script is not kept.
