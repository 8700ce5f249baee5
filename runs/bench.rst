Testbench, coverage and mutant runs
===================================

All runs are ``signoff run`` checks of the top-level testbench (11 runs), which also
tests the partition where it stands.

First bench run against the RTL
-------------------------------

``signoff run signoff/brr_top.toml --only lock,design,bench`` on the first complete
RTL passed 6 of the 11 runs. The failures traced to six faults::

    fail run/test=beam_gate: ... mismatch: beam1_ovf high for 2 clk_smp cycles, expected 1
    fail run/test=reset_each: ... mismatch: line 5 cell 1614: out_data 00000000, expected e1ab2cb8
    fail run/test=backpressure: ... mismatch: line 9 cell 0: out_data 07a11b8c, expected fb1b1adb

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - false overrun
     - the second segment of a window dropped for lack of a descriptor was judged as a
       new window on a busy slot
     - the writer ignores later sofs of the last decided tag
   * - lost descriptor
     - one queue entry on the core side of the descriptor crossing
     - descriptors kept by tag and sent oldest first when the crossing reopens
   * - settings read live
     - the walk read SEG_START and the merge read WEIGHT from the registers, so a cfg
       reset changed a line in progress
     - both latched at line start
   * - smp clear mid-line
     - a partition whose crossing cleared stayed in the line
     - it leaves the line for the rest of it
   * - stale slot
     - the slot of a priming window was never released, and a line eight events later
       read it
     - pulses that only skipped lines would use are released at once
   * - rejoin rule
     - the model and the RTL rejoined a partition after an smp reset one line apart
     - settled in the specification on the first descriptor sent after the crossing
       reopens, and the model follows it

After the fixes all 11 runs passed, with ``FIGURE line_cycles 2185``.

Sof between two clears
----------------------

A restart that reaches a partition while its previous crossing clear is still in flight
waits for that clear's acknowledge to drop. Read from the RTL, the sample side then
reopens before the second request reaches it, and a sof in that gap would be dropped
with ``beam_ovf`` and never counted. ``beam_gate`` now ends with the directed case:
partition 0 alone is enabled, disabled and enabled again around two events while
``clk_smp`` is stopped, so both events send it restart descriptors. ``clk_smp`` restarts
1 ns after a ``clk_core`` edge, which fixes every later edge of the handshake, and a
single sof with the second event's tag is driven after the sixth ``clk_smp`` rising edge.
The sample side was open from the seventh edge after the restart to the tenth (37.5 ns),
and the sof was decided at the ninth, one edge from either end.

With the sof placed at the twentieth edge, after the second clear, the window was
dropped and counted, against a model that did not count it::

    mismatch: read 044: 00000006, expected 00000005 under mask 0000ffff (324105820)

Placed in the gap, ``beam0_ovf`` was high for one ``clk_smp`` cycle and ``DROP_COUNT``
stayed at 5, and partition 0 rejoined at the line of the restart's window with no word
wrong. The specification now states this outcome (sections Windows and segments, Lines,
Crossing-clear handshake and Reset of one domain alone), and the model has it as a sof
decided between two clears: one ``beam_ovf`` pulse, the tag decided, no completion. No
RTL change is needed.

``reset_sweep`` ends with the same gap made by two core resets, which is also the case
for the acknowledge synchronizer's second stage without reset. The first core reset is
made with ``clk_smp`` stopped, and ``clk_smp`` restarts 4 ns after a ``clk_core``
edge. Partition 3's acknowledge then falls at the seventh ``clk_smp`` edge, a sof is
decided at the eighth, and the second core reset asserts 2 to 5 ns after that edge,
before the core side's second synchronizer stage has seen the acknowledge drop.
``clk_smp`` stops at its next falling edge. In the RTL the second clear completes once
``clk_smp`` runs and ``DROP_COUNT`` reads 0 after each of the four steps. With the
second stage kept through the reset, the core side took the old acknowledge for its new
request, the sample side never cleared, and each step read 1::

    mismatch: read 044: 00000001, expected 00000000 under mask 0000ffff (245780444)

Mutant check
------------

The first mutant run did not draw a mutant: with none on, every run failed on the RTL
as Yosys reads it::

    error run: with no mutant on, run test=workload of brr_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL workload: too many mismatches ... line 0 cell 0: out_data
    00000000, expected 9e9afa3e

