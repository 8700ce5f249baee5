================
Known weaknesses
================

Petoskey-BRR passes sign-off at both levels. The points below were found by probes,
reviews of the RTL or reasoning, and are not yet settled.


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
  TAPS = 3, so the sign-off bench does not run them. ``scripts/bench_cases.sh`` runs
  them on a copy of the RTL with TAPS = 4, and CI runs ``repairs``, ``smp_stops``,
  ``beam_gate``, ``reset_each``, ``reset_sweep``, ``reset_all`` and ``overrun`` so.
- After a clear, a window without a descriptor holds the pulse of a descriptor of its tag
  only if that descriptor reached the partition's core side before the sof. The sample
  side takes that record through a synchronizer at the sof's edge, so a descriptor that
  arrives within about a ``clk_core`` cycle of that edge may be counted either way. That
  needs a sof that comes with the event sending the next descriptor of its tag, seven
  events after the window's own; the bench has no case of it.
- Two paths of the writer have no bench case: the pulse of a window that comes without a
  descriptor after an earlier descriptor of its tag (the pulse eight after it), and the
  overrun of a window with a descriptor on a slot held from before a disable. A mutant
  that drops either passes every run.
- Where lines lag the events by eight or more, two pulses of one tag may both come
  before a clear. A window of unknown pulse is then taken for the later one and freed by
  its release, so the older one's window, if it comes after the clear too, holds its slot
  one release longer than needed.
- A window dropped without a descriptor on a slot held from before a disable reaches
  ``DROP_COUNT`` through a two-bit Gray count, so four or more such drops within one
  crossing (about three ``clk_core`` and three ``clk_smp`` cycles) would be counted short.
- The scheduler's copy of the registers (``brr_settings``) takes a write two
  ``clk_core`` cycles after ``BVALID`` rises, and the cfg reset two to three cycles after
  it asserts, so a cfg reset applied while ``clk_core`` is stopped reaches the scheduler
  only once the clock runs.
- clk_cfg and clk_core share edges in the hardware order only in zero-delay and
  back-annotated simulation. With unit or default cell delays the two clock paths, of
  different cell counts, order them arbitrarily.
- A clock gate takes its enable only from a register behind the same partition gate, so
  three groups that idle as much as the gated ones load every cycle: the partition's
  input registers of commands and descriptors (about 90 flops each) and the top's
  retiming registers of each partition's samples (4 x 32 flops).
- A valid bit of the partition's read pipeline held high drives ``ip_valid`` at the
  partition's port in cycles where the merge ignores it, so the locked testbench, which
  judges the merged output, cannot catch that mutant, and sign-off's proof cannot set it
  aside. Release 1.1's survivors 97 (``sum_valid``) and 102 (``read_valid``) are of this
  kind. A bench of the partition alone that checks ``ip_valid`` against ``sch_rd_valid``
  would, but sign-off counts extra benches only outside a release run.
- The writer's record of the releases it has taken (``release_seen``) is cleared at each
  clear. A mutant that sets one of its bits there instead makes one release of that slot
  when the writer opens again, when the slot is idle, so that it changes nothing that the
  bench can see; it survives every bench run (mutant 18 of the partition's draw), and
  sign-off's proof does not decide it. That it changes nothing rests on reasoning (record
  *Windows before their descriptor*, section *Layout*), not on a proof.
- Every copy of a clock gate made for the tree (``flow/clone_gates.tcl``) takes the clock
  at its latch on every edge, whether its enable is set or not, so the copies cost clock
  power of their own.


Timing and clocks
=================

- The top's sign-off times the beam inputs from the mean arrival of the top's own two
  clk_smp flops. Set on the routed top, they arrive at 3.035 ns at slow, inside the
  partitions' 2.847 to 3.115 ns (flat), where they stood 1.0 ns later before the balance
  session (record *Beam inputs, hierarchical against flat*). Flat timing covers it.
- A Liberty arc carries one delay for each edge, written from the late path. The views'
  early arrival at an output is up to 16 ps later than the netlist's at slow (5 ps at
  fast), so the top's hold analysis through those pins is that much optimistic (record
  *Timing views against their netlists*). The hand-off check allows 20 ps of it. Flat
  timing is exact.
- A driving cell at an input works into the view's lumped pin capacitance but into the
  netlist's extracted wire, and the views' check arcs are scalars. The top now puts a
  buffer beside each data input port, so its inputs agree within 3.7 ps; the partition's
  inputs have no such buffer, and its ``rst_core_n`` hold reads 14.8 ps better in the
  view than in its netlist at slow, within the 20 ps that the hand-off check allows.
  Driven by the transition that the views were written with, release 1.1's inputs of
  both levels agreed within 0.1 ps (``make handoff-transitions``, same record).