The register write ``segment_start[11*write_slot +: 11]`` reached the netlist as a
shift by a negative amount, which Verilator reads as no shift, so slots 1 to 3 were
never written. Writing each slot through a constant select removed it.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - brr_top
     - after the netlist fix
     - 25
     - 16
   * - brr_top
     - with tests for survivors 23, 26, 28 and 102
     - 28
     - 17
   * - brr_beam
     - first run in CI
     - passed
     - 13
   * - brr_beam
     - with queued descriptors behind a stopped clk_smp and a sof burst while a gated
       partition reopens
     - 28
     - 15
   * - brr_beam
     - whole run after the register-block change (record *Top rebuilt with the
       register-block change*)
     - 29
     - 15
   * - brr_top
     - with ``clk_cfg`` from a clock gate and the cases of two clears, ``--only
       mutants``
     - 29
     - 17
   * - brr_beam
     - with the cases of two clears, ``--only mutants``
     - 28
     - 16

The draw at the top moved with the clock-gate change of ``brr_clkrst``: the acknowledge
synchronizer stage without reset, survivor 12 before, is now mutant 11 and is caught by
``reset_sweep``, and the partition's restart held for an earlier clear (106) is caught by
``beam_gate``. Both runs pass their bars (top 29 of 30 and 17 of 20, partition 28 of 30 and
16 of 20).

Survivors at the top for which no port-visible test was found, none of them proved
equivalent (numbers of the latest draw):

- 3 and 109: a disabled partition's clock is left running. The scheduler sends a
  disabled partition nothing and the restart at re-enable clears its crossing state, so
  only the time to reopen after re-enable changes, well inside the pulse interval.
- 107: a memory access from AXI repeated once while the request is held, with the
  same address and data.
- 110: an old queued descriptor sent in a restart's own cycle, which the clear that the
  restart starts then wipes on both sides.

Survivors in the partition, not observable at the ports:

- 96, 97 and 102: the interpolator's and the reader's valid flags, since the merge
  weights a beam by its own command mask.
- 93: ``staged_two`` loaded in every cycle but the capture. The mailbox fields are held
  from the send until the acknowledge returns, so they are stable for at least two
  ``clk_smp`` edges before the capture, and the core side cannot send again until the
  staged descriptor is in the table. Only a core reset in the cycle before the capture
  changes them (to zero), and its own clear then invalidates that descriptor before any
  sof can use it, while the next descriptor for the tag rewrites the table entry.
- 10: ``st_good`` of a slot held for one cycle after its ``st_pend`` falls. The
  scheduler reads a good bit only for the pulses of the next line, and the released
  slot is the oldest pulse of the line that has just ended, so it is never among them.
  ``DROP_COUNT`` counts only rising pending bits.
- 15: ``release_seen[0]`` set instead of cleared by a clear, which releases slot 0 once
  when the crossing reopens. Every slot is free after a clear, the core side cannot
  release a slot that is not pending, and a completion in that cycle takes priority
  over the release. The whole run before this one proved it equivalent; this run's
  proof did not finish within its time, so it stands as a survivor.
  The same happened in both partition runs of release 1.2's clean build (the whole run
  and ``--release``, 28 of 30): the proof (``mutants/proofs/proof15.log``) reached the
  step that the earlier whole run on the same layouts passed at 1.49 s only at 2.26 s,
  and was stopped at sign-off's 20 s CPU limit, where the earlier run had proved it in
  11.95 s. Those runs shared the machine with the top's flow and with each other (about
  20 threads on 15 cores). The partition's second whole run of the clean build, beside
  development runs in another checkout, stopped at the same step (28 of 30 again).

Checks at the partition ports inside the top were tried against 3, 109, 96, 97 and 102:
the gated ``clk_core`` running while ``sch_enable`` is high and stopped from 34 cycles
after it falls, ``ip_valid`` seven gated edges after ``sch_rd_valid``, and ``ip_data``
held while ``ip_valid`` is low. They pass on the RTL bench, but the mutant check builds
the design flat, where the bench's references to ``dut.u_beam0`` and the others do not
resolve (Verilator: "Can't find definition of 'u_beam3' in dotted scope"), so they were
not kept.

Coverage
--------

``--only coverage`` passed (3 of 3 items: lines, branches and the exclusion list) on
each bench revision it was run on.