- On the rebuilt top, with views written at the partition's input transition bound,
  hierarchical setup at the partition's inputs is never better than flat, but hold
  reads up to 35 ps better (``resets``) and 16 ps at the data inputs at fast (record
  *Timing views against their netlists*, *Port groups on the rebuilt top*). Measured on
  those two paths: at ``rst_core_n`` (slow) 17.6 ps come from the early transition
  taken from the driving cell (0.202 ns, where the top gives 0.142 ns) and 17.7 ps from
  the partition's 0.146 pF port wire, timed from a ramp at the port; at the data inputs
  (fast) the views' ``clk_smp`` late transition is 0.106 ns and the top's leg wire gives
  0.208 ns at the pin, which grows the hold arc by 23 ps. Trial views with an early
  floor at the data inputs and a late bound at the clock pins make every input group no
  better than flat (``make trial-bound-views``, same record, section *Trial: views
  bounded on both sides*), but not the outputs: a view's delay arc from a clock pin to
  an output holds one value for early and late analysis, so at any one clock transition
  either hold or setup at the outputs reads better hierarchically (release views: hold
  21 ps at slow, setup 22 ps at fast; trial views: hold 29 ps at slow). Early views
  for the outputs as well leave every group no better than flat in the trial, but
  sign-off takes one view a corner. Not changed in this release, since it changes the
  top built on the views. Flat timing passes in both modes at both corners.
- In release 1.1's top, hierarchical timing through the partition pins read up to 47 ps
  more setup slack (slow) and 27 ps more hold slack (fast) than flat timing, although
  the views agree with their netlist alone. The views' check arcs are scalars written at
  the transition that the constraints' ``sg13g2_buf_4`` gives at a lone pin (0.039 ns at
  ``rst_core_n``), and the top's reset tree gives 0.218 ns there, which slows the
  partition's first buffer by 77 ps (record *Timing views against their netlists*).
  Trial views written at the transitions that the routed top gives left at most 5 ps of
  optimism at the inputs (``make trial-views``, same record). The flow does not write
  them so, since they depend on the top that is built on them.
- The top's views carry no arc for the register interface (``s_axi_*``), which is timed
  on ``clk_cfg``, a clock generated inside the block: ``write_timing_model`` writes no
  arc for it. Nor do they carry the functional-mode hold check at ``scan_in[0]``, a
  ``clk_core`` port whose chain starts at a ``clk_cfg`` register. The hand-off check
  lists those ports and checks and does not compare them.
- Release 1.1's top spreads its own clk_core registers over 1.012 ns at slow, flat
  (3.249 to 4.261 ns over 2,928 registers, its three memories' clock pins apart at 2.867
  to 2.892 ns). The specification now holds each clock's own registers of the top to
  0.7 ns, and the skew script fails above it, so release 1.1 fails that check. The
  rebuilt top reads 0.606 ns (3.308 to 3.914 ns), 0.670 ns before its last session
  delayed the one register that arrived early; the 94 ps left rest on that session's
  measure, which the tree builder's next run may not repeat.
- The top's final hold rounds come after its last routing change and read hold on
  sign-off's extraction at slow and fast in both modes. On the rebuilt top they found
  +0.061 ns at fast and +0.216 ns at slow and added no cell, so the margin of 0.06 ns
  holds by 1 ps at fast: a later change that reroutes a net there needs the rounds again,
  which ``make top-eco`` runs.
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

- The layouts are known to repeat only at 8 threads, the default. A build at another
  thread count may place and route differently, and no such layout has been through
  sign-off.
- The flow counts a memory input pin's own metal in its antenna repair by lowering the
  pin's gate area in the database (``flow/macro_antenna.tcl``). The memories' cut-layer
  figures are carried over but not counted. The stricter antenna deck that shows such
  gates (``scripts/check_antenna_strict.sh``) runs in ``make signoff`` on one thread,
  about an hour at the top. It reports a marker inside a partition once, in the
  partition's coordinates, and groups gates into nets by equal ratios rather than by
  their connections.
- The antenna repair at the top puts a diode beside every gate input of a net over the
  ratio, not only the one that the report names, so some diodes are not needed.
- The duplicates tool lists repeated port lists in the RTL and benches, and small
  blocks of the same shape among the own scripts.


Checks and hand-off
===================

- The reset-release check passes a synchronizer whose first stage has its reset tied
  off, on the RTL and on the netlists alike, since it bounds the release from above only.
  The netlist forms run without cell delays, so recovery and removal on the reset tree
  stay with the timing checks.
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
- The top's LEF obstructs every layer, so the chip routes nothing over it.
- The specification's unit plans were set from an earlier attribution, which
  ``scripts/unit_cells.py`` corrects by about 330 cells into the scheduler. The script
  classes partition pins by name and does not follow register names through generate
  blocks.
- The worst-path excerpts of a crossing bounded by ``set_max_delay`` have no capture
  clock pin, and the top counts every partition at the power of the partition's own run.
